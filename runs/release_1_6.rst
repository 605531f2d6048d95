.. ======================================================================
.. release_1_6.rst : release run of version 1.6
.. ======================================================================

===================
Release 1.6 Run
===================

The release run of version 1.6 was built from a fresh clone of commit
``b8df6d0`` into an empty build folder, with ``make signoff`` and then
``make handoff``, started at 19:06 UTC on 2026-12-22. The clone stood in a
folder beside the project's checkout, so that sign-off's lock check
compared its limits, RTL and testbench with the locked ones, and its
record check compared its figures with the committed ``runs/signoff.csv``
rows of whole sign-off 8, ECO sign-off 2, spare sign-off 2, fix sign-off
2, grade sign-off 2 and compact sign-off 1.

All six configurations ended **SIGNOFF PASS**, every layout is
byte-identical to its release or to the derivative's layout in the
project's build folder, all 62 project steps of ``make signoff`` passed,
and ``make handoff`` then wrote the three footprints with every hand-off
check passing. This run meets the release's bar.

An earlier release run, of commit ``716b702``, also ended SIGNOFF PASS on
all six configurations, but one of its project checks failed on a chance
match in a simulation log; its record is kept in section 8.

1 Stages
========

``make signoff`` took 20,814 s (5 h 47 min) in all (peak 11.8 GB). It
rebuilt release 1.1's layout from synthesis, signed it off and ran the
project's checks on it, then built and signed off the ECO, spare and
fixed layouts of releases 1.2 to 1.4, each after its start had been found
byte-identical to its release, then the 1 GHz grade and last the compact
derivative. The final DEFs were::

    build/pnr/final.def:                dd2c5c2d8d7178383b1ec29626025dd89e3faf25391d886ce556223482a68922
    build/eco/pnr/final.def:            e54bb1cf2518501a5f40e35b5ccebffe75cf78a340995edee6ad15ec79413e32
    build/spares/pnr/final.def:         ba09b726463a208b85fea935b99d95d115b2315b068f457353945775057ca30a
    build/fix/pnr/final.def:            f61b244a6ccfed59cf6f51cbe15079ce5373e8f707753ce51e221087764d9b57
    build/g1/spares/pnr/final.def:      341a13142c61ae99de649a2a04251160535e34cbef7c04a225eadb7d8360a1b1
    build/compact/spares/pnr/final.def: d8c465990c8410f07fd41adf3ca7ce11219571eb199ac57d4c7e1e92cc3994d9

The first five are the checksums of releases 1.1 to 1.5. The last is
that of the derivative's layout in the project's build folder, from which
the figures of ``runs/compact.rst`` come, and of the earlier release run
of ``716b702`` (section 8), so this run rebuilt that layout byte for byte
from the committed files once more.

This machine was slower than the one of the earlier run: ``make
signoff`` took 5 h 47 min here against 3 h 01 min there for the same
steps and the same layouts, most of it in sign-off's own checks (the
derivative's sign-off ran from 23:50 to 00:38 UTC).

2 Sign-off
==========

The verdict lines of the six configurations were::

    SIGNOFF PASS exchange_analytics: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The derivative passed lock, frozen (ports and pin order against release
1.4's fixed DEF), equiv, rtl, goals and record among its checks; its
record check compared its figures with the committed row (48 of 48
items passed), where the project's recorded run had judged record not
applicable. Every figure of the six reports equals that of the earlier
release run of ``716b702``. The
main figures of the three footprints are below; those of releases 1.1 to
1.3 equal the release run of version 1.4.

=====================================  ================  ================  ================
Figure                                 873 MHz, fixed    1 GHz grade       compact
                                       layout                              derivative
=====================================  ================  ================  ================
setup WNS at SS, ``func``              +98.6 ps          +65.3 ps          +98.0 ps
setup WNS at SS, ``shift``             +1,060.0 ps       +921.2 ps         +1,068.0 ps
hold WNS at FF, both modes             +7.3 ps           +10.3 ps          +7.8 ps
port skew, ``clk`` at SS               36.9 ps           42.4 ps           37.6 ps
clock slew at TT                       32.7 ps           47.0 ps           32.4 ps
power at the power-virus workload      38.862 mW         44.028 mW         38.481 mW
static IR drop at 1.0 x                0.61%             0.81%             0.63%
die                                    50,018 um2        50,018 um2        40,783 um2
cell area, placed cells                10,404 um2,       10,454 um2,       10,367 um2,
                                       56,239            55,688            55,007
synthesized cells                      42,552            42,597            42,552
event rate, commit latency             875, 13 cycles    875, 13 cycles    875, 13 cycles
=====================================  ================  ================  ================

3 Project checks
================

``make signoff`` ran 62 project steps on the six layouts, and all 62
passed; the log has no ``FAILED`` line and ``make signoff`` ended with
exit status 0. Those of the 873 MHz grade are those of release 1.4
(``runs/release_1_4.rst``), and those of the 1 GHz grade gave the figures
of ``runs/release_1_5.rst``. The 1 GHz grade's period search, which had
failed in the earlier run (section 8.6), passed::

    period search: 1.145 1145 1172 873 0.5725, allowed where a line says '873 MHz grade'
    period search: 1038 files
    period search: 0 hits, 5 named, 0 missing

The derivative's, on its final layout:

* ``compact-layout-check``: core 439.506 x 90.180 um, 334 rows of 8,139
  sites, starting utilization 65.0%, macro order and orientation, no row
  sliver under 14 um left open, no misplaced pin, ``clk`` at 214.67 um
  against the centre at 215.83 um, chains of 2,036 and 2,037 flops (0.02%
  from the mean), signals on M2 to M7, 108 power sources on their straps.
* ``compact-gate``: eight chains shifted on the netlists before and after
  the spare stage, the same on both; BIST with no fault and with a stuck
  cell in each of the twelve macros, each setting only its own bit; macro
  clock pulses equal to the ``chip_enable`` cycles; SLVT share 2.65%
  (1,456 of 55,007 cells).
* ``compact-xcheck``: no unknown control output after reset.
* ``compact-spare-census``: 46 islands, 782 spares and 92 ties, every
  logic cell within 25.16 um of an island (limit 27.05 um).
* ``compact-clock-census``: 958 hold buffers and 193 port buffers made
  delay cells (160 input, 33 output), 1,151 in all; ``clk`` spread at
  registers and SRAMs 91.5 ps at SS and 65.3 ps at FF.
* ``compact-hold-map``: 958 hold buffers and 1,857 clock buffers and gates
  drawn.
* ``compact-ir-maps``: 0.86% on VDD and 0.90% on VSS at the stated load
  (48.10 mW).
* ``compact-ir-windows``: clear 1.24% VDD, 1.09% VSS at 57.16 mW; BIST
  1.55% VDD, 1.37% VSS at 66.15 mW; both windows ran at 1.1450 ns.
* ``compact-spare-reach``: a ``NAND2xp5`` from 10 um costs up to 95.1 ps,
  and from the farthest island (25.16 um) up to 157.5 ps, the slack limit
  of a spare fix in ``func`` at SS.

4 Hand-off
==========

``make handoff`` then took 2,182 s (36 min, peak 1.3 GB) and wrote 121 files,
41 for release 1.4's footprint, 40 in ``1g/`` and 40 in ``compact/``,
after the three verdict steps had accepted their reports::

    PASS  verdict  build/signoff/exchange_analytics_fix/report.json ends in SIGNOFF PASS on build/fix/pnr/final.def, 30 passed, 4 not applicable
    PASS  verdict  build/signoff/exchange_analytics_1g/report.json ends in SIGNOFF PASS on build/g1/spares/pnr/final.def, 30 passed, 4 not applicable
    PASS  verdict  build/signoff/exchange_analytics_compact/report.json ends in SIGNOFF PASS on build/compact/spares/pnr/final.def, 30 passed, 4 not applicable

The first lines of ``manifest.tsv`` read as follows, with the hashes
shortened and the columns narrowed here::

    # design exchange_analytics, source b8df6d0, 3 grades, each signed off by SIGNOFF PASS
    # folder   clock        cell                        abstract and die
    # .        clk 1145 ps  exchange_analytics          541.674 x 92.34 um
    # 1g       clk 1000 ps  exchange_analytics          541.674 x 92.34 um
    # compact  clk 1145 ps  exchange_analytics_compact  441.666 x 92.34 um
    # release  stage       added                                                  sha256
    # 1.1      layout      layout of the RTL, synthesis to routing                dd2c5c2d...
    # 1.2      eco         ECO of eco/first_response.eco, 244 cells               e54bb1cf...
    # 1.3      spares      54 spare islands (spare_*), 1,026 cells                ba09b726...
    # 1.4      fix         metal-only fix of fix/outlier_enable.fix, 17 spare     f61b244a...
    #                      cells used, 66 pin edits, no cell added
    # 1.5      grade       new layout of the RTL at clk 1000 ps, synthesis to     341a1314...
    #                      routing, 54 spare islands (spare_*), 1,026 cells
    # 1.6      derivative  new layout of the RTL on a die of 441.666 x 92.34 um   d8c46599...
    #                      at clk 1145 ps, synthesis to routing, 46 spare
    #                      islands (spare_*), 874 cells

All 37 hand-off checks passed and none failed: for each footprint the
verdict, the layout that sign-off judged, the port slacks under the
stand-alone SDC of each mode within 2 ps of sign-off's at all 686 ports,
the fast view against the slow one and the abstract's pins, supplies and
obstructions, and for the derivative the name
``exchange_analytics_compact`` in the LEF macro, the Liberty cells and
libraries, the netlist module, the DEF and SPEF design and the GDS top
cell. The manifest step, which stops on an abstract whose size differs
from its level's die, wrote each abstract's size.

5 Continuous integration
========================

``.ci/run`` ran on a second fresh clone of ``b8df6d0`` with an empty
``HOME`` while the release run went on, from its first minutes, and
ended::

    18 passed, 0 failed

in 1,694 s, the derivative's lock, design and bench checks, its flow
through global placement, the equivalence proof of its placed netlist and
its early sign-off run among them. It shared the machine's 15 cores with
the release run's eight-thread stages, and took longer than the 20
minutes that the derivative's plan gives continuous integration; the
earlier runs alone or beside a release run on another machine took 915 to
922 s (section 8.5).

6 The cell name
===============

Sign-off's frozen check was tried again for the derivative's cell name
with signoff 1.6d, this time on the layouts of this run rather than on a
stand-in: release 1.1's final DEF of this run as the start, a copy of it
whose design is named ``exchange_analytics_compact`` as the final DEF, the
synthesized netlist with its module renamed the same way, and the
derivative's design file with that top module, checked with ``--only
frozen`` in a separate clone and output folder. The check failed as
before::

    ERROR frozen       0 of 1 items passed, 150 s
            error run: yosys exited with 1: ERROR: Module `exchange_analytics_compact' not found!; see out/netlist/start.log

It writes the start layout as a netlist under its own design name and
links it under the design file's top module, so a start of another name
cannot be compared. The derivative therefore keeps the top module
``exchange_analytics`` through sign-off, and only its hand-off views carry
the name ``exchange_analytics_compact`` (pending row ``compact-cell-name``,
whose reason starts with "tool:").

7 What failed or went unchecked
===============================

* Continuous integration took 1,694 s on this machine beside the
  release run, over the 20 minutes that the derivative's plan gives it.
  It was not run alone on this machine; alone or beside a release run on
  the earlier machine it took 915 to 922 s (section 8.5).
* ``make signoff`` took 5 h 47 min on this machine, against the plan's
  2.8 hours for the six configurations; the earlier run took 3 h 01 min
  for the same steps on another machine.
* The weakness of the period search's mend stands: in the run folders the
  search drops every number followed by a unit of seconds, speed or size,
  so a period figure that a log gave in such a unit would not be found
  there (section 8.6). Sources, constraints, the design file and the
  limits are still searched whole.
* Sign-off's frozen check cannot compare a start layout of another design
  name (section 6), so sign-off never judges a view under the name
  ``exchange_analytics_compact``; the hand-off's own name check holds the
  renamed views.
* The line ``SIGNOFF PARTIAL exchange_analytics_eco`` in the log is the
  ECO synthesis's own run of sign-off's equivalence check alone
  (``--only equiv``, 6 of 6 items passed), made before the ECO layout is
  built; it is no verdict of the release.
* ``make handoff-bad``, ``make handoff-stop-bad`` and the derivative's
  ``-bad`` targets were not part of the run. They passed in the project's
  checkout on the same layouts (``runs/compact.rst``, section 7).
* The hand-off's ``simulation/summary.txt`` records run times and so
  differs between runs.

8 Earlier release run of ``716b702``
====================================

This section is that run's record as it was written after the run, with
its sections renumbered. Its statement that no release run of the mended
commit had been made held until the run of ``b8df6d0`` above.

8.1 Stages
----------

``make signoff`` took 10,883 s in all (3 h 01 min, peak 12.3 GB). It
rebuilt release 1.1's layout from synthesis, signed it off and ran the
project's checks on it, then built and signed off the ECO, spare and
fixed layouts of releases 1.2 to 1.4, each after its start had been found
byte-identical to its release, then the 1 GHz grade and last the compact
derivative. The final DEFs were::

    build/pnr/final.def:                dd2c5c2d8d7178383b1ec29626025dd89e3faf25391d886ce556223482a68922
    build/eco/pnr/final.def:            e54bb1cf2518501a5f40e35b5ccebffe75cf78a340995edee6ad15ec79413e32
    build/spares/pnr/final.def:         ba09b726463a208b85fea935b99d95d115b2315b068f457353945775057ca30a
    build/fix/pnr/final.def:            f61b244a6ccfed59cf6f51cbe15079ce5373e8f707753ce51e221087764d9b57
    build/g1/spares/pnr/final.def:      341a13142c61ae99de649a2a04251160535e34cbef7c04a225eadb7d8360a1b1
    build/compact/spares/pnr/final.def: d8c465990c8410f07fd41adf3ca7ce11219571eb199ac57d4c7e1e92cc3994d9

The first five are the checksums of releases 1.1 to 1.5. The last is
that of the derivative's layout in the project's build folder, from which
the figures of ``runs/compact.rst`` come, so this run rebuilt that layout
byte for byte from the committed files.

8.2 Sign-off
------------

The verdict lines of the six configurations were::

    SIGNOFF PASS exchange_analytics: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The derivative passed lock, frozen (ports and pin order against release
1.4's fixed DEF), equiv, rtl, goals and record among its checks; its
record check compared 46 figures with the committed row, each within 2%,
where the project's recorded run had judged record not applicable. The
main figures of the three footprints are below; those of releases 1.1 to
1.3 equal the release run of version 1.4.

=====================================  ================  ================  ================
Figure                                 873 MHz, fixed    1 GHz grade       compact
                                       layout                              derivative
=====================================  ================  ================  ================
setup WNS at SS, ``func``              +98.6 ps          +65.3 ps          +98.0 ps
setup WNS at SS, ``shift``             +1,060.0 ps       +921.2 ps         +1,068.0 ps
hold WNS at FF, both modes             +7.3 ps           +10.3 ps          +7.8 ps
port skew, ``clk`` at SS               36.9 ps           42.4 ps           37.6 ps
clock slew at TT                       32.7 ps           47.0 ps           32.4 ps
power at the power-virus workload      38.862 mW         44.028 mW         38.481 mW
static IR drop at 1.0 x                0.61%             0.81%             0.63%
die                                    50,018 um2        50,018 um2        40,783 um2
cell area, placed cells                10,404 um2,       10,454 um2,       10,367 um2,
                                       56,239            55,688            55,007
synthesized cells                      42,552            42,597            42,552
event rate, commit latency             875, 13 cycles    875, 13 cycles    875, 13 cycles
=====================================  ================  ================  ================

8.3 Project checks
------------------

``make signoff`` ran 62 project steps on the six layouts. 61 passed, and
``g1-period-search`` failed, which made its wrapper ``g1-signoff`` fail as
well (section 8.6). Those of the 873 MHz grade are those of release 1.4
(``runs/release_1_4.rst``), and those of the 1 GHz grade gave the figures
of ``runs/release_1_5.rst``. The derivative's, on its final layout:

* ``compact-layout-check``: core 439.506 x 90.180 um, 334 rows of 8,139
  sites, starting utilization 65.0%, macro order and orientation, no row
  sliver under 14 um left open, no misplaced pin, ``clk`` at 214.67 um
  against the centre at 215.83 um, chains of 2,036 and 2,037 flops (0.02%
  from the mean), signals on M2 to M7, 108 power sources on their straps.
* ``compact-gate``: eight chains shifted on the netlists before and after
  the spare stage, the same on both; BIST with no fault and with a stuck
  cell in each of the twelve macros, each setting only its own bit; macro
  clock pulses equal to the ``chip_enable`` cycles; SLVT share 2.65%
  (1,456 of 55,007 cells).
* ``compact-xcheck``: no unknown control output after reset.
* ``compact-spare-census``: 46 islands, 782 spares and 92 ties, every
  logic cell within 25.16 um of an island (limit 27.05 um).
* ``compact-clock-census``: 958 hold buffers and 193 port buffers made
  delay cells (160 input, 33 output), 1,151 in all; ``clk`` spread at
  registers and SRAMs 91.5 ps at SS and 65.3 ps at FF.
* ``compact-hold-map``: 958 hold buffers and 1,857 clock buffers and gates
  drawn.
* ``compact-ir-maps``: 0.86% on VDD and 0.90% on VSS at the stated load
  (48.10 mW).
* ``compact-ir-windows``: clear 1.24% VDD, 1.09% VSS at 57.16 mW; BIST
  1.55% VDD, 1.37% VSS at 66.15 mW; both windows ran at 1.1450 ns.
* ``compact-spare-reach``: a ``NAND2xp5`` from 10 um costs up to 95.1 ps,
  and from the farthest island (25.16 um) up to 157.5 ps, the slack limit
  of a spare fix in ``func`` at SS.

8.4 Hand-off
------------

``make handoff`` then took 1,389 s (peak 1.3 GB) and wrote 121 files,
41 for release 1.4's footprint, 40 in ``1g/`` and 40 in ``compact/``,
after the three verdict steps had accepted their reports::

    PASS  verdict  build/signoff/exchange_analytics_fix/report.json ends in SIGNOFF PASS on build/fix/pnr/final.def, 30 passed, 4 not applicable
    PASS  verdict  build/signoff/exchange_analytics_1g/report.json ends in SIGNOFF PASS on build/g1/spares/pnr/final.def, 30 passed, 4 not applicable
    PASS  verdict  build/signoff/exchange_analytics_compact/report.json ends in SIGNOFF PASS on build/compact/spares/pnr/final.def, 30 passed, 4 not applicable

The first lines of ``manifest.tsv`` read as follows, with the hashes
shortened and the columns narrowed here::

    # design exchange_analytics, source 716b702, 3 grades, each signed off by SIGNOFF PASS
    # folder   clock        cell                        abstract and die
    # .        clk 1145 ps  exchange_analytics          541.674 x 92.34 um
    # 1g       clk 1000 ps  exchange_analytics          541.674 x 92.34 um
    # compact  clk 1145 ps  exchange_analytics_compact  441.666 x 92.34 um
    # release  stage       added                                                  sha256
    # 1.1      layout      layout of the RTL, synthesis to routing                dd2c5c2d...
    # 1.2      eco         ECO of eco/first_response.eco, 244 cells               e54bb1cf...
    # 1.3      spares      54 spare islands (spare_*), 1,026 cells                ba09b726...
    # 1.4      fix         metal-only fix of fix/outlier_enable.fix, 17 spare     f61b244a...
    #                      cells used, 66 pin edits, no cell added
    # 1.5      grade       new layout of the RTL at clk 1000 ps, synthesis to     341a1314...
    #                      routing, 54 spare islands (spare_*), 1,026 cells
    # 1.6      derivative  new layout of the RTL on a die of 441.666 x 92.34 um   d8c46599...
    #                      at clk 1145 ps, synthesis to routing, 46 spare
    #                      islands (spare_*), 874 cells

All 37 hand-off checks passed and none failed: for each footprint the
verdict, the layout that sign-off judged, the port slacks under the
stand-alone SDC of each mode within 2 ps of sign-off's at all 686 ports,
the fast view against the slow one and the abstract's pins, supplies and
obstructions, and for the derivative the name
``exchange_analytics_compact`` in the LEF macro, the Liberty cells and
libraries, the netlist module, the DEF and SPEF design and the GDS top
cell. The manifest step, which stops on an abstract whose size differs
from its level's die, wrote each abstract's size.

8.5 Continuous integration
--------------------------

``.ci/run`` ran on a second fresh clone of ``716b702`` with an empty
``HOME`` while the release run went on, and ended::

    18 passed, 0 failed

in 922 s (peak 1.2 GB), the derivative's lock, design and bench checks,
its flow through global placement, the equivalence proof of its placed
netlist and its early sign-off run among them.

After the mending of the period search (section 8.6), ``.ci/run`` ran again
on a fresh clone of ``f1a9a25`` with an empty ``HOME`` and ended ``18
passed, 0 failed`` in 915 s. Continuous integration does not run the
period search.

8.6 The failed check
--------------------

``g1-period-search`` searches the 1 GHz grade's sources and the logs of
its check and sign-off runs for figures of the 873 MHz period. In this run
it found one::

    HIT    build/signoff/exchange_analytics_1g/gatesim/synth/run.test=bist.seed3.log:15: 1.145:
           - Verilator: $finish at 23us; walltime 1.145 s; speed 20.579 us/s

The number is the host's run time of one gate-level simulation, which
came to 1.145 s by chance; it says nothing of the design. The search had
passed in the release run of version 1.5 and in every run of the
project's checkout, where that run time was different. Commit ``99f9de6``
makes the search leave out durations in seconds and speeds in the run
folders, while a delay in ns or ps on the same line is still searched,
and ``g1-period-search-bad`` gains a run log whose run-time line passes
and whose ``1.145 ns`` line fails. In this run's build folder, with the
clone moved to ``99f9de6`` and nothing rebuilt, ``make g1-period-search``
then passed (0 hits, 5 named lines, 1,038 files) and ``make
g1-period-search-bad`` refused both planted figures and let the run-time
line pass.

Commit ``f1a9a25`` then widened the same rule to the other figures of the
host's run that the grade's run folders hold: durations in ``sec`` and
``ms`` and memory and dump sizes (``allocated 873 MB``, ``40M dump``),
which the tools print and which a figure could match in the same way. The
bad case's run log gained such a line, which passes, while its ``1.145
ns`` line still fails. With the clone moved to ``f1a9a25``, the search
passed again on this run's build folder (0 hits, 5 named lines, 1,038
files), and its bad case passed.

8.7 What failed or went unchecked
---------------------------------

* ``g1-period-search`` failed in the run, as section 8.6 says, so this run
  does not meet the release's own bar that every project check passes.
  A release run of ``f1a9a25`` or later, with all six configurations and
  ``make handoff``, has not been made.
* The mended search was run once, on this run's build folder, outside
  ``make signoff``.
* Weakness of the mend: in the run folders the search now drops every
  number followed by a unit of seconds (``s``, ``sec``, ``ms``), of speed
  (``us/s``) or of size (``MB``, ``kB``, ``M dump``), so a period figure
  that a log gave in such a unit would not be found there. Sources,
  constraints, the design file and the limits are still searched whole.
* ``make handoff-bad``, ``make handoff-stop-bad`` and the derivative's
  ``-bad`` targets were not part of the run. They passed in the project's
  checkout on the same layouts (``runs/compact.rst``, section 7).
* The hand-off's ``simulation/summary.txt`` records run times and so
  differs between runs.
* The run took 3.0 hours for ``make signoff`` and 23 minutes for ``make
  handoff``, against the plan's 2.8 hours for the six configurations.
