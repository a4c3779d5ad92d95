Clock tree on the placement with setup repair
=============================================

This run builds the clock tree on the placed database of commit 2efb43f (``make place``,
-0.119 ns at placement with ideal clocks, see
`place_setup_repair <place_setup_repair.rst>`_). The 78 clock gates became 392 with the
clones of `cts_gate_clones <cts_gate_clones.rst>`_. Against that record the stage now
works with the wire estimate of `extraction_rc <extraction_rc.rst>`_, 1.3 times the
platform's capacitance at the slow corner.

Register tree
-------------

With the larger wire estimate the tree builder's balance between its two trees moved.
The first tree on this database spread the registers over 0.587 ns, just inside the
0.6 ns limit before any macro or extraction:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - earliest (ns)
     - mean (ns)
     - latest (ns)
   * - behind a clock gate
     - 5,112
     - 3.739
     - 3.934
     - 4.178
   * - clocked directly
     - 2,889
     - 3.591
     - 3.763
     - 4.037

The registers behind gates came 0.17 ns after the others on average, everywhere along
the band. The stage now measures the two means after the tree and adds buffers at the
root of the register tree (``clkbuf_regs_0_clk``) for the difference, two on this
database:

.. code-block:: text

   Register tree: gated registers 0.170 ns after the others, 2 buffers added at the root
   4_1_tree clk latency at 8001 registers: min 3.739 mean 3.945 max 4.238 ns, spread 0.499 ns

Macro clocks
------------

The macro clocks were first moved on the slack before electrical repair, when every
slow net still counted. The D-cache data way 0 then showed -2.60 ns before the macro
and +0.02 ns after it, and three buffers would have put its read path 0.3 ns short,
which no repair can win back. The move is now made after electrical repair and never
takes the other side below zero:

.. code-block:: text

   Macro u_lsu.u_dcache.g_data[0].u_data.u_macro: clock at 3.971 ns, write slack -1.660 ns, read slack 0.023 ns, 0 delay buffers removed, 0 added
   Macro u_lsu.u_dcache.g_data[1].u_data.u_macro: clock at 3.985 ns, write slack -0.577 ns, read slack 1.088 ns, 0 delay buffers removed, 3 added

The macros end 0.03 to 0.35 ns after the register mean. Over registers and macros the
clock arrives between 3.754 and 4.300 ns, a skew of 0.546 ns against the limit of
0.6 ns. ``cfg_clk`` reaches its 169 registers within 43 ps at 0.89 ns.

Repair
------

Electrical repair to 0.75 ns of slew sized 1,935 cells and added 2,952 buffers. Setup
repair then started at -2.61 ns with 1,300 failing endpoints. On all of them, the run
before the root buffers had spent 35 minutes and was still at -0.516 ns (TNS -116.6 ns)
when it was stopped. Limited to the worst 30%, repair reached -0.322 ns in 2,000 steps
(943 cells sized, 196 buffers), and detailed placement left -0.393 ns. Hold repair with
a margin of 50 ps added 1,162 hold buffers, most of them at the macro inputs, and met
hold at both corners.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - slow
     - -0.393
     - -47.68
     - +0.117
   * - fast
     - +2.831
     - 0
     - +0.044

The worst paths are those of the placement record, now with the tree's skew:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ns)
   * - ``g_ipipe[0].late_b[1]`` (E1)
     - ``u_decode.pred[3]``
     - -0.393
   * - ``u_align.d_m1_op[16]`` (D)
     - ``u_fetch.buffer_op[0][2]``
     - -0.355
   * - ``g_ipipe[0].late_a[1]`` (E1)
     - ``g_ipipe[0].e2_result[0]``
     - -0.311
   * - ``g_mpipe[1].e2_media_wen``
     - ``g_mpipe[1].e1_a[25]``
     - -0.288

Cell area grew from 1,227,500 to 1,421,500 um2: 2,516 clock buffers (105,700 um2), 3,130
more repair buffers (55,500 um2), 1,162 hold buffers (19,000 um2) and 314 gate clones
(9,700 um2). Utilization is 62%. The stage took 23 minutes and 1.8 GB on 8 threads,
15 of them in setup repair.

Not checked
-----------

All figures use the placement estimate. The 278 slew figures count nets over the
flow's own 0.75 ns, not a constraint. Shift-mode timing was not run.
