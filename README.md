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

![Placed layout](doc/images/layout_placed.png)

Placed layout of commit `6187183` (`make pictures`, which runs
`flow/picture.tcl` and `flow/shrink_picture.py`): the twelve macros stand
upright in one row, flow, exchange and ITL banks outward from the centre on
each side, with the pipeline in the centre.

## Status

The design is **not signed off**. RTL, testbench, models, constraints and
the flow through placement are complete; the clock tree, routing, GDS and
the whole sign-off run are the open work. Every figure below names the run
that made it; the figures come from commit `6187183`.

The table lists each target of the specification against its measured
figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS | 1.145 ns, setup and hold | placed WNS +46.3 ps, TNS 0 (ideal clock, placement parasitics) | `make place`, runs/depth_choice.rst |
| Hold at FF | no violation | not yet timed after the clock tree | open |
| Sustained event rate | at least 750 per 1,000 cycles | 875 | bench `+test=workload`, sign-off bench check |
| Commit latency without bank conflict | at most 13 cycles | 13 (9 for a lone response) | bench `+test=latency` |
| SLVT share | at most 35% of cells | 2.0% (1,057 of 51,883 placed cells) | `make slvt-share` on the placed netlist |
| Scan | 8 chains within 10% of the mean | 8 chains of 2,032 or 2,033 flops, all shift | `make gate-scan` on the placed netlist |
| Memory BIST | all 12 macros | pass; a stuck cell sets only its macro's bit | `make gate-bist` on the placed netlist |
| Outline | 6:1 strip, 53% starting utilization | 539.51 x 90.18 um core, 53.0% | `make outline` |
| Instances | about 47,000 | 43,229 synthesized (depth 6), 51,883 placed | `make synth`, runs/depth_choice.rst |
| Static IR drop | 3% of 0.7 V at 1.25 x power-virus power (2.4% at 1.0 x) | not yet run | open |
| Routing layers | signals M1 to M7, M8 and M9 power only | not yet routed | open |
| Equivalence | placed netlist equal to the RTL | equal (scan_en held at 0) | `make eq-placed` |
| Sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass; the rest not yet run | `signoff run --only` |

## Building

The design builds from this checkout and the installed tools. `make`
rebuilds every result, each stage only when the content of its inputs has
changed. The stages are `make synth`, `make outline` (run once, at RTL
freeze), `make place`, and the later layout stages named in
`tools/README.rst`. `make model` runs the protocol models, and `make gate`
the netlist scan and BIST simulations.

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
flow through global placement with its constraint and supply checks, the
equivalence proof of the placed netlist, the early sign-off run and the
floorplan and scan target check, and prints a count of passed and failed
steps.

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
