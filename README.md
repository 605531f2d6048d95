<!-- ======================================================================
     README.md : overview of the exchange analytics engine
     ====================================================================== -->

# exchange_analytics

`exchange_analytics` is the exchange latency analytics engine of a Fibre
Channel switch. It takes the merged event streams of four 32GFC F_Ports,
tracks every open exchange in a 1,024-entry exchange table, maps each
initiator-target-LUN to one of 1,024 flow slots, and keeps per flow the read
and write counts, the completion and first-response latency sums and the
worst completion. Completions over a programmed threshold leave on a 64-bit
outlier stream, and a 32-bit register port on its own 250 MHz clock gives
indirect record reads, read-and-clear, the timeout sweep and memory BIST of
all twelve macros. The block is built in ASAP7 for 873 MHz at SS, 0.63 V,
100 C, with twelve 256x128 SRAM macros, placed flat on a 6:1 strip. The
switch carries twelve copies.

![Final layout](doc/images/layout.png)

The final layout is drawn by `make pictures`, which runs `flow/picture.tcl`
and `flow/shrink_picture.py` on the final DEF. The twelve macros stand upright
in one row, with the flow, exchange and ITL banks placed outward from the
centre on each side and the pipeline in the centre. The core is
539.51 x 90.18 um.

## 1 Targets

Each target of the specification is listed below against its measured
figure. "Sign-off 4" is whole sign-off run 4, on the layout of the flow at
commit `1cfc568`, whose figures the release run of version 1.0 at commit
`329ad9c` repeated exactly (section 2). The make targets named in the last
column ran on that same layout (`make gate`, `make ir-maps` and
`make synth` within the release run of `make signoff`, `make paths`
after sign-off 4), and `make sim-depth` on the RTL of the same commit. What
stays open is listed in section 3 and in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.145 ns, both modes | +65.4 ps (`func`), +849.6 ps (`shift`) | sign-off 4 `slack`, `make paths` |
| Hold at FF | both modes | +9.2 ps | sign-off 4 `slack` |
| Port skew at port registers | 5% of the period (57.25 ps) | 40.3 ps | sign-off 4 `clocks` |
| Sustained event rate | at least 750 per 1,000 cycles | 875 | bench `+test=workload` in sign-off 4 |
| Rate under bank conflicts follows the depth | rises with `WRITE_BUFFER_DEPTH` (2 to 6) | 730, 822, 896 per 1,000 cycles on rotating bank bursts at depths 2, 4, 6, against a floor of 828 at depth 6 | `make sim-depth`, bench `+test=one_bank` |
| Commit latency without bank conflict | at most 13 cycles | 13 (9 for a lone response) | bench `+test=latency` in sign-off 4 |
| Power virus | four streams valid every cycle, every bank, payload toggling at half rate | valid 1000 per 1000 cycles on each port, 2,832 to 8,752 accesses per bank, 498 of 1000 words toggle each data bit on average | bench `+test=workload` FIGURE lines in sign-off 4 |
| SLVT share | at most 35% of cells | 2.17% (1,204 of 55,366) | `make gate` on the final netlist |
| Static IR drop, 1.0 x power-virus power | 2.4% of 0.7 V | 0.81% VDD (5.70 mV), 0.79% VSS at 64.6 mW | sign-off 4 `power`, `ir` |
| Static IR drop, stated load (1.25 x cells, 2.5 mW a macro) | 3% of 0.7 V | 1.59% VDD, 1.37% VSS at 80.7 mW | `make ir-maps` |
| Scan | 8 chains within 10% of the mean | 8 chains of 2,032 or 2,033 flops (0.04%), all shift | `make gate` on the final netlist |
| Memory BIST | all 12 macros | pass, and a stuck cell in each macro sets only its own bit | `make gate` on the final netlist |
| Outline | 6:1 strip, 53% starting utilization | 539.51 x 90.18 um core at 53.0% in a die of 50,018 um2 (goal of the limits file, at most 50,020) | `make outline`, sign-off 4 `placement` |
| Routing layers | signals M1 to M7, M8 and M9 power only | signals M2 to M7, no signal on M8 or M9 | sign-off 4 `routing`, layout check |
| Instances | about 47,000 | 43,217 synthesized cells and 12 macros, 55,366 placed | `make synth`, sign-off 4 `placement` |
| Equivalence | final netlist equal to the RTL | proved (`scan_en` at 0) | sign-off 4 `equiv` and `rtl` |
| DRC and LVS | no marker beyond a stock block's | pass | sign-off 4 `drc` and `lvs` |
| Setup uncertainty, hold uncertainty | 35 ps, 8 ps | in both SDC modes | sign-off 4 `sdc` |

The hand-off IR maps at the stated load are `doc/images/ir_vdd.png` and
`doc/images/ir_vss.png`, drawn by `make ir-maps` (`flow/ir_maps.tcl`).
`make handoff` collects the hand-off views in `build/handoff/` with a
manifest (`doc/integration.rst`, section 2).

## 2 Status

The release run of version 1.0, from a fresh clone of commit `329ad9c` into
an empty build folder, ended **SIGNOFF PASS** with 27 checks passed. The
lock, frozen, antenna, rebuilt, levels, faults and record checks did not
apply. Every project check of `make signoff` passed, and `make handoff`
built the hand-off folder (`runs/release_1_0.rst`). The clone had no locked
limits beside it, so its lock check had nothing to compare. The lock check
of this checkout passes. The release layout is byte-identical to that of
whole sign-off run 4 at commit `1cfc568`, whose closure is recorded in
`runs/clock_closure.rst` and `runs/worst_paths.rst`. The main figures are in
`runs/signoff.csv`. The RTL is frozen at commit `4a0cad9`, with the outline
of commit `6187183`, which places a 539.51 x 90.18 um core at 53.0% starting
utilization (5.98:1) in a 541.67 x 92.34 um die. A later RTL change must
name the report, review finding or failing test that calls for it.

Closure cut the hold buffers from 5,032 to 1,316 and the spread of `clk`
arrivals at registers and SRAMs at SS from 166.5 to 98.7 ps, with the scan
chains reordered by clock leaf after the tree and each SRAM clocked among
the registers that launch into it. Hold repair also turned 105 port input buffers into delay cells, which the count of 1,316 leaves out (`runs/clock_closure.rst`, section 5).

Open items, none of which fails the sign-off, are listed in
`signoff/pending`: weaknesses of the testbench with their figures, mutant 20,
which neither a test nor the equivalence checker settles, and the rise of
the sustained rate with `WRITE_BUFFER_DEPTH`, which `make sim-depth` alone
checks, since the bench may not override parameters. Slack, power and drop
rest on the typical-only SRAM views and are estimates. The block is one flat
level, so flat timing across a hierarchy does not apply.

## 3 Release 1.0

Release 1.0 is commit `329ad9c`, built and signed off as above. The tag
`v1.0` stands on the later commit that records that run. The commits in
between change documents, run records, the tools notes and one printed
label of the hand-off script, so the tagged checkout builds the same
layout. The rows of `signoff/pending` left open at the
release are listed below.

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

## 4 Building

The design builds from this checkout and the installed tools. `make
signoff` rebuilds every result from synthesis to the final layout, each
stage only when the content of its inputs has changed, and then runs the
whole sign-off and the project's own checks. `make handoff` collects the
hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC, IR maps and the
netlist simulation logs). The stages are `make synth`, `make outline` (run
once, at RTL freeze), `make place`, and the later layout stages named in
`tools/README.rst`. `make model` runs the protocol models, and `make gate`
the netlist scan and BIST simulations.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement with its constraint and supply
checks, the equivalence proof of the placed netlist, the early sign-off run,
the floorplan and scan target check and the netlist scan and BIST benches,
and prints a count of passed and failed steps. `make signoff` rebuilds every
stage to the final layout and runs the whole sign-off and the project's own
checks.

## 5 Tools

Sign-off is the installed `signoff` command (`signoff run
signoff/exchange_analytics.toml`), which this project needs and does not
contain. Only SIGNOFF PASS counts as signed off. The synthesis tool, the
router, the simulator and the equivalence checker, their versions and the
step each runs are given in `tools/README.rst`. Verilator, OpenROAD and
KLayout come with the machine, and `make model` needs the Debian package
rumur.

## 6 Contents

The folders of the repository are listed below.

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | top-level testbench, reference model, cell and macro models for simulation |
| `tests/` | unit benches, netlist scan and BIST benches, test inputs in `tests/cases/` |
| `model/` | protocol models of the exchange messages, the pipeline and the register crossing |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and ECO scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, models |
| `runs/` | run table and run records |
| `tools/` | everything that names the four tools |
