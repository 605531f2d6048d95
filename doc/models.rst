.. ======================================================================
.. models.rst : Murphi models of the ordering and replay rules
.. ======================================================================

==========================================
Exchange Analytics Engine: Protocol Models
==========================================

1 Models
========

Three explicit-state models, written in Murphi and checked with rumur, hold
the rules that decide ordering and replay in the engine. Each is cut to the
smallest size at which requests meet on one entry, record, buffer or
handshake. ``make model`` builds and runs all three in ``build/model/`` and
fails on any violation or on a run longer than five minutes. ``make
model-faults`` runs copies with one rule removed and fails unless every copy
reports a violation. Neither target runs in CI.

The pipeline model runs twice, with a command or with an orphan response as
its third event. Figures are from a run of ``make model`` on four threads at
commit ``a78cddd``, with the models unchanged since ``81242d6``. The state
counts repeat exactly from run to run, and the times vary with the machine's
load. The models and their sizes are listed below.

====================  ===========================================  =========  ======
Model                 Size                                         States     Time
====================  ===========================================  =========  ======
exchange_messages.m   2 exchanges on one exchange word, 2 ports,   772,550    5 s
                      2 uses of one OX_ID, one ITL word, 1 slot
pipeline.m            P1 to P13, 3 tables of 2 banks x 3 words,    655,206    29 s
                      write buffers of depth 2, 3 event types
pipeline.m, orphan    as above, orphan in place of the command     1,681,873  91 s
register_port.m       host, both sides of the crossing, both       788,741    1 s
                      resets, 2 to 5 clk ticks per reg_clk tick
====================  ===========================================  =========  ======

2 Exchange Messages
===================

Initiators and targets send commands, transfer ready or first data,
responses and aborts from either side, with responder frames on the other
port. The engine processes one frame at a time in the processing order of
the interface (section 10), and the sweep may close any live entry. Each
entry state lists the frames that it accepts. Replacements and orphans are
counted outcomes, accepted only when the wire gives a cause, such as an
earlier abort, a timeout or a colliding command. Any other arrival is an
error.

The model checks that an entry belongs to one use of one exchange, that
each exchange ends in exactly one outcome, that the counters match those
outcomes, and that every flow record equals the sum of the exchanges that
the wire says completed on it.

3 Pipeline
==========

The model steps the pipeline one cycle at a time. Exchange and ITL reads are
at the bank in P2 and commit in P5, and their writes enter the buffer at the
end of P6. The flow read is at P6, the update commits in P9 and the write
enters the buffer at the end of P10. A bank drains its oldest entry in a
cycle without a read, and a write coalesces with an entry of the same word.
The issue stage books every read and write at its fixed offset, books a
response in every flow bank until P5, and issues only if no buffer would
exceed its depth.

A read must return the newest committed copy, taken from the forward window
over the bank's data. The exchange window at P5 spans P6 to P9, and the
flow window at P9 spans P10 to P13, with P10 being the one-cycle update
loop. Note that the flow window keeps a write for three cycles after it has
entered the buffer, because the younger read compared before it arrived.
The model also checks that no buffer overflows, that no older write reaches
a macro after a newer one, that no event waits 12 cycles at issue, and that
an event stalled only by bookings in banks that it does not use commits
within 13 cycles of acceptance.

Three words per bank are used, because a depth-2 buffer over two words
never overflows through coalescing, which would hide the schedule.

4 Register Port
===============

The model follows the four phases on both clocks. Synchronizers take one or
two receiving cycles. The register side loads its holding registers only
when idle, waits 4 ``reg_clk`` cycles after its reset and then for the
synchronized active level to be low. A core reset is followed by the table
clear, during which the core serves nothing. The model checks that every
acknowledge carries its own request's data, that an acknowledged request is
never performed again, and that every request is acknowledged in bounded
time.

5 Findings
==========

The findings below changed or qualify the specification. Each is a
directed testbench case, named in the last column.

====  ==========================================================  ==================================  ==========================
Case  Finding                                                     Resolution                          Testbench case
====  ==========================================================  ==================================  ==========================
M1    While a port lags by a whole exchange, a frame of a         Events are matched in processing    ``+test=exchanges``,
      reused OX_ID on the other port stamps or closes the         order, and the outcome follows the  reused OX_ID with a
      previous use's entry.                                       free order (interface section 10)   lagging port
M2    An exchange with both ends in one port group, if the port   Each frame arrives once (interface  ``+test=exchanges``, one
      logic passes every frame on both ports, counts one          section 10), and a duplicate        frame on two ports
      replacement and one orphan and restarts its command time.   follows the replacement and orphan
                                                                  rules
M3    A response can stall at issue for a flow bank that it only  Such a stall counts as a bank       ``+test=latency``,
      books, and then commits later with no conflict in its own   conflict (interface section 4.3)    response amid a flow
      banks.                                                                                          bank 0 burst (15 cycles)
M4    A core reset that clears the read data register while the   The core's read data register has   ``+test=core_reset``,
      acknowledge is still crossing gives the host zero data.     no reset                            read in each phase
M5    Without the clear after a core reset, the core sees the     Holds because nothing is served     ``+test=core_reset``,
      request level again and performs an acknowledged request    during the 256-cycle clear          write and BIST start in
      twice.                                                                                          each phase
M6    A register-port reset that cuts a request already seen by   4-cycle holdoff and the active      ``+test=reg_reset``
      the core lets the next request take the cut one's           check are both needed
      acknowledge.
====  ==========================================================  ==================================  ==========================

The faults that ``make model-faults`` expects each model to catch are
listed below.

=====================  ===================  =========================================
Fault                  Model                Violation
=====================  ===================  =========================================
no_key_compare         exchange_messages    exchange closed twice
no_exchange_window     pipeline             exchange read misses the newest entry
no_flow_window         pipeline             flow update misses the newest record
no_candidate_booking   pipeline             write buffer overflow
early_release          pipeline             write buffer overflow
no_holdoff             register_port        acknowledge of another request's data
short_clear            register_port        acknowledged request performed again
=====================  ===================  =========================================

6 Limits
========

The exchange model uses 2-bit timestamps, one ITL word and one flow slot, so
saturation, wrap and slot exhaustion beyond one slot are not modelled. It
treats each event as atomic and takes the key swap of responder frames as
given.

The pipeline model offers an event from one source in every cycle, from
three event types, and idle cycles come only from stalls. A trial run with
idle cycles as well, made while the model was written and kept in no
record, had explored 10 million states after 280 s and was stopped, so gaps
between events are explored only where a stall makes them. The flow
banks use one word each, so only the exchange and ITL buffers can overflow.
Round robin over four ports, maintenance operations, the outlier queue, the
table clear and BIST are left out, so the 13-cycle limit is checked for the
fixed path and the issue stalls only.

The register port model runs one request at a time, abstracts the reset
synchronizers and the data buses, and uses a 12-tick clear for the
256-cycle one.
