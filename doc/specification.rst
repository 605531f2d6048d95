.. ======================================================================
.. specification.rst : design specification of the exchange analytics engine
.. ======================================================================

=========================================
Exchange Analytics Engine: Specification
=========================================

1 Design
========

The exchange analytics engine ``exchange_analytics`` measures Fibre Channel
exchange latency for one group of four 32GFC F_Ports. The port logic merges
both directions of each F_Port into one stream of 128-bit event words. The
engine follows each exchange from its command to its response and keeps, for
each initiator-target-LUN (ITL) flow, the read and write counts, the sums of
completion and first-response latency, and the worst completion. Completions
slower than a programmed threshold are also sent to the telemetry block as
outlier records, and from release 1.2 so are completions whose first response
came later than a second threshold (section 13). The switch ASIC carries
twelve copies of the engine, one per port group. From release 1.5 the
engine also comes in a grade timed at 1 GHz on the same footprint
(section 16). Release 1.6 adds a compact derivative of the 873 MHz grade,
100 um shorter, under the cell name ``exchange_analytics_compact``
(section 17).

Everything visible at the ports and registers is defined in the interface
specification (``interface.rst``) and is not repeated here. This document
describes how the engine is built, placed, clocked, powered and tested.
Figures marked *estimate* rest on the plan or on the typical-only SRAM model.
Measured figures name the run that made them.

The main figures of the engine are listed below.

==========================  ===========================================================
Item                        Value
==========================  ===========================================================
Process                     ASAP7, one level placed flat
Core clock ``clk``          873 MHz (1.145 ns), timed at SS, 0.63 V, 100 C
Register clock ``reg_clk``  250 MHz (4.0 ns), asynchronous to ``clk``
Shift clock                 100 MHz on both clock ports
Instances                   42,385 after synthesis, of which 42,373 cells and twelve
                            256 x 128 SRAM macros (``make synth`` of release 1.1),
                            against about 47,000 planned
Issue rate                  one event or maintenance operation per cycle
Sustained event rate        at least 750 events per 1,000 cycles on uniform keys
Commit latency              9 cycles alone, at most 13 without bank conflict
Tables                      exchange, ITL index and flow records, 1,024 words each
Outline                     539.51 x 90.18 um core in a 541.67 x 92.34 um die, 6:1
                            strip at 53% starting utilization (section 7.1)
Static IR drop              2.4% of 0.7 V per rail at the power-virus power
==========================  ===========================================================

1.1 Normal operation
--------------------

Each port holds an accepted event in its skid buffer, where the exchange key
is normalized and both 10-bit indices are computed. One event per cycle is
issued into a single pipeline, which reads the exchange entry and, for a
command, the ITL index word. The decide stage compares keys and applies the
rules of interface section 4. A command opens its exchange entry with a flow
slot found in or allocated from the ITL index. Transfer ready or first data
stamps the first-response delay. A response closes the entry, reads the flow
record of its slot, and updates it four stages later. When the completion
latency exceeds ``OUTLIER_THRESHOLD``, or from release 1.2 the first-response
delay exceeds ``FIRST_RESPONSE_THRESHOLD``, an outlier record is formed from
the committed record and queued for the south port.

The tables are held in twelve single-port SRAM macros, four per table. Each
macro has a bank scheduler beside it with a small write buffer, which holds
writes until the macro has a cycle without a read. Because all reads and
writes after issue happen at fixed cycles, the issue stage can book each bank
exactly.

1.2 Modules
-----------

The engine is built from the modules below, one per file in ``rtl/``, with
common constants and functions in ``ea_pkg``. The instance names are those
that the layout scripts query.

====================  ====================  ==================================================
Module                Instances             Function
====================  ====================  ==================================================
event_ingress         u_ingress0 to 3       skid buffer, key normalization and hashes
issue_stage           u_issue               arbitration and issue
bank_schedule         in u_issue            projected buffer occupancy of each bank
exchange_decide       u_decide              key compare, state, ITL lookup, table writes
flow_update           u_update              record update, saturation, read-and-clear
forward_window        u_exchange_window,    writes in flight to each table
                      u_itl_window,
                      u_flow_window
maintenance_source    u_maint               indirect accesses, timeout sweep, engine time
outlier_queue         u_outlier             eight-record queue, drop count
engine_control        u_control             reset, table clear and BIST sequence
bank_scheduler        u_xch_bank0 to 3,     write buffer, forwarding, clear counter, BIST
                      u_itl_bank0 to 3,     compare
                      u_flow_bank0 to 3
sram_256x128          u_sram in each bank   wrapper of the fakeram_256x128 macro (u_macro)
bist_controller       u_bist                March C- sequencer for all twelve macros
reg_port              u_reg_port            register-clock side of the crossing
reg_file              u_reg_file            registers, counters, indirect window
reset_sync            u_rst_sync,           reset synchronizers, one per domain
                      u_reg_rst_sync
sync_2ff              in the two above      two-stage level synchronizers
clock_gate            throughout            wrapper of the kit's ICG cell
====================  ====================  ==================================================

2 Pipeline
==========

2.1 Stages
----------

One operation enters the pipeline per cycle. An operation is an event or a
maintenance operation (section 4). Only the issue stage P1 can stall. From P1
onward each operation advances one stage per cycle, and each hazard lies at a
fixed distance. For an event accepted at edge ``a`` and issued at once, the
registers of stage Pk load at edge ``a + k``. The stages are listed below for
a response, which uses all of them.

=====  ====================================================================  ======================
Stage  Work                                                                  Place
=====  ====================================================================  ======================
P0     skid buffer loaded with the key, LUN, timestamp and both indices      centre, under the
                                                                             event pins
P1     arbitration, schedule check, exchange and ITL read enables            centre
P2     address at the macro, macro capture, write-buffer compare             bank channel
P3     macro read merged with the matched buffer entry, bank read register   bank channel
P4     read data ORed onto the return bus, window lookup at distances 2      wire, centre
       to 4
P5     key compare, state, latency arithmetic, exchange and ITL writes,      centre
       flow request
P6     exchange and ITL writes enter their buffers, flow read at the bank,   bank channel, centre
       worst-latency clamp, outlier flag, first-response flag (from
       release 1.2, 13.2)
P7     flow macro read (as P3)                                               bank channel
P8     flow return and window lookup (as P4)                                 wire, centre
P9     record update into the update register (commit)                       centre
P10    flow write enters its buffer, outlier record formed                   bank channel, centre
P11    outlier record in the queue's output register                         centre, south
=====  ====================================================================  ======================

The flow banks are the innermost macro columns (section 7) and have the
shortest return wire. P8 can be folded into P7 if the flow read needs a cycle
of margin, which shortens the figures below by one cycle.

2.2 Commit latency
------------------

An update is committed when all later reads of the record return it. That is
the case at the end of P9, because a later operation meets the result either
in the flow forward window or, one cycle behind, in the update loop (2.5). A
response accepted at edge ``a`` and issued at once therefore commits at edge
``a + 9``.

A bank conflict is a stall at issue, including a stall on a flow bank that a
response is only booked in (interface section 4.3). The worst case without
bank conflict is four ports accepting at one edge with a maintenance operation
due. A port never holds more than one event (2.3), and round robin serves the
other three ports once each before it returns. The maintenance source takes at
most one slot in eight while events wait. The last of the four events
therefore waits at most four cycles in P1, as worked out below.

=========================  ======================================
Step                       Cycles
=========================  ======================================
fixed path, P0 edge to P9  9
three other ports          3
one maintenance slot       1
worst commit latency       13, equal to the specification's limit
=========================  ======================================

With the queue empty, ``outlier_valid`` rises two edges after the commit edge,
and the testbench measures commit latency at the outlier port (interface
section 5). The latency run prints ``FIGURE commit_latency_cycles`` as the
largest latency over its conflict-free events, which are lone responses, four
ports accepted at one edge with maintenance due, and two responses per port on
rotating flow banks. It measured 13 cycles, and 9 for every lone response, in
the bench run of whole sign-off run 4 (``runs/clock_closure.rst``). A response
that stalls at issue on a flow bank it is only booked in is checked for its
record but left out of the figure, because interface section 4.3 counts that
stall as a bank conflict. Amid a burst on flow bank 0 it measured 15 cycles in
the same run.

2.3 Arbitration and issue
-------------------------

A port raises its ready from a flop, and only when its skid buffer will be
empty after the edge. A port therefore never holds more than one event, and it
accepts at most one event in two cycles. Four ports can still offer two events
per cycle, against the 0.73 that they offer at minimum frame spacing.

P1 chooses among the four port heads and the maintenance source. The
maintenance operation goes first when it passes its schedule check and is
allowed, which is the case when no port head is valid or when seven port
operations have issued since the last maintenance issue. Otherwise the port
heads that pass their check are served in round-robin order, starting after
the port last granted. A port whose operation fails its check is passed over,
and a bank conflict then stalls only that port. A malformed event takes an
issue slot, is counted there, and does not enter P2. Nothing issues while the
engine is clearing or running BIST.

2.4 Bank schedule
-----------------

Each macro is single-port. In each cycle it serves a read, or writes the
oldest entry of its write buffer back (drains). A write that finds its address
in the buffer replaces that entry's data. Otherwise it takes a new entry, and
a write into a full buffer is accepted only in a cycle that drains. The buffer
holds ``WRITE_BUFFER_DEPTH`` entries (accepted 2 to 6, set to 6), and the
bank flags an overflow with an assertion. The plan's 4 entries were raised to
6 at the first synthesis, because that setting brings the synthesized
instance count nearest the estimated 47,000 (see the run record of the first
syntheses).

All accesses after P1 happen at fixed cycles. For an operation issued in cycle
``t`` the exchange or ITL read is at ``t + 1`` and its write enters the buffer
at the end of ``t + 5``. The flow read is at ``t + 5`` and the flow write
enters at the end of ``t + 9``. The accesses that each operation books are
listed below.

======================  ===========  ===========  ================================
Operation               Exchange     ITL          Flow
======================  ===========  ===========  ================================
command                 read, write  read, write  none
stamp, abort            read, write  none         none
response                read, write  none         read and write in all four banks
sweep visit             read, write  none         none
indirect exchange read  read         none         none
indirect ITL read       none         read         none
indirect flow read      none         none         read, and write with clear
malformed               none         none         none
======================  ===========  ===========  ================================

For each bank P1 keeps a projected occupancy, which rises by one with each
write and falls by one in each cycle without a read while it is above zero.
Because it ignores coalescing, it is an upper bound of the real occupancy. It
is held as a thermometer code of ``WRITE_BUFFER_DEPTH`` bits and stepped each
cycle with the bank's actual read and write enables. A new read of a bank
always comes after the reads already booked for it, which reduces the check to
one condition per bank, as follows.

* For an exchange or ITL bank the grant is refused when a write is booked for
  the cycle of the new read and the occupancy projected to the cycle before is
  at the depth.
* For a flow bank the grant is refused when a write is booked at distance 5
  and the occupancy projected over the next four cycles is at the depth.

Each booking that issues has been checked against all earlier ones, and a
release only lowers the projection. No buffer can overflow. A response learns
its flow bank from its exchange entry at P5 and therefore books all four flow
banks. At the edge after P5 the real flow request takes the place of the
bookings, which releases the other three banks. In the same way the real
exchange and ITL write registers replace their bookings at P5, which releases
a booking that writes nothing.

A bank serves at most one read and one drain per two cycles. Traffic on one
bank alone thus runs at one event per two cycles at any depth. The depth sets
how long a run of reads to one bank, as clustered or skewed keys produce, can
continue before its writes must drain. A deeper buffer therefore keeps the
rate up over longer bursts on one bank. The rates below were measured by the
workload run (sweep enabled, so one slot in eight is offered to maintenance)
and by the one_bank run, whose last phase presents bursts of 8 to 16 events on
one bank of each table in turn, at depths 2 and 4 by ``make sim-depth`` and
at depth 6 in the bench runs of whole sign-off run 4.

=========  ====================  ====================  ====================
Depth      Workload, per 1,000   One bank, per 1,000   Bursts, per 1,000
=========  ====================  ====================  ====================
2          875                   500                   730
4          875                   500                   822
6 (built)  875                   500                   896
=========  ====================  ====================  ====================

The workload is capped at 7/8 by the maintenance slot and spreads its keys
evenly, and traffic on one bank alone is capped at 1/2 by the single port,
so neither depends on the depth. Under bursts a bank first stalls issue at
the burst's event number ``WRITE_BUFFER_DEPTH`` + 4, and the rate rises with
the depth.

The burst phase is held to a floor taken from this schedule. A burst of
``L`` events on a bank with an empty buffer issues its first ``D`` + 4 events
at one per cycle, because each write enters the buffer four cycles after its
read, and every later event at one per two cycles. With no event of the next
burst issued in its stall cycles, the burst takes ``L`` + max(0, ``L`` -
``D`` - 4) cycles. The floor is the sum of ``L`` over the bursts that start in
the measured window, divided by the sum of these cycles. A margin of 5 per
1,000 is taken off for the two bursts cut by the ends of the window, which
hold at most 32 of its 5,300 events. For burst lengths of 8 to 16 with equal
chance, the floors are listed below against the measured rates.

=========  ====================  ====================
Depth      Floor, per 1,000      Bursts, per 1,000
=========  ====================  ====================
2          667                   730
4          750                   822
6 (built)  837                   896
=========  ====================  ====================

The one_bank run holds the depth-6 floor computed from its own burst lengths,
which is 833 less the margin, or 828 (``FIGURE burst_floor_permille``). The
gap to the measured rate is made of stall cycles that the next burst fills.
The bench cannot see the parameter, so ``make sim-depth`` accepts that the
one_bank runs at depths 2 and 4 fail this check and no other. A schedule whose
exchange and ITL checks hold back two of the six entries reaches 821 and fails
(``make sim-bad``). One that behaves as depth 5 reached 863 in a trial copy,
which is kept in no case, and still passes.

2.5 Forward windows and the update loop
---------------------------------------

A read compares its address with the bank's write buffer at P2 (flow read:
P6), and sees all writes presented to the bank before that cycle. Writes
presented in the four cycles from the read's P2 to its P5 (P6 to P9) are taken
from a forward window in the centre, one per table, as listed below.

================================  ========================================  =======================================
Distance at the consumer (P5/P9)  Held at the consumer                      Known at the lookup (P4/P8) as
================================  ========================================  =======================================
1                                 write register of the consumer stage      index of the operation now in P5 or P9
2                                 first delay entry                         the write register
3                                 second delay entry                        the first delay entry
4                                 (already in the bank's buffer)            the second delay entry
================================  ========================================  =======================================

At the lookup the window registers the newest match of distances 2 to 4, or
else the returned word, together with a flag that the operation one ahead
writes the same index. The consumer then only chooses between that register
and the write register of the operation one ahead. For the flow record this is
the update loop: the update register, the choice, the 36-bit add with
saturation, and back into the update register, in one cycle. The loop cannot
be pipelined. Its timing is budgeted in section 10.

2.6 Throughput
--------------

One operation issues per cycle. The maintenance source takes at most one slot
in eight under load, which leaves 875 events per 1,000 cycles before bank
conflicts. On uniform keys each exchange bank sees one read and one write per
four events, which at the full rate uses half of its cycles. The workload run
must show at least 750 events per 1,000 cycles and prints ``FIGURE
event_rate_permille``, which was 875 in whole sign-off run 4
(``runs/clock_closure.rst``).

3 Memories
==========

3.1 Macros
----------

The twelve macros are ``fakeram_256x128`` (16.72 x 84 um, single port,
one-cycle read), each behind the wrapper ``sram_256x128``. Their signal pins
lie on one long edge on M4, and M1 to M4 are blocked over the whole macro. The
kit ships a typical timing view only, with a clock-to-output of 218 ps and
setup and hold of 50 ps. Figures derived from it are estimates.

Each macro's clock passes a clock gate inside the wrapper, enabled by
``chip_enable`` and opened by ``scan_en`` in scan shift, as every other gate
is. Read data is defined only in the cycle after a read with ``chip_enable``
high, and every user masks it with its own read flag, so a closed gate
changes nothing that a user sees. BIST, the table clear and the sweep raise
``chip_enable`` for each of their accesses.

The gates were added in release 1.1 because of the power check of whole
sign-off run 4 (release 1.0). Its per-instance table gave the twelve macros
54.7 of the block's 64.6 mW on the power-virus workload: 24.0 mW of stated
macro power and 30.7 mW from the macro view, of which 28.2 mW was internal
power on the clock pins. The view charges 1.345 of its energy unit on each
clock edge, whether ``ce_in`` is high or not, which is 2.35 mW per macro at
873 MHz, while the macro clocks ran free and the banks access their macros
in a minority of cycles. A compiled macro draws little with CE low, so on
silicon the saving is smaller than the view shows.

3.2 Tables
----------

The tables, their banks and their word layouts are those of interface sections
3.2 and 4.4. Each holds 1,024 words in four banks of 256. The exchange and ITL
tables are indexed by the 10-bit hash of their key, with ``index[1:0]`` as
bank and ``index[9:2]`` as word. The flow records are indexed by slot.

The exchange index is the low ten key bits XORed with a fold of the upper 54.
Given the index, the stored 54 bits give back the whole 64-bit key, so the
entry needs no copy of the low ten bits. The freed bits widen the
first-response delay to 29 bits. The field widths set the limits below.

=======================  =====  =================================================
Field                    Bits   Saturates at
=======================  =====  =================================================
first-response delay     29     a delay of 0.54 s (2^29 ns)
worst completion         24     a completion of 16.8 ms (2^24 ns)
read or write count      16     65,535 exchanges, 0.66 s at 100,000 I/O per
                                second on one flow
completion sum           36     68.7 s of summed latency, 0.69 s at 100,000 I/O
                                per second of 1 ms each
=======================  =====  =================================================

A busy flow must therefore be read with read-and-clear at least twice a
second. One record takes five register accesses of a few ``reg_clk`` cycles
each (6.3), so all 1,024 records can be read in well under a millisecond.

3.3 Table clear
---------------

After a core reset and after each BIST run, each bank scheduler writes zero to
its 256 words from its own counter, with its buffer empty. With the start
pulse in cycle ``s``, word ``k`` is written in cycle ``s + 1 + k``, so all
twelve banks clear in parallel in 256 cycles. Ready rises only after the
clear. The time from the rise of ``rst_n`` to the first ready is made of the
two synchronizer stages, the start cycle, the 256 clear cycles, and the enable
and ready flops. Integration notes section 5.2 gives it as a count of ``clk``
edges.

4 Maintenance and Timeout Sweep
===============================

4.1 Maintenance source
----------------------

The maintenance source issues register-port indirect accesses and timeout
sweep visits into the pipeline, an indirect access before the sweep. They pass
the same stages, schedule and forward windows as events. An indirect read
therefore returns the newest copy, and a read-and-clear is ordered with the
updates around it. An exchange or ITL read returns its word at P5, and a flow
read returns the record at P9, as merged before any clear. A read-and-clear
then writes zero as the update result in the same operation. An access with
table 3 is answered by the register file and never enters the pipeline.
Maintenance is offered only while the engine runs, and waits for BIST and for
the table clear.

4.2 Engine time
---------------

Age is measured against an engine time kept in the core domain as 32 bits of
ns and a 10-bit fraction. It is loaded with the timestamp of each event, one
cycle after the event issues (malformed events excepted), and advances by
1,172/1,024 ns in each cycle without such a load. The step is 1.14453 ns
against a period of 1.14548 ns. Engine time thus runs 0.08% slow while the
ports are quiet, about 80 us over the default timeout of 0.1 s. Because time
moves without events, entries still time out after a quiet period.

A sweep visit reads the entry and, at its P5, closes it when the entry is not
free, the signed 32-bit age ``now - command_ts`` is not negative, and the age
exceeds ``SWEEP_TIMEOUT``. An event that issues with an older timestamp than
an open entry's command, as happens between ports, therefore never closes that
entry. The timeout must be below 2^31 ns. If the sweep stays disabled for
longer than 2^31 ns, older entries read as live until the difference wraps
once more.

4.3 Sweep rate
--------------

The sweep visits the 1,024 exchange entries in turn, one per maintenance slot,
from a 10-bit pointer cleared by the core reset. A full pass takes 8,192
cycles (9.4 us) under full load and 1,024 cycles (1.2 us) with idle ports, far
below any useful timeout.

5 Memory BIST
=============

Memory BIST runs March C- on all twelve macros at once, in six elements (up
w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0), which is 10 x 256 =
2,560 accesses, one per cycle. The controller ``u_bist`` broadcasts each
access to the twelve bank schedulers. Each bank registers it, accesses its
macro in the next cycle, and compares all 128 bits of a read with the pattern
bit in the cycle after, into a sticky fail bit. The data background is solid,
and faults between the bits of one word are not targeted.

The sequence of the engine is listed below. It starts when
``CONTROL.bist_start`` is written while the engine runs.

===========  =====================================================  ===========================
State        Work                                                   Ends when
===========  =====================================================  ===========================
DRAINING     ready low, events already accepted issue and complete  pipeline, schedule and
                                                                    all buffers empty
BIST_START   start pulse to the controller                          next cycle
TESTING      2,560 accesses, fail bits registered                   controller busy low, after
                                                                    2,564 cycles
CLEAR_START  clear pulse to all twelve banks, slot allocator reset  next cycle
CLEARING     table clear (3.3)                                      no bank busy
RUNNING      ready, issue and maintenance enabled                   BIST requested
===========  =====================================================  ===========================

The write of ``bist_start`` clears the controller's done and fail registers
at its own edge when the engine is RUNNING, the one state in which it takes
the request, and the controller's clock gate opens for that edge. A write in
any other state starts no run and clears nothing, so a result being loaded
at the end of a test is never lost. After the run the twelve fail bits are
visible in ``BIST_FAIL`` (interface section 9). The simulation model of the macro (``tb/models``) can hold one bit
stuck on read, selected by plusargs. The netlist BIST runs of ``make gate``
and the RTL runs of ``make sim-bist-stuck`` use it to show that a stuck cell
in each of the twelve macros in turn is reported in its own fail bit alone.

6 Clocks, Resets and Modes
==========================

6.1 Clocks
----------

The two functional clocks are listed below. In scan shift both clock ports
carry one 100 MHz tester clock, and the two clock trees are timed against each
other as one clock.

===========  =========  ==========  =======================================
Clock        Frequency  Period      Domain
===========  =========  ==========  =======================================
``clk``      873 MHz    1.145 ns    pipeline, banks, register file, BIST
``reg_clk``  250 MHz    4.0 ns      register-port side of the crossing
===========  =========  ==========  =======================================

6.2 Resets
----------

All flip-flops reset synchronously, because the kit's scan flops have no
asynchronous reset. Each reset pin enters a two-stage synchronizer
(``reset_sync``) in its domain, with no logic in front of the first stage. The
synchronized reset is active high and does not cross between the domains. It
is ORed into each clock-gate enable, so that gated registers also see their
reset edge. Payload registers have no reset, because the valid bits that
qualify them do. Each ``eventN_ready`` and ``outlier_valid`` is ANDed with the
inverted synchronized reset after its flop. It falls in the first cycle of
reset, and no transfer is accepted into logic that is being cleared.

Each reset pin must be held low for the minimum width of interface section 7.
A shorter pulse can reach the domain only after the pin is released, and then
cuts the access that the neighbour starts in the first cycle after the
release.

A core reset alone clears the pipeline, the port buffers, the write buffers,
the schedule, the outlier queue, the registers, the slot allocator, the engine
time and the sweep pointer, and then starts the table clear. The engine
control sequence after a core reset is CLEAR_START, CLEARING and RUNNING. A
register-port reset alone returns the register side to idle without touching
the core. The rules seen at the ports are those of interface section 7.

6.3 Register-port crossing
--------------------------

The register side owns the four phases. In an idle cycle with ``reg_req``
high, after its holdoff, and with both core levels seen low, it loads its
holding registers (write flag, address, data) and raises its request level.
The holding registers have no reset and load only at that launch. In the first
cycle in which it sees the core acknowledge, it drops the request level, loads
``reg_rdata``, and raises ``reg_ack`` if ``reg_req`` is still high.
``reg_ack`` falls at the first edge with ``reg_req`` low, and never while
``reg_req`` is high.

The core side copies the held words when it first sees the request and raises
its active level. It performs the access at the first edge at which the core
serves registers, which is not the case in reset or during a table clear, and
raises its acknowledge. An indirect access raises its acknowledge when the
pipeline returns the word. A request whose level falls before the access is
performed is dropped, and an indirect access that has started is completed
without an acknowledge. Both core levels fall once the request level is seen
low. The time to acknowledge with the core serving is given in integration
notes section 6.

After a register-port reset the register side starts no request for four
``reg_clk`` cycles, and then only once both core levels are seen low. The
synchronizer of the active level is not reset and still shows a core access
that began before the reset. The signals that cross are listed below.

==================  ===========  =====  ================================================
Signal              From         Width  Scheme
==================  ===========  =====  ================================================
``xreq_level``      ``reg_clk``  1      two-stage synchronizer in ``clk``, reset by the
                                        core reset
``xwrite``          ``reg_clk``  1      held while the request level crosses
``xaddr``           ``reg_clk``  12     held while the request level crosses
``xwdata``          ``reg_clk``  32     held while the request level crosses
``xactive_level``   ``clk``      1      two-stage synchronizer in ``reg_clk``, not reset
``xack_level``      ``clk``      1      two-stage synchronizer in ``reg_clk``, reset by
                                        the register-port reset
``xrdata``          ``clk``      32     held while the acknowledge level crosses
==================  ===========  =====  ================================================

The held words are taken at least two destination cycles after their level
first reaches its synchronizer. Each path into a synchronizer or from a held
word is therefore bounded by one core period (1.145 ns) with no hold check, as
the constraints state with their reasons, and keeps at least a full core
period of margin. The register side sits at the east end, about 260 um from
the register file in the centre, and that wire takes most of the bound.

6.4 Modes
---------

The engine has two modes, with one constraints file each. In ``func``
(``constraints/func.sdc``) ``scan_en`` is held at 0 by case analysis. In
``shift`` (``constraints/shift.sdc``) it is held at 1, which selects the scan
input of each scan flop and opens each clock gate. There is no capture mode.

7 Floorplan
===========

7.1 Outline
-----------

The core is a 6:1 strip at 53% starting utilization, counted as synthesized
cell area, with flops at the size of their scan twins, plus macro area over
core area. The outline is computed once from the synthesized netlist by
``flow/size_core.tcl`` and frozen with the RTL in
``flow/exchange_analytics.outline.tcl``. Its derivation is given below.

=====================================  ===============================================
Quantity                               Value
=====================================  ===============================================
macro area                             12 x 16.72 x 84 = 16,853.8 um2
cell area with scan flops              8,931.5 um2 (synthesis of the depth-6 RTL)
core area at 53%                       (8,931.5 + 16,853.8) / 0.53 = 48,651 um2
height at 6:1                          sqrt(48,651 / 6) = 90.05 um, 334 rows = 90.18 um
width                                  48,651 / 90.18 = 539.5 um, 9,991 sites
starting utilization                   25,785.3 / (539.51 x 90.18) = 53.0%
=====================================  ===============================================

The macros stand upright, which needs a core at least as tall as the 84 um
macro and its 1 um halo above and below, 86 um. At 6:1 and 53% that holds
while the cells take at least 6,670 um2. The outline keeps 4.18 um
(15 rows) of that margin. The outline step stops with an error on a shorter
core.

The RTL was frozen after the first whole sign-off run, as it stands at
commit ``4a0cad9`` (``WRITE_BUFFER_DEPTH`` of 6), with the outline of commit
``6187183``. That outline is a core of 539.51 x 90.18 um (334 rows of 9,991
sites) at 53.0% starting utilization and 5.98:1, in a die of 541.67 x 92.34
um, with the core 1.08 um in from each die edge. Every later
RTL change must name the report, review finding or failing test that calls
for it. Release 1.1 changed the RTL twice, for the power check of whole
sign-off 4: the SRAM clock gates (3.1) and the register file's gates (8),
and kept the outline, the pins and the pin order. Release 1.2 leaves the RTL
of release 1.1 frozen and makes its change as a patch and an ECO on the
routed layout (section 13).

7.2 Macro columns
-----------------

The macros stand upright in one row across the strip, centred in height, with
their pins facing the centre, and the west half is mirrored. Each macro has a
10 um channel on its pin side for its bank scheduler. The flow banks are
innermost, so that the flow read, which feeds the update loop, has the
shortest wire, and the ITL banks are outermost. Banks 0 and 1 of each table
are west of the centre, banks 2 and 3 east. The columns are listed below, from
west to east, with their lengths in the final layout.

=========  ==============================================================  ===========
Part       Columns, west to east                                           Length (um)
=========  ==============================================================  ===========
west side  ITL 0, ITL 1, exchange 0, exchange 1, flow 0, flow 1, mirrored  160.3
centre     skid buffers, pipeline, update, outlier queue, register file    208.9
east side  flow 2, flow 3, exchange 2, exchange 3, ITL 2, ITL 3            160.3
east end   register-port domain                                            10
=========  ==============================================================  ===========

Each side takes six macros of 16.72 um and six channels of 10 um. The centre
holds the four skid buffers under the event pins, the pipeline and update
stage, the outlier queue above the south pins, and the register file. The
register-port domain sits at the east end under its pins. Row slivers under 14
um above or below a macro are blocked, and each macro has a 1 um halo. The
bank schedulers are not fenced into their channels, because fences on a flat
netlist held only their registers there (``runs/placement_first.rst``).

7.3 Pin edges
-------------

The pins are placed on the edges below, facing the blocks they connect to.
Pins on the north and south edges are on M5, those on the east and west edges
on M4.

========  =====  =====================================================================
Edge      Pins   Ports
========  =====  =====================================================================
north     522    ``clk`` and ``rst_n`` at the middle of the centre, each event port
                 over one quarter of the centre (512 data, 4 valid, 4 ready)
south     66     outlier stream, over the centre
east      81     register port
west      17     ``scan_en``, ``scan_in``, ``scan_out``
========  =====  =====================================================================

The 130 pins of one event port take 0.40 um each of its 52.2 um quarter, about
eight M5 tracks. They fit over their skid buffer without spreading over the
macros. The pin positions of the final layout are listed in the integration
notes, section 3.1.

The pin placer placed the pins of release 1.0 from these edges and the
netlist. Its places are frozen in ``flow/exchange_analytics.pins.tcl``,
written by ``flow/freeze_pins.tcl`` (``make freeze-pins``) from the final
layout of release 1.0, and every later floorplan takes the pins from that
file, because a changed netlist would move them along their edges.

7.4 Crossing the macro columns
------------------------------

A macro blocks M1 to M4. A bus along the strip therefore crosses a macro
column on M6, the only free horizontal signal layer above it. The plan gives
each table one read return bus and one write bus per side, with the read data
of the outer bank ORed into the inner bank's before the bus leaves its
channel. The innermost column of each side is crossed by the buses of the five
columns beyond it, counted below.

====================  ===============================================  ========
Buses                 Makeup                                           Wires
====================  ===============================================  ========
outer flow bank       return 128, write 128, addresses 16, strobes 2   274
exchange banks        return 128, write 128, addresses 16, strobes 4   276
ITL banks             return 75, write 75, addresses 16, strobes 4     170
control               clear, BIST and status of five banks             about 30
west side             sum of the above                                 about 750
east side             with the register-port crossing (80)             about 830
====================  ===============================================  ========

An 84 um macro offers 1,312 M6 tracks at the 64 nm pitch. The M6 power straps,
a VDD and a VSS strap of 0.288 um in each 5.4 um, block about 10 of the 84
tracks in that span (12%), within the plan's 25%. That leaves about 1,150
tracks, a margin of about 320 tracks on the east side. The RTL at present ORs
the four banks of a table in the centre, which sends one return bus per bank.
The east side then needs about 1,040 wires, 90% of the free tracks (design
review F3).

8 Clock Tree
============

``clk`` enters at the middle of the north edge. Its trunk is placed by
``flow/cts.tcl`` before the tree builder runs, and its stages are listed
below, from the pin to the registers.

=========  ===================================================================
Stage      Placement
=========  ===================================================================
root       one buffer (BUFx16f) at mid-height under the clock pin
repeaters  one buffer halfway to each side arm, about 90 um out, and one beside
           the root for the centre arm, so that each tap lies three stages down
arms       one buffer per side and one for the centre, at the tap nearest the
           middle of its span
taps       one buffer (BUFx12f) in each macro channel and one in each slice of
           the centre, slices of half the macro pitch
trees      built by the tree builder below each tap, with a skew bound of 30 ps
           and a slew bound of 60 ps
=========  ===================================================================

Gates and groups of ungated registers go to the nearest tap along the strip.
Each ungated group stands behind one clock buffer, where a clock gate stands
for gated registers, so that every register lies the same number of stages
below its tap. A clock gate whose registers spread over several regions gets a
copy in each, so that no gated net runs along the strip. The clock is routed
on M4 to M7, and signals on M2 to M7.

The register file's access copy, read data, control and configuration
registers and indirect data window stand behind four gates of their own,
enabled by the start of an access, its completion, a register write and the
end of an indirect access, with the reset ORed in where the registers have
one. In release 1.0 they were clocked in every cycle, and the power
breakdown of the power-virus workload (``make power-breakdown``) found their
283 flops changing in under 5% of cycles.

The macros' clock gates are taken off the tree while it is built, because
the tree builder would balance the macros as sinks and run their registers
far behind. Each gate is then hung on the tap of its own channel and placed
at its macro's clock pin, which clocks the macro among the registers that
launch into it. The gate drives one 25 fF pin, and the layout makes it an
ICGx2 in RVT, whose delay is that of the buffer of release 1.0 (93 against
97 ps at SS). The wrapper's ICGx4 in LVT clocked the macros 62 ps ahead of
their registers' mean. The gate's enable is checked at the gate's clock pin,
one gate delay ahead of the macro's, with at least 183 ps of setup at SS,
and the macro's 50 ps hold (estimate) takes few hold buffers. After
the tree, setup is repaired at the slow corner. Hold is repaired from the global route on, at both corners, with 5 ps of
margin and the kit's hold cells, because the routed clock wires move the
arrivals of the leaf nets against the placement estimate. Scan shift is timed
beside the functional mode, so that hold is also repaired on the chains. Each
switching port gets a buffer before the tree is built. ``reg_clk`` has a
small local tree at the east end.

9 Power Grid and IR Drop
========================

9.1 Drop budget
---------------

The specification allows 3% of 0.7 V per rail at 1.25 times the power-virus
power. Because static drop is linear in current, the bound is restated at the
power-virus power itself, as below.

===========================================  =====================
Quantity                                     Value
===========================================  =====================
limit at 1.25 x power-virus power            3% of 0.7 V = 21 mV
same limit at 1.0 x                          21 / 1.25 = 16.8 mV
signed-off limit, each of VDD and VSS        2.4% at 1.0 x
macro power added at 1.0 x                   2.0 mW each (estimate)
macro power in the hand-off maps at 1.25 x   2.5 mW each (estimate)
===========================================  =====================

The sign-off drop is computed at the typical corner, with each net fed only
under its bumps. The power virus is the workload run itself: all four streams
valid in each cycle, keys rotating over all banks, and payload bits toggling
at half rate. Its switching activity is taken from a zero-delay simulation of
the final netlist, not of the RTL, as in *Contribution à la réduction de
l'émission parasite des micro-contrôleurs en CMOS sub-micronique*, chapter 2,
section 2.C.2.e (activity from gate-level simulation). The IR maps handed over
are drawn by the project at 1.25 times the cell currents with 2.5 mW per
macro.

With the SRAM clocks gated (3.1), the power-virus workload draws 38.8 mW
in whole sign-off 8, against 64.6 mW in release 1.0, and is no longer the
block's highest sustained load. The table clear (256 cycles after each core
reset and each BIST run) and BIST enable all twelve macros in every cycle,
so the macro clock power returns in full there. The grid of release 1.0 is
kept, and the power and static drop of a clear window and of a BIST window
are taken from zero-delay runs of the final netlist with the same feed
points and 2.0 mW a macro, and held to 2.4% at their own power
(``make ir-windows``). The clear drew 57.6 mW with 1.24% of drop on VDD,
and BIST 69.3 mW with 1.88% (``runs/power_recovery.rst``, section 7).

9.2 Bumps and straps
--------------------

VDD and VSS bumps alternate on a 50 um square grid, with the first VDD bump 25
um in from the southwest corner of the die. Each bump column and each bump row
therefore holds both nets. The die is 541.67 x 92.34 um, so only the rows at
25 and 75 um fall on it, with 11 VDD and 11 VSS bumps. A single strap under a
bump row or column would join the two nets. M9 (vertical) and M8 (horizontal)
therefore run as VDD and VSS pairs at a pair pitch ``P`` over the whole die.
``P`` must divide 50 um so that the same pattern lies under each pad, which
leaves 5, 10, 12.5, 25 and 50 um. Each VDD strap is centred ``P/4`` before a
bump line and each VSS strap ``P/4`` after it. With ``P`` = 10 um, VDD straps
lie at 2.5 + 10k um and VSS straps at 7.5 + 10k um in both directions. A 16 um
pad then covers straps of both nets, and each bump connects only to the straps
of its net.

The mesh steps down through M7, M6 and M5 to the M1 and M2 rails. Over the
macros, M5 straps cross the macros' M4 supply pins and meet the M6 straps.
Sign-off feeds each net only under the bumps of that net, on the net's M9
straps within the pad, where they cross the net's M8 straps and on the pad's
centre line, 66 points per net. ``flow/power_sources.tcl`` writes these feed
points from the database. The layers, set in ``flow/settings.tcl``, are listed
below.

=========  ==========  ==========  ========================================
Layer      Width (um)  Pitch (um)  Connects
=========  ==========  ==========  ========================================
M9 pairs   1.6         10.0        bumps, M8
M8 pairs   1.6         10.0        M9, M7
M7         0.544       10.0        M8, M6
M6         0.288       5.4         M7, M5
M5         0.12        5.4         M6, M2 and M1 rails
M5 macro   0.12        2.16        macro M4 supply pins, M6
=========  ==========  ==========  ========================================

9.3 Grid derivation
-------------------

The grid was sized on the first outline, a die of 522.3 x 89.1 um with 10
bumps per net, for an estimated 88.2 mW at the power-virus power. That
estimate is 64.2 mW from a trial power analysis of the first placed database
(depth 4, 17:13 UTC, typical corner, no run record) at an assumed activity
(0.25 on nets, 0.5 on inputs), of which 30.5 mW are the macros' own Liberty
power, plus the 2.0 mW per macro that sign-off adds. That is 126 mA per rail,
or 12.6 mA per bump. The logic alone draws 33.7 mW (48 mA) over the 28,400 um2
of the core outside the macros, 1.7 uA/um2 on average, and the derivation
takes twice that, 3.4 uA/um2, for the dense centre. Every figure in this
section is an estimate until the workload activity replaces the assumed one.

The resistances are taken per square, as in *Contribution à la réduction de
l'émission parasite des micro-contrôleurs en CMOS sub-micronique*, chapter 2,
section 2.D.2.a. A mesh of pairs at pitch ``P`` with straps of width ``w`` on
a layer of 0.4 ohm/sq has an effective sheet of 0.4 ``P``/``w`` in each
direction. Current spreads from a pad of radius r0 = 8 um to the edge of the
area served by one VDD bump (50 x 89.1 um, an equivalent radius R = 37.7 um).
For a uniform load the drop across that area is::

    dV = I Rs / (2 pi) x [ln(R / r0) - (1 - r0^2 / R^2) / 2] = I Rs / (2 pi) x 1.072

with I = 12.6 mA. The candidate pitches give the figures below.

=====  ===========  =========  ============================
``P``  Sheet (ohm)  Mesh drop  Remark
=====  ===========  =========  ============================
25 um  6.25         13.4 mV    too close to 16.8 mV
10 um  2.5          5.4 mV     chosen, 32% of M8 and M9
5 um   1.25         2.7 mV     64% of M9 and twice the vias
=====  ===========  =========  ============================

The 1.6 um straps stay below the 2.0 um width limit of M8. The lower levels
add the drops below, per rail at 3.4 uA/um2.

===============  =================================================  ==========  =======
Level            Geometry                                           Current     Drop
===============  =================================================  ==========  =======
M1 and M2 rails  0.018 um, VDD each 0.54 um, 2.7 um to an M5 strap  1.84 uA/um  0.19 mV
V2 to V4         one cut each, 46 ohm                               9.9 uA      0.46 mV
M5               0.12 um at 5.4 um, 2.7 um to M6                    18.4 uA/um  0.26 mV
V5               about 2 cuts, 5.9 ohm                              99 uA       0.58 mV
M6               0.288 um at 5.4 um, 5 um to M7                     18.4 uA/um  0.31 mV
V6               about 18 cuts                                      184 uA      0.09 mV
M7               0.544 um at 10 um, 5 um to M8                      34 uA/um    0.31 mV
V7               over 20 cuts                                       340 uA      0.14 mV
M8 and M9 mesh   pairs at 10 um, 1.6 um                             12.6 mA     5.4 mV
sum                                                                             7.7 mV
===============  =================================================  ==========  =======

The sum, 7.7 mV (1.1%), assumes the mesh at average density. A static analysis
of the same trial database, fed only at its feed points, gave 9.32 mV (1.33%)
on VDD and 9.11 mV (1.30%) on VSS at 64.2 mW, with the worst point in the
centre near (235, 63) um, where the centre's logic sits under one bump.
Scaled to 88.2 mW this is 12.8 mV (1.83%) against 16.8 mV, a margin of 24%
(estimate). The grid takes about 12% of the M6 and M7 tracks.

The frozen die has 11 bumps per net, which lowers the current per bump by
about 9%, and the power measured on the final layout at the workload, with
2.0 mW for each macro, lies below the 88.2 mW assumed here. That power and the
measured drop are given in section 12.4.

10 Timing Budgets
=================

10.1 Clock budget
-----------------

Setup is timed at SS, 0.63 V, 100 C with maximum RC, and hold also at FF with
minimum RC, following the slow and fast corner pairing of *Metodologie e
problematiche di simulazione*, section 2. Parasitics come from the final
layout (same document, section 4). The clock budget is given below.

=========================  ====================================================
Item                       Value
=========================  ====================================================
period                     1.145 ns (873 MHz)
setup uncertainty          35 ps
hold uncertainty           8 ps
on-chip variation          5% early and late on cells and wires
macro arcs                 10% early and late, for the typical-only view
=========================  ====================================================

10.2 Port budgets
-----------------

Each port budget inside the block is the period less the outside delay and the
setup uncertainty, as listed below.

=================================  ======  =======  ===========  ==========
Ports                              Period  Outside  Uncertainty  Inside
=================================  ======  =======  ===========  ==========
event inputs, ``eventN_ready``     1,145   460      35           650 ps
outlier stream, ``outlier_ready``  1,145   575      35           535 ps
register port                      4,000   2,000    35           1,965 ps
=================================  ======  =======  ===========  ==========

The event inputs reach the skid buffers through the key swap and the three XOR
levels of the index fold. Bit 44 selects the swap and fans out to about 60
multiplexer inputs, and its buffer tree is the tight part of the event input
budget. The ready outputs and ``outlier_valid`` pass one AND gate after their
flops.

10.3 Stage budgets
------------------

The stages that carry the longest logic or wire are listed below. Each has the
period less the setup uncertainty, 1,110 ps, less the setup of its endpoint.
The macro figures rest on the typical view and are estimates.

=====  ===================================================  =======================
Stage  Path                                                 Estimate
=====  ===================================================  =======================
P2     centre issue register to the macro inputs            wire of up to 250 um,
                                                            macro setup 50 ps
P3     macro read, one AND-OR level with the matched        218 ps read, 240 ps
       buffer entry, bank read register                     with its 10% derate
P4     return wire to the centre, window lookup             up to 250 um
P5     choice of the window word, 54-bit key compare,       logic only
       state, 32-bit differences
P9     update register, choice, 36-bit add with             450 to 530 ps
       saturation, back to the update register
=====  ===================================================  =======================

P3 would still close with a macro read twice the typical figure. The design
therefore does not rest on the 10% derate. The measured worst slack is given
in section 12.4.

11 Test
=======

11.1 Scan
---------

The design is full scan. After the floorplan each flop is swapped for its scan
twin (SDFH), and the flops are stitched into eight chains by location after
global placement. The scan ports are on the west edge, so each chain of
``clk`` runs east along the upper half of a band of rows and back west along
its lower half, with both ends near the ports. The last chain takes the few
``reg_clk`` flops behind the easternmost ``clk`` flops and runs back west
through them. It changes clock domain once, through a lockup latch (DLLx1).
The chains are cut at equal shares of the flop count, and the stitching
refuses a chain that ends on the first stage of a synchronizer. ``scan_en`` is
buffered as a tree over groups of flops and clock gates that lie close in
chain order. After the clock tree each chain segment is reordered leaf net by
leaf net (``flow/scan_reorder.tcl``), so that a hop between flops parts as low
in the tree as it can and needs few hold buffers in shift. The first and last
flops of each segment stay, and with them the ports, the lockup latch and the
chain lengths. The first stages are listed below.

=====================================  ====================================
Instance                               Synchronizer
=====================================  ====================================
``u_rst_sync.stage1_n``                core reset
``u_reg_rst_sync.stage1_n``            register-port reset
``u_reg_file.u_req_sync.stage1``       request level into ``clk``
``u_reg_port.u_active_sync.stage1``    active level into ``reg_clk``
``u_reg_port.u_ack_sync.stage1``       acknowledge level into ``reg_clk``
=====================================  ====================================

Each clock gate is the kit's ICG cell (ICGx4) behind ``clock_gate``, with its
test enable on ``scan_en``, and all gated registers shift. The layout makes
each SRAM's gate an ICGx2 in RVT (8). The chain figures
of the final netlist, from its stitching and from the scan shift run of
``make gate``, are listed below. Chain 6 holds the odd flop.

=====================  ==========================
Figure                 Value
=====================  ==========================
scan flops             16,257
chain lengths          2,032 (seven), 2,033 (one)
largest deviation      0.04%
=====================  ==========================

These are the figures of release 1.1. From release 1.2 the ECO adds 33 scan
flops to the chains, which changes their lengths and the inversion of some
of them (13.4).

11.2 Memory test
----------------

The macros are tested by the BIST of section 5, started from the register
port. The hand-off includes simulations of scan shift through all chains and
of a BIST run on the final netlist.

12 Verification
===============

12.1 Testbench
--------------

The self-checking top-level testbench ``tb/exchange_analytics_tb.sv`` is
written from the two specifications, independently of the RTL. It checks the
outputs, counters, table words and flow records against the transaction-level
reference model ``tb/ea_model.sv``, which applies the rules of the interface
specification in processing order. Stimuli, waits on conditions and automatic
checks are organized as in *Metodologie e problematiche di simulazione*,
section 6.1. The runs are listed below. Each run ends with ``BENCH PASS`` or
reports its errors.

=====================  ===================================================================
Run                    Checks
=====================  ===================================================================
``+test=workload``     power virus (9.1), sustained event rate (``FIGURE event_rate_permille``),
                       valid duty, bank accesses and toggle rates (``FIGURE virus_*``)
``+test=latency``      lone responses, four ports at one edge with the sweep or an
                       indirect access due (``FIGURE commit_latency_cycles``)
``+test=forwarding``   back-to-back operations on one entry and one record at each
                       distance, read-and-clear under back-to-back updates
``+test=one_bank``     all traffic on one bank, no deadlock and no lost write, rate under
                       bank bursts against the floor of 2.4
``+test=exchanges``    reads and writes with responder frames, stamps and aborts from
                       either side, replaced and untracked entries
``+test=saturation``   each record field to saturation, timestamp wrap
``+test=sweep``        out-of-order port timestamps, wrap, quiet periods, a time jump,
                       a first event near 2^31 after reset, entries 16 apart all timed
                       out one pass after they age out
``+test=outliers``     threshold, full queue, drops and back-pressure
``+test=core_reset``   core reset in mid-traffic with full buffers, in each phase of a
                       register access, access in the first cycle the core serves
                       (``FIGURE ready_after_reset_cycles``)
``+test=reg_reset``    register-port reset cutting reads, writes and indirect accesses,
                       each followed by an access in the first cycle after it
``+test=bist``         BIST started under traffic, completed events, cleared tables,
                       kept counters, fail bits of the macros with a stuck cell
``+test=random``       random traffic and register accesses against the model
=====================  ===================================================================

The workload run is the power virus of 9.1. A port's data can change only
with a transfer, at most every second cycle, so half rate is counted per
transferred word. In the 20,000-cycle window every port must be valid in each
cycle, each data bit must change in 250 to 750 of every 1,000 words and all
bits in 450 to 550 on average, and each bank must take within 20% of the mean
of its table. Bank accesses are the reads and writes that the events book
(2.4), counted by the bench from its reference model, because the bench may
not look inside the design. Sweep visits are not counted. The figures below
were measured by ``make sim`` on the depth-6 RTL.

=========================================  ==============================
Figure                                     Value
=========================================  ==============================
valid duty, each port                      1,000 per 1,000 cycles
accesses, exchange banks 0 to 3            8,744, 8,752, 8,752, 8,752
accesses, ITL banks 0 to 3                 2,860, 3,010, 2,966, 2,836
accesses, flow banks 0 to 3                3,012, 2,968, 2,832, 2,852
data bit changes per 1,000 words           462 lowest, 498 mean, 666 highest
data bit changes per 1,000 cycles          101 lowest, 108 mean
=========================================  ==============================

The bist run checks ``BIST_FAIL`` and ``STATUS.bist_fail`` against the
macros that hold a stuck cell. The macro model of ``tb/models`` takes such a
cell from plusargs, and ``make sim-bist-stuck`` runs the bist run once for
each of the twelve macros. The sign-off runs use the kit's model, which has
no stuck cell, so there every fail bit must stay clear.

The unit testbenches in ``tests/unit`` check the bank scheduler, the
register crossing and the macro clock gate alone (``make unit``). The macro
clock gate's bench drives ``chip_enable`` at random duties, in runs and single
cycles, and checks in every cycle that the macro's clock pulses once exactly
when ``chip_enable`` or ``scan_en`` is high, with a full high phase, and that
read data comes back. A copy with the gate's enable tied high must fail it
(``make sim-bad``), because idle read data is masked and no other run would
see the saving lost.

12.2 Protocol models
--------------------

The exchange protocol, the pipeline that reads and writes its tables, and the
register-port handshake are model-checked in Murphi at the smallest size at
which requests collide. ``make model`` runs them outside CI, and ``make
model-faults`` checks that each model catches the rules removed from it. The
models, their sizes, findings and limits are described in ``models.rst``. The
decisions that they fixed in the design are listed below.

* The core's read data register of the crossing has no reset, so that an
  acknowledge still crossing when a core reset hits carries the right data.
* The register side needs both the four-cycle holdoff and the wait for the
  active level after its reset. Either alone lets a request take the
  acknowledge of a cut one.
* A core reset replays no acknowledged request only because the core serves
  nothing during the 256-cycle table clear.
* A stall on a flow bank that a response is only booked in counts as a bank
  conflict for the 13-cycle bound (interface section 4.3).
* The flow window keeps a write for three cycles after it has entered the
  bank's buffer, because a younger read compared before it arrived.

The models leave out the round robin over four ports, the maintenance
operations, the outlier queue, the table clear, BIST, saturation and timestamp
wrap. These are left to the testbench.

12.3 Sign-off
-------------

The project is signed off by the installed ``signoff`` command, configured in
``signoff/exchange_analytics.toml`` with the limits of
``signoff/exchange_analytics.limits.toml``. It runs the testbench on the RTL
and both netlists, coverage and mutants, equivalence checking, clock-domain
crossings, timing in both modes at the slow, typical and fast corners with
extracted parasitics and 5% OCV, port budgets, electrical rules, placement,
routing, the power grid, power and static IR drop, DRC and LVS. ``make
signoff`` rebuilds the block from a clean checkout and runs it. Only SIGNOFF
PASS is signed off, and each miss until then stands in ``signoff/pending``.

CI (``make ci``) runs the lock, design, testbench, coverage and mutant
checks, the unit testbenches, the flow through global placement, equivalence
checking of the placed netlist, the early check of the placed design, the
floorplan check and the netlist scan, BIST and macro clock pulse runs. The four-state, scan, BIST and SLVT checks also
run on a copy with one fault planted (the ``-bad`` targets), and the models on
broken copies (``model-faults``), and each of these runs must fail. The
project's own checks deal with what the command leaves out, and are listed
below.

======================  ============================================================
Make target             Check
======================  ============================================================
``sim``                 the twelve testbench runs on the RTL
``sim-depth``           the workload and one_bank runs at depths 2, 4 and 6, with
                        the rate under bank bursts rising with the depth
``sim-xcheck``          four-state simulation, no control output unknown after reset
``unit``                the unit testbenches, among them the macro clock gate's,
                        which checks that each macro clock pulses in exactly the
                        cycles with ``chip_enable`` high
``gate-scan``           scan shift through each chain of the netlist
``gate-bist``           BIST on the netlist, fault free and with stuck cells
``gate-pulses``         the workload on the netlist, each macro's clock pulses
                        equal to its ``ce_in`` cycles, beside the model's
                        bookings
``slvt-share``          SLVT share of the netlist against the 35% limit
``ci-layout-check``     utilization, keep-outs, pin sides, macro orientation,
                        chains, routing layers and feed points
``ir-maps``             drop maps of both rails at the stated load, against 3%
``ir-windows``          power and drop of a table clear and a BIST window of the
                        netlist, each against 2.4% at its own power (9.1)
``power-breakdown``     clock network and register power by tree stage and group
``model``               the Murphi models
======================  ============================================================

12.4 Results
------------

The sign-off figures come from the release run of release 1.1
(``runs/release_1_1.rst``), whose final layout is byte-identical to that of
whole sign-off 8, and the others from the project's checks on the same
final layout (``runs/power_recovery.rst``). All rest on the typical-only
SRAM timing and power views, so the slack, power and drop figures are
estimates. Release 1.2 is judged by a configuration of its own (13.3), and
its figures are not in this table. The targets and their measured figures
are listed below.

====================================  ==============  ==================================  ====================
Target                                Limit           Measured                            Run
====================================  ==============  ==================================  ====================
sustained event rate                  >= 750 / 1,000  875                                 sign-off ``bench``
commit latency without bank conflict  <= 13 cycles    13, 9 for a lone response           sign-off ``bench``
setup slack, both modes at SS         >= 0            +98.9 ps (``func``)                 sign-off ``slack``
hold slack, both modes at FF          >= 0            +7.3 ps                             sign-off ``slack``
power at the power-virus workload     <= 48.0 mW      38.82 mW                            sign-off ``power``
static IR drop per rail at 1.0 x      <= 2.4%         0.53% VDD, 0.61% VSS at 38.8 mW     sign-off ``ir``
static IR drop at the stated load     <= 3%           0.77% VDD, 0.85% VSS at 48.5 mW     ``make ir-maps``
static IR drop, clear and BIST        <= 2.4%         1.24% at 57.6 mW, 1.88% at 69.3 mW  ``make ir-windows``
SLVT share of cells                   <= 35%          2.85% (1,564 of 54,950)             ``make gate``
scan chain deviation from the mean    <= 10%          0.04%, chains of 2,032 or 2,033     ``make gate``
sign-off verdict                      SIGNOFF PASS    SIGNOFF PASS, 28 checks             whole sign-off
====================================  ==============  ==================================  ====================

13 Release 1.2: First-Response Outliers
=======================================

The telemetry block must tell a target that is slow to answer from a transfer
that is slow to finish. Release 1.1 sends an outlier record only when the
completion latency exceeds ``OUTLIER_THRESHOLD``. Release 1.2 adds a
programmable first-response threshold. The change is made as a functional
ECO on the routed layout of release 1.1, as it would be after the block's
hand-off.

13.1 Function
-------------

The register ``FIRST_RESPONSE_THRESHOLD`` at word address 0x005 and the
outlier rule that uses it are specified in interface sections 5 and 6.2. A
response that updates a flow record produces one record when either
threshold is exceeded, and bit 48 of the record shows whether the first
response was late. The queue depth, the drop rule, the commit order and the
two cycles from the commit edge to ``outlier_valid`` are those of release
1.1.

The first-response delay ``frd`` never exceeds 2^29 - 1, the largest value of
its 29-bit field, and the threshold resets to 0x1FFF_FFFF. A block whose
threshold keeps its reset value therefore behaves in functional mode exactly
as release 1.1 at every port, apart from reads of 0x005, which release 1.1
answers with 0. In scan shift and capture it does not (13.4).

13.2 Logic and pipeline
-----------------------

P6 of ``flow_update`` compares ``p6_request.first_delay`` (29 bits) with the
threshold beside the completion comparison. The outlier flag becomes
``response`` AND the OR of the two comparisons, so P6 gains one OR level.
The first-response flag is carried from P7 to P9 and into the update register
in flops of its own, and P10 puts it into bit 48 of the record. The added
flops are listed below.

=========================================  ====  =================  ==================================
Register                                   Bits  Clock gate         Next state
=========================================  ====  =================  ==================================
``u_reg_file.first_response_threshold``    29    ``u_config_gate``  write data bits 28:0 on a write
                                                                    to 0x005, 0x1FFF_FFFF in reset
``u_update.p7_first_late``                 1     ``u_p7_gate``      first-response comparison of P6
``u_update.p8_first_late``                 1     ``u_p8_gate``      ``p7_first_late``
``u_update.p9_first_late``                 1     ``u_p9_gate``      ``p8_first_late``
``u_update.update_first_late``             1     ``u_update_gate``  ``p9_first_late``
total                                      33
=========================================  ====  =================  ==================================

The flag is kept out of the stage struct. The netlist names each stage
register by its packed bit, and a field added to the struct would rename
every register of ``p7_stage``, ``p8_stage`` and ``p9_stage`` and rebuild
their readers, the update loop among them, on a locked placement.

Each new flop is clocked by the gate that the patched RTL gives it. The
configuration gate opens on every register write and in reset, so a write of
0x005 on an idle block loads the threshold. The P7 gate, which clocks the
registers nearest the comparator, opens only with ``p6_valid`` and would miss
that write. The threshold changes only with a register write, but it gets no
timing exception, because a write can land in any cycle while responses pass
P6.

Three groups of release 1.1 registers change their next-state function, as
listed below. Every other register keeps its name and its function.

=====================================  ====================================================
Register                               Change
=====================================  ====================================================
``u_reg_file.xrdata[28:0]``            the read multiplexer gains address 0x005, whose
                                       bits 31:29 read 0 as before
``u_update.p7_stage[0]``               the outlier flag, now ``response`` AND the OR of
                                       the two comparisons
``u_outlier.stage_record[48]``         ``update_first_late`` in place of a constant 0
=====================================  ====================================================

Synthesis of release 1.1 keeps every register, so the queue's nine bit-48
flops (the stage register, the seven store entries and ``outlier_data[48]``)
already stand in the layout. In the synthesized netlist of release 1.1 only
the stage register has a tied input, and the store entries and the output
register take their bit 48 from it. The ECO therefore reconnects one input
and adds no queue flop.

13.3 ECO method
---------------

The ``rtl/`` and ``tb/`` folders of release 1.1 are frozen and locked, and
make rebuilds the layout of release 1.1 byte for byte. The final DEF of the
release run of release 1.1 has the SHA-256 checksum
``dd2c5c2d8d7178383b1ec29626025dd89e3faf25391d886ce556223482a68922``. The
changes to the RTL, the reference model and the testbench stand as the
patches below, which make applies to a copy under ``build/eco/src``.

===========================  =========  ======================================================
Patch                        Folder     Content
===========================  =========  ======================================================
``eco/rtl.patch``            ``rtl/``   the register, the comparison, the flags and bit 48
                                        (13.2)
``eco/bench.patch``          ``tb/``    the reference model's register and outlier rule, and
                                        the runs of the ECO testbench
``eco/bench_0x005.patch``    ``tb/``    the release testbench with only its expectation for
                                        reads of 0x005 changed
===========================  =========  ======================================================

The patched copy is synthesized with the settings of release 1.1, as the
reference for equivalence. Its netlist is not the list of cells to add,
because the gate names of two syntheses never match, and its difference
from release 1.1 holds whole read-multiplexer cones and a second comparator
while release 1.1's cones would be left driving nothing. The ECO logic is
therefore written at the D pins of the changed registers, as the list
``eco/first_response.eco``, which ``eco/first_response.py`` generates. The
list holds the items below.

* the 0x005 decode, and for each of bits 28:0 the threshold's next state
  (one AOI22 of the write and hold selects) and one AND-OR ahead of
  ``xrdata``
* the 29-bit comparator, whose output is the input of ``p7_first_late``,
  and one AO21 ahead of ``p7_stage[0]``, which adds ``response`` AND the
  first-response comparison to the release 1.1 flag
* the 33 flops of 13.2, and an inverter ahead of each later flag, because
  the scan flop has only an inverted output
* the connection of ``update_first_late`` to the input of
  ``stage_record[48]``, which replaces its tie

The AND-OR ahead of ``xrdata`` is a NOR2 of the complements of the read
select and the threshold bit, followed by an OR2 with the release 1.1 input,
because the threshold flop gives only its complement. The comparator takes
``first_delay > threshold`` as the carry out of ``first_delay + ~threshold``,
in a tree of generate and propagate terms five levels deep. The list holds
244 cells, 33 of them flops.

The stage ``flow/eco_cells.tcl`` applies the list to the routed
database of release 1.1 in the steps below.

=====  ========================================================================
Step   Work
=====  ========================================================================
1      Create the cells by the names of the list and connect them by query of
       their pins and nets.
2      Place them on free sites near their loads, with every start cell locked.
3      Hang each new flop on the nearest copy of the gate that the patched RTL
       gives it, and place it beside that leaf.
4      Stitch each new scan flop into the chain segment that passes nearest.
5      Repair hold and slew on new and changed nets only.
6      Route incrementally and put the fill back.
7      Prove the ECO netlist equal to the patched copy's synthesis, register
       by register. A release 1.1 register whose next state changed beyond
       the list fails it, and the ECO layout then gets no GDS.
=====  ========================================================================

The start cells are locked during both legalizations, so that only new
cells move. The stage reports the cells that it moved, resized, removed and
added, and the nets that it routed again. Before step 1 it compares every
cell of the database with the table of release 1.1's final DEF, taken only
at that DEF's release checksum, and stops if a start cell moved or went
away, or if the database holds a cell that the table lacks. A start cell of
another size passes that check and stops the stage at its end, before the
layout is written, where every start cell's size and place are compared
again (``make eco-stop-bad`` shows both stops).

The ECO has its own sign-off configuration,
``signoff/exchange_analytics_eco.toml``, with the same locked limits and bump
points as the block. Its design is the patched copy, and its ``[frozen]``
table holds the ECO layout to the start listed below.

=========  ===================================================================
Item       Setting
=========  ===================================================================
start      final DEF of release 1.1, which is what sign-off reads
kept       placement, pins, pin order, outline and clock tree
excepted   the added flops, which are new clock tree sinks, and the tie cell
           that the ECO removes, each with its reason
goals      no start cell moved, no start cell removed but the listed tie, and
           at most twice as many cells added as ``eco/first_response.eco``
           holds, hold buffers included
=========  ===================================================================

The make targets of the release are listed below.

=========================  ================================================================
Make target                Work
=========================  ================================================================
``eco-patch``              applies the patches of ``eco/`` to the copies in ``build/eco``
``eco-list-check``         the ECO list must equal its generator's output
``eco-synth``              synthesizes the patched copy with the settings of release 1.1
``eco-layout``             runs ``flow/eco_cells.tcl`` on the routed database of
                           release 1.1, then ``eco-eq``, then the GDS
``eco-eq``                 sign-off's equivalence of the ECO netlist with the patched
                           copy's synthesis
``eco-base-check``         release 1.1's final DEF must keep its checksum
``eco-stop-bad``           the stage on three bad starts (a start cell moved by a site,
                           resized or renamed), each of which must stop it
``eco-signoff``            sign-off of ``signoff/exchange_analytics_eco.toml`` and the
                           project's own checks on the ECO layout
``eco-sim``                the ECO testbench on the patched RTL (15 runs)
``eco-sim-release``        the release testbench, with the 0x005 expectation patched, on
                           the patched RTL (12 runs)
``eco-bench-base``         the ECO testbench's ``first_*`` runs on the RTL of release
                           1.1, which must fail
``eco-sim-bad``            the ECO testbench on four broken copies of the patched RTL,
                           each of which must fail
``eco-gate``               scan shift, BIST with a stuck cell in each macro, macro clock
                           pulses with the release testbench, and the SLVT share on the
                           ECO netlist
``eco-bench-gate``         the ECO testbench's ``first_*`` runs and the release
                           testbench's ``latency`` and ``exchanges`` runs on the ECO
                           netlist (``eco-bench-gate-base``: on release 1.1's netlist,
                           which must fail)
``eco-xcheck``             the four-state reset run on the ECO netlist
                           (``eco-xcheck-bad``: a copy with a reset cut, which must fail)
``eco-census``             clock census of the ECO layout
``eco-ir-maps``            drop maps at the stated load
``eco-ir-windows``         power and drop of the clear and BIST windows
``eco-paths``              worst paths and SRAM pin tables
``eco-map``                picture of the ECO cells over the layout
``eco-ci``                 the ECO configuration's lock, design and bench checks
=========================  ================================================================

Sign-off holds a testbench to twelve runs. The ECO configuration therefore
lists the release runs with ``+test=outliers +first_response``, in which
the three ``first_*`` runs follow the outlier run, each after a core reset.
The project's own targets run the ``first_*`` runs on their own.

13.4 Scan
---------

The kit's scan flop (SDFH) has only an inverted output, and each flop feeds
the next from it. A chain with an odd number of flops delivers the complement
of the bits shifted in, so a chain that gains an odd number of flops changes
its polarity as well as its length. A test program of release 1.1 would read
such a chain late and inverted, and must be regenerated from the chains of
release 1.2. The integration notes give each chain's length and inversion
after the ECO, and ``make eco-gate`` runs the scan shift simulation on the
ECO netlist.

The chains stay balanced wherever the flops are stitched. The 16,290 flops
give a mean of 2,036.25 per chain. The nearest segments put 28 new flops in
chain 3, which now holds 2,060 flops, 1.2% above the mean, against the 10%
that the specification allows. Chain 4 gained one flop and now inverts.

13.5 Limits
-----------

The claim of 13.1, that release 1.2 with the threshold at its reset value
behaves as release 1.1, holds in functional mode only. The chain lengths and
inversions differ (13.4).

The layouts of releases 1.0 to 1.2 carry no spare cells. The ECO places new
cells on free sites and redraws the fill, so it changes base layers, and a
fix of this kind after masks would need new base-layer masks too. Release
1.3 adds spare cells for such fixes (section 14).

Equivalence proves the ECO netlist against the patched RTL, not against the
interface. The ECO testbench checks the patched RTL and the ECO netlist
against the reference model, and it must fail on the RTL of release 1.1
(``make eco-bench-base``), which shows that its runs see the change. The
added cells and wires change the parasitics of the nets around them, so the
timing, power and drop figures of 12.4 are those of release 1.1 and are not
carried over to release 1.2. The ECO configuration measures them again,
and ``runs/eco_first_response.rst`` gives them beside release 1.1's (setup
+98.6 ps, hold +7.2 ps, 38.83 mW in the release run of version 1.2).

14 Release 1.3: Spare Cells
===========================

The ECO of release 1.2 placed new cells, so it changed the base layers and
could not have been made after masks. Release 1.3 places islands of spare
cells in the free sites of release 1.2's layout, so that a later fix can be
made in the metal and via layers alone. Function, ports, pins, outline,
scan chains and the place and size of every cell of release 1.2 stay as
they are.

14.1 Islands
------------

Each island holds a 17-cell module of RVT cells (two ``SDFHx1``, one
``ICGx1``, two each of ``NAND2xp5``, ``NOR2xp33``, ``AOI22xp5``,
``XNOR2xp5`` and ``INVx1``, and one each of ``OAI21xp5``, ``AO21x1``,
``BUFx2`` and ``HB1xp67``), with a ``TIELOx1`` and a ``TIEHIx1`` of its own.
The module holds the cells that the ECO of release 1.2 used, and the delay
and drive cells that a fix needs for its own hold and slew repair, since it
can add no cell. Two ``AOI22xp5`` and two ``XNOR2xp5`` an island serve a
multi-bit register and compare.

Standard cells stand only in the centre, the twelve bank channels and the
east end. A fix is most likely in the centre (the update stage, the outlier
queue and the register file), so the centre gets four rows of six islands,
at a quarter-height pitch and a column pitch of one sixth of its width
(34.8 um). One more island stands at the median place of the registers of
each of P6, P9, the outlier queue and the register file. Each bank channel
gets two islands, at a quarter and three quarters of the core height on the
macros' pin side, and the east end two. That makes 54 islands, 918 spares
and 108 ties, and puts every placed standard cell within 30 um (along x
plus along y) of an island. Each island is placed as a compact group on the
free sites nearest its point.

Every input of a spare other than a clock pin is tied low by its island's
``TIELOx1``, and every output is open. The flops and the clock gate hang on
the nearest leaf net of the ``clk`` tree whose registers keep 15 ps of hold
at FF with the added load, because the timing checks report a register clock
pin that no clock reaches. The integration notes (section 14) give the
table, the map, the slack limit of a fix and its steps.

14.2 Method
-----------

The stage (``flow/spares.tcl``) runs on release 1.2's routed database,
which make rebuilds after release 1.1's layout and the ECO. Both final
DEFs must keep their release checksums (``eco/release_1_1.sha256``,
``spares/release_1_2.sha256``). The stage checks every cell against the
table of release 1.2's final DEF and stops if a start cell moved, changed
size or went away. It removes the fill, creates the spares by name at their
island points, legalizes them with every start cell locked, connects the
ties and clock pins by query, routes only the tie nets and the leaves that
took clock pins, and puts the fill back.

The spare layout has its own sign-off configuration
(``signoff/exchange_analytics_spares.toml``) with the locked limits and
bumps, release 1.2's patched copy as its design and its synthesis as
``files.synth``. Its ``[frozen]`` table starts from release 1.2's final
DEF and keeps placement, netlist, pins, pin order, outline and clock tree,
with ``spare_*`` excepted. Its goals allow no cell moved, removed or
resized and at most 1,026 cells added. The project's targets for the spare
layout are listed below.

=========================  ================================================================
Target                     Content
=========================  ================================================================
``spare-layout``           the spare stage and the GDS merge
``spare-base-check``       release 1.1's and 1.2's final DEFs must keep their checksums
``spare-signoff``          sign-off of the spare configuration and the targets below, from
                           ``spare-census`` to ``spare-hold-map``
``spare-census``           spares by island and kind, ties, open outputs, clock leaves and
                           the largest distance from a cell to an island
                           (``spare-census-bad``: an open input and a connected output,
                           each of which must fail)
``spare-gate``             scan shift against release 1.2's chains, BIST with a stuck cell
                           in each macro, macro clock pulses and the SLVT share on the
                           spare netlist (``spare-gate-bad``: a spare flop stitched into
                           a chain, which must change that chain alone)
``spare-bench-gate``       the ECO testbench's ``first_*`` runs and the release
                           testbench's ``latency`` and ``exchanges`` runs on the spare
                           netlist (``spare-bench-gate-bad``: a flag flop's input moved
                           onto a tie net, which must fail)
``spare-xcheck``           the four-state reset run on the spare netlist
                           (``spare-xcheck-bad``: a copy with a reset cut, which must fail)
``spare-ir-maps``          drop maps at the stated load
``spare-clock-census``     clock census of the spare layout
``spare-hold-map``         picture of the hold buffers
``spare-stop-bad``         the stage on three bad starts (a start cell moved by a site,
                           resized or renamed), each of which must stop it
``spare-reach``            the setup slack below which a path cannot take a spare
``spare-ir-windows``       power and drop of the clear and BIST windows
``spare-paths``            worst paths and SRAM pin tables
``spare-map``              picture of the islands over the layout
``spare-ci``               the spare configuration's lock and design checks
=========================  ================================================================

14.3 Limits
-----------

The spares are never driven in simulation, and no trial metal-only fix has
been made, so the first real fix is the first use of the stock. A spare gate
costs a path its detour and its own delay, and a path with less setup slack
than the limit of the integration notes (14.4) cannot take one. The added
cells and clock loads change the parasitics and clock arrivals around them,
so the spare configuration measures timing, clock, power and drop again,
and ``runs/spare_cells.rst`` gives them beside release 1.2's.

15 Release 1.4: Outlier Direction Enables
=========================================

Release 1.4 adds the register ``OUTLIER_ENABLE`` (0x006, reset 0x3), whose
bit 0 enables read outliers and bit 1 write outliers (interface 5 and 6.2).
A host that studies one direction can then keep the eight-record queue for
it during bursts. The change is made in the metal and via layers of release
1.3's layout alone, as a fix after masks would be made: every cell, spare or
not, keeps its name, place and size, the fill stays, and only wiring
changes. It is the first use of the spare stock and of the steps of
integration notes 14.7.

15.1 Function and RTL
---------------------

The reset value enables both directions, and 0x006 read 0 and ignored
writes up to release 1.3, so host software written for release 1.3 sees no
change, and a stray write of ones drops nothing. A bit of ``CONTROL`` would
not serve, because every ``CONTROL`` write of release 1.3 software would
clear an enable held there.

The RTL change is ``fix/rtl.patch``, applied after ``eco/rtl.patch`` to a
copy of ``rtl/``. Its synthesis is the reference that the fixed netlist is
proved equal to.

==================  ==========================================================
Unit                Change
==================  ==========================================================
``reg_file``        two flops on the configuration gate (``config_clk``),
                    reset 1, loaded from ``access_wdata[1:0]`` by a write to
                    0x006 and read back there
``outlier_queue``   ``stage_valid`` takes ``record_push & (record[53] ?
                    enable[1] : enable[0])``; ``stage_record`` and its gate
                    are unchanged
top                 the two enable bits from ``reg_file`` to ``outlier_queue``
==================  ==========================================================

No other register changes its name or next state, and ``xrdata[1:0]`` gains
only the 0x006 term. A record held in ``stage_record`` with ``stage_valid``
low is never moved, so a disabled response leaves the queue, its drop count
and ``OUTLIER_DROPS`` as if it had not been over a threshold.

15.2 Fix list
-------------

``flow/fix_list.py`` derives the fix list (``fix/outlier_enable.fix``) from
release 1.3's netlist and layout before any edit. Every existing net that
it takes is shown to carry its function by evaluating its cone exhaustively
over the flops and ports that it depends on. Synthesis left a net for
``access_addr[11:4] != 0`` and one for ``access_addr[3:0] != 6``, so the
decode of 0x006 is one ``NOR2``. The write data, ``access_write`` and the
direction are taken as flop complements, and ``rst`` from the nearest
buffer of the reset tree. Each flop stores its enable in true polarity, so
reset to 1 costs nothing: its D is an ``AOI22`` of the write select with the
write data's complement and of the hold select with its own ``QN``, both
selects low in reset. The cells come from the islands ``regfile`` and
``c35`` for the register, and ``outlier`` for the queue's gate.

=======================  ==========  =============================================
Function                 Cells       Spares
=======================  ==========  =============================================
decode of 0x006          NOR2, INV   ``regfile`` ``nor0``, ``c35`` ``inv0``
write and hold selects   2 NOR2      ``c35`` ``nor0``, ``nor1``
next state               2 AOI22     ``regfile`` ``aoi0``, ``aoi1``
enables                  2 SDFHx1    ``regfile`` ``sdf0``, ``c35`` ``sdf1``
read select and terms    NAND2,      ``regfile`` ``nand0``, ``nor1``, ``c35``
                         2 NOR2      ``aoi0`` (an AOI22 with its input pairs
                                     joined)
read data OR             2 AO21      ``c35`` ``ao``, ``regfile`` ``ao``
enables to the queue     2 BUFx2     ``regfile`` ``buf``, ``c25`` ``buf``
direction select         AOI22       ``outlier`` ``aoi0``
stage_valid AND          AO21        ``outlier`` ``ao`` (B left on the tie)
=======================  ==========  =============================================

The enables reach the outlier queue, about 50 um from their flops, through
a buffer each, since the flops' own outputs broke the 0.32 ns slew limit
on that run. ``access_wdata[1]``'s complement comes from a buffered copy
10.7 um from the islands, since the branch to the flop's own output net
started 70.8 um away and sign-off's extraction did not join it. The list
leaves out three spares, each for a fault that the router showed
(``fix/avoid.txt``): ``c35`` ``aoi1`` as a NOR2, whose joined pairs needed
the one free M2 track between other nets' wires, ``c35`` ``sdf0``, whose D
and SI branches met within the end-of-line keep-out on M2 beside the tie
net's kept M3, and ``c35`` ``buf``, whose input had no access point.

That makes 17 cells and 66 pin edits on 37 nets, 20 of them existing. Sign-off's
``equiv`` and ``rtl`` checks prove the edited netlist against the release 1.4
synthesis and RTL.

15.3 Scan
---------

The two flops hang on the configuration gate's leaf ``clknet_leaf_2__17809_``
and are stitched one after the other into the chain link between
``first_response_threshold[28]`` and ``outlier_threshold[23]``, both on that
leaf, with ``SE`` on that link's ``scan_en`` net. Chain 4 then grows by two
to 2,035 flops and keeps its polarity, so no link between leaves is added.

15.4 Method
-----------

The fix is a stage in three steps on release 1.3's routed database, which
make builds after the base, the ECO and the spares. All three final DEFs
must keep their release checksums (``eco/release_1_1.sha256``,
``spares/release_1_2.sha256``, ``fix/release_1_3.sha256``), and the stage's
start table holds every cell of release 1.3, fill included.

1. ``flow/fix.tcl`` checks the database against the start table, makes the
   pin edits of the list by name, checks again and writes the edited DEF and
   netlist. The wiring is still release 1.3's.
2. ``flow/fix_route.py`` cuts, on every net that a pin leaves, only the V1
   to V3 stack and the M2 stub that served that pin. A scratch DEF then holds
   every other wire as special wiring, each touched net's kept wiring under
   its own name, with a pin on that wiring at the point nearest the new pins.
   The router (``flow/fix_route.tcl``) routes the branches on M2 to M4 alone,
   and the new wiring is spliced into the touched nets. The splice stops on
   any change outside the touched nets or outside M2 to M4 and V1 to V3, and
   on a touched net left open. The router's check of the changed areas
   (``flow/fix_drc.tcl``) on the fixed layout and on release 1.3 follows, and
   a routed net with a marker that the release lacks is routed again alone,
   once.
3. ``flow/fix_final.tcl`` reads the fixed DEF, checks that every net keeps
   the pins that the edits gave it and that no cell was added, removed,
   moved or resized, extracts, and writes the database, the netlists, the
   timing of every touched net before and after, and the clock paths of the
   two flops at SS and FF.

The fixed layout has its own sign-off configuration
(``signoff/exchange_analytics_fix.toml``) with the locked limits and bumps,
the release 1.4 copy as its design and its synthesis as ``files.synth``. Its
``[frozen]`` table starts from release 1.3's final DEF, keeps the base
layers, pins, pin order and outline, and holds the layers M1, M5 to M9 and V4
to V8. Its goals allow no cell added, removed, moved or resized, and at most
37 nets rerouted, the nets that the fix list touches. The check counts a
``VIA12`` as a change of M1, since its bottom pad is drawn there, so the 35
nets whose ``VIA12`` pads changed are excepted by name, and M1 is held for
every other net. ``make fix-masks`` shows the merged M1 of both GDS files
equal. The project's targets
for the fix are listed below.

=========================  ================================================================
Target                     Content
=========================  ================================================================
``fix-layout``             the fix stage and the GDS merge
``fix-base-check``         release 1.1's, 1.2's and 1.3's final DEFs must keep their
                           checksums
``fix-signoff``            sign-off of the fix configuration and the targets below, from
                           ``fix-list-check`` to ``fix-hold-map``
``fix-list-check``         the committed fix list equals its generator's output
``fix-census``             used spares by island with their nets against the list, every
                           other spare tied with open outputs (``fix-census-bad``: four
                           damaged layouts, each of which must fail)
``fix-masks``              layer-by-layer comparison of release 1.3's and the fixed GDS,
                           merged geometry deciding a mask (``mask-diff-bad``: release 1.2
                           against 1.3, and a box on M5 or M1, each of which must fail)
``fix-gate``               scan shift against release 1.3's chains with the renewed chain
                           table, BIST with a stuck cell in each macro, macro clock pulses
                           and the SLVT share on the fixed netlist (``fix-gate-bad``: an
                           enable flop left out of its chain, which must fail)
``fix-bench-gate``         the release testbench's ``latency`` and ``exchanges`` runs, the
                           ECO testbench's ``first_*`` runs and the enable runs on the
                           fixed netlist (``fix-bench-gate-base``: the enable runs on
                           release 1.3's netlist, which must fail)
``fix-xcheck``             the four-state reset run and the enable flops' reset value on the
                           fixed netlist (``fix-xcheck-bad``: an enable flop that never
                           resets, which must fail)
``fix-ir-maps``            drop maps at the stated load
``fix-clock-census``       clock census of the fixed layout
``fix-hold-map``           picture of the hold buffers
``fix-stop-bad``           a cell changed ahead of each of the stage's two checks, before and
                           after routing, each of which must stop it
``fix-sim``                the fix testbench on the release 1.4 RTL, with ``fix-sim-release``,
                           ``fix-bench-base`` (the enable runs on release 1.2's RTL, which
                           must fail) and ``fix-sim-bad`` (six broken copies)
``fix-ir-windows``         power and drop of the clear and BIST windows
``fix-ci``                 the fix configuration's lock and design checks
=========================  ================================================================

15.5 Verification
-----------------

``fix/bench.patch`` adds the enable to the reference model and three cases
to the testbench, each with a ``+test=`` name of its own. Sign-off holds a
bench to twelve runs, so the fix configuration runs them behind the outlier
run, each after a core reset (``+test=outliers +first_response
+outlier_enable``).

==========================  ====================================================
Run                         Content
==========================  ====================================================
``outlier_enable``          reset value, each bit cleared alone and both, writes
                            of ones and patterns read back as bits 1:0, 0x006
                            out of the unlisted addresses, drops on a full queue
                            with one direction disabled
``outlier_enable_traffic``  nine enable writes in mid-traffic on four ports, each
                            record of a changed direction judged at the edge at
                            which the queue sampled its enable, every response
                            after the acknowledge filtered with the new value
``outlier_enable_reset``    core resets with the enables cleared and in each of
                            11 phases of an enable write, and register-port
                            resets that keep the value
==========================  ====================================================

The three runs fail on release 1.2's RTL and on release 1.3's netlist, and
pass on the release 1.4 RTL and the fixed netlist.

Around each enable write of the mid-traffic case two ports send a run of 64
responses, so that a record forms in almost every cycle. The register side
is idle, so it launches the write at the first ``reg_clk`` edge after
``reg_req`` rises. The core performs the write 3 core edges after the first
core edge at or after that launch, or 4 when the first synchronizer stage
resolves late, and the ports cannot tell the two apart. The queue samples a
record's enable 10 edges after its response was accepted, or later by a
stall at issue. A record sampled before the earlier perform edge must
follow the old value, and one sampled after the later edge the new value.
A record sampled between them may follow either. The run fails unless at
least 20 records of a changed direction are sampled within 10 edges after
a perform edge and at least one at the first edge after it.

``make fix-sim-bad`` runs six broken copies of the release 1.4 RTL, each
of which must fail with its own error. They swap the directions, invert the
read enable, cut the read-back, reset the enables to 0, count disabled
records as drops, and delay the enables by 10 core cycles
(``fix_enable_late``).

15.6 Limits
-----------

Two flop clock pins now hang on a leaf of the configuration gate through
branches on M2 to M4, below the clock rule's layers, so their clock paths
are timed at SS and FF and the clock census is made again. The fix leaves
the register file's islands with the spares listed in integration notes 15.

A record sampled between the two perform edges may follow either value, so
an enable that reaches the queue one core cycle after the acknowledge edge
still passes the mid-traffic case (``bench-enable-window`` in
``signoff/pending``). An enable two cycles late is caught only through the
records sampled at the first edge after the later perform edge, of which
the run requires one. One 10 cycles late fails (``fix_enable_late``).

16 Release 1.5: The 1 GHz Grade
===============================

Release 1.5 adds a second grade of the block, timed with ``clk`` at 1 GHz,
for a switch whose port-group logic runs on a 1 GHz core clock. Its
function is that of release 1.4, and it keeps the outline, pins, pin order,
macro places, power grid and bumps of the 873 MHz grade, so the same place
in the port-group stripe takes either grade. The 873 MHz layout does not
meet a 1.0 ns period, so the grade is a new synthesis and layout of the
RTL. It is the level ``exchange_analytics_1g``, with its own design file
(``g1/design.json``), constraints (``constraints/func_1g.sdc``,
``constraints/shift_1g.sdc``), sign-off configuration
(``signoff/exchange_analytics_1g.toml``) and locked limits
(``signoff/exchange_analytics_1g.limits.toml``). Make builds it in
``build/g1`` by the rules of ``g1/grade.mk``. The releases of the 873 MHz
grade are unchanged and rebuild as before.

16.1 Clocks and port budgets
----------------------------

The clocks of both grades are listed below. Setup and hold uncertainty
(35 and 8 ps), the 5% on-chip variation and the 10% derate on the SRAM's
typical-only view are those of 10.1 in both grades.

============================================  ==============  ==============
Clock or bound                                873 MHz grade   1 GHz grade
============================================  ==============  ==============
``clk`` in ``func``                           1.145 ns        1.000 ns
``reg_clk`` in ``func``                       4.0 ns          4.0 ns
both clocks in ``shift``                      10 ns           10 ns
crossings and asynchronous inputs, at most    1.145 ns        1.000 ns
============================================  ==============  ==============

Each port budget keeps its share of the core period: 40% for the event
streams and the other core ports, 50% for the outlier stream, which crosses
a channel to the telemetry block, and 2.0 ns of the 4.0 ns register period.
The budgets of both grades are listed below in ps, with the inside budget
worked out as in 10.2. Drivers and loads are unchanged (a ``BUFx2`` driver,
4 fF, and 10 fF on the outlier stream).

=================================  =====  ===========  ==========  =========  ========
Ports                              Share  873 MHz out  873 MHz in  1 GHz out  1 GHz in
=================================  =====  ===========  ==========  =========  ========
event inputs, ``eventN_ready``,    40%    460          650         400        565
``scan_in``, ``scan_out[6:0]``
outlier stream, ``outlier_ready``  50%    575          535         500        465
register port                      50%    2,000        1,965       2,000      1,965
``scan_out[7]`` on ``reg_clk``     40%    460          3,505       400        3,565
all ports in ``shift``             30%    3,000        6,965       3,000      6,965
=================================  =====  ===========  ==========  =========  ========

The share of ``scan_out[7]`` is that of the core period, and the share in
``shift`` that of the 10 ns shift period. The crossings and the reset pins
are bounded by one core period with ``-ignore_clock_latency`` and no hold
check, as in 6.3, so each held word still has a full core period of
margin.

16.2 Engine time
----------------

The engine time advances by ``TIME_STEP``/1,024 ns in each cycle without a
load (4.2). The grade's RTL patch ``g1/rtl.patch``, applied after those of
releases 1.2 and 1.4 to a copy of ``rtl/``, sets ``TIME_STEP`` to 1,024 and
changes nothing else. The steps are listed below.

=================================  =========  ==============  ================
Grade                              Period     Step per cycle  Engine time
=================================  =========  ==============  ================
873 MHz                            1.145 ns   1,172/1,024 ns  0.08% slow (4.2)
1 GHz                              1.000 ns   1,024/1,024 ns  exact
1 GHz with release 1.4's step      1.000 ns   1,172/1,024 ns  14.45% fast
=================================  =========  ==============  ================

With release 1.4's step the sweep would close an exchange after 87% of
``SWEEP_TIMEOUT``. A sweep pass takes 8,192 cycles (8.2 us) under full load
and 1,024 cycles (1.0 us) with idle ports. The pipeline is unchanged, so
the commit latency stays at most 13 cycles, which is 13 ns at 1 GHz, and
the event rate per 1,000 cycles is that of release 1.4.

16.3 Grade setting
------------------

The core period of the 873 MHz grade is also set outside the RTL and the
constraints, in the simulator's period, the netlist benches, the reset-state
bench and the macro power of the drop runs. Every such figure of the grade
comes from four values of ``g1/grade.mk``, listed below.

======================  ======  ==================================================
Setting                 Value   Used by
======================  ======  ==================================================
``G1_PERIOD_NS``        1.0 ns  the simulator period of the grade's make runs, the
                                expected period of the netlist BIST and window
                                benches (``+period_ns``, ``+expected_period_ns``),
                                the core clock of the grade's copy of the
                                reset-state bench
``G1_REG_PERIOD_NS``    4.0 ns  the ``reg_clk`` of that copy
``G1_MACRO_MW``         2.3 mW  macro power added in the clear and BIST window drop
                                runs, one access per cycle at 1 GHz (estimate)
``G1_STATED_MACRO_MW``  2.9 mW  macro power added in the stated-load drop maps
======================  ======  ==================================================

Sign-off drives the bench with ``+period_ns`` from the first clock of the
design file, and its power check wants the workload at the period of the
functional SDC. The design file, the SDC and the limits therefore carry the
same figures, and ``make g1-setting`` compares each of them with the
setting: the clocks of ``g1/design.json``, the clocks and every
``set_max_delay`` of both SDCs, and the clocks, the crossing bound and the
macro power of the locked limits. A figure that differs or a line that it
cannot parse fails the check. ``make g1-setting-bad`` gives it copies with
one 873 MHz figure each, and the files themselves against an 873 MHz
setting, and each must be refused.

``make g1-period-search`` searches the grade's sources, benches,
constraints, design file and limits, and the logs, commands, reports and
constraints of its checks and of its sign-off run, for the figures of the
873 MHz period: 1.145 (ns), 1145 (ps), 1172 (the time step), 873 (MHz) and
0.5725 (the reset-state bench's half period). A hit is allowed only on a
line that names the 873 MHz grade. ``make g1-period-search-bad`` plants
1.145 in a copy of the design file, which must be the only hit, beside a
copy of the constraints with a line that names the 873 MHz grade, which
must be allowed.

16.4 Layout
-----------

The release 1.4 copy with the grade's step is synthesized at 1.0 ns by the
same script and cell choice as the 873 MHz grade, which offers LVT and SLVT
cells. The netlist holds 42,609 instances (42,597 standard cells
and the 12 macros), among them 16,284 registers. ``OUTLIER_ENABLE`` is
synthesized with the rest of the register file here, so the grade uses no
spare.

The layout stages of the 873 MHz grade run on that netlist with the grade's
constraints, and keep release 1.1's floorplan, macro places, keep-outs,
pin placement and power grid. Sign-off's ``[frozen]`` check holds ports,
pins, pin order and outline to release 1.4's fixed DEF. Release 1.3's spare
stage then places the same 54 islands by the same rules near the same
units, 918 spares and 108 ties, and its output is the grade's final layout.
Two settings of the layout differ from the 873 MHz grade, as listed below.

==========================  ==========================================================
Setting                     Change and reason
==========================  ==========================================================
hold repair                 ``HB1xp67`` is left out of the hold cells
(``g1/settings.tcl``)       (``GRADE_SETTINGS``). With it, repair placed 1,390 hold
                            cells, 1,111 of them ``HB1xp67`` and mostly two in a row
                            on input port paths, and with the 111 port input buffers
                            sized to delay cells 1,501 in all, over the 1,421
                            allowed. Without it, 1,174 and 112, 1,286 in all.
port register clocks        A group of more than eight early port-register clock
(``flow/eco.tcl``)          pins gets a ``BUFx4`` ahead of it, not a ``BUFx2``. At
                            1 GHz the early limit is 25 ps, and a ``BUFx2`` on about
                            25 pins gave 72 ps of clock slew at TT against 60 ps.
                            The layouts of releases 1.1 to 1.4 hold no such group
                            and rebuild unchanged.
==========================  ==========================================================

Each capture register of the 873 MHz grade's worst paths is clocked 51 to
80 ps early behind its clock gate. At 1.0 ns, with that skew, 35 ps of
uncertainty and 14.4 ps of setup, a path has 847 ps after its launch for
logic, buffers and wire. ``make g1-budget`` reports the worst path of each
endpoint group at placement, with ideal clocks, against that budget. Its
report on the grade's placement (``build/g1/pnr/reports/budget_5_placed.rpt``)
is given below, times in ps.

======================  =========  =======  =====  ==========================================
Group                   Endpoints  Arrival  Slack  Worst endpoint
======================  =========  =======  =====  ==========================================
flow record update      888        888.2    35.0   ``u_update.p7_stage[0]``
exchange decide         1,372      847.0    78.7   ``u_decide.inc_timeouts``
event ingress           520        795.9    129.2  ``u_ingress0.head_operation[10]``
SRAM clock gates        12         677.9    229.8  ``u_xch_bank0`` gate enable
all registers           50,509     884.0    20.9   scan input of an ITL bank 2 entry
======================  =========  =======  =====  ==========================================

The worst path of the flow record group starts at
``u_decide.p6_request[32]`` and passes a 16-stage ``OA332`` comparator
chain. It arrives 41 ps after the budget, so it closes only with a capture
clock that is not early. The SRAM clock gates' enables keep 229.8 ps,
where their 183 ps at 873 MHz (8) less the 145 ps shorter period would
leave about 39 ps. On the final layout the worst setup paths at
SS run from the event data inputs, with their 400 ps outside budget,
through two full adders into ``u_ingress*.head_operation``.

16.5 Testbench
--------------

``g1/bench.patch`` adapts the testbench copy of release 1.4 to the grade.
The bench counts 1,024/1,024 ns of engine time a cycle, its core period is
1.0 ns unless ``+period_ns`` sets it, and ``reg_clk`` runs at 4.004 ns
unless ``+reg_period_ns`` sets it. The latency run, whose figure is a
sign-off goal, keeps 4.0 ns (``+reg_period_ns=4.0`` in the design file).

``reg_clk`` starts 1.37 ns after the core clock. At 1.145 and 4.0 ns its
edges move 0.565 ns a cycle across the core period. At 1.0 and 4.0 ns every
``reg_clk`` edge lands 0.130 ns before a core edge, so each reset and
register access would meet one alignment. At 4.004 ns the offset moves 4 ps
a cycle and crosses the core period in 250 ``reg_clk`` cycles (1.0 us).
The reset runs print the offsets that their cases reached, from the last
``reg_clk`` edge to the next core edge. Those of ``make g1-sim`` are listed
below.

==========================================  ==========  =====  =======  =============
Case                                        Run         Cases  Tenths   Offsets (ns)
==========================================  ==========  =====  =======  =============
core reset alone                            core_reset  39     10       0.008 to 0.992
first access after a core reset             core_reset  39     10       0.036 to 0.988
register-port reset alone                   reg_reset   49     10       0.004 to 0.960
first access after a register-port reset    reg_reset   49     10       0.000 to 0.984
==========================================  ==========  =====  =======  =============

The bist run counts the BIST run's length from two ``reg_clk`` periods
before the host sees the acknowledge, because the core raised its
acknowledge and started BIST at least that long before. The register-port
model admits 2 to 5 core ticks per ``reg_clk`` tick, as free-running 1 GHz
and 250 MHz sources give when they drift. ``make model`` passes on it
with 788,741 states.

16.6 Targets
------------

The grade is signed off by its own configuration, and ``make g1-signoff``
follows the sign-off run with the grade's own checks. ``make signoff``
runs it after the four 873 MHz configurations. The targets of the grade and
their checks are listed below. The measured figures are kept with the
grade's sign-off runs.

====================================  ==============  ==================================
Target                                Limit           Check
====================================  ==============  ==================================
sustained event rate                  >= 750 / 1,000  sign-off ``bench`` and ``goals``
commit latency without bank conflict  <= 13 cycles    sign-off ``bench`` and ``goals``
setup slack, both modes at SS         >= 0            sign-off ``slack``
hold slack, both modes at FF          >= 0            sign-off ``slack``
port skew at port registers           <= 50 ps        sign-off ``clocks``
``clk`` spread, registers and SRAMs   < 150 ps at SS  ``make g1-clock-census``, read
hold cells                            <= 1,421        clock census and netlist, read
power at the power-virus workload     <= 48.0 mW      sign-off ``power`` and ``goals``
static IR drop per rail at 1.0 x      <= 2.4%         sign-off ``ir``
static IR drop at the stated load     <= 3%           ``make g1-ir-maps``
static IR drop, clear and BIST        <= 2.4%         ``make g1-ir-windows``
SLVT share of cells                   <= 35%          ``make g1-gate``
scan chain deviation from the mean    <= 10%          ``make g1-layout-check``
die area                              <= 50,020 um2   sign-off ``goals``
ports, pins, pin order, outline       release 1.4's   sign-off ``frozen``
every cell within 30 um of an island  30 um           ``make g1-spare-census``
sign-off verdict                      SIGNOFF PASS    grade sign-off with a record
====================================  ==============  ==================================

The project's targets for the grade are listed below.

=========================  ================================================================
Target                     Content
=========================  ================================================================
``g1-layout``              synthesis and the layout stages on the grade's files
``g1-spares``              the spare stage on the grade's layout and the GDS merge
``g1-base-check``          the four 873 MHz final DEFs must keep their checksums
``g1-signoff``             sign-off of the grade and the targets below, from
                           ``g1-setting`` to ``g1-period-search``
``g1-setting``             the design file, SDC and limits against the grade setting
                           (``g1-setting-bad``: copies with one 873 MHz figure)
``g1-layout-check``        floorplan and scan checks of the placed grade
``g1-gate``                scan shift against the chains before the spares, BIST with a
                           stuck cell in each macro, macro clock pulses and the SLVT
                           share on the final netlist at 1.0 ns (``g1-gate-bad``)
``g1-xcheck``              the four-state reset run on the final netlist with the
                           grade's copy of the reset-state bench (``g1-xcheck-bad``)
``g1-spare-census``        spares by island and kind, ties, open outputs, clock leaves
                           and the 30 um reach (``g1-spare-census-bad``)
``g1-clock-census``        clock arrivals and hold cells at SS and FF, with the grade's
                           own extraction (``g1-clock-census-bad``: release 1.4's)
``g1-hold-map``            picture of the hold buffers
``g1-ir-maps``             drop maps at the stated load, refused unless sign-off ran the
                           workload at 1.0 ns (``g1-ir-maps-bad``: release 1.4's power)
``g1-ir-windows``          power and drop of the clear and BIST windows, with the period
                           that each ran at in the log (``g1-ir-windows-bad``, with a
                           window that expects 1.145 ns)
``g1-spare-reach``         the slack limit of a spare fix on the grade's layout
``g1-bench-base``          the sweep run on a copy with release 1.4's step, which must
                           fail
``g1-period-search``       figures of the 873 MHz period in the grade's files and runs
                           (``g1-period-search-bad``)
``g1-sim``                 release 1.4's runs on the grade's RTL at 1.0 ns
``g1-budget``              worst path by endpoint group at placement against 847 ps
``g1-ci``                  the grade's lock, design and bench checks
=========================  ================================================================

16.7 Limits
-----------

The SRAM views are typical only, so every slack, power and drop figure of
the grade through a macro is an estimate, as in the 873 MHz grade. The
``clk`` spread and the hold cell count are read from the clock census, and
no check fails on them. The latency run keeps ``reg_clk`` at 4.0 ns and
so meets one clock alignment only. The spares of the grade are unused, and the slack limit of a fix on the
grade is that of integration notes 16.4, not 14.4.

17 Release 1.6: The Compact Derivative
======================================

Release 1.6 adds a derivative of the 873 MHz grade for a switch whose
port-group stripe is shorter. It has the function, clocks, constraints,
port budgets, ports and pin order of release 1.4 and the macro row of the
873 MHz grade, on a core of the same height whose centre is 100 um
shorter. The derivative is the level
``exchange_analytics_compact``, with its own design file
(``compact/design.json``), layout settings (``compact/settings.tcl``),
outline, pin file, bump points, sign-off configuration
(``signoff/exchange_analytics_compact.toml``) and locked limits
(``signoff/exchange_analytics_compact.limits.toml``). Make builds it in
``build/compact`` by the rules of ``compact/compact.mk``, from a copy of
``rtl/`` and ``tb/`` with the patches of releases 1.2 and 1.4 and no other
change. ``OUTLIER_ENABLE`` is therefore synthesized with the rest of the
register file, as in the 1 GHz grade, and no spare is used. The releases
of the 873 MHz and 1 GHz grades are unchanged and rebuild byte for byte.

The clocks are those of the 873 MHz grade: ``clk`` at 1.145 ns and
``reg_clk`` at 4.0 ns in ``func``, and every clock at 10 ns in ``shift``.
The derivative is timed with ``constraints/func.sdc`` and
``constraints/shift.sdc`` and keeps the budgets of the 873 MHz column of
16.1. Its limits are those of the 873 MHz grade except the die area.

17.1 Outline
------------

The 873 MHz layout spends much of its width on a centre that its cells
fill thinly. The derivative keeps both sides of six macros and six
channels (160.3 um each) and the 10 um east end, and shortens the centre
from 208.9 to 108.9 um. The outline step (``flow/size_core.tcl``) derives
the core from the 873 MHz outline with the setting ``centre_shorten`` of
100.0 um, rounded up to whole sites, and writes
``flow/exchange_analytics_compact.outline.tcl`` (``make
compact-outline``). The derivation is given below, with the starting
utilization counted as in 7.1.

===============================  =================================================
Quantity                         Value
===============================  =================================================
873 MHz core                     539.51 x 90.18 um, 9,991 sites by 334 rows
centre removed                   100.0 um, rounded up to 1,852 sites = 100.008 um
core                             8,139 sites by 334 rows, 439.51 x 90.18 um, 4.9:1
centre                           161.40 to 270.27 um, 108.9 um
die                              441.67 x 92.34 um = 40,783 um2, core 1.08 um in
                                 from each die edge
die of the 873 MHz grade         541.67 x 92.34 um = 50,018 um2
area saved                       9,235 um2 a copy (18.5%), 110,800 um2 a switch
cell area with scan flops        8,890.0 um2 (the derivative's synthesis)
macro area                       16,853.8 um2
starting utilization             (8,890.0 + 16,853.8) / 39,634.7 = 65.0%
===============================  =================================================

The floorplan check holds the starting utilization to the setting
``target_util`` of 0.65 within one point. The east half moves by two bump
pitches, so each of its macros and channels and the register-port domain
keep a bump of the same net above them. A centre of about 78 um (70%) was
not tried.

17.2 Outline trial
------------------

The outline was frozen only after a trial at 100 um. The census of cell
area by region (``flow/region_census.py``, ``make compact-census``) gives
the free row area and the cell area of the centre, of the north and south
half of each bank channel and of the east end, for release 1.4's fixed
layout, for the derivative's netlist placed on the 873 MHz outline
(``make compact-reference``), and for each attempt at placement and after
repair at global route. Each attempt (``make compact-attempt-N``) changes
one setting of the derivative in ``compact/attempt_N.tcl`` and is placed
and routed globally in a folder of its own. The 100 um outline was to be
kept if the centre and every channel stayed under about 60% after repair
without fences, with no global route overflow and the timing held. After
three further attempts that failed, the east half would have moved by
50 um only (a 158.9 um centre, die about 45,400 um2), with the 100 um
outline listed as a miss. The attempts are listed below, with setup in
``func`` at SS after global route.

=======  ==============================================  ===============================================
Attempt  Change                                          Result after repair at global route
=======  ==============================================  ===============================================
0        none, the placement settings of the 873 MHz     channels up to 68%, setup +10.8 ps against
         grade                                           the 873 MHz layout's +52.9 ps
1        row slivers above and below the macros opened   channels not under 60%
         (``sliver_limit`` 0)
2        placement density 0.56 in place of 0.62         channels not under 60%
3        bank channels placed at 54%                     centre 59.8%, densest channel 60.1%, setup
         (``channel_density`` 0.54)                      +74.1 ps, no overflow, kept
=======  ==============================================  ===============================================

The settings of attempt 3 are those of the derivative. The census and
the figures of each attempt are recorded in ``runs/compact.rst``. The clear and BIST windows were also estimated on
the trial (``make compact-trial-windows``), with 2.0 mW a macro. The
power step needs the clock nets, which the placement's estimated wires
leave out, so the trial was routed and extracted by the router for them.
No sign-off power exists for the trial, and the workload was not run
there.

17.3 Floorplan and placement
----------------------------

The macro row keeps the order, orientation, halos and 10 um channels of
7.2. The west half stands as on the 873 MHz layout, and the east half,
with the east end, stands 100.008 um further west. The columns are listed
below from west to east.

=========  ==============================================================  ===========
Part       Columns, west to east                                           Length (um)
=========  ==============================================================  ===========
west side  ITL 0, ITL 1, exchange 0, exchange 1, flow 0, flow 1, mirrored  160.3
centre     skid buffers, pipeline, update, outlier queue, register file    108.9
east side  flow 2, flow 3, exchange 2, exchange 3, ITL 2, ITL 3            160.3
east end   register-port domain                                            10
=========  ==============================================================  ===========

With the shorter centre the placer sends more of the bank schedulers into
their channels, fills each to its common 62% target, and repair then adds
about 6% there. The bank channels are therefore placed at 54%. Global
placement sees a partial blockage of 87.1% (0.54 / 0.62) over each
channel, which is removed before detailed placement, since detailed
placement refuses the taps under it. The excess goes to the centre. The
row slivers under 14 um above and below each macro stay blocked, and no
region is fenced. The settings in which the derivative differs from the
873 MHz grade are listed below.

==========================  ============  ============  ==============================================
Setting                     873 MHz       Derivative    Use
==========================  ============  ============  ==============================================
``centre_shorten``          none          100.0 um      outline, 17.1
``target_util``             0.53          0.65          starting utilization of the floorplan check
``channel_density``         none          0.54          density of the bank channels in global
                                                        placement
``spare_centre_columns``    6             4             columns of the centre spare grid, 17.6
``hold_cells``              ``HB1xp67``   ``HB2xp67``   delay cells offered to hold repair, as on the
                            to            to            1 GHz grade (16.4)
                            ``HB4xp67``   ``HB4xp67``
==========================  ============  ============  ==============================================

Hold repair with ``HB1xp67`` took 1,217 hold buffers and sized 208 port
buffers (161 input, 47 output) to delay cells, 1,425 hold cells against
the 1,421 allowed. Without it the repair took 958 hold buffers and 193
port delay cells, 1,151 in all, at the same hold slack.

17.4 Pins
---------

The ports, their edges and their order along each edge are those of
release 1.4. Sign-off's ``[frozen]`` table compares ``ports`` and
``pin_order`` with release 1.4's fixed DEF, and the pin shapes and the
outline are the derivative's own. The pin file
``flow/exchange_analytics_compact.pins.tcl`` is generated by
``flow/compact_pins.py`` (``make compact-pins``) from release 1.4's pin
file and both outlines, by the rules below.

* The west edge and the pins west of the centre keep their places.
* The east edge and the pins east of the centre move 100.008 um west.
* The pins over the centre on the north edge (the four event ports,
  ``clk`` and ``rst_n``) and on the south edge (the outlier stream) keep
  their order and are scaled onto the shorter centre, evenly spaced on the
  M5 track grid.

Each event port then stands over its own quarter of the centre, 130 pins
in about 27.2 um, about 0.21 um a pin against 0.40 um. The script stops if
a pin of an event port leaves its quarter, if two pins stand closer than
the closest pair of the base file on their edge, if the order along an edge
changes or if a pin leaves its edge. The positions are listed in the
interface specification, section 2.1.

17.5 Power grid and bumps
-------------------------

The grid keeps the layers, widths and pitches of 9.2. The M5 straps over
the macros are a grid of their own, placed from each macro, so each macro
meets its straps as on the 873 MHz layout. The core's M5 straps, at a
5.4 um pitch from the core origin, meet the east macros 2.8 um away from
where they met them there, because 100.008 um is not a whole number of M5
pitches. The macro grid makes this irrelevant. The bump rule of 9.2
puts 9 VDD and 9 VSS bumps on the die, in the rows at 25 and 75 um. The two
columns lost are both taken from the centre, which keeps two of its four.
The supply of both outlines is compared below.

==============================  ==================  ==================
Item                            873 MHz grade       Derivative
==============================  ==================  ==================
bump columns                    11, 25 to 525 um    9, 25 to 425 um
bumps of each net               11                  9
feed points of each net         66                  54
M9 straps of each net           54                  44
M8 and M9 pair pitch            10 um               10 um
==============================  ==================  ==================

``flow/power_sources.tcl`` writes the feed points from the derivative's
grid into ``signoff/exchange_analytics_compact.bumps.toml`` (``make
compact-bumps``), six under each bump. The mesh is one piece, so every
load draws on 9 bumps of a net instead of 11. At the BIST window's 69.3 mW
of the 873 MHz layout that is about 11.0 mA a bump against 9.0 mA, and
scaled by bump current alone its worst VDD point would reach about 2.29%
of 2.4% (estimate). The pair pitch stays 10 um unless the BIST window of
the final layout comes within about 0.2% of its limit, in which case it
goes to 5 um (9.3).

17.6 Spares
-----------

The spare stage of release 1.3 places its islands on the derivative's
routed layout by the same rules, and its output is the derivative's final
layout (``build/compact/spares/pnr``). Three centre columns at the 873 MHz
pitch would leave cells at the ends of the shorter centre about 29 to
30 um from an island. The centre grid therefore has four rows and four
columns, at a quarter of the centre (27.2 um), with the setting
``spare_centre_columns`` of 4. The 873 MHz grade keeps six columns, and
its layouts rebuild unchanged. The islands are listed below.

========================  ======  ===================================================
Islands                   Count   Place
========================  ======  ===================================================
``c11`` to ``c44``        16      centre, rows 1 to 4 at 12.3, 34.9, 57.4 and 79.9 um
                                  up, columns 1 to 4 at 27.2 um pitch from 175.0 um
``p6``, ``p9``            2       median place of the P6 and P9 registers, as in 14.1
``outlier``, ``regfile``  2       median place of the outlier queue's and the register
                                  file's registers
``BANK_s``, ``BANK_n``    24      two in each bank channel, as in 14.1
``east_s``, ``east_n``    2       east end
========================  ======  ===================================================

The 46 islands hold 782 spares and 92 ties. No logic cell may lie farther
from an island than on the 873 MHz layout (27.05 um, along x plus along
y), and every placed cell must lie within 30 um. The slack limit of a
spare fix on the derivative is that of integration notes 17.6.

17.7 Cell name
--------------

Two abstracts of one cell name and two sizes in one hand-off would connect
cleanly at chip integration and fail only at chip placement. The
derivative's views are therefore named ``exchange_analytics_compact``.
The name is not taken from the RTL. Sign-off's ``[frozen]`` check links
the start layout, release 1.4's fixed DEF, under the design's top module,
and with the RTL copy's top module renamed it failed (``Module
`exchange_analytics_compact' not found``), with sign-off 1.6d as well. The
RTL copy therefore keeps
the top module ``exchange_analytics`` through synthesis, layout and
sign-off, and the hand-off renames each view as it copies it
(``flow/rename_cell.py``). The names that the views carry are listed
below.

===========================  ==========================================
View                         Name
===========================  ==========================================
LEF macro and foreign cell   ``exchange_analytics_compact``
Liberty cell                 ``exchange_analytics_compact``
Liberty library              ``exchange_analytics_compact_CORNER``
netlist module, both files   ``exchange_analytics_compact``
DEF design                   ``exchange_analytics_compact``
SPEF design, every corner    ``exchange_analytics_compact``
GDS top cell                 ``exchange_analytics_compact``
===========================  ==========================================

The hand-off's name check holds every view to these names, and the
manifest holds each level's abstract to the die of its final DEF and
refuses one cell name with two footprints (integration notes 17.1). The
hand-off's scan and BIST runs take the renamed netlist, with copies of the
benches that instantiate it under that name. Sign-off itself never judges
a view of that name, which ``signoff/pending`` lists as
``compact-cell-name``.

17.8 Targets
------------

The derivative is signed off by its own configuration, and ``make
compact-signoff`` follows the sign-off run with the derivative's own
checks, each of which runs even when an earlier one failed. After the
1 GHz grade, ``make signoff`` runs ``compact-base-check``, which holds the
final DEFs of releases 1.1 to 1.4 to their release checksums, and
``compact-signoff``, so that it signs off six configurations in all. The
targets and their checks are listed below, with the figures of the
derivative's recorded sign-off run and its checks on the layout built
from commit ``cb9a5d7``, which the release runs of ``716b702`` and ``b8df6d0`` rebuilt byte
for byte with the same figures (``runs/release_1_6.rst``).

=====================================  ===============  ==================================  ==========
Target                                 Limit            Check                               Measured
=====================================  ===============  ==================================  ==========
sustained event rate                   >= 750 / 1,000   sign-off ``bench`` and ``goals``    875
commit latency without bank conflict   <= 13 cycles     sign-off ``bench`` and ``goals``    13
setup slack in ``func`` at SS          >= +57 ps        sign-off ``slack``, read            +98.0 ps
setup slack in ``shift`` at SS         >= 0             sign-off ``slack``                  +1,068 ps
hold slack, both modes at FF           >= 0, repair     sign-off ``slack``                  +7.8 ps
                                       margin 5 ps
port skew at port registers            <= 57.25 ps      sign-off ``clocks``                 37.6 ps
``clk`` spread, registers and SRAMs    < 150 ps         ``make compact-clock-census``       91.5 ps
hold cells                             <= 1,421         ``make compact-clock-census``       1,151
power at the power-virus workload      <= 48.0 mW       sign-off ``power`` and ``goals``    38.48 mW
static IR drop per rail at 1.0 x       <= 2.4%          sign-off ``ir`` and ``grid``        0.63%
static IR drop at the stated load      <= 3%            ``make compact-ir-maps``            0.90%
static IR drop, clear and BIST         <= 2.4% at own   ``make compact-ir-windows``         1.55%
                                       power
SLVT share of cells                    <= 35%           ``make compact-gate``               2.65%
scan chain deviation from the mean     <= 10%           ``make compact-layout-check``,      0.02%
                                                        ``make compact-gate``
global route overflow                  none             global route stage                  none
logic cell distance to an island       <= 27.05 um      ``make compact-spare-census``       25.16 um
ports and pin order                    release 1.4's    sign-off ``frozen``                 0 changes
die area                               <= 40,790 um2    sign-off ``goals``                  40,783.4
cell name of every hand-off view       17.7             ``make handoff``                    pass
sign-off verdict                       SIGNOFF PASS     derivative sign-off with a record   PASS
=====================================  ===============  ==================================  ==========

The die area is the figure ``die_area_um2`` of sign-off's ``goals``. The
project's targets for the derivative are listed below. A target named
with ``-bad`` runs on damaged copies, each of which must be refused for its
own cause.

==============================  ================================================================
Target                          Content
==============================  ================================================================
``compact-patch``               copies of ``rtl/`` and ``tb/`` with the patches of releases 1.2
                                and 1.4
``compact-outline``             the outline step with the derivative's setting (17.1)
``compact-pins``                the pin file from release 1.4's pin file and both outlines
                                (17.4)
``compact-bumps``               the feed points from the derivative's grid (17.5)
``compact-layout``              synthesis and the layout stages on the derivative's files
``compact-spares``              the spare stage on the derivative's layout and the GDS merge
``compact-base-check``          the final DEFs of releases 1.1 to 1.4 must keep their checksums
``compact-signoff``             sign-off of the derivative and the targets below, from
                                ``compact-layout-check`` to ``compact-spare-reach``
``compact-layout-check``        floorplan and scan checks of the placed derivative
                                (``-bad``: a west macro turned, ``reg_ack`` on the north
                                edge, one sliver blockage removed and chain 3 cut, which
                                must fail on those four alone)
``compact-gate``                scan shift against the chains before the spares, BIST with a
                                stuck cell in each macro, macro clock pulses and the SLVT
                                share on the final netlist (``-bad``: broken netlist copies,
                                and chain 3 one flop longer, which must fail on chain 3
                                alone)
``compact-xcheck``              the four-state reset run on the final netlist (``-bad``: the
                                outlier queue's head valid flop left unknown, and a bench
                                copy that instantiates another module)
``compact-spare-census``        spares by island and kind, ties, open outputs, clock leaves,
                                46 islands and both distance limits (``-bad``: release 1.3's
                                damaged copies, island ``c11`` removed and a logic limit of
                                20 um)
``compact-clock-census``        clock arrivals, ``clk`` spread and hold cells at SS and FF
                                with the derivative's extraction (``-bad``: release 1.4's
                                extraction, and copies of the reports with the spread at
                                150 ps, port buffers made delay cells or no hold count)
``compact-hold-map``            picture of the hold buffers
``compact-ir-maps``             drop maps at the stated load from the derivative's own
                                sign-off power (``-bad``: release 1.4's run and power)
``compact-ir-windows``          power and drop of the clear and BIST windows at the
                                derivative's feed points (``-bad``: the BIST window at four
                                times its power and cut dumps of the clear window)
``compact-spare-reach``         the slack limit of a spare fix on the derivative's layout
``compact-reference``           the derivative's netlist placed on the 873 MHz outline and pins
``compact-attempt-N``           placement and global route of attempt N (17.2)
``compact-census``              cell area by region of every layout of the trial (17.2)
``compact-trial-windows``       clear and BIST windows on the routed trial (17.2)
``compact-handoff-bad``         name checks of the abstract and slow model under the 873 MHz
                                name, and the manifest on copies of the hand-off folder with
                                the abstracts swapped either way or under one name, run by
                                ``make handoff-bad``
``compact-ci``                  the derivative's lock, design and bench checks, run by ``make
                                ci`` as are the three below
``compact-ci-flow``             the flow through global placement
``compact-eq-placed``           equivalence of the placed netlist with the RTL
``compact-ci-early``            sign-off's early check of the placed design
==============================  ================================================================

17.9 Limits
-----------

The SRAM views are typical only, so every slack, power and drop figure of
the derivative through a macro is an estimate, as in the 873 MHz grade.
Sign-off's ``slack`` fails only below zero, so the +57 ps margin of setup
in ``func`` is read from its report and no check fails on it. The rule of
about 60% for the centre and channels is the trial's own and no check
holds the final layout to it. The trial's window drops rest on the
router's extraction of a layout without spares. The layout keeps the
top module ``exchange_analytics`` (17.7), so only the hand-off's views
carry the derivative's name. The spares are never driven in simulation,
and no trial fix has been made on the derivative.


18 Release 1.7: BIST Result Clear
=================================

Release 1.7 changes when the BIST result clears. Up to release 1.6 the
controller cleared ``done`` and ``fail`` when the test began, after the
drain, so a host that started BIST amid traffic could read the previous
run's ``bist_done`` during the drain and then a ``BIST_FAIL`` already
cleared by the new run. The write that starts BIST now clears the result at
its own edge (section 5, interface section 9). The change is made on each
delivered cell by an ECO on its routed layout: release 1.4's fixed layout
of the 873 MHz grade, the 1 GHz grade of release 1.5 and the compact
derivative of release 1.6. Each start is rebuilt by make and taken only at
its release checksum, so every earlier release still rebuilds byte for
byte.

18.1 Function and RTL
---------------------

The change is ``bist/rtl.patch``, applied to copies of ``rtl/`` and
``tb/`` after the patches of releases 1.2 and 1.4, and before the 1 GHz
grade's own. ``reg_file`` gives the decoded write of ``CONTROL`` with
``bist_start`` set as ``bist_write``. ``engine_control`` passes it on as
``bist_result_clear`` only in RUNNING, since the engine takes the request a
cycle after the write and only in that state. ``bist_controller`` adds the
clear to the enable of its clock gate and loads 0 into ``done`` and the
twelve ``fail`` bits at that edge. A write of ``bist_start`` in any other
state clears nothing, so a result that is being loaded at the end of a test
is never lost. No other function changes, and the ports, registers and
their reset values are those of release 1.6.

18.2 ECO
--------

The list ``bist/result_clear.eco`` holds 17 cells, the same on all three
layouts, since the register and clock gate names come from the RTL. The
stage ``flow/eco_cells.tcl`` reads the list, connects the cells by the
names of registers and gates, places each at the mean of what it
connects to, legalizes the new cells with every start cell locked,
repairs only new nets and nets that gained or lost a pin, routes those
nets again, and stops before it writes a layout if a start cell moved,
changed size or went.

=========================  ======================================================
Cells                      Function
=========================  ======================================================
``eco_bist_select``        NAND3 of the request register's D input and the QN
                           outputs of ``state[2]`` and ``state[0]``
``eco_bist_clear``,        NOR2 and OR2 of that output with ``state[1]``'s QN:
``eco_bist_clear_n``       the clear, true only in RUNNING (2), and its inverse
``eco_bist_gate``          OR2 of the old enable and the clear, on the enable of
                           ``u_bist.u_engine_gate`` and its two copies
``eco_bist_done``,         AND2 of each register's old D input and the inverse
``eco_bist_fail_0..11``    clear, placed at its register
=========================  ======================================================

The request register's D input is the write decoded with the core reset,
so the clear carries the reset too. During reset the gate is open and
``done`` and ``fail`` load 0 anyway, so the netlist equals the RTL in every
state. Each AND is held at its register by a ``near`` line of the list,
so that the clear adds no wire to the register's own input path, which
the shared clear net would otherwise pull towards the other ANDs.

=====================  ================================  ===========================================
Layout                 Start                             Stage and sign-off
=====================  ================================  ===========================================
873 MHz grade          ``build/fix/pnr``, release 1.4    ``build/bist/pnr``,
                       (``bist/release_1_4.sha256``)     ``signoff/exchange_analytics_bist.toml``
1 GHz grade            ``build/g1/spares/pnr``,          ``build/g1/bist/pnr``,
                       release 1.5                       ``signoff/exchange_analytics_1g_bist.toml``
Compact derivative     ``build/compact/spares/pnr``,     ``build/compact/bist/pnr``,
                       release 1.6                       ``signoff/exchange_analytics_compact_bist.toml``
=====================  ================================  ===========================================

The fixed layout's database is read back from its DEF, which holds no power
connection rules, so the stage sets the grid's rules again when the
database has none. The spare islands stay unused: the change adds cells in
free sites, so it changes the base layers as release 1.2's ECO did.

18.3 Targets
------------

Each configuration takes its grade's limits and its grade's synthesis of
the changed copy as the reference for equivalence. Its frozen check holds
the placement of every start cell, the pins, their order, the outline and
the clock tree to the start, and its goals allow no cell moved or removed
and at most the list's 17 cells added. The setup, hold, skew, power and
drop targets are those of the grade. ``bist-masks`` holds the layers above
M7, which carry only the power grid, to release 1.4 on the 873 MHz grade.

18.4 Verification
-----------------

The bench run ``+test=bist_traffic`` (``bist/bench.patch``) starts BIST
amid a burst of responses that fills a flow bank's write buffer, at a
range of offsets into the burst, and follows the host sequence of
integration notes 7 after each start. Every STATUS read before bit 3 sets
must show ``bist_done`` and ``bist_fail`` at 0, and ``BIST_FAIL`` must hold
this run's result. With the project's macro model a cell of word 255 of
flow bank 1, which the traffic never uses, is stuck, so the earlier run and
every new run must report bit 9 (0x200). ``make bist-sim`` runs it on the changed
copy, and ``make bist-bench-base`` runs it on release 1.4's copy, where
every case must fail for its stated reason. ``make bist-gate``,
``g1-bist-gate`` and ``compact-bist-gate`` run BIST with a stuck cell in
each macro on the three netlists, and ``make bist-bench-gate``,
``g1-bist-bench-gate`` and ``compact-bist-bench-gate`` run the new run on
them, and on the netlists of releases 1.4, 1.5 and 1.6, where it must
fail. Sign-off's bench runs it after the bist
run (``+test=bist +bist_traffic``), since its list holds at most twelve
runs, with the kit's macro model, where STATUS alone can show a stale
result.
