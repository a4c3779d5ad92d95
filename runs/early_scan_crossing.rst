Early sign-off and the ring's scan chain
========================================

The first early sign-off on the placed database passed the constraint checks except one
item of ``constrained``:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 65 s
           fail crossings/func: clk to cfg_clk: no bound on the paths to
           u_ring.ring_out_data[3]$_DFF_PN0_/SCD
   PASS  exceptions   3 of 3 items passed, 65 s
   PASS  sdc          21 of 21 items passed, 66 s

Diagnosis
---------

The flop named is the first of chain 7, which holds the ring's cfg_clk flops. Every
``scan_in`` port had its input delay on clk, so the path from ``scan_in[7]`` into that
chain was a crossing from clk to cfg_clk. The functional constraints cut the scan inputs
with a false path, which leaves such a crossing without a bound.

Fix
---

Chain 7 is now reserved for cfg_clk by the stitching script, and both constraint files
time ``scan_in[7]`` and ``scan_out[7]`` on cfg_clk and the other seven pairs on clk. The
floorplan check holds the stitching to that assignment.

.. list-table::
   :header-rows: 1

   * - constraints
     - constrained
     - exceptions
     - sdc
   * - every scan port on clk
     - 18 of 19
     - 3 of 3
     - 21 of 21
   * - chain 7 on cfg_clk
     - 19 of 19
     - 3 of 3
     - 21 of 21

Not checked by an early run: slack, the clock tree, reference pins and whether the
port delays count from the mean clock arrival. Those need the routed database.
