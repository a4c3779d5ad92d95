ECO in extracted rounds with locked legalization
================================================

The ECO stage now repairs the routed block in rounds, each timed on the extraction of
the one before and ended by routing only the nets that it changed, in the free tracks
around all others, and extracting again. It ran on the rebuild of the third pass
(`route_margin <route_margin.rst>`_, routed block -0.704 ns), as ``make gds`` on 8
threads with the stage of this commit.

What a round does
-----------------

- Opens the incremental global route on the routed database, estimates every net by
  placement with the calibrated wire values of the route stage, and reads the
  extraction over the estimate, so that only nets that the round changes are estimated.
- Buffers the register and macro clock pins whose slew at the slow corner is over 0.18
  ns (about the typical corner's 150 ps limit), with a ``sg13g2_buf_8`` at their centre
  and only those pins on it. The clock root is left alone.
- Changes hold delay cells on failing setup paths that have hold slack to spare back into
  wire (one cell).
- Repairs slew and capacitance with 20% margin and both scan controls free, then setup
  with 0.1 ns margin over every failing endpoint, then hold with 0.08 ns margin with
  ``scan_en`` free, three times over.
- After each repair pass, legalizes the new and resized cells with every other cell
  locked, and estimates again the nets of every cell that was added, resized or moved.
  A move does not change the timing graph's parasitics by itself: in a session on the
  placed block, a repair that read +0.066 ns read +0.045 ns once its 76 moved cells'
  nets were estimated again, the same as a full new estimate. In the first trial of
  this method (the session before, not in the flow) the moved cells kept the
  parasitics of their old places, one of them 152 um away, and paths that the repair
  had met read -0.3 to -0.5 ns once routed.
- Destroys the wires of every net that gained, lost or moved a pin, closes the
  incremental global route, which gives those nets new guides, and routes them in
  detail, with antenna repair after it.

Round 1 on the rebuilt third pass
---------------------------------

Round 1 read the routed block at -0.704 ns (101 endpoints), hold -0.158 ns with
``scan_en`` free, 10 slew and capacitance misses and 2 clock pins over 0.18 ns of slew.
It put 2 buffers on those clock pins, changed 1 delay cell back, and in three passes
inserted 33 buffers for slew and capacitance, 8 buffers and 86 sized cells and 20 pin
swaps for setup, and 49 hold buffers. Legalization moved 290 cells by 3,520 um in all
(142 um at most) after the first pass, 8 after the second and none after the third;
the repair read +0.102 ns on the estimate at the end. 700 nets changed. Their detailed
route ended with no violations after about 70 minutes on 8 threads, three antenna
faults took one diode round, and the extraction of the result read (flow report
``5_3_round1``, the flow's extraction, scaled as sign-off scales it):

.. list-table::
   :header-rows: 1

   * - check
     - routed block (``5_route``)
     - after round 1 (``5_3_round1``)
   * - setup, slow corner
     - -0.704 ns, TNS -21.13 ns, 101 endpoints
     - -0.145 ns, TNS -0.54 ns, 7 endpoints
   * - hold, functional mode
     - -0.158 ns slow, -0.120 ns fast
     - +0.223 ns slow, +0.034 ns fast
   * - hold with ``scan_en`` free, both corners
     - -0.158 ns
     - +0.034 ns
   * - slew and capacitance misses (scan controls free)
     - 10
     - 0
   * - clock pins over 0.18 ns of slew, slow corner
     - 2 (0.277 and 0.251 ns)
     - 0
   * - clk latency at the registers
     - mean 2.734 ns, spread 0.426 ns
     - mean 2.739 ns, spread 0.503 ns

All seven failing endpoints are I0's: six start at ``late_a_high[3]`` and end at its E2
result and branch redirect address (-0.145 to -0.033 ns), one runs from I1's E2 result
into I0's loop flag (-0.031 ns). The worst leaves its register on the gated tree at
2.749 ns and is captured on the register tree, through ten buffers that placement,
the route stage and the ECO put on the operand's spread loads:

.. code-block:: text

   u_exec.g_ipipe[0].u_ipipe.late_a_high[3]$_DFF_P_ to u_exec.g_ipipe[0].u_ipipe.e2_result[5]$_DFF_P_  -0.145 ns
     7    0.106    0.185    0.393    3.986 ^ place47033/X (sg13g2_buf_4)
     5    0.133    0.127    0.235    4.601 ^ place45119/X (sg13g2_buf_8)
     2    0.285    0.211    0.245    4.847 ^ wire56103/X (sg13g2_buf_8)
     3    0.066    0.250    0.527    5.373 v _154933_/Y (sg13g2_inv_2)
     3    0.056    0.292    0.468    6.284 v place44240/X (sg13g2_buf_1)

The registers' clock spread grew by 0.08 ns (latest register at 3.051 ns against 2.973
ns before); which register is the latest, and whether it sits behind one of the two
clock slew buffers, was not traced.

Sign-off's timing on the database of round 1
--------------------------------------------

``signoff run signoff/vdsp.toml -D layout=5_3_round1 --only
corners,parasitics,slack,clocks,electrical`` (its own output folder, 6 minutes, flow of
86aca73) ended SIGNOFF FAIL with corners and parasitics passing. Setup reads -0.14477
ns at the same seven endpoints (the flow's extraction read -0.145 ns). Electrical and
clocks failed only on their pending rows: nothing misses under them, so the slew,
capacitance and clock slew rows are taken out. One hold miss is left, in shift mode at
the fast corner, which the ECO does not time:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.14477 ns, late_a_high[3]/Q to e2_result[5]/D; 7 of 18920 endpoints miss, by 0.544 ns in all
   fail hold/shift/fast_1p32V_m40C: -0.017846 ns, scan_in[3] to u_fetch.u_icache.data_q[2][9]$_DFF_P_/SCD; 1 of 27516 endpoints miss

The port ``scan_in[3]`` reaches the first flop of chain 3 through its input buffer
alone (0.067 ns). The ECO reads the functional constraints with ``scan_en`` free, so
its hold repair saw this flop's scan input only from the chain, never from the port
with the shift mode's input budget. Timing both modes' constraints in the ECO is open.

Round 2 and the stage's round count
-----------------------------------

The run went on into a second round on the extraction of round 1: it repaired 26 cells
by sizing, 7 buffers and 14 pin swaps for setup and 5 hold buffers, read +0.104 ns on
the estimate, legalized 60 cells (one moved by 128 um, not traced) and found 180 changed
nets. The session then stopped with a segmentation fault (signal 11) in the reroute of
those nets, between the count of changed nets and the detailed router, that is while
their wires were destroyed or the incremental global route was closed; which of the two
was not traced. A trial of a second round on the third pass, in an earlier session of
its own, also ended in a segmentation fault after RSZ-0074 on antenna diodes. The stage
therefore runs one round (``max_rounds 1``): ``make gds`` passes the database of round 1
on to fill and GDS. That one-round stage has not itself been run to its end; its round
is the one above, and the steps after the round (antenna check, supply connection,
database and reports) were run on the database of round 1 in a session of their own,
which wrote ``5_eco.odb`` and read -0.145 ns and +0.034 ns as above.
The segmentation fault of the second round is a listed miss of the flow. It has not been seen
since each round has a session of its own (below); its cause was not traced.

Rounds in sessions of their own, with shift-mode hold (flow of d1f8181)
------------------------------------------------------------------------

Two changes to the stage, run as ``make gds`` on the rebuilt third pass with the ECO on
14 threads:

- Each round is an openroad session of its own (``flow/scripts/eco_rounds.sh`` drives
  them), on the database and extraction that the round before wrote, with a stamp of its
  own, and a last session writes ``5_eco.odb`` from the last round. A round session that
  stops leaves the last whole round as the stage's result, with a line in the stage's
  summary (report ``5_3_eco_rounds.txt``); a first round that stops fails the stage.
- The ECO's hold view holds the shift mode's scan port paths. The functional
  constraints cut every path from ``scan_in`` and to ``scan_out``; the ECO session takes
  those cuts back for hold, keeps them for setup, and gives the ports the shift mode's
  minimum budgets (0 ns from the mean clock arrival), with ``scan_en`` as well. On round
  1's database of the run before (flow of 86aca73), this view read -0.026 ns at the fast
  corner from ``scan_in[3]`` to ``u_fetch.u_icache.data_q[2][9]`` (SCD), the path that
  sign-off had read at -0.018 ns, where the functional view had read +0.034 ns.

Round 1 repaired the routed block (-0.704 ns, hold -0.158 ns, 10 slew and capacitance
misses, 2 clock pins over 0.18 ns) with 2 clock slew buffers, 1 delay cell taken off, 33
buffers for slew and capacitance, 8 buffers, 86 sized cells and 20 pin swaps for setup,
and 51 hold buffers; it read +0.102 ns on the estimate. 710 nets changed; their detailed
route went from 7,895 violations to none in 36 minutes, and 3 diodes took one antenna
round. Extracted (flow report ``5_3_round1``):

.. list-table::
   :header-rows: 1

   * - check
     - after round 1 (``5_3_round1``, the stage's result)
   * - setup, slow corner
     - -0.159 ns, TNS -0.67 ns, 9 endpoints
   * - hold, functional mode
     - +0.224 ns slow, +0.020 ns fast
   * - hold with ``scan_en`` free and the shift mode's scan port budgets, both corners
     - +0.020 ns
   * - slew and capacitance misses (scan controls free)
     - 0
   * - clock pins over 0.18 ns of slew, slow corner
     - 0
   * - clk latency at the registers
     - mean 2.740 ns, spread 0.504 ns

The failing endpoints are I0's as before: ``late_a_high[3]`` to ``e2_result[5]``
(-0.159 ns), ``e2_redirect_addr[18]`` (-0.127 ns) and ``e2_result[28]`` (-0.083 ns), and
I1's ``e2_result[2]`` to I0's ``e2_loop_set`` (-0.087 ns).

Round 2 with 0.25 ns of setup margin, stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run went on into a second round, in a session of its own, with 0.25 ns of setup
margin (the loss that round 1 measured: +0.102 ns on the estimate, -0.159 ns
extracted). It inserted 26 buffers, sized 168 cells up and swapped 38 pins for setup and
added 6 hold buffers, and read +0.248 ns on the estimate. Its legalization, with every
unchanged cell locked, moved 161 cells by 3,897 um in all after the first pass and cells
by up to 174 um in each pass. 523 nets changed. The detailed route of those nets stood
at 16,577, 4,367, 3,928, 2,666, 2,475 and 2,321 violations after its first six
iterations (63 minutes), most of them shorts and spacing on Metal2 to Metal5 between x =
1,900 and 2,200 um and y = 200 to 300 um, and was stopped there as not converging. The
session had not crashed when it was stopped; the segmentation fault of a second round
run in the same session as the first was not seen again. Why the locked legalization
moves cells so far, and why the changed nets crowd that window, were not traced.

Round 2 with 0.1 ns of setup margin (flow of 3e25bd4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same round with the first round's 0.1 ns of margin was first run as a trial on 8
threads on round 1's database, then by the flow (``make gds``, 14 threads) with the
stage set to two rounds at that margin; both gave the same figures. It inserted 2
buffers for slew and capacitance, 8 buffers, 29 sized cells and 20 pin swaps for setup,
took 3 rebuffer cells out and added 6 hold buffers, and read +0.102 ns on the estimate.
Legalization moved 64 cells by 1,234 um in all after the first pass (173 um at most) and
none after the others. 191 nets changed; their detailed route went from 2,463
violations to none in four iterations, and 2 diodes took one antenna round, in about 28
minutes for the whole round. Extracted (flow report ``5_3_round2``, the stage's result):

.. list-table::
   :header-rows: 1

   * - check
     - after round 2 (``5_3_round2``)
   * - setup, slow corner
     - +0.004 ns, no failing endpoint
   * - hold, functional mode
     - +0.270 ns slow, +0.071 ns fast
   * - slew and capacitance misses (flow's extraction)
     - 0
   * - clk latency at the registers
     - mean 2.741 ns, spread 0.512 ns
   * - cell area with the macros
     - 2,261,824 um2

The worst setup path is the same operand path, now met by 4 ps:
``late_a_high[3]`` to ``e2_redirect_addr[18]`` (+0.004 ns), then I1's ``e2_result[8]`` to
``e2_loop_set`` (+0.024 ns). The margin is thin: the flow's extraction and sign-off's
timing agreed to 14 ps or better on the rounds before (-0.145 against -0.14477 ns, and
-0.159 against -0.15859 ns on round 1 of this run, whose full sign-off run was stopped in
DRC once round 2 had met). That sign-off run also read one capacitance miss the flow's
extraction did not: ``place47609/X`` (``sg13g2_buf_1``) at 300.9 fF against 300 fF,
which round 2's electrical repair, with its 20% margin, took down to 0.15 pF (read on
the trial's database).
