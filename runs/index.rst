.. ======================================================================
.. index.rst : table of layout and sign-off runs
.. ======================================================================

=============
Run Table
=============

Each run that decided something is listed below with the stage it
reached and its figures at that stage. Timing is at SS for setup and at
the stage's own estimate of parasitics (ideal clocks and placement wires
at placement). Area is the placed design area reported by the layout
tool. A record of each run is in the file named in the last column.

==============================  ===========  ========  ========  =========  ==========  =====  ==========  ========================
Run (netlist)                   Stage        WNS (ps)  TNS (ps)  Hold (ps)  Overflow    DRC    Area (um2)  Record
==============================  ===========  ========  ========  =========  ==========  =====  ==========  ========================
synthesis, RTL 16:31, depth 4   synthesis    +7 est.   n/a       n/a        n/a         n/a    22,686      synthesis_first.rst
synthesis, RTL 17:34, depth 4   synthesis    +4 est.   n/a       n/a        n/a         n/a    22,671      synthesis_first.rst
placement, chains as slices     placement    -62.7     -62.7     n/a        not run     n/a    n/a         placement_first.rst
placement, 17:31, depth 4       placement    +11.8     0         n/a        0 (est.)    n/a    24,763      placement_first.rst
lockup path unbounded           placement    -1059.3   -1059.3   n/a        not run     n/a    n/a         synthesis_first.rst
placement, 17:51, depth 4       placement    +0.7      0         -5.5       0 (est.)    n/a    24,763      placement_first.rst
synthesis, depths 2 to 6        synthesis    0 to -7   n/a       n/a        n/a         n/a    21,113 to   depth_choice.rst
                                             est.                                              24,258
placement, 18:30, depth 6       placement    +46.3     0         n/a        0 (est.)    n/a    26,705      depth_choice.rst
clock tree trial, depth 4       sign-off     +75.1     0         +10.0      0           n/a    n/a         route_first.rst
depth 6, routed, 19:20          route        +61.5     0         +10.1      0           0      27,658      route_first.rst
depth 6, ECO, 19:21             ECO          +61.5     0         +12.3      0           0      n/a         route_first.rst
whole sign-off 1 (old GDS)      sign-off     +66.7     0         +11.5      0           FAIL   10,570      route_first.rst
whole sign-off 2, recorded      sign-off     +66.7     0         +11.5      0           0      10,570      route_first.rst
whole sign-off 3, recorded      sign-off     +66.7     0         +11.5      0           0      10,570      route_first.rst
scan order trials, lines 1-7    ECO          n/a       0         n/a        0           n/a    n/a         clock_closure.rst
scan order by leaf, trial       ECO          +62.6     0         +9.2       0           0      n/a         clock_closure.rst
closure layout, slew check      sign-off     +65.4     0         +9.2       n/a         n/a    n/a         clock_closure.rst
whole sign-off 4, recorded      sign-off     +65.4     0         +9.2       0           0      10,287      clock_closure.rst
release 1.0, fresh clone        sign-off     +65.4     0         +9.2       0           0      10,287      release_1_0.rst
SRAM gates, trial 1             sign-off     +110.3    0         +2.1       n/a         n/a    n/a         power_recovery.rst
whole sign-off 5, last stage    sign-off     +60.2     0         +8.0       0           0      10,223      power_recovery.rst
whole sign-off 6, pins moved    sign-off     +75.0     0         +8.9       0           0      10,373      power_recovery.rst
whole sign-off 7, slew          sign-off     stopped   n/a       n/a        0           n/a    n/a         power_recovery.rst
whole sign-off 8, recorded      sign-off     +98.9     0         +7.3       0           0      10,255      power_recovery.rst,
                                                                                                           worst_paths.rst
release 1.1, fresh clone        sign-off     +98.9     0         +7.3       0           0      10,255      release_1_1.rst
ECO stage, first run            ECO          +86.1     0         +0.1       n/a         0      n/a         eco_first_response.rst
ECO stage, scan output fixed    ECO          +85.9     0         +0.6       n/a         0      n/a         eco_first_response.rst
ECO sign-off 1, 15 bench runs   sign-off     +98.6     0         +7.2       0           0      10,289      eco_first_response.rst
ECO sign-off 2, recorded        sign-off     +98.6     0         +7.2       0           0      10,289      eco_first_response.rst
release 1.2, fresh clone        sign-off     +98.6     0         +7.2       0           0      10,289      release_1_2.rst
spare stage, --only tries       sign-off     +98.6     0         +8.3       n/a         n/a    n/a         spare_cells.rst
spare sign-off 1, first         sign-off     +98.6     0         +8.3       0           0      10,404      spare_cells.rst,
release run                                                                                                release_1_3.rst
spare sign-off 2, recorded      sign-off     +98.6     0         +8.3       0           0      10,404      spare_cells.rst
release 1.3, fresh clone        sign-off     +98.6     0         +8.3       0           0      10,404      release_1_3.rst
fix stage, first list           fix route    +85.9     0         +0.6       n/a         4 new  n/a         metal_fix.rst
fix stage, first layout,        sign-off     +98.6     0         n/a        n/a         n/a    n/a         metal_fix.rst
--only tries
fix sign-off 1, stopped         sign-off     +98.6     0         n/a        0           n/a    10,404      metal_fix.rst
fix stage, three routings       fix route    n/a       n/a       n/a        n/a         0 new  n/a         metal_fix.rst
fix sign-off 2, recorded        sign-off     +98.6     0         +7.3       0           0      10,404      metal_fix.rst
release 1.4, fresh clone        sign-off     +98.6     0         +7.3       0           0      10,404      release_1_4.rst
grade synthesis, 1.0 ns         synthesis    -66.7     n/a       n/a        n/a         n/a    24,260      grade_1g.rst
                                             est.
grade placement                 placement    +20.9     0         n/a        n/a         n/a    26,679      grade_1g.rst
grade first layout, routed      route        +7.6      0         +6.7       0           0      27,456      grade_1g.rst
grade first layout, ECO         ECO          +59.6     0         +10.5      0           0      n/a         grade_1g.rst
grade first layout,             sign-off     +64.8     0         +10.1      n/a         n/a    n/a         grade_1g.rst
--only timing
grade trial sign-off, spares    sign-off     +64.8     0         +10.1      0           0      10,456      grade_1g.rst
grade hold trial, HB2 to HB4    ECO          +57.9     0         +10.7      0           0      n/a         grade_1g.rst
grade hold trial, HB3 and HB4   ECO          +57.5     0         +9.8       0           0      n/a         grade_1g.rst
grade sign-off 1                sign-off     +65.3     0         +10.3      0           0      10,454      grade_1g.rst
grade sign-off 2, recorded      sign-off     +65.3     0         +10.3      0           0      10,454      grade_1g.rst
compact trial, global route     route        +10.8     0         n/a        0           n/a    n/a         compact.rst
compact attempt 1, slivers      route        +65.2     0         n/a        0           n/a    n/a         compact.rst
compact attempt 2, density      route        -36.4     n/a       n/a        0           n/a    n/a         compact.rst
compact attempt 3, channels     route        +74.1     0         n/a        0           n/a    n/a         compact.rst
compact first layout, ECO       ECO          +84.2     0         +7.8       0           0      n/a         compact.rst
compact sign-off 1, recorded    sign-off     +97.6     0         +7.8       0           0      10,370      compact.rst
compact hold trial, HB2 to HB4  ECO          +86.7     0         +7.9       0           0      n/a         compact.rst
compact sign-off 2, recorded    sign-off     +98.0     0         +7.8       0           0      10,367      compact.rst
release 1.5, fresh clone        sign-off     +65.3     0         +10.3      0           0      10,454      release_1_5.rst
release 1.6 run of 716b702,     sign-off     +98.0     0         +7.8       0           0      10,367      release_1_6.rst
compact
release 1.6 run of b8df6d0,     sign-off     +98.0     0         +7.8       0           0      10,367      release_1_6.rst
compact
bist clear trial, 873 MHz       sign-off     +98.6     0         +7.3       0           0      n/a         bist_clear.rst
bist clear trial, 1 GHz         sign-off     +65.3     0         +10.3      0           0      n/a         bist_clear.rst
bist clear trial, compact       sign-off     +98.0     0         +7.8       0           0      n/a         bist_clear.rst
bist clear, 873 MHz, recorded   sign-off     +98.6     0         +7.3       0           0      10,405      bist_clear.rst
bist clear, 1 GHz, recorded     sign-off     +65.3     0         +10.3      0           0      10,455      bist_clear.rst
bist clear, compact, recorded   sign-off     +98.0     0         +7.8       0           0      10,369      bist_clear.rst
bist clear, 873 MHz, clone      sign-off     +98.6     0         +7.3       0           0      10,405      bist_clear.rst
bist clear, 1 GHz, clone        sign-off     +65.3     0         +10.3      0           0      10,455      bist_clear.rst
bist clear, compact, clone      sign-off     +98.0     0         +7.8       0           0      10,369      bist_clear.rst
==============================  ===========  ========  ========  =========  ==========  =====  ==========  ========================

"est." marks the synthesis tool's own estimate of the layout. Hold at
placement is with ideal clocks and is repaired after the clock tree. The
overflow at placement is the global router's estimate during placement
(edges over the adjusted capacity but with free tracks), not a routed
figure. Sign-off rows give sign-off's own extraction and its cell area
(standard cells only). The DRC column holds the router's violation count
or the sign-off DRC verdict.

The equivalence runs of the surviving mutants are recorded in
``mutant_proofs.rst``. The run "closure layout, slew check" ran sign-off's
slack, electrical and clocks checks alone and failed electrical on the slew
of the scan enable tree. Trial 1 of the SRAM gates ran the slack, clocks,
electrical, power and IR checks alone. Whole sign-off 7 failed electrical
on one scan enable net and was stopped before its end. The ECO stage rows
give the router's own slack on its extraction. ECO sign-off 1 failed the
design check on its fifteen bench runs, against twelve at most, and its
record check, since the ECO configuration had no row yet. ECO sign-off 2
passed with ``--record``. The spare stage's ``--only`` tries ran sign-off's
timing, clocks, logic, equiv and frozen checks, each with its own folder,
on the first spare layout, and rejected nothing. Spare sign-off 1, in the
first release run of version 1.3, passed every check but record, since the
spare configuration had no row yet. Spare sign-off 2 ran every check on
the same layout with ``--record`` and passed. The fix stage's first list
left four design rule markers in the router's check of the changed areas
("4 new" against release 1.3 there), and three routings side by side each
found a clean list. The ``--only`` tries on the first fixed layout passed
equiv, rtl, slack and clocks, and rejected M1 in the frozen check (a
``VIA12`` pad counts as M1) and one partly extracted net. Fix sign-off 1
failed the same net and six pins over the slew limit and was stopped, and
fix sign-off 2 passed on the final list with ``--record``. The fix stage
rows give the router's own slack on its extraction. The grade's first
layout, before its spare islands, ran sign-off's timing checks alone and
failed ``clocks`` on the slew of one port register group. The grade's
trial sign-off on its spare layout failed ``bench`` on the 873 MHz bench
copy, ``clocks`` on the same slew and ``record``. The two hold trials ran
the grade's stages from global routing to the ECO stage on copies of the
same clock tree. Grade sign-off 1 failed only ``record``, and grade
sign-off 2 passed with ``--record`` on the same layout.
The derivative's attempts were placed and routed globally only. Compact
sign-off 1 passed on the first layout, whose clock census then failed on
1,425 hold cells, and its row was not kept. Compact sign-off 2 passed with
``--record`` on the layout with hold repair without ``HB1xp67``.
