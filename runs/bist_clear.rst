.. ======================================================================
.. bist_clear.rst : BIST result clear on the delivered layouts
.. ======================================================================

==================
BIST Result Clear
==================

A host that started BIST amid traffic could read the previous run's
``bist_done`` while the engine drained, and then a ``BIST_FAIL`` already
cleared by the new run's start, so a faulty macro read as passing. The
controller cleared its result only when March C- began, after the drain,
and under a full write buffer the drain outlasted a register round trip.
``bist/rtl.patch`` clears the result at the edge of the write that starts
BIST, while the engine runs (specification 18). The change was made as an
ECO of 17 cells (``bist/result_clear.eco``) on release 1.4's fixed layout,
the 1 GHz grade and the compact derivative, each rebuilt byte for byte
from its release checksum first.

1 Bench
=======

``+test=bist_traffic`` (``bist/bench.patch``) makes 62 starts 20 to 60
cycles into a response burst that fills a flow bank's write buffer, and
follows the host sequence of integration notes 7 after each. From
``make bist-bench-base``, ``g1-bist-bench-base``, ``bist-sim`` and
``g1-bist-sim`` in the project's checkout:

=====================================  ===========  ==========  ===========  ==========
Figure                                 873 MHz,     873 MHz,    1 GHz,       1 GHz,
                                       release 1.4  cleared     release 1.4  cleared
=====================================  ===========  ==========  ===========  ==========
first STATUS reads with an old result  30 of 41     0           28 of 41     0
stuck case, BIST_FAIL read as 0x000    30           0           28           0
BIST_FAIL read first, old 0x200        14 of 21     0           10 of 21     0
errors, clean and stuck case           30, 74       0, 0        28, 66       0, 0
=====================================  ===========  ==========  ===========  ==========

The first reads fall 21 to 27 edges after the write at 873 MHz and 24
to 25 at 1 GHz. Release 1.4's run list passed on both cleared copies (0
of 18 runs failed). Sign-off's bench holds at most twelve runs, so the
new run was added to the bist run as ``+test=bist +bist_traffic``. That
combined run passed in the project's simulator on the cleared copy and
failed with 32 errors on release 1.4's RTL.

2 ECO
=====

The first ECO run placed the 13 ANDs on the result registers' inputs in a
cluster, and the path into ``fail[7]`` crossed 24 um twice: the router's
worst setup slack on the fixed layout fell from +85.9 to +55.6 ps. A
``near`` line now holds each AND at its register. The router's figures of
the final runs were::

    873 MHz   worst slack max 85.9 -> 85.9, min 0.6 -> 0.6, 17 cells, 35 nets rerouted, 0 violations
    1 GHz     worst slack max 57.9 -> 57.9, min 10.7 -> 10.7, 17 cells, 35 nets rerouted, 0 violations
    compact   worst slack max 86.5 -> 86.5, min 7.9 -> 7.9, 17 cells, 36 nets rerouted, 0 violations

The worst path through the new cells had +94.4, +72.4 and +105.7 ps.
``make bist-map`` draws the 17 cells in red over the 873 MHz grade's
layout (``runs/images/bist_clear.png`` is its output): they lie in three
groups in the centre of the core between the two macro rows, within
x 238 to 314 um and y 42 to 73 um, and no other cell was added or
removed. Release 1.2's ECO, run by the generalized script, rebuilt its layout byte
for byte (final DEF ``e54bb1cf``). ``make bist-masks``: 22 masks changed
(base layers, M1 to M7, V1 to V6), M8, M9, V7 and V8 unchanged;
``bist-masks-bad`` refused a box on M8. ``make bist-gate``,
``g1-bist-gate`` and ``compact-bist-gate``: BIST with no fault and with a
stuck cell in each of the twelve macros passed on all three netlists, each
fault setting only its own bit.

3 Netlist runs of the new bench run
===================================

``make bist-bench-gate``, ``g1-bist-bench-gate`` and
``compact-bist-bench-gate`` run ``+test=bist_traffic``, clean and with
the stuck cell, in the project's simulator on each ECO netlist, and on
the netlist that its ECO started from, where each case must fail for
its stated reason. In the project's checkout:

=======================  ======================  ==========================
Netlist                  clean, stuck            start netlist, clean, stuck
=======================  ======================  ==========================
873 MHz cleared          pass, pass (11, 13 s)   release 1.4: 30, 77 errors
1 GHz cleared            pass, pass (12, 11 s)   release 1.5: 26, 61 errors
compact cleared          pass, pass (10, 11 s)   release 1.6: 30, 77 errors
=======================  ======================  ==========================

Each run takes about 10 s, so the three pairs joined the cells' own
steps.

4 Sign-off
==========

Trial sign-off runs of the three configurations, with the bench list
before the new run was added, passed 29 checks each and failed only
``record``, since ``runs/signoff.csv`` had no rows for them. The runs
with ``--record`` and the new run as a thirteenth bench line failed the
``design`` check (13 runs, at most 12) on all three; their records were
not kept.

The recorded runs, with the new run inside the bist run, were made side
by side in the project's checkout with ``signoff run CONFIG -j 4
--record``, and each ended **SIGNOFF PASS** with 29 checks passed
(antenna, rebuilt, levels, faults and record not applicable). Their rows
are in ``runs/signoff.csv`` under the configuration names:

=============================  =================  ==============  =================
Figure                         873 MHz cleared    1 GHz cleared   compact cleared
=============================  =================  ==============  =================
setup WNS at SS, ``func``      +98.6 ps           +65.3 ps        +98.0 ps
hold WNS                       +7.3 ps            +10.3 ps        +7.8 ps
port skew                      36.9 ps            42.4 ps         37.6 ps
power, power-virus workload    38.862 mW          44.029 mW       38.481 mW
static IR drop                 0.61%              0.81%           0.63%
cells added, moved, removed    17, 0, 0           17, 0, 0        17, 0, 0
nets rerouted                  60                 40              38
mutants caught, all, control   28 of 30, 18 of    28 of 30, 18    28 of 30, 18 of
                               20                 of 20           20
bist_traffic first reads,      21 to 27 edges     24 edges        21 to 27 edges
early results                  after the write,   after the       after the write,
                               0 of 41            write, 0 of 41  0 of 41
=============================  =================  ==============  =================

The surviving mutants are 21, 25, 92 and 98 in each draw, the rows
``bench-mutant-20`` and ``bench-bist-fail`` of ``signoff/pending``. The
starting layouts matched ``bist/release_1_4.sha256``,
``release_1_5.sha256`` and ``release_1_6.sha256`` (``sha256sum -c`` on
each, the check that ``make bist-base-check`` makes). The own steps ran in the project's checkout, each
passing: ``bist-masks``, ``bist-masks-bad``, ``bist-gate``,
``bist-bench-gate``, ``bist-sim``, ``bist-bench-base``,
``g1-bist-gate``, ``g1-bist-bench-gate``, ``g1-bist-sim``,
``g1-bist-bench-base``, ``compact-bist-gate`` and
``compact-bist-bench-gate``.

5 Hand-off
==========

``make handoff`` in the project's checkout at ``96fc7d9`` wrote the views
of the three release 1.7 layouts, 121 files, and passed every hand-off
check: the layout verdicts of ``exchange_analytics_bist``, ``_1g_bist``
and ``_compact_bist``, the corners, the abstracts, the port slacks
(every one of the 686 ports within 2.0 ps of sign-off's in both modes,
each cell), the IR maps and, for the derivative, the names. Its
manifest gave the old text for the changed-mask list, the metal-only fix
of ``make fix-masks``, while the list is now that of ``make bist-masks``
(release 1.4's GDS against release 1.7's). ``flow/manifest.py`` now
names it as the final stage's list, and ``make handoff`` at ``fb0b0e8``
rewrote only the manifest, whose first line names ``fb0b0e8``, the three
sign-off runs with SIGNOFF PASS and nine stages: releases 1.1 to 1.4 and
1.7 for the 873 MHz grade, 1.5 and 1.7 for the 1 GHz grade, and 1.6 and
1.7 for the derivative, each with its final DEF's checksum.

6 Continuous integration
========================

``.ci/run`` ran on a fresh clone of ``71d5c16`` with an empty ``HOME``,
alone on the machine, and passed its 21 steps in 1,633 s, over the plan's
20 minutes. About nine minutes of it went to Verilator's build of the
bench for ``bist-bench-base``. ``bist-bench-base-ci`` makes the same
check in the project's simulator in about 3 s, and fails when given the
mended copy in place of release 1.4's. With it in place of
``bist-bench-base``, ``.ci/run`` on a fresh clone of ``8e26d85``, again
alone with an empty ``HOME``, ended::

    ---- bist-bench-base-ci passed
    21 passed, 0 failed

in 1,091 s. The lock check is not applicable in these clones, which
have no locked files beside them.

7 Run from a fresh clone
========================

Release 1.7's cells were run from a fresh clone of ``eabd68c`` into an
empty build folder, beside the locked files:

* ``make -j3 bist-layout g1-bist-layout compact-bist-layout bist-synth
  g1-bist-synth compact-bist-synth`` built every layout from synthesis in
  721 s. The three starts matched ``bist/release_1_4.sha256``,
  ``release_1_5.sha256`` and ``release_1_6.sha256``, and the three final
  DEFs were byte-identical to the project's checkout (``36475c57``,
  ``985c478b``, ``51181592``).
* ``signoff run CONFIG -j 4`` of the three configurations, side by side,
  each ended **SIGNOFF PASS** with 30 checks passed, lock and record among
  them (65 recorded figures each, all equal; antenna, rebuilt, levels and
  faults not applicable). Every figure of their reports equalled that of
  the recorded runs but the simulation's run time.
* The own steps passed in one make, 2,698 s beside the sign-off runs:
  ``bist-base-check``, ``bist-masks``, ``bist-masks-bad``, ``bist-gate``,
  ``bist-bench-gate``, ``bist-sim``, ``bist-bench-base``,
  ``g1-bist-gate``, ``g1-bist-bench-gate``, ``g1-bist-sim``,
  ``g1-bist-bench-base``, ``compact-bist-gate``,
  ``compact-bist-bench-gate``; ``make bist-map`` drew a picture
  byte-identical to ``runs/images/bist_clear.png``.
* ``make handoff`` passed every hand-off check in 1,724 s and wrote 121
  files under a manifest whose first line names ``eabd68c`` and the three
  sign-off runs with SIGNOFF PASS. 105 files have the checksums of the
  checkout's hand-off. Of the other 16, the nine SPEF files differ only
  in their date line; the three GDS files, the three simulation
  summaries and the changed-mask list were not compared beyond their
  checksums.

8 What failed or went unchecked
===============================

* ``make signoff`` was not run as a whole: the six earlier layouts were
  rebuilt byte for byte, in the project's build folder and in the fresh
  clone, but their sign-off was not repeated with this commit's files
  (``release-run-1.7`` in ``signoff/pending``).
* The host sequence cannot read sooner than about 21 edges (873 MHz) or
  24 edges (1 GHz) after the write, so a clear that comes late but before
  then passes; at 1 GHz the first read falls 24 to 25 edges after the
  write in the project's runs and 24 in sign-off's. A ``bist_done`` that
  rises between 2,560 edges after the start and the true end is not
  caught (``bench-bist-traffic-window``).
* Without a stuck cell the earlier ``BIST_FAIL`` is 0, so only the STATUS
  timing catches the fault there, which is the only case that sign-off's
  bench, with the kit's macro model, runs.
* Integration notes 6 may give the acknowledge of a back-to-back access
  one ``reg_clk`` edge early; this was found by reading the RTL and is
  not simulated (``doc-ack-back-to-back``).
* The netlist check that the BIST start under traffic fails on the start
  netlists asks each case for one stated error only, not that every error
  be of the stated kinds nor that the simulator exit 0
  (``bench-bist-traffic-gate-base``).
* Of the fresh clone's 121 hand-off files, 16 differ from the checkout's.
  The nine SPEF files differ only in their date line; the three GDS files,
  the three simulation summaries and the changed-mask list were compared
  by checksum alone (``handoff-clone-compare``).
