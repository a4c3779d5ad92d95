Memory predicate from D and split I-cache way select
====================================================

``make place`` at 8 threads on commit c6fd300 with three RTL changes, run against the
`place_media16 <place_media16.rst>`_ placement of the same commit. Timing is at the slow
corner with the functional constraints, estimated placement parasitics and ideal clocks.

Cause
-----

Two of the six worst groups in that placement were logic depth:

- The D-cache data macros' address and enable (142 endpoints, -0.96 ns) waited for the
  predicate of the memory operation. It was read in each integer pipe from the ``ctrl``
  register, qualified there, and the pipe select of the address came from that result, so
  the drain decision and the address multiplexer sat behind 3 ns of predicate logic.
- The I-cache way select (121 endpoints into the fetch buffer, -0.86 ns) drove 256 select
  gates from one hit signal per way. The tree of buffers behind the compare took 2.4 ns.

Fix
---

- ``vdsp_decode``: the pipe that holds the memory operation and its predicate, one-hot,
  are registered from D with the rest of decode's E1 fields. ``e1_mem_valid`` is then an
  AND-OR of flops with the predicate file, and the pipe select of the address is a flop. A
  bundle has at most one memory operation, so this is the same function as before. The
  ``e1_mem`` outputs of the pipes are gone.
- ``vdsp_icache``: four kept copies of the F2 tag (``f2_tag_copy0`` to ``f2_tag_copy3``),
  loaded from F1 every cycle like ``f2_line``, each with its own compare for 32 bits of the
  way select. The hit and fault still come from ``f2_line``.
- ``vdsp_lsu``: the W fault flag is set only while ``w_load`` holds, so ``lsu_w_fault`` is
  the flag itself and leaves the LSU from a flop.

Result
------

.. code-block:: text

   Starting utilization 52.6% (1812159 um2 of cells and macros in 3445977 um2 of core)
   Placed setup clk          WNS   -1.255 ns  TNS     -99.98 ns  435 failing endpoints
   worst slack min -0.25
   Design area 1935879 um^2 56% utilization.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - before (ns)
     - after (ns)
   * - predicate file
     - D-cache data macros
     - -0.96
     - met
   * - F2 line register
     - fetch buffer (way select)
     - -0.86
     - met
   * - E1 address operand
     - D-cache data macros
     - -0.65
     - -0.75
   * - E1 operand ``late_b``
     - predicate file
     - -0.25
     - -1.26
   * - E1 operand ``late_b``
     - ``e2_loop_set``
     - -0.26
     - -1.04
   * - D registers (take count)
     - fetch buffer
     - -0.64
     - -0.79 (-0.97 into ``fb_seq``)
   * - E1 result
     - E1 result (bypass loop)
     - -0.79
     - -0.80

Both targeted groups are met, yet WNS is worse. The placer moved the integer pipes' E1
registers about 350 um further east (``late_b`` mean x from 1,870 to 2,276 um) while the
predicate file stayed at x = 1,280 um. The compare result now reaches the predicate file
over 1 mm of wire, and the worst path carries a 0.18 pF net and a 1.27 ns slew. That is
distance, which the next run addresses with a placement region.

The cell area rose by 17,320 um2 (1.6%), mostly from the four tag compares and 89 more
flops (8,259 scan flops). Starting utilization stays within the floorplan check's band.
The testbench passes all runs at 4000 MACs per 1000 cycles, and both mutant scores pass.
