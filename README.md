<!-- ======================================================================
     README.md : overview of the exchange analytics engine
     ====================================================================== -->

# exchange_analytics

`exchange_analytics` is the exchange latency analytics engine of a Fibre
Channel switch. It takes the merged event streams of four 32GFC F_Ports,
tracks every open exchange in a 1,024-entry exchange table, maps each
initiator-target-LUN to one of 1,024 flow slots, and keeps per flow the read
and write counts, the completion and first-response latency sums and the
worst completion. Completions over a programmed threshold, and from release
1.2 first responses over a second threshold, leave on a 64-bit outlier
stream, and a 32-bit register port on its own 250 MHz clock gives
indirect record reads, read-and-clear, the timeout sweep and memory BIST of
all twelve macros. The block is built in ASAP7 for 873 MHz at SS, 0.63 V,
100 C, with twelve 256x128 SRAM macros, placed flat on a 6:1 strip. The
switch carries twelve copies. Release 1.3 adds islands of spare cells for
fixes after masks, and release 1.4 uses 17 of them, by changing wiring
only, for the register `OUTLIER_ENABLE`, which enables outlier records by
direction. Release 1.5 adds a second grade, the same function timed at
1 GHz, as a new layout on the same outline, pins and macro row (section 5).
Release 1.6 adds a compact derivative, release 1.4's function at 873 MHz
on a core 100 um shorter, delivered under the cell name
`exchange_analytics_compact` (section 1). Release 1.7 clears the BIST
result at the write that starts BIST, by an ECO of 17 cells on each of
the three delivered layouts (section 4).

![Final layout](doc/images/layout.png)

The picture is of release 1.4's fixed layout, to which release 1.7 adds
17 cells in free sites (section 4), marked in `runs/images/bist_clear.png`
by `make bist-map`. It is drawn by `make fix-picture`, which runs
`flow/picture.tcl` and `flow/shrink_picture.py` on the fixed layout's DEF.
The twelve macros stand upright in one row, with the flow, exchange and ITL
banks placed outward from the centre on each side and the pipeline in the
centre. The core is 539.51 x 90.18 um. The spare islands are marked in
`runs/images/spare_cells.png`, and the spares and wiring of the fix in
`runs/images/fix_map.png`.

## 1 Targets of the compact derivative

Each target of the compact derivative (specification section 17) is
listed below against its figure on the derivative's final layout.
"Release run" is the run of `make signoff` from a fresh clone of commit
`b8df6d0` into an empty build folder, which signed off the four layouts of
the 873 MHz grade, the 1 GHz grade and the derivative, each ending
SIGNOFF PASS, with all 62 project steps passing (`runs/release_1_6.rst`).
The make targets in the last column ran on the derivative's layout within
that run. The derivative's recorded sign-off in the project's build
folder and the earlier release run of `716b702` gave the same figures on
the byte-identical layout (`runs/compact.rst`). The picture is `runs/images/compact.png`, and
the trial and closure are recorded in `runs/compact.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.145 ns, at least +57 ps in `func` | +98.0 ps (`func`), +1,068.0 ps (`shift`) | release run `slack` |
| Hold at FF | both modes, 5 ps repair margin | +7.8 ps | release run `slack` |
| Port skew at port registers | 57.25 ps | 37.6 ps | release run `clocks` |
| `clk` spread at registers and SRAMs | under 150 ps | 91.5 ps (SS), 65.3 ps (FF) | `make compact-clock-census` |
| Hold cells | at most 1,421 | 1,151: 958 hold buffers and 193 port buffers made delay cells | `make compact-clock-census` |
| Power on the power-virus workload | at most 48.0 mW | 38.48 mW | release run `power`, `goals` |
| Static IR drop, 1.0 x workload power | 2.4% of 0.7 V | 0.63% | release run `ir` |
| Static IR drop, stated load | 3% of 0.7 V | 0.86% VDD, 0.90% VSS | `make compact-ir-maps` |
| Static IR drop, clear and BIST windows | 2.4% at their own power | clear 1.24% at 57.16 mW, BIST 1.55% at 66.15 mW | `make compact-ir-windows` |
| SLVT share | at most 35% | 2.65% | `make compact-gate` |
| Scan | 8 chains within 10% | 2,036 to 2,037 flops, all shift | `make compact-gate`, `make compact-layout-check` |
| Global route | no overflow | none: every gcell edge keeps free tracks (11,065 over the capacity reduced by a quarter) | global route stage of the release run |
| Logic cell distance to a spare island | at most 27.05 um | 25.16 um | `make compact-spare-census` |
| Ports and pin order | those of the 873 MHz grade | 0 changes against release 1.4 | release run `frozen` |
| Die area, starting utilization | at most 40,790 um2, stated | 40,783.4 um2, 65.0% | release run `goals`, `make compact-layout-check` |
| Sustained event rate | at least 750 per 1,000 cycles | 875 | release run `goals` |
| Commit latency | at most 13 cycles | 13 | release run `goals` |
| Sign-off | SIGNOFF PASS | PASS, 30 checks, lock, frozen, equiv, rtl and goals among them | release run |
| Continuous integration | derivative's checks and early flow within 20 minutes | 21 of 21 passed in 1,091 s alone on the machine, release 1.7's steps among them; 18 of 18 in 1,694 s beside the release run of `b8df6d0` | `.ci/run` on a fresh clone of `8e26d85` with an empty HOME |

## 2 Targets of the 1 GHz grade

Each target of the 1 GHz grade (specification section 16) is listed below
against its figure on the grade's final layout. "Release run" is the run of
`make signoff` from a fresh clone of commit `b8df6d0` (section 1,
`runs/release_1_6.rst`), which rebuilt the grade's layout byte for byte
and signed it off with `signoff/exchange_analytics_1g.toml`. The make
targets in the last column ran on the grade's layout within that run,
`make g1-period-search` among them. The earlier release run of `716b702`,
the release run of version 1.5 from `6bd8a08`
(`runs/release_1_5.rst`) and grade sign-off 2 in the project's checkout
gave the same figures (`runs/grade_1g.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.0 ns, both modes, 35 ps uncertainty, 5% OCV | +65.3 ps (`func`), +921.2 ps (`shift`) | release run `slack` |
| Hold at FF | both modes, 5 ps repair margin | +10.3 ps | release run `slack` |
| Port skew at port registers | 5% of the period (50 ps) | 42.4 ps | release run `clocks` |
| `clk` spread at registers and SRAMs | under 150 ps at SS | 114.4 ps | `make g1-clock-census` |
| Hold cells | at most 1,421 | 1,286: 1,174 hold buffers and 112 port input buffers made delay cells | `make g1-clock-census` |
| Power on the power-virus workload | at most 48.0 mW, with 2.3 mW a macro stated | 44.03 mW | release run `power` |
| Static IR drop, 1.0 x power-virus power | 2.4% of 0.7 V | 0.81% | release run `ir` |
| Static IR drop, stated load (1.25 x cells, 2.9 mW a macro) | 3% of 0.7 V | 0.91% VDD, 1.03% VSS | `make g1-ir-maps` |
| Static IR drop, table clear and BIST at 1.0 ns | 2.4% of 0.7 V at their own power, 2.3 mW a macro | clear 1.42% VDD, 1.24% VSS at 65.7 mW; BIST 1.98% VDD, 1.63% VSS at 79.1 mW | `make g1-ir-windows` |
| SLVT share | at most 35% of cells | 1.82% (1,012 of 55,688) | `make g1-gate` |
| Scan | 8 chains within 10% of the mean | 2,035 to 2,036 flops, all shift | `make g1-gate` |
| Memory BIST, macro clock gates | all 12 macros, stuck cell in each; pulses only with `chip_enable` | pass | `make g1-gate` |
| Outline, pins, pin order | those of the 873 MHz grade | equal to release 1.4's | release run `frozen` |
| Sustained event rate | at least 750 per 1,000 cycles | 875 | release run `goals` |
| Commit latency | at most 13 cycles | 13 | release run `goals` |
| Engine time step | exact at 1.0 ns | 1,024/1,024 ns a cycle; the 873 MHz step fails the sweep run | release run `bench`, `make g1-bench-base` |
| One grade setting | every period figure from `g1/grade.mk` | design file, SDC and limits equal to it; no 873 MHz figure in the grade's build outside lines naming that grade | `make g1-setting`, `make g1-period-search` |
| Equivalence, DRC, LVS | proved; clean | pass | release run `equiv`, `rtl`, `drc`, `lvs` |

## 3 Targets of the 873 MHz grade

Each target of the specification is listed below against its measured
figure in release 1.4, the fixed layout: release 1.3's spare layout with
the outlier enables wired from 17 of its spares (section 6). "Release run"
is the run of `make signoff` from a fresh clone of commit `b8df6d0`,
which signs off release 1.1's layout, the ECO layout of release 1.2, the
spare layout of release 1.3 and the fixed layout, each with its own
configuration and each byte-identical to its release
(`runs/release_1_6.rst`); the earlier release run of `716b702`, the
release runs of version 1.5 from `6bd8a08`
and of release 1.4 from `db6991d` gave the same figures
(`runs/release_1_5.rst`, `runs/release_1_4.rst`). The make targets in the last column
ran on the fixed layout within `make signoff` (`make fix-census`, `make
fix-masks`, `make fix-timing`, `make fix-gate`, `make fix-bench-gate`,
`make fix-xcheck`, `make fix-ir-maps`, `make fix-clock-census`) or in the
project's checkout on the byte-identical layout (`make fix-ir-windows`,
`make fix-stop-bad`), and `make sim-depth` on the RTL of release 1.1. What
stays open is listed in section 4 and in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.145 ns, both modes; at least +57 ps in `func` | +98.6 ps (`func`), +1,060.0 ps (`shift`) | release run `slack` |
| Hold at FF | both modes, 5 ps repair margin | +7.3 ps | release run `slack` |
| Port skew at port registers | 5% of the period (57.25 ps) | 36.9 ps | release run `clocks` |
| Power on the power-virus workload | at most 48.0 mW, with 2.0 mW a macro stated | 38.86 mW, 0.4 uW over release 1.3 | release run `power` |
| `clk` spread at registers and SRAMs | under 150 ps at SS | 109.2 ps | `make fix-clock-census` |
| Hold cells | at most 1,421 (release 1.0) | 1,303: 1,218 hold buffers and 85 port input buffers made delay cells, with 54 unused spare `HB1xp67` besides | `make fix-clock-census` |
| Outlier enables | `OUTLIER_ENABLE` at 0x006, reset 0x3, by direction (interface 5, 6.2) | the fix testbench passes on the release 1.4 RTL and its enable, `first_*`, `latency` and `exchanges` runs on the fixed netlist; the enable runs fail on release 1.2's RTL and release 1.3's netlist | release run `bench`, `make fix-bench-gate` |
| Fix: cells | 0 added, removed, moved or resized; nets rerouted at most those the fix list touches | 0, 0, 0, 0; 37 nets rerouted, the 37 of the list | release run `frozen`, `goals` |
| Fix: masks | V1 to V3 and M2 to M4 at most | V1, V2, V3, M2, M3, M4 changed; M1 gains 18 via pads inside pins, its mask equal; M5 to M9, V4 to V8 and the base layers unchanged | `make fix-masks`, release run `frozen` |
| Fix: touched nets | setup slack kept, within the slack limit of a spare gate (178.9 ps); hold with the 5 ps margin | setup at least 126.6 ps, largest loss 122.5 ps; hold at least 32.8 ps | `make fix-timing` |
| Spare cells | every unused spare tied with open outputs | 17 used as the fix list gives, 901 unused with 2,008 inputs tied and 955 outputs open | `make fix-census` |
| Sustained event rate | at least 750 per 1,000 cycles | 875 | bench `+test=workload` in the release run |
| Rate under bank conflicts follows the depth | rises with `WRITE_BUFFER_DEPTH` (2 to 6) | 730, 822, 896 per 1,000 cycles on rotating bank bursts at depths 2, 4, 6, against a floor of 828 at depth 6 | `make sim-depth`, bench `+test=one_bank` |
| Commit latency without bank conflict | at most 13 cycles | 13 (9 for a lone response) | bench `+test=latency` in the release run |
| Power virus | four streams valid every cycle, every bank, payload toggling at half rate | valid 1000 per 1000 cycles on each port, 2,832 to 8,752 accesses per bank, 498 of 1000 words toggle each data bit on average | bench `+test=workload` FIGURE lines in the release run |
| SLVT share | at most 35% of cells | 2.78% (1,564 of 56,239) | `make fix-gate` |
| Static IR drop, 1.0 x power-virus power | 2.4% of 0.7 V | 0.53% VDD (3.71 mV), 0.61% VSS (4.28 mV) at 38.9 mW | release run `power`, `ir` |
| Static IR drop, stated load (1.25 x cells, 2.5 mW a macro) | 3% of 0.7 V | 0.77% VDD, 0.85% VSS | `make fix-ir-maps` |
| Static IR drop, table clear and BIST | 2.4% of 0.7 V at their own power | clear 1.24% VDD, 1.08% VSS at 57.6 mW; BIST 1.88% VDD, 1.64% VSS at 69.3 mW | `make fix-ir-windows` |
| Scan | 8 chains within 10% of the mean | chain 4 two flops longer (2,035, polarity kept), the other 7 as release 1.3 (2,032 to 2,060 flops, 1.2% over the mean, chains 4 and 6 invert), all shift; the two enable flops in chain 4, unused spare flops in no chain | `make fix-gate` |
| Memory BIST | all 12 macros | pass, and a stuck cell in each macro sets only its own bit | `make fix-gate` |
| Macro clock gates | each macro clocked only with `chip_enable` high | pulses equal to `ce_in` cycles in every bank | `make fix-gate` |
| Outline | outline, pins and pin order of release 1.3 | unchanged: 539.51 x 90.18 um core, die of 50,018 um2 (at most 50,020) | release run `frozen`, `placement` |
| Routing layers | signals M1 to M7, M8 and M9 power only | signals M2 to M7, no signal on M8 or M9 | release run `routing` |
| Instances | about 47,000 | 42,552 synthesized cells of the release 1.4 copy and 12 macros, 56,239 placed | `make fix-synth`, release run `placement` |
| Equivalence | fixed netlist equal to the release 1.4 RTL and its synthesis | proved (`scan_en` at 0) | release run `equiv` and `rtl` |
| DRC and LVS | no marker beyond a stock block's | pass | release run `drc` and `lvs` |
| Setup uncertainty, hold uncertainty | 35 ps, 8 ps | in both SDC modes | release run `sdc` |

The hand-off IR maps at the stated load are `doc/images/ir_vdd.png` and
`doc/images/ir_vss.png`, drawn by `make spare-ir-maps` (`flow/ir_maps.tcl`)
on the spare layout; `make fix-ir-maps` gives the same drops on the fixed
layout. `make handoff` collects the hand-off views of release 1.4 in
`build/handoff/` with a manifest (`doc/integration.rst`, section 2).

## 4 Status

Release 1.7, the BIST result clear, is signed off, in the project's
checkout and from a fresh clone of `eabd68c`. The write that starts BIST now clears `bist_done` and the fail
bits at its own edge (`bist/rtl.patch`, specification section 18,
interface sections 6.2 and 9, integration notes section 7), made as an
ECO of 17 cells on each delivered layout: the fixed layout of the
873 MHz grade, the 1 GHz grade and the compact derivative
(`bist/result_clear.eco`, `flow/eco_cells.tcl`), each started from its
release layout as make rebuilds it and as its checksum in `bist/` holds.
The three configurations, `signoff/exchange_analytics_bist.toml`,
`_1g_bist.toml` and `_compact_bist.toml`, were run with `--record` at
commit `91ffa25` (rows in `runs/signoff.csv`), and each ended
**SIGNOFF PASS** with 29 checks passed, lock, frozen, equiv, rtl, bench,
mutants and goals among them. The figures below are from those runs and
from the own steps, which all passed on the same layouts
(`runs/bist_clear.rst`).

| Target | 873 MHz grade | 1 GHz grade | Compact derivative | Run |
|---|---|---|---|---|
| Setup at SS, `func` | +98.6 ps | +65.3 ps | +98.0 ps | sign-off `slack` |
| Hold at FF | +7.3 ps | +10.3 ps | +7.8 ps | sign-off `slack` |
| Port skew | 36.9 ps | 42.4 ps | 37.6 ps | sign-off `clocks` |
| Power, power-virus workload | 38.86 mW | 44.03 mW | 38.48 mW | sign-off `power` |
| Static IR drop, 1.0 x workload power | 0.61% | 0.81% | 0.63% | sign-off `ir` |
| Cells added, moved, removed (at most 17, 0, 0) | 17, 0, 0 | 17, 0, 0 | 17, 0, 0 | sign-off `frozen`, `goals` |
| Outline, pins, pin order, clock tree | kept | kept | kept | sign-off `frozen` |
| Masks above M7 | M8, M9, V7, V8 unchanged; 22 masks changed, base layers among them | not compared | not compared | `make bist-masks`, `bist-masks-bad` |
| BIST start under traffic, RTL | 0 of 41 first reads early; fails on release 1.4's RTL | 0 of 41; fails on release 1.5's RTL | 0 of 41; the 873 MHz grade's RTL | sign-off `bench`, `make bist-sim`, `bist-bench-base`, `g1-bist-sim`, `g1-bist-bench-base` |
| BIST start under traffic, netlist | pass; fails on release 1.4's | pass; fails on release 1.5's | pass; fails on release 1.6's | `make bist-bench-gate`, `g1-bist-bench-gate`, `compact-bist-bench-gate` |
| BIST, stuck cell in each macro | pass | pass | pass | `make bist-gate`, `g1-bist-gate`, `compact-bist-gate` |

`make handoff` then wrote the views of the three release 1.7 layouts,
121 files under one manifest that names the source commit `fb0b0e8`,
the three sign-off runs and nine stages, with every hand-off check
passing: the views were written at `96fc7d9`, and make rewrote only the
manifest at `fb0b0e8`, whose one change to the hand-off's inputs is the
manifest's text for the changed-mask list (`runs/bist_clear.rst`).
A run of release 1.7's cells from a fresh clone of `eabd68c` into an
empty build folder, beside the locked files, rebuilt the three layouts
byte for byte (721 s, their three starts equal to their release
checksums), signed each off with **SIGNOFF PASS** and 30 checks,
lock and record among them, with every recorded figure equal, passed
every own step listed above and `make bist-map`, and passed `make
handoff`, 105 of whose 121 files equal the checkout's; the other 16 were
compared by checksum only, nine SPEF files seen to differ in their date
line alone (`runs/bist_clear.rst`, section 7; pending row
`handoff-clone-compare`). `make signoff` was not run
as a whole for release 1.7, so the six earlier configurations were not
signed off again with this commit's files (pending row
`release-run-1.7`). Continuous integration (`.ci/run`) passed its 21
steps, release 1.7's design and bench checks at both grades and the
new run's failure on release 1.4's RTL among them, in 1,091 s from a
fresh clone of `8e26d85` with an empty HOME, alone on the machine, within
the plan's 20 minutes; its lock check does not apply in a clone without
the locked files beside it. Release 1.7 leaves open, in
`signoff/pending`, `release-run-1.7`, `bench-bist-traffic-window`,
`bench-bist-traffic-gate-base`, `handoff-clone-compare` and
`doc-ack-back-to-back` (`runs/bist_clear.rst`, section 8). Sections 1 to 3 give each target of releases 1.4 to
1.6 on their own layouts, which release 1.7 keeps but for the ECO.

Release 1.6 is released from commit `b8df6d0`. Its release run, from a
fresh clone into an empty build folder beside the locked files, ended
**SIGNOFF PASS** for all six configurations: release 1.1's layout with 29
checks passed, the ECO, spare and fixed layouts of releases 1.2 to 1.4,
the 1 GHz grade and the compact derivative with 30 each, among them lock,
frozen, equiv, rtl, goals and record, and all six final DEFs equal to
their releases or, for the derivative, to its layout in the project's
build folder. Every project check of `make signoff` passed, 62 steps
(20,814 s on this machine, peak 11.8 GB), the 1 GHz grade's period search
among them, and `make handoff` then wrote the three footprints,
121 files under one manifest that names the source commit and six
stages, with every hand-off check passing (2,182 s,
`runs/release_1_6.rst`). An earlier release run of `716b702` signed off
the same six byte-identical layouts but failed the period search on a
chance match with a simulation's run time, which `99f9de6` and `f1a9a25`
mended. Continuous integration (`.ci/run`) passed its 18 steps in 1,694 s
from a fresh clone of `b8df6d0` with an empty HOME while the release run
went on, over the plan's 20 minutes; release 1.7's is given above.
`make handoff-bad` refused every
damaged copy, a swapped abstract among them, in the project's checkout.
The commits after `b8df6d0` change documents, run records, the pending
list and this file.
The derivative keeps the top module `exchange_analytics` in its layout,
since sign-off's frozen check refuses a start layout of another design
name (tried again with signoff 1.6d on a stand-in and on the release
run's own layouts), and only its hand-off
views carry the name `exchange_analytics_compact` (pending row
`compact-cell-name`, whose reason starts with "tool:"). The weaknesses
found are listed in `runs/compact.rst`, section 9.

The release run of version 1.5, from a fresh clone of commit `6bd8a08`
into an empty build folder, beside the locked files, ended **SIGNOFF PASS**
for all five configurations: release 1.1's layout with 29 checks passed,
the ECO, spare and fixed layouts of releases 1.2 to 1.4 with 30 each, all
four rebuilt byte for byte, and the 1 GHz grade with 30, among them lock,
frozen, equiv, rtl, goals and record. Every project check of `make
signoff` passed, 51 steps (8,166 s, peak 12.3 GB), and `make handoff` wrote
the views of both grades, 81 files under one manifest that names the
source commit and five stages (`runs/release_1_5.rst`). Continuous
integration (`.ci/run`) passed its 14 steps, the grade's among them, in
647 s from a fresh clone of `6bd8a08` with an empty HOME. The commits after
`6bd8a08` change documents, run records, the pending list and this file.

Release 1.4's own release run, from commit `db6991d`, is recorded in
`runs/release_1_4.rst`.

Open items, none of which fails the sign-off, are listed in
`signoff/pending`: weaknesses of the testbench with their figures, mutant 20
(21 in the draws of release 1.1 and of the later configurations), which
neither a test nor the equivalence checker settles, and the rise of the
sustained rate with `WRITE_BUFFER_DEPTH`, which `make sim-depth` alone
checks, since the bench may not override parameters. Release 1.4 adds two
rows: `bench-enable-window`, since the mid-traffic enable case passes an
enable that takes effect one core cycle late (the crossing's own
uncertainty; release 1.5 narrowed it from 10 to 20 cycles), and
`fix-frozen-m1-except`, since the frozen exception of the fix's 35 nets may
hide their changes on the upper layers as well, which `make fix-masks` and
the fix stage's splice check hold instead. The weaknesses that
the ECO, the spare stage and the fix left are listed in
`runs/eco_first_response.rst`, `runs/spare_cells.rst` and
`runs/metal_fix.rst`, the last section of each. Sign-off's frozen check
counts a `VIA12` pad as a change of M1, so the fix configuration excepts
the 35 nets whose pads changed, by name; the merged M1 of both GDS files is
equal (`make fix-masks`). The slack limit of a fix rests on a model of the 20 worst paths
and one insertion probe. The project's own equivalence checker gave no
answer on the ECO netlist, so the ECO stage stops on sign-off's equivalence
check. Slack, power and drop rest on the typical-only SRAM views and are
estimates. The macro view charges clock energy on every edge that reaches a
macro, while a compiled macro draws little with CE low, so on silicon the
saving of the SRAM clock gates is smaller than the power figures show. The
block is one flat level, so flat timing across a hierarchy does not apply.
For the 1 GHz grade, release 1.5 adds two rows: `bench-g1-bist-start`,
since the grade's bench counts BIST from before the acknowledge and would
pass a BIST up to about four core cycles short, and `g1-census-targets`,
since the hold cell count and the `clk` spread are held by the project's
clock census, not by a sign-off check; the period search
leaves out netlists and measured path reports, where numbers match a figure
by chance; the plan's four timing steps were not tried, since the layout
met 1.0 ns without them; and both grades' views use the same cell and
library names (`runs/grade_1g.rst`, section 8).

## 5 Release 1.5

Release 1.5 adds the 1 GHz grade, the level `exchange_analytics_1g`, for a
switch whose port-group logic runs on a 1 GHz core clock (specification
section 16, integration notes section 16). Its function is release 1.4's,
with the engine time step set to 1,024/1,024 ns a cycle by `g1/rtl.patch`,
and it keeps the outline, pins, pin order, macro row, power grid and bump
points of the 873 MHz grade, which sign-off's frozen check compares with
release 1.4's layout. It is a new synthesis and layout of the RTL by the
873 MHz grade's stages in `build/g1`, with its own design file
(`g1/design.json`), constraints (`constraints/func_1g.sdc`,
`constraints/shift_1g.sdc`), settings file (`g1/settings.tcl`, hold repair
without `HB1xp67`) and bench patch (`g1/bench.patch`, `reg_clk` at 4.004 ns
so that its edges walk across the core period). Release 1.3's spare islands
are placed in it by the same stage. Every period figure of the grade comes
from one setting in `g1/grade.mk`. The layout met 1.0 ns without the plan's
adder, select, SLVT and clock arrival steps, and the worst paths are the
event inputs into the ingress head registers (`runs/grade_1g.rst`).

## 6 Release 1.4

Release 1.4 adds `OUTLIER_ENABLE` at word address 0x006 (RW, reset 0x3):
bit 0 enables read outliers and bit 1 write outliers, and a response whose
direction is disabled produces no outlier record and counts in no counter
(specification section 15, interface sections 5 and 6.2). It is made as a
fix after masks would be: the RTL change is `fix/rtl.patch`, and on release
1.3's layout, rebuilt byte for byte (`fix/release_1_3.sha256`), 17 spare
cells take the function by changing wiring only. `flow/fix_list.py` derives
the fix list `fix/outlier_enable.fix` (66 pin edits on 37 nets) from the
netlist, `flow/fix.tcl` makes the edits by name, `flow/fix_route.py` and
`flow/fix_route.tcl` cut only the stubs of the pins that left their nets
and route the new branches on M2 to M4 with every other wire held, and
`flow/fix_final.tcl` checks that no cell was added, removed, moved or
resized. Only the masks of V1 to V3 and M2 to M4 changed. The two enable
flops join chain 4, which grows from 2,033 to 2,035 flops and keeps its
polarity. The fix is signed off with `signoff/exchange_analytics_fix.toml`
(`runs/metal_fix.rst`, `runs/release_1_4.rst`, integration notes section
15).

The figures before and after the fix are listed below
(`runs/metal_fix.rst`).

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| setup WNS at SS, `func` | +98.6 ps | +98.6 ps |
| hold WNS at FF | +8.3 ps | +7.3 ps |
| port skew | 36.9 ps | 36.9 ps |
| power at the power-virus workload | 38.8617 mW | 38.8621 mW |
| cells added, removed, moved, resized | 972, 0, 0, 0 (spares) | 0, 0, 0, 0 |
| nets rerouted | 179 | 37, the nets of the fix list |
| masks changed | base layers and M1 to M7 | V1, V2, V3, M2, M3, M4 |
| scan chains | 2,032 to 2,060 flops, chains 4 and 6 invert | chain 4 two flops longer (2,035), polarity kept |

## 7 Release 1.3

Release 1.3 (release commit `a4433fd`) places 54 islands of 17 RVT spares
and two ties each in the free sites of release 1.2's layout, so that a
later fix can be made in the metal and via layers alone (specification
section 14, integration notes section 14, `runs/spare_cells.rst`,
`runs/release_1_3.rst`). Inputs are tied low from the island's own tie,
outputs are open, and each island's flops and clock gate hang on the
nearest usable leaf of the `clk` tree. It kept every target of release 1.2
at setup +98.6 ps, hold +8.3 ps and 38.86 mW, with 918 spares and 108 ties
and every logic cell within 27.05 um of an island.

## 8 Release 1.2

Release 1.2 (release commit `7b0265e`) adds the register
`FIRST_RESPONSE_THRESHOLD` at word address 0x005 and outlier records for a
first response slower than it, with bit 48 of the record set
(specification section 13, interface sections 5 and 6.2). It is a
functional ECO on the routed layout of release 1.1: `rtl/` and `tb/` stay as
release 1.1 left them, and make rebuilds release 1.1's layout byte for byte
(`eco/release_1_1.sha256`). The RTL, model and testbench changes are
patches in `eco/`, and the ECO logic is the list `eco/first_response.eco`
of 244 cells (33 flops), applied by `flow/eco_cells.tcl` and signed
off with `signoff/exchange_analytics_eco.toml` (`runs/eco_first_response.rst`,
`runs/release_1_2.rst`). It kept every target at setup +98.6 ps, hold
+7.2 ps and 38.83 mW. Its new flops lengthen four chains and change the
polarity of chain 4, so a test program of release 1.1 must be regenerated,
and it placed new cells, so it changed base layers.

## 9 Release 1.1

Release 1.1 (commit `4c3ef45`) gates the SRAM clocks inside `sram_256x128`
with `chip_enable` and puts the register file's rarely written registers
behind gates of their own. Power on the power-virus workload fell from
64.57 to 38.82 mW, most of it in the macro view, which charges clock energy
on every edge that reaches a macro, so on silicon the saving is smaller.
The table clear and BIST now draw more than the workload (57.6 and 69.3 mW)
and stay within 2.4% of drop at their own power (`runs/power_recovery.rst`,
`runs/release_1_1.rst`, integration notes section 9.3).

## 10 Release 1.0

Release 1.0 is commit `329ad9c`, which still builds release 1.0. Its release
run, from a fresh clone with no locked files beside it, passed sign-off with
27 checks (lock not applicable there) at 64.57 mW, setup +65.4 ps and hold
+9.2 ps (`runs/release_1_0.rst`). The rows of `signoff/pending` left open at
that release are listed below.

| Row | Figure |
|---|---|
| `bench-one-port-distance-1` | one-port hits on an exchange entry start at distance 2 |
| `bench-sweep-window` | a sweep 5% slow fails, one up to about 2.5% slow can pass |
| `bench-bist-fail` | mutants 92, 97, 111 survive in sign-off's bench, which has no macro fault hook, and `make sim-bist-stuck` catches each macro's fail bit |
| `bench-mutant-20` | neither caught nor proved, because the equivalence run ended without an answer |
| `bench-depth-rise` | 730, 822, 896 per 1,000 cycles at depths 2, 4, 6, checked by `make sim-depth` alone |
| `bench-burst-floor` | floor 828 against 896 measured, and a schedule that behaves as depth 5 (863) passes |
| `bench-virus-toggle` | 498 of 1,000 words toggle each data bit, 101 to 108 of 1,000 cycles |
| `bench-bank-accesses` | accesses per bank counted from the reference model, not at the macro pins |
| `bench-outlier-order` | the burst phase assumes acceptance order for outliers where the interface leaves it free |

## 11 Building

The design builds from this checkout and the installed tools. `make
signoff` rebuilds every result from synthesis to release 1.1's final layout,
each stage only when the content of its inputs has changed, and runs the
whole sign-off and the project's own checks on it. It then checks that this
layout is byte-identical to release 1.1's, applies the patches of `eco/`,
synthesizes the patched copy, makes the ECO and signs it off with
`signoff/exchange_analytics_eco.toml`, checks that the ECO layout is
byte-identical to release 1.2's, adds the spare islands and signs the spare
layout off with `signoff/exchange_analytics_spares.toml`, checks that the
spare layout is byte-identical to release 1.3's, makes the metal-only fix of
release 1.4 and signs the fixed layout off with
`signoff/exchange_analytics_fix.toml`, checks that the fixed layout is
byte-identical to release 1.4's, and then synthesizes and lays out the
1 GHz grade in `build/g1` and signs it off with
`signoff/exchange_analytics_1g.toml`, and last lays out the compact
derivative in `build/compact` and signs it off with
`signoff/exchange_analytics_compact.toml`, each with the project's checks
on its layout. Last it checks the starts of release 1.7 against the
checksums in `bist/`, makes the ECO of the BIST result clear on each of
the three delivered layouts and signs them off with
`signoff/exchange_analytics_bist.toml`, `_1g_bist.toml` and
`_compact_bist.toml`, with the project's checks on each. `make handoff`
collects the hand-off views of release 1.7 from the 873 MHz grade's
layout of the BIST result clear (GDS, LEF, Liberty, netlists, SPEF, SDC,
IR maps and the netlist simulation logs), those of the 1 GHz grade's in
`1g/` and, in `compact/`, the derivative's under its own cell name, and
stops unless the three layouts' sign-offs ended in SIGNOFF PASS. The stages are `make synth`, `make outline` (run once, at RTL
freeze), `make place`, the later layout stages named in `tools/README.rst`,
and the targets of the ECO, the spare stage and the fix (specification
sections 13.3, 14.2 and 15.4). `make model` runs the protocol models, `make
gate`, `make eco-gate`, `make spare-gate` and `make fix-gate` the netlist
scan, BIST and macro clock pulse simulations, and `make ir-windows`, `make
eco-ir-windows`, `make spare-ir-windows` and `make fix-ir-windows` the power
and drop of the table clear and BIST windows.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the ECO configuration's lock, design and bench checks on the
patched copy, the spare and fix configurations' lock and design checks, the unit
testbenches, the flow through global placement with its constraint and
supply checks, the equivalence proof of the placed netlist, the early
sign-off run, the floorplan and scan target check and the netlist scan,
BIST and macro clock pulse benches, then the 1 GHz grade's lock, design and
bench checks and its flow through global placement with the equivalence
proof and the early sign-off run, the compact derivative's checks and
early flow, and release 1.7's lock, design and bench checks at both
grades with the new run's failure on release 1.4's RTL, and prints a count of passed and failed
steps. The hand-off of an earlier layout is built by naming it, for release
1.3 with `make handoff HANDOFF_LAYOUT=build/spares/pnr
HANDOFF_DATABASE=build/spares/pnr/spares.odb HANDOFF_STAGE=spares
HANDOFF_SIGNOFF=build/signoff/exchange_analytics_spares
HANDOFF_CONFIG=signoff/exchange_analytics_spares.toml
"HANDOFF_STAGES=1.1:layout:build/pnr/final.def
1.2:eco:build/eco/pnr/final.def:eco/first_response.eco
1.3:spares:build/spares/pnr/final.def:spare_"
"HANDOFF_HASHES=eco/release_1_1.sha256 spares/release_1_2.sha256"
"HANDOFF_SCAN_SKIP=_ASAP7_75t_[A-Z]+ +\\\\?spare_" HANDOFF_MASKS=`, and for release
1.2 with `make handoff HANDOFF_LAYOUT=build/eco/pnr
HANDOFF_DATABASE=build/eco/pnr/eco.odb HANDOFF_STAGE=eco
HANDOFF_SIGNOFF=build/signoff/exchange_analytics_eco
HANDOFF_CONFIG=signoff/exchange_analytics_eco.toml
"HANDOFF_STAGES=1.1:layout:build/pnr/final.def
1.2:eco:build/eco/pnr/final.def:eco/first_response.eco"
HANDOFF_HASHES=eco/release_1_1.sha256 HANDOFF_MASKS=`.

## 12 Tools

Sign-off is the installed `signoff` command (`signoff run
signoff/exchange_analytics.toml`, with `signoff/exchange_analytics_eco.toml`
for the ECO, `signoff/exchange_analytics_spares.toml` for the spare layout,
`signoff/exchange_analytics_fix.toml` for the fixed layout,
`signoff/exchange_analytics_1g.toml` for the 1 GHz grade,
`signoff/exchange_analytics_compact.toml` for the compact derivative and
`signoff/exchange_analytics_bist.toml`, `_1g_bist.toml` and
`_compact_bist.toml` for release 1.7), which this
project needs and does not contain. Only SIGNOFF PASS
counts as signed off. The synthesis tool, the router, the simulator and the
equivalence checker, their versions and the step each runs are given in
`tools/README.rst`. Verilator, OpenROAD and KLayout come with the machine,
and `make model` needs the Debian package rumur.

## 13 Contents

The folders of the repository are listed below.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block as release 1.1 froze it, one module per file |
| `eco/` | release 1.2: RTL, model and testbench patches, the ECO logic list and its generator |
| `spares/` | release 1.3: the checksum of release 1.2's final DEF, on which the spare stage starts |
| `fix/` | release 1.4: RTL and bench patches, the fix list, its generator's exclusions and the checksum of release 1.3's final DEF |
| `g1/` | release 1.5, the 1 GHz grade: RTL and bench patches, design file, grade setting and make rules, layout settings, and the checksum of release 1.4's final DEF |
| `compact/` | release 1.6, the compact derivative: design file, make rules and checks, layout settings, the scripts of its layout trials and hand-off rules |
| `bist/` | release 1.7, the BIST result clear: RTL and bench patches, the ECO list, design files, make rules and the checksums of the three starts |
| `tb/` | top-level testbench, reference model, cell and macro models for simulation |
| `tests/` | unit benches, netlist scan, BIST, macro clock pulse and power window benches, test inputs in `tests/cases/` |
| `model/` | protocol models of the exchange messages, the pipeline and the register crossing |
| `constraints/` | SDC of the functional and shift modes, for each grade |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, spare and fix scripts |
| `signoff/` | sign-off configurations of the block, the ECO, the spare and the fixed layout, the 1 GHz grade, the compact derivative and release 1.7, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | run table and run records |
| `tools/` | everything that names the four tools |
