.. ======================================================================
.. grade_1g.rst : layout of the 1 GHz grade
.. ======================================================================

=====================
The 1 GHz Grade
=====================

Release 1.5 adds a grade of the block timed with ``clk`` at 1.000 ns. Its
function is release 1.4's, with the engine time step set to 1,024/1,024 ns
a cycle, and it keeps the 873 MHz grade's outline, pins, pin order, macro
row, power grid and bump points. It is a new layout from the RTL, built by
the 873 MHz grade's stages in its own build folder with its own
constraints, and it carries release 1.3's spare islands. This record gives
the synthesis, the first placed timing against the plan's budget, each
change that a report called for, the figures at the end, the worst paths
and what failed or went unchecked. Sign-off figures are those of grade
sign-off 2, which wrote the grade's rows of ``runs/signoff.csv``
(``--record``), unless a row names another run. The release run of
version 1.5 rebuilt the same final DEF byte for byte and gave the same
figures (``runs/release_1_5.rst``).

1 Synthesis
===========

The grade's copy of the RTL (release 1.2's and 1.4's patches, then
``g1/rtl.patch``) was synthesized with the 873 MHz grade's script and the
grade's functional constraints (``constraints/func_1g.sdc``). The script
offers LVT and SLVT cells and keeps every register's name and polarity.
Nothing else was changed for the grade. The run is compared below with the
synthesis of release 1.4's copy at 1.145 ns (``make fix-synth``), which
has the same RTL but for the time step.

=====================================  ==============  ==============
Figure (``build/*/synth/run``)         release 1.4     1 GHz grade
                                       at 1.145 ns     at 1.0 ns
=====================================  ==============  ==============
instances                              42,564          42,609
standard cells                         42,552          42,597
registers                              16,292          16,284
cell area (um2)                        7,702.3         7,749.1
SLVT cells                             827 (1.9%)      1,055 (2.5%)
full adders (``FAx1``)                 143             110
worst slack, tool's estimate (ps)      -70.8           -66.7
=====================================  ==============  ==============

The estimate leaves the 356 nets of high fanout unbuffered, as the layout
buffers them, and the tool's own note puts the miss of the 1.0 ns clock at
2 ps once the layout is allowed for. The eight registers fewer are bits
2 to 9 of ``u_maint.time_q``, which a step of 1,024 leaves at zero.

2 First placed timing
=====================

The plan leaves 847 ps after the launch for the logic, buffers and wire of
the worst path at 1.0 ns, with the 873 MHz grade's clock skew (design
review R31). The placed layout was read against it by endpoint group with
ideal clocks (``make g1-budget``, ``build/g1/pnr/reports/budget_5_placed.rpt``).
Arrival counts from the launch edge, and the slack includes the 35 ps of
uncertainty and the capture register's setup time.

=======================  =========  ========  ============  =============================================
Group                    Endpoints  Slack     Arrival (ps)  Worst endpoint
                                    (ps)
=======================  =========  ========  ============  =============================================
flow record update       888        +35.0     888.2         ``u_update.p7_stage[0]``
exchange decide          1,372      +78.7     847.0         ``u_decide.inc_timeouts``
event ingress            520        +129.2    795.9         ``u_ingress0.head_operation[10]``
SRAM clock gate enables  12         +229.8    677.9         ``u_xch_bank0.u_sram.u_clock_gate.u_icg/ENA``
all registers            50,509     +20.9     884.0         ``u_itl_bank2.g_entry[2].data_q[88]/SI``
=======================  =========  ========  ============  =============================================

The worst path of the flow record group runs from ``u_decide.p6_request[32]``
through a chain of 16 ``OA332`` and ``OA222`` cells, the comparison of the
request against the stage's record, and arrives 41 ps over the budget. The
plan's worst path at 873 MHz, the flow window's ``near_match`` select into
the ripple carries of the first-response and completion sums, is no longer
the worst of its group: synthesis at 1.0 ns built the
sums with 33 fewer full adders. The SRAM clock gates' enables keep 229.8 ps with ideal
clocks, where the plan expected about 39 ps once the gates' early clock is
counted. Section 6 gives every group on the final layout.

3 Closure
=========

The first layout from this placement met setup at SS in both modes, at
+65.3 ps in ``func``, and hold at FF, in sign-off's own timing. The plan's
four timing steps (prefix adders where ripple chains bind, the
``near_match`` select split, SLVT on the critical cones and the update and
decide gates' clock arrival) were therefore not taken: no path report
called for them, and each would have changed a layout that already met
its period. The RTL keeps only the time step change. Two other targets
failed on the first layouts, and each was fixed in the stage that caused
it.

3.1 Clock slew at the port registers
------------------------------------

The first full sign-off of the grade failed ``clocks`` on the slew limit
at TT::

    fail slew/func/TT: 71.801 ps (at most 60), u_outlier.outlier_data[14]$_DFF_P_/CLK; 50 of 16393 pins over

The ECO stage puts a delay buffer ahead of port registers whose clock
arrives more than half of the 5% port skew limit ahead of their mean. At
1 GHz that limit is 25 ps, and the stage hung up to 26 clock pins on one
``BUFx2``. On the 873 MHz grade it had made two such buffers, each with
one pin. ``flow/eco.tcl`` now takes a ``BUFx4`` for a group of more than
eight pins. The grade's 14 delay buffers drive 1 to 26 pins, six of them
``BUFx4``, and the slowest clock transition is now 47.0 ps at TT. Release
1.1's layout rebuilt to its release hash with the changed script.

3.2 Hold cells
--------------

The specification allows 1,421 hold cells: hold buffers and port input
buffers that hold repair sized to delay cells. The first layout with its
spare islands had 1,390 hold buffers and 111 such input buffers, 1,501 in
all. The clock census put 778 of the buffers on input port paths, mostly
two ``HB1xp67`` in a row, and 1,111 of the 1,390 were ``HB1xp67``, the
kit's smallest delay cell. The grade's settings file
(``g1/settings.tcl``) leaves that cell out of the repair. Three repairs
were compared on copies of the same clock tree, from global routing to
the ECO stage, with the router's extraction.

======================================  ===========  ===========  ========  ========
Hold cells offered                      Hold         Input        Setup     Hold
                                        buffers      delay cells  (ps)      (ps)
======================================  ===========  ===========  ========  ========
``HB1xp67`` to ``HB4xp67`` (873 MHz)    1,390        111          +56.8     +10.5
``HB2xp67`` to ``HB4xp67``              1,174        112          +57.9     +10.7
``HB3xp67`` and ``HB4xp67``             1,331        0            +57.5     +9.8
======================================  ===========  ===========  ========  ========

Without ``HB1xp67`` the repair takes ``HB2xp67`` and plain ``BUFx2``
buffers, and one cell does the work of two, at the same slack. The second
set was taken. The grade's clock census counts 1,174 hold buffers on the
final layout, so 1,286 hold cells in all. The layout settings hook that
reads the file (``GRADE_SETTINGS``) left releases 1.1 to 1.4 byte for byte
as they were.

4 Spare islands
===============

The spare stage of release 1.3 ran on the grade's routed layout with its
own start table and no release hash. It placed the same 54 islands by the
same rules: the centre grid, one island beside P6, P9, the outlier queue
and the register file, two in each bank channel and two at the east end,
918 spares and 108 ties, with every start cell in place. The farthest
logic cell is 27.03 um from an island (``make g1-spare-census``). The
router's slack went from +57.9 to +56.8 ps for setup and stayed +10.7 ps
for hold.

5 Figures of the grade
======================

The grade's targets are listed below with the result on its final layout.
Sign-off figures come from grade sign-off 2 and the others from the
project's checks named in the last column, on the same layout.

=========================  =====================  ======================================  ========================
Target                     Limit                  Result                                  Source
=========================  =====================  ======================================  ========================
setup, SS                  met at 1.0 ns, 35 ps   +65.3 ps ``func``, +921.2 ps ``shift``  sign-off ``slack``
                           uncertainty, 5% OCV
hold, FF                   positive, 5 ps repair  +10.3 ps in both modes                  sign-off ``slack``
                           margin
port skew                  50 ps                  42.4 ps                                 sign-off ``clocks``
``clk`` spread, registers  150 ps                 114.4 ps at SS, 76.6 ps at FF           ``make g1-clock-census``
and SRAMs
hold cells                 1,421                  1,286: 1,174 hold buffers and 112       ``make g1-clock-census``
                                                  input buffers sized to delay cells
power on the workload      48.0 mW                44.03 mW                                sign-off ``power``
IR at the workload         2.4%                   0.81%                                   sign-off ``ir``
IR, stated load            3%                     0.91% VDD, 1.03% VSS at 55.34 mW        ``make g1-ir-maps``
IR, clear window           2.4%                   1.42% VDD, 1.24% VSS at 65.67 mW        ``make g1-ir-windows``
IR, BIST window            2.4%                   1.98% VDD, 1.63% VSS at 79.09 mW        ``make g1-ir-windows``
SLVT share                 35%                    1.82%                                   ``make g1-gate``
scan chains                8, within 10%          2,035 to 2,036 flops, mean 2,035.5      ``make g1-gate``
outline, pins, pin order   the 873 MHz grade's    equal to release 1.4's                  sign-off ``frozen``
event rate                 750 per 1,000 cycles   875                                     sign-off ``goals``
commit latency             13 cycles              13                                      sign-off ``goals``
cells                      94,000                 42,587 logic cells                      sign-off ``size``
die area                   50,020 um2             50,018 um2                              sign-off ``goals``
=========================  =====================  ======================================  ========================

The windows ran at 1.0000 ns, and their logs say so. The clear window
adds 2.3 mW a macro and the stated load 2.9 mW.

6 Worst paths
=============

The five worst setup paths of ``func`` at SS on the final layout, timed by
OpenROAD on sign-off's extraction (``make g1-paths``), all start at an event
input port and end in the ingress head registers. Delays are in ps: start
is the port's 400 ps budget and its driver, skew the capture clock minus
the reference from which the budget counts.

===  ===================  =================================  =====  =====  ======  ====  =====  =====
No.  Start                End                                Start  Logic  Buffer  Wire  Skew   Slack
===  ===================  =================================  =====  =====  ======  ====  =====  =====
1    ``event0_data[44]``  ``u_ingress0.head_operation[17]``  403.1  298.3  109.2   9.8   -44.9  65.3
2    ``event0_data[44]``  ``u_ingress0.head_operation[19]``  403.1  300.5  109.5   7.1   -44.9  65.4
3    ``event1_data[44]``  ``u_ingress1.head_operation[16]``  405.2  329.6  72.1    4.0   -53.4  65.5
4    ``event3_data[44]``  ``u_ingress3.head_operation[19]``  405.6  282.4  107.6   15.9  -50.9  66.9
5    ``event2_data[44]``  ``u_ingress2.head_operation[8]``   403.5  311.5  89.7    8.0   -51.7  67.1
===  ===================  =================================  =====  =====  ======  ====  =====  =====

Bit 44 of each event word is the exchange context flag (interface 3),
which reaches 48 loads through its buffers and then runs through two full
adders. The five worst hold paths at FF, in both modes, are scan paths
from a flop's output to the next flop's scan input in the same unit, with
10.3 to 12.1 ps. The endpoint groups of section 2 on the final layout, with
the tree and the router's extraction of the final layout
(``make g1-budget-final``), are listed below.

=======================  ========  ==================================================
Group                    Slack     Worst endpoint
                         (ps)
=======================  ========  ==================================================
flow record update       +58.7     ``u_update.update_record[101]``
exchange decide          +61.2     ``u_decide.p6_request[4]``
event ingress            +59.6     ``u_ingress2.head_operation[8]``
SRAM clock gate enables  +147.6    ``u_flow_bank2.u_sram.u_clock_gate.u_icg/ENA``
=======================  ========  ==================================================

The flow record's worst path now ends in ``update_record``, as at 873 MHz,
and keeps about 60 ps. The SRAM clock gates keep 147.6 ps, far more than
the plan's estimate of 39 ps.

7 Layout
========

The picture shows the grade's final layout: the macro row of the 873 MHz
grade with the logic in the centre and in the bank channels. It is drawn
from the final DEF by ``make g1-picture``.

.. image:: images/grade_1g.png

8 What failed or went unchecked
===============================

* The grade's trial sign-off, on its first spare layout, failed ``bench``
  in the sweep and BIST runs, which still ran the 873 MHz bench copy's
  time step and BIST count, ``clocks`` on the slew of section 3.1, and
  ``record``. Grade sign-off 1, on the final layout and bench, failed only
  ``record``, since the grade had no row yet, and grade sign-off 2 passed
  with ``--record`` on the same layout.
* One layout of the grade was built by mistake from the base RTL, when a
  clock census ran through the 873 MHz rules with the grade's folders but
  not its RTL list. It was rebuilt from the grade's RTL, and the grade's
  rules now pass the whole set of variables (``make g1-make``).
* The spare slack-limit run crashed OpenROAD on its first try: the grade's
  worst paths start at input ports, which have no launch register.
  ``flow/spare_reach.tcl`` now skips that stage.
* The plan's closure steps were not tried, so their gain at 1 GHz is not
  known.
* The timing views of the SRAM are typical only, as for the 873 MHz grade.
* The hold cell count and the ``clk`` spread are held by the project's
  clock census alone, since sign-off has no check of either.
* ``make g1-period-search`` leaves out netlists, DEF, SPEF, sign-off's
  mutant netlist and its path and limit reports, whose numbers matched a
  figure by chance (a path arriving at 1.1450 ns, a load of 0.5725 fF). A
  measured number in a log it does read could still match by chance.
* The netlist BIST bench keeps ``reg_clk`` at 4.0 ns, so at 1.0 ns its two
  clocks meet at one phase only.
* Both grades' hand-off views use the same cell and library names, so they
  cannot be loaded side by side.
* The grade's bench counts the BIST duration from two ``reg_clk`` periods
  before the host sees the acknowledge, since the core's start edge lies
  behind the register synchronizers. A BIST up to about four core cycles
  short would still pass (``signoff/pending``, ``bench-g1-bist-start``).
  The first runs at 1.0 ns counted from the acknowledge and failed at
  2,814 or 2,815 of 2,816 cycles.
* The hold cell count and the ``clk`` spread are listed in
  ``signoff/pending`` (``g1-census-targets``), since only the census holds
  them.
