First pass through routing
==========================

This run took the committed design of 5fe506c (the RTL of bbde567) from synthesis to the
routed database with ``make gds`` on 8 threads. Placement repeated its record exactly
(-0.119 ns, 4 endpoints). The stages after it ran on the scripts of 24908c2, which
estimate wires at 1.3 times the platform's capacitance from the clock tree on.

Clock tree and routing
----------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - failing endpoints
     - hold WNS, slow / fast (ns)
     - clk spread (ns)
   * - clock tree, estimated wires
     - -0.597
     - -61.1
     - 453
     - +0.135 / +0.049
     - 0.480
   * - global route estimate
     - -0.367
     - -16.2
     -
     - -0.130 / -0.159
     -
   * - routed, extracted
     - -1.022
     - -241.1
     - 776
     - -0.356 / -0.283
     - 1.012

The tree stage made 392 clock gates from 78, sized 1,895 cells and added 2,992 buffers
in electrical repair, and 1,307 hold buffers. Its setup repair ran 28 minutes, and its
worst slack stopped at -0.63 ns after 400 moves. Global route ended without overflow
(Metal2 60.6%, Metal3 56.1%, Metal4 28.5%, Metal5 33.5%). Detailed routing went from
41,810 markers to none, and two rounds of diodes cleared the antenna check. The stage
took 80 minutes.

The worst extracted paths run from the integer pipe's E1 into the E1 clock gates of both
integer pipes (``e2_media_wen`` to ``u_e1_gate``, -1.02 ns), from the E1 compare into
the predicate file (-0.88 ns) and from the E2 branch redirect into the fetch buffer.

Clock spread after extraction
-----------------------------

The extracted tree arrives 0.75 ns earlier than the estimate on average, and its spread
doubled:

.. code-block:: text

   4_cts   clk latency at 8090 registers: min 3.810 mean 4.032 max 4.290 ns, spread 0.480 ns
   5_route clk latency at 8090 registers: min 2.821 mean 3.278 max 3.833 ns, spread 1.012 ns

The earliest registers are the aligner's selects and the I-cache output registers
(2.82 ns), and the latest are the D-cache store data and the AXI read data (3.83 ns).
The tree was built on 1.3 times the platform's capacitance, the factor that the
extraction record measured over all nets. On this tree the extracted latency came out
lower than that estimate, by different amounts on different branches. The cause was not
traced further in this run. The ECO stage lifted 484 early groups with 946 buffers to a
spread of 0.542 ns.

ECO failures
------------

Three runs of the ECO stage stopped, each on a different cause:

.. list-table::
   :header-rows: 1

   * - stop
     - cause
     - fix
   * - ``GRT-0116`` after the repairs
     - the skew buffers crowd the integer register file, where the global route of
       3,018 changed nets ended with about 90 edges over capacity by one or two tracks
     - the global route may end with congestion, and the detailed router cleared it
       (9,904 markers to none)
   * - ``DRT-1010`` in detailed routing
     - the stage extracted the routed block in the session that then routed it, and
       extraction drops the router's patches and leaves non-orthogonal wires (43 nets)
     - the block is extracted in a separate session (flow/scripts/extract.tcl)
   * - ``DRT-0352`` in the antenna round
     - the repair's incremental route marks the guides congested, which the detailed
       router refuses
     - the guides are made again with the first global route's terms

Setup repair in the stage now stops after 400 moves. The first run had reached
-0.432 ns after 200 and spent 15 minutes on 1,300 more without a gain.

Not checked
-----------

The ECO stage was not run to its end on this database. With the fixes in, the fourth run
was stopped in detailed routing to free the cores for the frozen design, so this pass has
no final database, GDS or sign-off run. Shift-mode timing was not run. The RTL
changed after this run (see `route_frozen <route_frozen.rst>`_), so its figures are not
those of the frozen design.
