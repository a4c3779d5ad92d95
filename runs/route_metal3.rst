Global route over the integer register file
===========================================

The first route ran on the clock tree database of
`cts_gate_clones <cts_gate_clones.rst>`_, with signals on Metal2 to Metal5 on the 0.48
by 0.42 um tracks and the layer adjustments that had halved detailed routing time on
another block of this kit: 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5.

Overflow
--------

The global route did not converge. A short route of five extra iterations on the same
database showed where:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          263767        152487           57.81%             0 /  3 / 204
   Metal3          466254        305612           65.55%             2 /  0 / 501
   Metal4          648301        229840           35.45%             1 /  3 / 407
   Metal5          788531        398047           50.48%             4 /  0 / 1355
   Total          2166853       1085986           50.12%             7 /  6 / 2467

Three quarters of the overflow was horizontal, and all of it lay between x = 1,500 and
2,300 um, over the whole height of the band and most of all in its southern half:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 1,500 to 1,750
     - 1,750 to 2,000
     - 2,000 to 2,250
     - 2,250 to 2,500
   * - overflow
     - 153
     - 634
     - 1,327
     - 347

The integer register file sits there (32 registers of 32 bits with four read ports),
and the nets that the report names are its read selects, register values and clock
gate clones. Above it the I-cache tag leaves only Metal5 for horizontal wires. The full
route of 100 iterations had reached its 28th after 18 minutes when it was stopped.

.. image:: route_congestion.png

The picture is the congestion map of that short route: macros in dark red and usage
from green to red. The densest column is the integer file, south of the middle.

Fix
---

Metal3 keeps 70% of its tracks instead of half, which adds 14% to the horizontal
capacity of the global route (638,131 Metal3 resources instead of 466,254). The other
layers stay as they were, so that Metal2 is still left to pin access.

.. list-table::
   :header-rows: 1

   * - Metal3 adjustment
     - overflow after 5 iterations
     - overflow at the end
     - global route time
   * - 0.5
     - 2,467
     - not reached (stopped at iteration 28)
     - over 18 minutes
   * - 0.3
     - 155
     - 0 (iteration 20)
     - 3 minutes 41 seconds

With 0.3 the route ends at 62% use of Metal2, 62% of Metal3, 30% of Metal4 and 40% of
Metal5, 9.82 m of wire.

Detailed route
--------------

Antenna repair at the global route (ratio margin 30) added 128 jumpers and 201 diodes.
Detailed routing then went from 38,090 markers after the first pass to none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 38090.
   [INFO DRT-0199]   Number of violations = 10614.
   [INFO DRT-0199]   Number of violations = 9421.
   [INFO DRT-0199]   Number of violations = 485.
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

That pass took 36 minutes on 8 threads and 7.8 m of wire (Metal2 1.32 m, Metal3
2.82 m, Metal4 1.41 m, Metal5 2.25 m). The router's antenna check then found 85 nets,
which took two more rounds of diodes (146 and 3) and detailed routing (8 minutes each)
to clear. The whole stage took 67 minutes and 8.5 GB.

Timing
------

.. list-table::
   :header-rows: 1

   * - parasitics
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS, slow (ns)
     - hold WNS, fast (ns)
   * - placement estimate, after the tree
     - -0.054
     - -0.43
     - -0.179
     - -0.138
   * - global route estimate
     - -0.919
     - -161.2
     - +0.059
     - -0.113
   * - extracted, capacitance scaled as sign-off does
     - -1.660
     - -726.3
     - -0.172
     - -0.251

The extracted figure has 1,816 failing endpoints. It led to the wire estimate of
`extraction_rc <extraction_rc.rst>`_. The ECO stage on this database stopped in setup
repair (``GRT-0703``, no segment at a moved pin), because an incremental global route
was open around the repairs. It now repairs first and runs the global route afterwards.

The placement of commit 2efb43f
-------------------------------

On the clock tree of `cts_register_tree <cts_register_tree.rst>`_ the route with Metal3
at 0.3 ran all 100 extra iterations in 29 minutes and stopped with the congestion in
the same place, over the integer register file:

.. code-block:: text

   Metal3          605997        372077           61.40%             1 /  0 /  4
   Metal4          615081        207560           33.75%             1 /  1 /  3
   Metal5          748276        298557           39.90%             1 /  0 / 10
   Total          2219682       1024166           46.14%             3 /  1 / 17
   [ERROR GRT-0116] Global routing finished with congestion.

With Metal3 at 0.2 the short route of five iterations left 143 instead of 408, and the
full route ended without overflow after 21 iterations (3 minutes 48 seconds). Metal3
now keeps 80% of its tracks. The congestion iterations detour some nets of the register
file widely. One of them joins two cells 133 um apart with 0.49 pF of wire, which made
the worst path at the global route -3.42 ns against -0.42 ns for the next one.

Not checked
-----------

Sign-off was not run on these databases. The first route was made on the RTL of the
outline record, which has changed since. The detours were not counted over the whole
block.
