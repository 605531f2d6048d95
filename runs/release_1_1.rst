.. ======================================================================
.. release_1_1.rst : release run of version 1.1
.. ======================================================================

===================
Release 1.1 Run
===================

Release 1.1 was built from a fresh clone of commit ``4c3ef45`` into
an empty build folder, with ``make signoff`` and then ``make handoff``,
started at 05:09 UTC. The clone stood in a folder beside the
project's checkout, so that sign-off's lock check compared its limits and
testbench with the locked ones, and its record check compared its figures
with the committed ``runs/signoff.csv`` of whole sign-off 8.

1 Stages
========

The clock tree took 1 min 42 s (peak 7.1 GB), the global route 45 s, the
detailed route 25 s with no violation, and the ECO 36 s, with its scan
enable round finding and mending two slew violations. ``make signoff``
took 1,979 s in all, of which the sign-off command's checks ran to 1,647 s.
The final ``final.def`` is byte-identical to that of whole sign-off 8
(sha256 ``dd2c5c2d8d717838``), and so are the synthesized netlist and every
figure below.

2 Sign-off
==========

The verdict line was::

    SIGNOFF PASS exchange_analytics: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off figures of the run are listed below beside those of release
1.0.

=====================================  =====================  =====================
Figure                                 Release 1.0            Release 1.1
=====================================  =====================  =====================
setup WNS at SS, ``func``              +65.4 ps               +98.9 ps
setup WNS at SS, ``shift``             +849.6 ps              +1,060.0 ps
hold WNS at FF, both modes             +9.2 ps                +7.3 ps
port skew, ``clk`` at SS               40.3 ps                37.1 ps
clock skew, clock slew                 92.9 ps, 36.3 ps       100.8 ps, 27.6 ps
power at the power-virus workload      64.57 mW               38.82 mW
static IR drop at 1.0 x                0.81% VDD, 0.79% VSS   0.53% VDD, 0.61% VSS
die, cell area, placed cells           50,018 um2, 10,287     50,018 um2, 10,255
                                       um2, 55,366            um2, 54,950
wire length                            979,068 um             1,001,516 um
coverage                               99.83% lines, 99.18%   99.83% lines, 99.16%
                                       branches               branches
mutants                                28 of 30, control 17   28 of 30, control 17
                                       of 20                  of 20
event rate, latency, burst rate        875, 13 cycles, 896    875, 13 cycles, 896
=====================================  =====================  =====================

3 Project checks
================

The project's own checks that ``make signoff`` ran after the sign-off
command all passed. Their results are listed below.

* ``gate`` shifted through the eight chains, ran BIST with no fault and
  with a stuck cell in each of the twelve macros in turn, each setting only
  its own bit, and ran the workload with the macro clock pulse monitor
  (every bank's pulses equal to its ``ce_in`` cycles, 22.9% clock duty). It
  measured an SLVT share of 2.85% (1,564 of 54,950 cells) against 35%.
* ``sim-xcheck`` found no unknown control output after reset.
* ``ci-layout-check`` met every floorplan and scan target.
* ``ir-maps`` gave 5.38 mV (0.77%) on VDD and 5.95 mV (0.85%) on VSS at the
  stated load of 48.53 mW, against 21 mV.
* ``clock-census`` counted 1,204 hold buffers, and ``clk`` arrivals at
  registers and SRAMs from 264.5 to 373.2 ps at SS (108.7 ps) and over
  69.7 ps at FF. With the 85 port input buffers that hold repair made delay
  cells, the layout holds 1,289 hold cells against 1,421 in release 1.0.
* ``hold-map`` drew the picture of ``runs/images/hold_map_release_1_1.png``.

The clear and BIST windows (``make ir-windows``), the worst paths and SRAM
pin tables (``make paths``) and the power breakdown were run on the
byte-identical layout of whole sign-off 8 in the project's checkout and are
recorded in ``runs/power_recovery.rst``. They were not run again in the
release clone.

4 Hand-off
==========

``make handoff`` then took 595 s and wrote 39 files to ``build/handoff``
(554 MB), listed in ``manifest.tsv``, whose first line reads::

    # design exchange_analytics, source 4c3ef45, sign-off PASS (every check in build/signoff/exchange_analytics)

Every hand-off check passed. The layout check tied the views to the sign-off
report of the same ``final.def``. The Liberty models were written one corner
a session, and each output of the fast model is 0.52 to 0.57 times as slow
as in the slow one (``event3_ready`` 690.4 ps slow, 377.3 ps fast). The LEF
has the pins of release 1.0 by edge and layer, VDD and VSS as strap pins on
M8 and M9, and obstructions on M1 to M7. The port slacks under the
stand-alone SDC of each mode matched those of the sign-off SDC within 2 ps
at all 686 ports. The IR maps read 0.77% on VDD and 0.85% on VSS at the
stated load, and the scan shift and BIST logs of the final netlist all end
in BENCH PASS. Every view that rests on the SRAM's typical-only views is
marked an estimate in the manifest.

5 Other checks
==============

The checks below ran in the project's checkout on the RTL of the release
commit and on the byte-identical layout of whole sign-off 8, and all passed.

* ``.ci/run`` from a fresh clone of commit ``199d6a1`` with an empty HOME:
  7 steps passed, 0 failed, in 567 s.
* ``make sim-depth``: 730, 822 and 896 per 1,000 cycles under bank bursts
  at depths 2, 4 and 6.
* ``make sim-bad``: each of the 6 broken copies, the macro clock gate with
  its enable tied high among them, fails as it must.
* ``make sim-bist-stuck``: each of the 12 stuck cells sets only its own
  macro's bit.
* ``make gate-bad``: the cut scan link, the cut BIST fail bit, the macro
  clock gate held open and the SLVT copy fail as they must.
* ``make eq-mutants-bad``: the copy with the macro clock gate's enable tied
  high differs from the RTL under equivalence, as does mutant 22.
* ``make ir-windows-bad`` and ``make handoff-bad``: every bad input fails as
  it must.
