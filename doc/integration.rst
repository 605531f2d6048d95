.. ======================================================================
.. integration.rst : integration notes for the chip team
.. ======================================================================

==============================================
Exchange Analytics Engine: Integration Notes
==============================================

1 Block
=======

``exchange_analytics`` is one hardened level, placed flat, with its twelve
SRAM macros inside. The switch ASIC carries twelve identical copies, one per
group of four F_Ports, each in the port-group stripe between the port logic to
the north and the telemetry block to the south. Ports, registers and visible
behaviour are specified in ``interface.rst``, and the construction of the
block in ``specification.rst``. The block's main figures are listed below.

=====================  ==============================================================
Item                   Value
=====================  ==============================================================
die                    541.67 x 92.34 um, core 539.51 x 90.18 um at 1.08 um from each
                       die edge (outline frozen at commit ``6187183``)
core clock ``clk``     873 MHz (1.145 ns), timed at SS, 0.63 V, 100 C, hold also at FF
register clock         ``reg_clk``, 250 MHz (4.0 ns), asynchronous to ``clk``
scan shift             100 MHz on both clock ports
supply                 0.7 V nominal, VDD and VSS bumps over the block
routing                signals on M2 to M7, pins on M4 and M5, M8 and M9 supply only
=====================  ==============================================================

Measured figures in these notes come from whole sign-off run 8, on the
layout of the flow at commit ``f576ed9``, and from the project's checks and
``make handoff`` on the same final layout (``runs/power_recovery.rst``,
``runs/signoff.csv``), unless another run is named. The release run of
release 1.1 rebuilt that layout byte for byte (``runs/release_1_1.rst``).
Release 1.2 adds logic to that layout by a functional ECO (section 13), and
release 1.3 adds spare cells to the ECO layout for later metal-only fixes
(section 14), and release 1.4 uses 17 of them for a register, changing
wiring only (section 15). Release 1.5 adds a grade timed at 1 GHz, a new
layout on the same footprint (section 16), and release 1.6 a compact
derivative of the 873 MHz grade on a die 100 um shorter, under a cell name
of its own (section 17). Release 1.7 adds 17 cells by ECO to each of these
three layouts, so that the write that starts BIST clears its result
(section 7, specification 18). The figures of sections 2 to 12
are those of release 1.1, except where section 13, 14 or 15 gives one of a
later layout, and sections 16 and 17 give those of the 1 GHz grade and of
the derivative.

2 Hand-off Views
================

The hand-off views are built from a clean checkout by ``make handoff`` in
``build/handoff/`` and are never committed. They are taken from the final
layout and from the sign-off run that judged that layout, and ``make
handoff`` stops before it writes any file unless that run ended in SIGNOFF
PASS for the layout as it is. From release 1.7 the final layout is
release 1.4's fixed layout with the 17 cells of the BIST result clear
(``build/bist/pnr``, specification 18) and its run is that of
``signoff/exchange_analytics_bist.toml``. From release 1.5 the folder
also holds the 1 GHz grade's views in ``1g/`` (16.1), and make writes no
file of either grade unless both runs passed. From release 1.6 it also
holds the compact derivative's views in ``compact/`` (17.1), on the same
terms. ``manifest.tsv`` lists every file of every level with its corner,
the stage it comes from, its SHA-256 checksum and, where a figure is an
estimate, the reason. Its first lines give the source commit, the sign-off
run of each level, and the stages of every level, each
with the checksum of its final DEF: release 1.1's layout, release 1.2's ECO
of ``eco/first_response.eco``, release 1.3's spare islands, release
1.4's metal-only fix of ``fix/outlier_enable.fix``, the 1 GHz grade's own
layout (16.1) and the derivative's (17.1), and release 1.7's ECO of
``bist/result_clear.eco`` on each of the three. The changed-mask list of
release 1.7's ECO against release 1.4 (``make bist-masks``,
``build/bist/masks/mask_diff.rpt``) goes with the hand-off. The files are listed below.

===============================================  ======  ===================================================
File in build/handoff                            Corner  Content
===============================================  ======  ===================================================
``exchange_analytics.gds``                       all     final layout, with the SRAM macros as empty cells
``exchange_analytics.lef``                       all     abstract, see 2.2
``exchange_analytics.def``                       all     final layout, DEF
``exchange_analytics.v``, ``_pg.v``              all     final netlist, without and with supply pins
``liberty/exchange_analytics_slow.lib``          SS      timing model, see 2.3
``liberty/exchange_analytics_typical.lib``       TT      timing model
``liberty/exchange_analytics_fast.lib``          FF      timing model
``spef/exchange_analytics_slow.spef``            SS      sign-off's extraction of the final layout
``spef/exchange_analytics_typical.spef``         TT      sign-off's extraction of the final layout
``spef/exchange_analytics_fast.spef``            FF      sign-off's extraction of the final layout
``sdc/exchange_analytics_MODE_CORNER.sdc``       each    stand-alone constraints, see 2.1
``ir/VDD_drop.png``, ``VSS_drop.png``            TT      drop maps at the stated load (9.2)
``ir/VDD.voltage.csv``, ``VSS.voltage.csv``      TT      voltage at each cell supply pin
``simulation/scan_shift.log``, ``bist*.log``     none    scan shift and BIST runs on the final netlist
``reports/``                                     SS      port budgets, port slack check, view checks
===============================================  ======  ===================================================

The ASAP7 kit has one set of extraction rules, so the three SPEF files hold
the same extraction under the corner names that sign-off uses. The
simulations ran on the netlist that is handed over, which the manifest
checks.

2.1 Constraints
---------------

Sign-off reads ``constraints/func.sdc`` and ``constraints/shift.sdc``. These
count every port budget from the clock arrival at the block's port registers,
which a script of the sign-off command finds in the timer with the layout
loaded. They therefore hold only inside such a session and must not be
handed over.

The chip team reads the hand-off SDC instead, one file for each mode and
corner (``sdc/exchange_analytics_func_slow.sdc`` for the functional mode at
SS). Each is the committed SDC with the arrival written in as numbers. The
clocks are propagated, and no other file is read. The timer counts the budget
from the reference register, the port register nearest the mean arrival,
with its late arrival for ``-max`` and its early arrival for ``-min``. The
hand-off SDC therefore adds these arrivals to the budget of every input and
takes them from the budget of every output. The arrivals of the final layout
are listed below in ps, with the mean arrival over all registers of the
clock, midway between early and late, from which sign-off measures port
skew. Both modes give the same figures. From release 1.2 the hand-off is
made from the ECO layout, whose arrivals follow those of release 1.1 in
the same row (ECO sign-off 2 and ``make handoff`` on the ECO layout).

======  ========  ====================  ====================  ==========================
Corner  Clock     Early, 1.1 / 1.2      Late, 1.1 / 1.2       Mean of all registers
======  ========  ====================  ====================  ==========================
SS      clk       280.9 / 281.3         331.8 / 332.1         306.4 / 306.7
SS      reg_clk   139.5 / 140.1         161.7 / 161.2         150.5 / 150.5
TT      clk       205.8 / 205.9         242.1 / 242.5         224.0 / 224.2
TT      reg_clk   105.5 / 105.5         122.4 / 122.3         113.9 / 113.9
FF      clk       164.6 / 165.0         193.4 / 193.3         179.0 / 179.2
FF      reg_clk   86.3 / 86.4           99.5 / 99.5           92.9 / 92.9
======  ========  ====================  ====================  ==========================

At SS, with the final netlist and its parasitics in OpenSTA, every port slack
under the hand-off SDC equals that under the sign-off SDC within 0.001 ps, in
both modes (686 ports, setup and hold). The check allows 2 ps. On the
functional SDC with the arrival left out, 1,363 port slacks differ by up to
332 ps and the check fails (``make handoff-bad``).

The kit's clock gate views pass the clock from CLK to GCLK only under a
``when`` condition, so with ``scan_en`` high OpenSTA passes no clock through
the gates and leaves their registers untimed. The hand-off SDC of ``shift``
must be timed with the gates' views read without that condition, as
sign-off and ``make handoff`` read them.

2.2 Abstract
------------

The LEF abstract has every signal pin on its edge and layer (3.1). VDD and
VSS are pins (USE POWER and USE GROUND) on each of their M8 and M9 straps,
63 shapes each, so the chip's grid and bumps connect to the straps
directly. The block is an obstruction on M1 to M7 over its whole area. M8
and M9 carry no obstruction, and chip wiring must still keep off them over
the block (9.1).

2.3 Timing models
-----------------

Each Liberty model is written in a session of its own corner from the final
database with sign-off's extraction, and from the functional SDC without
its driving cells. With several corners in one session the fast model would
take the slow corner's delays. The largest clock-to-output of the slow
model (``event3_ready``, at 20 ps clock transition and 4 fF) is 690.4 ps, and
the largest of the fast model 377.3 ps. Every output of the fast model is
0.52 to 0.57 times as slow as in the slow one. The check fails on a slow
model renamed to the fast corner.

The slow model is compared with the port budgets below. Setup and
clock-to-output are the worst of each group's pins at 20 ps clock and data
transition and the constraints' load, and count from the clock pin. The
block uses the setup plus the late arrival of the reference register, or
the clock-to-output less it, of the period less the outside budget and 35 ps
of uncertainty. The last column is the worst setup slack of the group at SS
under the hand-off SDC. Times are in ps.

====================  =====  =======  =======  =========  ============  ======  =======  ========  ========  ========
Ports                 Timed  Period   Outside  Model arc  Model (ps)    Late    Used     Allowed   Margin    Slack
====================  =====  =======  =======  =========  ============  ======  =======  ========  ========  ========
event inputs          468    1,145    460      setup      215.9         331.8   547.7    650.0     102.3     136.2
``eventN_ready``      4      1,145    460      clk to Q   690.4         331.8   358.6    650.0     291.4     217.0
``outlier_ready``     1      1,145    575      setup      108.0         331.8   439.8    535.0     95.2      130.9
outlier outputs       65     1,145    575      clk to Q   597.3         331.8   265.5    535.0     269.5     198.9
``scan_in``           8      1,145    460      setup      28.1          331.8   359.9    650.0     290.1     284.2
``scan_out[6:0]``     7      1,145    460      clk to Q   636.2         331.8   304.4    650.0     345.6     267.6
register inputs       46     4,000    2,000    setup      412.9         161.7   574.6    1,965.0   1,390.4   1,401.1
register outputs      33     4,000    2,000    clk to Q   716.9         161.7   555.1    1,965.0   1,409.9   1,359.5
``scan_out[7]``       1      4,000    460      clk to Q   766.7         161.7   605.0    3,505.0   2,900.0   2,841.2
====================  =====  =======  =======  =========  ============  ======  =======  ========  ========  ========

The 48 reserved event bits (43:32 of each stream) have no arc and are not
counted. The model's margin and the slack differ by 6 to 78 ps, because the
model is read at a fixed transition and without the constraints' drivers.
The difference has not been broken down further.

2.4 Estimates
-------------

The SRAM macro has a typical view only. Every Liberty model times the SRAM
arcs from that view with the 10% derates of the constraints, so the models
and the port budget table are estimates wherever a path runs through a
macro. The IR maps take the macro power as stated (2.5 mW a macro at the
stated load) and are estimates too. The clock arrivals of the hand-off SDC
reach no macro and rest on cell views alone.

3 Pins and Port Timing
======================

3.1 Pins
--------

Signal pins on the north and south edges are on M5, those on the east and
west edges on M4. The supply entries are the ends of the M9 and M8 straps of
section 9. The table is generated by ``make pin-table``
(``flow/pin_table.tcl``) from the final database. Positions are in um from
the die's southwest corner, along the edge. The pins of the final layout are
listed below by edge, from west to east on the north and south edges and
from south to north on the east and west edges.

======  ==================  ======  ======  =====  ====================
Edge    Port                Dir     Shapes  Layer  Span (um)
======  ==================  ======  ======  =====  ====================
north   ``VDD``             inout       54  M9     2.50 to 532.50
north   ``VSS``             inout       54  M9     7.50 to 537.50
north   ``event0_data``     input      128  M5     161.48 to 213.61
north   ``event0_valid``    input        1  M5     202.38
north   ``event0_ready``    output       1  M5     202.48
north   ``event1_data``     input      128  M5     213.71 to 265.84
north   ``event1_valid``    input        1  M5     255.85
north   ``event1_ready``    output       1  M5     256.62
north   ``clk``             input        1  M5     265.36
north   ``event2_data``     input      128  M5     265.93 to 318.06
north   ``rst_n``           input        1  M5     266.32
north   ``event2_ready``    output       1  M5     291.95
north   ``event2_valid``    input        1  M5     292.04
north   ``event3_data``     input      128  M5     318.16 to 370.19
north   ``event3_ready``    output       1  M5     329.29
north   ``event3_valid``    input        1  M5     329.39
south   ``VDD``             inout       54  M9     2.50 to 532.50
south   ``VSS``             inout       54  M9     7.50 to 537.50
south   ``outlier_data``    output      64  M5     257.87 to 282.64
south   ``outlier_ready``   input        1  M5     282.83
south   ``outlier_valid``   output       1  M5     283.69
east    ``VDD``             inout        9  M8     2.50 to 82.50
east    ``VSS``             inout        9  M8     7.50 to 87.50
east    ``reg_write``       input        1  M4     45.13
east    ``reg_wdata``       input       32  M4     45.23 to 52.81
east    ``reg_addr``        input       12  M4     46.96 to 52.52
east    ``reg_rdata``       output      32  M4     47.05 to 51.85
east    ``reg_rst_n``       input        1  M4     51.95
east    ``reg_ack``         output       1  M4     52.14
east    ``reg_clk``         input        1  M4     52.62
east    ``reg_req``         input        1  M4     52.72
west    ``scan_in``         input        8  M4     0.78 to 91.31
west    ``VDD``             inout        9  M8     2.50 to 82.50
west    ``VSS``             inout        9  M8     7.50 to 87.50
west    ``scan_out``        output       8  M4     43.60 to 50.80
west    ``scan_en``         input        1  M4     54.16
======  ==================  ======  ======  =====  ====================

The edges hold 522 signal pins on the north, 66 on the south, 81 on the east
and 17 on the west. Each event port spreads over one quarter of the 208.9 um
centre, above its skid buffer, and the pins of one bus interleave with those
of its neighbours where their spans overlap.

3.2 Port budgets
----------------

The chip-level path into or out of each port must fit within the outside
delay. The outside delay counts from the mean arrival of the port's clock at
the block's registers (the reference column of section 4.2), so the chip's
clock must reach the registers outside at that time. The block is timed with
the outside delays, drivers and loads below.

=================================  ============  ==============  ======================
Ports                              Outside (ps)  Inside (ps)     Driver, load
=================================  ============  ==============  ======================
event inputs, ``eventN_ready``     460           650             BUFx2, 4 fF
outlier stream, ``outlier_ready``  575           535             BUFx2, 10 fF
register port                      2,000         1,965           BUFx2, 4 fF
all ports in ``shift``             3,000         6,965           BUFx2, 4 fF
=================================  ============  ==============  ======================

``rst_n`` and ``reg_rst_n`` are asynchronous and carry no budget. Each is
bounded inside the block to one core period from its pin to the first stage
of its synchronizer.

4 Clocks
========

4.1 Clock requirements
----------------------

``clk`` must be the port word clock that times the event streams and the
outlier stream, 873 MHz, or its phase at the boundary. ``reg_clk`` must be the
clock of the register host, 250 MHz. The two are asynchronous, and the block
synchronizes between them itself. In scan shift both ports must carry the same
100 MHz tester clock (section 8.2).

4.2 Insertion delay
-------------------

``clk`` enters on the north edge at 265.4 um and ``reg_clk`` on the east
edge, and each drives its own tree inside the block. Port registers are the
602 ``clk`` registers and the 80 ``reg_clk`` registers that capture from a
data input or launch to an output. The reference is the mean over all
registers of the clock (16,170 of ``clk`` and 87 of ``reg_clk``), from which
the port budgets of 3.2 count. Each arrival is taken midway between its early
and late value under the 5% on-chip variation. The arrival of the rising edge
at the register clock pins, counted from the clock pin of the block, is
listed below in ps for each corner and mode.

======  ======  =======  ========  =======  =========  ============  =============
Corner  Mode    clk min  clk mean  clk max  clk ref.   reg_clk mean  reg_clk ref.
======  ======  =======  ========  =======  =========  ============  =============
SS      func    278.5    303.7     343.5    306.5      150.6         150.6
SS      shift   278.5    303.7     343.5    306.5      150.6         150.6
TT      func    200.0    218.0     254.2    224.0      113.9         113.9
TT      shift   200.0    218.0     254.2    224.0      113.9         113.9
FF      func    155.8    171.5     204.2    179.0      92.9          93.0
FF      shift   155.8    171.5     204.2    179.0      92.9          93.0
======  ======  =======  ========  =======  =========  ============  =============

The ``reg_clk`` port registers lie within 5.7 ps of each other at every
corner, by the minimum and maximum of the ``make clock-arrival`` report. The
modes share one tree, and ``scan_en`` changes only the enables
of the clock gates, so both modes give the same arrivals. The ``clk`` port
registers lie within 37.1 ps of the reference at SS, the mean over all
registers that sign-off's port skew check takes, against the 57.25 ps (5%
of the period) that it allows.

The figures are measured by ``make clock-arrival`` (``flow/clock_arrival.tcl``),
one corner per session, on the final database with sign-off's extraction of
the same layout for that corner. The target refuses the extraction of a
sign-off run that read another final layout. The arrivals change with every
new clock tree and are measured again on each final layout.

5 Resets
========

5.1 Common rules
----------------

``rst_n`` (core) and ``reg_rst_n`` (register port) are asynchronous and
active low. Each may be asserted alone, at any time. All flip-flops reset
synchronously, so the clock of a domain must run while its reset is low, and
each reset must stay low for at least three cycles of its own clock
(interface section 7). A shorter pulse reaches the logic only after the pin
is released and can cut the first access after the release. A reset takes
effect two to three cycles after its pin falls, once it has passed the
synchronizer of its domain.

5.2 Core reset alone
--------------------

From the first cycle of the synchronized core reset, every ``eventN_ready``
and ``outlier_valid`` is low, so no transfer takes place. Events accepted
before, and outlier records still queued, are lost with the reset. The reset
clears the pipeline, the skid buffers, the write buffers, the outlier queue,
every register of the register map and the slot allocator. When it ends the
block clears all twelve macros in 256 cycles, and ready rises only after that
clear. It rises at the 261st ``clk`` edge after ``rst_n`` rises, so the first
transfer takes place at the 262nd (``FIGURE ready_after_reset_cycles``, bench
run ``+test=core_reset``). All flow records and exchanges are lost.

A register access that meets a core reset is served as interface section 7.1
states, which also says when the host must repeat a write. The register side
of the port is not reset and keeps its handshake.

5.3 Register-port reset alone
-----------------------------

The register-port reset drops ``reg_ack`` and returns the register side to
idle. An access that it cuts may or may not take effect, which matters for a
read-and-clear (interface section 6.3). After the synchronized reset ends, the
port starts no access for four ``reg_clk`` cycles, and then only once the
core has finished any access that it had begun. A request raised in the first
cycle after the reset is served with its own data. The core is not affected,
and events, updates and outliers continue. The host should drop ``reg_req``
while the port is in reset.

6 Register Port
===============

The register port uses a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, waits
for ``reg_ack``, takes ``reg_rdata``, drops ``reg_req``, and may raise it
again once ``reg_ack`` is low. With the core serving, ``reg_ack`` of a plain
register access rises at the fourth or fifth ``reg_clk`` edge that samples
``reg_req`` high, or one edge later when a synchronizer resolves late. An
indirect access takes longer, and so does any access while the core is in
reset or clearing its tables. The rules are those of interface section 6.

7 Memory BIST
=============

Memory BIST tests all twelve macros at once with March C- and is run from
the register port. The host writes the sequence below.

=====  =========================  ===========================================================
Step   Access                     Effect
=====  =========================  ===========================================================
1      write ``CONTROL`` =        ``bist_start`` with ``enable`` kept at 1 (0x7 keeps the
       0x0000_0005                sweep enabled as well). Ready falls and accepted events
                                  complete.
2      read ``STATUS`` until      ``bist_done`` (bit 3) and ``bist_fail`` (bit 4) read 0
       bit 3 is set               from the write on, with ``bist_busy`` (bit 2) set during
                                  the drain and the test. Bit 3 sets when this run's
                                  result is final, with bit 4 if a macro failed.
3      read ``BIST_FAIL``         one bit per macro: exchange banks 0 to 3 in bits 3:0, ITL
                                  banks in 7:4, flow banks in 11:8
=====  =========================  ===========================================================

The write clears the result of any earlier run at once, so steps 2 and 3
always read this run's result, also when BIST is started amid traffic and the
drain is long. Interface section 9 lists every value that ``STATUS`` can
return. After the test all tables are cleared as after a core reset, and
ready, the counters and the registers behave as interface section 9 states. The host
must therefore read the flow records it needs before starting BIST. In the
netlist run of ``make gate`` on ``final.v``, ``STATUS.bist_done`` was seen
3,244 ns after the start was written, and a cell stuck in each of the twelve
macros in turn set only that macro's bit and ``STATUS.bist_fail``.

8 Scan
======

8.1 Chains
----------

The block has eight scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``,
with 16,257 scan flops, stitched by location and reordered by clock leaf
after the tree (specification section 11.1). Chains 0 to 5 and 7 hold 2,032
flops and chain 6 holds 2,033. Each flop feeds the next from its inverted
output, so chain 6 delivers the complement of the bits shifted in and the
other chains deliver them unchanged. Chain 7 holds the 1,945 easternmost
``clk`` flops followed by the 87 ``reg_clk`` flops, with one lockup latch
(``scan_lockup_7``, DLLx1) between them. The latch is clocked by ``clk`` and
is open while ``clk`` is low, so the ``reg_clk`` flops receive the bit half a
cycle later. No other chain changes clock domain. The lengths, the inversion
and a clean shift of every chain were checked by the scan shift simulation of
``make gate`` on ``final.v``. These are the chains of release 1.1. The ECO of
release 1.2 changes their lengths and the inversion of some, as listed in
section 13.2, and release 1.3 keeps those chains (14.6).

8.2 Shift
---------

Shift is selected by ``scan_en`` high, which also opens every clock gate.
``scan_en`` is timed as a static level, so it must change only while the
clocks are stopped. Both clock ports must carry the same 100 MHz tester clock.
The paths between the two clocks in shift bound the skew of the tester clock
between the two ports. Setup leaves several nanoseconds in both directions.
The most by which the tester clock's edge may reach ``reg_clk`` before or
after ``clk`` is listed below, from the worst hold slack in each direction
(``make clock-arrival``).

======  ========================  ========================
Corner  ``reg_clk`` before (ps)   ``reg_clk`` after (ps)
======  ========================  ========================
SS      58.2                      234.4
TT      41.9                      153.6
FF      24.2                      106.8
======  ========================  ========================

The tightest paths end on the data inputs of the register crossing's held
words, which shift does not capture, so the window is that of the signed-off
timing and wider for the chains alone. The scan shift simulation holds both
resets high. Capture with ``scan_en`` low is the functional mode and has no
constraints of its own. The project generates no test patterns.

9 Power
=======

9.1 Bumps and straps
--------------------

The block's grid assumes VDD and VSS bumps alternating on a 50 um square
grid, with the first VDD bump 25 um in from the southwest corner of the die.
On the 541.67 x 92.34 um die the bump rows at 25 and 75 um and the columns at
25 to 525 um fall on the block, which gives it 11 VDD and 11 VSS bumps. VDD
bumps stand at (25 + 100k, 25) and (75 + 100k, 75) um, and VSS bumps at
(75 + 100k, 25) and (25 + 100k, 75) um. The pattern repeats every 100 um along
each axis, and each copy must be placed with its southwest corner on the
same pattern.

The block draws M9 (vertical) and M8 (horizontal) straps over its whole area
as VDD and VSS pairs at a pitch of 10 um, each strap 1.6 um wide. VDD straps
are centred at 2.5 + 10k um and VSS straps at 7.5 + 10k um from the die's
southwest corner, in both directions, as set in ``flow/settings.tcl`` and
drawn by ``flow/pdn.tcl``. A 16 um bump pad centred on its grid point
therefore covers straps of both nets, and each bump must connect only to the
straps of its own net. Sign-off feeds each net at 66 points, six under each
of its bumps, on its own M9 straps within the pad. No chip-level wiring may
be drawn on M8 or M9 over the block. Below M8 the grid steps down through M7
(0.544 um at 10 um), M6 and M5 (0.288 um and 0.12 um at 5.4 um) to the cell
rails.

9.2 Power and IR drop
---------------------

The specification allows a static drop of 3% of 0.7 V (21 mV) per rail at the
stated load, 1.25 times the power-virus power. The block's drop is measured
from its bump pads, taken as ideal supplies, to each cell. Its figures on the
power-virus workload are listed below. The SRAM clocks are gated, so the
macro view charges clock energy only in the cycles in which a macro is
accessed.

=====================================  =======================  ===============================
Figure                                 Value                    Run
=====================================  =======================  ===============================
power-virus power (TT, 2.0 mW a        38.8 mW                  whole sign-off, ``power``
macro)
VDD drop at 1.0 x                      3.70 mV (0.53%)          whole sign-off, ``ir``
VSS drop at 1.0 x                      4.28 mV (0.61%)          whole sign-off, ``ir``
stated load (cells x 1.25, 2.5 mW a    48.5 mW                  ``make ir-maps``
macro)
VDD drop at the stated load            5.38 mV (0.77%)          ``make ir-maps``
VSS drop at the stated load            5.95 mV (0.85%)          ``make ir-maps``
left for the drop above the block      15.62 mV on VDD,         21 mV less the above
                                       15.05 mV on VSS
=====================================  =======================  ===============================

The maps read higher than sign-off's own analysis because they take the
platform's layer resistances where sign-off takes the kit's. Their worst
points lie at the arms of the clock trunk, the centre arm at (260.2, 46.7) um
on VDD and the west arm at (76.8, 47.0) um on VSS.

Drops at different levels of the hierarchy add. The drop in the package, the
bumps and any chip-level grid above the block therefore adds to the block's
own, and the two together must stay within 21 mV at the stated load. The
block leaves 15.62 mV (2.23%) on VDD and 15.05 mV (2.15%) on VSS for the
levels above it at the power-virus load. The table clear and BIST draw more
(9.3), and their drop leaves less.

9.3 Table clear and BIST
------------------------

The power-virus workload is not the block's highest sustained load. The table
clear, 256 cycles after each core reset and after each BIST run, and BIST
itself enable all twelve macros in every cycle, so the macro clock power
returns in full for those windows. Twelve copies of the block clear together
after a chip reset. The grid is the one derived for release 1.0. The power
and drop of each window, from zero-delay runs of the final netlist with the
workload's feed points and 2.0 mW a macro added (``make ir-windows``), are
listed below beside the workload's, in the same analysis.

==========================  ========  ===========  ==================  ==================
Window                      Cycles    Power (mW)   VDD drop            VSS drop
==========================  ========  ===========  ==================  ==================
table clear after reset     256       57.6         8.70 mV (1.24%)     7.59 mV (1.08%)
BIST, elements 1 to 4       2,000     69.3         13.14 mV (1.88%)    11.46 mV (1.64%)
power-virus workload        20,000    38.8         4.30 mV (0.61%)     4.76 mV (0.68%)
==========================  ========  ===========  ==================  ==================

BIST is the highest sustained load, at 1.78 times the power-virus power,
and the clear follows at 1.48 times. Both stay within 2.4% at their own
power, as the workload does. A chip reset starts the clear in all twelve
copies at once, about 0.69 W for 256 cycles (0.29 us), and BIST run on all
copies together draws about 0.83 W. The drop analysis of ``make ir-windows``
takes the platform's layer resistances, as the maps of 9.2 do, and reads the
workload at 0.61% VDD where sign-off reads 0.53%.

10 Estimates
============

The SRAM macros have a typical timing and power view only. Every slack,
power and drop figure of the block therefore rests on that view and is an
estimate. The macro timing arcs carry 10% of derate each way, and the macro
power is taken as 2.0 mW each at the power-virus power and 2.5 mW each at the
stated load, for one access per cycle. The power comes from a zero-delay
gate-level run, which leaves glitch power out. The macro view charges
clock energy on every edge that reaches a macro, and the SRAM clock gates
pass an edge only with ``chip_enable`` high. A compiled macro draws little
with CE low, so on silicon the saving of the gates is smaller than the
figures of 9.2 show. The clock insertion delays
(4.2) and the shift skew window (8.2) do not rest on the macro views, but
they follow the clock tree and are measured again on each final layout, as
are the drop figures (9.2).

11 Neighbours
=============

The block assumes the following of the blocks around it.

* The port logic merges both directions of each F_Port into one event stream,
  sets event bit 44 from F_CTL bit 23, and holds valid and data stable until
  the transfer.
* The port logic delivers each frame once, on one port (interface section 10).
  This also holds for an exchange whose initiator and target are both in the
  port group, which must not be seen on both ports.
* All four ports take their timestamps from one nanosecond time base, which
  wraps at 2^32. The timeout sweep keeps one engine time for the four streams.
* Four ports at minimum frame spacing offer 0.73 events per cycle. The block
  sustains at least 0.75.
* The telemetry block may hold ``outlier_ready`` low. The outlier queue holds
  eight records, then drops and counts, and never stalls the pipeline.
* The register host polls each busy flow with read-and-clear often enough that
  its counts do not saturate, about twice a second at 100,000 I/O per second
  on one flow.

12 Twelve Copies
================

All twelve copies use the same views and differ only in placement and
connection. Each copy has its own clocks and resets, register port, eight scan
chains and bumps. The chip therefore carries 144 SRAM macros in these blocks
and 96 scan chains from them. Each copy must land on the same bump pattern
(9.1), which holds when the copies stand at a pitch that is a multiple of 100
um along the stripe.

13 Release 1.2: First-Response Outliers
=======================================

13.1 Register and outlier records
---------------------------------

Release 1.2 adds the register ``FIRST_RESPONSE_THRESHOLD`` at word address
0x005 and sends a second kind of outlier, a response whose first response
came later than that threshold. The register and the rule are specified in
interface sections 5 and 6.2. The register is reset by the core reset, like
every register of the map, and the register-port reset alone leaves it as it
is. Its reset value, 0x1FFF_FFFF, is the largest first-response delay that
the block can hold, so a host that never writes it sees the outlier stream
of release 1.1.

Bit 48 of an outlier record is set when the first response was late. A
record with bit 48 set may carry a completion latency at or below
``OUTLIER_THRESHOLD``, so a telemetry block that takes every record as a
slow completion must look at bit 48. Bits 52:49 stay 0. Release 1.1 reads
0x005 as 0, and release 1.2 reads it as 0x1FFF_FFFF after a core reset,
which lets the host tell the two releases apart.

The ECO must keep the ports, the pin places and the outline of release 1.1,
and the frozen check of its sign-off configuration compares them with the
final layout of release 1.1. The bump pattern and the grid are those of section 9.

13.2 Scan chains after the ECO
------------------------------

The ECO adds 33 scan flops, each stitched into the chain segment that passes
nearest. The kit's scan flop has only an inverted output, so a chain that
gains an odd number of flops changes its polarity as well as its length. A
test program written for release 1.1 must therefore be regenerated. The
chains of the ECO netlist, from the scan shift simulation of ``make
eco-gate``, are listed beside those of release 1.1 below. A chain marked
inverted delivers the complement of the bits shifted in. Chain 4 gained one
flop and now inverts. Chains 1 and 2 gained two flops each and chain 3
gained 28, which leaves the longest chain 1.2% above the mean of 2,036.25.

=====  ===================  ===================  ==========
Chain  Release 1.1 length   Release 1.2 length   Inverted
=====  ===================  ===================  ==========
0      2,032                2,032                no
1      2,032                2,034                no
2      2,032                2,034                no
3      2,032                2,060                no
4      2,032                2,033                yes (new)
5      2,032                2,032                no
6      2,033                2,033                yes
7      2,032                2,032                no
=====  ===================  ===================  ==========

The block therefore behaves as release 1.1 in functional mode only, and
shift and capture differ.

13.3 Layout changes
-------------------

The layouts of releases 1.0 to 1.2 carry no spare cells. The ECO therefore
places its cells on free sites and redraws the fill around them, so it
changes base layers as well as metal. Release 1.3 adds spare cells to the
ECO layout, so that a later fix can be made in the metal and via layers
alone (section 14).

14 Release 1.3: Spare Cells
===========================

Release 1.3 places islands of spare cells in the free sites of release
1.2's layout, so that a fix after masks can be made in the metal and via
layers alone. Function, ports, pins, outline, the place and size of every
cell of release 1.2 and its scan chains stay as they are. The spares serve
no function until a fix connects them, and are the block's post-mask repair
stock. The stage and its results are recorded in ``runs/spare_cells.rst``.

14.1 Spare module
-----------------

Each island holds one copy of the module below, with one ``TIELOx1`` and one
``TIEHIx1`` of its own. Every cell is RVT (``_ASAP7_75t_R``), and each is
named ``spare_ISLAND_KIND``, such as ``spare_c23_aoi1``. The 17 spares take
7.56 um of row (2.04 um2), and 7.88 um (2.13 um2) with the ties.

=========  ================  =====  ===========================================
Kind       Cell              Count  Use in a fix
=========  ================  =====  ===========================================
sdf0, 1    ``SDFHx1``        2      new state (scan flop, ``QN`` output only)
icg        ``ICGx1``         1      clock gate for new flops
nand0, 1   ``NAND2xp5``      2      decode and control
nor0, 1    ``NOR2xp33``      2      decode and control
aoi0, 1    ``AOI22xp5``      2      next state and read mux bits
oai        ``OAI21xp5``      1      AND-OR term
ao         ``AO21x1``        1      AND-OR term
xnor0, 1   ``XNOR2xp5``      2      compare bits
inv0, 1    ``INVx1``         2      polarity, the flop's inverted output
buf        ``BUFx2``         1      slew on a new long net
hold       ``HB1xp67``       1      hold delay
tielo      ``TIELOx1``       1      low level for the island's inputs
tiehi      ``TIEHIx1``       1      high level for a fix, output open
=========  ================  =====  ===========================================

14.2 Islands
------------

The 54 islands hold 918 spares and 108 ties, 1,026 cells in all, 1.86% of
release 1.2's 55,213 placed cells, and 114.9 um2, 1.12% of its cell area.
They stand where standard cells stand: in the centre, the bank channels and
the east end.
The island names and places are listed below. The census of ``make
spare-census`` gives each island's centre in um.

========================  ======  ===================================================
Islands                   Count   Place
========================  ======  ===================================================
``c11`` to ``c46``        24      centre, rows 1 to 4 at 12.3, 34.9, 57.4 and 79.9 um
                                  up, columns 1 to 6 at 34.8 um pitch from 178.8 um
``p6``, ``p9``            2       median place of the P6 and P7 stage registers, and
                                  of the P9 and update registers
``outlier``               1       median place of the outlier queue's registers
``regfile``               1       median place of the register file's registers
``BANK_s``, ``BANK_n``    24      each bank channel, on the macro's pin side, at a
                                  quarter and three quarters of the core height
``east_s``, ``east_n``    2       east end, as the channels
========================  ======  ===================================================

Every placed standard cell is within 27.05 um (along x plus along y) of
an island. The map below marks the islands on the layout: centre grid in
orange, unit islands in red, bank channel islands in cyan and east-end
islands in magenta, with the centre enlarged below.

.. image:: ../runs/images/spare_cells.png
   :width: 100%

14.3 Ties and clocks
--------------------

Every data, scan and enable input of an island's spares is tied low by its
own ``TIELOx1`` on the net ``spare_ISLAND_lo``. A fix therefore reconnects
and reroutes only its own island's tie net. The ``TIEHIx1`` output is open.
Every spare output is open.

The two flops and the clock gate of each island hang on one leaf net of the
``clk`` tree, because a register clock pin that no clock reaches is reported
by the setup check in every mode. The leaf is the nearest one that drives
register clock pins only and whose registers keep 15 ps of hold at FF in
both modes with the added load, one island a leaf. Most islands found such
a leaf within 2 um. The south islands of the bank channels and both east-end
islands took leaves 12 to 46 um away,
because no register leaf passes there. The 54 leaves carry 162 spare clock
pins, at most three on one, and the slowest clock transition of the layout
is now 32.7 ps at TT, at ``spare_xch_bank1_s_sdf0``. The clock gate's
``GCLK`` is open, and its ``ENA`` and ``SE`` are tied low.

A fix that uses a spare flop moves its ``CLK`` pin to a leaf of the gate that
its function needs, if that is not the leaf it hangs on, and routes the new
clock stub. Most spare flops hang on a leaf behind a clock gate (53 of 54
islands), so a flop that needs the free-running clock must always move.

14.4 Setup slack limit
----------------------

A spare gate costs a path its detour to the island and back, plus its own
delay. The cost below comes from the spare layout (``make
spare-reach``). It is the added delay of one spare gate cut into a net at
SS, with the constraints' 5% late derate: the driver at its new load, the
wire out to the island and back to the sink, the gate on its worst input and
the sink at its slower input slew. Wire R and C are the medians of the
extraction's two-pin nets (0.186 fF and 26.9 ohm a um), and the range is
over the 106 stages of the 20 worst setup paths. Times are in ps.

==========================  =============  =============  =============
Distance (x plus y)         ``NAND2xp5``   ``AOI22xp5``   ``XNOR2xp5``
==========================  =============  =============  =============
5 um                        29 to 54       37 to 67       47 to 79
10 um                       43 to 80       54 to 94       60 to 109
15 um                       57 to 109      71 to 120      73 to 139
20 um                       71 to 137      88 to 146      89 to 172
25 um                       86 to 167      105 to 173     107 to 204
27.05 um (largest)          91 to 179      112 to 185     114 to 217
==========================  =============  =============  =============

A path with less than 179 ps of setup slack at SS therefore cannot take a
``NAND2xp5`` from the farthest island, and one with less than 80 ps cannot
take one from 10 um. The highest costs are behind full-adder carry outputs,
the weakest drivers on those paths. In ``func`` at SS, 198 of 33,725
endpoints lie below 179 ps and none below 80 ps: 72 start at
``u_update.u_flow_window.near_match``, 59 at
``u_decide.exchange_write_valid``, 26 at ``outlier_ready``, 25 at the event
data inputs, and 16 elsewhere. A fix on those paths must take its spare
from a nearer island. Every endpoint keeps more than the 10 um cost, so
each can take a spare from within 10 um of its net.

The model was checked by one insertion in the timer: ``spare_c16_nand0`` cut
into a net 28.4 um away cost 145.9 ps, where the model gives 158.8 ps. The
range covers only the drivers of the worst paths, so a weaker driver
elsewhere may cost more.

14.5 Stock against a reference fix
----------------------------------

The stock is sized against one reference fix in the centre: 16 register bits
with write decode, read multiplexer and a 16-bit compare. The 28 centre
islands hold the stock below against what that fix needs.

============================  =============  ==============================
Cell                          Centre stock   Reference fix
============================  =============  ==============================
``SDFHx1``                    56             16 register bits
``ICGx1``                     28             1 for the 16 bits
``AOI22xp5``                  56             16 next state, 16 read mux
``XNOR2xp5``                  56             16 compare bits
``NAND2xp5``, ``NOR2xp33``    56 each        about 15 compare tree, 4 decode
``INVx1``                     56             up to 16
``OAI21xp5``, ``AO21x1``      28 each        a few
``BUFx2``, ``HB1xp67``        28 each        slew and hold repair
============================  =============  ==============================

Two ``AOI22xp5`` an island bind first: the fix takes every one of 16
islands. The islands nearest the register file's registers (median place
314.5, 57.4 um) are ``regfile`` and ``c35`` within 3.4 um, and the 8th and
16th nearest stand 47.1 um (``c15``) and 76.0 um (``c14``) away. The
reference fix therefore spreads over the centre. A ``NAND2xp5`` taken 76 um
from its nets costs 245 to 452 ps at SS, so each far bit must sit on a path
with that much setup slack (14.4).

14.6 Scan after a fix
---------------------

The spare flops stand in no scan chain, and the chains of release 1.3 equal
those of release 1.2 in length and polarity (13.2, ``make spare-gate``). A
fix that uses a spare flop must stitch it into the chain segment of its own
clock leaf, between two flops of that leaf. A link between flops of
different leaves needs about two hold buffers in shift at FF, and an island
holds one ``HB1xp67``. The chain then gains one flop and, since the kit's
scan flop has only an inverted output, changes polarity for an odd gain, so
the test program must be regenerated as after release 1.2.

14.7 Metal-only fix
-------------------

A fix after masks changes only the metal and via layers that the block's
signal routing uses (M2 to M7 and V1 to V6). It is made on the spare layout
in these steps:

1. Disconnect the used spares' inputs from their island's tie net and connect
   them, and the spares' outputs, to the nets of the fix. Move a used flop's
   ``CLK`` pin to the leaf that its function needs (14.3).
2. Leave every cell, spare or not, and every fill and decap cell in place
   and at its size. Unused spares stay tied.
3. Route the changed nets incrementally, with every other net's wiring kept
   where the router allows it, and nothing on M1, M8 or M9.
4. Stitch a used spare flop into its leaf's chain segment (14.6).
5. Sign the fixed layout off with a configuration of its own whose
   ``[frozen]`` start is release 1.3's final DEF, keeping placement, pins,
   pin order, outline and the base layers, with the changed nets excepted.
6. Regenerate the scan test program.

15 Release 1.4: Outlier Direction Enables
=========================================

Release 1.4 is the first metal-only fix of the block. It adds the register
``OUTLIER_ENABLE`` from spare cells of release 1.3's layout, and changes
only wiring: every cell, spare or not, keeps its name, place and size, and
the fill stays. Outline, pins, pin order and the base layers are those of
release 1.3. The figures of this section are those of the release run of
version 1.4, from commit ``db6991d`` (``runs/release_1_4.rst``), whose
fixed layout is byte-identical to that of fix sign-off 2
(``runs/metal_fix.rst``).

15.1 Register
-------------

``OUTLIER_ENABLE`` at 0x006 (RW, reset 0x0000_0003) enables read outliers
with bit 0 and write outliers with bit 1 (interface 5 and 6.2). A response
whose direction is disabled produces no outlier record and counts in no
counter, and still updates its flow record. The reset value enables both
directions, so software written for release 1.3 sees the same stream, and
0x006, which read 0 before, now reads 0x3.

15.2 Fix list
-------------

``fix/outlier_enable.fix`` lists every pin edit of the fix, generated by
``flow/fix_list.py`` from release 1.3's netlist and layout, with each
existing net that it takes and the function shown for it. The fix takes 17
spares and makes 66 pin edits on 37 nets, 20 of them existing.

=============  ==============================================================
Island         Spares used
=============  ==============================================================
``regfile``    ``sdf0`` (enable 0), ``aoi0`` and ``aoi1`` (next state of both
               enables), ``nor0`` (0x006 decode), ``nand0`` (read select),
               ``nor1`` (read term 0), ``ao`` (read data bit 1), ``buf``
               (enable 0 to the queue)
``c35``        ``sdf1`` (enable 1), ``inv0`` (decode complement), ``nor0`` and
               ``nor1`` (write and hold selects), ``aoi0`` (read term 1),
               ``ao`` (read data bit 0)
``c25``        ``buf`` (enable 1 to the queue)
``outlier``    ``aoi0`` (enable of the record's direction), ``ao``
               (``stage_valid`` next state)
=============  ==============================================================

The existing pins that moved are ``D`` of ``u_reg_file.xrdata[0]`` and
``[1]``, now behind an ``AO21`` each, ``D`` of ``u_outlier.stage_valid``,
now behind the queue's ``AO21``, and ``SI`` of
``u_reg_file.outlier_threshold[23]`` (15.4).

15.3 Masks changed
------------------

Only V1, V2, V3, M2, M3 and M4 change (``make fix-masks``). Each touched
net keeps its wiring, loses only the V1 to V3 stack and M2 stub of a pin
that left it, and gains branches on M2 to M4 from the point of its wiring
nearest the new pins. The new ``VIA12`` pads at spare and design pins lie
inside the cells' M1 pins, so M1 gains shapes but not metal: its merged
geometry is equal in both GDS files. M5 to M9, V4 to V8 and every front-end
layer are unchanged. Sign-off's ``[frozen]`` check counts a ``VIA12`` as
an M1 change, so the fix configuration excepts the 35 nets whose ``VIA12``
pads changed, by name, and holds M1 for every other net.

15.4 Scan after the fix
-----------------------

The two enable flops hang on the leaf ``clknet_leaf_2__17809_`` of the
configuration gate and are stitched one after the other into chain 4,
between ``u_reg_file.first_response_threshold[28]`` and
``u_reg_file.outlier_threshold[23]``, both on that leaf, with ``SE`` on
``net335`` (``scan_en``). Chain 4 grows from 2,033 to 2,035 flops and stays
inverting, and every other chain is as in release 1.3, so the test program
must be regenerated for chain 4 alone.

15.5 Spare stock left near the register file
--------------------------------------------

The spares below are still tied in the islands that the fix used. The
first fix took every ``AO21`` and both ``AOI22`` and ``NOR2`` of
``regfile``, and every ``AO21`` and ``NOR2`` of ``c35``, so a later fix
there needs those from ``c25``, ``c45`` or farther (14.5).

=============  ==============================================================
Island         Spares left
=============  ==============================================================
``regfile``    ``sdf1``, ``icg``, ``nand1``, ``oai``, ``xnor0``, ``xnor1``,
               ``inv0``, ``inv1``, ``hold`` (9)
``c35``        ``sdf0``, ``icg``, ``nand0``, ``nand1``, ``aoi1``, ``oai``,
               ``xnor0``, ``xnor1``, ``inv1``, ``buf``, ``hold`` (11); the
               router could not use ``sdf0`` with both D and SI branches new,
               ``aoi1`` as a NOR2, or ``buf`` (no access point to its input),
               so a fix should try them last
``c25``        all but ``buf`` (16)
``outlier``    all but ``aoi0`` and ``ao`` (15)
=============  ==============================================================

16 Release 1.5: The 1 GHz Grade
===============================

Release 1.5 adds a second grade of the block, timed with ``clk`` at 1 GHz.
It has the function, registers and ports of release 1.4, and the die,
outline, pins, pin order, macro places, power grid and bump pattern of the
873 MHz grade, so either grade fits the same place in the port-group stripe
and the same chip wiring. Inside, it is a new synthesis and layout, with
its own netlist, clock trees, scan chains and spare islands. The figures of
this section come from the grade's first sign-off run (grade sign-off 1)
and from the project's checks on the same final layout, unless another run
is named.

16.1 Hand-off views
-------------------

``make handoff`` writes the grade's views into ``1g/`` of the hand-off
folder, beside those of release 1.4, with the file names of section 2, and
one ``manifest.tsv`` lists the files of both grades. The grade's views are
taken from its final layout (``build/g1/bist/pnr``, release 1.5's layout
with the BIST result clear of release 1.7) and from the grade's sign-off
run (``signoff/exchange_analytics_1g_bist.toml``). Make writes no file of either grade unless the sign-off runs
of both ended in SIGNOFF PASS for their layouts as they are. The views are
the following:

* GDS, LEF abstract, DEF and the netlist without and with supply pins
* Liberty models at the slow, typical and fast corners, each written in a
  session of its own corner
* sign-off's extraction under the three corner names
* stand-alone SDC for ``func`` and ``shift`` at each corner, made from
  ``constraints/func_1g.sdc`` and ``constraints/shift_1g.sdc`` with the
  grade's own clock arrivals written in (16.3)
* drop maps at the stated load, with 2.9 mW a macro
* scan shift and BIST runs on the grade's netlist at 1.0 ns, and the port
  budget, port slack and view reports

The pins of the LEF abstract equal those of release 1.4, and the views of
the two grades must not be mixed. Both grades use the same cell and
library names, so their views cannot be loaded side by side in one
session. The hand-off SDC of either grade holds the clock arrivals of its
own layout.

The first lines of ``manifest.tsv`` give the source commit, one line for
each grade (its folder, ``clk`` period, final DEF, the netlist that the
simulations ran on and its sign-off run), and five stages with the
checksum of each final DEF: releases 1.1 to 1.4 as in section 2, and the
grade's own layout (1.5), a new layout of the RTL at 1,000 ps with 54
spare islands. The manifest refuses a grade whose sign-off run did not
read the SDC that its hand-off SDC is made from. The grade's layout carries
no fix, so it has no changed-mask list, and every spare flop is left out
of the scan count.

16.2 Port budgets
-----------------

The chip-level path into or out of each port must fit within the outside
delay of the grade that is placed. Each budget keeps its share of the core
period, and the drivers and loads are those of 3.2. The budgets of both
grades are listed below in ps.

=================================  ===========  ==========  =========  ========
Ports                              873 MHz out  873 MHz in  1 GHz out  1 GHz in
=================================  ===========  ==========  =========  ========
event inputs, ``eventN_ready``     460          650         400        565
outlier stream, ``outlier_ready``  575          535         500        465
register port                      2,000        1,965       2,000      1,965
``scan_out[7]`` on ``reg_clk``     460          3,505       400        3,565
all ports in ``shift``             3,000        6,965       3,000      6,965
=================================  ===========  ==========  =========  ========

``rst_n`` and ``reg_rst_n`` carry no budget, and each is bounded inside the
block to one core period, 1.0 ns in this grade.

16.3 Clocks and insertion delay
-------------------------------

``clk`` must be the 1 GHz port word clock, or its phase at the boundary,
and ``reg_clk`` the 250 MHz clock of the register host. In scan shift both
ports carry one 100 MHz tester clock, as in 8.2. The reference from which
the port budgets count is the mean arrival over all registers of the clock,
midway between early and late. The reference of grade sign-off 1 and the
port skew that its ``clocks`` check measured against it are listed below in
ps. Both modes give the same figures.

======  ==============  ====================  ==================  ========================
Corner  ``clk`` ref.    ``clk`` port skew     ``reg_clk`` ref.    ``reg_clk`` port skew
======  ==============  ====================  ==================  ========================
SS      306.6           42.4 (limit 50)       189.7               7.8
TT      224.2           36.8                  145.8               6.9
FF      179.0           32.2                  120.6               6.2
======  ==============  ====================  ==================  ========================

The ``clk`` reference at SS is within 0.3 ps of release 1.1's (306.4 ps,
2.1), and the ``reg_clk`` reference is 39 ps later than there. The
arrivals at the register clock pins, late with the 5% derate and counted
from the block's clock pins, are listed below in ps, from ``make
g1-clock-census`` on the extraction of grade sign-off 1.

======  =============================  =====  =====  =====  ======
Corner  Sinks                          Min    Mean   Max    Spread
======  =============================  =====  =====  =====  ======
SS      16,306 ``clk`` registers and   262.4  332.5  376.8  114.4
        12 SRAM clock pins
SS      87 ``reg_clk`` registers       194.6  203.1  207.3  12.7
FF      16,306 ``clk`` registers and   150.9  193.1  227.5  76.6
        12 SRAM clock pins
FF      87 ``reg_clk`` registers       122.0  128.6  132.2  10.2
======  =============================  =====  =====  =====  ======

16.4 Setup slack limit of a fix
-------------------------------

The grade carries release 1.3's spare module in 54 islands, placed by the
same rules near the same units, and every placed logic cell lies within
27.05 um of an island. No fix has been made on it, so every spare is still
tied. Every ``clk`` path has 145 ps less than at 873 MHz, so the limits of
14.4 do not hold here. The cost of one spare gate on the grade's layout,
from ``make g1-spare-reach`` and measured as in 14.4, is listed below in ps.
Wire R and C are the medians of the extraction's two-pin nets (0.183 fF and
28.0 ohm a um), and the range is over the 134 stages of the 20 worst setup
paths.

==========================  =============  =============  =============
Distance (x plus y)         ``NAND2xp5``   ``AOI22xp5``   ``XNOR2xp5``
==========================  =============  =============  =============
5 um                        27 to 67       36 to 85       46 to 103
10 um                       41 to 120      53 to 133      61 to 160
15 um                       56 to 171      70 to 189      75 to 217
20 um                       70 to 225      87 to 245      92 to 273
25 um                       85 to 278      105 to 299     110 to 331
27.05 um (largest)          91 to 300      112 to 321     118 to 355
==========================  =============  =============  =============

The highest costs are behind full-adder carry outputs (``FAx1``, ``CI`` to
``SN``), the weakest drivers on those paths. A path with less than 300 ps of setup slack at SS therefore cannot take a
``NAND2xp5`` from the farthest island, and one with less than 120 ps cannot
take one from 10 um. In ``func`` at SS, 3,906 of 33,718 endpoints lie below
300 ps, and 464 below 120 ps. A fix on one of those 464 needs new cells,
placed and legalized, rather than metal alone. Their start points are
listed below with the number of such endpoints and the worst slack of each
group in ps.

===========================================  ========  ==================  ===========
Start point                                  Kind      Endpoints           Worst slack
===========================================  ========  ==================  ===========
``u_decide.flow_read_enable``                register  79                  75.5
``eventN_data``                              port      53                  65.3
``u_control.maint_enable``                   register  43                  74.5
``u_update.u_flow_window.near_match``        register  41                  72.8
``u_reg_file.g_counter[N].count``            register  40, in 11 counters  70.4
``u_decide.u_exchange_window.near_match``    register  38                  78.7
``u_decide.exchange_write_word``             register  35                  70.4
``u_decide.itl_write_index``                 register  34                  81.8
``outlier_ready``                            port      27                  68.4
``u_decide.exchange_write_index``            register  23                  93.7
``u_update.update_record``                   register  23                  69.7
``u_update.flow_write_enable``               register  22                  74.7
``u_decide.exchange_write_enable``           register  2                   80.5
``u_maint.time_q``                           register  2                   86.1
``u_decide.p6_request``                      register  1                   78.7
``u_rst_sync.stage2_n``                      register  1                   94.2
===========================================  ========  ==================  ===========

A fix elsewhere can take a spare from within 10 um of its net and must
keep the island's cost below its path's slack. The model was checked by
one insertion in the timer. ``spare_c15_nand0`` cut into a net 29.9 um
away cost 143.7 ps, where the model gives 156.0 ps. The register file's
registers (median place 301.1, 53.9 um) have ``regfile`` at 0.2 um, then
``c35`` and ``c34`` at 18.7 and 19.8 um, and the 8th and 16th nearest
islands at 42.7 um (``c44``) and 75.4 um (``c46``). The steps of a
metal-only fix are those of 14.7, with the grade's final DEF as the
``[frozen]`` start.

16.5 Differences between the grades
-----------------------------------

For an integrator the grades differ only in the items listed below. Pins,
layers, bump pattern, straps, register map and visible behaviour are the
same.

==============================  ==============================  ==============================
Item                            873 MHz grade (release 1.4)     1 GHz grade (release 1.5)
==============================  ==============================  ==============================
``clk``                         873 MHz (1.145 ns)              1 GHz (1.000 ns)
engine time step                1,172/1,024 ns a cycle          1,024/1,024 ns a cycle
outside delay, core ports       460 ps, outlier stream 575 ps   400 ps, outlier stream 500 ps
crossing and reset bounds       1.145 ns                        1.000 ns
``OUTLIER_ENABLE``              from 17 spares, by metal only   synthesized, no spare used
scan chains                     2,032 to 2,060 flops, as        2,035 (chains 0, 1, 3, 5,
                                13.2 and 15.4                   inverting) and 2,036 (chains
                                                                2, 4, 6, 7)
stated macro power              2.0 mW, 2.5 mW at the stated    2.3 mW, 2.9 mW at the stated
                                load                            load
Liberty, SDC, SPEF, netlist     section 2                       ``1g/`` of the hand-off
==============================  ==============================  ==============================

The scan test program and the timing models are therefore made for each
grade. The grade's power and drop on its layout are listed below.

==============================================  =========  ================  ================  ======================
Load                                            Power      VDD drop          VSS drop          Run
==============================================  =========  ================  ================  ======================
power-virus workload, 2.3 mW a macro (TT)       44.03 mW   0.61%             0.81%             grade sign-off 1
stated load (cells x 1.25, 2.9 mW a macro)      55.34 mW   6.34 mV (0.91%)   7.25 mV (1.03%)   ``make g1-ir-maps``
table clear after reset                         65.67 mW   9.92 mV (1.42%)   8.68 mV (1.24%)   ``make g1-ir-windows``
BIST, elements 1 to 4                           79.06 mW   13.71 mV (1.96%)  11.29 mV (1.61%)  ``make g1-ir-windows``
==============================================  =========  ================  ================  ======================

The limits are 48.0 mW at the workload, 3% at the stated load and 2.4% in
the clear and BIST windows. At the stated load the block leaves 14.66 mV on
VDD and 13.75 mV on VSS of the 21 mV for the levels above it. The clear in
all twelve copies after a chip reset draws about 0.79 W for 256 cycles
(0.26 us), and BIST on all copies together about 0.95 W.

17 Release 1.6: The Compact Derivative
======================================

Release 1.6 adds a derivative of the 873 MHz grade for a switch whose
port-group stripe is shorter. It has the function, registers, ports, pin
order, clocks and port budgets of release 1.4 and the macro row of the
873 MHz grade, on a die 100 um shorter, and it is delivered under the cell
name ``exchange_analytics_compact``. Inside, it is a new synthesis and
layout, with its own netlist, clock trees, scan chains, spare islands and
bump points. Its figures come from the derivative's sign-off run and from
the project's checks on the same final layout, built from commit
``cb9a5d7`` (sign-off row committed in ``83f205a``); the release run of
``716b702`` and the release run of ``b8df6d0`` rebuilt it byte for byte and gave the same figures
(``runs/release_1_6.rst``).

17.1 Hand-off views
-------------------

``make handoff`` writes the derivative's views into ``compact/`` of the
hand-off folder, beside those of the 873 MHz and 1 GHz grades. They are
taken from the derivative's final layout (``build/compact/bist/pnr``,
release 1.6's layout with the BIST result clear of release 1.7) and from
its sign-off run (``signoff/exchange_analytics_compact_bist.toml``), and make writes no file of any level unless the
sign-off runs of all three ended in SIGNOFF PASS for their layouts as they
are. The hand-off folder then holds the three footprints below.

===========================  ================================  ==============  ========  ================================
Folder                       Cell                              Die (um)        ``clk``   Final layout
===========================  ================================  ==============  ========  ================================
``build/handoff``            ``exchange_analytics``            541.67 x 92.34  1.145 ns  release 1.7 on release 1.4
``build/handoff/1g``         ``exchange_analytics``            541.67 x 92.34  1.000 ns  release 1.7 on release 1.5
``build/handoff/compact``    ``exchange_analytics_compact``    441.67 x 92.34  1.145 ns  release 1.7 on release 1.6
===========================  ================================  ==============  ========  ================================

Sign-off judges the derivative under the top module's name
``exchange_analytics`` (specification 17.7), and each view is renamed as
it is copied into the folder. The files carry the names of section 2 with
``exchange_analytics_compact`` in place of ``exchange_analytics``, as
follows:

* GDS, LEF abstract, DEF and the netlist without and with supply pins
  (``exchange_analytics_compact.gds`` and so on)
* Liberty models at the slow, typical and fast corners, each written in a
  session of its own corner, in the libraries
  ``exchange_analytics_compact_slow``, ``_typical`` and ``_fast``
* sign-off's extraction under the three corner names
* stand-alone SDC for ``func`` and ``shift`` at each corner, made from
  ``constraints/func.sdc`` and ``constraints/shift.sdc`` with the
  derivative's own clock arrivals written in (17.5)
* drop maps at the stated load, with 2.5 mW a macro, fed at the
  derivative's bump points (17.4)
* scan shift and BIST runs on the renamed netlist at 1.145 ns, with
  copies of the benches that instantiate it under that name, and the port
  budget, port slack and view reports

The view report holds the name check. It requires the cell name in the
LEF macro and its foreign cell, in each Liberty cell, in each library
after its file, in the module of both netlists, in the design of the DEF
and of each SPEF file, and in the GDS top cell. The first lines of ``manifest.tsv`` give, for each
level, its folder, ``clk`` period, cell, abstract size and die, final
DEF, the netlist that the simulations ran on and its sign-off run. The
manifest refuses an abstract whose size differs from the die of its
level's final DEF, and one cell name with two footprints. ``make
handoff-bad`` shows each refusal on copies: the derivative's abstract and
slow model renamed back to ``exchange_analytics``, the hand-off folder
with the derivative's abstract swapped for release 1.4's and the reverse,
and the derivative's abstract kept at its size under release 1.4's name.
The derivative's layout carries no fix, so it has no changed-mask list,
and every spare flop is left out of the scan count.

17.2 Footprint
--------------

The die is 441.67 x 92.34 um, with the core of 439.51 x 90.18 um at
1.08 um in from each die edge. The twelve macros stand upright in one row,
from y = 4.18 to 88.18 um. The west half stands as on the 873 MHz grade,
with ITL bank 0 at x = 1.08 um and flow bank 1 at x = 134.68 um. The east
half stands 100.008 um further west. The lower-left x of each east macro is
listed below in um from the die's southwest corner.

=======================  ===========  ===============  ==========
Bank                     Orientation  873 MHz grade    Derivative
=======================  ===========  ===============  ==========
``u_flow_bank2``         N            380.27           280.26
``u_flow_bank3``         N            407.00           306.99
``u_xch_bank2``          N            433.73           333.72
``u_xch_bank3``          N            460.46           360.45
``u_itl_bank2``          N            487.13           387.13
``u_itl_bank3``          N            513.86           413.86
=======================  ===========  ===============  ==========

Each macro is the instance ``u_macro`` in the SRAM wrapper of its bank,
such as ``u_flow_bank2.u_sram.u_macro``. As for the 873 MHz grade, every
copy must stand on the same bump pattern (9.1 and 12), which holds at a
pitch that is a multiple of 100 um along the stripe. The derivative then
takes 500 um of the stripe where the 873 MHz grade takes 600 um.

17.3 Pin positions
------------------

The signal pins keep their ports, edges, layers and order, and their
positions are listed in the interface specification, section 2.1. The
west edge and the east edge keep their y positions, the east edge stands
at x = 441.67 um, and the pins over the centre of the north and south
edges are drawn closer together. The positions are those of the
derivative's pin file, and ``make pin-table`` has not been run on its
final layout. The supply entries on the edges are listed below, with the
number of strap ends and their span in um.

======  =======  =====  ======================  ======================
Edge    Port     Layer  Derivative              873 MHz grade
======  =======  =====  ======================  ======================
north   ``VDD``  M9     44, 2.50 to 432.50      54, 2.50 to 532.50
north   ``VSS``  M9     44, 7.50 to 437.50      54, 7.50 to 537.50
south   ``VDD``  M9     44, 2.50 to 432.50      54, 2.50 to 532.50
south   ``VSS``  M9     44, 7.50 to 437.50      54, 7.50 to 537.50
east    ``VDD``  M8     9, 2.50 to 82.50        9, 2.50 to 82.50
east    ``VSS``  M8     9, 7.50 to 87.50        9, 7.50 to 87.50
west    ``VDD``  M8     9, 2.50 to 82.50        9, 2.50 to 82.50
west    ``VSS``  M8     9, 7.50 to 87.50        9, 7.50 to 87.50
======  =======  =====  ======================  ======================

17.4 Bump points
----------------

The bump pattern, the straps and their pitches are those of 9.1. On the
441.67 um die the rows at 25 and 75 um hold 9 VDD and 9 VSS bumps, listed
below by x in um.

=====  =============================  =============================  =====
Net    Row at 25 um                   Row at 75 um                   Bumps
=====  =============================  =============================  =====
VDD    25, 125, 225, 325, 425         75, 175, 275, 375              9
VSS    75, 175, 275, 375              25, 125, 225, 325, 425         9
=====  =============================  =============================  =====

Sign-off feeds each net at 54 points, six under each of its bumps, on its
own M9 straps within the pad, from
``signoff/exchange_analytics_compact.bumps.toml``. Every load of the
derivative draws on 9 bumps of a net where the 873 MHz grade has 11, so
each bump carries about 22% more current at the same power.

17.5 Clocks and insertion delay
-------------------------------

``clk`` must be the 873 MHz port word clock, or its phase at the boundary,
and ``reg_clk`` the 250 MHz clock of the register host, as in 4.1. The
reference from which the port budgets count is the mean arrival over all
registers of the clock, midway between early and late. The reference of
the derivative's sign-off run and the port skew that its ``clocks`` check
measured against it are listed below in ps.

======  ==============  ====================  ==================  ========================
Corner  ``clk`` ref.    ``clk`` port skew     ``reg_clk`` ref.    ``reg_clk`` port skew
======  ==============  ====================  ==================  ========================
SS      295.8           37.6 (limit 57.25)    148.7               3.7
TT      215.0           30.0                  113.2               3.8
FF      170.4           25.7                  93.0                3.5
======  ==============  ====================  ==================  ========================

The arrivals at the register clock pins, late with the 5% derate and
counted from the block's clock pins, are listed below in ps, from ``make
compact-clock-census`` on the extraction of the same sign-off run. The
``clk`` spread at registers and SRAMs must stay under 150 ps.

======  =============================  =====  =====  =====  ======
Corner  Sinks                          Min    Mean   Max    Spread
======  =============================  =====  =====  =====  ======
SS      ``clk`` registers and 12 SRAM  276.7  320.4  368.3  91.5
        clock pins
SS      ``reg_clk`` registers          155.6  159.7  163.3  7.7
FF      ``clk`` registers and 12 SRAM  153.2  183.7  218.5  65.3
        clock pins
FF      ``reg_clk`` registers          95.6   99.4   102.6  7.0
======  =============================  =====  =====  =====  ======

17.6 Setup slack limit of a fix
-------------------------------

The derivative carries release 1.3's spare module in 46 islands, placed
by the same rules near the same units, with a centre grid of four columns
at 27.2 um (specification 17.6). No logic cell may lie farther than
27.05 um from an island, and the largest distance on the final layout is
25.16 um (``rebuffer1815`` to island ``itl_bank1_n``). No fix has been made on it, so every spare is still tied. The layout
and its paths differ from the 873 MHz grade's, so the limits of 14.4 do
not hold here. The cost of one spare gate on the derivative's layout, from
``make compact-spare-reach`` and measured as in 14.4, is listed below in
ps.

==========================  =============  =============  =============
Distance (x plus y)         ``NAND2xp5``   ``AOI22xp5``   ``XNOR2xp5``
==========================  =============  =============  =============
5 um                        25.6-82.6      34.9-109.3     44.5-109.2
10 um                       38.8-95.1      50.7-124.8     57.8-124.7
15 um                       52.1-107.8     66.6-140.5     71.1-140.5
20 um                       65.5-129.0     82.8-156.5     86.8-165.6
25 um                       79.3-156.6     99.3-172.9     104.2-196.3
25.16 um, largest           79.8-157.5     99.9-173.4     104.8-197.3
==========================  =============  =============  =============

The endpoints in ``func`` at SS whose slack lies below the cost of a
``NAND2xp5`` at 10 um, where a fix needs new cells rather than metal
alone, are none: the worst endpoint has 98.0 ps against 95.1 ps. A path
with less than 157.5 ps cannot take a ``NAND2xp5`` from the farthest
island, and 176 endpoints lie below that, 105 of them behind the two
``near_match`` registers of the forward windows. The steps of a metal-only fix are those of 14.7, with the
derivative's final DEF as the ``[frozen]`` start.

17.7 Differences from the 873 MHz grade
---------------------------------------

For an integrator the derivative differs from the 873 MHz grade only in
the items listed below. Clocks, port budgets, ports, edges, pin order,
layers, bump pattern, straps, register map and visible behaviour are the
same.

==============================  ==============================  ==============================
Item                            873 MHz grade (release 1.4)     Derivative (release 1.6)
==============================  ==============================  ==============================
cell name                       ``exchange_analytics``          ``exchange_analytics_compact``
die                             541.67 x 92.34 um               441.67 x 92.34 um
east half of the macro row      17.2                            100.008 um further west
pins over the centre            0.40 um a pin                   0.21 um a pin, interface 2.1
east edge pins                  x = 541.67 um                   x = 441.67 um
bumps of each net               11, 66 feed points              9, 54 feed points
``OUTLIER_ENABLE``              from 17 spares, by metal only   synthesized, no spare used
spare islands                   54, 918 spares and 108 ties     46, 782 spares and 92 ties
scan chains                     as 13.2 and 15.4                2,036 or 2,037 flops each
Liberty, SDC, SPEF, netlist     section 2                       ``compact/`` of the hand-off
==============================  ==============================  ==============================

The scan test program and the timing models are therefore made for the
derivative. Its power and drop on its layout are listed below.

==============================================  =========  ================  ================  ==========================
Load                                            Power      VDD drop          VSS drop          Run
==============================================  =========  ================  ================  ==========================
power-virus workload, 2.0 mW a macro (TT)       38.48 mW   4.41 mV 0.63%     4.40 mV 0.63%     derivative sign-off
stated load (cells x 1.25, 2.5 mW a macro)      48.10 mW   6.02 mV 0.86%     6.27 mV 0.90%     ``make compact-ir-maps``
table clear after reset                         57.16 mW   8.68 mV 1.24%     7.60 mV 1.09%     ``make compact-ir-windows``
BIST, elements 1 to 4                           66.15 mW   10.88 mV 1.55%    9.57 mV 1.37%     ``make compact-ir-windows``
==============================================  =========  ================  ================  ==========================

The limits are 48.0 mW at the workload, 3% at the stated load and 2.4% in
the clear and BIST windows. What the block leaves of the 21 mV for the
levels above it at the stated load is 14.7 mV on VSS and 15.0 mV on VDD.
