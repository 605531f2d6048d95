.. ======================================================================
.. clock_closure.rst : hold buffers and clock spread at their cause
.. ======================================================================

=====================================
Hold Buffers and Clock Spread
=====================================

The first passing layout (whole sign-off run 3 at commit ``917993f``)
held 5,032 hold buffers, one cell in twelve of its 58,641, and its ``clk``
arrivals spread over 166.5 ps at the slow corner. This record finds
where the buffers sit, fixes that cause, and gives the figures before
and after. Every figure here comes from ``make clock-census``
(``flow/clock_census.tcl``), which reads one corner a session, both
modes, and classes each hold buffer by the worst hold path through it.

1 Census of the first layout
============================

The census of the sign-off run 3 layout, on that run's extraction, is
given below.

==============================  ========  ==========================================
Class of the padded path        Buffers   Typical path at FF (launch, capture, skew)
==============================  ========  ==========================================
scan input (shift mode)         3,974     177.1, 210.5, +33.4 ps, 2 buffers
input port to register          758       reference pin, 196.7 ps, 2 buffers
register to register, centre    218       143.9, 185.4, +41.5 ps, 1 buffer
register to output port         55        148.6 ps to the port, 1 buffer
crossing (reg_clk to clk)       27        99.1, 183.6, +84.5 ps, 3 buffers
into the SRAMs                  0         (SRAMs clocked 90 ps ahead)
total                           5,032
==============================  ========  ==========================================

Four buffers in five pad scan hops. The chains were stitched by
location before the tree, so consecutive flops mostly sit on different
leaf nets, whose clocks part high up in the tree. With the 5% derates of
the constraints on the part of the clock paths that the two flops do not
share, even a hop between leaves of equal arrival misses hold at the
fast corner by several ps, and 3,522 of the 4,190 hops between leaves
took a buffer. The unfenced bank schedulers, which the plan had placed
in the channels, cost little here. No buffer pads a path into an SRAM,
and the centre's register-to-register paths take 218.

The arrivals of the registers spread over 111 ps at the slow corner
(277.9 to 389.0 ps) because trees under a tap or a clock gate get one
level or two by their load, and the SRAMs, hung on the taps, arrived at
222.5 to 245.4 ps, which widened the spread to 166.5 ps.

2 Fixes
=======

The fixes below were judged at the clock tree and global route stages
on the depth-6 placement, in trial folders. Each line gives the hold
buffers after global route and, where the layout went on, after the
ECO, and the spread of ``clk`` arrivals at registers and SRAMs at the
slow corner on the global route's estimate.

==  ==========================================================  =====  =====  ===========
No  Change                                                      GR     ECO    Spread (ps)
==  ==========================================================  =====  =====  ===========
0   first layout (hold repaired at tree, route and ECO)         4,481  5,032  170.3
1   scan order by leaf arrival in windows of 128 flops          1,888  n/a    172.4
2   as 1, in the order of the clock paths from the root         1,619  n/a    167.9
3   tree builder from the clock ports, SRAMs on tree nets       3,929  n/a    220.3
4   as 2, SRAMs behind a buffer, hold repaired from the GR on   1,680  n/a    100.4
5   as 4, hold margin 5 ps                                      1,841  2,011  106.8
6   as 5, the kit's delay cells for hold                        1,574  1,734  105.5
7   as 6, next flop by the least hold risk in windows           1,524  1,702  104.8
8   as 6, chains leaf by leaf by the least hold risk            1,153  1,318  101.8
==  ==========================================================  =====  =====  ===========

Line 3 let the tree builder build the whole tree from the clock ports,
with its own gate copies, in place of the trunk and taps of
``flow/cts.tcl``. The registers' arrivals came closer together (322 to
400 ps at the slow corner), but the SRAMs had to be hung on nets of the
finished tree, which left them 130 ps apart and added more than 1,000
hold buffers into them. The trunk of the first layout stays.

The fixes that were kept are listed below.

* The chains are reordered after the tree (``flow/scan_reorder.tcl``).
  Chain membership, the first and last flop of each segment, the lockup
  latch and the chain lengths stay. Each segment visits one leaf net
  after another, nearest flop first, and takes as its next leaf the one
  whose hop has the least hold risk, counted with the derates on the
  clock paths below the cell where the two flops part. Scan hops needing
  hold buffers fell from 3,974 buffers to 185.
* Each SRAM hangs on its tap behind one buffer, which clocks it among
  the registers that launch into it. Its 50 ps hold then needs 33 hold
  buffers in all, its paths keep over 100 ps of setup slack (118.6 ps
  into and 167.0 ps out of the SRAMs at the global route of line 2,
  before the move, and none among the worst paths of the final layout in
  ``worst_paths.rst``), and the
  spread of ``clk`` arrivals at registers and SRAMs falls below that of
  the registers alone.
* Hold is repaired from the global route on, where the clock wires are
  routed, and no longer at the tree stage on the placement estimate,
  whose buffers stayed where the routed clock no longer needed them.
* Hold repair may use the kit's delay cells, which every other step
  bars, and keeps 5 ps of margin instead of 10 for flat timing at a top,
  which can read hold inside a block a few ps worse than the block alone.
* The ECO aims setup at 60 ps on the routed wires, 5% of the period with
  3 ps in hand.

The input ports keep about 700 hold buffers. Their minimum input delay
of 0 counts from the register pin of mean clock arrival, which the early
derate makes about 10 ps earlier while the late derate makes the capture
register as much later, so nearly every port path needs one buffer. That
share follows from the constraints and is left as it is.

3 Whole sign-off 4
==================

The stages from the clock tree on were rerun with the committed scripts
(``make eco gds``), which gave a ``final.def`` byte-identical to the trial
of line 8 rerun with the ECO's setup aim of 60 ps, which had 1,316 hold
buffers where line 8, aimed at 0, had 1,318. A first check of that layout
(``signoff run ... --only slack,electrical,clocks``) failed on slew::

    fail slew/func/SS: 10 pins over; worst rebuffer138/A 0.3623 ns (at most 0.32)

The ten pins are the loads of one INVx1 in the scan enable tree, which case
analysis holds constant in both modes, so no repair of the flow had timed
it. The ECO's last repair now sees that tree without the case analysis, and
repaired it on 20 nets. The whole sign-off of that layout (``signoff run
signoff/exchange_analytics.toml -j 8 --record``, 23:10 to 23:34 UTC) ended::

    PASS  electrical   13 of 13 items passed, 323 s
    PASS  slack        36 of 36 items passed, 327 s
    PASS  clocks       16 of 16 items passed, 1028 s
    PASS  drc          3 of 3 items passed, 1366 s
    SIGNOFF PASS exchange_analytics: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks of ``make signoff`` passed on the same layout:
scan shift through eight chains, BIST with no fault and with a stuck cell
in each of the twelve macros, SLVT 2.17% (1,204 of 55,366 cells), no
unknown control output after reset, 12 of 12 floorplan and scan targets,
and the IR maps at the stated load (11.12 mV, 1.59%, on VDD and 9.57 mV,
1.37%, on VSS at 80.71 mW).

4 Before and after
==================

The figures of the two whole sign-off runs and of the census on each run's
extraction are compared below.

=======================================  ===================  ===================
Figure                                   Run 3 (``917993f``)  Run 4 (closure)
=======================================  ===================  ===================
hold buffers (census)                    5,032                1,316
  of which on scan hops                  3,974                185
  of which at input ports                758                  743
``clk`` arrivals at registers, SS (ps)   277.9 to 389.0       278.1 to 376.8
``clk`` arrivals at SRAMs, SS (ps)       222.5 to 245.4       313.6 to 338.3
spread at registers and SRAMs, SS (ps)   166.5                98.7
spread at registers and SRAMs, FF (ps)   96.4                 70.3
setup WNS at SS, ``func`` (ps)           +66.7                +65.4
hold WNS at FF, both modes (ps)          +11.5                +9.2
port skew, ``clk`` at SS (ps)            48.4 (limit 57.25)   40.3 (limit 57.25)
clock skew, sign-off (ps)                105                  92.9
placed cells                             58,641               55,366
cell area (um2)                          10,570               10,287
wire length (um)                         935,564              979,068
power at the workload (mW)               64.2                 64.6 [1]
static IR drop, VDD and VSS              0.74% and 0.81%      0.81% and 0.79%
=======================================  ===================  ===================

[1] On the power-virus workload of the bench, which now toggles the event
data at the stated rate per word. Run 3 read the earlier workload.

The hold buffers fell to 26% of the first count, and the spread and the
port skew both narrowed. The insertion delay at the registers hardly moved
(mean late arrival 335.5 ps before and 332.0 ps after, at SS, as the census
takes it). Setup keeps 65.4 ps,
above 5% of the period. Hold at FF keeps 9.2 ps, of which the 5 ps margin of
the repair is meant for flat timing at the top. The wire length rose by
4.7%, which was not broken down by net, and the routing stayed free of
overflow and violations.

The pictures below, drawn by ``flow/hold_map.py`` from each run's
``final.def`` (``make hold-map``), mark hold buffers red and clock
buffers and gates blue. The dense band along the north edge is the input
ports' padding.

.. image:: images/hold_map_first.png

.. image:: images/hold_map_closure.png

5 Left as it is
===============

* The input ports keep 743 hold buffers, for the reason given in section 2.
  Hold repair also turned 105 of the input buffers that every switching
  port gets into the kit's delay cells (HB1xp67 and larger). These are no
  added cells, so the census, which counts the cells that hold repair
  inserts, leaves them out; counted with them, the closure layout pads
  hold with 1,421 cells, still under a third of the first count. The
  first layout had no such cells, since its repair could not use the
  delay cells.
* The flow's own shift-mode timing reads the kit's clock-gate views, whose
  clock arc needs SE low, so it leaves gated registers untimed in shift
  mode. Hold on the scan hops is repaired in the functional mode, where
  the SI pins are timed too, and sign-off, which reads the gate views
  without that condition, passed shift hold at +9.2 ps.
* The trunk, taps and gate copies of the first layout stay. Fences for the
  bank schedulers were not tried, since no hold buffer pads a path into an
  SRAM that such a fence would shorten.
