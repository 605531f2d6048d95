.. ======================================================================
.. interface.rst : ports, registers and visible behaviour
.. ======================================================================

=========================================
Exchange Analytics Engine: Interface
=========================================

1 Overview
==========

The engine ``exchange_analytics`` receives the merged event streams of four
32GFC F_Ports, tracks every open Fibre Channel exchange, and keeps one latency
record per initiator-target-LUN (ITL) flow. Completions slower than a
programmed threshold are sent on the outlier stream, and from release 1.2 so
are completions whose first response came later than a second threshold. A
32-bit register port on its own clock gives access to control, status,
counters and the records.

All behaviour visible at the ports is defined here. Internal structure is
described in the specification. From release 1.6 the engine is also
delivered as a compact derivative, the cell ``exchange_analytics_compact``,
with the same ports, registers and behaviour on a shorter die (2.1).

2 Ports
=======

The ports are listed in the table below. Outputs are driven from flip-flops,
except ``eventN_ready`` and ``outlier_valid``, which are gated by the
synchronized core reset after their flip-flops (section 7).

======================  ====  =====  ==========  =====  ==========================================
Port                    Dir   Width  Clock       Edge   Description
======================  ====  =====  ==========  =====  ==========================================
``clk``                 in    1      (source)    north  Core clock, 873 MHz or 1 GHz by grade (8)
``rst_n``               in    1      async       north  Core reset, active low
``event0_valid`` .. 3   in    1      clk         north  Event word valid, one per F_Port
``event0_data`` .. 3    in    128    clk         north  Event word (section 3)
``event0_ready`` .. 3   out   1      clk         north  Event word accepted when high with valid
``outlier_valid``       out   1      clk         south  Outlier record valid
``outlier_data``        out   64     clk         south  Outlier record (section 5)
``outlier_ready``       in    1      clk         south  Outlier record taken when high with valid
``reg_clk``             in    1      (source)    east   Register port clock, 250 MHz
``reg_rst_n``           in    1      async       east   Register port reset, active low
``reg_req``             in    1      reg_clk     east   Access request (four-phase)
``reg_write``           in    1      reg_clk     east   1 for a write, 0 for a read
``reg_addr``            in    12     reg_clk     east   Register word address
``reg_wdata``           in    32     reg_clk     east   Write data
``reg_ack``             out   1      reg_clk     east   Access acknowledge
``reg_rdata``           out   32     reg_clk     east   Read data, valid while ``reg_ack`` is high
``scan_en``             in    1      (test)      west   Scan shift enable, 0 in functional mode
``scan_in``             in    8      shift clk   west   Scan chain inputs
``scan_out``            out   8      shift clk   west   Scan chain outputs
======================  ====  =====  ==========  =====  ==========================================

A transfer on a valid/ready port takes place at a rising ``clk`` edge at which
both valid and ready are high. A source must hold valid and data stable until
the transfer.

2.1 Cells and pin positions
---------------------------

The engine is delivered as the cells below. Every cell has the ports of the
table above on the same edges and in the same order along each edge.

===============================  ====================================  ===============
Cell                             Grade                                 Die (um)
===============================  ====================================  ===============
``exchange_analytics``           873 MHz                               541.67 x 92.34
``exchange_analytics``           1 GHz (release 1.5)                   541.67 x 92.34
``exchange_analytics_compact``   873 MHz, compact (release 1.6)        441.67 x 92.34
===============================  ====================================  ===============

The pins on the north and south edges are on M5, and those on the east and
west edges on M4. The pin positions of the 873 MHz grade and of the compact
derivative are listed below, in um from the die's southwest corner, as x on
the north and south edges and as y on the east and west edges. The 1 GHz
grade has the pins of the 873 MHz grade.

==================================  =====  =====  ==================  ==================
Ports                               Edge   Layer  873 MHz grade       Compact derivative
==================================  =====  =====  ==================  ==================
``event0_data``                     north  M5     161.48 to 213.61    161.44 to 188.36
``event0_valid``, ``event0_ready``  north  M5     202.38, 202.48      163.93, 164.17
``event1_data``                     north  M5     213.71 to 265.84    188.60 to 215.72
``event1_valid``, ``event1_ready``  north  M5     255.85, 256.62      194.03, 195.71
``clk``                             north  M5     265.36              214.67
``rst_n``                           north  M5     266.32              216.78
``event2_data``                     north  M5     265.93 to 318.06    215.92 to 243.08
``event2_valid``, ``event2_ready``  north  M5     292.04, 291.95      240.59, 240.35
``event3_data``                     north  M5     318.16 to 370.19    243.28 to 270.20
``event3_valid``, ``event3_ready``  north  M5     329.39, 329.29      267.71, 267.52
``outlier_data``                    south  M5     257.87 to 282.64    211.69 to 224.75
``outlier_ready``                   south  M5     282.83              224.94
``outlier_valid``                   south  M5     283.69              225.13
register port, ``reg_*``            east   M4     45.13 to 52.81      45.13 to 52.81
``scan_in``                         west   M4     0.78 to 91.31       0.78 to 91.31
``scan_out``                        west   M4     43.60 to 50.80      43.60 to 50.80
``scan_en``                         west   M4     54.16               54.16
==================================  =====  =====  ==================  ==================

The east edge stands at x = 541.67 um on the 873 MHz grade and at
x = 441.67 um on the derivative. The pins of each event port take about
0.40 um each on the 873 MHz grade and about 0.21 um on the derivative, and
each port stands over one quarter of the centre of its layout. The pins of
one bus interleave with those of its neighbours where their spans overlap.

3 Event Word
============

Each event word has the layout below.

=========  ======================================================================
Bits       Field
=========  ======================================================================
127:104    S_ID
103:80     D_ID
79:64      OX_ID
63:48      LUN
47:45      Type: 0 read command, 1 write command, 2 transfer ready, 3 first data,
           4 response, 5 abort, 6 and 7 malformed
44         Exchange context (F_CTL bit 23): 1 when the exchange responder sent
           the frame
43:32      Reserved, ignored
31:0       Timestamp in ns, wrapping at 2^32
=========  ======================================================================

3.1 Keys
--------

The exchange key ``K`` is 64 bits: originator, responder and OX_ID. For a frame
with bit 44 clear, the originator is S_ID and the responder is D_ID. For a
frame with bit 44 set, the two IDs are swapped. The fields of ``K`` are
listed below.

================  =====================
Key bits          Field
================  =====================
``K[63:40]``      originator ID
``K[39:16]``      responder ID
``K[15:0]``       OX_ID
================  =====================

The ITL key ``L`` is 64 bits: originator (the initiator), responder (the
target) and LUN, as ``{originator, responder, LUN}``. It is taken only from
commands.

3.2 Index function
------------------

Both tables use the same 10-bit index function of a 64-bit key ``X``::

    fold(X)  = X[19:10] ^ X[29:20] ^ X[39:30] ^ X[49:40] ^ X[59:50] ^ {6'b0, X[63:60]}
    index(X) = X[9:0] ^ fold(X)

The bank is ``index[1:0]`` and the word is ``index[9:2]``. For the exchange
table the entry stores ``X[63:10]``, from which ``X[9:0] = index ^ fold(X)``
recovers the whole key. The ITL index stores the whole key.

4 Event Processing
==================

4.1 Exchange table
------------------

The exchange table has 1,024 entries, one per index value. Each entry is free,
open, stamped or untracked, and holds the exchange direction (0 read, 1
write), the flow slot, the command timestamp and the first-response delay.
An event *matches* an entry when the entry is not free and its stored key
equals ``K[63:10]`` of the event.

Events are processed as follows. "Counter" names refer to section 6.2.

=============================  =====================================================================
Event                          Effect
=============================  =====================================================================
Read or write command          The ITL index is looked up (4.2). The entry at ``index(K)`` is written
                               as open (or untracked, when 4.2 says so) with the command's direction,
                               flow slot and timestamp, and a first-response delay of 0. If the entry
                               was not free before, whatever its key, ``REPLACED`` is incremented.
Transfer ready, first data     Matching open entry: it becomes stamped, with a first-response delay of
                               ``min(ts - command_ts, 2^29 - 1)`` (32-bit modular difference).
                               Matching stamped or untracked entry: no change.
                               No match: ``ORPHANS`` is incremented.
Response                       Matching open or stamped entry: the entry is freed and its flow record
                               is updated (4.3). Matching untracked entry: the entry is freed and
                               ``UNTRACKED_CLOSED`` is incremented. No match: ``ORPHANS`` is incremented.
Abort                          Matching entry of any state: the entry is freed and ``ABORTS`` is
                               incremented. No match: ``ORPHANS`` is incremented.
Malformed (type 6 or 7)        ``MALFORMED`` is incremented. Nothing else changes.
=============================  =====================================================================

A command always replaces the entry at its index. The replaced exchange's
later frames find no match and count as orphans, and it never updates a flow
record. The ``REPLACED`` counter tells the host how many exchanges were lost
in this way.

4.2 ITL index and flow slots
----------------------------

The ITL index has 1,024 entries at ``index(L)``, each empty or holding a key
and a flow slot. A command looks up its ITL key, with one of the outcomes
below.

* If the entry holds ``L``, the command uses its flow slot.
* If the entry is empty and fewer than 1,024 slots are allocated, the next
  slot, in ascending order from 0, is allocated and written with ``L`` into the
  entry.
* Otherwise (the entry holds another key, or all slots are allocated), the
  exchange is opened as untracked and ``UNTRACKED_OPENED`` is incremented.

Slots are never freed, except by a core reset or a BIST run, which clear all
tables and restart allocation at slot 0. ``SLOTS_USED`` gives the number of
allocated slots.

4.3 Flow records
----------------

Each of the 1,024 flow slots has one 128-bit record. A response that closes a
tracked exchange updates it as follows, with ``lat = ts_response -
command_ts`` (32-bit modular difference, unsigned) and ``frd`` the entry's
first-response delay, or ``min(lat, 2^29 - 1)`` if the entry was never
stamped.

=====================  =======  ================================================================
Field                  Bits     Update, each saturating at its all-ones value
=====================  =======  ================================================================
Read count             16       +1 for a read exchange
Write count            16       +1 for a write exchange
Completion sum         36       ``+ lat``
First-response sum     36       ``+ frd``
Worst completion       24       ``max(worst, min(lat, 2^24 - 1))``
=====================  =======  ================================================================

The record word is packed as ``{worst[23:0], frd_sum[35:0], lat_sum[35:0],
write_count[15:0], read_count[15:0]}`` (read count in bits 15:0).

The update is *committed* when every later read of the record, by an event
or by the register port, returns the new value. A response that was accepted
at a clock edge while its port's skid buffer was empty, and that meets no bank
conflict, is committed at most 13 cycles after that edge. A bank conflict is
any cycle in which issue stalls because a write buffer could overflow,
including a flow bank that the response is only booked in. Without competing
ports or maintenance it is committed 9 cycles after that edge.

4.4 Table words
---------------

Indirect reads (6.2) return the stored 128-bit words, laid out as follows.

============  ====================================================================================
Table         Word layout, most significant first
============  ====================================================================================
Exchange      ``{key[63:10] (54), state (3), flow_slot (10), command_ts (32), first_resp_delay (29)}``
ITL index     ``{key (64), valid (1), flow_slot (10), 53'b0}``
Flow record   as 4.3
============  ====================================================================================

The exchange state field is ``{direction, code[1:0]}`` with codes 0 free, 1
open, 2 stamped and 3 untracked. A free entry reads as all zeros, and an
untracked entry holds flow slot 0.

5 Outlier Stream
================

A response that updates a flow record produces one outlier record when
``lat`` is greater than ``OUTLIER_THRESHOLD`` or, from release 1.2, when
``frd`` is greater than ``FIRST_RESPONSE_THRESHOLD``. Both comparisons are
strict and unsigned, and ``lat`` and ``frd`` are those of the flow record
update (4.3). A response that meets both conditions produces one record.
Untracked, replaced, aborted and timed-out exchanges update no flow record
and produce no record, and neither does an indirect access. The record is
laid out as below.

=========  ==========================================================
Bits       Field
=========  ==========================================================
63:54      flow slot
53         direction (0 read, 1 write)
52:49      0
48         first response late: 1 when ``frd`` is greater than
           ``FIRST_RESPONSE_THRESHOLD`` (from release 1.2, 0 before)
47:32      the direction's count in the record after the update
31:0       completion latency ``lat`` in ns
=========  ==========================================================

A record with bit 48 set may carry a ``lat`` at or below
``OUTLIER_THRESHOLD``, when only the first response was late. The
first-response delay ``frd`` never exceeds 2^29 - 1, so with
``FIRST_RESPONSE_THRESHOLD`` at its reset value bit 48 stays 0 and the
stream in functional mode is exactly that of release 1.1.

From release 1.4, ``OUTLIER_ENABLE`` selects the directions that produce
records. A response whose direction has its enable bit at 0 produces no
record, whichever of the two comparisons it meets. It still updates its flow
record, and it counts in no counter, since ``OUTLIER_DROPS`` counts only
records dropped on a full queue. With both bits at 1, their reset value, the
stream is exactly that of release 1.3. A write to ``OUTLIER_ENABLE`` applies
to every response whose record would be formed after the edge at which the
core performs the write, which is the edge that raises the acknowledge. Every
response that completes after the host has seen its write acknowledged is
therefore filtered with the new value.

Records leave in commit order. The queue holds eight records, including the
one shown on ``outlier_data``. When it is full, a new record is dropped and
``OUTLIER_DROPS`` is incremented. The pipeline never stalls for the outlier
stream.

With the queue empty and ``outlier_ready`` high, ``outlier_valid`` rises
exactly 2 cycles after the commit edge of its update, so a lone response
accepted at edge ``a`` shows ``outlier_valid`` high after edge ``a + 11``.
The testbench measures commit latency as the first cycle of
``outlier_valid`` minus the accept edge minus 2.

6 Register Port
===============

6.1 Handshake
-------------

The register port uses a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The
block raises ``reg_ack`` with ``reg_rdata`` valid (0 for a write) and holds
both until ``reg_req`` falls, then drops ``reg_ack``. The host may raise
``reg_req`` again in any cycle after ``reg_ack`` is seen low. The time to
acknowledge is not fixed. It is longer while the core is in reset or
clearing its tables, because a request is then held unacknowledged until the
core can serve it. An indirect access also waits for a BIST run to end.

6.2 Register map
----------------

Addresses are word addresses. Unlisted addresses read as 0 and ignore writes.
All registers live in the core clock domain and are reset by the core reset.

=======  ========================  ======  ==============  ==================================================
Addr     Name                      Access  Reset           Description
=======  ========================  ======  ==============  ==================================================
0x000    CONTROL                   RW      0x0000_0001     [0] enable: events are accepted only while 1.
                                                           The sweep and indirect accesses run either
                                                           way. [1] sweep_enable. [2] bist_start:
                                                           writing 1 starts BIST, reads as 0. Other bits
                                                           read 0.
0x001    STATUS                    RO      (varies)        [0] running: the engine is neither clearing its
                                                           tables nor in BIST, whatever
                                                           ``CONTROL.enable``. [1] reads 0, [2] bist_busy,
                                                           [3] bist_done, [4] bist_fail. Bits 3 and 4 read
                                                           0 from the write that starts BIST until its
                                                           result is final (section 9).
0x002    BIST_FAIL                 RO      0               [11:0] one fail bit per macro, cleared by the
                                                           write that starts BIST (section 9): exchange
                                                           banks 0..3 in bits 3:0, ITL banks in 7:4, flow
                                                           banks in 11:8
0x003    OUTLIER_THRESHOLD         RW      0xFFFF_FFFF     completion latency threshold in ns
0x004    SWEEP_TIMEOUT             RW      0x05F5_E100     [30:0] exchange timeout in ns (0.1 s). Bit 31
                                                           reads 0 and ignores writes
0x005    FIRST_RESPONSE_THRESHOLD  RW      0x1FFF_FFFF     [28:0] first-response delay threshold in ns.
                                                           Bits 31:29 read 0 and ignore writes. From
                                                           release 1.2. Release 1.1 reads 0 here.
0x006    OUTLIER_ENABLE            RW      0x0000_0003     [0] read outliers, [1] write outliers: a response
                                                           of a direction whose bit is 0 produces no outlier
                                                           record (5). Bits 31:2 read 0 and ignore writes.
                                                           From release 1.4. Earlier releases read 0 here.
0x008    INDIRECT_CONTROL          RW      0               [9:0] index, [13:12] table (0 exchange, 1 ITL,
                                                           2 flow, 3 none), [16] clear. Other bits read 0
                                                           and ignore writes. A write starts the access
                                                           and is acknowledged after the data is in
                                                           INDIRECT_DATA. Clear applies to the flow table
                                                           only and writes zero as the record's update.
0x009    INDIRECT_DATA0            RO      0               word bits 31:0
0x00A    INDIRECT_DATA1            RO      0               word bits 63:32
0x00B    INDIRECT_DATA2            RO      0               word bits 95:64
0x00C    INDIRECT_DATA3            RO      0               word bits 127:96
0x010    EVENTS_PORT0              RO      0               events accepted on port 0 (likewise 0x011..0x013)
0x014    MALFORMED                 RO      0               events of type 6 or 7
0x015    ORPHANS                   RO      0               non-commands that matched no entry
0x016    UNTRACKED_OPENED          RO      0               commands opened as untracked
0x017    UNTRACKED_CLOSED          RO      0               responses that closed an untracked entry
0x018    REPLACED                  RO      0               commands that replaced a non-free entry
0x019    TIMEOUTS                  RO      0               entries closed by the sweep
0x01A    ABORTS                    RO      0               aborts that closed an entry
0x01B    OUTLIER_DROPS             RO      0               outlier records dropped on a full queue
0x01C    SLOTS_USED                RO      0               flow slots allocated, 0 to 1,024
=======  ========================  ======  ==============  ==================================================

The counters at 0x010 to 0x01B are 32 bits and wrap.

For an index with table 0 or 1, ``index[1:0]`` is the bank and
``index[9:2]`` the word, as in 3.2. For the flow table the index is the flow
slot. A table value of 3 performs no access and returns zeros.

6.3 Read-and-clear
------------------

An indirect access with clear returns the flow record and writes zero as that
record's update in one operation. Every committed update is therefore either
in the returned value or in the record after the clear, never lost. Updates
that commit after the clear accumulate from zero.

7 Resets
========

7.1 Core reset
--------------

``rst_n`` passes a two-stage synchronizer in the ``clk`` domain, and must be
held low for at least 3 ``clk`` cycles. While the synchronized reset is
active, every ``eventN_ready`` and ``outlier_valid`` is low, starting in the
first cycle of that reset, so no transfer takes place.
The reset clears the pipeline, the skid buffers, the write buffers, the
outlier queue, all registers of 6.2 and the slot allocator. When it ends, the
engine clears all twelve macros in 256 cycles, all in parallel, and only then
raises ready (if ``CONTROL.enable`` is 1). No register access is served
during the clear, so STATUS never shows it.

A register access that is pending when the core reset starts is held, not
acknowledged, and served after the clear. An access that was already
acknowledged is not performed again. An access acknowledged after ``rst_n``
fell may have been performed before the reset, and a write then undone by
it. The host repeats such a write after the clear.

7.2 Register-port reset
-----------------------

``reg_rst_n`` passes a two-stage synchronizer in the ``reg_clk`` domain, and
must be held low for at least 3 ``reg_clk`` cycles. A shorter pulse may be
seen by the synchronizer after the host has already raised its next request,
which is then cut and performed twice. The synchronized reset drops
``reg_ack`` and returns the port to idle. An access cut by the reset may or
may not take effect. After the synchronized reset ends, the port starts no
access for 4 ``reg_clk`` cycles, and then only once the core has finished any
access that it had begun. A request raised by the host in the first cycle
after the reset is therefore served, and receives its own data, never the
acknowledge or data of the cut access. The core domain is not affected.

8 Timeout Sweep
===============

With ``CONTROL.sweep_enable`` set, the engine visits the 1,024 exchange entries
in turn. An entry that is not free and whose age is greater than
``SWEEP_TIMEOUT`` is freed and ``TIMEOUTS`` is incremented. The age is the
signed 32-bit difference ``now - command_ts``. A negative age counts as live.

The engine time ``now`` is loaded with the timestamp of every event that
issues, except a malformed one, and between events advances by a fixed step
each cycle. Time therefore moves on while the ports are quiet, and a
timestamp jump of more than 2^31 ns restarts time at the new event rather
than being rejected. The step is set for the core clock of each grade, as
listed below.

===============================  ========  ==============  ============================
Grade                            ``clk``   Step per cycle  Against the clock
===============================  ========  ==============  ============================
873 MHz (release 1.4)            1.145 ns  1,172/1,024 ns  within 0.1%
1 GHz (release 1.5)              1.000 ns  1,024/1,024 ns  exact
873 MHz, compact (release 1.6)   1.145 ns  1,172/1,024 ns  within 0.1%
===============================  ========  ==============  ============================

An engine clocked faster or slower than its grade moves time faster or
slower by the same ratio, so its entries time out earlier or later than
``SWEEP_TIMEOUT``. The grades behave alike in every other respect visible
here, and their counts of cycles, such as the commit latency and the sweep
rate, are the same.

The sweep uses at most one issue slot in eight while events are waiting, and
every slot while the ports are idle. An entry that is stamped or untracked
times out in the same way. The timeout must be set below 2^31 ns.

9 Memory BIST
=============

Writing ``CONTROL.bist_start`` drops every ``eventN_ready``, completes the
events already accepted, and waits until the pipeline and the write buffers
are empty. It then runs March C- on all twelve macros at once, sets
``STATUS.bist_done``, ``BIST_FAIL`` and ``STATUS.bist_fail``, and clears all
tables as after a core reset, including the slot allocator. Ready rises again
after that clear if ``CONTROL.enable`` is 1. Counters and registers keep their
values, except ``SLOTS_USED``, which reads 0.

The write that starts BIST clears ``STATUS.bist_done``, ``STATUS.bist_fail``
and ``BIST_FAIL`` at the ``clk`` edge at which the core performs it, so no read
performed after that edge returns the result of an earlier run. All three
stay 0 until the test ends and take this run's result at one edge. A write of
``bist_start`` while BIST runs clears nothing (section 10).

A read of ``STATUS`` returns the values below during and after a run, where
the second value applies when a fail bit is set. ``bist_busy`` and
``bist_done`` read 1 together only in the last core cycle of the test, when
the result is already final. In the one core cycle after the write the
engine still reads as running (0x0000_0001), but no read can be performed
that soon after a write.

=====================================  ========================================================
Phase                                  ``STATUS``
=====================================  ========================================================
drain and test                         0x0000_0004
last core cycle of the test            0x0000_000C or 0x0000_001C
table clear after the test             none: a read is held until the clear ends (section 6.1)
engine running again                   0x0000_0009 or 0x0000_0019
=====================================  ========================================================

10 Ordering and Conflicts
=========================

Where two requests can meet on one record or resource, the outcome is as
follows.

* The port logic delivers each frame once, on one port.
* Events of one port are processed in the order of their acceptance.
* Every event is matched against the tables in the processing order. Where
  the order between two ports is free, the outcome (for example, which use
  of a reused OX_ID a late frame stamps) is free as well.
* Events of different ports are processed in an order that keeps each port's
  own order. Events accepted at least 16 cycles apart, while no port has been
  stalled by a bank conflict in that time, are processed in acceptance order.
  An event is processed before every event that any port accepts after its
  own port's ready has risen again. Otherwise the order between ports is free.
* Two events on one exchange entry or one flow record behave as if processed
  one after the other in the processing order. No update is lost or applied
  twice, at any distance in cycles.
* An indirect access is processed between events, in the processing order,
  and returns the word as committed by all events processed before it.
* A sweep visit and an event on the same entry behave as if processed one
  after the other, in either order.
* Two register accesses never overlap (four-phase handshake).
* A response accepted after ``reg_ack`` of a write to ``OUTLIER_THRESHOLD``
  or ``FIRST_RESPONSE_THRESHOLD`` has risen is compared with the written
  value, until a core reset restores the reset value. A response accepted
  earlier may be compared with the old or the new value. The new value
  applies from one point in the processing order on.
* ``CONTROL.bist_start`` written while BIST runs has no effect. The same
  write still sets ``enable`` and ``sweep_enable``.

11 Throughput
=============

One event can issue in each cycle. With all four ports valid in every cycle
and keys spread evenly over the banks, at least 750 events are accepted in
every 1,000 cycles. Events on one bank at the full rate are slowed, never
lost, and the write-buffer depth ``WRITE_BUFFER_DEPTH`` (2 to 6, set to 6)
sets the sustained rate under such conflicts.

A port raises ready only when its skid buffer will be empty, so an accepted
event waits at most for the other three ports and one maintenance slot before
it issues.
