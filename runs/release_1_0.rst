.. ======================================================================
.. release_1_0.rst : release run of version 1.0
.. ======================================================================

===================
Release 1.0 Run
===================

Release 1.0 was built from a fresh clone of commit ``329ad9c`` into an
empty build folder, with ``make signoff SIGNOFF_ARGS="-j 8 --record"`` and
then ``make handoff``, started at 23:42 UTC. The clone stood in a folder of
its own, beside no locked limits, so sign-off's lock check had nothing to
compare there. In the project's checkout, ``signoff run ... --only lock``
on the same limits file passed (2 of 2 items).

1 Stages
========

The stages that ``make signoff`` ran, with their wall-clock times, are
listed below. The floorplan, grid, scan swap, clock tree and global route
stages ran with 4 threads, the placement, routing and ECO stages with 8.

=======================  ============  ========================================
Stage                    Time          Result
=======================  ============  ========================================
synthesis                22 s          43,217 cells and 12 macros
floorplan, grid, scan    6 s           outline of the frozen RTL, scan flops swapped
global placement         16 s          eight chains stitched
placement                11 s
clock tree               1 min 45 s    peak 6.5 GB
global route             49 s          no overflow, peak 5.1 GB
detailed route           31 s          0 violations
ECO                      41 s          peak 6.3 GB
GDS                      13 s
whole sign-off           25 min 36 s   SIGNOFF PASS, 27 checks
project checks           about 1 min   all passed
=======================  ============  ========================================

``make signoff`` took 1,895 s in all. The final ``final.def`` is
byte-identical to the one of whole sign-off 4 (``runs/clock_closure.rst``),
and so are the synthesized netlist and every figure below.

2 Sign-off
==========

The verdict line was::

    SIGNOFF PASS exchange_analytics: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The sign-off figures of the run are listed below. ``runs/signoff.csv``
holds the recorded ones.

=====================================  =====================================
Figure                                 Release run
=====================================  =====================================
setup WNS at SS, ``func``              +65.4 ps
setup WNS at SS, ``shift``             +849.6 ps
hold WNS at FF, both modes             +9.2 ps
port skew, ``clk`` at SS               40.3 ps (limit 57.25)
clock skew, clock slew                 92.9 ps, 36.3 ps (limit 60)
power at the power-virus workload      64.6 mW
static IR drop at 1.0 x                0.81% VDD, 0.79% VSS
die, cell area, placed cells           50,018 um2, 10,287 um2, 55,366
wire length                            979,068 um, 0 router violations
coverage                               99.83% lines, 99.18% branches
mutants                                28 of 30, control 17 of 20
event rate, latency, burst rate        875 per 1,000, 13 cycles, 896 per 1,000
=====================================  =====================================

3 Project checks
================

The project's own checks that ``make signoff`` ran after the sign-off
command all passed. Their results are listed below.

* ``gate`` shifted through the eight chains and ran BIST with no fault
  (``BIST_FAIL`` 000) and with a stuck cell in each of the twelve macros in
  turn, each setting only its own bit (001 to 800) and ``STATUS.bist_fail``.
  It measured an SLVT share of 2.17% (1,204 of 55,366 cells) against 35%.
* ``sim-xcheck`` found no unknown control output after reset.
* ``ci-layout-check`` met 12 of 12 floorplan and scan targets.
* ``ir-maps`` gave 11.12 mV (1.59%) on VDD and 9.57 mV (1.37%) on VSS at the
  stated load of 80.71 mW, against 21 mV.
* ``clock-census`` counted 1,316 hold buffers, and ``clk`` arrivals at
  registers and SRAMs from 278.1 to 376.8 ps at SS (98.7 ps) and over
  70.3 ps at FF.
* ``hold-map`` drew ``runs/images/hold_map_closure.png``.

4 Hand-off
==========

``make handoff`` then took 563 s and wrote 39 files to ``build/handoff``
(545 MB), listed in ``manifest.tsv``, whose first line reads::

    # design exchange_analytics, source 329ad9c, sign-off PASS (every check in build/signoff/exchange_analytics)

The files and the checks that ``make handoff`` made on them are listed
below.

* The final GDS, LEF abstract and netlists with and without supply pins,
  from the ECO stage. The GDS holds the SRAMs as empty cells.
* Liberty models at SS, TT and FF, one session each, on sign-off's
  extraction. The check of the corners passed, with each output of the fast
  model 0.52 to 0.59 times as slow as in the slow one (``event1_ready``
  746.1 ps slow, 412.5 ps fast).
* The LEF check passed. The abstract has 522 signal pins on the north edge
  (M5), 66 on the south (M5), 81 on the east (M4) and 17 on the west (M4).
  VDD and VSS are USE POWER and USE GROUND pins on 63 strap shapes each on
  M8 and M9, and M1 to M7 are obstructed.
* SPEF at SS, TT and FF from sign-off's extraction, which the layout
  check ties to the sign-off report of the same ``final.def``.
* The stand-alone SDC of each mode and corner. Its port slacks at SS
  matched those of the sign-off SDC within 2 ps at all 686 ports.
* The IR maps at the stated load (1.59% VDD, 1.37% VSS).
* The scan shift log and the thirteen BIST logs of the final netlist, all
  BENCH PASS, with the simulation summary.
* The port budget table of the slow model (``reports/port_budgets.txt``),
  given in the integration notes.

Nothing was left unbuilt. Every view that rests on the SRAM's typical-only
views is marked an estimate in the manifest.
