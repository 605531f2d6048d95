.. ======================================================================
.. eco_first_response.rst : first-response outliers by functional ECO
.. ======================================================================

===============================================
First-Response Outliers by Functional ECO
===============================================

Release 1.2 adds the register ``FIRST_RESPONSE_THRESHOLD`` at 0x005 and
outlier records for a late first response, with bit 48 of the record set
when the first-response delay exceeds the threshold (specification section
13, interface sections 5 and 6.2). The change came after hand-off, so it was
made as a functional ECO on the routed layout of release 1.1 (commit
``4c3ef45``, final DEF sha256 ``dd2c5c2d8d717838``), with ``rtl/`` and
``tb/`` left as they are. This record gives the ECO logic, the stage, the
frozen figures, timing and power before and after, and what failed or went
unchecked. Sign-off figures are those of the ECO configuration's whole run
with ``--record`` (ECO sign-off 2, whose figures ``runs/signoff.csv``
holds), on the layout that the release run rebuilds.

1 ECO logic
===========

The ECO logic is written at the D pins of the changed registers in
``eco/first_response.eco``, which ``eco/first_response.py`` generates. Its
244 cells are listed below by group.

=============================================  =====  ===============================
Group                                          Cells  Cells used
=============================================  =====  ===============================
0x005 decode, reset inverse, write and hold    7      AND4, AND5, NOR2, INV, AND2
selects
threshold next state, bits 28:0                29     AOI22
read data, bits 28:0, and the read select      59     NOR2, OR2, NAND2
29-bit comparator, five levels                 111    NAND2, NOR2, AND2, AOI21,
                                                      OAI21, INV
outlier flag (AO21) and flag inverters         5      AO21, INV
flops (29 threshold, 4 first-response flags)   33     SDFHx1 (RVT)
total                                          244
=============================================  =====  ===============================

The release 1.1 flag of ``p7_stage[0]`` is already ``response`` AND the
completion comparison, with the AND folded into the comparator's last gate,
so the new term is joined by one AO21 (``response`` AND the first-response
comparison, OR the old input). The scan flop has only an inverted output, so
each read bit is a NOR2 of the complements of the read select and the
threshold bit, then an OR2 with the old input, and each later flag has an
inverter at its D pin. Release 1.1 reads 0 at 0x005, so the OR leaves every
other address as it was. The tie cell ``_69873_`` held
``u_outlier.stage_record[48]``, which now takes the flag.

2 Stage
=======

``make eco-layout`` copies release 1.1's routed database and runs
``flow/eco_first_response.tcl`` on it with 8 threads, then sign-off's
equivalence check, then the GDS merge. The stage took 38 s (peak 5.7 GB).
Its log gave the lines below.

::

    eco list: 73 signals, 30 pins, 211 cells, 33 flops, 31 rewired pins, 1 ties
    eco: tie _69873_ removed from u_outlier.stage_record\[48\]$_DFF_P_/D
    eco: 16085 chain segments between scan flops
    eco: 406 nets open to repair, 57038 held
    [INFO RSZ-0038] Inserted 6 buffers in 6 nets.
    [INFO RSZ-0046] Found 43 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14 hold buffers.
    eco: 426 nets to route again
    [INFO DRT-0199]   Number of violations = 0.
    eco: start cells moved 0, resized 0, removed 1 (_69873_); cells added 264 (list 244, repair 20); nets rerouted 426

The 29 threshold flops took four leaves of the configuration gate's main
copy (9, 10, 1 and 9 flops on ``clknet_leaf_0__17809_`` to
``clknet_leaf_3__17809_``), each leaf taking at most half as many new sinks
as it had. The flags took leaves of the P7,
P8, P9 and update gates next to the comparator and the update register. The
decode's first gates stand beside the address flops near the north edge of
the east half, as their inputs are there. The repair saw only the 406 new
and changed nets, with every other net and every start cell held.

3 Frozen figures
================

The frozen check of the ECO configuration passed with the figures below,
against release 1.1's final DEF. The removed tie and the 33 new flops,
which are new sinks of the clock tree, are its ``except`` entries.

=======================  ======  ======
Figure                   Value   Goal
=======================  ======  ======
cells added              264     488
cells removed            1       1
cells resized            0
cells moved              0       0
nets rerouted            526
=======================  ======  ======

The 264 added cells are the 244 of the list, 14 hold buffers and 6 slew
buffers. Sign-off counts 526 nets rerouted, the 426 that the stage routed
again and the neighbours whose wires the router moved.

4 Timing, power and drop
========================

The figures below compare release 1.1 (whole sign-off 8) with the ECO
layout (ECO sign-off 2).

=====================================  =====================  =====================
Figure                                 Release 1.1            Release 1.2 (ECO)
=====================================  =====================  =====================
setup WNS at SS, ``func``              +98.9 ps               +98.6 ps
setup WNS at SS, ``shift``             +1,060.0 ps            +1,060.0 ps
hold WNS at FF, both modes             +7.3 ps                +7.2 ps
port skew, ``clk`` at SS               37.1 ps                37.0 ps
clock skew, clock slew                 100.8 ps, 27.6 ps      100.7 ps, 27.6 ps
``clk`` spread at registers and SRAMs  108.7 ps SS, 69.7 FF   108.7 ps SS, 69.7 FF
hold cells                             1,289                  1,303
power at the power-virus workload      38.82 mW               38.83 mW
static IR drop at 1.0 x                0.53% VDD, 0.61% VSS   0.53% VDD, 0.61% VSS
IR maps at the stated load             0.77% VDD, 0.85% VSS   0.77% VDD, 0.85% VSS
placed cells, cell area                54,950, 10,255 um2     55,213, 10,289 um2
wire length                            1,001,516 um           1,006,089 um
synthesized cells of the reference     42,373                 42,681
coverage                               99.83% lines, 99.16%   99.84% lines, 99.18%
                                       branches               branches
mutants                                28 of 30, control 17   28 of 30, control 18
                                       of 20                  of 20
event rate, latency, burst rate        875, 13 cycles, 896    875, 13 cycles, 896
=====================================  =====================  =====================

``make eco-paths`` on the ECO layout, with its sign-off extraction, gives
the same five worst setup paths as release 1.1 (the flow record's 36-bit
add from ``near_match`` into ``update_record``, +98.6 ps) and the same worst
hold endpoints (event inputs of ingress 3, +7.2 ps). The SRAM pin tables
moved by 2.2 ps at most (enable setup of flow bank 3, 350.1 to 347.9 ps at
SS), and the worst hold into an SRAM stays 20.7 ps at FF (ITL bank 3).

Hold cells are the census's hold buffers (1,204 and 1,218) and the 85 port
input buffers that hold repair of release 1.1 made delay cells. The worst
setup path through the ECO cells (the outlier flag at ``p7_stage[0]``) had
117.9 ps in the stage's own report. The power rose by 0.01 mW, mostly in
combinational logic (1.538 to 1.546 mW). Power and drop rest on the
typical-only SRAM views and are estimates.

5 Project checks
================

The project's own checks ran on the ECO netlist and layout and passed.

* ``eco-gate``: scan shift through the eight chains (lengths and inversion
  in integration notes 13.2), BIST with no fault and with a stuck cell in
  each of the twelve macros, each setting only its own bit, the macro clock
  pulses equal to ``ce_in`` cycles in every bank on the release testbench's
  workload, and an SLVT share within 35%.
* ``eco-bench-gate``: the three ``first_*`` runs of the ECO testbench, the
  R17 case (a write of 0x005 on an idle block, then a response) among them,
  and the release testbench's ``latency`` (13 cycles) and ``exchanges``
  runs. On release 1.1's netlist every ``first_*`` run fails
  (``eco-bench-gate-base``).
* ``eco-xcheck``: no unknown control output after reset, with every flop
  starting unknown. A copy with the outlier count's reset cut fails
  (``eco-xcheck-bad``, 386 unknown outputs).
* ``eco-census``: 1,218 hold buffers, ``clk`` spread 108.7 ps at SS.
* ``eco-ir-maps``: 5.39 mV (0.77%) on VDD and 5.95 mV (0.85%) on VSS at the
  stated load, against 21 mV.

``make eco-ir-windows`` ran once on the ECO layout, with sign-off's typical
extraction of it, and gave the figures below. Release 1.1 gave 57.6 and
69.3 mW with the same drops.

========  ======  =========  ================  ================
Window    Cycles  Power      VDD drop          VSS drop
========  ======  =========  ================  ================
clear     256     57.55 mW   8.70 mV, 1.24%    7.59 mV, 1.08%
BIST      2,000   69.28 mW   13.14 mV, 1.88%   11.46 mV, 1.64%
workload          38.83 mW   4.31 mV, 0.62%    4.76 mV, 0.68%
========  ======  =========  ================  ================

The limit is 2.4% of 0.7 V (16.8 mV), with 2.0 mW a macro added.

The ECO testbench passes its 15 runs on the patched RTL (``make eco-sim``)
and fails on release 1.1's RTL (``make eco-bench-base``: 29, 794 and 64
errors in the three ``first_*`` runs). The release testbench with only its
0x005 expectation patched passes its 12 runs on the patched RTL (``make
eco-sim-release``: rate 875, latency 13). A copy of the patched RTL with
the threshold on the P7 gate, with bit 48 tied, with ``>=`` in place of
``>``, and eleven more faults each failed at least one new run. The first
three are kept as cases of ``make eco-sim-bad`` (``tests/cases/eco_*.sed``),
and each fails the ``first_response`` run as it must (38 errors for bit 48
tied, 18 for ``>=``).

The ``first_response`` run at first caught the copy with ``response`` AND
moved inside the OR in only 3 of 32 timing offsets of one sweep. That
copy flags any operation that reaches the flow stage with ``response`` low
once its first delay is late, and only an indirect flow read does so. The
run now sets both thresholds to 0 and issues flow reads at 16 phases inside
a stream of exchange writes at the read's own index, and expects no outlier
record. The copy is caught in all 16 phases, at five clock periods and
three seeds, and is the fourth case of ``make eco-sim-bad``
(``tests/cases/eco_response_inside.sed``). After that change the four cases
fail ``first_response`` with 31, 40, 18 and 21 errors, and ``make eco-sim``
passes its 15 runs.

6 Picture
=========

The picture below (``make eco-map``, ``flow/eco_map.py``) marks the ECO's
cells over the layout: the 244 cells of the list in red and the 20 repair
buffers in yellow, over the whole die above and around the ECO below.

.. image:: images/eco_first_response.png

7 What failed or went unchecked
===============================

* The first stage run moved each new flop's output to its scan link, so the
  33 new flops drove nothing but the chain. The project's equivalence run
  stopped at an undriven net, and the four-state reset run on that netlist
  failed. The stage now passes the flop's own output net to the next scan
  input.
* The ECO bench first had 15 runs. Sign-off holds a testbench to twelve
  runs and failed the design check (ECO sign-off 1). The ECO configuration
  now runs the three ``first_*`` runs behind the outlier run
  (``+test=outliers +first_response``), each after a core reset.
* The project's own equivalence checker, on the ECO netlist against the
  patched RTL, ended without an answer after 880 s (exit 2): it paired 2,031
  registers with none. The stage's stop therefore rests on sign-off's
  ``equiv`` check, which proved the netlist in 96 s.
* A recursive make for that equivalence run, with the ECO's synthesis
  folder, reached release 1.1's layout stages and began to rebuild them
  from the patched netlist. It was stopped in the clock tree. ``make gds``
  then rebuilt release 1.1's layout, whose final DEF kept its checksum, and
  the equivalence rule now hands over a copy of the netlist.
* Hold repair found 43 endpoints under its 5 ps margin and mended those on
  new and changed nets (RSZ-0064). The rest are release 1.1 endpoints on
  held nets, whose hold sign-off measures at +7.2 ps at worst.
* One mutant of the patched RTL (``response`` AND moved inside the OR) was
  caught by 3 of 32 timing offsets of one sweep in ``first_response``. The
  run was extended after the release run (section 5) and now catches it in
  all 16 phases. That run rests on the stream rewriting the read's entry
  at least every three cycles, which the bench checks, so that the read
  meets a late first delay in whatever cycle it issues. Its second part,
  which closes untracked, aborted, replaced and unopened exchanges, caught
  none of the copies tried. Sign-off's mutant survivors
  are those of release 1.1 (21, 25, 92 and 98 here), none in the ECO logic.
* Around a threshold write, bit 48 may follow either value for responses
  accepted from 64 cycles before the write until its acknowledge. The bench
  checks records there only for probes that also exceed the completion
  threshold.
* The four-state reset run on a netlist misses a control flop that loses
  only its own reset where its next state no longer depends on itself, so
  its bad input cuts the outlier count's reset instead.
* The decode's first two gates stand about 100 um from the register file,
  beside the address flops, which the plan's centre-slice estimate did not
  foresee. Their nets met the slew limit after one repair buffer.
* After the release run, the stage gained a stop before it writes the
  layout: it fails if a start cell moved or changed size, or went other
  than a listed tie. The stage run again with it gave a ``final.def``
  byte-identical to the release run's (sha256 ``e54bb1cf2518501a``). The
  stop has not been seen to fail, since no input found makes the router
  move a locked cell. ``make eco-bench-base`` now requires every
  ``first_*`` run to fail, not one of them; all three do.
