# VDSP core

VDSP is the four-issue VLIW media DSP of the machine-vision camera SoC. Each cycle it issues a bundle of up to four 32-bit operations to two integer pipes (RV32I) and two media pipes (dual 16-bit SIMD with 40-bit multiply-accumulate), fed by an 8 KB I-cache and a 4 KB D-cache behind a 64-bit AXI4 master, with 64-bit streams to the image pipeline and a byte-wide configuration ring. It is hardened as one flat block, `vdsp`, in IHP SG13G2 at 133 MHz, between the image pipeline to the north and the memory fabric to the south.

![Placed design: macro rows north and south, registers coloured by unit](runs/placement.png)

The specification is in doc/plan.rst, the ports and ring registers in doc/interface.rst, and the design review in doc/design_review.rst. Runs and their records are in runs/.

## Status

The block is **not signed off**. The RTL, model, testbench, constraints and the flow through placement are complete at full size and checked on every landing. The stages after placement (clock tree, routing, timing ECO, fill, GDS) are scripted, and trial runs on an earlier placed database reached detailed routing (runs/cts_gate_clones.rst, runs/route_metal3.rst, runs/extraction_rc.rst): setup read -0.05 ns after the tree with estimated wires but -1.66 ns with extracted parasitics, so the routed block does not close yet. Neither `make signoff` nor the full `signoff run` has been run on the committed design, and the RTL is not frozen.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, OCV | 7.52 ns, WNS >= 0 | placed WNS -0.119 ns, TNS -0.44 ns, 4 endpoints (ideal clocks, estimated parasitics) | place_setup_repair, bbde567 |
| hold, slow and fast | met | -0.25 ns at placement (before the tree and hold repair) | place_setup_repair, bbde567 |
| sustained throughput | 4000 MACs per 1000 cycles | 4000 | testbench run workload, c6fd300 |
| latencies | MAC to dependent <= 7, load <= 6, back-to-back MAC and ALU 1 cycle | 4, 3, 1 and 1 cycles | testbench run media, c6fd300 |
| media stage balance | spread <= 1.13 ns | 1.73 ns spread (E1 6.82, E2 6.19, E3 5.09 ns) at placement | stage_balance script, bbde567 |
| starting utilization | 52% | 52.6% | place_setup_repair, bbde567 |
| outline | 3.5:1 | core 3,479.52 x 990.36 um (3.51:1), die 3,499.68 x 1,013.04 um | synth_media_regs, c6fd300 |
| cells | about 34,000 planned, 68,000 locked ceiling | 75,406 after synthesis with ties (67,333 without), MEDIA_REGS 16 | synth_media_regs, 1f4d6bc |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | signoff mutants, 865d4f7 |
| coverage | 90% lines and branches | 99.8% lines, 98.3% branches | signoff coverage, 865d4f7 |
| core-domain skew | <= 0.6 ns | not measured on the committed design (no clock tree in the committed flow yet) | |
| fanout of execution-pipe flops | <= 32 sinks | 55 flops over 32, worst 138 | fanout script, bbde567 |
| static IR drop | <= 3% per rail | not measured | |
| DRC, LVS, antennas | clean | not run | |

Open items stand in signoff/pending and tb/pending.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `vdsp` |
| model/ | Python reference model, assembler and case generator |
| tests/ | model tests and the generated cases (tests/cases) |
| tb/ | self-checking top-level testbench (top `vdsp_tb`) |
| constraints/ | SDC by mode: func.sdc, shift.sdc |
| flow/ | ORFS synthesis settings and our own Tcl stages |
| scripts/ | checks of the project's own (floorplan, fanout, stage balance, skew, scan shift, reset) |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records, layout pictures |
| doc/ | specification, interface, design review |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), OpenROAD and ORFS in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is `make check`. It runs the model tests, checks that the generated cases match their generator, runs `signoff run signoff/vdsp.toml --only lock,design,bench,mutants`, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database, and ends with a line `check: N passed, N failed`. `.ci/run` installs what is missing and calls it.

| command | what it does |
|---|---|
| `make model` | regenerate tests/cases from the model |
| `make lint` | Verilator lint of the RTL |
| `make bench` | the testbench under signoff |
| `make synth`, `make floorplan`, `make place` | flow stages into build/flow, each rerun only when its inputs change |
| `make check-floorplan`, `make early-ci` | floorplan and scan check, early sign-off |
| `make check` | the landing checks |
