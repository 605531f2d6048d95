.. ======================================================================
.. route_first.rst : first clock trees, routes and whole sign-off
.. ======================================================================

==============================================
First Clock Trees, Routes and Whole Sign-off
==============================================

The stages after placement were first developed on the depth-4 placement
of 17:51 UTC in a trial folder, then run on the depth-6 placement of
18:30 UTC through ``make gds``, and the whole sign-off was run twice on
the result.

1 Clock tree on the depth-4 trial
=================================

The first tree built one tree per tap of the ``clk`` trunk. The clock
gates stood in the centre while their registers spread up to 170 um out,
because the bank schedulers are not fenced, so the trees under the taps
differed by up to about 300 ps, and sign-off found hold misses of
-10.9 ps (func, SS) and -40.9 ps (shift, SS), 62 pins over the slew limit
and 291 ports without a buffer. The tree stage now copies each clock gate
into every region that holds its registers (337 copies), groups ungated
registers behind one buffer each, cuts the centre into taps at half the
macro pitch, puts repeaters on the trunk's arms, buffers the ports and
repairs hold in both modes at both corners. The register means under the
taps then lay within 100 ps, and sign-off's slack and electrical checks
passed. Sign-off's clocks check still failed on port skew::

    fail port_skew/func/SS/clk: 0.062985 ns (at most 0.05725),
      u_ingress0.head_operation[45]$_DFF_P_/CLK at 0.2339, mean 0.2969;
      19 of 602 port registers over

Three centre slices of 18 to 73 registers get shallow trees and arrive
early. The ECO stage delays those port registers and repairs slew on the
extracted wires; after it the clocks, slack, electrical, routing, DRC and
LVS checks passed on the trial.

2 Depth-6 layout
================

The depth-6 placement went through the committed stages in 3 minutes
(clock tree 1:49 with 4 threads, detailed route 0:42 with 8 threads, peak
4.3 GB in routing). The ECO stage then resized 101 instances and added
551 hold buffers.

==========================  ============  ============  ============  ============
Figure (layout tool)        Clock tree    Global route  Routed        ECO
==========================  ============  ============  ============  ============
setup WNS at SS (ps)        n/a           +45.1         +61.5         +61.5
hold WNS at FF (ps)         n/a           +10.3         +10.1         +12.3
TNS (ps)                    n/a           0             0             0
overflow                    n/a           0             n/a           n/a
router violations           n/a           n/a           0             0
clk latency (ps)            134 to 388    n/a           114 to 382    n/a
==========================  ============  ============  ============  ============

Global routing left 7,254 gcell edges over the reduced capacity, each
with free tracks, so no edge overflowed. The crowded edges lie over the
innermost flow macros, where the table buses cross on M6.

3 Whole sign-off
================

The first whole run read a GDS older than the final DEF: the GDS rule
depended on ``final.def`` through a rule without a recipe, so the ECO run
left the GDS of the routed stage. DRC and LVS failed on it::

    fail gds/wires: 9074 wires, vias or pins of the database are missing from the GDS
    fail gds/cells: 3498 cells differ between the GDS and the database

and the record check had no row yet. The GDS rule now names the ECO
database. The second whole run (``make signoff SIGNOFF_ARGS="-j 8
--record"``, 26.5 minutes) read the new GDS and ended::

    PASS  lvs          7 of 7 items passed, 260 s
    PASS  slack        36 of 36 items passed, 642 s
    PASS  drc          3 of 3 items passed, 1435 s
    PASS  clocks       16 of 16 items passed, 1462 s
    PASS  mutants      2 of 2 items passed, 1567 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS exchange_analytics: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =====================  =====================
Check or figure             Run 1 (19:23 UTC)      Run 2 (19:51 UTC)
==========================  =====================  =====================
verdict                     FAIL, 26 passed        PASS, 28 passed
drc                         FAIL (old GDS)         PASS, 3 of 3
lvs                         FAIL (old GDS)         PASS, 7 of 7
record                      ERROR (no row)         N/A (row written)
setup slack (ns)            +0.0667                +0.0667 (func, SS)
hold slack (ns)             +0.0115                +0.0115 (func, FF)
clock skew (ns)             n/a                    0.105
port skew (ns)              n/a                    0.048 (limit 0.057)
clock slew (ps)             n/a                    36.5 (limit 60)
power (mW)                  64.225                 64.225
IR drop                     n/a                    0.81% (5.65 mV)
cell area (um2)             10,570                 10,570
placed cells                n/a                    58,641
wire length (um)            935,560                935,564
==========================  =====================  =====================

The mutation check kept five survivors (20, 25, 92, 97 and 111), each
explained in the pending rows. DRC ran on 110 of the die's 550 windows,
as the sign-off command draws them, and 95,991 markers lay in 13 rules
that stock blocks break too.

4 Project checks
================

``make signoff`` then ran the project's own checks on the final layout,
all of which passed:

* ``make gate`` on ``final.v``: eight chains of 2,032 or 2,033 flops
  shift with no mismatch, BIST passes on all twelve macros, and a stuck
  cell in flow bank 1 or exchange bank 2 sets only that macro's fail bit.
  SLVT is 2.00% of cells (1,172 of 58,641).
* ``make sim-xcheck``: no control output is unknown after reset.
* ``make ci-layout-check``: 12 of 12 floorplan and scan targets.
* ``make ir-maps``: at the stated load (cells x 1.25, 2.5 mW a macro,
  80.28 mW), 9.73 mV (1.39%) on VDD and 9.58 mV (1.37%) on VSS, both at
  the supply pin of ``u_itl_bank0``'s macro at the west end, against 21 mV.
  The maps read higher than sign-off's own analysis at the macro pins,
  because they take the platform's layer resistances where sign-off takes
  the kit's.

5 Third whole run
=================

The burst phase added to the one_bank run (``+test=one_bank``) and the
shared opening script of the layout stages came after run 2. The layout
stages were rerun from content stamps and gave byte-identical
``routed.def``, ``final.def`` and ``final.v``. The third whole run
(``make signoff SIGNOFF_ARGS="-j 8 --record"`` at commit ``917993f``, 23.3
minutes) ended::

    SIGNOFF PASS exchange_analytics: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the figures of run 2 and the new ``bench_burst_rate_permille`` of 896.
The project's own checks passed again on ``final.v``.
