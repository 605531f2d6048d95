.. ======================================================================
.. depth_choice.rst : write-buffer depth from the first synthesis
.. ======================================================================

===========================================
Write-Buffer Depth from the First Synthesis
===========================================

The size parameter ``WRITE_BUFFER_DEPTH`` (2 to 6) was set from the
instance count of the first synthesis of the complete RTL, so that the
synthesized block comes nearest the estimated 47,000 instances. The RTL of
17:34 UTC was synthesized at SS with the functional constraints once for
each depth, with the project's synthesis script and the top's default
changed in a scratch copy. The depth 4 figures are those of the project's
synthesis run.

=========  ===========  ==========  =============  ================  ==============
Depth      Instances    Registers   Area (um2)     Cell area (um2)   Estimate (ps)
=========  ===========  ==========  =============  ================  ==============
2          28,633       9,489       21,113.4       4,602             0
3          32,699       11,181      21,920.0       5,409             +1
4          36,583       12,873      22,671.4       6,160             +4
5          38,572       14,565      23,457.4       6,946             +1
6          43,229       16,257      24,257.7       7,746             -7
=========  ===========  ==========  =============  ================  ==============

Instances include the twelve macros, and the area includes their 16,511 um2
of Liberty area, which the cell-area column leaves out. The estimate is
the synthesis tool's own layout estimate of the clock slack at 1,145 ps.
The project's synthesis of the frozen RTL at depth 6 (18:30 UTC, same
43,229 instances) estimates -37.3 ps; its placement reached +46.3 ps.

Depth 6 comes nearest (43,229, 8% under the estimate) and was chosen. Each
step of depth adds one 137-bit entry with its clock gate and compare to
each of the twelve banks, about 1,690 registers and 3,300 instances in all,
so no setting within the accepted range reaches 47,000. The remaining gap
is the centre, which synthesized to about 12,900 instances against the
plan's 15,000, and the bank schedulers, about 2,500 each at depth 6 as
planned. No logic was added to reach the count.

Depth 6 also gives a cell area of about 7,750 um2, near the plan's 7,500,
and keeps the core at least 84.8 um tall, which the upright macros need
(the frozen outline is resized from this netlist).

The bench passed all twelve runs at depth 6 (sign-off design and bench
checks, run of 18:45 UTC), with the same figures as at depth 4: 875 events
per 1,000 cycles on the workload, commit latency 13 cycles, 500 per 1,000
cycles on one bank. The sustained rates at depths 2 and 6 were measured
once by the simulator's depth runs: 874 and 875 per 1,000 on the workload
(sweep enabled, so capped at 7/8 by the maintenance slot) and 500 on one
bank at both depths. Neither run shows the rate following the depth, which
is listed in the pending rows.

The layout flow was rerun from synthesis on the depth-6 netlist (18:30
UTC). The outline was resized to 539.51 x 90.18 um (334 rows of 9,991
sites, 53.0%), the feed points were regenerated (66 per net), and
placement met the clock with ideal clocks and placement parasitics.

=============================  =============  =============
Figure                         Depth 4        Depth 6
=============================  =============  =============
core (um)                      520.1 x 86.9   539.5 x 90.2
placed WNS (ps)                +0.7           +46.3
placed TNS (ps)                0              0
utilization after repair       55%            55%
scan chain lengths             1,609-1,610    2,032-2,033
placed cells (no taps)         44,983         51,883
SLVT share of cells            2.2%           2.0%
=============================  =============  =============

The netlist scan shift and BIST benches (``make gate``) passed on the
depth-6 placed netlist: all eight chains shift with no mismatch, BIST
passes on all twelve macros, and a stuck cell in flow bank 1 or exchange
bank 2 sets only that macro's fail bit.
