Sign-off of the closed block
============================

The routed block and GDS that ``make gds`` builds with the flow of 3e25bd4: the rebuilt
third pass (`route_margin <route_margin.rst>`_) through the ECO stage's two rounds
(`eco_rounds <eco_rounds.rst>`_), fill and GDS; the hand-off views rebuilt from it by
``make handoff`` and copied into views/ (``make views``).

Runs
----

- ``signoff run signoff/vdsp.toml --release -j 8 --out build/signoff-release``: every
  check passed except ``record``, whose committed figures (runs/signoff.csv) were still
  those of the full run on the third pass (setup -0.70417 ns, hold -0.15787 ns). In
  release mode the DRC leaves out the kit's extra rules (a note of the run: over 10,000
  cells); the rest of the deck ran, 590 rules, with no marker. 13.5 minutes.
- ``signoff run signoff/vdsp.toml --record -j 8``, the full run that rewrote
  runs/signoff.csv: **SIGNOFF PASS** (30 passed; not applicable: frozen, levels,
  faults, and record, whose 16 figures it wrote), in 57 minutes on 8 cores. DRC, with
  the kit's extra rules, ended last (3,426 s from the start) with no marker; density
  was not checked. Its figures equal the release-bar run's.
- A full run on the same block with the command's default core count had passed every
  check up to LVS, with the same timing figures, when it was stopped after 51 minutes in
  the kit's extra DRC rules, which ran on one core each; the run above replaced it.
- A first full run, started before round 2 had been run, on round 1's block (flow of
  d1f8181), was stopped in DRC once round 2 had met; it had read setup -0.15859 ns at 9
  endpoints and one capacitance miss (``place47609/X``, 300.9 fF against 300 fF), with
  hold, clocks and every other check before DRC passing.

Figures
-------

From the release run's report (the full run's are the same where both read them):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, slow corner (functional)
     - +0.003967 ns, ``late_a_high[3]`` to ``e2_redirect_addr[18]`` in I0
   * - setup, typical and fast (functional); shift mode
     - +2.490 ns, +2.972 ns; +14.306 ns slow
   * - hold, slow / typical / fast, functional
     - +0.270 / +0.157 / +0.0712 ns
   * - hold, slow / typical / fast, shift
     - +0.270 / +0.157 / +0.0712 ns
   * - clk latency, mean at the registers
     - 2.611 ns slow, 1.671 ns typical, 1.129 ns fast
   * - clock skew; port register skew
     - 0.488 ns; 0.305 ns (at most 0.5)
   * - clock slew, typical corner
     - 103.6 ps worst of 8,633 clock pins
   * - electrical
     - no pin over; worst slew the I-cache tag macro's A_DIN[7] (0.504 of 0.595 ns), worst load its A_DOUT[39] (54.0 of 64 fF)
   * - power, typical corner, workload
     - 160.5 mW (clock 58.8, sequential 37.9, macros 42.7, combinational 21.1 mW)
   * - static IR drop
     - 0.156% on VDD (1.87 mV), 0.129% on VSS (1.55 mV), fed at the block pins
   * - cells
     - 153,492 synthesized (69,955 logic cells, buffers and ties aside; 8,525 registers); 103,623 placed
   * - cell area; utilization
     - 1,561,041 um2 and 700,783 um2 of macros; 64.3% of the core
   * - die
     - 3,560.64 x 1,016.82 um, 3,620,530 um2 (goal at most 3,625,000)
   * - wire
     - 7,583,045 um, 810,525 vias; 0 router violations, opens or shorts
   * - DRC, LVS, antennas
     - 0, clean, 0
   * - coverage; mutants
     - 99.80% lines, 98.32% branches; 28 of 30, 19 of 20 caught

The bench's figure ``bench_macs_per_kcycle`` reads 4,000 (goal 4,000). The three
surviving mutants are the ones listed before (``e3_media_wen`` never reset, the toggle
synchronizer's ``synced`` inverted, decode's ``halted`` stuck at 0).

The project's own checks on the same database (``make own-checks``): stage balance
0.396 ns (E1 6.13, E2 6.15, E3 5.75 ns), fanout worst 32 (synthesized and routed), clone
list 151 registers in 59 sets with worst stage slack +0.380 ns, core skew 0.484 ns over
8,480 sinks, utilization 64.3%, scan shift through 8 chains of 169 to 1,210 flops, and the
four-state reset on the RTL: all pass. The integration check (21 items) and the parent
trial (406 facing pin pairs, 40 west nets routed without overflow) pass on its views.

Worst setup path
----------------

The closing path, from the full run's report (functional mode, slow corner). The launch
register sits on the branch of I0's E1 clock gate, the capture register on the register
tree, and the two part at the port buffer ``wire51984``.

.. code-block:: text

   Startpoint: u_exec.g_ipipe[0].u_ipipe.late_a_high[3]$_DFF_P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_exec.g_ipipe[0].u_ipipe.e2_redirect_addr[18]$_DFF_P_
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1  179.2225    0.5739    0.4449    0.4449 ^ clk (in)
        2  244.0032    0.1285    0.3274    0.7722 ^ wire51984/X (sg13g2_buf_16)
        2  285.8829    0.1391    0.3395    1.1117 ^ clkbuf_0_clk/X (sg13g2_buf_16)
        2   78.4790    0.0544    0.2275    1.3392 ^ clkbuf_1_0_0_clk/X (sg13g2_buf_16)
        4  286.6620    0.1338    0.1811    1.5203 ^ clkbuf_2_0_0_clk/X (sg13g2_buf_16)
        2  105.8065    0.0644    0.2386    1.7589 ^ clkbuf_4_3_0_clk/X (sg13g2_buf_16)
        5  195.5336    0.0941    0.1705    1.9294 ^ clkbuf_5_7__f_clk/X (sg13g2_buf_16)
        2   57.3547    0.0464    0.2123    2.1418 ^ clkbuf_leaf_116_clk/X (sg13g2_buf_16)
        3   51.7575    0.0409    0.1190    2.2607 ^ delaybuf_168_clk/X (sg13g2_buf_16)
        1   17.6312    0.1272    0.2197    2.4804 ^ u_exec.g_ipipe[0].u_ipipe.u_e1_gate.u_cell_clone17/GCLK (sg13g2_slgcp_1)
        2   43.5851    0.0417    0.1612    2.6416 ^ clkbuf_0_u_exec.g_ipipe[0].u_ipipe.e1_clk_clone17/X (sg13g2_buf_16)
        5   25.5336    0.0320    0.1143    2.7560 ^ clkbuf_1_1__f_u_exec.g_ipipe[0].u_ipipe.e1_clk_clone17/X (sg13g2_buf_16)
                       0.0320    0.0003    2.7563 ^ u_exec.g_ipipe[0].u_ipipe.late_a_high[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
        4   80.8940    0.2344    0.5447    3.3009 v u_exec.g_ipipe[0].u_ipipe.late_a_high[3]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
        5   73.0052    0.1819    0.2135    3.5144 ^ _138435_/Y (sg13g2_inv_4)
        7  105.3503    0.1829    0.3502    3.8646 ^ place47033/X (sg13g2_buf_4)
        4   33.9937    0.2228    0.3482    4.2128 ^ place47032/X (sg13g2_buf_1)
        1    5.6886    0.1041    0.1900    4.4028 v _192672_/Y (sg13g2_o21ai_1)
        1   13.2644    0.1985    0.2190    4.6218 ^ _192681_/Y (sg13g2_nor2_1)
        8  363.6104    0.2805    0.3165    4.9383 ^ place44980/X (sg13g2_buf_8)
        1   20.5631    0.4466    0.7010    5.6393 v _193136_/Y (sg13g2_nand4_1)
        1   32.8232    0.5282    0.6214    6.2607 ^ _193141_/Y (sg13g2_nor4_2)
        1   54.3706    1.0160    1.0799    7.3406 v _193150_/Y (sg13g2_nand4_1)
        1  119.1361    0.1351    0.4455    7.7861 v place42277/X (sg13g2_buf_8)
        2  101.2876    0.1478    0.3067    8.0928 v wire55971/X (sg13g2_buf_4)
        3   20.1658    0.1674    0.2299    8.3227 ^ _193152_/Y (sg13g2_nor2_2)
        5   23.6930    0.0958    0.1365    8.4592 v _193174_/Y (sg13g2_inv_2)
        8   42.8072    0.1289    0.2297    8.6888 v place41551/X (sg13g2_buf_2)
        1    4.3589    0.0671    0.1090    8.7978 ^ _193318_/Y (sg13g2_nand2b_1)
        1    7.5089    0.1547    0.1611    8.9589 v _193323_/Y (sg13g2_nand3_1)
        1   20.4185    0.3961    0.2207    9.1796 ^ _193325_/Y (sg13g2_o21ai_1)
        1    7.7692    0.0587    0.2984    9.4779 ^ place38055/X (sg13g2_buf_4)
                       0.0587    0.0006    9.4785 ^ u_exec.g_ipipe[0].u_ipipe.e2_redirect_addr[18]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           9.4785   data arrival time
                                 7.5200    7.5200   clock clk (rise edge)
                                 0.0000    7.5200   clock source latency
        1  179.2225    0.5739    0.4025    7.9225 ^ clk (in)
        2  244.0032    0.1285    0.2962    8.2187 ^ wire51984/X (sg13g2_buf_16)
        1   51.6616    0.0459    0.1949    8.4135 ^ delaybuf_241_clk/X (sg13g2_buf_16)
        1   55.5397    0.0421    0.1159    8.5295 ^ delaybuf_242_clk/X (sg13g2_buf_16)
        1   55.5661    0.0420    0.1149    8.6444 ^ delaybuf_243_clk/X (sg13g2_buf_16)
        1   53.6551    0.0414    0.1146    8.7590 ^ delaybuf_244_clk/X (sg13g2_buf_16)
        1   20.4958    0.0303    0.1060    8.8649 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
        2  301.8360    0.1394    0.1463    9.0113 ^ clkbuf_0_clk_regs/X (sg13g2_buf_16)
        2  121.7665    0.0690    0.2095    9.2208 ^ clkbuf_1_0_0_clk_regs/X (sg13g2_buf_16)
        4  229.6950    0.1109    0.1876    9.4084 ^ clkbuf_2_1_0_clk_regs/X (sg13g2_buf_16)
        4  184.4854    0.0943    0.1940    9.6023 ^ clkbuf_4_7_0_clk_regs/X (sg13g2_buf_16)
        7  201.7876    0.1011    0.1943    9.7967 ^ clkbuf_6_30__f_clk_regs/X (sg13g2_buf_16)
        8   48.3190    0.0424    0.1623    9.9590 ^ clkbuf_leaf_364_clk_regs/X (sg13g2_buf_16)
                       0.0425    0.0020    9.9610 ^ u_exec.g_ipipe[0].u_ipipe.e2_redirect_addr[18]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2250    9.7360   clock uncertainty
                                 0.0735    9.8096   clock reconvergence pessimism
                                -0.3271    9.4825   library setup time
                                           9.4825   data required time
   -------------------------------------------------------------------------------------
                                           9.4825   data required time
                                          -9.4785   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0040   slack (MET)

Worst hold path
---------------

Functional mode, fast corner (shift mode reads the same path and slack): the D-cache
tag macro's write data from the miss address register.

.. code-block:: text

   Startpoint: u_lsu.u_dcache.miss_addr[21]$_DFFE_PN0P_
               (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_lsu.u_dcache.u_tag.u_macro
             (rising edge-triggered flip-flop clocked by clk)
   Path Group: clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1  146.6927    0.1935    0.1451    0.1451 ^ clk (in)
        2  203.4669    0.0323    0.0992    0.2443 ^ wire51984/X (sg13g2_buf_16)
        1   46.4663    0.0196    0.0918    0.3361 ^ delaybuf_241_clk/X (sg13g2_buf_16)
        1   49.5134    0.0172    0.0520    0.3882 ^ delaybuf_242_clk/X (sg13g2_buf_16)
        1   49.5341    0.0171    0.0518    0.4399 ^ delaybuf_243_clk/X (sg13g2_buf_16)
        1   48.0326    0.0170    0.0518    0.4917 ^ delaybuf_244_clk/X (sg13g2_buf_16)
        1   21.9789    0.0137    0.0494    0.5412 ^ clkbuf_regs_0_clk/X (sg13g2_buf_16)
        2  248.9069    0.0450    0.0523    0.5935 ^ clkbuf_0_clk_regs/X (sg13g2_buf_16)
        2  143.8639    0.0249    0.1077    0.7012 ^ clkbuf_1_1_0_clk_regs/X (sg13g2_buf_16)
        4  254.3983    0.0496    0.1090    0.8102 ^ clkbuf_2_3_0_clk_regs/X (sg13g2_buf_16)
        4  171.7863    0.0368    0.1118    0.9220 ^ clkbuf_4_14_0_clk_regs/X (sg13g2_buf_16)
        7  211.6503    0.0365    0.0857    1.0077 ^ clkbuf_6_58__f_clk_regs/X (sg13g2_buf_16)
        8   37.1097    0.0191    0.1048    1.1125 ^ clkbuf_leaf_221_clk_regs/X (sg13g2_buf_16)
                       0.0192    0.0014    1.1139 ^ u_lsu.u_dcache.miss_addr[21]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_2)
        7   81.2374    0.0979    0.2078    1.3217 v u_lsu.u_dcache.miss_addr[21]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)
        1   12.1113    0.0556    0.1184    1.4400 ^ _137100_/Y (sg13g2_o21ai_1)
        1   18.7216    0.0331    0.0684    1.5085 ^ wire52610/X (sg13g2_buf_2)
        2   25.6286    0.0411    0.0679    1.5763 ^ wire52609/X (sg13g2_buf_2)
        1   20.4030    0.0552    0.0589    1.6352 v _274480_/Y (sg13g2_nor2_1)
        1   34.4178    0.0203    0.0646    1.6998 v place38688/X (sg13g2_buf_8)
                       0.0283    0.0035    1.7034 v u_lsu.u_dcache.u_tag.u_macro/A_DIN[34] (RM_IHPSG13_1P_256x48_c2_bm_bist)
                                           1.7034   data arrival time
                                 0.0000    0.0000   clock clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1  146.6927    0.1935    0.1604    0.1604 ^ clk (in)
        2  203.4669    0.0323    0.1096    0.2701 ^ wire51984/X (sg13g2_buf_16)
        2  236.3723    0.0475    0.1714    0.4415 ^ clkbuf_0_clk/X (sg13g2_buf_16)
        2  142.9504    0.0277    0.1288    0.5702 ^ clkbuf_1_1_0_clk/X (sg13g2_buf_16)
        4  209.7029    0.0413    0.1037    0.6740 ^ clkbuf_2_3_0_clk/X (sg13g2_buf_16)
        2   96.7166    0.0248    0.1083    0.7823 ^ clkbuf_4_15_0_clk/X (sg13g2_buf_16)
        7  189.2633    0.0369    0.0768    0.8591 ^ clkbuf_5_31__f_clk/X (sg13g2_buf_16)
        5   62.1119    0.0207    0.0830    0.9421 ^ clkbuf_leaf_93_clk/X (sg13g2_buf_16)
        1   21.0791    0.0137    0.0533    0.9954 ^ delaybuf_1_clk/X (sg13g2_buf_16)
        1   23.3375    0.0136    0.0474    1.0427 ^ delaybuf_2_clk/X (sg13g2_buf_16)
        1   21.7520    0.0133    0.0475    1.0902 ^ delaybuf_3_clk/X (sg13g2_buf_16)
        1   21.1290    0.0132    0.0471    1.1373 ^ delaybuf_4_clk/X (sg13g2_buf_16)
        1   21.3409    0.0132    0.0470    1.1843 ^ delaybuf_5_clk/X (sg13g2_buf_16)
        1    8.8784    0.0113    0.0458    1.2301 ^ macro_clock_delay655469/X (sg13g2_buf_16)
                       0.0151    0.0008    1.2309 ^ u_lsu.u_dcache.u_tag.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
                                 0.0500    1.2809   clock uncertainty
                                -0.0257    1.2552   clock reconvergence pessimism
                                 0.3769    1.6321   library hold time
                                           1.6321   data required time
   -------------------------------------------------------------------------------------
                                           1.6321   data required time
                                          -1.7034   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0712   slack (MET)
