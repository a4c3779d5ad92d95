Placement with the flow platform's SRAM Liberty
===============================================

The first timing-driven global placement read the SRAM Liberty files from the flow's
IHP platform folder. It stopped at the first timing-driven pass, before any cell was
legalized:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [ERROR RSZ-0169] Max cap for driver u_lsu.u_dcache.u_tag.u_macro/A_DOUT[9] of type
   RM_IHPSG13_1P_256x48_c2_bm_bist is unreasonably small 0.000pF. Min buffer or inverter
   input cap is 0.001pF

Diagnosis
---------

The platform's copy of both SRAM views gives the output bus a capacitance limit of
``"6.4e-14"`` in a library whose unit is the picofarad, so the limit reads as
6.4e-14 pF. The kit's own views of the same macros give ``0.064``, the top of their
load table. The platform's cell library and technology LEF are also an older revision
than the kit's (TopMetal1 pitch 2.28 against 3.28 um, a TopMetal1 spacing table and
"double cut" via names differ).

Fix
---

Synthesis and every stage now read the kit's views (technology LEF, cell LEF and Liberty,
SRAM LEF and Liberty), which are also the views that sign-off reads. Only the platform's
RC table is still taken from the flow.

.. list-table::
   :header-rows: 1

   * - SRAM Liberty
     - A_DOUT limit
     - timing-driven placement
   * - flow platform
     - 6.4e-14 pF
     - stops with RSZ-0169
   * - kit
     - 0.064 pF
     - completes both passes
