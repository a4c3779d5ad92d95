Route stage with the measured loss as setup margin
==================================================

The third pass (`route_resistance <route_resistance.rst>`_, flow of 07763d7) lost 0.56 ns
of setup slack between its repaired global routes (-0.146 ns) and extraction (-0.704
ns). This trial repairs setup on the global routes with that loss as margin, 0.5 ns
instead of 0.1, over every failing endpoint (``-repair_tns 100`` instead of 30), and
changes nothing else. It started from the tree of a rebuild of the third pass on a new
machine (``make route`` on 8 threads, flow of fe8e937), whose placement, tree and
routed block came out equal to the third pass's to the picosecond: -0.026, -0.031 and
-0.704 ns, TNS -21.13 ns, 101 failing endpoints. The two route stages ran side by side
on 8 threads each, about 2 h 50 min.

.. list-table::
   :header-rows: 1

   * - stage
     - rebuild of the third pass (margin 0.1 ns, 30% of TNS)
     - this trial (margin 0.5 ns, all of TNS)
   * - global route, before repair
     - -0.547 ns, TNS -55.31 ns, 425 endpoints
     - the same
   * - setup repair on the global routes
     - 50 buffers, 240 cells sized, 41 pin swaps
     - 132 buffers, 670 cells sized, 161 pin swaps
   * - global route, repaired
     - -0.146 ns, TNS -2.75 ns, 50 endpoints; hold -0.007 ns
     - -0.029 ns, TNS -0.04 ns, 2 endpoints; hold -0.007 ns
   * - routed, extracted (flow report ``5_route``)
     - -0.704 ns, TNS -21.13 ns, 101 endpoints; hold -0.158 ns slow, -0.120 ns fast
     - -0.989 ns, TNS -22.30 ns, 47 endpoints; hold -0.150 ns slow, -0.110 ns fast
   * - slew and capacitance misses, routed
     - 9 and 1
     - 5 and 1
   * - cell area, routed
     - 2,256,858 um2
     - 2,259,162 um2

The margin halved the failing endpoints but not the total, and the worst path got worse
by 0.29 ns. The loss from the global routes to extraction is not spread evenly over the
paths that the margin protects: it sits on a few long nets. On this trial's worst path,
I0's E2 result to its own branch redirect address, a ``sg13g2_buf_1`` placed at
placement drives 146 fF at 0.93 ns of slew (0.88 ns of delay), an ``sg13g2_nand4_1``
drives 57 fF (1.12 ns), and the two buffers after it drive 115 fF each, where a fresh
global route of the same block (in a session of its own, ideal clocks) estimated the
nand4 net at 44 fF and the two buffer nets at 68 and 63 fF: 1.3, 1.7 and 1.8 times.

.. code-block:: text

   extracted, slow corner                        fanout  cap (pF)  slew    delay   arrival
     2    0.146    0.928    0.880    5.681 ^ place45090/X (sg13g2_buf_1)
     1    0.057    1.064    1.122    8.059 v _193150_/Y (sg13g2_nand4_1)
     1    0.115    0.133    0.459    8.518 v place42277/X (sg13g2_buf_8)
     2    0.115    0.165    0.314    8.832 v wire55971/X (sg13g2_buf_4)
                                    -0.989   slack (VIOLATED)

A uniform margin therefore does not reach the cause; the route stage keeps its margin of
0.1 ns, and the flow's committed route stage is the rebuild's. The nets whose extraction
runs far above their estimate are the ones the ECO stage must repair on extracted
parasitics (`eco_rounds <eco_rounds.rst>`_).
