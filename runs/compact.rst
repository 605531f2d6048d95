.. ======================================================================
.. compact.rst : outline trial and layout of the compact derivative
.. ======================================================================

==========================
The Compact Derivative
==========================

Release 1.6 adds a derivative of the 873 MHz grade whose core is 100 um
shorter in its centre: 439.51 x 90.18 um (8,139 sites by 334 rows) in a
die of 441.67 x 92.34 um, 40,783 um2 against 50,018 um2. It keeps
release 1.4's function, clocks, constraints and port budgets, the macro
row, both sides and the east end, and it is a new layout from the RTL,
built by the 873 MHz grade's stages in its own build folder with its own
outline, pins, settings and bump points. This record gives the census of
cell area by region on release 1.4's layout, the trial at 100 um and the
attempts that followed it, the outline kept, the closure of the layout,
the figures at the end and what failed or went unchecked. Figures of the
final layout are those of the derivative's sign-off run with
``--record``, which wrote its row of ``runs/signoff.csv``, unless a row
names another run.

1 Census of release 1.4's layout
================================

Cell area was counted by region on release 1.4's fixed layout
(``make compact-census``, ``flow/region_census.py``,
``build/compact/census/fix_final.rpt``). The regions are found from the
macros: the twelve bank channels on the macros' pin sides, each split at
mid-height, the centre between the two innermost channels and the east
end. A cell belongs to the region that holds its centre, and density is
the area of logic, spare and tap cells over the free rows of the region.
The table below gives the centre, the densest halves and the east end.

==================  ==========  ==========  ========
Region              Free rows   Cells       Density
                    (um2)       (um2)
==================  ==========  ==========  ========
centre              18,844.0    8,283.1     44.0%
flow_bank2 north    402.7       257.2       63.9%
xch_bank2 north     357.9       164.5       46.0%
itl_bank3 north     357.9       164.9       46.1%
flow_bank0 south    357.9       15.9        4.4%
east end            808.4       30.4        3.8%
all regions         28,409.9    10,681.8    37.6%
==================  ==========  ==========  ========

Every channel holds its logic in its north half, and the south halves of
the exchange and flow channels are 3.5 to 6% full. The schedulers'
own named cells lie as follows. The exchange and flow schedulers stand
70 to 100% in the centre, with their median cell 42 to 111 um from their
macro, and the ITL schedulers stand about 35% in their channel, 18 to 35%
in the centre and the rest in the channels beside theirs. The centre
therefore holds most of the logic that a shorter centre would have to
give back to the channels.

2 Trial at 100 um
=================

The trial is the derivative's outline and pins with the 873 MHz grade's
placement settings (``compact/attempt_0.tcl``, ``make compact-attempt-0``).
Its netlist is release 1.4's synthesis, byte for byte, since the
derivative changes no line of the RTL. For the placed timing it is set
against two layouts at the same stage: the 873 MHz layout (release 1.1's
stages, whose netlist is the release 1.0 RTL) and the derivative's own
netlist placed on the 873 MHz outline and pins (``make compact-reference``,
placement only).

=====================================  ==========  ===========  ==========
Figure                                 873 MHz     Derivative   Trial
                                       layout      netlist on   (100 um)
                                                   873 outline
=====================================  ==========  ===========  ==========
worst setup, placed, ideal clocks      -98.5 ps    +71.9 ps     +32.6 ps
worst setup after repair, global       +52.9 ps    (not run)    +10.8 ps
route, SS
centre density, placed                 (not run)   39.1%        53.5%
densest channel, placed                (not run)   54.3%        62.6%
centre density after repair            (not run)   (not run)    57.9%
densest channel after repair           (not run)   (not run)    68.1%
channels over 60% after repair         (not run)   (not run)    5 of 12
global route overflow                  none        (not run)    none
=====================================  ==========  ===========  ==========

Placed timing before repair is not a fair measure here: the 873 MHz
layout's -98.5 ps is a long wire from ``u_decide`` to exchange bank 1
that repair removes, and at global route, after repair, that layout
keeps +52.9 ps. The reference placement of the same netlist could not be
taken through the tree: the tree script failed on a centre tap region
that held no sink (``insert_buffer`` with no loads), which is listed in
section 7. The trial is therefore judged at global route against the 873
MHz layout, where it is 42 ps short of it.

The trial's worst path at global route runs from
``u_decide.itl_write_index[3]`` to the entry clock gates of ITL bank 3.
On the 873 MHz layout the comparison of the index lies beside the decide
stage at x = 276 um and one buffered wire carries the result 235 um to
the bank, with 259 ps of slack. On the trial the index itself fans out
to 26 loads across 100 um, and the comparison stands at x = 330 to
356 um, between the centre and the bank's channel, where the centre has
no room for it:

.. code-block:: text

   u_decide.itl_write_index[3]/QN    227.7 um   404.2 ps
   rebuffer5714/A                    298.1 um   563.2 ps
   rebuffer3408/Y                    330.6 um   713.6 ps   26 loads
   _52659_/Y                         351.6 um   937.3 ps
   load_slew8652/Y                   356.0 um  1254.4 ps
   u_itl_bank3...u_icg/ENA           411.6 um  1263.7 ps   slack +6.0 ps

The census of the trial after repair shows the cause of both figures.
The placer fills each channel to its 62% target, repair adds about 6%
there, and the centre stays at 58%. The exchange schedulers move partly
into the channels beside the centre (xch_bank2 and xch_bank3 have 63 and
68% of their named cells outside the centre), so the channels next to
the centre are the fullest. Global route has no overflow. The clear and
BIST windows were measured on the trial carried through route and
repair (``make compact-trial-windows``), with the router's extraction
and 2.0 mW a macro:

======  ========  =============  =============
Window  Power     VDD drop       VSS drop
======  ========  =============  =============
clear   57.12 mW  8.68 mV 1.24%  7.60 mV 1.09%
BIST    66.31 mW  9.85 mV 1.41%  9.10 mV 1.30%
======  ========  =============  =============

The BIST window keeps 1.0% of its 2.4% limit, far from the 0.2% at
which the plan would narrow the M8 and M9 pair pitch, so the pitch stays
at 10 um. The placement's own wire estimate was tried first for these
runs and refused by the power step, since it leaves the clock nets out.

3 Attempts
==========

The trial left five channels over 60% after repair and setup 42 ps short
of the 873 MHz layout, so the outline was not kept as it stood. Each
attempt changes one thing in its own settings file, and each was read at
placement and after repair at global route (``make compact-attempt-N``,
``make compact-census``).

=========  ==============================  ========  ========  ==========  ==========  ========
Attempt    Change                          Setup,    Setup,    Centre      Densest     Channels
                                           placed    global    after       channel     over 60%
                                                     route     repair      after
                                                                           repair
=========  ==============================  ========  ========  ==========  ==========  ========
0 (trial)  none                            +32.6 ps  +10.8 ps  57.9%       68.1%       5 of 12
1          slivers above and below the     +24.4 ps  +65.2 ps  56.0%       69.2%       3 of 12
           macros opened as rows
2          placement density 0.56          +52.0 ps  -36.4 ps  55.3%       67.0%       7 of 12
           instead of 0.62
3          channels placed at 54%,         +41.8 ps  +74.1 ps  59.8%       60.1%       1 of 12
           the rest at 62%
=========  ==============================  ========  ========  ==========  ==========  ========

Attempt 1 gave the channels 727 um2 of rows above and below the macros,
and the placer put 254 um2 of cells there, but the channels stayed as
full. Attempt 2 spread the whole strip further, so the south halves
filled too, and its worst path was again an index of the decide stage
into a bank's entry clock gates (``u_decide.exchange_write_index[8]`` to
exchange bank 3, -36.4 ps). Attempt 3 places each channel at 54% with a partial blockage
that holds only through global placement (``flow/global_place.tcl``,
setting ``channel_density``), since detailed placement refuses the taps
under a partial blockage. The excess goes to the centre, which ends at
59.8% after repair, and the densest channel is at 60.1%
(flow_bank0), with six of the 24 halves between 60.3 and 61.5%. Global
route has no overflow, and setup at global route is 21 ps better than the
873 MHz layout's. No fence was used.

The 100 um outline is kept with attempt 3's placement, and attempt 3's
setting is the derivative's (``compact/settings.tcl``).

4 Outline, pins, grid and bumps
===============================

The outline is frozen in ``flow/exchange_analytics_compact.outline.tcl``,
written by the outline step with ``centre_shorten`` of 100 um: the 873
MHz grade's rows less 1,852 sites, 8,139 sites by 334 rows, a core of
439.51 x 90.18 um and a die of 441.67 x 92.34 um (40,783.4 um2). The
starting utilization by the count of specification 7.1 is 65.0%. The pin
file is made by ``flow/compact_pins.py`` from release 1.4's pins and both
outlines: north and south runs over the shorter centre scaled evenly on
the M5 grid, the east edge moved 100.008 um west. Each macro meets its
M5 straps as on the 873 MHz layout, and the M8 and M9 pair pitch stays at
10 um (section 2). The bump points, nine VDD and nine VSS bumps with six
points under each, are written by ``flow/power_sources.tcl`` from the
derivative's grid into ``signoff/exchange_analytics_compact.bumps.toml``.

5 Cell name
===========

Sign-off's frozen check writes the start layout as a netlist and links it
under the design's top module. With the RTL copy's top module named
``exchange_analytics_compact``, the check against release 1.4's fixed DEF
failed (``Module `exchange_analytics_compact' not found``). It was tried
again with sign-off 1.6d on a stand-in of one buffer and three pins: a
start DEF of design ``exchange_analytics`` against a final DEF and netlist
of ``exchange_analytics_compact`` gave the same error, and the same pair
under one name passed. The layout therefore keeps the top module
``exchange_analytics``, and ``make handoff`` renames the LEF macro, the
Liberty cells and libraries, both netlists, the DEF and SPEF design and
the GDS top cell as it copies them. The row ``compact-cell-name`` of
``signoff/pending`` stays open.

6 Closure
=========

The derivative was built with attempt 3's placement setting from its
synthesis, which equals release 1.4's netlist byte for byte (42,552
cells). Its stage figures are listed below.

=====================================  ==========  =============
Stage                                  Setup, SS   Hold, FF
=====================================  ==========  =============
placement                              +41.8 ps    (not timed)
global route, after repair             +74.1 ps    +6.6 ps
router ECO stage                       +84.2 ps    +7.8 ps
=====================================  ==========  =============

The first complete layout signed off with SIGNOFF PASS, but the clock
census counted 1,425 hold cells against the 1,421 allowed: 1,217 hold
buffers, 1,002 of them ``HB1xp67``, and 208 port buffers that hold repair
had sized to delay cells (161 input, 47 output). The input port to
register class held 661 of the buffers, mostly ``HB1xp67`` two in a row,
as on the first 1 GHz layout. The derivative's settings file now offers
repair ``HB2xp67`` to ``HB4xp67`` only, as the 1 GHz grade does. The layout
was rebuilt from the floorplan stage, and the rebuild was byte-identical
to a trial of the same setting in a scratch folder.

=====================================  ================  ===============
Figure                                 With ``HB1xp67``  Without
=====================================  ================  ===============
hold buffers                           1,217             958
port buffers made delay cells          208               193
hold cells                             1,425             1,151
setup, router ECO stage                +84.2 ps          +86.7 ps
hold, router ECO stage                 +7.8 ps           +7.9 ps
setup in ``func`` at SS, sign-off      +97.6 ps          +98.0 ps
=====================================  ================  ===============

The spare stage then placed 46 islands, 782 spares and 92 ties (874
cells), and routed 92 nets again. No start cell moved.

7 Figures of the final layout
=============================

The figures below come from the derivative's sign-off run with
``--record`` (row ``exchange_analytics_compact`` of ``runs/signoff.csv``)
and the checks that ``make compact-signoff`` ran after it, on the layout
built from commit ``cb9a5d7``. The release runs of ``716b702`` and of
``b8df6d0`` (``runs/release_1_6.rst``) each rebuilt that layout byte for
byte from a fresh clone and gave the same figures, with the record check
passing as well (30 checks). The verdict was ``SIGNOFF PASS
exchange_analytics_compact: 29 passed; not applicable: antenna, rebuilt,
levels, faults, record``, with lock, frozen, equiv, rtl and goals among the
passed checks.

=====================================  ==============  ===========================================
Target                                 Limit           Measured
=====================================  ==============  ===========================================
setup in ``func``, SS                  >= +57 ps       +98.0 ps
setup in ``shift``, SS                 >= 0            +1,068.0 ps
hold, both modes, FF                   >= 0            +7.8 ps
port skew, ``clk``, SS                 <= 57.25 ps     37.6 ps
``clk`` spread, registers and SRAMs    < 150 ps        91.5 ps (SS), 65.3 ps (FF)
hold cells                             <= 1,421        1,151 (958 buffers, 193 port delay cells)
power, power-virus workload            <= 48.0 mW      38.48 mW
static IR drop, workload               <= 2.4%         0.63% VDD, 0.63% VSS
static IR drop, stated load            <= 3%           0.86% VDD, 0.90% VSS at 48.10 mW
clear window                           <= 2.4%         1.24% VDD, 1.09% VSS at 57.16 mW
BIST window                            <= 2.4%         1.55% VDD, 1.37% VSS at 66.15 mW
SLVT share                             <= 35%          2.65% (1,456 of 55,007 cells)
scan chains                            within 10%      2,036 to 2,037 flops, 0.02% from the mean
logic cell distance to an island       <= 27.05 um     25.16 um
ports and pin order                    release 1.4's   0 changes
die area                               <= 40,790 um2   40,783.4 um2
sustained event rate                   >= 750          875 per 1,000 cycles
commit latency                         <= 13 cycles    13 cycles
=====================================  ==============  ===========================================

Every check of ``make compact-signoff`` passed, and each ``-bad`` target
of section 17.8 of the specification refused its damaged copies for their
own cause. Continuous integration from a fresh clone of ``83f205a`` with an
empty HOME passed its 18 steps in 934 s, the derivative's four among them.
``make handoff`` wrote the three footprints (release 1.4's, the 1 GHz
grade's and, in ``compact/``, the derivative's), 121 files under one
manifest of six stages, and the name check passed on every renamed view.
``make handoff-bad`` refused each damaged copy for its own cause: the
derivative's abstract and slow model under the old name, its abstract
swapped for release 1.4's and the reverse, and its abstract under release
1.4's name (one name with two footprints). The first two hand-off runs
stopped in the derivative's timing views and stand-alone SDC, which read
the handed SPEF after it had been renamed, and in the expansion of the
sign-off folder inside generated rules. Both were fixed in the hand-off
rules before the third run.

8 Worst paths
=============

The worst setup path in ``func`` at SS runs from
``u_decide.u_exchange_window.near_match`` to
``u_decide.exchange_write_enable[2]`` with +98.0 ps, and the 176 endpoints
below the slack limit of a spare gate at the farthest island (157.5 ps)
start at the two forward windows' ``near_match`` registers (105),
``u_decide.exchange_write_valid`` (29) and the event data ports (21). No
endpoint lies below the cost of a ``NAND2xp5`` at 10 um (95.1 ps). The
worst hold path at FF runs from ``u_decide.exchange_write_valid`` into the
scan input of ``u_decide.exchange_write_enable[1]`` with +7.8 ps.

.. image:: images/compact.png

The picture is drawn by ``make compact-picture`` from the final DEF.

9 What failed or went unchecked
===============================

* The reference placement of the derivative's netlist on the 873 MHz
  outline could not be taken through the tree: the tree script stopped
  on a centre tap region with no sink. The trial was judged at global
  route against the 873 MHz layout instead.
* Six of the 24 half-channels end between 60.3 and 61.5% after repair,
  just over the trial's rule of about 60%, which no check holds.
* The +57 ps setup margin in ``func`` is read from the sign-off report,
  and no check fails on it.
* The clock census of the 1 GHz grade counted only port input buffers
  made delay cells. Its layout also has 32 output buffers made delay
  cells, so its hold cells are 1,318 rather than 1,286, still within
  1,421. The derivative's census counts both.
* Sign-off never judges a view under the name
  ``exchange_analytics_compact`` (section 5).
* The spares are tied and never driven in simulation, and no trial fix
  was made on the derivative.
* The release run of ``716b702`` signed off all six configurations, but
  one project check of the 1 GHz grade, the period search, failed on a
  chance match with a simulation's run time. The check was mended in
  ``99f9de6`` and ``f1a9a25``, and the release run of ``b8df6d0`` then
  passed all 62 project steps (``runs/release_1_6.rst``, sections 3 and
  8.6). The mend leaves out numbers with a unit of seconds, speed or size
  in run folders (``runs/release_1_6.rst``, section 7).
* "No overflow" at global route means, as on every layout of the
  project, that each gcell edge keeps free tracks. The router's capacity
  is reduced by a quarter on the signal layers, and on the derivative
  11,065 gcell edges exceed that reduced capacity (by 12,302 tracks in
  all), against 7,764 on release 1.1's layout. During the incremental
  route after repair 1,878 tracks overflowed before the router rerouted
  them. Detailed routing ended without violations.
