.. ======================================================================
.. metal_fix.rst : metal-only fix of release 1.4
.. ======================================================================

=====================================
Outlier Enables as a Metal-Only Fix
=====================================

Release 1.4 adds ``OUTLIER_ENABLE`` (0x006) to release 1.3's layout (final
DEF sha256 ``ba09b726463a208b``) by changing wiring only: 17 spare cells
take the function, and every cell, spare or not, keeps its name, place and
size, with the fill in place. This record gives the fix list, the stage and
its log lines, the frozen figures, the changed masks, the timing of the
touched nets before and after, the chain change, the trace of the worst
hold path, and what failed on the way or went unchecked. Sign-off figures
are those of fix sign-off 2, which wrote the fix configuration's rows of
``runs/signoff.csv`` (``--record``).

1 Fix list
==========

``flow/fix_list.py`` reads release 1.3's netlist and layout and writes
``fix/outlier_enable.fix``. Each existing net that it takes is shown to
carry its function by evaluating its cone exhaustively over the flops and
ports it depends on. Synthesis had left ``access_addr[11:4] != 0``
(``net4154``, two nets carry it) and ``access_addr[3:0] != 6``
(``_27743_``), so the decode of 0x006 is one ``NOR2``. The list takes the
nearest net of each function: ``rst`` from one of 40 buffered copies
(``net6722``), ``~access_wdata[1]`` from a buffered copy 10.7 um from the
islands (``net2785``), and ``~record[53]`` from ``_16152_``. The 17 spares
are listed below.

=============  ==============================================================
Island         Spares used (function)
=============  ==============================================================
``regfile``    ``sdf0`` (enable 0), ``aoi0`` and ``aoi1`` (next state of both
               enables), ``nor0`` (0x006 decode), ``nand0`` (read select),
               ``nor1`` (read term 0), ``ao`` (read data bit 1), ``buf``
               (enable 0 to the queue)
``c35``        ``sdf1`` (enable 1), ``inv0`` (decode complement), ``nor0`` and
               ``nor1`` (write and hold selects), ``aoi0`` (read term 1, a
               NOR2 with its input pairs joined), ``ao`` (read data bit 0)
``c25``        ``buf`` (enable 1 to the queue)
``outlier``    ``aoi0`` (enable of the record's direction), ``ao``
               (``stage_valid`` next state)
=============  ==============================================================

That is 66 pin edits on 37 nets, 20 of them existing and 17 new. The chain
link is ``first_response_threshold[28]`` to ``outlier_threshold[23]`` on
the configuration gate's leaf ``clknet_leaf_2__17809_``, 15.4 um from the
register file's islands. Three spares are left out by ``fix/avoid.txt``,
each for a fault seen in a routing run (section 6).

2 Stage
=======

The stage ran in the project's checkout on release 1.3's database, rebuilt
byte for byte. Its log lines were::

    fix: start: 170405 cells from build/fix/pnr/start_cells.txt, fill included, all in place
    fix: 66 pin edits on 37 nets: 20 existing, 17 new
    fix: after the edits: cells added 0 (), removed 0 (), moved 0 (), resized 0 ()
    check: 37 nets in the fix, 0 faults
    markers: 37 areas, 76 markers in the release, 0 new
    fix: connections: 57537 nets as the edits left them
    fix: after routing: cells added 0 (), removed 0 (), moved 0 (), resized 0 ()

The cut removed only the V1 to V3 stacks and M2 stubs of the pins that left
their nets, the branches were routed in one pass, and the router's check of
the 37 changed areas found no marker that release 1.3 lacks there. A second
build from the same inputs gave the same final DEF (sha256
``f61b244a6ccfed59``). The stage's two checks were each seen to stop it
(``make fix-stop-bad``), on a start cell resized or added after the edits
and moved or removed after routing::

    fix-stop-bad: edit resized: the step stopped on _43938_, as it must
    fix-stop-bad: edit added: the step stopped on _43938_, as it must
    fix-stop-bad: final moved: the step stopped on _43938_, as it must
    fix-stop-bad: final removed: the step stopped on _43938_, as it must

The picture below marks the used spares and the new wiring
(``runs/images/fix_map.png``, drawn by ``make fix-map`` with
``flow/fix_map.py``).

.. image:: images/fix_map.png

3 Sign-off and frozen figures
=============================

Fix sign-off 2 ran ``signoff run signoff/exchange_analytics_fix.toml -j 12
--record`` on the fixed layout in the project's checkout (20:36 to 20:53
UTC) and ended::

    SIGNOFF PASS exchange_analytics_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its frozen check passed all 16 items: base layers, pins, pin order and
outline unchanged, each held layer unchanged, M1 with the 35 listed nets
excepted, and every listed name matching a change. Its figures are below,
beside release 1.3's.

======================  ============  ============  =============================
Figure                  Limit         Release 1.4   Release 1.3 (spare layout)
======================  ============  ============  =============================
cells added             0             0             972 (spares and tie-low cells)
cells removed           0             0             0
cells moved             0             0             0
cells resized           0             0             0
nets rerouted           at most 37    37            179
setup WNS, SS ``func``  +57 ps        +98.6 ps      +98.6 ps
hold WNS at FF          5 ps margin   +7.3 ps       +8.3 ps
port skew               57.25 ps      36.9 ps       36.9 ps
clock slew at TT        none set      32.7 ps       32.7 ps
power, workload         48.0 mW       38.8621 mW    38.8617 mW
IR drop at 1.0 x        2.4%          0.61%         0.61%
placed cells            none set      56,239        56,239
======================  ============  ============  =============================

The 37 nets rerouted are exactly the nets of the fix list, so the router
moved no neighbour. The worst hold path at FF is release 1.3's, from
``event3_data[28]`` to ``u_ingress3.head_operation[48]``, far from the fix,
and it lost 1.0 ps. No touched net lies on it (the worst hold path through
a touched net keeps 32.8 ps, section 5). The loss is that of the port's
launch reference, as section 8 shows. Power rose by 0.4 uW,
since the 17 spares switch only on register writes and outlier records.

4 Changed masks
===============

``make fix-masks`` compared release 1.3's GDS with the fixed layout's layer
by layer. M1 gained 18 shapes, the ``VIA12`` pads at new pins, but its
merged geometry is equal, so its mask is unchanged::

    layer    name                   class      shapes A   shapes B   only A   only B  mask
     19/0    M1 drawing             metal       1312401    1312419       34       52  equal
     20/0    M2 drawing             metal        911648     911880       89      319  changed
     21/0    V1 drawing             metal       3385112    3385130       34       52  changed
     25/0    V2 drawing             metal        344531     344667       18      154  changed
     30/0    M3 drawing             metal        718464     718955       17      508  changed
     35/0    V3 drawing             metal        164545     164723        0      178  changed
     40/0    M4 drawing             metal        395355     395631        0      276  changed
    masks changed: 6, M2 V1 V2 M3 V3 M4
    PASS  only allowed layers changed

The comparison refuses release 1.2 against release 1.3 on 16 base layers,
and a copy of release 1.3 with one box on M5 or on M1, while the same box
on M3 passes (``make mask-diff-bad``).

5 Timing of the touched nets
============================

``make fix-timing`` tables the worst setup path at SS and hold path at FF
through each touched net on the router's extraction, before the edits and
after routing. Every timed net keeps positive setup slack, the largest loss
is 122.5 ps against the 178.9 ps cost of one spare gate from the farthest
island (integration notes 14.4), and hold keeps at least 32.8 ps. The rows
of the existing nets that lost most are below (ps).

==========================  ======  ======  ======  ======  =========================
Net                         Setup   Setup   Hold    Hold    Setup endpoint
                            before  after   before  after
==========================  ======  ======  ======  ======  =========================
``eco_fr_net_read_d_1``     249.1   126.6   72.0    114.2   ``xrdata[1]/D``
``_27743_`` (decode)        347.5   228.1   146.6   147.6   ``xrdata[0]/D``
``eco_fr_net_read_d_0``     245.6   135.0   68.7    115.6   ``xrdata[0]/D``
``_43826_`` (push)          694.5   597.4   49.5    88.8    ``stage_valid/D``
``net4154`` (decode)        159.7   126.6   149.8   151.5   ``xrdata[1]/D``
==========================  ======  ======  ======  ======  =========================

``net4154`` was the only touched net under 178.9 ps before the fix. It took
a ``NOR2`` 2.8 um away and kept 126.6 ps. The new nets' worst setup slack is
126.6 ps (``fix_read_d_1``) and their worst hold 32.8 ps
(``fix_enable_n_0`` at ``spare_c35_sdf1/SI``).

6 Scan and clock branches
=========================

``make fix-gate`` shifts the eight chains of the fixed netlist and compares
them with release 1.3's. Chain 4 is two flops longer and keeps its polarity,
and the 16,292 scan flops counted include the two used spare flops, with the
106 unused ones left out::

    chain  release 1.3          release 1.4          result
    4      2033 inverting       2035 inverting       two longer
    scan chains: 7 of 8 the same as release 1.3, 1 two flops longer, 0 differ otherwise

A copy with the second enable flop left out of its chain fails the shift
run on its flop count and the comparison on chain 4 (``make fix-gate-bad``).

The enable flops' clock branches run on M2 to M4 below the clock rule's
layers. On the router's extraction their clock pins see the leaf 2.3 to
2.5 ps after ``outlier_threshold[23]`` on the same leaf, with a slew of
25.4 to 25.6 ps against 23.1 ps at SS, and 2.2 to 2.3 ps later with 17.8
to 18.1 ps against 14.2 ps at FF (``build/fix/pnr/reports/
fix_clock_branches.rpt``). The clock census of the fixed layout gives the
``clk`` spread at registers and SRAMs as 109.2 ps at SS, as in release 1.3,
and the same 1,218 hold buffers.

7 Other checks
==============

The checks below ran in the project's checkout on the fixed layout, or on
the release 1.4 RTL, and all passed.

=========================  ==========================================================
Target                     Result
=========================  ==========================================================
``fix-sim``                0 of 18 runs failed on the release 1.4 RTL (12 release runs,
                           3 ``first_*``, 3 enable runs); ``fix-sim-release`` 0 of 12
``fix-bench-base``         the 3 enable runs fail on release 1.2's RTL (89, 2,601 and 41
                           errors)
``fix-sim-bad``            6 broken copies each caught with its error: direction swapped,
                           read enable inverted, read-back cut, reset 0, a disabled
                           record still dropped and counted on a full queue, enables
                           10 core cycles late
``fix-bench-gate``         ``first_*``, the 3 enable runs, ``latency`` and ``exchanges``
                           pass on the fixed netlist; ``fix-bench-gate-base``: the enable
                           runs fail on release 1.3's netlist (89, 2,658 and 41 errors)
``fix-xcheck``             no unknown control output after reset, and both enable flops
                           known and reset to 1 from core edge 20 on; ``fix-xcheck-bad``:
                           an enable flop tied low or looped is caught
``fix-census``             17 spares used exactly as the list gives (63 of their pins and
                           4 design pins on the listed nets), 2,008 inputs of unused spares
                           tied, 955 outputs open, 160 clock pins of unused spares on
                           ``clk`` leaves and 2 on the configuration gate's leaf;
                           ``fix-census-bad`` refuses four damaged layouts
``fix-ir-maps``            0.77% VDD, 0.85% VSS at the stated load
``fix-ir-windows``         clear 57.56 mW (1.24% VDD, 1.08% VSS), BIST 69.29 mW (1.88%,
                           1.64%), as release 1.3
``fix-stop-bad``           section 2
``handoff-stop-bad``       a failed, a missing, an absent and a foreign verdict each stop
                           the hand-off before any file; an unchanged copy passes
``spare-stop-end-bad``     the spare stage's end check stops it on a start cell moved,
                           resized, removed or added after routing
=========================  ==========================================================

8 Worst hold path at FF
=======================

The worst hold path at FF, from ``event3_data[28]`` through ``input9442``
to ``u_ingress3.head_operation[48]``, is the same on the ECO, spare and
fixed layouts, and none of its cells or wires changed. Its slack moves with
the launch time alone. ``constraints/func.sdc`` sets the port's minimum
input delay to 0 from the clock pin of one register, the one whose latency
(midway between early and late) is nearest the mean latency of all ``clk``
registers, and a hold check launches at that register's early latency.
Each layout moved the mean by femtoseconds, each time another register came
nearest, and the early latencies of those registers differ by up to 1.1 ps.

The figures below come from the sign-off runs of the ECO, spare and fix
configurations (``build/signoff/exchange_analytics_eco``, ``_spares`` and
``_fix``, ``timing/func/FF``) and from their re-time in
``build/hold-trace``. The reference register that each run chose is listed
first, with its latencies in ps.

=======  ========================================  =======  =======  =======  =========
Layout   Reference register                        Early    Middle   Late     From mean
=======  ========================================  =======  =======  =======  =========
ECO      ``u_xch_bank1.g_entry[1].data_q[61]``     164.791  179.181  193.572  2.0 fs
Spare    ``u_itl_bank1.g_entry[3].data_q[10]``     165.899  179.219  192.538  2.3 fs
Fix      ``u_xch_bank1.g_entry[5].data_q[71]``     164.898  179.219  193.541  1.5 fs
=======  ========================================  =======  =======  =======  =========

The spare and fix references have the same middle latency to within 1 fs,
but the west branch of ``u_itl_bank1`` spreads early and late by 26.6 ps
against 28.6 ps on the centre branch. In the spare run the fix's register
came second at 2.8 fs from the mean, and in the fix run the spare's register
came second at 2.0 fs. The 34 to 41 registers within 50 fs of the mean have
early latencies from 164.2 ps (164.6 ps in the ECO run) to 166.0 ps.

The elements of the path that changed between the layouts are listed below.
The data path is the same in all three. ``event3_data[28]`` adds 0.889 ps
at 0.58 fF, ``input9442`` 18.749 ps at 7.31 fF with a 23.6 ps slew, and its
wire 2.827 ps, and the library hold time is 2.140 ps.

=============================================================  ========  ========  ========
Element (FF, ``func``)                                         ECO       Spare     Fix
=============================================================  ========  ========  ========
mean ``clk`` register latency (ps)                             179.179   179.216   179.221
launch, reference early latency (ps)                           164.791   165.899   164.898
data arrival at ``head_operation[48]`` D (ps)                  187.256   188.364   187.363
``clk_root9728`` extracted capacitance (fF)                    27.547    27.531    27.531
``clk_arm_centre9723`` extracted capacitance (fF)              29.969    29.968    29.968
``clknet_0_clk_tap_centre_109716`` extracted capacitance (fF)  8.103     8.103     8.106
capture latency at ``head_operation[48]`` CLK (ps)             174.166   174.161   174.163
hold slack (ps)                                                7.231     8.343     7.340
hold slack with the ECO's reference register (ps)              7.231     7.234     7.232
=============================================================  ========  ========  ========

The launch lines of the three hold reports (``timing/func/FF/hold.rpt``,
in ns) show the reference changing, while the capture line is the same in
all three::

    ECO sign-off
                        0.0058    0.0002    0.1648 ^ u_xch_bank1.g_entry[1].data_q[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0000    0.1648 v input external delay
    spare sign-off
                        0.0072    0.0005    0.1659 ^ u_itl_bank1.g_entry[3].data_q[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0000    0.1659 v input external delay
    fix sign-off
                        0.0099    0.0009    0.1649 ^ u_xch_bank1.g_entry[5].data_q[71]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                  0.0000    0.1649 v input external delay
    all three
                        0.0059    0.0003    0.1742 ^ u_ingress3.head_operation[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

Each layout was timed again with OpenROAD at 4 threads, on the run's own FF
extraction (``parasitics/FF.spef``) and its constraints as read
(``timing/func/FF/effective.sdc``). The re-time gave the sign-off slacks to
the femtosecond and chose the same reference registers. With the reference
of ``event3_data[28]`` set to the ECO's register in every layout, the slack
is 7.231, 7.234 and 7.232 ps, and the ECO layout with the spare's register
gives 8.339 ps. The shift mode at FF has the same worst path, the same
references and the same slacks.

The mean moved for two reasons. The spare stage added 108 spare flops at a
mean latency of 177.30 ps and loaded the island leaves, which delayed their
registers by up to 3.4 ps, so the mean rose by 37.0 fs. The fix moved the
two used spare flops to the configuration gate's leaf (14.9 and 15.3 ps
later) and slowed that leaf's registers by up to 2.2 ps, a rise of 4.4 fs.
Of the eleven nets on the data and capture paths, eight have the same entry
in the three extractions, and the resistance of all eleven is unchanged. In
the spare layout, island ``c25`` joined ``clknet_leaf_1__17828__centre_12``,
whose new routing puts an M5 segment (x 326.604 um, y 44.12 to 46.03 um)
under the M6 wire of ``clk_root9728``. That turned 28.5 aF of the root's
ground capacitance into 12.7 aF of coupling to the leaf, a loss of 15.8 aF.
Island ``c12`` did the same to ``clk_arm_centre9723`` through
``clknet_leaf_0__17914__centre_4`` (24.2 aF of new coupling, 0.5 aF lost in
all). In the fixed layout, the new M4 wire of ``fix_enable_far_1`` crosses
under an M5 segment of ``clknet_0_clk_tap_centre_109716`` at x 299.868 um,
which added 4.2 aF to ground and took 0.6 aF of coupling from ``_00472_``.
These changes moved the capture latency by -5 fs and +2 fs.

The SS and TT corners were not traced. Their runs also chose a different
reference in each layout, and the hold WNS at SS reads 8.02, 8.99 and
9.00 ps. Every port timed against ``clk`` counts from the same reference,
so its figures move with that register's early or late latency, but they
were not listed one by one.
The extraction was not run again. The wires near the changed clock nets
were found in the final DEFs by plan distance, and the split of their
capacitance was taken from the extractor.

9 What failed or went unchecked
===============================

* The first fix list used ``c35`` ``aoi1`` as a NOR2 with its input pairs
  joined. Its four pins needed the one free M2 track between other nets'
  wires, and two routing passes left an end-of-line marker on M2 there. The
  list then took ``regfile`` ``aoi1``. Its next build put enable 1 on
  ``c35`` ``sdf0``, whose D and SI branches met within the end-of-line
  keep-out on M2 beside the tie net's kept M3, and two passes left four
  markers. Three builds side by side tried cutting the tie net's dangling
  M3 as well, ``c35`` ``sdf1`` and ``regfile`` ``sdf1``, and each routed
  clean. The list took ``c35`` ``sdf1``, which keeps the rule of cutting
  only the V1 to V3 stack and M2 stub.
* Sign-off's ``--only`` tries on that first fixed layout (frozen, equiv,
  rtl, and parasitics with slack and clocks, each with its own folder)
  passed equiv, rtl, slack and clocks. They and fix sign-off 1, the first
  whole run, rejected three things. The frozen check failed
  ``layer/M1`` on 31 nets, each for a ``VIA12`` added or removed at a pin:
  it counts a ``VIA12`` as a change of M1, since its bottom pad is drawn
  there, while the merged M1 of both GDS files is equal. The configuration
  now excepts those nets by name, and its ``listed`` item fails on a name
  that matches no change. The parasitics check found ``_01362_`` (the QN
  net of ``access_wdata[1]``) only partly extracted: its new branch started
  70.8 um away, at the end of an existing M2 segment, and the extractor did
  not join the two, even after the splice wrote each branch piece from a
  point the net already held. The list now takes ``net2785``, a buffered
  copy of the same function 10.7 um away. Fix sign-off 1's electrical check found 6 pins
  over the 0.32 ns slew limit at SS (worst 0.386 ns at
  ``spare_outlier_aoi0/A2``) on enable 1's QN net, which ran about 50 um to
  the outlier queue. Each enable now reaches the queue through a spare
  ``BUFx2`` near its flop.
* ``c35``'s ``BUFx2`` had no access point for its input once the tie net's
  kept wiring and its neighbours were held (``DRT-0073``), so enable 1's
  buffer is ``c25``'s, the nearest further centre island.
* The first whole sign-off of the fix configuration was stopped when those
  failures showed, and fix sign-off 2 ran on the final list.
* The frozen exception names the 35 nets whose ``VIA12`` pads changed, and
  it may hide their changes on M5 to M9 and V4 to V8 as well as on M1.
  ``make fix-masks``, which compares the whole GDS (M5 to M9 and V4 to V8
  unchanged), and the splice check of the fix stage hold those layers for
  every net instead (``signoff/pending``, ``fix-frozen-m1-except``).
* The timing table compares the worst path through each net, so its change
  column may compare different endpoints, and a path that is not the worst
  could lose more. Chains of new spares are judged on positive slack alone,
  since their nets have no figure before the fix. Clock, ``scan_en`` and
  tie nets are unconstrained in it.
* ``tests/gate/enable_state.sv`` and its broken copies name the two enable
  flops, and the scan count takes the used spare flops from the fix list by
  name. The frozen exception lists the 35 nets by name, so a new fix list
  needs a new list there, which the check itself demands.
* The mid-traffic enable case first took a record formed from 64 core
  edges before the write's request until its acknowledge with either
  value, so an enable that took effect 10 to 20 core cycles late passed it.
  The case now judges each record of a changed direction by the edge at
  which the outlier queue sampled its enable, 10 edges after the accept,
  against the two edges at which the core may perform the write, three and
  four core edges after the first one at or after the register side's
  launch. Around each write two ports send only responses, so no event
  waits at issue. The copy ``fix_enable_late``, whose enables reach the
  queue 10 core cycles late, fails with 37 errors, the first ``enable 3 to
  1 in mid-traffic: write record of port 2 sampled at the latest perform
  edge + 1 was sent``. A trial copy one cycle late passed and one two
  cycles late failed. The ports cannot tell a late queue from a request
  synchronizer that resolves late, so the one-cycle case stays in
  ``signoff/pending`` (``bench-enable-window``). Four-port contention
  around the write is no longer in the judged window.
* The spare census checks the used flops' clock leaf against the list, but
  not that it is the nearest usable leaf of the configuration gate.
* The port figures of ``clk`` count from the one register nearest the mean
  latency, which a layout change of a few femtoseconds can swap for
  another. At FF the registers within 50 fs of the mean differ by up to
  1.7 ps in early latency, so a port's hold figure can move by about 1 ps
  between layouts that leave its path alone (section 8).
* Timing, power and drop rest on the SRAM's typical-only views and are
  estimates.
