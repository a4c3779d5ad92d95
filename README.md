# VDSP core

VDSP is the four-issue VLIW media DSP of the machine-vision camera SoC. Each cycle it issues a bundle of up to four 32-bit operations to two integer pipes (RV32I) and two media pipes (dual 16-bit SIMD with 40-bit multiply-accumulate), fed by an 8 KB I-cache and a 4 KB D-cache behind a 64-bit AXI4 master, with 64-bit streams to the image pipeline and a byte-wide configuration ring. It is hardened as one flat block, `vdsp`, in IHP SG13G2 at 133 MHz, between the image pipeline to the north and the memory fabric to the south.

![Placed design: macro rows north and south, registers coloured by unit](runs/placement.png)

![Routed clock tree: the trunk in yellow, local trees in green](runs/route_clock_tree.png)

The specification is in doc/plan.rst, the ports and ring registers in doc/interface.rst, and the design review in doc/design_review.rst. Runs and their records are in runs/.

## Status

The block is **not signed off**. The last full `signoff run` was made on the routed block and GDS of 5b5d196 (runs/signoff_first.rst). Two passes from synthesis followed. The closure pass (runs/route_closure.rst) routed at -0.660 ns by sign-off's timing (runs/signoff_route.rst), and no form of its timing ECO improved that (runs/eco_closure.rst). The study of its global routes against extraction (runs/route_estimate.rst) found the long nets 1.3 to 1.5 times heavier than estimated, with detours from incremental rerouting of up to 3.7 times the pins' span, and a worst slack on fresh global routes that resistance-aware layer assignment moved from -1.185 to -0.525 ns. The third pass (runs/route_resistance.rst, 07763d7) carries those findings: the routed block reads setup -0.704 ns at 101 endpoints (TNS -21.1 ns, from -35.5 ns), hold -0.158 ns at the D-cache tag macro's sweep address, 9 slew and 1 capacitance misses, and 230.7 ps of clock slew at the typical corner on 2 pins, by sign-off's timing. Its first ECO round met hold and the electrical limits but took setup to -1.304 ns once the changed nets were routed again. The project's own checks all pass on the routed block, core skew at 0.407 ns. The full `signoff run` on this pass's GDS, with the ECO stage passing the routed block on unchanged (runs/signoff_resistance.rst), ended SIGNOFF FAIL: DRC, LVS, routing, antennas, power (160.4 mW), drop (0.156%), the logic checks and the bench pass; setup, hold, clock slew and the electrical limits stay open, and crossings failed on the reset bypass of the shift mode, which is now listed and passes. A rebuild of the third pass on a new machine gave its routed block again to the picosecond (runs/route_margin.rst); a route stage that repaired setup with 0.5 ns of margin on the global routes routed worse (-0.989 ns), since the loss to extraction sits on a few long nets. The ECO stage now repairs in an extracted round (a second round stopped with a segmentation fault in its reroute, so the stage runs one), with the changed cells legalized around locked neighbours and their nets estimated again after each move (runs/eco_rounds.rst): its first round took the rebuilt routed block from -0.704 to -0.145 ns (7 endpoints, all in I0), hold to +0.034 ns with `scan_en` free, and the slew, capacitance and clock slew misses to none, by the flow's extraction. Sign-off's timing on that round's database agrees (-0.14477 ns) and finds no slew, capacitance or clock slew miss, so those pending rows are gone; it finds one hold miss of -0.018 ns in shift mode at the fast corner, from the port scan_in[3] to the first flop of its chain, which the ECO does not time. The full `signoff run` has not been made on the ECO's result. The stages after placement are not part of CI.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, OCV | 7.52 ns, WNS >= 0 | -0.704 ns, 101 of 18,920 endpoints, TNS -21.1 ns (sign-off timing on the routed block) | route_resistance, 07763d7 |
| hold, both modes and corners | met | -0.158 ns slow, -0.131 ns typical, -0.120 ns fast, at the D-cache tag macro's sweep address (2, 9 and 29 endpoints) | route_resistance, 07763d7 |
| sustained throughput | 4000 MACs per 1000 cycles | 4000; an 8-tap image row filter reaches 3,047 with no stall | sign-off bench, 8873bfa; throughput, 8873bfa |
| latencies | MAC to dependent <= 7, load <= 6, back-to-back MAC and ALU 1 cycle | 4, 3, 1 and 1 cycles | testbench run media, 5b5d196 |
| media stage balance | spread <= 1.128 ns | 0.608 ns (E1 6.30, E2 6.37, E3 5.76 ns, extracted) | stage_balance script on the routed block, 07763d7 |
| starting utilization | 52% | 52.0% (1,828,805 um2 of cells and macros) | floorplan stage, 07763d7 |
| outline | die 3.5:1, die area <= 3,625,000 um2 | die 3,560.64 x 1,016.82 um (3.50:1, 3,620,530 um2), core 3,540.48 x 994.14 um | check-floorplan, 0a63dec |
| pins | fixed positions, by interface and edge | 446 ports placed from the pin table, all on their edges, gaps and layers | check-floorplan, 0a63dec |
| cells | about 34,000 planned, 68,000 locked ceiling (1.5 times allowed after synthesis) | 69,955 logic cells without buffers and ties (153,492 after synthesis, 103,345 placed and routed); sign-off size check passes | signoff_resistance, f51dca9 |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | signoff_resistance, f51dca9 |
| coverage | 90% lines and branches | 99.8% lines, 98.3% branches | signoff_resistance, f51dca9 |
| core-domain skew | <= 0.6 ns | 0.407 ns over 8,480 sinks by the core skew script | core_skew script on the routed block, 07763d7 |
| clock slew, typical corner | <= 150 ps | 230.7 ps at 2 of 8,633 clock pins, on one register tree net of 1,252 um | route_resistance, 07763d7 |
| fanout of execution-pipe flops | <= 32 sinks | worst 32, synthesized and routed | fanout script on the routed block, 07763d7 |
| static IR drop | <= 3% per rail | 0.156% (1.87 mV), fed at the block pins (estimate for the block alone) | signoff_resistance, f51dca9 |
| power | | 160.4 mW on the workload at the typical corner (clock 58.8 mW, macros 42.7 mW) | signoff_resistance, f51dca9 |
| routing, antennas, LVS | clean | clean | signoff_resistance, f51dca9 |
| DRC | clean | clean (density not checked by sign-off) | signoff_resistance, f51dca9 |
| register cloning | issue valids, miss stall, bypass selects and multiplier operands copied by load group | 151 registers in 59 sets; issue valids, miss stall and bypass selects copied where their loads spread over 150 um; each multiplier operand flop drives one gate, the late operand select, and needs no copy; worst slack of a copy's stage -0.168 ns | clone_list script on the routed block, 07763d7 |
| scan | eight chains, shift through every chain | 8 chains of 169 to 1,210 flops, shift simulation passes | scan_shift script on the routed block, 07763d7 |
| four-state reset | no control output unknown | passes on the RTL (12,827 samples) | reset_4state script, 07763d7 |

Open items stand in signoff/pending, with the figure of each miss.

## RTL freeze

The RTL is frozen at commit 5b5d196. Two changes have been made since, each with a report as its reason. Decode holds the media E1 pick in a local bit (8873bfa), which removes the loop that the `rtl` check read through `e1_pick[order(k)]` (sign-off report of 5b5d196). The I-cache drives its tag macro's write data from the state, the refill line and the victim way alone, and no longer from the last-beat condition, which only the write enable and mask need: on the routed block of the closure pass that data came through 20 cells and missed the macro's setup time by 0.819 ns (runs/route_estimate.rst). The macro writes the same bits as before; the bench, mutants and coverage pass unchanged. The block's outline is its die, set at 3.50:1 with the core at 52% of the frozen RTL's 1,830,267 um2 of cells and macros, on the row and site grid:

| outline | width (um) | height (um) | area (um2) | ratio |
|---|---|---|---|---|
| die | 3,560.64 | 1,016.82 | 3,620,530 | 3.50:1 |
| core | 3,540.48 | 994.14 | 3,519,733 | 3.56:1 |

The core is 263 rows of 3.78 um by 7,376 sites of 0.48 um. With the decode change the floorplan stage holds 1,831,648 um2, 52.0% of the core (floorplan stage of 0a63dec). The outline is fixed: cells added by cloning and repair do not move it. Every port has a fixed position, layer and edge in flow/pins.csv, generated by flow/pins_table.py, which the floorplan applies and the interface document gives (section Pin positions). Later RTL changes need a reason from a report, a review or a failing test.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; top `vdsp` |
| model/ | Python reference model, assembler and case generator |
| tests/ | model tests and the generated cases (tests/cases) |
| tb/ | self-checking top-level testbench (top `vdsp_tb`) |
| constraints/ | SDC by mode: func.sdc, shift.sdc |
| flow/ | ORFS synthesis settings and our own Tcl stages |
| scripts/ | checks of the project's own (floorplan, fanout, stage balance, clone list, skew, utilization, scan shift, reset) |
| signoff/ | sign-off configuration, locked limits, pending list |
| runs/ | run table, run records, layout pictures |
| doc/ | specification, interface, design review |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), OpenROAD and ORFS in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is `make check`. It runs the model tests, checks that the generated cases and the pin table match their generators, runs `signoff run signoff/vdsp.toml --only lock,design,bench,mutants,coverage`, the filter throughput run, the integration check and parent trial on their faulty inputs, the flow through placement, the floorplan and scan check, and `signoff run --early` on the placed database, and ends with a line `check: N passed, N failed`. `.ci/run` installs what is missing and calls it. The stages after placement take about three and a half hours on 8 threads, most of it detailed routing, and are not part of it.

| command | what it does |
|---|---|
| `make model` | regenerate tests/cases from the model |
| `make lint` | Verilator lint of the RTL |
| `make bench`, `make coverage` | the testbench and its coverage under signoff |
| `make synth`, `make floorplan`, `make place` | flow stages into build/flow, each rerun only when its inputs change |
| `make cts`, `make route`, `make final`, `make gds` | clock tree, routing, the ECO stage (repair in extracted rounds), fill and GDS |
| `make check-floorplan`, `make early-ci` | floorplan, pin table and scan check, early sign-off |
| `make check-pins` | the pin table (flow/pins.csv) and its document against flow/pins_table.py |
| `make throughput` | the 8-tap filter over image rows on the RTL, against the model (runs/throughput.rst) |
| `make handoff` | the hand-off views of build/flow/6_final.odb into build/handoff |
| `make views` | copy the LEF abstract and the timing models from build/handoff into views/, which sign-off compares with each rebuild |
| `make handoff-tables` | the stage balance, fanout and clone tables of the own checks into build/handoff/requirement3 |
| `make integration-check`, `make parent-trial` | the views read as the chip would, and the block between stand-in neighbours |
| `make integration-check-bad`, `make parent-trial-bad` | both checks on faulty views, passing only if the checks fail |
| `make own-checks` | the project's own checks on build/flow/6_final.odb (stage balance, fanout, clone list, skew, utilization, scan shift, four-state reset) |
| `make signoff` | everything to GDS and the hand-off views, then the full `signoff run` and the own checks |
| `make check` | the landing checks |

Each stage saves its database in build/flow and is redone when the content of its inputs changes. The thread count is pinned at 8 (`FLOW_THREADS`), since placement at another count gives another result.
