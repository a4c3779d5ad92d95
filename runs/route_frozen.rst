Frozen design to GDS
====================

The frozen RTL on its outline (5b5d196) ran every stage with ``make gds`` on 8 threads:
placement 6 minutes, clock tree 16, routing 71, ECO 38, fill and GDS 3. This is the
database and GDS of the first full sign-off run
(`signoff_first <signoff_first.rst>`_).

Timing by stage
---------------

Setup is at the slow corner, hold the worse of the two corners. From the clock tree on,
wires are estimated at 1.3 times the platform's capacitance, and after routing they are
extracted with the kit's rules and the sign-off scaling.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - failing setup / hold endpoints
     - hold WNS (ns)
     - clk spread (ns)
   * - placement, ideal clocks
     - +0.041
     - 0
     - 0 / -
     - -0.21
     -
   * - clock tree
     - -0.296
     - -18.4
     - 199 / 0
     - +0.050
     - 0.528
   * - global route estimate
     - -0.572
     - -23.6
     -
     - -0.218
     -
   * - routed, extracted
     - -0.632
     - -32.7
     - 186 / 86
     - -0.114
     - 0.700
   * - after the ECO, extracted
     - -0.927
     - -7.0
     - 75 / 7
     - -0.095
     - 0.483

Against the first pass (`route_first_pass <route_first_pass.rst>`_) the routed block
starts at -0.63 ns instead of -1.02 ns, with a quarter of the failing endpoints, and its
clock spread grew by 0.17 ns in routing instead of 0.53 ns. The tree made 427 gates from
78, electrical repair sized 2,053 cells and added 2,914 buffers, and hold repair added
634 buffers. Global route ended without overflow, detailed routing without a marker,
and two rounds of diodes cleared the antenna check.

ECO
---

The stage lifted 47 early clock groups with 50 buffers (spread 0.700 to 0.483 ns),
repaired slew on 30 nets, sized 67 cells for setup and added 20 hold buffers. It then
routed 651 nets again. The global route of those nets ended with small overflow, which
the detailed router cleared, and one antenna round took the 7 nets with antenna
violations to none.

The ECO took TNS from -32.7 to -7.0 ns but its worst path got worse. A media E1 path
now runs through one ``sg13g2_nand2_1`` that drives 0.145 pF with a slew of 1.34 ns
(1.16 ns of cell delay):

.. code-block:: text

   Startpoint: u_exec.g_mpipe[0].u_mpipe.e2_result[1]   (bypass into E1)
   Endpoint:   u_exec.g_mpipe[0].u_mpipe.e2_partial[4]
     4    0.145    1.344    1.160    6.123 v _184459_/Y (sg13g2_nand2_1)
                                    10.670   data arrival time
                                    -0.927   slack (VIOLATED)

The repair ended at -0.208 ns, reading every net that it had changed with the placement
estimate. Why this gate's load grew in the new route was not traced. A second ECO round
on the extracted database would size the gate. It was not run in this pass.

Not checked
-----------

No second ECO round. Shift-mode timing is left to the sign-off run.
