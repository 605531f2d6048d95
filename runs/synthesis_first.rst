.. ======================================================================
.. synthesis_first.rst : first syntheses and equivalence proofs
.. ======================================================================

==========================================
First Syntheses and Equivalence Proofs
==========================================

The block was synthesized at SS with the functional constraints while the
RTL was being completed. Each netlist was proved against the RTL, and the
constraints were read by the early sign-off run on it. Tool settings and
log lines are kept in ``tools/README.rst``.

1 Threshold flavours
====================

The RTL as it stood at 17:20 UTC was synthesized twice with the same
settings, once with RVT offered beside LVT and SLVT (17:20) and once with
LVT and SLVT only (17:27). The synthesis estimate of the layout met the
clock in both runs, as the table below shows. The worst path of the
synthesis tool's own timing report (ideal clocks, wires by fan-out) is
the carry of the 32-bit event counters of the register file.

=============================  ==================  ==================
Figure                         LVT, SLVT and RVT   LVT and SLVT
=============================  ==================  ==================
instances (12 macros)          36,005              36,583
standard-cell area (um2)       6,142.1             6,160.1
RVT cells                      32,431              0
LVT cells                      3,182               36,373
SLVT cells                     380                 198
SLVT share of cells            1.1%                0.5%
estimate slack (ps)            +8                  +4
report WNS (ps)                -91.4               -91.3
=============================  ==================  ==================

RVT bought no slack and would enter placement on the slow side of every
path, so the netlist uses LVT with SLVT on late paths. RVT stays available
to a leakage recovery after timing closure.

2 Equivalence from power-up
===========================

The first netlist (RTL of 16:31 UTC) was proved against the RTL with
registers paired freely and any power-up state. The proof failed at
``event0_ready``. The points that differed were next-state functions of
the write-buffer occupancy registers in ``u_issue.u_schedule``, which hold
a thermometer code. The netlist computed other values than the RTL in
states that are not thermometer codes, which no reset reaches. The same
job with ``scan_en`` held low failed alike, and a proof from the reset
gave no answer in 30 minutes and was stopped.

Synthesis was then told to leave out the rewrites that are hardest to
prove. The proof of that netlist passed, with both scan and functional
inputs free and no reset sequence, and the placed netlist of the flow
(scan stitched, ``scan_en`` held low) passed as well.

===============================  ============  ============  ===========
Netlist                          Cells         Area (um2)    Proof
===============================  ============  ============  ===========
RTL of 16:31, plain              36,750        6,174.5       differs
RTL of 17:20, hardest left out   36,005        6,142.1       equal
global placement of 17:27        (scan added)                equal
===============================  ============  ============  ===========

3 Scan paths in functional mode
===============================

A placement of the netlist of 17:29 UTC in a trial folder, with scan
stitched, showed two paths that exist only through the chains. Chain 7
passes from ``clk`` to ``reg_clk`` through its lockup latch, and the
functional constraints left that crossing unbounded, which stopped the
placement report. Chain 7 also ends on a ``reg_clk`` flop, and its output
was timed against ``clk``::

    Startpoint: u_reg_port.u_ack_sync.stage1$_SDFF_PP0_ (reg_clk)
    Endpoint: scan_out[7] (output port clocked by clk)
                                   -1059.31   slack (VIOLATED)

The functional constraints now bound the path out of any lockup latch
like the other crossings, and time ``scan_out[7]`` against ``reg_clk``.
The same placement then met its clocks (ideal clocks, placement
parasitics).

====================  =============  =============
Figure                Before         After
====================  =============  =============
placed WNS (ps)       -1059.3        +0.7
placed TNS (ps)       -1059.3        0
====================  =============  =============

The early sign-off run on that placed layout passed its constraint checks
with 22 exceptions, each matching a path. A trial of the crossing and
structure checks on it passed once the reserved event bits 43:32 were
listed as unread inputs. An entry for the reset pins in shift mode
matched nothing, since that mode is not searched for crossings, and was
removed. The trial read a copy of the layout whose scan-enable nets were
renamed, because each scan-enable buffer shares its name with its net and
the netlist reader of sign-off stops at that.

4 Checks seen to fail
=====================

Each check that the flow adds was run once on a bad input and failed.

* Constraints: ``tests/cases/func_unmatched.sdc`` renames the request
  synchronizer in two exceptions. Synthesis stopped on the name that
  matches nothing, and so did the floorplan stage when given the netlist
  of a synthesis that only warned (``STA-0349``). That synthesis missed
  the clock by 106 ps by its estimate, because the request level was then
  timed as a path between the two clocks.
* Equivalence: a copy of the synthesized netlist with one AND2 cell
  changed to an OR2 cell was reported as different (exit 1).
* Lint: a module that assigns two bits to a one-bit output stopped the
  lint target on the width truncation (``WIDTHTRUNC``).
