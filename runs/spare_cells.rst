.. ======================================================================
.. spare_cells.rst : spare cell islands of release 1.3
.. ======================================================================

=====================================
Spare Cells for Metal-Only Fixes
=====================================

Release 1.2 added cells, so its ECO changed the base layers and could not
have been made after masks. Release 1.3 places islands of spare cells in the
free sites of release 1.2's layout (final DEF sha256 ``e54bb1cf2518501a``),
so that a later fix can be made in the metal and via layers alone. Function,
ports, pins, outline and every start cell stay as they are. This record
gives the plan and what was built, the stage, the frozen figures, timing,
clock and power before and after, and what failed or went unchecked.
Sign-off figures are those of spare sign-off 2, which renewed the spare
configuration's rows of ``runs/signoff.csv`` (``--record``) on the layout
that the first release run of version 1.3 built, and which the release run
(``runs/release_1_3.rst``) rebuilt byte for byte.

1 Plan and result
=================

Each island holds one copy of a 17-cell module (integration notes 14.1)
with a ``TIELOx1`` and a ``TIEHIx1`` of its own. The islands stand where a
fix is likely and where standard cells can stand at all: the 208.9 um
centre, the twelve 10 um bank channels and the 10 um east end. Row slivers
above and below the macros are blocked. The plan and the built layout are
compared below.

====================================  ======================  =====================================
Item                                  Plan                    Built
====================================  ======================  =====================================
centre grid                           4 rows, about 35 um     4 rows at 12.3, 34.9, 57.4 and 79.9 um
                                      pitch, 24 islands       up, 6 columns at 34.8 um, 24 islands
unit islands                          P6, P9, outlier queue,  at the median place of each unit's
                                      register file           registers (P6 and P7 stage registers,
                                                              P9 and update registers, outlier queue,
                                                              register file)
bank channels                         two in each, 24         two in each, at a quarter and three
                                                              quarters of the core height, 24
east end                              two                     two, as the channels
spares, ties                          918, 108                918, 108 (``make spare-census``)
share of placed cells, of cell area   1.7%, 1.1%              918 spares, 1.66% of release 1.2's
                                                              55,213 placed cells, 1,026 cells with
                                                              the ties; 114.9 um2, 1.12% of its cell
                                                              area
largest distance from a cell to an    about 30 um (x plus y)  27.05 um (``_62956_``, NAND2x1, to
island                                                        island c16)
island extent                         compact group           at most 4.4 by 3.0 um
====================================  ======================  =====================================

The count and places follow the plan. The four unit islands fall near grid
islands: P6 and P9 sit within 10 um of c24, and the register file's island
within 5 um of c35. They add stock where a fix is most likely rather than
reach, which the grid already gives. The bank channels hold their logic in
their north half, next to the macro pins, so each south island stands among
few cells. It is kept there because the cells of the south half must be
within reach too.

2 Stage
=======

``flow/spares.tcl`` (``make spare-layout``) reads release 1.2's routed
database and checks every cell against the table of release 1.2's final
DEF (``flow/start_cells.py``, taken only at the hash in
``spares/release_1_2.sha256``). It removes the fill, creates the 1,026 cells
by name at their grid points, and legalizes them with every start cell
locked. Each island then gets its own tie net, and its two flops and clock
gate hang on one leaf of the ``clk`` tree. A leaf is taken only if it
drives register clock pins alone, with no buffer, clock gate or macro below
it, and if every register that it clocks keeps 15 ps of hold at FF in both
modes with the stage's own extraction. Each island takes the nearest such
leaf, one island a leaf. Only the 54 tie nets and the 54 leaves are routed
again. The fill is put back, and the stage stops before it writes the
layout if a start cell moved, changed size or went away. Its log:

.. code-block:: text

   spares: start: 64753 cells from build/spares/pnr/start_cells.txt, all in place
   spares: centre 161.35 to 370.31 um, channels 9.96 um
   spares: 54 islands
   spares: 1026 cells created
   spares: 1485 leaf nets of clk that drive registers only
   spares: 1404 leaf nets keep 15.0 ps of hold at their registers
   spares: 108 nets to route: 54 ties, 54 clock leaves
   spares: start cells moved 0 (), resized 0 (), removed 0 (); cells added 1026; nets routed again 108

The stage took 34 s on 8 threads in the first release run (peak 4.8 GB),
and detailed routing ended with no violation. Most islands found a leaf within 2 um (median 1.2 um). Twelve
took a leaf more than 10 um away: the south islands of the bank channels
(12 to 46 um) and both east-end islands (24 and 41 um), since no register
leaf passes there. The longest new clock stub, from ``spare_xch_bank1_s``
to its leaf, is about 57 um. Sign-off's clock and hold figures below include
these stubs.

``make spare-stop-bad`` gives the stage three bad starts, made from release
1.2's database by ``flow/bad_start.tcl``: one start cell moved by a site,
one resized and one renamed. Each stops the stage with the message that
names the cell, and no layout is written:

.. code-block:: text

   spares: the start database differs from its table: start cells moved 1 (_43970_), resized 0 (), removed 0 ()
   spares: the start database differs from its table: start cells moved 0 (), resized 1 (_43970_), removed 0 ()
   spares: 1 cells of the database are not in the start table, first _43970__renamed

3 Frozen figures
================

The spare configuration (``signoff/exchange_analytics_spares.toml``) keeps
placement, netlist, pins, pin order, outline and clock tree against release
1.2's final DEF, with ``spare_*`` excepted. Every kept item reported 0 changes outside ``spare_*``, and the goals
passed. The figures are listed below.

======================  ============  =====================================
Figure                  Goal          Spare sign-off
======================  ============  =====================================
cells moved             0             0
cells removed           0             0
cells resized           0             0
cells added             at most       972
                        1,026
nets rerouted           none set      179
======================  ============  =====================================

Sign-off counts 972 cells added, 54 fewer than the stage created. The 54
are the ``TIEHIx1`` cells (``spare_*_tiehi``). The frozen check prints no
names, but the netlist that it writes of the spare layout (``frozen/final.v``
in the spare sign-off folder) holds each tie-high cell with an empty pin
list, as it holds fill and decap cells, and of the cells that are not in its
start netlist exactly 972 have a connection: the 918 spares and the 54
``TIELOx1``. The final DEFs agree. Release 1.3 holds 604 components more
than release 1.2, which are the 1,026 spare cells less 422 fill and decap
cells, and no other master changed its count. The cells added are listed
below by master, with those that have a connection in sign-off's netlist.

==================  ===================  ===================
Master              Release 1.3 minus    Connected in
                    release 1.2 (DEF)    sign-off's netlist
==================  ===================  ===================
``SDFHx1``          108                  108
``ICGx1``           54                   54
``NAND2xp5``        108                  108
``NOR2xp33``        108                  108
``AOI22xp5``        108                  108
``OAI21xp5``        54                   54
``AO21x1``          54                   54
``XNOR2xp5``        108                  108
``INVx1``           108                  108
``BUFx2``           54                   54
``HB1xp67``         54                   54
``TIELOx1``         54                   54
``TIEHIx1``         54                   0
total               1,026                972
fill and decap      -422                 none
==================  ===================  ===================

Sign-off counts 179 nets rerouted against the stage's 108: detailed routing
also moved the wiring of 71 neighbouring nets, which the stage did not
select. Those moves are metal and via changes and leave every cell in
place.

4 Timing, clock and power
=========================

The timing, clock and power figures of release 1.2's layout and the spare
layout are listed below. Both columns come from sign-off of the first
release run of version 1.3, whose ECO sign-off repeated release 1.2's
figures, and the spare column equals spare sign-off 2's. The clock spread
and the hold buffers are from the clock census (``make eco-census``,
``make spare-clock-census``).

=======================================  ====================  ====================
Figure                                   Release 1.2 layout    Spare layout
=======================================  ====================  ====================
setup WNS at SS, ``func``                +98.64 ps             +98.63 ps
setup WNS at SS, ``shift``               +1,060.0 ps           +1,060.0 ps
hold WNS at FF, both modes               +7.23 ps              +8.34 ps
port skew, ``clk`` at SS                 36.97 ps              36.88 ps
``clk`` clock pins                       16,303                16,411
clock slew at TT                         27.6 ps               32.7 ps
                                                               (``spare_xch_bank1_s_sdf0``)
``clk`` spread at registers and SRAMs    108.7 ps SS, 69.7 FF  109.2 ps SS, 69.7 FF
hold buffers                             1,218                 1,218
power at the power-virus workload        38.833 mW             38.862 mW
internal, switching, leakage             9.501, 3.739, 1.593   9.518, 3.750, 1.593
static IR drop at 1.0 x                  0.53% VDD, 0.61% VSS  0.53% VDD, 0.61% VSS
IR drop at the stated load               0.77% VDD, 0.85% VSS  0.77% VDD, 0.85% VSS
placed cells, cell area                  55,213, 10,289.0 um2  56,239, 10,404.0 um2
wire length, vias                        1,006,089 um,         1,007,085 um,
                                         786,755               790,769
SLVT share                               2.83%                 2.78%
=======================================  ====================  ====================

The spares add 0.029 mW on the power-virus workload, 0.07% of the block's
power. Nearly all of it is clock power: the 162 spare clock pins load their
leaves and toggle with them, while the tied logic does not switch, and
leakage rises by 0.1 uW. The worst hold path at FF is the same as in
release 1.2 (``event3_data[28]`` to ``u_ingress3.head_operation[48]``), and
its slack rose by 1.1 ps. That rise comes from the port's launch reference,
as ``metal_fix.rst`` section 8 traces it. The worst
setup path (``near_match`` to ``update_record``) lost 0.01 ps. The slowest clock
transition is now at the end of the longest spare clock stub, 32.7 ps
against the 60 ps limit.

5 Project checks
================

Every project check of ``make spare-signoff`` passed on the spare layout in
the release run. Their figures are listed below.

=========================  ==========================================================
Target                     Result
=========================  ==========================================================
``spare-census``           54 islands of 17 spares and 2 ties, 2,052 inputs tied, 972
                           outputs open, 162 clock pins on 54 leaves (at most 3 on a
                           leaf, 159 below a clock gate of the design), every placed
                           cell within 30 um of an island (24,390 cells within 10
                           um, 32,416 within 20 um, 7,935 within 30 um, the largest
                           27.05 um: ``_62956_``, NAND2x1, to island ``c16``)
``spare-gate``             the eight chains equal release 1.2's in length and
                           polarity (0 of 8 differ, 16,290 scan flops counted, the
                           108 spare flops left out), BIST with no fault and with a
                           stuck cell in each macro, each setting only its own bit,
                           54,996 macro clock pulses, equal to the ``ce_in`` cycles
                           in every bank, and SLVT 2.78% (1,564 of 56,239 cells)
``spare-bench-gate``       the three ``first_*`` runs of the ECO testbench and the
                           release testbench's ``latency`` (13 cycles) and
                           ``exchanges`` runs pass on the spare netlist
``spare-xcheck``           no unknown control output after reset
``spare-ir-maps``          5.40 mV (0.77%) on VDD and 5.95 mV (0.85%) on VSS at the
                           stated load of 48.58 mW
``spare-clock-census``     ``clk`` arrivals at registers and SRAMs over 109.2 ps at
                           SS and 69.7 ps at FF, 1,218 hold buffers
``spare-hold-map``         the hold buffer picture
``spare-reach``            the setup slack limit of a fix, 178.9 ps, with 198 ``func``
                           endpoints below it (integration notes 14.4)
=========================  ==========================================================

The census measured 64,741 cells where sign-off places 56,239, because it
selects cells by LEF class. It measures every placed cell of class
``CORE`` other than fill and decap (``CORE SPACER``) and the spares, and
that includes the 9,528 tap cells and the 1,285 tie cells of the netlist.
Sign-off's 56,239 equal the 53,928 logic cells, those 1,285 ties and the
1,026 spare cells, without the taps. The census now gives its distance
figures by class, and ``make spare-census`` on the spare layout reports
them as below (distances along x plus along y, in um).

========  ======  ==========  ==========  ==========  ===========================
Class     Cells   To 10 um    To 20 um    To 30 um    Largest
========  ======  ==========  ==========  ==========  ===========================
logic     53,928  20,475      27,525      5,928       27.05 (``_62956_``, ``c16``)
tap       9,528   3,433       4,314       1,781       25.62 (``itl_bank0_n``)
tie       1,285   482         577         226         24.54 (``itl_bank0_n``)
total     64,741  24,390      32,416      7,935       27.05
========  ======  ==========  ==========  ==========  ===========================

The figures quoted above are those of the total row and stay as they were.
The largest distance, 27.05 um, is that of a logic cell, so it is also the
figure for logic cells alone. The 30 um limit is still applied to all three
classes.

The must-fail targets were run in the project's checkout on the same
layout. ``make spare-census-bad`` refuses a copy with an open spare input
and one with a connected spare output, each with its own message. ``make
spare-gate-bad`` stitches one spare flop into a chain link, and exactly that
chain differs from release 1.2. ``make spare-bench-gate-bad`` moves a flag
flop's input onto a spare tie net, and every ``first_*`` run fails. ``make
spare-xcheck-bad`` cuts the outlier count's reset, and the reset run fails.
``make spare-reach-bad`` refuses release 1.2's layout, which has no island.
``make spare-stop-bad`` is described in section 2.

``make spare-ir-windows`` ran once on the spare layout in the checkout. The
table clear draws 57.56 mW and drops 8.70 mV (1.24%) on VDD and 7.59 mV
(1.08%) on VSS, and BIST draws 69.29 mW and drops 13.14 mV (1.88%) and
11.47 mV (1.64%), within the 2.4% limit at their own power, as on release
1.2's layout.

6 Picture
=========

The islands over the layout are shown below, drawn by ``make spare-map``
(``flow/spare_map.py``). Centre grid islands are orange, the unit islands
red, the bank channel islands cyan and the east-end islands magenta. The
lower view enlarges the centre.

.. image:: images/spare_cells.png
   :width: 100%

7 What failed or went unchecked
===============================

* The first release run of version 1.3, from a fresh clone of commit
  ``17a0143``, passed every check of the base and ECO configurations and 29
  of the spare configuration's, and every project check, but ended SIGNOFF
  FAIL for the spare configuration, because ``runs/signoff.csv`` had no row
  for it (``record``). Spare sign-off 2 ran every check again with
  ``--record`` on that layout in the project's checkout, its rows were
  committed, and the release run was made again.
* Sign-off counts 972 cells added and 179 nets rerouted, where the stage
  created 1,026 cells and routed 108 nets (section 3). The 54 left out are
  the ``TIEHIx1`` cells, found after the release (section 3).
* The south islands of the bank channels and both east-end islands took
  leaves 12 to 46 um away, because no register leaf passes near them. Their
  clock stubs are the longest in the layout (about 57 um from
  ``spare_xch_bank1_s`` to its leaf driver) and give the slowest clock
  transition, 32.7 ps. A fix that uses one of their flops should move its
  clock pin to a nearer leaf.
* 53 of the 54 islands hang on leaves behind clock gates of the design, so
  a fix that needs the free-running clock must always move a spare flop's
  clock pin.
* The unit islands stand near grid islands (``p9`` 6.5 um and ``p6`` 9.1 um
  from ``c24``, ``regfile`` 4.9 um from ``c35``, ``outlier`` 17 um from
  ``c14``), so they add stock where a fix is likely rather than reach.
* The census finds spares by their prefix and checks that each clock pin is
  on a ``clk`` leaf, not that the leaf is the nearest usable one. The scan
  count leaves the spare flops out by name, so a fix that stitches one in
  must change that match.
* The spares were never driven in simulation at release 1.3, and no trial
  metal-only fix was made on a copy. Release 1.4 is the first use of the
  stock, with 17 spares driven in its netlist runs (``runs/metal_fix.rst``).
  The slack limit of ``make spare-reach`` rests on a model fitted to the 20
  worst paths' drivers and one insertion probe, which the model
  overestimates by 9% (integration notes 14.4).
* The must-fail cases of ``spare-gate-bad`` and ``spare-bench-gate-bad`` are
  ``sed`` scripts that name nets of this layout, and stop with an error if
  they no longer change the lines they were written for.
* ``make spare-stop-bad`` reaches the start check only, before any change.
  After the release, ``make spare-stop-end-bad`` changes a start cell after
  routing (moved, resized, removed or added) and sees the stage's second
  check stop it each time, naming the cell, with no layout written.
* ``make handoff`` wrote the hand-off of the first release run from the
  layout whose sign-off had failed on ``record``, and put that verdict in
  the manifest's first line. After the release, the hand-off's verdict step
  stops it, before any file is written, on any verdict but SIGNOFF PASS
  (``make handoff-stop-bad``).
* Timing, power and drop rest on the SRAM's typical-only views and are
  estimates, as for release 1.2.
