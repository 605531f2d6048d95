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
in the channels, cost little here: no buffer pads a path into an SRAM,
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

The fixes that were kept:

* The chains are reordered after the tree (``flow/scan_reorder.tcl``).
  Chain membership, the first and last flop of each segment, the lockup
  latch and the chain lengths stay; each segment visits one leaf net
  after another, nearest flop first, and takes as its next leaf the one
  whose hop has the least hold risk, counted with the derates on the
  clock paths below the cell where the two flops part. Scan hops needing
  hold buffers fell from 3,974 buffers to 185, and the scan wiring from
  67 to 51 mm of hop length.
* Each SRAM hangs on its tap behind one buffer, which clocks it among
  the registers that launch into it. Its 50 ps hold then needs 33 hold
  buffers in all, its paths keep over 100 ps of setup slack, and the
  spread of ``clk`` arrivals at registers and SRAMs falls below that of
  the registers alone.
* Hold is repaired from the global route on, where the clock wires are
  routed, and no longer at the tree stage on the placement estimate,
  whose buffers stayed where the routed clock no longer needed them.
* Hold repair may use the kit's delay cells, which every other step
  bars, and keeps 5 ps of margin instead of 10, the 4 to 6 ps by which
  flat timing at a top reads hold inside a block worse than the block
  alone.
* The ECO aims setup at 60 ps on the routed wires, 5% of the period with
  3 ps in hand.

The input ports keep about 700 hold buffers. Their minimum input delay
of 0 counts from the register pin of mean clock arrival, which the early
derate makes about 10 ps earlier while the late derate makes the capture
register as much later, so nearly every port path needs one buffer. That
share follows from the constraints and is left as it is.
