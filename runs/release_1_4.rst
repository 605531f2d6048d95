.. ======================================================================
.. release_1_4.rst : release run of version 1.4
.. ======================================================================

===================
Release 1.4 Run
===================

Release 1.4 was built from a fresh clone of commit ``db6991d`` into an
empty build folder, with ``make signoff`` and then ``make handoff``, started
at 21:06 UTC. The clone stood in a folder beside the project's checkout, so
that sign-off's lock check compared its limits, RTL and testbench with the
locked ones, and its record check compared its figures with the committed
``runs/signoff.csv`` rows of whole sign-off 8, ECO sign-off 2, spare
sign-off 2 and fix sign-off 2.

1 Stages
========

``make signoff`` took 5,957 s in all (peak 10.2 GB). It rebuilt release
1.1's layout from synthesis, signed it off and ran the project's checks on
it. ``make eco-base-check`` found its ``final.def`` byte-identical to release
1.1's (sha256
``dd2c5c2d8d7178383b1ec29626025dd89e3faf25391d886ce556223482a68922``), and
the ECO stage and its sign-off followed. ``make spare-base-check`` found the
ECO layout's ``final.def`` byte-identical to release 1.2's (sha256
``e54bb1cf2518501a5f40e35b5ccebffe75cf78a340995edee6ad15ec79413e32``), and
the spare stage and its sign-off followed. ``make fix-base-check`` found
all three, and the spare layout's ``final.def`` byte-identical to release
1.3's (sha256
``ba09b726463a208b85fea935b99d95d115b2315b068f457353945775057ca30a``). The
fix stage then printed::

    fix: start: 170405 cells from build/fix/pnr/start_cells.txt, fill included, all in place
    fix: 66 pin edits on 37 nets: 20 existing, 17 new
    fix: after the edits: cells added 0 (), removed 0 (), moved 0 (), resized 0 ()
    check: 37 nets in the fix, 0 faults
    markers: 37 areas, 76 markers in the release, 0 new
    fix: connections: 57537 nets as the edits left them
    fix: after routing: cells added 0 (), removed 0 (), moved 0 (), resized 0 ()

The fixed layout's ``final.def`` (sha256
``f61b244a6ccfed59cf6f51cbe15079ce5373e8f707753ce51e221087764d9b57``) is
byte-identical to that of fix sign-off 2 in the project's checkout.

2 Sign-off
==========

The verdict lines of the four configurations were::

    SIGNOFF PASS exchange_analytics: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS exchange_analytics_fix: 30 passed; not applicable: antenna, rebuilt, levels, faults

The fix configuration passed lock, frozen (16 items, with the 35 nets of
the fix's ``VIA12`` pads excepted on M1), equiv, rtl, goals and record
among its checks, and its record check compared 48 figures with fix
sign-off 2, each within 2%. The sign-off figures of the run are listed
below.

=====================================  =====================  =====================
Figure                                 Spare layout (1.3)     Fixed layout (1.4)
=====================================  =====================  =====================
setup WNS at SS, ``func``              +98.6 ps               +98.6 ps
setup WNS at SS, ``shift``             +1,060.0 ps            +1,060.0 ps
hold WNS at FF, both modes             +8.3 ps                +7.3 ps
port skew, ``clk`` at SS               36.9 ps                36.9 ps
clock slew at TT                       32.7 ps                32.7 ps
power at the power-virus workload      38.862 mW              38.862 mW
static IR drop at 1.0 x                0.53% VDD, 0.61% VSS   0.53% VDD, 0.61% VSS
die, cell area, placed cells           50,018 um2, 10,404     50,018 um2, 10,404
                                       um2, 56,239            um2, 56,239
synthesized cells                      42,681 (ECO copy)      42,552 (release 1.4)
frozen: added, removed, resized,       972, 0, 0, 0, 179      0, 0, 0, 0, 37
moved, nets rerouted
=====================================  =====================  =====================

3 Project checks
================

Every project check that ``make signoff`` ran passed, 37 steps in all, on
the four layouts. Those of the fixed layout are listed below.

* ``fix-list-check``: the committed fix list equals its generator's output
  (17 spares, 66 pin edits, 37 nets).
* ``fix-census``: 17 spares used exactly as the list gives, 2,008 inputs of
  unused spares tied, 955 outputs open, 160 clock pins of unused spares on
  ``clk`` leaves and 2 on the configuration gate's leaf, and every logic
  cell within 27.05 um of an island.
* ``fix-masks``: only V1, V2, V3, M2, M3 and M4 changed as masks; M1 gained
  via pads inside pins with its merged geometry equal.
* ``fix-timing``: setup after the fix at least 126.6 ps on every timed
  touched net, no loss over 178.9 ps, hold at least 32.8 ps.
* ``fix-gate``: chain 4 two flops longer (2,035, inverting as before), the
  other seven as release 1.3, 16,292 scan flops with the two enable flops,
  BIST with no fault and with a stuck cell in each macro each setting only
  its own bit, macro clock pulses equal to the ``ce_in`` cycles, SLVT share
  2.78% (1,564 of 56,239 cells).
* ``fix-bench-gate``: the three ``first_*`` runs, the three enable runs and
  the release testbench's ``latency`` and ``exchanges`` runs pass on the
  fixed netlist. ``fix-bench-gate-base``: the three enable runs fail on
  release 1.3's netlist (89, 2,658 and 41 errors).
* ``fix-xcheck``: no unknown control output after reset, and both enable
  flops reset to 1.
* ``fix-ir-maps``: 5.40 mV (0.77%) on VDD and 5.95 mV (0.85%) on VSS at the
  stated load.
* ``fix-clock-census``: 1,218 hold buffers, and ``clk`` arrivals at registers
  and SRAMs over 109.2 ps at SS and 69.7 ps at FF.
* ``fix-hold-map``: the hold buffer picture.

4 Hand-off
==========

``make handoff`` then took 462 s and wrote 40 files to ``build/handoff``
(561 MB) from the fixed layout, after its verdict step had accepted the fix
configuration's report::

    PASS  verdict  build/signoff/exchange_analytics_fix/report.json ends in SIGNOFF PASS on build/fix/pnr/final.def, 30 passed, 4 not applicable

The files are listed in ``manifest.tsv``, whose first lines read::

    # design exchange_analytics, source db6991d, sign-off PASS (every check in build/signoff/exchange_analytics_fix)
    # release  stage   added                                               final DEF                   sha256       checked against
    # 1.1      layout  layout of the RTL, synthesis to routing             build/pnr/final.def         dd2c5c2d...  eco/release_1_1.sha256
    # 1.2      eco     ECO of eco/first_response.eco, 244 cells            build/eco/pnr/final.def     e54bb1cf...  spares/release_1_2.sha256
    # 1.3      spares  54 spare islands (spare_*), 1,026 cells             build/spares/pnr/final.def  ba09b726...  fix/release_1_3.sha256, sign-off run's input
    # 1.4      fix     metal-only fix of fix/outlier_enable.fix, 17 spare  build/fix/pnr/final.def     f61b244a...  sign-off run's input
    #                  cells used, 66 pin edits, no cell added

The hashes are shortened and the fourth stage's text is wrapped here. The
fortieth file, ``reports/changed_masks.txt``, is the changed-mask list of
``make fix-masks``. Every hand-off check passed: the layout check tied the
views to the fix configuration's sign-off report of the same
``final.def``, the port slacks under the stand-alone SDC of each mode
matched those of the sign-off SDC within 2 ps at all 686 ports, every
output of the fast model is at most 0.9 times as slow as in the slow one,
and the LEF has the pins of release 1.0 by edge and layer. The scan shift
and BIST logs of the fixed netlist, with the two enable flops counted in
chain 4, all end in BENCH PASS.

5 Other checks
==============

The checks below ran in the project's checkout on the sources of the
release commit and on the byte-identical fixed layout, and all passed.

* ``.ci/run`` from a fresh clone of commit ``db6991d`` with an empty HOME:
  10 steps passed, 0 failed, in 446 s. It runs the fix configuration's lock
  and design checks beside those of the other three.
* ``make fix-stop-bad``, ``make fix-census-bad``, ``make mask-diff-bad``,
  ``make fix-gate-bad``, ``make fix-xcheck-bad``, ``make fix-map-bad`` and
  ``make fix-timing-bad``: each bad input is refused as
  ``runs/metal_fix.rst`` describes.
* ``make fix-sim``, ``make fix-sim-release``, ``make fix-bench-base`` and
  ``make fix-sim-bad`` on the release 1.4 RTL (``runs/metal_fix.rst``,
  section 7).
* ``make fix-ir-windows``: clear 57.56 mW (1.24% VDD, 1.08% VSS), BIST
  69.29 mW (1.88%, 1.64%).
* ``make handoff-stop-bad`` and ``make spare-stop-end-bad``: each stop
  holds, as ``runs/metal_fix.rst`` section 7 describes.

Earlier tries of the release run from commits ``f08af1f``, ``64e4aa0`` and
``0a37471`` were stopped within their first ten minutes, during the base
layout, each because a check in the checkout showed a fault that the run
would have met later: the fixed layout's clock census stopped on a missing
variable of its end-of-run checks, the hand-off did not yet carry the
changed-mask list, and the manifest refused that list. Each fault was fixed
in the following commit.
