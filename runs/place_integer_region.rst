Integer pipes and decode in a placement region
==============================================

``make place`` on the RTL of `place_memory_predicate <place_memory_predicate.rst>`_, with
the registers of both integer pipes and of decode (2,407 instances) assigned through a
group to a region of x = 1,250 to 2,250 um across the whole logic band, where the
floorplan puts decode, the integer file and the integer pipes. The aim was to pull the
pipes' E1 registers back beside the predicate file.

.. code-block:: text

   [INFO GPL-0032] ---- Initialize Region: integer_middle
   [INFO GPL-0015] Region area:                733000.000 um^2
   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Total Placement Failures:        373
   [ERROR DPL-0036] Detailed placement failed.

Global placement honoured the region, but detailed placement treats it as a fence and
could not place 373 cells, among them repair buffers and tie cells of the I-cache data macros.
No timing was reported. The region is not in the flow. A guide for these registers needs
either a region that the rest of the logic may share or a smaller set of registers.
