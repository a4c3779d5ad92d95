# VDSP core

VDSP is the four-issue VLIW media DSP of the machine-vision camera SoC. Each cycle it issues a bundle of up to four 32-bit operations to two integer pipes (RV32I) and two media pipes (dual 16-bit SIMD with 40-bit multiply-accumulate), fed by an 8 KB I-cache and a 4 KB D-cache behind a 64-bit AXI4 master, with 64-bit streams to the image pipeline and a byte-wide configuration ring. It is hardened as one flat block, `vdsp`, in IHP SG13G2 at 133 MHz, between the image pipeline to the north and the memory fabric to the south.

![Placed design: macro rows north and south, registers coloured by unit](runs/placement.png)

![Routed clock tree: the trunk in yellow, local trees in green](runs/route_clock_tree.png)

The specification is in doc/plan.rst, the ports and ring registers in doc/interface.rst, the design review in doc/design_review.rst, the integration notes in doc/integration.rst and the release notes in doc/release.rst. Runs and their records are in runs/.

## Status

Release 1.2 is signed off: the full `signoff run signoff/vdsp.toml --record` on the block of the flow of 2e768f8 ended SIGNOFF PASS (30 passed; not applicable: frozen, levels, faults, record), with setup +0.0703 ns, hold +0.0533 ns and 104.4 mW on the sign-off workload (runs/signoff.csv, runs/layout_12.rst), and `signoff run --release` on the same build ended SIGNOFF PASS (31 passed). Its release notes, with the views' SHA-256, are in doc/release.rst. It is release 1.1's `vdsp` in the same outline with the same pins and three changes to the RTL (runs/layout_12.rst):

- A halted core starts no I-cache refill, so that the chip's power manager can stop the memory port's clock (doc/plan.rst, Faults and halt, Port activity after a halt; doc/integration.rst, Stopping the memory port clock).
- Bundles that cross a 16-byte line issue one a cycle on cache hits. The front end's estimate of the next takes fell to zero whenever the head bundle waited for its second line, so such bundles issued at three in four cycles; 16 full bundles from word 1 of a line now take 17 cycles against 22.
- The clk side of the ring reset samples `cfg_rst_n` as data, so the ring synchronizers that feed the core change only on clock edges, and the cache mode written with a resume is the one the resumed code runs in, with the mode loaded for two cycles after a halt and the ring control crossings held within 3.76 ns of each other.

The block was laid out by a new run of the flow from synthesis, not by an ECO on release 1.1's block. Its route reached -0.241 ns on the extracted block, the ECO stage's two rounds -0.077 and -0.135 ns, and the sizing stage, which upsizes cells in place timed on the last round's extraction, resized one gate on I0's branch target adder path and read +0.070 ns (runs/layout_12.rst). The hand-off views in views/ are this block's.

Synthesis wrote the buffers that it adds last in an order that changed from run to run, and the placer's result followed it: release 1.2's block was built from one such order, and on another a CI run's placement did not converge. Since c996659 the synthesis stage puts those buffers in a fixed order (flow/scripts/canonical_netlist.py, runs/synth_order.rst), and placement repeats exactly: three runs wrote the same database, which matches release 1.2's placement in every cell but 74 of the 8,407 tie cells. Release 1.2's block itself cannot be rebuilt exactly from committed files. `make gds` on this checkout builds a block from the same RTL that has not been through sign-off; runs/synth_order.rst records how far its stages have been run: its first ECO round has not finished in two runs, the second stopped after 5 hours 15 minutes with one short left in the window above the I-cache tag macro, where the clock tree stage raises the cell density from 63% to 82% (runs/eco_window.rst).

The earlier ECO of the halted-core change on release 1.1's block (eco/, signoff/vdsp_eco.toml, runs/eco_halt.rst) is not built now. Its scripts and patches stay as they ran at commit 5fb6cf0, where `make eco-gds` builds it after release 1.1; its last run missed setup by 0.372 ns on the new read address logic.

Release 1.1 is commit 3012c22, signed off and released (release notes in doc/release.rst): 130.3 mW on the sign-off workload against 160.5 mW for release 1.0, setup +0.060 ns, hold +0.078 ns. To build it, check out 3012c22 into a clean folder and run `make gds handoff` (or `make release`) with an empty build folder; a clean checkout of 169a0bf, whose flow is the same, rebuilt its final database, DEF, netlist and GDS and ended SIGNOFF PASS (runs/eco_halt.rst). Release 1.0 is commit 404ec0a (tagged `v1.0` where the tag was kept), built the same way; its figures are in doc/release.rst.

The clock tree is release 1.1's (runs/cts_power.rst). Every register hangs on an `sg13g2_buf_4` leaf of at most eight registers within 100 um, behind a group head: a clock gate clone for each group of gated registers, an `sg13g2_buf_1` for the others. The tree builder balances the heads and macros alone with `sg13g2_buf_8` clusters and `sg13g2_buf_16` levels, with no delay chains or dummy loads, and an `sg13g2_buf_4` at each clock pin keeps the clock pin load small. From the routed block the ECO stage closes the rest in extracted rounds, each in an openroad session of its own (runs/eco_rounds.rst), and the sizing stage the last paths (runs/layout_12.rst). The stages after placement are not part of CI.

Rows that name the flow of 2e768f8 were measured on release 1.2's signed-off block (sign-off: the full run recorded in runs/signoff.csv; own checks: `make own-checks` on its final database). Rows that name an earlier commit come from that commit's run and were not measured again on this block.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner, OCV | 7.52 ns, WNS >= 0 | +0.0703 ns, the I-cache tag macro's read into `tag_q[41]` (sign-off timing, full run) | sign-off full run, flow of 2e768f8 |
| hold, both modes and corners | met | +0.0533 ns fast, +0.121 ns typical, +0.227 ns slow, alike in functional and shift mode | sign-off full run, flow of 2e768f8 |
| sustained throughput | 4000 MACs per 1000 cycles | 4000; an 8-tap image row filter reaches 3,046 with no stall | sign-off bench and throughput run in CI, 1d72f14 |
| bundle rate on cache hits | one full bundle per cycle | 16 bundles in 17 cycles for one to four operations from any word of a line (18 for two operations from word 1 or 3, one cycle of start-up loss) | testbench run workload, fetch rate, 1d72f14 |
| latencies | MAC to dependent <= 7, load <= 6, back-to-back MAC and ALU 1 cycle | 4, 3, 1 and 1 cycles | testbench run media, 5b5d196 |
| media stage balance | spread <= 1.128 ns | 0.368 ns (E1 6.40, E2 6.21, E3 6.03 ns, extracted) | stage_balance script, flow of 2e768f8 |
| starting utilization | 52% | 52.0% (1,828,805 um2 of cells and macros) | floorplan stage, 07763d7 |
| outline | die 3.5:1, die area <= 3,625,000 um2 | die 3,560.64 x 1,016.82 um (3.50:1, 3,620,530 um2), core 3,540.48 x 994.14 um | check-floorplan, 0a63dec |
| pins | fixed positions, by interface and edge | 446 ports placed from the pin table, all on their edges, gaps and layers | check-floorplan, 0a63dec |
| cells | about 34,000 planned; locked at 68,000, with 1.5 times that allowed after synthesis | 70,277 logic cells synthesized, buffers and ties aside (154,580 with them); 104,441 placed and routed, 1,472,937 um2 (1.1: 103,456, 1,461,457 um2); sign-off size check passes | sign-off full run, flow of 2e768f8 |
| mutants | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | sign-off mutants in CI, 1d72f14 |
| coverage | 90% lines and branches | 99.5% lines, 98.4% branches | sign-off coverage in CI, 1d72f14 |
| core-domain skew | <= 0.6 ns | 0.462 ns over 8,525 sinks by the core skew script (0.457 ns by sign-off) | core_skew script and sign-off full run, flow of 2e768f8 |
| clock slew, typical corner | <= 150 ps | 89.6 ps worst (sign-off's clocks check) | sign-off full run, flow of 2e768f8 |
| fanout of execution-pipe flops | <= 32 sinks | worst 32, synthesized and routed | fanout script, flow of 2e768f8 |
| static IR drop | <= 3% per rail | 0.093% (1.12 mV), fed at the block pins (estimate for the block alone) | sign-off full run, flow of 2e768f8 |
| power | release 1.1: <= 135 mW on the sign-off workload, typical corner | 104.4 mW (clock 30.6, sequential 30.1, macros 29.6, combinational 14.2 mW) over the 75.8 us of release 1.2's workload test, which runs the fetch rate sequences after the workload cases; release 1.1 read 130.3 mW and release 1.0 160.5 mW on the test without them, so those figures are not alike | sign-off full run, flow of 2e768f8 |
| routing, antennas, LVS | clean | clean (LVS takes the SRAM macros as black boxes) | sign-off full run, flow of 2e768f8 |
| DRC | clean | clean, 862 rules (density not checked by sign-off) | sign-off full run, flow of 2e768f8 |
| register cloning | issue valids, miss stall, bypass selects and multiplier operands copied by load group | 153 registers in 64 sets; issue valids, miss stall and bypass selects copied where their loads spread over 150 um; each multiplier operand flop drives one gate, the late operand select, and needs no copy; worst slack of a copy's stage +0.426 ns | clone_list script, flow of 2e768f8 |
| scan | eight chains, shift through every chain | 8 chains of 169 to 1,216 flops, shift simulation passes | scan_shift script, flow of 2e768f8 |
| four-state reset | no control output unknown | passes on the RTL (12,827 samples) | reset_4state script, 3e25bd4 |

signoff/pending is empty. Known weaknesses of release 1.2's block: the setup margin of the closing path is 70 ps, on the I-cache tag macro's read (60 ps in release 1.1); the core skew is 0.462 ns of 0.6 by the core skew script (0.492 ns in release 1.1), since extraction puts more delay than the tree stage's estimate on the clock wires of the crowded middle of the band. The ECO stage's rounds time changed nets on the placement estimate: round 2 met its repairs there and read -0.135 ns extracted, worse than round 1, and the sizing stage, timed on the extraction, closed the block. The detailed routes of the two rounds began at 12,984 and 8,126 violations after their first iteration for 359 and 39 changed nets and took 103 and 137 minutes; the cause of those counts was not traced (runs/layout_12.rst). In release 1.0 a second ECO round with 0.25 ns of setup margin did not converge in detailed routing, and a second round in the same openroad session as the first stopped with a segmentation fault (each round now has a session of its own, runs/eco_rounds.rst).

Two drawn mutants survive the testbench, as listed misses. The first is I1's `e3_media_wen` without its reset (rtl/vdsp_ipipe.sv). The flop clears at the first clock edge inside the core reset, since its inputs are already reset, and nothing reads it before that edge but the W stage's clock gate and the media bypass, whose loads are reset or unread until they load again. A probe outside the bench compared every output in every cycle for core resets at 24 phases, with MTM and MLW in flight in I1, and found the design and the mutant alike. The mutant shows only for a reset pulse shorter than one clock period with `scan_mode` high, which the interface rules out, and then only as the content of a media register, which the specification leaves undefined after a core reset. The second is decode's `halted` stuck at 0 in `d_load`, which only makes the first bundle after a HALT_OP resume issue one cycle earlier (runs/eco_halt.rst). The media registers are cleared by the core reset, where the specification leaves them undefined.

No check counts the writes after a halt the way the interface's bound of five in write-through mode does. The own check halt_port counts the writes whose AW is presented from cycle H + 1 on (at most four, and its drain scenario reaches four), so a write that the master already presents at the halt and that is accepted after it is not counted. The bound of five rests on a reading of the write queue and the AXI master (rtl/vdsp_lsu.sv, rtl/vdsp_axi.sv).

The checks of the ring reset between clock edges and of a resume that changes the cache mode need a delayed synchronizer or a look at the nets between the ring synchronizers and the core, which zero-delay simulation gives no other way. Sign-off's design check refuses a testbench that reaches inside the design, so these two checks stand in a white-box bench of their own (`make ring-race`, tests/ring_race_tb.sv), and the testbench holds black-box versions of the same scenarios, which also pass on the RTL before the mends.

## RTL freeze

The RTL is frozen at commit 5b5d196. Two changes have been made since, each with a report as its reason. Decode holds the media E1 pick in a local bit (8873bfa), which removes the loop that the `rtl` check read through `e1_pick[order(k)]` (sign-off report of 5b5d196). The I-cache drives its tag macro's write data from the state, the refill line and the victim way alone, and no longer from the last-beat condition, which only the write enable and mask need: on the routed block of the closure pass that data came through 20 cells and missed the macro's setup time by 0.819 ns (runs/route_estimate.rst). The macro writes the same bits as before; the bench, mutants and coverage pass unchanged. Release 1.2 adds the halted-core change (runs/eco_halt.rst) and three mends, each with a failing test as its reason (runs/layout_12.rst): the front end's fetch estimate, which let bundles that cross a line issue at three in four cycles; the clk copy of the ring reset, which cleared the ring synchronizers between clock edges; and the cache mode of a CTRL write that also resumes the core. The block's outline is its die, set at 3.50:1 with the core at 52% of the frozen RTL's 1,830,267 um2 of cells and macros, on the row and site grid:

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
| tests/ | model tests, the generated cases and bad inputs (tests/cases), and the white-box benches of the halt and ring checks |
| tb/ | self-checking top-level testbench (top `vdsp_tb`), as locked |
| bench/ | the tests added to the testbench since, as a patch that `make bench-source` applies to a copy in build/bench |
| constraints/ | SDC by mode: func.sdc, shift.sdc |
| flow/ | ORFS synthesis settings and our own Tcl stages |
| scripts/ | checks of the project's own (floorplan, fanout, stage balance, clone list, skew, utilization, scan shift, reset) |
| eco/ | the earlier ECO of the halted-core change on release 1.1's block, not built now (it runs at commit 5fb6cf0) |
| signoff/ | the sign-off configuration vdsp.toml, the locked limits and the pending list; vdsp_eco.toml and its exceptions belong to the ECO at 5fb6cf0 |
| runs/ | run table, run records, layout pictures |
| doc/ | specification, interface, design review |
| views/ | committed LEF and timing models of the block that make builds |

## Tools

The project needs the machine's `signoff` command (the sign-off; only SIGNOFF PASS is signed off), OpenROAD and ORFS in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is `make check`. It runs the model tests, checks that the generated cases and the pin table match their generators, runs `signoff run signoff/vdsp.toml --only lock,design,bench,mutants,coverage` on the patched testbench, the filter throughput run, the integration check and parent trial on their faulty inputs, the flow through placement, the floorplan and scan check, `signoff run --early` on the placed database, and the halt and port check and the ring reset and resume check, each on the RTL and on its bad inputs (where it must fail), and ends with a line `check: N passed, N failed`. `.ci/run` installs what is missing and calls it. The stages after placement are not part of it. On a machine of 15 cores they took, for release 1.2: clock tree 14 minutes, route 65 minutes (14 threads), the ECO stage's two rounds 103 and 137 minutes (14 threads), the sizing stage 10 minutes, fill and GDS 3, the hand-off views 7, and sign-off's full run 83 minutes on 8 jobs, its DRC check ending 81 minutes in; for release 1.1 the ECO stage took 63 minutes and sign-off's full run about an hour. Release 1.0's route stage took 111 minutes on 8 threads on such a machine and 4 hours 38 minutes on another of the same kind, so allow for that spread.

| command | what it does |
|---|---|
| `make model` | regenerate tests/cases from the model |
| `make lint` | Verilator lint of the RTL |
| `make bench-source` | the testbench with bench/vdsp_tb.patch applied, into build/bench (design.json names this copy) |
| `make bench`, `make coverage` | the testbench and its coverage under signoff |
| `make synth`, `make floorplan`, `make place` | flow stages into build/flow, each rerun only when its inputs change |
| `make cts`, `make route`, `make final`, `make gds` | clock tree, routing, the ECO stage (two repair rounds on the extracted block, each in a session of its own), the sizing stage (cells upsized in place, timed on the last round's extraction), fill and GDS |
| `make check-floorplan`, `make early-ci` | floorplan, pin table and scan check, early sign-off |
| `make check-pins` | the pin table (flow/pins.csv) and its document against flow/pins_table.py |
| `make throughput` | the 8-tap filter over image rows on the RTL, against the model (runs/throughput.rst) |
| `make handoff` | the hand-off views of build/flow/6_final.odb into build/handoff |
| `make views` | copy the LEF abstract and the timing models from build/handoff into views/, which sign-off compares with each rebuild |
| `make handoff-tables` | the stage balance, fanout and clone tables of the own checks into build/handoff/requirement3 |
| `make integration-check`, `make parent-trial` | the views read as the chip would, and the block between stand-in neighbours |
| `make integration-check-bad`, `make parent-trial-bad` | both checks on faulty views, passing only if the checks fail |
| `make own-checks` | the project's own checks on build/flow/6_final.odb (stage balance, fanout, clone list, skew, utilization, scan shift, four-state reset) |
| `make halt-port`, `make halt-port-bad` | the halt and memory port check (tests/halt_port_tb.sv) on the RTL, and on a copy without the fetch halt gate, where it must fail |
| `make ring-race`, `make ring-race-bad` | the ring reset and resume check (tests/ring_race_tb.sv) on the RTL, and on copies with each of its two faults brought back, where it must fail |
| `make signoff` | the block to GDS with its hand-off views, then the full `signoff run` of signoff/vdsp.toml (8 cores, `SIGNOFF_JOBS`), the own checks and the halt and ring checks |
| `make release` | everything to GDS and the hand-off views, then `signoff run --release`, the own checks with the halt and ring checks, their tables in the hand-off folder, the integration check, the parent trial and the build digest |
| `make digest` | SHA-256 of each stage's database and each hand-off view into build/digest.txt, with the write dates of GDS and SPEF masked, to compare two builds |
| `make check` | the landing checks |

Each stage saves its database in build/flow and is redone when the content of its inputs changes. The thread count is pinned at 8 (`FLOW_THREADS`), since placement at another count gives another result, and at 14 for the route stage (`ROUTE_THREADS`) and the ECO stage (`ECO_THREADS`), which are mostly detailed routing; the route stamp and each ECO round's stamp are named with that count.
