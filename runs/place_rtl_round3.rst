RTL changes held back after placement
=====================================

A third set of RTL changes on top of commit 2efb43f was placed twice with ``make place`` at 8 threads. The changes rewrote the constructs that Icarus cannot read (bit-reversing concatenations, an unpacked array parameter, conditional inputs of generated instances, two-variable selects on packed arrays), added kept register copies so that no execution-pipe flop drives more than 32 sinks, and split the take from the aligner into an offer and a late load, so that the fetch buffer forms both outcomes ahead of the D-stage interlocks. On that RTL the four-state reset simulation passed (12,827 samples), the fanout script found no flop over 32 sinks on the synthesized and placed netlists, the bench passed with 4000 MACs per 1000 cycles, and both mutant scores passed.

Placement did not hold:

.. code-block:: text

   with setup repair as in the flow
      final |       1 |     609 |      158 |      0 |    87 |    +0.3% |   -0.406 |      -30.7
   Placed setup clk          WNS   -0.996 ns  TNS     -43.84 ns  329 failing endpoints

   with setup repair limited to unbuffer, sizeup, swap, clone and split
   Placed setup clk          WNS   -0.474 ns  TNS     -14.79 ns  134 failing endpoints

In the first run the worst path from ``u_align.d_m0_op`` to ``u_mpipe.e1_a`` runs through a chain of 40 ``rebuffer`` cells that setup repair strung on a net of fanout one, 4.3 ns of the 7.9 ns arrival. Without buffer moves the worst paths are the E1 operand bypass loops of the integer pipes (``late_a`` to ``e2_result``, -0.47 ns). The starting utilization rose from 52.6% to 53.0% with the copies.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - commit bbde567
     - -0.119
     - -0.44
     - 4
   * - third set, flow repair
     - -0.996
     - -43.84
     - 329
   * - third set, no buffer moves
     - -0.474
     - -14.79
     - 134

The changes were not committed, so the committed RTL keeps the placed figures of `place_setup_repair <place_setup_repair.rst>`_, and the fanout and four-state misses stay in signoff/pending. The next step is the integer-pipe bypass loop in E1 and the removal of rebuffer chains after setup repair, then the same changes again.
