Clock tree with cloned clock gates
==================================

The first clock trees were built on the placed database of the outline record, with
the RTL of that run. Times are at the slow corner with the functional constraints, port
budgets taken again from the built tree, and placement parasitics. Latency and spread
are the late arrival of the rising edge at the 8,585 register clock pins of ``clk``.

Stock tree
----------

With clusters of eight, buffers every 100 um and everything else at its default, the
tree builder put the 94 clock gates and the eight macros on a tree of its own and
balanced it against the registers with delay buffers. The registers came out within
0.53 ns of each other, but every gate was clocked about 1.8 ns before its registers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 102 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2889 sinks.
   [INFO CTS-0098] Clock net "u_exec.g_ipipe\[0\].u_ipipe.e1_clk"
   [INFO CTS-0099]  Sinks 227
   [INFO CTS-0101]  Average sink wire length 942.56 um
   [INFO CTS-0102]  Path depth 7 - 7

   3.307 ^ u_exec.g_ipipe[0].u_ipipe.u_e1_gate.u_cell/GCLK (sg13g2_slgcp_1)
   4.328 ^ u_exec.g_ipipe[0].u_ipipe.late_a[3]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  11.530   data arrival time at u_exec.g_mpipe[1].u_mpipe.u_e2_gate.u_cell/GATE
  10.021 ^ u_exec.g_mpipe[1].u_mpipe.u_e2_gate.u_cell/CLK (sg13g2_slgcp_1)
  -2.144   slack (VIOLATED)

A stage gate serves up to 300 registers spread over a millimetre, so the tree below it
has six or seven levels and about 1 ns of delay. The builder clocks the gate that much
earlier, and every enable path (valid and not stalled) loses the same time. The
insertion delay of 4.26 ns made it worse, because the 5% derates act on the part of
the two clock paths that they do not share.

Fixes
-----

- Each gate is cloned once for every 16 of its registers, split by location, and each
  clone is placed among its registers. The tree below a clone has two levels, so the
  gate is clocked about 0.5 ns early instead of 1.8 ns. The 94 gates became 447.
- Buffers every 200 um instead of 100 um along the trunk took the latency from 4.26 to
  3.51 ns.
- The clones leave each enable driving up to 19 gates through slow nets (2.4 ns slew,
  under the Liberty limit of 2.5 ns, so electrical repair left them). Electrical repair
  after the tree now works to 0.75 ns of slew, which is a flow setting and not a
  constraint.
- Each macro is clocked later by whole buffers of about 0.1 ns, by half the difference
  between the setup slack after it and before it, and never more than 0.55 ns from any
  register.

Two other trees were tried and dropped. Clones of eight registers, each driving its
registers with no buffer between, put the registers of a register-file entry 400 to
540 um apart on one slow gate (1.0 ns slew, spread 1.03 ns). One tree for gates and
registers together (``-no_insertion_delay``) kept the gates on time but clocked the
gated registers 0.5 ns after the others.

Result
------

.. list-table::
   :header-rows: 1

   * - tree
     - latency (ns)
     - register spread (ns)
     - WNS before repair (ns)
     - WNS after repair (ns)
   * - stock, 100 um
     - 4.26
     - 0.53
     - -2.14
     - not run
   * - clones of 8, 200 um, no enable buffering
     - 3.52
     - 0.41
     - -5.65
     - not run
   * - clones of 16, 200 um, enables repaired to 0.75 ns slew
     - 3.51
     - 0.40
     - -2.39
     - -0.054

Setup repair then took WNS from -2.39 to 0 in 996 steps (283 cells sized up, 50
buffers), and detailed placement left -0.054 ns (TNS -0.43 ns). Hold repair with a
margin of 50 ps inserted 1,183 hold buffers, most of them on the macro address, data
and mask inputs, and stopped at one endpoint:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   u_lsu.u_dcache.u_tag.u_macro/A_ADDR[1]   -0.18 (VIOLATED)   slow corner
   u_lsu.u_dcache.u_tag.u_macro/A_ADDR[1]   -0.14 (VIOLATED)   fast corner

A short path from ``u_lsu.e2_addr[4]`` and a long one meet at the pin, and the long one
has 0.34 ns of setup slack left. The ECO stage puts a delay cell on the short branch,
before the pin of the hold path with the most setup slack. On this database two cells
gave +0.05 ns of hold at the fast corner with setup unchanged.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - slow
     - -0.054
     - -0.43
     - -0.179
   * - fast
     - 2.727
     - 0
     - -0.138

Macros sit 0.05 to 0.26 ns after the register mean of 3.51 ns, within the spread of
the registers (3.26 to 3.65 ns). ``cfg_clk`` has its own tree of four levels at the
west end, 0.98 ns of latency and 26 ps of spread over its 169 registers. Cell area grew
by 181,600 um2 to 1,482,400 um2: 2,865 clock buffers (122,200 um2), 1,631 repair
buffers, 1,183 hold buffers (19,400 um2) and 353 gate clones. Utilization is 61%.

The stage took 10.9 minutes and 1.8 GB on 8 threads, 6.5 minutes of it in setup repair.

Not checked
-----------

``report_clock_skew`` gives 1.15 ns, because it counts the clock gates as sinks and mixes
the corners. The spread above is the register figure. Clock slew was checked against
the flow's 0.75 ns only (65 nets above it), not the 150 ps that sign-off asks at the
typical corner. The tree uses ``sg13g2_buf_16`` throughout, and smaller leaf buffers
were not tried. Shift-mode timing was not run.
