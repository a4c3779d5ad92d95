The crowded window above the I-cache tag macro
==============================================

Every ECO round since release 1.0 has spent most of its detailed routing in one window:
x = 1,600 to 2,200 um, y = 200 to 300 um, between the I-cache tag macro (south row,
x = 1,588 to 2,185 um, y = 11 to 130 um) and the integer register file. This record
gives the round of the build of c996659 that shows it again, and what the database
says of the window. Nothing in the flow was changed by it.

Round 1 of the build of c996659
-------------------------------

``make gds`` went on from the route stage's stamps of that build (14 threads). The round
repaired the routed block (-0.322 ns extracted, TNS -8.65 ns) to +0.100 ns on the
placement estimate in three passes, with 420 changed nets. In its first pass the setup
repair removed 39 buffers, upsized 49 cells and inserted one, with most of the worst
endpoints at the registers of the tag macro's outputs (``u_fetch.u_icache.tag_q``); the
hold repair inserted 59 buffers; legalization then moved 177 cells by 3,046.7 um in all,
90.3 um at most. Where those cells stand was not measured. The detailed router then
routed the changed nets in the free tracks around all others:

.. code-block:: text

   iteration   0     1     2     3     4     5     6    7    8    9   10   11   12   13
   violations  13306 3216  2759  1722  1405  1243  1099 971  948  722  410  241  134  132
   iteration   14    15    16    17    18    19    20   21 to 32   33 to 44
   violations  118   118   67    66    44    39    39   2          1

The first iteration took 10 minutes on about six cores. Iterations 8 to 15 took 8 to 32
minutes each on one to two cores, since only the window's boxes held violations, and the 43rd
(stubborn tiles) took 28 minutes on about four. The violation left from
iteration 33 on is one short on Metal5 at x = 1,995.8 um, y = 230.5 um, between nets
``net48425`` and ``net48366``. When this record was written the round had run for 5 hours 15
minutes and the router was in its 44th iteration; the run ends with this session, so
round 1 has no database, no extraction and no stamp, and the next run of ``make gds``
starts round 1 again from the stamp of round 0.

The router's report after iteration 5 puts all 1,243 violations then between x = 1,600 and 2,200 um
and y = 200 and 300 um (484 of them in the 100 um square at x = 2,000, y = 200), 729
on Metal2, 258 on Metal3, 166 on Metal4 and 90 on Metal5; the 132 violations left after
iteration 13 are 85 shorts and 47 spacing faults, 66 and 42 of them on Metal2.

A control run of the router
---------------------------

To tell the router's incremental mode from the window, a session on the same routed
database (``5_3_round0.odb``, 8 threads) destroyed the wires of 358 signal nets of two
to four pins whose cells all stand outside x = 1,500 to 2,300 um, y = 100 to 350 um
(every 200th such net), closed an incremental global route as the rounds do, and ran
two iterations of the detailed router. It read 316 violations after the first
iteration and 19 after the second, in 12 minutes, against 13,306 and 3,216 for the
round's 420 nets. The router's incremental mode thus reroutes a like number of nets
elsewhere in the block without trouble; the round's counts come from the window. The
control moved no cell, while the round resized, inserted and moved cells in it.

The window's cells
------------------

The cell area in each 50 um square (fill, tap and decap cells left out) was read from
the databases of the build of c996659. In the squares from x = 1,850 to 2,150 um and
y = 150 to 250 um, just above the tag macro's keep-out and half-density band:

.. list-table::
   :header-rows: 1

   * - database
     - cell area in the 300 x 100 um window
     - densest 50 um square
   * - placement (``3_place.odb``)
     - 18,772 um2 (63%)
     - 77%
   * - clock tree stage (``4_cts.odb``)
     - 24,454 um2 (82%)
     - 97%
   * - routed block (``5_3_round0.odb``)
     -
     - 100%

Placement spreads the window like the rest of the band (42 to 77% in every square from
x = 1,400 to 2,400 um). After the clock tree stage the window holds 5,682 um2 more. New in it
are 92 clock gate copies (2,838 um2, the ``u_cell_clone`` gates, each driving one leaf),
108 leaf and branch buffers of the clock tree (1,709 um2) and 81 buffers of
``repair_design`` and the setup repair (1,094 um2); 29 cells were resized and 18 moved
in from outside. The
densest squares then hold the pins of those gates and buffers as well as the tag
macro's logic, which is where the detailed router meets the shorts on Metal2.

A trial with room kept free
---------------------------

A trial floorplan, in a copy of c996659 outside the repository, added a blockage of 45%
density over the tag macro's width from y = 160 to 260 um, to keep room for what the
clock tree stage adds. The placement then left those squares empty (no cell in them;
why the placer treated the partial blockage as a full one was not traced), the cells
stood at 71 to 85% in the squares above it, and the placed setup slack of clk fell to
-0.683 ns with 26 failing endpoints, against -0.051 ns and 3 without the blockage; the
worst path runs from the I-cache state register into the tag macro. Global placement
reverted after a divergence again, at iteration 471. The trial was stopped after
placement and the idea was not taken into the flow.

Not done
--------

No change to the flow comes of this record. The ways left open are fewer clock gate
copies or leaf buffers in the window, a placement density for the window that the
placer keeps as a limit, or repairs in the ECO rounds that keep out of it; none of them
was tried.
