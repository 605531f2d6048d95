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
switch carries twelve copies.

![Final layout](doc/images/layout.png)

The final layout of release 1.2 is drawn by `make eco-picture`, which runs
`flow/picture.tcl` and `flow/shrink_picture.py` on the ECO layout's DEF. The
twelve macros stand upright in one row, with the flow, exchange and ITL
banks placed outward from the centre on each side and the pipeline in the
centre. The core is
539.51 x 90.18 um.

## 1 Targets

Each target of the specification is listed below against its measured
figure in release 1.2, the first-response ECO on the layout of release 1.1
(section 3). "Release run" is the run of `make signoff` from a fresh clone
of commit `7b0265e`, which signs off release 1.1's layout and then the ECO
layout with its own configuration (`runs/release_1_2.rst`). The make
targets in the last column ran on the same ECO layout within `make signoff`
(`make eco-gate`, `make eco-bench-gate`, `make eco-xcheck`, `make
eco-ir-maps`, `make eco-census`) or in the project's checkout on the
byte-identical layout of ECO sign-off 2 (`make eco-ir-windows`), and `make
sim-depth` on the RTL of release 1.1.
What stays open is listed in section 2 and in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.145 ns, both modes; at least +57 ps in `func` | +98.6 ps (`func`), +1,060.0 ps (`shift`) | release run `slack` |
| Hold at FF | both modes, 5 ps repair margin | +7.2 ps | release run `slack` |
| Port skew at port registers | 5% of the period (57.25 ps) | 37.0 ps | release run `clocks` |
| Power on the power-virus workload | at most 48.0 mW, with 2.0 mW a macro stated | 38.83 mW | release run `power` |
| `clk` spread at registers and SRAMs | under 150 ps at SS | 108.7 ps | `make eco-census` |
| Hold cells | at most 1,421 (release 1.0) | 1,303: 1,218 hold buffers and 85 port input buffers made delay cells | `make eco-census` |
| First-response outliers | `FIRST_RESPONSE_THRESHOLD` at 0x005, record bit 48 (interface 5, 6.2) | the ECO testbench passes on the patched RTL and its `first_*` runs on the ECO netlist, and fails on release 1.1 | release run `bench`, `make eco-bench-gate` |
| Release 1.1 behaviour at the threshold's reset value | every port in functional mode, reads of 0x005 aside | the release testbench with only its 0x005 expectation changed passes on the patched RTL and on the ECO netlist | `make eco-sim-release`, `make eco-gate`, `make eco-bench-gate` |
| ECO: start cells moved, removed | none moved, none removed but the listed tie | 0 moved, 0 resized, 1 tie removed (`_69873_`) | release run `frozen`, `goals` |
| ECO: cells added | at most twice the ECO list (2 x 244) | 264 (244 of the list, 14 hold and 6 slew buffers) | release run `frozen`, `goals` |
| Sustained event rate | at least 750 per 1,000 cycles | 875 | bench `+test=workload` in the release run |
| Rate under bank conflicts follows the depth | rises with `WRITE_BUFFER_DEPTH` (2 to 6) | 730, 822, 896 per 1,000 cycles on rotating bank bursts at depths 2, 4, 6, against a floor of 828 at depth 6 | `make sim-depth`, bench `+test=one_bank` |
| Commit latency without bank conflict | at most 13 cycles | 13 (9 for a lone response) | bench `+test=latency` in the release run |
| Power virus | four streams valid every cycle, every bank, payload toggling at half rate | valid 1000 per 1000 cycles on each port, 2,832 to 8,752 accesses per bank, 498 of 1000 words toggle each data bit on average | bench `+test=workload` FIGURE lines in the release run |
| SLVT share | at most 35% of cells | 2.83% (1,564 of 55,213) | `make eco-gate` |
| Static IR drop, 1.0 x power-virus power | 2.4% of 0.7 V | 0.53% VDD (3.71 mV), 0.61% VSS (4.28 mV) at 38.8 mW | release run `power`, `ir` |
| Static IR drop, stated load (1.25 x cells, 2.5 mW a macro) | 3% of 0.7 V | 0.77% VDD, 0.85% VSS | `make eco-ir-maps` |
| Static IR drop, table clear and BIST | 2.4% of 0.7 V at their own power | clear 1.24% VDD, 1.08% VSS at 57.6 mW; BIST 1.88% VDD, 1.64% VSS at 69.3 mW | `make eco-ir-windows` |
| Scan | 8 chains within 10% of the mean | 8 chains of 2,032 to 2,060 flops (1.2% over the mean), all shift; chain 4 now inverts (integration notes 13.2) | `make eco-gate` |
| Memory BIST | all 12 macros | pass, and a stuck cell in each macro sets only its own bit | `make eco-gate` |
| Macro clock gates | each macro clocked only with `chip_enable` high | pulses equal to `ce_in` cycles in every bank, 22.9% clock duty on the workload | `make eco-gate` |
| Outline | outline, pins and pin order of release 1.1 | unchanged: 539.51 x 90.18 um core, die of 50,018 um2 (at most 50,020) | release run `frozen`, `placement` |
| Routing layers | signals M1 to M7, M8 and M9 power only | signals M2 to M7, no signal on M8 or M9 | release run `routing` |
| Instances | about 47,000 | 42,681 synthesized cells of the patched copy and 12 macros, 55,213 placed | `make eco-synth`, release run `placement` |
| Equivalence | ECO netlist equal to the patched RTL and its synthesis | proved (`scan_en` at 0) | release run `equiv` and `rtl` |
| DRC and LVS | no marker beyond a stock block's | pass | release run `drc` and `lvs` |
| Setup uncertainty, hold uncertainty | 35 ps, 8 ps | in both SDC modes | release run `sdc` |

The hand-off IR maps at the stated load are `doc/images/ir_vdd.png` and
`doc/images/ir_vss.png`, drawn by `make eco-ir-maps` (`flow/ir_maps.tcl`) on
the ECO layout. Release 1.1's layout gives the same drops. `make handoff`
collects the hand-off views of release 1.2 in `build/handoff/` with a
manifest (`doc/integration.rst`, section 2).

## 2 Status

The release run of version 1.2, from a fresh clone of commit `7b0265e` into
an empty build folder, beside the locked files, ended **SIGNOFF PASS** for
both configurations: release 1.1's layout, rebuilt byte for byte, with 29
checks passed, and the ECO layout with 30, among them lock, frozen, equiv,
rtl, goals and record. Every project check of `make signoff` passed on both
layouts, and `make handoff` built the hand-off of release 1.2 from the ECO
layout (`runs/release_1_2.rst`). The ECO configuration's figures are those
of ECO sign-off 2, which `runs/signoff.csv` holds. Continuous integration
(`.ci/run`) passed its 8 steps in 573 s from a fresh clone of commit
`2dbf2b3`, with an empty HOME. The commits after `7b0265e` change
documents, run records and the wording of pending rows, add the check
`make eco-sim-bad` with its cases, tighten `make eco-bench-base`, and give
the ECO stage a stop on changed start cells. The ECO stage run again at
`HEAD` wrote a final DEF byte-identical to the release run's.

Open items, none of which fails the sign-off, are listed in
`signoff/pending`: weaknesses of the testbench with their figures, mutant 20
(21 in the draws of release 1.1 and of the ECO), which neither a test nor
the equivalence checker settles, and the rise of the sustained rate with
`WRITE_BUFFER_DEPTH`, which `make sim-depth` alone checks, since the bench
may not override parameters. The weaknesses that the ECO left are listed in
`runs/eco_first_response.rst`, section 7. The project's own equivalence
checker gave no answer on the ECO netlist, so the ECO stage stops on
sign-off's equivalence check. Slack, power and drop rest on the
typical-only SRAM views and are estimates. The macro view charges clock
energy on every edge that reaches a macro, while a compiled macro draws
little with CE low, so on silicon the saving of the SRAM clock gates is
smaller than the power figures show. The block is one flat level, so flat
timing across a hierarchy does not apply.

## 3 Release 1.2

Release 1.2 adds the register `FIRST_RESPONSE_THRESHOLD` at word address
0x005 and outlier records for a first response slower than it, with bit 48
of the record set (specification section 13, interface sections 5 and 6.2).
The change came after hand-off, so it is a functional ECO on the routed
layout of release 1.1. `rtl/` and `tb/` stay as release 1.1 left them, and
make rebuilds release 1.1's layout byte for byte (final DEF sha256 in
`eco/release_1_1.sha256`). The RTL, model and testbench changes are patches
in `eco/`, applied to copies under `build/eco`. The ECO logic is the list
`eco/first_response.eco` of 244 cells (33 flops), written at the D pins of
the changed registers, and `flow/eco_first_response.tcl` applies it to the
routed database. Its sign-off configuration is
`signoff/exchange_analytics_eco.toml`, with a `[frozen]` table on release
1.1's final DEF. The figures before and after are listed below
(`runs/eco_first_response.rst`).

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| setup WNS at SS, `func` | +98.9 ps | +98.6 ps |
| hold WNS at FF | +7.3 ps | +7.2 ps |
| port skew | 37.1 ps | 37.0 ps |
| power at the power-virus workload | 38.82 mW | 38.83 mW |
| placed cells, cell area | 54,950, 10,255 um2 | 55,213, 10,289 um2 |
| hold cells | 1,289 | 1,303 |
| scan chains | 2,032 or 2,033 flops, chain 6 inverts | 2,032 to 2,060 flops, chains 4 and 6 invert |

The claim that a block with the threshold at its reset value behaves as
release 1.1 holds in functional mode only: the new flops lengthen four
chains and change the polarity of chain 4, so a test program of release 1.1
must be regenerated. The layouts carry no spare cells, so this ECO changed
base layers, and a fix of this kind after masks would too.

## 4 Release 1.1

Release 1.1 is commit `4c3ef45`. It gates the SRAM clocks and recovers
clock power on the power-virus workload, with every target of release 1.0
kept. Each macro's
clock passes a clock gate inside `sram_256x128`, enabled by `chip_enable`,
and the register file's rarely written registers stand behind gates of their
own. The cause, the runs and the figures are recorded in
`runs/power_recovery.rst`, and the release run in `runs/release_1_1.rst`.
The power by group before and after is listed below.

| Group | Release 1.0 (mW) | Release 1.1 (mW) |
|---|---|---|
| macro view | 30.71 | 5.51 |
| stated macro power (2.0 mW a macro) | 24.00 | 24.00 |
| clock network | 4.50 | 4.26 |
| registers | 3.77 | 3.51 |
| combinational | 1.58 | 1.54 |
| total | 64.57 | 38.82 |

The saving rests on the macro view, which charges clock energy on every edge
that reaches a macro. A compiled macro draws little with CE low, so on
silicon the saving is smaller than the table shows.

The table clear and BIST now draw more than the power-virus workload,
because they enable all twelve macros in every cycle. The clear draws
57.6 mW and BIST 69.3 mW, and their static drop stays within 2.4% at their
own power (1.24% and 1.88% on VDD, `make ir-windows`).
The power grid of release 1.0 is kept, and the integration notes give these
loads (`doc/integration.rst`, section 9.3).

The rows of `signoff/pending` left open at release 1.1 are those of release
1.0 (section 5), and `bench-bank-accesses` now names `make gate-pulses`,
which counts each macro's clock pulses at its pins on the layout netlist.

## 5 Release 1.0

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

## 6 Building

The design builds from this checkout and the installed tools. `make
signoff` rebuilds every result from synthesis to release 1.1's final layout,
each stage only when the content of its inputs has changed, and runs the
whole sign-off and the project's own checks on it. It then checks that this
layout is byte-identical to release 1.1's, applies the patches of `eco/`,
synthesizes the patched copy, makes the ECO and signs it off with
`signoff/exchange_analytics_eco.toml` and the project's checks on the ECO
layout. `make handoff` collects the hand-off views of release 1.2 from the
ECO layout (GDS, LEF, Liberty, netlists, SPEF, SDC, IR maps and the netlist
simulation logs). The stages are `make synth`, `make outline` (run once, at
RTL freeze), `make place`, the later layout stages named in
`tools/README.rst`, and the ECO's targets (specification section 13.3,
`make eco-layout` among them). `make model` runs the protocol models, `make
gate` and `make eco-gate` the netlist scan, BIST and macro clock pulse
simulations, and `make ir-windows` and `make eco-ir-windows` the power and
drop of the table clear and BIST windows.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the ECO configuration's lock, design and bench checks on the
patched copy, the unit testbenches, the flow through global placement with
its constraint and supply checks, the equivalence proof of the placed
netlist, the early sign-off run, the floorplan and scan target check and the
netlist scan, BIST and macro clock pulse benches, and prints a count of
passed and failed steps. The hand-off of release 1.1 is still built by
`make handoff HANDOFF_LAYOUT=build/pnr HANDOFF_DATABASE=build/pnr/9_eco.odb
HANDOFF_STAGE=9_eco HANDOFF_SIGNOFF=build/signoff/exchange_analytics
HANDOFF_CONFIG=signoff/exchange_analytics.toml HANDOFF_START=
HANDOFF_START_RELEASE= HANDOFF_ECO=`.

## 7 Tools

Sign-off is the installed `signoff` command (`signoff run
signoff/exchange_analytics.toml`, and `signoff/exchange_analytics_eco.toml`
for the ECO), which this project needs and does not contain. Only SIGNOFF PASS counts as signed off. The synthesis tool, the
router, the simulator and the equivalence checker, their versions and the
step each runs are given in `tools/README.rst`. Verilator, OpenROAD and
KLayout come with the machine, and `make model` needs the Debian package
rumur.

## 8 Contents

The folders of the repository are listed below.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block as release 1.1 froze it, one module per file |
| `eco/` | release 1.2: RTL, model and testbench patches, the ECO logic list and its generator |
| `tb/` | top-level testbench, reference model, cell and macro models for simulation |
| `tests/` | unit benches, netlist scan, BIST, macro clock pulse and power window benches, test inputs in `tests/cases/` |
| `model/` | protocol models of the exchange messages, the pipeline and the register crossing |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts |
| `signoff/` | sign-off configurations of the block and of the ECO, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | run table and run records |
| `tools/` | everything that names the four tools |
