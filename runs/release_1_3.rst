.. ======================================================================
.. release_1_3.rst : release run of version 1.3
.. ======================================================================

===================
Release 1.3 Run
===================

Release 1.3 was built from a fresh clone of commit ``a4433fd`` into an
empty build folder, with ``make signoff`` and then ``make handoff``, started
at 15:34 UTC. The clone stood in a folder beside the project's checkout, so
that sign-off's lock check compared its limits, RTL and testbench with the
locked ones, and its record check compared its figures with the committed
``runs/signoff.csv`` rows of whole sign-off 8, ECO sign-off 2 and spare
sign-off 2.

1 Stages
========

``make signoff`` took 5,493 s in all (peak 10.2 GB). It rebuilt release
1.1's layout from synthesis, whose final DEF was written at 15:38, signed
it off and ran the project's checks on it, which ended before 16:07. ``make
eco-base-check`` found its ``final.def`` byte-identical to release 1.1's
(sha256
``dd2c5c2d8d7178383b1ec29626025dd89e3faf25391d886ce556223482a68922``).
The ECO stage took 38 s (peak 5.7 GB) with the log lines of release 1.2
(0 start cells moved, 1 tie removed, 264 cells added), and the ECO
sign-off ran until 16:34. ``make spare-base-check`` found the ECO layout's
``final.def`` byte-identical to release 1.2's (sha256
``e54bb1cf2518501a5f40e35b5ccebffe75cf78a340995edee6ad15ec79413e32``).
The spare stage took 28 s (peak 4.8 GB) with the log lines of
``runs/spare_cells.rst`` section 2 (54 islands, 1,026 cells created, 108
nets routed, 0 start cells moved, resized or removed), and the spare
sign-off ran until 17:02. The spare layout's ``final.def`` (sha256
``ba09b726463a208b85fea935b99d95d115b2315b068f457353945775057ca30a``) is
byte-identical to that of spare sign-off 2 in the project's checkout.

2 Sign-off
==========

The verdict lines of the three configurations were::

    SIGNOFF PASS exchange_analytics: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The spare configuration passed lock, frozen, equiv, rtl and goals among its
checks, and its record check compared 46 figures with spare sign-off 2,
each equal. Every figure of the three configurations equals that of the
first release run. The sign-off figures of the run are listed below.

=====================================  =====================  =====================
Figure                                 ECO layout (1.2)       Spare layout (1.3)
=====================================  =====================  =====================
setup WNS at SS, ``func``              +98.6 ps               +98.6 ps
setup WNS at SS, ``shift``             +1,060.0 ps            +1,060.0 ps
hold WNS at FF, both modes             +7.2 ps                +8.3 ps
port skew, ``clk`` at SS               37.0 ps                36.9 ps
clock slew at TT                       27.6 ps                32.7 ps
power at the power-virus workload      38.83 mW               38.86 mW
static IR drop at 1.0 x                0.53% VDD, 0.61% VSS   0.53% VDD, 0.61% VSS
die, cell area, placed cells           50,018 um2, 10,289     50,018 um2, 10,404
                                       um2, 55,213            um2, 56,239
wire length                            1,006,089 um           1,007,085 um
coverage                               99.84% lines, 99.18%   99.84% lines, 99.18%
                                       branches               branches
mutants                                28 of 30, control 18   28 of 30, control 18
                                       of 20                  of 20
event rate, latency, burst rate        875, 13 cycles, 896    875, 13 cycles, 896
frozen: added, removed, resized,       264, 1, 0, 0, 526      972, 0, 0, 0, 179
moved, nets rerouted
=====================================  =====================  =====================

3 Project checks
================

Every project check that ``make signoff`` ran passed, on release 1.1's
layout and on the ECO layout as in the release run of version 1.2
(``runs/release_1_2.rst``), and on the spare layout as listed below.

* ``spare-census`` counted 54 islands of 17 spares and 2 ties, 2,052 tied
  inputs, 972 open outputs and 162 clock pins on 54 ``clk`` leaves, and
  measured 27.05 um as the largest distance from a placed cell to an
  island.
* ``spare-gate`` found the eight chains equal to release 1.2's in length
  and polarity (2,032 to 2,060 flops, chains 4 and 6 inverting), ran BIST
  with no fault and with a stuck cell in each of the twelve macros, each
  setting only its own bit, counted 54,996 macro clock pulses, equal to the
  ``ce_in`` cycles in every bank, and measured an SLVT share of 2.78%
  (1,564 of 56,239 cells).
* ``spare-bench-gate`` passed the three ``first_*`` runs of the ECO
  testbench and the release testbench's ``latency`` (13 cycles) and
  ``exchanges`` runs on the spare netlist.
* ``spare-xcheck`` found no unknown control output after reset.
* ``spare-ir-maps`` gave 5.40 mV (0.77%) on VDD and 5.95 mV (0.85%) on VSS
  at the stated load.
* ``spare-clock-census`` counted 1,218 hold buffers and ``clk`` arrivals at
  registers and SRAMs over 109.2 ps at SS and 69.7 ps at FF.
* ``spare-hold-map`` drew the hold buffer picture.
* ``spare-reach`` gave a setup slack limit of 178.9 ps for a spare
  ``NAND2xp5`` from the farthest island, with 198 ``func`` endpoints below
  it and none below the 10 um cost of 80.4 ps.

4 Hand-off
==========

``make handoff`` then took 498 s and wrote 39 files to ``build/handoff``
(561 MB) from the spare layout, listed in ``manifest.tsv``, whose first
lines read::

    # design exchange_analytics, source a4433fd, sign-off PASS (every check in build/signoff/exchange_analytics_spares)
    # release  stage   added                                     final DEF                   sha256  checked against
    # 1.1      layout  layout of the RTL, synthesis to routing   build/pnr/final.def         dd2c5c2d...  eco/release_1_1.sha256
    # 1.2      eco     ECO of eco/first_response.eco, 244 cells  build/eco/pnr/final.def     e54bb1cf...  spares/release_1_2.sha256, sign-off run's input
    # 1.3      spares  54 spare islands (spare_*), 1,026 cells   build/spares/pnr/final.def  ba09b726...  sign-off run's input

The hashes are shortened here. Every hand-off check passed. The layout
check tied the views to the spare configuration's sign-off report of the
same ``final.def``. The Liberty models were written one corner a session,
and every output of the fast model is at most 0.9 times as slow as in the
slow one (``event3_ready`` 691.6 ps slow, 377.7 ps fast). The LEF has the
pins of release 1.0 by edge and layer, VDD and VSS as strap pins on M8 and
M9, and obstructions on M1 to M7. The port slacks under the stand-alone SDC
of each mode matched those of the sign-off SDC within 2 ps at all 686
ports. The scan shift and BIST logs of the spare netlist all end in BENCH
PASS. Every view that rests on the SRAM's typical-only views is marked an
estimate in the manifest.

5 First release run
===================

A first release run, from a fresh clone of commit ``17a0143``, started at
13:22 UTC and rebuilt the three layouts with the same final DEFs (release
1.1 ``dd2c5c2d``, release 1.2 ``e54bb1cf``, spare layout ``ba09b726``). The
base and ECO configurations passed with 29 and 30 checks, and every project
check passed. The spare configuration passed 29 checks and failed record::

    FAIL  record       runs/signoff.csv has no row for exchange_analytics_spares: run once with --record, and commit it
    SIGNOFF FAIL exchange_analytics_spares (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Spare sign-off 2 then ran every check on that layout in the project's
checkout with ``--record`` (SIGNOFF PASS, 29 passed, record not applicable,
46 figures written), and its rows were committed. ``make handoff`` of the
first run wrote all 39 files from the spare layout in 654 s, with the
verdict FAIL in the manifest's first line. A second release run, from
commit ``8eada6d``, which holds the rows, was stopped four minutes in,
during placement, because ``make spare-reach`` wrote its report into a folder
named ``30`` (its folder variable had the name of the census's distance
limit). Commit ``a4433fd`` renamed the variable, and the run above was
started from it.

6 Other checks
==============

The checks below ran in the project's checkout on the sources of the
release commit and on the byte-identical layouts of the first release run,
and all passed.

* ``.ci/run`` from a fresh clone of commit ``a4433fd`` with an empty HOME:
  9 steps passed, 0 failed, in 606 s. It runs the spare configuration's
  lock and design checks beside the block's and the ECO configuration's.
* ``make eco-stop-bad``: the ECO stage on three bad starts from release
  1.1's routed database. The moved and renamed cells stop it at its start
  check, and the resized cell at its end check, each naming ``_43970_``.
* ``make spare-stop-bad``: the spare stage stops at its start check on the
  moved, resized and renamed cell, and writes no layout.
* ``make eco-sim-bad``: the four broken copies of the patched RTL fail
  ``first_response`` with 31, 40, 18 and 21 errors, and ``make eco-sim``
  passes its 15 runs.
* ``make spare-census-bad``, ``make spare-gate-bad``, ``make
  spare-bench-gate-bad``, ``make spare-xcheck-bad`` and ``make
  spare-reach-bad``: each bad input is refused as ``runs/spare_cells.rst``
  section 5 describes.
* ``make spare-ir-windows``: clear 57.56 mW (1.24% VDD, 1.08% VSS), BIST
  69.29 mW (1.88%, 1.64%).
* ``make spare-paths``: the worst setup and hold paths of the spare layout,
  the same endpoints as release 1.2's.
* After the release, commits ``82ac614`` and ``ed4de9a`` moved the layout
  reader of three scripts and the census's nearest-island search into
  shared code. ``make spare-census``, ``spare-census-bad``,
  ``spare-reach``, ``spare-reach-bad``, ``spare-ir-maps`` and
  ``spare-paths``, run again with them on the spare layout, gave reports
  identical to those of the release commit.
* The hand-off of release 1.2, built by the command that the README gives
  for it, wrote its 39 files from the ECO layout, with
  every hand-off check passing and the manifest naming the stages of
  releases 1.1 and 1.2 with their hashes.
