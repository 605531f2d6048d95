.. ======================================================================
.. placement_first.rst : first placements of the strip floorplan
.. ======================================================================

==========================================
First Placements of the Strip Floorplan
==========================================

The layout flow was run through detailed placement on the netlists that
synthesis gave while the RTL was being completed, with the frozen outline of
``flow/exchange_analytics.outline.tcl`` (520.1 x 86.9 um core). Timing is at
SS with ideal clocks and placement parasitics. Until the functional SDC
bounded the lockup latch's path (see 3), the runs of sections 1 and 2 read a
copy of it with that path bounded as a crossing; section 4 reads the
committed SDC.

1 Scan chain order
==================

Chains were first cut from one serpentine over the whole strip, so each chain
covered one eighth of its length. The chains in the east then began and ended
up to 500 um from their ports on the west edge. The worst path was the end of
chain 7, from a ``reg_clk`` flop to ``scan_out[7]``::

    Startpoint: u_reg_port.xaddr[9]$_DFFE_PP_ (reg_clk)
    Endpoint: scan_out[7] (output port clocked by clk)
      4 x BUFx3 ...                   747.65   data arrival time
                                      685.00   data required time
                                      -62.65   slack (VIOLATED)

The stitcher now lays the chains of ``clk`` out as loops in bands of rows:
east along the upper half of a band, back west along its lower half, so both
ends are near the ports. The last chain takes the ``reg_clk`` flops behind the
easternmost ``clk`` flops and runs back west through them. All scan port paths
met; the end of chain 7 still depends on where the placer puts the register
port.

=============================  =================  ===================  ================
Run (netlist of 17:22 UTC)     Slices along x     Bands, ending east   Bands, back west
=============================  =================  ===================  ================
placed WNS (ps)                not run            -68.3                +11.8
placed TNS (ps)                                   -68.3                0
failing endpoint                                  ``scan_out[7]``      none
=============================  =================  ===================  ================

The slices were run on the netlist of 16:31 UTC only (-62.7 ps, the path
above).

On the netlist of 17:29 UTC chain 7 ended on ``u_reg_port.u_ack_sync.stage1``,
a synchronizer's first stage, which the stitcher had missed: the synchronizer
resets synchronously, so an AND gate stands before its data pin. The path to
``scan_out[7]`` then had no clock relation at all (-1059 ps). The stitcher now
searches the logic before each candidate's data pin for a flop of the other
clock or an asynchronous reset port, and the run met (+35.1 ps, TNS 0).

2 Bank fences
=============

Unconstrained, the placer pulls most of each exchange and flow bank
scheduler into the centre (median cell 60 to 100 um from its macro), and only
the ITL schedulers stay in their channels. Fences that hold each scheduler in
its channel were tried twice.

==========================================  ==================  ==========  ================
Run (netlist of 16:31 UTC unless stated)    WNS of clk (ps)     TNS (ns)    Over 115% demand
==========================================  ==================  ==========  ================
no fences                                   +49.4               0           9% of the die
fences on named registers (flat netlist)    -245.4              -16.8       52% of the die
fences on whole schedulers                  -970.5              -147        12% of the die
==========================================  ==================  ==========  ================

In a flat netlist only the registers carry the instance name, so the fence
held the registers while their logic stayed in the centre, and every bank
path crossed the strip twice. With the scheduler kept as a module (a trial
synthesis of the RTL of 17:18 UTC, not committed), placement
repair joined the identical address inverters of the ITL banks into one chain
through three banks::

    u_decide.itl_write_index[9] -> u_itl_bank2/_2700_ -> u_itl_bank1/_2700_
      -> u_itl_bank0/_2700_ -> ... -> u_itl_bank1/buffer_empty   -970.54 slack

Fences are therefore off (``bank_fences`` in ``flow/settings.tcl``). They
need the scheduler kept as a module and repair kept from sharing cells across
its boundary. The buses also need the read data ORed inside the bank
schedulers, outer bank into inner bank, so that each table and side sends one
return bus to the centre instead of one per bank.

3 Checks seen to fail
=====================

The floorplan check failed as it should on the placed design of 17:22 UTC
with a feed-point file whose VDD and VSS lists were swapped::

    FAIL  power_sources          120 sources, 120 off their net's strap or bump {VSS M9 22.500 22.500} ...
    11 passed, 1 failed

The floorplan stage stopped on a copy of the constraints that names a port
which does not exist (``STA-0366``). The placement report stops on the
committed SDC, because the lockup latch of chain 7 leaves a ``clk`` to
``reg_clk`` path in functional mode that no exception bounds (``STA-1010``).

4 Placement of the netlist of 17:51 UTC
=======================================

The netlist of 17:51 UTC (36,583 instances, 6,160 um2 of cells) was placed
with the committed SDC. The results are listed below.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
placed WNS, TNS (SS, ideal clocks)  +0.7 ps, 0
worst hold (ideal clocks)           -5.5 ps, 5 ends at input ports
utilization after repair            55%
SLVT share                          2.3% of 44,903 cells
scan chains                         1609 to 1610 flops, one lockup latch
global route                        9,837 gcell edges over the adjusted
                                    capacity, all with free tracks
==================================  ==========================================

The worst paths are logic, not wire, as the breakdown below shows (ps).

================================  =====  ======  ======  =====  ========
End register                      Slack  Logic   Buffer  Wire   Span um
================================  =====  ======  ======  =====  ========
u_reg_file.g_counter[4].count     0.7    905     0       65     19
u_update.p7_stage                 9.6    917     0       65     5
u_decide.exchange_write_enable    15.7   955     0       80     1
u_itl_bank2.rd_data               63.2   0       345     141    494
u_xch_bank1.bist_fail             68.0   401     378     136    39
================================  =====  ======  ======  =====  ========

The 32-bit event counters of the register file, the P6 request into the
update stage and the P5 write enables each take over 900 ps of logic in one
cycle. The ITL bank 2 read register is reached from ``scan_in[7]`` across the
strip. The BIST compare fans one expected bit out to 128 comparators and
reduces them in the same cycle. The exchange and flow bank schedulers sit
mostly toward the centre (median cell 20 to 120 um from their macros), the ITL
ones in their channels.
