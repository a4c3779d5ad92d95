VDSP core integration
=====================

The ``vdsp`` block is hardened flat in IHP SG13G2 and placed on the chip between the image pipeline to the north and the memory fabric to the south. Its outline is 3,560.64 x 1,016.82 um (3.50:1) with the origin at the south-west corner. The AXI master faces the memory fabric on the south edge, the two streams face the image pipeline on the north edge, and the clocks, resets, configuration ring and scan ports come in on the west edge. These notes give what the chip needs to place, connect, clock, power and test the block. Port behaviour is in the VDSP core interface.

Views
-----

Each release of the block comes with one set of views:

- a LEF abstract with pins, obstructions and antenna data,
- Liberty timing models at the slow and the fast corner, one corner for each file,
- the netlists, SPEF, one SDC for each mode (``func`` and ``shift``), the GDS and the scan description.

The models are written from the routed block, so their arcs include the clock trees.

Pin map
-------

Every port has a fixed position, so the neighbours can be built against it before the block is finished. Each pin is 0.2 um wide and reaches 0.72 um into the die from the edge. The table gives the groups. The position of every pin is in the VDSP core interface, section Pin positions.

.. list-table::
   :header-rows: 1
   :widths: 28 9 10 28 10 15

   * - ports
     - edge
     - layer
     - range (um)
     - pitch (um)
     - pins
   * - AXI write (``m_axi_aw*``, ``w*``, ``b*``)
     - south
     - Metal4
     - x 2,213.76 to 2,484.48
     - 1.92
     - 142
   * - AXI read (``m_axi_ar*``, ``r*``)
     - south
     - Metal4
     - x 2,486.40 to 2,737.92
     - 1.92
     - 132
   * - stream in (``stream_in_*``)
     - north
     - Metal4
     - x 2,412.00 to 2,661.60
     - 3.84
     - 66
   * - stream out (``stream_out_*``)
     - north
     - Metal4
     - x 2,665.44 to 2,915.04
     - 3.84
     - 66
   * - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
     - west
     - Metal3
     - y 577.92 to 590.52
     - 4.20
     - 4
   * - scan (``scan_*``)
     - west
     - Metal3
     - y 502.32 to 573.72
     - 4.20
     - 18
   * - ring (``ring_*``)
     - west
     - Metal3
     - y 426.72 to 498.12
     - 4.20
     - 18

Bus bits run in ascending order, eastward on the north and south edges and southward on the west edge. The north and south pins lie in the gaps between the cache macros, and the west pins lie between the two macro rows. The east edge has no pins.

Clocks and resets
-----------------

``clk`` runs at 7.52 ns (133 MHz). ``cfg_clk`` runs at 40 ns and is asynchronous to ``clk``, so the chip needs no phase relation between them. Both trees are built inside the block, and the Liberty models carry each one as its minimum and maximum clock tree path.

Each clock pin drives one ``sg13g2_buf_4`` placed beside it, so the chip's tree sees a small, fixed load: |clock_pin_load|. Release 1.0 showed 179 fF on ``clk`` and 80 fF on ``cfg_clk``, the wire to its first buffer. The models' clock tree paths (rising edge, minimum to maximum) are |clk_tree_paths| for ``clk`` and |cfg_clk_tree_paths| for ``cfg_clk``.

The port budgets count from the mean clock arrival at the block's registers. The chip must therefore balance its own sinks of each clock against the block's mean insertion delay, |clk_latency| for ``clk`` and |cfg_clk_latency| for ``cfg_clk``, and not against the clock pin.

Both resets are active low, and the chip may assert and release them at any time. Each pin is sampled as data by a three-flop synchronizer in every clock domain that it resets, so the block asserts and releases each reset on clock edges. Both clocks must therefore run while either reset is low, and each reset must be held low for at least three cycles of its clock. The edges at which transfers stop and start again are given in the VDSP core interface, section Resets. Note that the chip must reset the AXI slave port that faces this master with ``rst_n``, because the core does not wait for responses to requests that were in flight.

Stopping the memory port clock
------------------------------

A halted core starts no I-cache refill, so the chip's power manager can stop the clock of the fabric port that faces this master while the core is halted. The port behaviour after a halt is given in the VDSP core interface, section AXI usage. The power manager can rely on the following.

- After STATUS bit 0 reads 1, no read on ID 0 starts until the core is resumed or reset.
- The bundles that issued before the halt still complete. They start at most three reads on ID 1 and five writes on ID 2, each one within 24 ``clk`` cycles of the halt or of the last cycle in which the port was busy, whichever is later. The port is therefore idle for good once STATUS bit 0 has read 1 and, counted from that read, no valid has been high and no accepted transaction has been unanswered for 24 consecutive ``clk`` cycles.
- The master holds every valid and its payload until the handshake, so a request that meets a stopped port clock waits and is not lost.

STATUS bit 0 and an answered fabric alone are not enough. A write-through store or a load miss of a bundle that issued before the halt can start after both, because a refill on ID 1 waits for every earlier write response.

The port clock must run again before the core is resumed (CTRL bit 0 written 0 or bit 2 written 1), before a core reset or a ring reset, and whenever STATUS bit 0 falls without a resume from the power manager. A ring reset ends a ring halt, and the front end then fetches at once.

Port timing
-----------

The budgets below are the external delays of the functional SDC, taken at the chip's pins from the balanced clock edge. The minimum external delay is 0 on every port.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 18 30

   * - ports
     - clock
     - budget (ns)
     - left inside (ns)
     - driver and load assumed
   * - ``m_axi_*``
     - ``clk``
     - 3.4
     - 3.895
     - ``sg13g2_buf_2``, 20 fF
   * - ``stream_*``
     - ``clk``
     - 2.7
     - 4.595
     - ``sg13g2_buf_2``, 10 fF
   * - ``ring_*``
     - ``cfg_clk``
     - 16.0
     - 23.775
     - ``sg13g2_buf_2``, 10 fF

The time left inside is the period less the budget and the 225 ps setup uncertainty. The models give arcs against the clock pin, which the clock reaches one insertion delay L before the balanced edge. With period T, budget B and the 50 ps hold uncertainty, the arcs must meet:

- input setup constraint + L <= T - B - 0.225 ns,
- input hold constraint - L <= -0.05 ns,
- clock-to-output - L <= T - B - 0.225 ns, read at the assumed load,
- clock-to-output - L >= 0.05 ns.

On the models of the release 1.2 block (``make integration-check`` on the views of the flow of 2e768f8), the least margins against these rules were, at the slow corner, +1.996 ns of setup on the AXI ports (``m_axi_bresp[1]``), +1.841 ns on the streams (``stream_out_ready``) and +22.641 ns on the ring (``ring_in_data[4]``), and at the fast corner +0.173 ns of hold on the AXI ports (``m_axi_awaddr[24]``), +0.128 ns on the streams (``stream_out_data[48]``) and +0.117 ns on the ring (``ring_in_data[6]``). The models' insertion delays were 2.472 ns (``clk``) and 0.821 ns (``cfg_clk``) slow, and 1.084 ns and 0.349 ns fast. Release 1.1's models read 2.382 and 0.788 ns slow, 1.052 and 0.330 ns fast, and release 1.0's 2.128 and 0.429 ns slow, 1.044 and 0.206 ns fast.

Every AXI, stream and ring output comes straight from a flip-flop. Sixty-one AXI ports have no arcs. They are the outputs that are constant for every transaction (``m_axi_*burst``, ``*cache``, ``*prot``, ``*qos``, ``*lock``, ``*size``, ``awlen``, ``wlast``, ``awid``, the three low address bits, ``arlen[7:1]`` and ``arid[1]``) and the unread input ``m_axi_bid``.

Power
-----

The supply pins are the block's TopMetal1 stripes. They run north to south, 2.2 um wide, alternating VSS and VDD every 37.8 um, so each net repeats every 75.6 um. The first VSS stripe is centred at x 23.68 um. The chip's TopMetal2 straps land on them. TopMetal2 is left to the chip, and no shape of the block is on it. Both supplies are at 1.2 V, and the SRAM macros take their array and periphery supplies from VDD inside the block.

The block draws |current_typ| at the typical corner, with the activity of the sustained workload.

Test modes and scan
-------------------

In functional use the chip holds ``scan_mode`` and ``scan_en`` low. It may tie ``scan_in`` low and leave ``scan_out`` open.

Scan is full scan with mux-D flops in eight chains, from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are clocked by ``clk`` and chain 7, which holds the ring node's flops, by ``cfg_clk``. No chain mixes the two domains. The chain lengths are in the scan description. The tester works as follows:

- ``scan_mode`` is held high for the whole test. It forces every clock gate on and takes both resets straight from their pins, past the synchronizers.
- Both clocks run at 40 ns (25 MHz) in phase, from one timing generator.
- ``scan_en`` is high for the shift and low for the capture.
- Both resets are held high (inactive) through the shift, because with ``scan_mode`` high a low reset clears the flops at once.
- Every port has a 16 ns budget against the 40 ns shift clock.

Checks
------

Two checks read the hand-off views as the chip would. ``make integration-check`` checks the outline and its 3.50:1 ratio, each interface's edge and layer, the supply pins on TopMetal1, nothing on TopMetal2, every pin's centre against the pin table within 0.005 um, and the arcs of both models against the rules in Port timing. ``make integration-check-bad`` runs the same check on small faulty views and passes only if the check fails on them.

``make parent-trial`` places the abstract between two stand-in neighbours of its width, 302.4 um tall, which abut it north and south with a facing pin on the same layer at the x of each of its pins. The parent's own pins face the west edge 20.16 um away. The trial checks that every facing pair overlaps, runs global routing on Metal2 to Metal5 and then the detailed router's pin access, which finds a pin buried under an obstruction that global routing passes. It shows pin access only, not timing. ``make parent-trial-bad`` runs it on a small abstract with one pin moved, and passes only if the trial fails.

Not checked
-----------

- IR drop with the chip's grid. Our analysis feeds the grid where the chip's TopMetal2 straps land on the TopMetal1 stripes, and holds the block's own share within 3% of the supply. The chip's grid drop comes on top.
- Metal density. The block places filler cells but no metal fill, and leaves the density rules of every layer to the chip's fill.
- Antenna on the chip's wires to our pins, which the chip checks with the antenna data of the abstract.
- Timing of the parent-level wires, and port timing in the shift mode, which the check does not read.

Known limits
------------

- The abstract must keep its obstructions inside the outline and clear of the pins. One written with every occupied layer blocked covers the pins and reaches 0.36 um past the outline, and the integration check fails it.
- The models have one clock-to-output value for each arc, which the chip also uses for hold, and no derates or uncertainty. The check's margins therefore read above the block's own. On models of the placed block (flow pass 3, ideal clocks, an estimate) the difference was up to 0.13 ns on the four ports compared.
- The insertion delay in the check is the midpoint of each clock's minimum and maximum tree path in the model, unless it is given.

.. |clk_latency| replace:: 2.45 ns at the slow corner, 1.57 ns at the typical and 1.07 ns at the fast corner (mean clock arrival at the clk registers, sign-off's full run of the release 1.2 block, flow of 2e768f8; 2.35, 1.51 and 1.03 ns in release 1.1, 2.61, 1.67 and 1.13 ns in release 1.0)
.. |cfg_clk_latency| replace:: 0.85 ns at the slow corner, 0.54 ns at the typical and 0.36 ns at the fast corner (mean at the 169 cfg_clk sinks, same run; 0.82, 0.52 and 0.34 ns in release 1.1, 0.72, 0.45 and 0.30 ns in release 1.0)
.. |current_typ| replace:: about 87 mA (104.4 mW at 1.2 V, of which 30.6 mW in the clock network, the power check of sign-off's full run on the release 1.2 block, flow of 2e768f8, over the 75.8 us of release 1.2's workload test, which runs the fetch rate sequences after the workload cases; release 1.1 read 130.3 mW and release 1.0 160.5 mW on the workload test without them, so those figures are not alike)
.. |clock_pin_load| replace:: 5.1 fF on ``clk`` and 5.2 fF on ``cfg_clk`` in the slow model, 5.3 fF on each in the fast model (views of the release 1.2 block, flow of 2e768f8)
.. |clk_tree_paths| replace:: 2.243 to 2.700 ns slow and 0.976 to 1.191 ns fast (release 1.1: 2.128 to 2.637 and 0.927 to 1.176 ns)
.. |cfg_clk_tree_paths| replace:: 0.803 to 0.838 ns slow and 0.338 to 0.360 ns fast (release 1.1: 0.773 to 0.803 and 0.321 to 0.339 ns)
