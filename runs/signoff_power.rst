Release 1.1: sign-off of the low-power clock tree
=================================================

The flow of 0ceb0ba (clock tree of runs/cts_power.rst) built the block in a fresh build
folder on a machine of 15 cores: ``make gds``, then ``make views`` and the views
committed at 63eef94. On that build ``signoff run signoff/vdsp.toml --record -j 8``
ran at 63eef94 and wrote runs/signoff.csv (SIGNOFF PASS with 30 passed, 65 minutes), and ``make release``
ran at 3012c22 (SIGNOFF PASS with 31 passed under the release bars, 13 minutes; the own checks, integration check and parent trial followed it). CI (.ci/run on a clean clone of 3012c22, empty HOME) passed: check 9 passed, 0 failed, in 10.4 minutes. The RTL, constraints and placement are release 1.0's.

Closure
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS (ns)
     - hold WNS, fast (ns)
     - clock spread, slow (ns)
   * - tree, after repair (placement estimate)
     - +0.031, 0.00
     - +0.046
     - 0.243
   * - global routes, after repair
     - -0.150, -1.04
     - +0.096
     - 0.336
   * - routed, extracted
     - -0.332, -3.95
     - -0.026
     - 0.526
   * - ECO round 1, extracted
     - +0.023
     - +0.081
     -
   * - ECO round 2 and fill, the flow's own timing
     - +0.060, 0.00
     - +0.077
     -
   * - sign-off
     - +0.0602
     - +0.0782
     - skew 0.509

The routed block read -0.332 ns, where release 1.0's read -0.704 ns (TNS -21.13 ns).
Round 1 repaired 81 setup endpoints and 103 hold endpoints and changed 327 nets; round 2
changed 42. The closing path is now the I-cache tag macro's read into ``tag_q[39]``
(+0.0602 ns); release 1.0 closed at +0.004 ns on I0's ``late_a_high[3]`` to its branch
redirect address, which had four ``sg13g2_buf_16`` of the register tree's delay chain on
its capture side. No chain is left in the tree.

Before and after
----------------

Release 1.0's figures are from its sign-off record (runs/signoff_closure.rst); release
1.1's from the sign-off run above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (3e25bd4 flow)
     - release 1.1 (0ceb0ba flow)
   * - power, typical corner, workload
     - 160.5 mW
     - 130.3 mW (goal at most 135)
   * - clock network
     - 58.8 mW
     - 29.5 mW
   * - sequential
     - 37.9 mW
     - 37.7 mW
   * - macros
     - 42.7 mW
     - 42.7 mW
   * - combinational
     - 21.1 mW
     - 20.3 mW
   * - cells placed; cell area
     - 103,623; 1,561,041 um2
     - 103,456; 1,461,457 um2
   * - clock cells
     - about 3,600 ``sg13g2_buf_16``, 394 dummy loads, 877 gate copies
     - 2,321 ``buf_4`` leaves, 579 ``buf_1`` heads, 297 ``buf_8`` clusters, 112 ``buf_16``
       levels, entry and repeaters, 1,742 gate copies
   * - clk latency, mean (slow / typical / fast)
     - 2.611 / 1.671 / 1.129 ns
     - 2.350 / 1.509 / 1.028 ns
   * - clock skew (sign-off); core skew (own check)
     - 0.488 ns; 0.484 ns
     - 0.509 ns; 0.492 ns
   * - clock slew, typical corner
     - 103.6 ps
     - 91.2 ps
   * - clock pin load, slow model (``clk``, ``cfg_clk``)
     - 179, 80 fF
     - 5.1, 5.2 fF
   * - setup, slow corner
     - +0.003967 ns
     - +0.0602 ns
   * - hold, fast corner
     - +0.0712 ns
     - +0.0782 ns
   * - static IR drop
     - 0.156%
     - 0.10%
   * - wire; vias
     - 7,583,045 um; 810,525
     - 7,284,941 um; 778,274

By sign-off's power/instances.tsv, the clock tree's buffers draw 24.1 mW and the 1,742
gate copies 5.5 mW. The flops, whose clock pins are unchanged, draw the same as before.

The project's own checks on the same database (``make own-checks``): stage balance
0.479 ns (E1 6.31, E2 6.03, E3 5.83 ns), fanout worst 32 (synthesized and routed), clone
list 151 registers in 59 sets with worst stage slack +0.435 ns, core skew 0.492 ns over
8,480 sinks, utilization 61.4%, scan shift through 8 chains of 169 to 1,210 flops, and
the four-state reset: 0 of 7 failed. The integration check passed 21 items on the new
views; the clock insertion delays in the models are 2.382 ns (``clk``) and 0.788 ns
(``cfg_clk``) at the slow corner.
