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
behaviour are specified in ``interface.rst``. How the block is built is
described in ``specification.rst``.

2 Views
=======

The views are built from a clean checkout by the ``Makefile`` and are never
committed. The hand-off views and their make targets are listed below. The
final layout is the output of the ECO stage on the routed database, and the
routed database's own files are kept beside it as ``routed.*``.

=======  ====================  ================================================================
View     Make target           File in build/pnr (netlist: build/synth)
=======  ====================  ================================================================
GDS      ``gds``               ``final.gds``
LEF      ``views``             ``exchange_analytics.lef``
Liberty  ``views``             ``exchange_analytics_slow.lib``, ``_typical.lib``, ``_fast.lib``
netlist  ``synth``, ``eco``    ``exchange_analytics.synth.v``, ``final.v``, ``final_pg.v``
SPEF     ``eco``               ``final.spef``
SDC      none, committed       ``constraints/func.sdc``, ``constraints/shift.sdc``
=======  ====================  ================================================================

The Liberty models are written for the slow, typical and fast corners from the
routed database with extracted parasitics, and the LEF abstract from the
typical one. The hand-off also holds the IR maps of both rails at the stated
load, and simulations of scan shift through each chain and of memory BIST on
the netlist (``make gate``).

3 Pins and Port Timing
======================

3.1 Edges
---------

The pins are placed on the edges below. North and south pins are on M5, east
and west pins on M4.

========  =====  ======================================================
Edge      Pins   Ports
========  =====  ======================================================
north     522    ``clk``, ``rst_n`` and the four event streams, over the
                 centre of the strip, facing the port logic
south     66     outlier stream, facing the telemetry block
east      81     register port
west      17     ``scan_en``, ``scan_in``, ``scan_out``
========  =====  ======================================================

3.2 Budgets
-----------

The block is timed with the outside delays and loads below. The chip-level
paths into and out of each port must fit within the outside delay, measured
from the mean arrival of the clock at the block's port registers.

=================================  ============  ==============  ======================
Ports                              Outside (ps)  Inside (ps)     Driver, load
=================================  ============  ==============  ======================
event inputs, ``eventN_ready``     460           650             BUFx2, 4 fF
outlier stream, ``outlier_ready``  575           535             BUFx2, 10 fF
register port                      2,000         1,965           BUFx2, 4 fF
all ports in ``shift``             3,000         6,965           BUFx2, 4 fF
=================================  ============  ==============  ======================

4 Clocks and Resets
===================

4.1 Clocks
----------

``clk`` must be the port word clock that times the event streams and the
outlier stream, 873 MHz, or its phase at the boundary. ``reg_clk`` must be the
clock of the register host, 250 MHz. The two are asynchronous, and the block
synchronizes between them itself. In scan shift both ports must carry the same
100 MHz tester clock.

4.2 Resets
----------

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each may be
asserted alone, at any time. All flip-flops reset synchronously. The clock of
a domain must therefore run while its reset is low, and the reset must stay
low for the minimum width of interface section 7. A shorter pulse reaches the
logic only after the pin is released and can cut the first access after the
release.

A reset takes effect two to three cycles after its pin falls, once it has
passed the synchronizer. From then on each ``eventN_ready`` and
``outlier_valid`` is low. An event transferred in the cycles before is lost
with the reset. After a core reset the tables are cleared, and ready rises
about 261 cycles after ``rst_n`` rises (interface section 7). The register
host should drop ``reg_req`` while the register port is in reset, because an
access completed just before the synchronized reset arrives is not
acknowledged.

5 Scan
======

The block has eight scan chains between ``scan_in[7:0]`` and
``scan_out[7:0]``, each within 10% of the mean length. ``scan_en`` selects
shift when high and is timed as a static level in each mode. It must therefore
change only while the clocks are stopped. Chains that change clock domain
contain a lockup latch. The chain lengths are (measured figure pending).

6 Power
=======

6.1 Bumps and straps
--------------------

The block is 522.3 x 89.1 um. VDD and VSS bumps alternate on a 50 um grid,
with the first VDD bump 25 um in from the southwest corner of the block, which
puts 10 VDD and 10 VSS bumps on it in the rows at 25 and 75 um. The pattern
repeats at 100 um along each axis, and each copy must be placed with its
southwest corner on the same bump pattern. The block draws the M8 (horizontal)
and M9 (vertical) straps over its area as VDD and VSS pairs, and each bump
lands only on the straps of its net under its pad. No chip-level wiring may be
drawn on M8 or M9 over the block. Signals and clocks are routed on M7 and
below.

6.2 IR drop
-----------

The chip allows a static drop of 3% of 0.7 V per rail at 1.25 times the
power-virus power. Drops at different levels add, and the limit is divided
between them. The block takes the whole on-die share. It is signed off at 2.4%
(16.8 mV) at the power-virus power, the same bound as 21 mV at 1.25 times that
power, measured from its bump pads to each cell. This holds only because the
bumps over the block feed its straps directly, with no chip-level grid in
between. The drop in the bumps and the package lies outside this limit.

The block's figures are listed below.

=====================================  ===============================================
Figure                                 Value
=====================================  ===============================================
power at the power-virus workload      (measured figure pending)
drop on VDD, at 1.0 x                  (measured figure pending)
drop on VSS, at 1.0 x                  (measured figure pending)
drop of the first placed design        12.8 mV (1.83%) at 88.2 mW (estimate from an
                                       assumed activity, specification 9.3)
macro power, each, at 1.0 x            2.0 mW (estimate)
=====================================  ===============================================

7 Register Port
===============

The register port uses a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, waits
for ``reg_ack``, takes ``reg_rdata``, drops ``reg_req``, and may raise it
again once ``reg_ack`` is low. With the core serving, a plain register access
is acknowledged four or five ``reg_clk`` cycles after ``reg_req`` rises. The
time is longer for an indirect access, and while the core is in reset or
clearing its tables, and the port starts no access for four ``reg_clk`` cycles
after its reset. The rules are those of interface section 6.

8 Neighbours
============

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

9 Twelve Copies
===============

All twelve copies use the same views and differ only in placement and
connection. Each copy has its own clocks and resets, register port, eight scan
chains and bumps. The chip therefore carries 144 SRAM macros in these blocks
and 96 scan chains from them. Each copy must land on the same bump pattern
(6.1), which holds when the copies stand at a pitch that is a multiple of 100
um along the stripe.
