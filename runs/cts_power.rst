Clock tree for power
====================

Release 1.0 drew 160.5 mW at the typical corner on the sign-off workload, 58.8 mW of it
in the clock network (runs/signoff_closure.rst). These trials of the tree stage were
run on one placed database, built by ``make place`` from a clean checkout of 404ec0a
(the placement stage of release 1.0), to find where that power goes and to build a tree
that draws less of it at the same skew and timing.

How the figures were taken
--------------------------

Latency and spread are the late arrival of the rising edge at the 8,464 register clock
pins of ``clk``, slow corner, placement parasitics, as the tree stage reports them
after its tree is built (``4_1_tree``). Clock power is an estimate: OpenSTA's
``report_power`` at the typical corner on placement parasitics, with the activity of
every register clock pin and every clock gate's enable and output set from the
sign-off workload. That activity came from sign-off's own workload run on the release
1.0 tree database (``signoff run --only power`` on it ran the workload and then stopped
at extraction, since nothing is routed). On the 1.0 tree the estimate read 58.0 mW for
the clock group, against 58.8 mW by sign-off on the routed 1.0 block, so the estimate
is taken as a fair comparison of trees; the other groups are not comparable, since the
data pins kept their default activity. The trial variants were scripts outside the
repository, each a copy of the tree stage with one change; the last row is the stage as
committed.

Where the power went
--------------------

The 1.0 tree, counted on its tree database:

.. list-table::
   :header-rows: 1

   * - cells
     - where
     - master
     - count
   * - tree buffers
     - under the clock gate clones
     - ``sg13g2_buf_16``
     - 2,507
   * - tree buffers
     - register tree (leaves and levels)
     - ``sg13g2_buf_16``
     - 496
   * - tree buffers
     - trunk and gate/macro tree
     - ``sg13g2_buf_16``
     - 314
   * - delay buffers
     - balancing gates and macros against registers
     - ``sg13g2_buf_16``
     - 245
   * - dummy loads
     - all levels
     - ``sg13g2_buf_16``, ``buf_8``, ``inv_1`` to ``inv_8``
     - 394
   * - clock gate clones
     - one for every 16 registers within 200 um
     - ``sg13g2_slgcp_1``
     - 877

The builder took the largest buffer of its list for every tree level, and put a root
and a second level under every clone, however few its registers (2 to 11). The clones'
branches are enabled in 79% of the workload's cycles for the first integer pipe's E1
gate, so the gated buffers draw nearly the full clock rate. The builder clustered the
gates as macro sinks, four at a time over up to 1,569 um.

Trials
------

.. list-table::
   :header-rows: 1

   * - tree
     - latency mean (ns)
     - spread (ns)
     - clock power estimate (mW)
   * - release 1.0 stage
     - 2.324
     - 0.629
     - 58.0
   * - builder with ``sg13g2_buf_4`` and ``buf_8`` only, no dummy loads, each clone's root
       buffer taken out
     - 2.464
     - 0.850
     - not taken
   * - the same builder, each clone's subtree then rebuilt as leaves of at most eight
       within 100 um
     - 2.484
     - 1.083
     - 25.8
   * - clones of 16 within 200 um, each driving its own leaves; other registers in groups
       of 16 behind a head buffer; builder on the clock nets only
     - 2.354
     - 0.986
     - 21.3
   * - clones of eight within 100 um, one leaf beside each; other registers in groups of
       eight behind an ``sg13g2_buf_1`` head; builder on the clock nets only
     - 2.266
     - 0.328
     - 26.0
   * - as above, with the clock entry buffer and repeaters (committed, b777132)
     - 2.486
     - 0.329
     - 26.0

Rebuilding the subtrees after the builder spread the registers, because the builder had
balanced the gate tree with delay chains against subtrees that no longer existed
(registers 10 to 18 cells from the pin). With the builder on the clock nets alone
(``-clk_nets``), the heads arrived within 0.25 ns of each other, but a clone that drove
its leaves over 200 um was slow: from a head to its registers took 0.31 to 1.06 ns. One
leaf beside each clone made that part uniform. The head buffer of the other registers
matches the gate's delay within the spread: gated registers came out at a mean of
2.499 ns and the others at 2.466 ns.

The committed stage
-------------------

The tree stage of b777132 (``make cts``, 8 threads) ran on the placement built again
after the shared stage procedures changed (the placement stage reads them); its log ends
at the same wire length (HPWL 5,489,317,850) and design area as the first. It ended at:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 stage
     - b777132
   * - clock cells
     - 3,562 ``buf_16`` buffers, 394 dummy loads (42 ``buf_16``, 14 ``buf_8``, 338
       inverters), 877 clones
     - 2,321 leaves and 297 cluster buffers (``buf_4``), 579 heads (``buf_1``), 112
       tree and 6 other ``buf_8``, 2 entry ``buf_4``, 8 macro delay ``buf_2``, 1,742 clones
   * - latency mean, spread (slow, after repair)
     - 2.330, 0.606 ns
     - 2.494, 0.319 ns
   * - setup WNS, TNS (slow)
     - -0.031, -0.07 ns
     - +0.051, 0.00 ns
   * - hold WNS (slow; fast)
     - +0.088; +0.049 ns
     - +0.063; +0.045 ns
   * - design area (cells and macros)
     - 2,238,560 um2, 64%
     - 2,144,220 um2, 61%
   * - clock power estimate (after repair)
     - 57.9 mW
     - 24.4 mW

The clone list doubles (78 gates in the RTL, 1,742 clones), and the enables fan out to
twice as many gates, which electrical repair buffers; the gates' own power is in the
estimate. The macros sit among the registers: their clock pins came out at 2.395 to
2.453 ns, and the stage clocked three of them later by two or three ``sg13g2_buf_2``
where their read side had the slack.

Routed
------

Both trees were routed by the route stage (``make route``, 14 threads), with the
parasitics of its own extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - b777132: ``buf_4`` clusters, ``buf_8`` levels
     - 0ceb0ba: ``buf_8`` clusters, ``buf_16`` levels
   * - latency mean, spread after the tree (slow, placement estimate, after repair)
     - 2.494, 0.319 ns
     - 2.161, 0.243 ns
   * - setup WNS after the tree
     - +0.051 ns
     - +0.031 ns
   * - setup WNS, TNS on the global routes, after repair
     - -0.086, -1.22 ns
     - -0.150, -1.04 ns
   * - clock spread on the global routes
     - 0.424 ns
     - 0.336 ns
   * - setup WNS, TNS extracted (routed block)
     - -0.323, -6.76 ns
     - -0.332, -3.95 ns
   * - hold WNS extracted, fast corner
     - -0.012 ns
     - -0.026 ns
   * - clock latency mean, spread extracted (slow)
     - 2.884, 0.727 ns
     - 2.462, 0.526 ns
   * - clock power estimate on the extracted parasitics
     - 25.1 mW
     - 27.9 mW
   * - tree stage; route stage time
     - not timed alone (trials ran beside it); 50 min
     - 5 min; 49 min

On the first tree, a register at the far end of the pipe region was 3.336 ns behind the
pin, 0.39 ns of it in one cluster buffer (``sg13g2_buf_4``) that drove eight gate clones
over 417 um of wire with 112 fF, twice the estimate for that length, at 0.25 ns of
slew; the level above it drove 1,335 um with 304 fF at up to 0.38 ns. Extraction put
0.34 ns on the mean latency over the global route estimate, unevenly: the crowded
middle of the band took most of it. With ``sg13g2_buf_8`` clusters and
``sg13g2_buf_16`` levels (409 cells), the extracted spread fell to 0.526 ns at 2.8 mW
more clock power by the estimate. The clock power estimate on extracted parasitics
reads within 3% of the same tree's placement estimate (25.1 against 24.4 mW for
b777132), so the placement estimates above stand as a comparison.
