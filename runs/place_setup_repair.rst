Setup repair at placement
=========================

The placement of commit 37cfce8 (`place_memory_predicate <place_memory_predicate.rst>`_) closed at -1.26 ns, and the earlier runs had moved between -0.26 and -1.26 ns with small RTL changes. The worst endpoints changed from run to run (predicate file, fetch buffer, E1 bypass loop), which points at the placer's spread rather than at one long path. This run adds ``repair_timing -setup`` after ``repair_design`` in the placement stage, with a margin of 0.05 ns, on the same floorplan database.

.. code-block:: text

   [INFO RSZ-0094] Found 502 endpoints with setup violations.
      Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS
         0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -1.254 |      -78.0
       675*  |       0 |     124 |       44 |      0 |    33 |    +0.0% |   -0.224 |      -12.5
      final  |       0 |     158 |       44 |      0 |    34 |    +0.1% |   -0.125 |       -8.4
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Placed setup clk          WNS   -0.119 ns  TNS      -0.44 ns  4 failing endpoints
   worst slack min -0.25

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - cell area (um2)
   * - without setup repair
     - -1.255
     - -99.98
     - 435
     - 1,235,096
   * - with setup repair
     - -0.119
     - -0.44
     - 4
     - 1,236,180

The whole placement stage took under five minutes at 8 threads. The remaining endpoints end at the predicate file (``u_exec.u_decode.pred``), which the E1 compare reaches across about 1 mm. Hold (-0.25 ns at placement, ideal clocks) is left to the clock tree stage.

The stage went into the flow at commit bbde567, and ``make place`` from a clean archive of that commit gave the same lines and figures. The floorplan check passed all 113 items on that database, with a starting utilization of 52.6%.
