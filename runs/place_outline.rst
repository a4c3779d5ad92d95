Outline after the RTL timing changes
====================================

After the first placement, the RTL was restructured for the long paths that it showed.
The next CI run on the new RTL failed the floorplan check:

.. code-block:: text

   FAIL  starting utilization 54.6% (target 52% +/- 1)
   112 passed, 1 failed
   Placed setup clk          WNS   -1.659 ns  TNS    -381.49 ns  617 failing endpoints

Diagnosis
---------

The restructured RTL has more logic, registers and tie cells than the first, and the
core of 3,436.80 x 979.02 um had been derived from the first synthesis. The RTL is not
frozen, so the outline follows it.

Fix
---

The outline was derived again from the synthesis of RTL snapshot ``a8a7c37c740a``
(the first 12 digits of the SHA-256 of the sorted sources):

- 81,027 cells without ABC buffers, 8,145 of them ties: 1,043,512 um2
- 8,754 flops replaced by scan flops: 127,066 um2 more
- the eight macros: 700,783 um2
- core at 52%: 1,871,361 / 0.52 = 3,598,771 um2, or 3,549.0 x 1,014.0 um at 3.5:1

Rounded to 268 rows and 7,401 sites, the core is 3,552.48 x 1,013.04 um (52.0%,
3.51:1) and the die 3,572.64 x 1,035.72 um. Each macro row leaves a port gap of 593 um.

.. list-table::
   :header-rows: 1

   * - core (um)
     - RTL
     - starting utilization
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - 3,436.80 x 979.02
     - before the snapshot
     - 54.6%
     - -1.659
     - -381.5
     - 617
   * - 3,513.12 x 1,005.48
     - ``a8a7c37c740a``
     - 53.0%
     - -0.551
     - -19.4
     - 109
   * - 3,552.48 x 1,013.04
     - ``a8a7c37c740a``
     - 52.0%
     - -0.392
     - -30.6
     - 262

The middle row came from a first derivation on an RTL version that changed again
before the run, so its utilization missed 52% by one point. On the final outline the
floorplan check passes all 113 items and the early sign-off passes lock, sdc,
constrained and exceptions in both modes. Hold at ideal clocks is -0.16 ns, at the SRAM
data and mask inputs. There are 95,788 placed cells, 14,769 of them buffers from repair,
with 1,300,771 um2 of cell area.

Worst paths
-----------

WNS misses the stage's target of -0.38 ns by 12 ps. The worst path into each unit:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack (ns)
     - cells
     - of which buffers (ns)
   * - ``g_ipipe[0].late_b`` (E1)
     - ``g_ipipe[0].e2_loop_set``
     - -0.39
     - 30
     - 7 (2.0)
   * - ``g_ipipe[0].late_b`` (E1)
     - ``u_decode.pred``
     - -0.37
     - 30
     - 6 (1.8)
   * - ``u_align.d_m0_op`` (D)
     - ``u_fetch.buffer_op``
     - -0.32
     - 28
     - 9 (3.4)
   * - ``u_fetch.fb_count``
     - I-cache data way 0 low macro
     - -0.22
     - 19
     - 5 (1.9)
   * - ``g_mpipe[1].late_b`` (E1)
     - ``g_mpipe[1].e2_carry``
     - -0.21
     - 28
     - 6 (2.3)
   * - ``u_decode.pred``
     - D-cache data way 0 macro
     - -0.04
     - 24
     - 4 (1.2)

Wire delay is under 0.6 ns on each. The E1 paths start at the late bypass operand and
end in a compare (loop count, predicate) or the multiplier's carry-save row, so E1 still
holds a full operand mux, an adder or compare and a decision. The fetch buffer path
carries the D-stage take count to 256 buffer flops through nine buffers, 3.4 ns of it
in the buffer tree. The I-cache path computes the next fetch address from the buffer
count straight into the macro's address pins, whose setup is 0.5 ns.

Placement
---------

.. image:: placement.png

Registers are colored by unit: fetch and I-cache green, aligner and decode yellow,
register files cyan, integer pipes magenta, media pipes red, LSU and D-cache dark green,
AXI and stream purple, ring, counters and reset synchronizers blue. Each register file
forms a ring around its read multiplexers. The placer put the media file in the
north-west under the I-cache row (mean x = 915 um) and the integer file in the south
middle (2,199 um), over the I-cache tag. The media pipes (mean 2,503 um) lie 1.6 mm
east of the media file, where the plan has the media file and pipes together in the
east. The AXI and stream registers sit in their port gaps, and the ring and counters
at the west edge by their pins.

Run time
--------

On 8 threads: synthesis 117 s, floorplan 9 s, placement 341 s, floorplan check 7 s,
early sign-off 56 s, picture 1 s. The CI part takes 8.8 minutes.

Not checked
-----------

Hold is repaired after the clock tree. Congestion was not measured: a global route of
the placed database, before the tree, stayed on the unbuffered 2,882-pin clock net for
30 minutes and was stopped. Shift-mode timing was read only by the early sign-off's
constraint checks.
