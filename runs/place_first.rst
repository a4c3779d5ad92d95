First placement of the full RTL
================================

This is the first run of synthesis through detailed placement on the full RTL at the
real clock (RTL snapshot ``6bc9c0aa9921``, the first 12 digits of the SHA-256 of the
sorted sources). Timing is at the slow corner with the functional constraints: 7.52 ns,
0.225 ns setup uncertainty, 5% derates, scan flops and clock gates in place, and wire
parasitics estimated from placement. Clocks are ideal, since the tree is a later stage.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - area (um2)
   * - synthesized, with ABC buffers
     - 135,844
     - 1,539,281
   * - ABC buffers
     - 71,087
     - about 629,000
   * - after buffer removal, with 5,504 tie cells
     - 70,226
     - 949,670
   * - with 8,199 scan flops
     - 70,226
     - 1,068,680
   * - placed, with 20,376 buffers from repair
     - 90,594
     - 1,272,225

The cell counts leave out the eight macros (700,783 um2). The outline was derived from
the first synthesis of the full RTL, which had 1,048,761 um2 of cells with scan flops:
(1,048,761 + 700,783) / 0.52 gives a core of 3,436.80 x 979.02 um. On this snapshot
the starting utilization is 52.6%. Logic is about twice the 34,000 cells of the plan,
and its area about 40% over the plan's estimate of 750,000 um2.

Timing
------

.. code-block:: text

   Placed setup clk          WNS   -3.429 ns  TNS   -1491.33 ns  1605 failing endpoints
   Placed setup cfg_clk      WNS   22.838 ns  TNS       0.00 ns  0 failing endpoints
   Placed setup asynchronous WNS    2.180 ns  TNS       0.00 ns  0 failing endpoints
   worst slack min -0.13

The target for this stage is -0.38 ns. The worst path into each unit:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ns)
     - cells
     - of which buffers (ns)
   * - ``g_ipipe[0].e2_int_wen`` (E2)
     - ``u_decode.ex_loop_clear``
     - -3.43
     - 36
     - 12 (2.7)
   * - ``u_align.d_i0_op`` (D)
     - ``u_fetch.buffer_op``
     - -3.02
     - 43
     - 14 (4.1)
   * - ``g_ipipe[0].e2_int_wen`` (E2)
     - ``g_ipipe[1].e2_result``
     - -2.73
     - 32
     - 11 (2.6)
   * - ``u_align.d_i0_op`` (D)
     - ``g_mpipe[1].e1_b``
     - -1.94
     - 29
     - 14 (3.9)
   * - ``u_decode.pred`` (E1)
     - ``u_counters.macs``
     - -1.43
     - 42
     - 7 (1.7)
   * - ``u_fetch.u_icache.state``
     - D-cache data way 1 macro
     - -0.91
     - 21
     - 6 (2.1)
   * - ``g_ipipe[1].e2_int_wen`` (E2)
     - ``u_lsu.e2_addr``
     - -0.79
     - 43
     - 5 (1.5)
   * - ``u_dcache.stall``
     - ``u_irf`` and ``u_mrf`` registers
     - -0.71
     - 21
     - 9 to 12 (3.5 to 4.2)

Wire delay on all of them is under 0.8 ns. The causes, for RTL changes:

- The E2 write enables feed the E1 operand select through logic, so the bypass select,
  an E1 add or compare, and the loop or redirect decision share one cycle. The plan has
  the bypass selects registered in D.
- The fetch buffer shifts by ``al_take`` in the same cycle that D decides to issue, so
  decode, interlocks and the take count sit in front of 256 buffer flops.
- The D-stage operand muxes drive the media pipes' E1 registers at the east end, after
  decode in the west.
- The event counters add ``ev_macs`` straight from decode. A register on the events
  would take 1.4 ns off.
- The miss stall reaches every register file and pipe enable through 9 to 12 buffers.
  The plan clones it from placed timing, which is not done yet.

One setup repair pass on this kind of database recovered 0.8 ns in 12.6 minutes (see
the repair record), so the flow cannot make up the difference.

Placement
---------

The register files each formed a ring around their read multiplexers, the media file
in the north-west under the I-cache row and the integer file in the south middle. The
media pipes spread from x = 330 to 3,400 um with their mean 1.4 mm east of the media
file and 1.2 mm east of the aligner, where the plan has the media file and pipes
together in the east. The picture of the later run (see the outline record) shows the
same arrangement.

Run time
--------

On 8 threads: synthesis 164 s, floorplan 11 s, placement 311 s, floorplan check 7 s,
early sign-off 52 s. The CI part takes about 9 minutes.

Not checked
-----------

Hold is repaired after the clock tree, so the -0.13 ns at the SRAM inputs stands.
Congestion was not measured, since global routing is a later stage. Shift-mode timing
was read only by the early sign-off's constraint checks.
