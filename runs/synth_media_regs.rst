Synthesis at both ends of the media register range
==================================================

Both runs synthesize the RTL of commit 1f4d6bc with the flow's settings (``make synth floorplan``, 4 threads), once with ``MEDIA_REGS`` = 32 and once with 16, and stop after the floorplan stage, which removes the ABC buffers, inserts tie cells and swaps in the scan flops. The floorplan log gives the figures.

.. code-block:: text

   MEDIA_REGS = 32
   [INFO RSZ-0042] Inserted 3187 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 4950 tie sg13g2_tiehi instances.
   Cells without ABC buffers: 80998
   Scan flops: 8746
   Design area 1870919 um^2 100% utilization.

   MEDIA_REGS = 16
   [INFO RSZ-0042] Inserted 3187 tie sg13g2_tielo instances.
   [INFO RSZ-0042] Inserted 4886 tie sg13g2_tiehi instances.
   Cells without ABC buffers: 75406
   Scan flops: 8170
   Design area 1791724 um^2 100% utilization.

.. list-table::
   :header-rows: 1

   * - MEDIA_REGS
     - cells
     - ties
     - scan flops
     - cell area with scan flops (um2)
   * - 32
     - 80,998
     - 8,137
     - 8,746
     - 1,170,136
   * - 16
     - 75,406
     - 8,073
     - 8,170
     - 1,090,941

The areas leave out the eight macros (700,783 um2). The plan's 34,000 cells are far below either count, and 16 registers come nearest, so ``MEDIA_REGS`` is set to 16 and the outline is derived from that run: 1,791,724 / 0.52 gives a core of 3,479.52 x 990.36 um at 52.0%.

Not run: placement of the ``MEDIA_REGS`` = 32 netlist at this outline.
