Setup repair on the placed database
===================================

To see how much of the placed setup miss the tools can recover without RTL changes, we
ran ``repair_timing -setup`` once on the placed database, followed by detailed
placement. The flow itself does not do this at placement, because repair is cheaper
after the clock tree.

.. code-block:: text

   [INFO RSZ-0094] Found 1297 endpoints with setup violations.
       final |  2 | 32 | 15 | 0 | 9 | +0.0% | -3.095 | -806.2 | -1484.2 | 1294 | u_fetch.fb_addr\[12\]$_DFFE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.
   repair_timing took 757 s

Diagnosis
---------

Repair sized up 32 cells and added 15 buffers in 12.6 minutes and moved WNS by 0.8 ns.
The failing paths are long in logic, not in wire. The worst one after repair runs from
the aligner's D-stage operation register to the fetch buffer count through 53 cells, of
which eight are a string of ``rebuffer`` cells that repair added to a side path. Wire
delay on the worst paths is under 0.2 ns. Repair cannot shorten such a path by 3 ns.

Fix
---

None in the flow. The paths are reported for RTL changes (see the placement record),
and the flow keeps repair for the stage after the clock tree.

.. list-table::
   :header-rows: 1

   * - database
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - placed
     - -3.904
     - -1615.0
     - 1297
   * - placed and repaired
     - -3.128
     - -1530.4
     - 1294
