.. ======================================================================
.. release_1_2.rst : release run of version 1.2
.. ======================================================================

===================
Release 1.2 Run
===================

Release 1.2 was built from a fresh clone of commit ``7b0265e`` into an
empty build folder, with ``make signoff`` and then ``make handoff``, started
at 09:38 UTC. The clone stood in a folder beside the project's checkout, so
that sign-off's lock check compared its limits, RTL and testbench with the
locked ones, and its record check compared its figures with the committed
``runs/signoff.csv`` rows of whole sign-off 8 and ECO sign-off 2.

1 Stages
========

``make signoff`` took 4,088 s in all (peak 9.3 GB). It rebuilt release
1.1's layout from synthesis, signed it off and ran the project's checks on
it, which ended at 10:13. ``make eco-base-check`` found its ``final.def``
byte-identical to release 1.1's (sha256
``dd2c5c2d8d7178383b1ec29626025dd89e3faf25391d886ce556223482a68922``).
The patched copy was then synthesized, the ECO stage took 40 s (peak
5.7 GB) with the same log lines as in ``runs/eco_first_response.rst``
(0 start cells moved, 1 tie removed, 264 cells added, no route violation),
sign-off's equivalence check of the ECO netlist passed in 70 s, and the GDS
was merged. The ECO sign-off ran from 10:16 to 10:45. The ECO layout's
``final.def`` (sha256 ``e54bb1cf2518501a``) is byte-identical to that of ECO
sign-off 2 in the project's checkout.

2 Sign-off
==========

The verdict lines of the two configurations were::

    SIGNOFF PASS exchange_analytics: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO configuration passed lock, frozen, equiv, rtl and goals among its
checks, and its record check compared 48 figures with ECO sign-off 2. The
sign-off figures of the run are listed below.

=====================================  =====================  =====================
Figure                                 Release 1.1 layout     ECO layout (1.2)
=====================================  =====================  =====================
setup WNS at SS, ``func``              +98.9 ps               +98.6 ps
setup WNS at SS, ``shift``             +1,060.0 ps            +1,060.0 ps
hold WNS at FF, both modes             +7.3 ps                +7.2 ps
port skew, ``clk`` at SS               37.1 ps                37.0 ps
clock skew, clock slew                 100.8 ps, 27.6 ps      100.7 ps, 27.6 ps
power at the power-virus workload      38.82 mW               38.83 mW
static IR drop at 1.0 x                0.53% VDD, 0.61% VSS   0.53% VDD, 0.61% VSS
die, cell area, placed cells           50,018 um2, 10,255     50,018 um2, 10,289
                                       um2, 54,950            um2, 55,213
wire length                            1,001,516 um           1,006,089 um
coverage                               99.83% lines, 99.16%   99.84% lines, 99.18%
                                       branches               branches
mutants                                28 of 30, control 17   28 of 30, control 18
                                       of 20                  of 20
event rate, latency, burst rate        875, 13 cycles, 896    875, 13 cycles, 896
frozen: added, removed, resized,       n/a                    264, 1, 0, 0, 526
moved, nets rerouted
=====================================  =====================  =====================

3 Project checks
================

Every project check that ``make signoff`` ran passed, on release 1.1's
layout as in its own release run (``runs/release_1_1.rst``), and on the ECO
layout as listed below.

* ``eco-gate`` shifted through the eight chains (2,032, 2,034, 2,034,
  2,060, 2,033, 2,032, 2,033 and 2,032 flops, chains 4 and 6 inverting),
  ran BIST with no fault and with a stuck cell in each of the twelve macros,
  each setting only its own bit, ran the release testbench's workload with
  the macro clock pulse monitor (22.9% clock duty, pulses equal to ``ce_in``
  cycles in every bank), and measured an SLVT share of 2.83% (1,564 of
  55,213 cells).
* ``eco-bench-gate`` passed the three ``first_*`` runs of the ECO testbench
  and the release testbench's ``latency`` (13 cycles) and ``exchanges``
  runs on the ECO netlist.
* ``eco-xcheck`` found no unknown control output after reset.
* ``eco-ir-maps`` gave 5.39 mV (0.77%) on VDD and 5.95 mV (0.85%) on VSS at
  the stated load.
* ``eco-census`` counted 1,218 hold buffers, 1,303 hold cells with the 85
  port input buffers, and ``clk`` arrivals at registers and SRAMs over
  108.7 ps at SS and 69.7 ps at FF.
* ``eco-hold-map`` drew the hold buffer picture.

4 Hand-off
==========

``make handoff`` then took 651 s and wrote 39 files to ``build/handoff``
(558 MB) from the ECO layout, listed in ``manifest.tsv``, whose first lines
read::

    # design exchange_analytics, source 7b0265e, sign-off PASS (every check in build/signoff/exchange_analytics_eco)
    # layout release 1.1 final layout (sha256 of build/pnr/final.def dd2c5c2d8d7178383b1ec29626025dd89e3faf25391d886ce556223482a68922) with the ECO of eco/first_response.eco (244 cells)

Every hand-off check passed. The layout check tied the views to the ECO
configuration's sign-off report of the same ``final.def``. The Liberty
models were written one corner a session, and each output of the fast model
is 0.52 to 0.57 times as slow as in the slow one (``event3_ready`` 691.6 ps
slow, 377.7 ps fast). The LEF has the pins of release 1.0 by edge and
layer, VDD and VSS as strap pins on M8 and M9, and obstructions on M1 to
M7. The port slacks under the stand-alone SDC of each mode matched those of
the sign-off SDC within 2 ps at all 686 ports, with ``clk`` reaching the
reference register at 281.3 ps (early) and 332.1 ps (late) at SS. The scan
shift and BIST logs of the ECO netlist all end in BENCH PASS. Every view
that rests on the SRAM's typical-only views is marked an estimate in the
manifest.

5 Other checks
==============

The checks below ran in the project's checkout on the sources of the
release commit and on the byte-identical ECO layout, and all passed.

* ``.ci/run`` from a fresh clone of commit ``2dbf2b3``, which adds records
  and documents to the release commit, with an empty HOME: 8 steps passed,
  0 failed, in 573 s. It runs the ECO configuration's lock, design and bench
  checks beside the block's.
* ``make eco-sim`` (15 runs), ``make eco-sim-release`` (12 runs, rate 875,
  latency 13) and ``make eco-bench-base`` (the three ``first_*`` runs fail
  on release 1.1's RTL with 29, 794 and 64 errors).
* ``make eco-bench-gate-base`` (every ``first_*`` run fails on release
  1.1's netlist), ``make eco-xcheck-bad`` (386 unknown outputs) and ``make
  eco-sim-bad`` (the threshold on the P7 gate, bit 48 tied and ``>=``, each
  failing ``first_response``; run after the release run, on the same
  sources).
* ``make eco-ir-windows``: clear 57.55 mW (1.24% VDD, 1.08% VSS), BIST
  69.28 mW (1.88%, 1.64%).
* ``make eco-paths``: the worst paths of release 1.1, SRAM pin slacks within
  2.2 ps of them.
* ``make eco-list-check``: the ECO list equals its generator's output.
