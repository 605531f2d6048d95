.. ======================================================================
.. power_recovery.rst : SRAM clock gating and power recovery
.. ======================================================================

=====================================
SRAM Clock Gating and Power Recovery
=====================================

Release 1.0 drew 64.57 mW on the power-virus workload in its power check
(whole sign-off 4, commit ``1cfc568``), and the twelve SRAMs took 54.71 mW
of it. This record gives the cause, the fixes of release 1.1, the figures
before and after, and what was tried and left out. Power figures are
sign-off's, at the typical corner on the workload, with the stated 2.0 mW a
macro added, unless a line names another run.

1 Cause
=======

The power check of sign-off 4 gave the figures below (``report.json``).

::

    power_mw 64.5672
    macro_power_mw 54.714
    clock_power_mw 4.5009
    sequential_power_mw 3.7682
    combinational_power_mw 1.584

Its per-instance table split the macro power into 24.0 mW of stated power
(2.0 mW a macro, one access per cycle) and 30.7 mW from the macro view. Of
the view's share, 28.2 mW was internal power on the clock pins, 1.5 mW
leakage and 1.0 mW switching. The view charges 1.345 of its energy unit on
each clock edge, whether ``ce_in`` is high or not, which is 2.35 mW a macro
at 873 MHz, and the macro clocks ran free. The workload's FIGURE lines book
each exchange bank in 8,744 to 8,752 of the measured window's 20,000 cycles
(44%) and each ITL and flow bank in 2,832 to 3,012 (14 to 15%). The
specification gated every register group and no macro.

The standard cells took 9.9 mW, of which 4.50 mW was the clock network and
3.77 mW the registers. ``make power-breakdown`` (``flow/power_breakdown.py``)
splits both by tree stage and register group. It found 926 registers
clocked in every cycle, 283 of them in the register file, whose data
changed in under 5% of cycles, and the tree builder's BUFx12f in the last
stage below the gates, where a buffer drives about a dozen registers.

2 Fixes
=======

* Each SRAM's clock passes a clock gate in ``sram_256x128``, enabled by
  ``chip_enable`` and opened by ``scan_en``. The gate takes the place of
  the buffer that hung the macro on its tap (specification, section 8).
* The gate is an ICGx2 in RVT. With the wrapper's ICGx4 in LVT, the macros
  were clocked 62 ps ahead of their registers' mean and the spread of
  ``clk`` at registers and SRAMs rose from 98.7 to 118.3 ps at SS (trial
  run 1 below). The ICGx2's delay into the 25 fF clock pin is the old
  buffer's (93 against 97 ps at SS), and the SRAMs again arrive among
  their registers.
* The register file's access copy, read data, control and configuration
  registers and indirect data window stand behind four gates of their own.
* Sizing each last-stage clock buffer to its fanout (BUFx4 up to 12 loads,
  BUFx6f up to 24) was tried and left out, as section 3 gives.

3 Runs
======

The runs of this work are listed below. Trial 1 ran sign-off's slack,
clocks, electrical, power and IR checks only. Hold cells are the hold
buffers of ``make clock-census`` plus the port input buffers that hold
repair turned into delay cells.

======================  ========================================  =========  =======  =======  ==========  ==========
Run                     Layout                                    Power      Setup    Hold     Hold cells  Spread
                                                                  (mW)       (ps)     (ps)                 (ps, SS)
======================  ========================================  =========  =======  =======  ==========  ==========
whole sign-off 4        release 1.0                               64.57      +65.4    +9.2     1,421       98.7
trial 1                 SRAM gates (ICGx4, LVT)                   39.16      +110.3   +2.1     1,250       118.3
whole sign-off 5        trial 1, register file gates, ICGx2 RVT,  38.16      +60.2    +8.0     1,725       129.1
                        last stage sized to fanout
whole sign-off 6        trial 1, register file gates, ICGx2 RVT   38.86      +75.0    +8.9     1,232       121.0
whole sign-off 7        sign-off 6 with the pins of release 1.0   stopped    n/a      n/a      1,289       106.5 est.
whole sign-off 8        sign-off 7 with the scan enable round     38.82      +98.9    +7.3     1,289       108.7
======================  ========================================  =========  =======  =======  ==========  ==========

Hold cells are 1,316, 1,178, 1,601, 1,092, 1,204 and 1,204 hold buffers
with 105, 72, 124, 140, 85 and 85 port input buffers made delay cells. The census of trial 1 read that run's extraction, that of
sign-off 7 the router's, the others whole sign-off's.

Sign-off 5 cut the buffers below gates and group buffers from 2.38 to
1.55 mW, but their longer, more derated delays moved the port registers'
late arrivals away from the reference, and the input ports took 892 hold
buffers against 385. Its hold cells exceeded the 1,421 of release 1.0, so
the sizing was taken out again (commit ``41313ac``). Trial 1 met the power
target alone, with hold at +2.1 ps at SS.

Sign-off 6 passed, but the pin table of its layout showed that the pins had
moved: the pin placer had placed them from the changed netlist, the outlier
stream 32 um east and the register and scan ports along their edges, with
the order on the east edge changed. The pins of release 1.0 were then
frozen in ``flow/exchange_analytics.pins.tcl`` (commit ``1055d31``), and the
pin table of sign-off 8's layout equals that of release 1.0. Sign-off 7 on
that layout failed the electrical check on one scan enable net, which the
router had taken 160 um round a macro for 26 um (377 ps of slew against
320 ps at SS), and was stopped. The ECO now checks the scan enable tree
again on its routed wires (commit ``f576ed9``).

.. image:: images/hold_map_release_1_1.png

The hold buffers (red) and the clock buffers and gates (blue) of the final
layout are drawn above by ``make hold-map``.

4 Power by group
================

The power of release 1.0 and of release 1.1 (whole sign-off 8) by group is
listed below. The groups are sign-off's, and the macro view's share is the
macro power less the stated 24.0 mW.

================================  ===========  ===========  ========
Group                             1.0 (mW)     1.1 (mW)     Change
================================  ===========  ===========  ========
macro view                        30.71        5.51         -25.20
stated macro power                24.00        24.00        0
clock network                     4.50         4.26         -0.24
registers                         3.77         3.51         -0.26
combinational                     1.58         1.54         -0.05
total                             64.57        38.82        -25.74
of which leakage                  1.59         1.59         0
================================  ===========  ===========  ========

The plan expected about 43.4 mW from the bookings. The macros are clocked
less than the model books, because writes merged in a write buffer never
reach a macro (section 5). The macro view charges every edge it is given,
while a compiled macro draws little with CE low, so on silicon the saving is
smaller than these figures show.

The clock network of both releases by stage, from ``make power-breakdown``,
is listed below.

===============================  =====  ========  =====  ========
Stage                            1.0    1.0 (mW)  1.1    1.1 (mW)
===============================  =====  ========  =====  ========
root, trunk and arms             7      0.137     7      0.136
taps                             28     0.231     28     0.238
clock gates                      155    0.104     159    0.107
gate copies                      475    0.344     492    0.324
SRAM clock buffers, then gates   12     0.140     12     0.024
group buffers                    18     0.054     20     0.060
port delay buffers               4      0.009     2      0.002
buffers below taps               98     1.098     98     1.148
buffers below clock gates        655    0.702     700    0.860
buffers below gate copies        969    0.955     991    0.863
buffers below group buffers      69     0.688     49     0.458
``reg_clk`` tree                 14     0.038     14     0.039
total                            2,504  4.501     2,572  4.259
===============================  =====  ========  =====  ========

The register file's 287 registers drew 0.300 mW in release 1.0 and
0.009 mW in release 1.1. The ungated registers fell from 926 to 643. The
thirteen gates that stay open in 74 to 99% of cycles (P3 to P5, payload,
the exchange and ITL writes, the merges and the ingress entries) passed
about 2.9 mW in trial 1. They serve one event per cycle, and a finer enable would save at
most about 0.06 mW each, so they were left as they are.

5 Macro clock pulses
====================

``make gate-pulses`` runs the workload on the final netlist and counts each
macro's clock pulses and ``ce_in`` cycles in the measured window, beside
the model's bookings. The simulator of that run draws the bench's random
stream differently from sign-off's, so its bookings differ slightly from
those of section 1. Its table on the layout of whole sign-off 8 is listed
below.

===========  ========  ======  ============  ===============
Bank         Bookings  Pulses  ``ce_in``     Per 1,000
                               cycles        cycles
===========  ========  ======  ============  ===============
exchange 0   8,744     9,377   9,377         468
exchange 1   8,752     9,373   9,373         468
exchange 2   8,752     9,373   9,373         468
exchange 3   8,752     9,376   9,376         468
ITL 0        2,976     1,487   1,487         74
ITL 1        3,044     1,520   1,520         76
ITL 2        2,778     1,388   1,388         69
ITL 3        2,874     1,437   1,437         71
flow 0       3,042     3,039   3,039         151
flow 1       2,770     2,772   2,772         138
flow 2       2,872     2,874   2,874         143
flow 3       2,980     2,980   2,980         149
all                    54,996                229
===========  ========  ======  ============  ===============

The macros are clocked in 22.9% of their cycles, 2.75 macros a cycle. The
exchange banks pulse about 625 times more than booked, and the model books
no sweep read. The ITL banks pulse about half as often as booked. A netlist copy with exchange bank 2's gate enable tied high
clocks that macro in all 20,000 cycles and fails the run
(``make gate-pulses-bad``), while the bench itself still passes.

6 SRAM pins
===========

The enable setup at each gate and at each macro's ``ce_in`` at SS, and the
worst hold over each macro's inputs at FF, are listed below for release 1.0
(whole sign-off 4) and release 1.1 (whole sign-off 8), in ps, from the SRAM
pin tables of ``make paths`` on each layout with its sign-off extraction.
Release 1.0 had no gate.

==========  ============  =============  =============  ==========  ==========  ===========
SRAM        1.1 gate      1.0 ``ce_in``  1.1 ``ce_in``  1.0 hold    1.1 hold    1.1 clock
            enable setup  setup          setup          at FF       at FF       at SS
==========  ============  =============  =============  ==========  ==========  ===========
exchange 0  219.8         423.0          346.9          52.2        52.8        318.0
exchange 1  197.3         415.3          317.4          41.8        34.5        324.5
exchange 2  321.1         531.9          452.4          54.7        68.3        312.8
exchange 3  257.6         543.2          386.8          57.2        55.9        318.9
ITL 0       183.6         540.0          304.8          18.6        21.0        324.2
ITL 1       315.6         524.7          435.2          19.8        22.0        323.4
ITL 2       289.9         537.7          419.9          22.6        23.7        322.5
ITL 3       328.2         461.5          457.8          19.9        20.7        324.0
flow 0      365.6         505.6          493.6          28.6        39.2        329.5
flow 1      355.3         584.2          383.2          23.6        29.4        332.6
flow 2      189.6         604.1          311.8          43.6        39.8        320.5
flow 3      350.1         643.7          481.5          44.6        63.0        318.4
==========  ============  =============  =============  ==========  ==========  ===========

The gate's enable has at least 183.6 ps of setup at SS. The hold into the
SRAMs is kept, 20.7 ps at the worst against 18.6 ps. The SRAM clocks arrive
at 312.8 to 332.6 ps at SS, against 314.4 to 339.4 ps in release 1.0, and
the mean over registers and SRAMs is 332.3 ps. Hold repair padded 13 SRAM
inputs, against 33 in release 1.0 (``make clock-census``).

7 Clear and BIST loads
======================

The table clear and BIST enable all twelve macros in every cycle, so the
macro view's clock power returns in full there. ``make ir-windows`` finds
each window in a zero-delay run of the final netlist from the macro pins and
the ports, dumps it, takes its power with the typical extraction of whole
sign-off 8 and 2.0 mW a macro added, and its static drop with the workload's
66 feed points a net, against 2.4%. The workload's own power goes through
the same drop analysis, which reads higher than sign-off's (0.61% against
0.53% on VDD). The results on the layout of whole sign-off 8 are listed
below.

==========================  ========  ===========  ==================  ==================
Window                      Cycles    Power (mW)   VDD drop            VSS drop
==========================  ========  ===========  ==================  ==================
table clear after reset     256       57.6         8.70 mV (1.24%)     7.59 mV (1.08%)
BIST, elements 1 to 4       2,000     69.3         13.14 mV (1.88%)    11.46 mV (1.64%)
power-virus workload        20,000    38.8         4.30 mV (0.61%)     4.76 mV (0.68%)
==========================  ========  ===========  ==================  ==================

Both windows pass, and BIST is the highest sustained load, at 1.78 times
the workload's power. Its worst VDD point lies at the end of a row by the
channel of flow bank 2 (379.2, 91.0) um. The clear draws 57.6 mW, of
which the macro view gives 29.7 mW. On the release 1.0 layout the same
targets read 57.9 mW for the clear (1.26% VDD) and 69.5 mW for BIST (1.42%
VDD). ``make ir-windows-bad`` shows that the BIST window at four times its
cell power fails the limit, and that a dump cut in half or left with no
time step stops the power step.

8 Not done
==========

* The macro view is the only source of SRAM power, and it charges every
  clock edge. The saving is an estimate, and smaller on silicon.
* The power comes from a zero-delay run, which leaves glitch power out.
* The BIST window covers 2,000 of BIST's 2,560 cycles (elements 1 to 4).
  Element 0 writes only and element 5 reads only, and neither was measured.
  Only the clear after power-up was measured, with the event inputs idle,
  and not the clears after BIST or after a core reset in traffic.
* The macro model drives its read data to X after each write, and the
  timer counts each change to or from X as half a transition. In the BIST
  window of the release 1.0 layout a one-off run with those nets held read
  0.6 mW less in the cells; the window figures keep them.
* The drop of the windows is the project's analysis with the platform's
  layer resistances, not sign-off's, and reads higher than sign-off's on the
  workload.
* ``make gate-pulses`` compares each macro's clock pulses with its own
  ``ce_in`` cycles and prints the model's bookings beside them without a
  bound, so a ``chip_enable`` held high ahead of the gate would pass it. The
  bench's random stream differs between the simulator of that run and
  sign-off's, so its bookings differ slightly from sign-off's.
* The unit bench's checks of pulse width and edge placement run on the RTL
  model of the gate cell without delays. On silicon, a clean gated clock
  rests on the cell and on the enable's setup at the gate, which sign-off's
  gating check times.
* The last-stage buffer sizing (section 3) and copies of a gate only in
  regions with several of its registers were not taken further. The second
  was estimated at up to 0.7 mW by the breakdown and not tried.
* The tree report of the clock tree stage puts the 73 registers under the
  tap of centre slice 5 at 270.3 ps and up, about 20 ps ahead of every
  other tap's registers. They set the low end of the spread (264.5 ps at
  SS in the census), and the tap was left as it is.
