.. ======================================================================
.. release_1_5.rst : release run of version 1.5
.. ======================================================================

===================
Release 1.5 Run
===================

Release 1.5 was built from a fresh clone of commit ``6bd8a08`` into an
empty build folder, with ``make signoff`` and then ``make handoff``,
started at 01:49 UTC. The clone stood in a folder beside the project's
checkout, so that sign-off's lock check compared its limits, RTL and
testbench with the locked ones, and its record check compared its figures
with the committed ``runs/signoff.csv`` rows of whole sign-off 8, ECO
sign-off 2, spare sign-off 2, fix sign-off 2 and grade sign-off 2.

1 Stages
========

``make signoff`` took 8,166 s in all (peak 12.3 GB) and ended with exit
status 0. It rebuilt release 1.1's layout from synthesis, signed it
off and ran the project's checks on it, then built and signed off the ECO,
spare and fixed layouts of releases 1.2 to 1.4, each after its start had
been found byte-identical to its release. ``make g1-base-check`` then found
all four final DEFs equal to their releases::

    build/pnr/final.def: dd2c5c2d8d7178383b1ec29626025dd89e3faf25391d886ce556223482a68922
    build/eco/pnr/final.def: e54bb1cf2518501a5f40e35b5ccebffe75cf78a340995edee6ad15ec79413e32
    build/spares/pnr/final.def: ba09b726463a208b85fea935b99d95d115b2315b068f457353945775057ca30a
    build/fix/pnr/final.def: f61b244a6ccfed59cf6f51cbe15079ce5373e8f707753ce51e221087764d9b57

The 873 MHz grade's layouts are therefore those of release 1.4, although
this release changed two of their scripts (the grade settings hook in
``flow/settings.tcl`` and the port register delay buffer of
``flow/eco.tcl``). The 1 GHz grade was then synthesized at 1.0 ns, laid
out in ``build/g1`` and given its spare islands.

The grade's final DEF (sha256
``341a13142c61ae99de649a2a04251160535e34cbef7c04a225eadb7d8360a1b1``) is
byte-identical to that of grade sign-off 2 in the project's checkout, and
its spare stage printed the same 54 islands, 1,026 cells and 108 nets
routed again.

2 Sign-off
==========

The verdict lines of the five configurations were::

    SIGNOFF PASS exchange_analytics: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

The grade's configuration passed lock, frozen (ports, pins, pin order and
outline against release 1.4's fixed DEF), equiv, rtl, goals and record
among its checks, and each record check compared 48 figures with its
committed row, each within 2%. The main sign-off figures of the fixed
layout and of the grade are listed below. Those of releases 1.1 to 1.4
equal the release run of version 1.4.

=====================================  =====================  =====================
Figure                                 873 MHz, fixed layout  1 GHz grade
=====================================  =====================  =====================
setup WNS at SS, ``func``              +98.6 ps               +65.3 ps
setup WNS at SS, ``shift``             +1,060.0 ps            +921.2 ps
hold WNS at FF, both modes             +7.3 ps                +10.3 ps
port skew, ``clk`` at SS               36.9 ps                42.4 ps
clock slew at TT                       32.7 ps                47.0 ps
power at the power-virus workload      38.862 mW              44.028 mW
static IR drop at 1.0 x                0.53% VDD, 0.61% VSS   0.81%
die, cell area, placed cells           50,018 um2, 10,404     50,018 um2, 10,454
                                       um2, 56,239            um2, 55,688
synthesized cells                      42,552                 42,597
=====================================  =====================  =====================

3 Project checks
================

Every project check that ``make signoff`` ran passed, 51 steps in all, on
the five layouts. Those of the 873 MHz grade are those of release 1.4
(``runs/release_1_4.rst``), with ``fix-sim-bad`` now six broken copies.
Those of the grade are listed below.

* ``g1-setting``: 22 figures of the design file, both SDCs and the limits
  equal to the grade setting (1.0 ns, 4.0 ns, 2.3 mW).
* ``g1-layout-check``: the floorplan and scan targets of the placed grade.
* ``g1-gate``: eight chains of 2,035 and 2,036 flops (mean 2,035.5), equal
  on the netlists before and after the spare stage, with every spare flop
  left out; BIST with no fault and with a stuck cell in each macro, each
  setting only its own bit, at 1.0 ns; macro clock pulses equal to the
  ``ce_in`` cycles; SLVT share 1.82% (1,012 of 55,688 cells).
* ``g1-xcheck``: no unknown control output after reset, on the reset bench
  copy made at the grade's period.
* ``g1-spare-census``: 54 islands, 918 spares and 108 ties, every logic
  cell within 27.05 um of an island.
* ``g1-clock-census``: 1,174 hold buffers, and ``clk`` arrivals at
  registers and SRAMs over 114.4 ps at SS and 76.6 ps at FF.
* ``g1-ir-maps``: 0.91% on VDD and 1.03% on VSS at the stated load
  (55.34 mW, 2.9 mW a macro).
* ``g1-ir-windows``: clear 1.42% VDD, 1.24% VSS at 65.67 mW; BIST 1.98%
  VDD, 1.63% VSS at 79.09 mW; both windows ran at 1.0000 ns.
* ``g1-spare-reach``: a ``NAND2xp5`` from 10 um costs up to 120.2 ps, from
  the farthest island up to 299.7 ps.
* ``g1-bench-base``: the grade's bench fails on a copy with the 873 MHz
  time step, as it must.
* ``g1-period-search``: no 873 MHz figure in the grade's build outside the
  lines that name that grade.

4 Hand-off
==========

``make handoff`` then took 721 s and wrote 81 files, 40 of them in
``1g/``, after both verdict steps had accepted their reports::

    PASS  verdict  build/signoff/exchange_analytics_fix/report.json ends in SIGNOFF PASS on build/fix/pnr/final.def, 30 passed, 4 not applicable
    PASS  verdict  build/signoff/exchange_analytics_1g/report.json ends in SIGNOFF PASS on build/g1/spares/pnr/final.def, 30 passed, 4 not applicable

The first lines of ``manifest.tsv`` read as follows, with the hashes
shortened and the columns narrowed here::

    # design exchange_analytics, source 6bd8a08, 2 grades, each signed off by SIGNOFF PASS
    # folder  clock        final DEF                      sign-off
    # .       clk 1145 ps  build/fix/pnr/final.def        PASS, every check in build/signoff/exchange_analytics_fix
    # 1g      clk 1000 ps  build/g1/spares/pnr/final.def  PASS, every check in build/signoff/exchange_analytics_1g
    # release  stage   added                                                    sha256
    # 1.1      layout  layout of the RTL, synthesis to routing                  dd2c5c2d...
    # 1.2      eco     ECO of eco/first_response.eco, 244 cells                 e54bb1cf...
    # 1.3      spares  54 spare islands (spare_*), 1,026 cells                  ba09b726...
    # 1.4      fix     metal-only fix of fix/outlier_enable.fix, 17 spare       f61b244a...
    #                  cells used, 66 pin edits, no cell added
    # 1.5      grade   new layout of the RTL at clk 1000 ps, synthesis to       341a1314...
    #                  routing, 54 spare islands (spare_*), 1,026 cells

Every hand-off check passed for both grades. The port slacks under the
stand-alone SDC of each mode matched those of the sign-off SDC within 2 ps
at all 686 ports, in each grade. The 873 MHz part holds release 1.4's 40
files and the fixed layout's DEF, and ``1g/`` holds the grade's GDS, LEF,
DEF, netlists, Liberty and SPEF at three corners, SDC of both modes at
three corners, drop maps at 2.9 mW a macro, scan and BIST logs at 1.0 ns
and the three reports.

5 Continuous integration
========================

``.ci/run`` ran on a second fresh clone of ``6bd8a08`` with an empty
``HOME`` while the release run went on, and ended::

    14 passed, 0 failed

in 647 s. Its last four steps are the 1 GHz grade's: the lock, design and
bench checks of its configuration, its flow through global placement, the
equivalence proof of its placed netlist and its early sign-off run, which
took about five minutes together.

6 What failed or went unchecked
===============================

* Nothing of the run failed, and no start was stopped.
* ``make handoff-bad`` and ``make handoff-stop-bad`` were not part of the
  run. They passed for both grades in the project's checkout before the
  release commit.
* The hand-off's ``simulation/summary.txt`` records run times and so differs
  between runs, and the 873 MHz BIST logs gained a line that names the core
  period, so those files differ from release 1.4's hand-off.
* The run took 2.3 hours for ``make signoff`` and 12 minutes for ``make
  handoff``, against the plan's 2.2 hours for the five configurations.
