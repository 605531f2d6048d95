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

Final layout (`make pictures`, which runs `flow/picture.tcl` and
`flow/shrink_picture.py` on the final DEF): the twelve macros stand upright in
one row, flow, exchange and ITL banks outward from the centre on each side,
with the pipeline in the centre. The core is 539.51 x 90.18 um.

## Status

The whole sign-off run ended **SIGNOFF PASS** (28 checks passed; frozen,
antenna, rebuilt, levels, faults and record not applicable), and every
project check of `make signoff` passed, at commit `917993f` (third whole
run, 23 minutes). The layout is byte-identical to the one of the first
passing run at commit `deda4b7`. The runs are recorded in
`runs/route_first.rst`, and the main figures in `runs/signoff.csv`. The RTL is frozen at commit `4a0cad9`, with
the outline of commit `6187183`: a 539.51 x 90.18 um core at 53.0% starting
utilization (5.98:1) in a 541.67 x 92.34 um die. A later RTL change must
name the report, review finding or failing test that calls for it.

Open items, none of which the sign-off judges, are listed in
`signoff/pending`: known weaknesses of the testbench (including five
surviving mutants that no functional test can reach), and that the rise of
the sustained rate with `WRITE_BUFFER_DEPTH` is checked by `make sim-depth`
alone, since the bench may not override parameters. Slack, power and
drop rest on the typical-only SRAM views and are estimates. The block is
one flat level, so flat timing across a hierarchy does not apply.

Each target of the specification is listed below against its measured
figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 1.145 ns, both modes | +66.7 ps (`func`), +905 ps (`shift`) | whole sign-off, recorded |
| Hold at FF | both modes | +11.5 ps | whole sign-off, recorded |
| Port skew at port registers | 5% of the period (57.25 ps) | 48.4 ps | whole sign-off, recorded |
| Sustained event rate | at least 750 per 1,000 cycles | 875 | bench `+test=workload` in the recorded run |
| Rate under bank conflicts follows the depth | rises with `WRITE_BUFFER_DEPTH` (2 to 6) | 730, 822, 896 per 1,000 cycles on rotating bank bursts at depths 2, 4, 6 | `make sim-depth`, bench `+test=one_bank` |
| Commit latency without bank conflict | at most 13 cycles | 13 (9 for a lone response) | bench `+test=latency` in the recorded run |
| SLVT share | at most 35% of cells | 2.00% (1,172 of 58,641) | `make gate` on the final netlist |
| Static IR drop, 1.0 x power-virus power | 2.4% of 0.7 V | 0.81% (5.65 mV) at 64.2 mW | whole sign-off, recorded |
| Static IR drop, stated load (1.25 x cells, 2.5 mW a macro) | 3% of 0.7 V | 1.39% VDD, 1.37% VSS at 80.3 mW | `make ir-maps` |
| Scan | 8 chains within 10% of the mean | 8 chains of 2,032 or 2,033 flops (0.04%), all shift | `make gate` on the final netlist |
| Memory BIST | all 12 macros | pass; a stuck cell sets only its macro's bit | `make gate` on the final netlist |
| Outline | 6:1 strip, 53% starting utilization | 539.51 x 90.18 um core, 53.0% | `make outline`, layout check |
| Routing layers | signals M1 to M7, M8 and M9 power only | signals M2 to M7, no signal on M8 or M9 | whole sign-off `routing`, layout check |
| Instances | about 47,000 | 43,217 synthesized, 58,641 placed | `make synth`, sign-off `size` |
| Equivalence | final netlist equal to the RTL | proved (`scan_en` at 0) | whole sign-off `equiv` and `rtl` |
| DRC and LVS | no marker beyond a stock block's | pass | whole sign-off `drc` and `lvs` |

The hand-off IR maps at the stated load are `doc/images/ir_vdd.png` and
`doc/images/ir_vss.png`, drawn by `make ir-maps` (`flow/ir_maps.tcl`).

## Building

The design builds from this checkout and the installed tools. `make
signoff` rebuilds every result from synthesis to the final layout, each
stage only when the content of its inputs has changed, and then runs the
whole sign-off and the project's own checks; `make views` writes the LEF and
Liberty views. The stages are `make synth`, `make outline` (run once, at RTL
freeze), `make place`, and the later layout stages named in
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

## Tools

Sign-off is the installed `signoff` command (`signoff run
signoff/exchange_analytics.toml`), which this project needs and does not
contain; only SIGNOFF PASS counts as signed off. The synthesis tool, the
router, the simulator and the equivalence checker, their versions and the
step each runs are given in `tools/README.rst`. Verilator, OpenROAD and
KLayout come with the machine, and `make model` needs the Debian package
rumur.

## Contents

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
