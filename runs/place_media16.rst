Placement with 16 media registers on the final outline
======================================================

``make place`` at 8 threads on commit c6fd300: ``MEDIA_REGS`` = 16, core 3,479.52 x 990.36 um, the RTL of the first timing round. Timing is at the slow corner with the functional constraints, estimated placement parasitics and ideal clocks.

.. code-block:: text

   Starting utilization 52.1% (1794839 um2 of cells and macros in 3445977 um2 of core)
   Placed setup clk          WNS   -0.959 ns  TNS     -72.11 ns  369 failing endpoints
   Placed setup cfg_clk      WNS   22.916 ns  TNS       0.00 ns  0 failing endpoints
   Placed setup asynchronous WNS    2.136 ns  TNS       0.00 ns  0 failing endpoints
   worst slack min -0.21
   Design area 1928274 um^2 56% utilization.

The same RTL had placed at -0.26 ns with 32 media registers on the previous outline, so part of the loss is placement. Worst slack by start and end group:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - endpoints
     - slack (ns)
   * - D predicate file
     - D-cache data macro inputs
     - 142
     - -0.96
   * - F2 line register
     - fetch buffer
     - 121
     - -0.86
   * - E1 result
     - E1 result (ALU bypass loop)
     - 58
     - -0.79
   * - E1 address operand
     - D-cache data macro inputs
     - 8
     - -0.65
   * - fetch buffer count
     - A-stage media read selects
     - 64
     - -0.64
   * - W load fault
     - fetch buffer
     - 134
     - -0.64

The memory-operation predicate and the W fault reach far registers through logic that a register in between would remove, and the fetch paths suffer from the distance between the fetch unit and the aligner. These are the next RTL and placement-guide changes. Hold at placement (-0.21 ns) is left to the clock tree stage.
