Netlist order and placement
===========================

A CI run of ``make place`` on a clean checkout of d6dd7c9 (release 1.2's RTL and flow)
did not finish: global placement reached its limit of 5,000 Nesterov iterations without
converging (GPL-1010) at a half-perimeter wirelength of about 9.1e7 um, against 5.5e6 um
on release 1.2's build, and ``repair_design`` then stayed at its first iteration over
93,562 nets for more than an hour, when the run was stopped. Earlier CI runs of the same
flow had placed in minutes.

Cause
-----

Synthesis does not write the same file on every run. Four runs of the synthesis stage
on the same RTL and scripts gave three different ``1_synth.v`` files (SHA-1 prefixes
below). Sorted by line they are the same, and they differ only among the 3,282
``sg13g2_buf_1`` cells that Yosys adds last, after the tie cells, for feed-through wires
and constant outputs (``insbuf``): which numbered name drives which net changes from run
to run. The ORFS result before mapping (``1_1_yosys_canonicalize.rtlil``) was the same
in the two runs compared (the CI run and the second build's second synthesis), so the
order arises in the synthesis script after it.

The placer reads the cells in file order, so the same buffers now stand at other places
in its lists, and its result changed with the order:

.. list-table::
   :header-rows: 1

   * - synthesis run
     - netlist (SHA-1)
     - global placement
     - placed WNS clk (ns)
   * - release 1.2's build (flow of 2e768f8)
     - 947f86b1
     - diverged at iteration 480 and reverted to it (GPL-0999)
     - -0.051
   * - a second build in another folder, first synthesis
     - 54598633
     - converged
     - -0.079
   * - the same folder, synthesis again
     - 947f86b1
     - (not placed)
     -
   * - the CI run above
     - d2ce0dec
     - 5,000 iterations without converging (GPL-1010); ``repair_design`` stalled
     - (stopped)

The mend
--------

``flow/scripts/canonical_netlist.py`` runs between synthesis and ``1_synth.v``. It names
the buffers that follow the tie cells in the order of the nets they drive, keeping every
buffer's input and output net and the set of names, and stops the synthesis stage if the
netlist is not of that form (tests/test_canonical_netlist.py shows it stopping on six
such netlists). All four netlists above give one file after it (SHA-1 prefix b5366cb3).

``make place`` with it on 8 threads, on two clean checkouts in folders of different path
lengths run side by side, and then in the build of c996659:

- All three wrote the same ``1_synth.v`` (b5366cb3) and byte-identical ``3_place.odb``
  files (SHA-1 prefix b02d9f5a), and the two checkouts the same log.
- Global placement diverged at iteration 480 and reverted to it, as in release 1.2's
  build, and the placed slacks are release 1.2's: clk -0.051 ns (3 failing endpoints,
  TNS -0.10 ns), cfg_clk +22.873 ns, asynchronous +1.375 ns.
- Every placed cell other than the tie cells has the master, position and orientation of
  release 1.2's ``3_place.odb``. The floorplan stage's ``repair_tie_fanout`` gives each tie
  load its own tie cell (8,407 in all), and 74 of them stand elsewhere, since it places
  them in the order of their names.

The placement thus still reverts after a divergence: the mend makes it repeat, not
converge.

Stages after placement
----------------------

``make gds`` in the build of c996659 went on from that placement. The tie cells that
stand elsewhere change the tree stage's repair a little (853 endpoints with setup
violations before repair, against 850 in release 1.2's build), and the block departs
from release 1.2's from there:

.. list-table::
   :header-rows: 1

   * - stage
     - this build
     - release 1.2's build
   * - route, extracted, slow setup WNS (ns)
     - -0.322 (TNS -8.65)
     - -0.241 (TNS -3.72)
   * - route, extracted, hold WNS slow / fast (ns)
     - +0.099 / -0.001
     - +0.097 / +0.006
   * - clk latency spread at the registers (ns)
     - 0.479
     - 0.480
   * - ECO stage, round 1, detailed route violations
     - 13,306 after the first iteration, one from the 33rd to the 44th (a second run of the round, runs/eco_window.rst)
     - 12,984 after the first iteration, none after the 28th

The route stage took 59 minutes. Round 1 of the ECO stage was run twice from the route
stage's database and stopped both times with the session: the first run after 722
violations, the second after 5 hours 15 minutes with one short left in the crowded
window above the I-cache tag macro (runs/eco_window.rst). The rounds, the sizing stage,
GDS and sign-off have not been run to the end on this flow.
