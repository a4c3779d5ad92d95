Release build from a clean checkout
===================================

``make gds`` on a clean checkout of c555a07 with an empty build folder, then ``make
release``. The flow inputs are those of 3e25bd4, on which the block was closed and
signed off (`signoff_closure <signoff_closure.rst>`_). The build took 3 hours 8 minutes,
111 of them in routing and 58 in the ECO rounds.

Reproduction
------------

Each stage's database was compared as it was written, and ``make digest`` compared the
rest. Every file equals the signed-off build's, the GDS and SPEF with their dates masked,
except the database after global routing:

.. code-block:: text

   < 1bca8f7d9302c27f6f0289cce183b4bec6a2fda1bb947b837125143c0747885b  flow/5_1_grt.odb
   > ec54a0e562b3dceed65b421ff250b0319ae5e5443325bfdabad36e87e1c7f982  flow/5_1_grt.odb

It is 64 bytes shorter. The routing log is the same in both builds apart from its run
times, as are the violation counts of every detailed routing iteration, and the routed
database (5_route.odb) and every later file are equal byte for byte. The difference was
not traced further.

Timing model arc order
----------------------

The first ``make release`` ran in the clean checkout, brought to 6e4177f once the GDS
was written; no flow input differs between the two commits. Its sign-off run failed
one check, with every other check passing and ``record`` finding all 18 figures equal:

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed, 0 s
           fail views/vdsp_slow.lib: 2 entries differ from build/handoff/vdsp_slow.lib: vdsp/cfg_rst_n/timing/(its groups), vdsp/cfg_rst_n/timing/(its groups)
   SIGNOFF FAIL vdsp (not signed off): 29 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults

The two models held the same arcs with the same values, but ``write_timing_model`` had
listed the two setup arcs of ``cfg_rst_n`` (against ``clk`` and ``cfg_clk``) in the
other order. The model script now sorts the arcs of each pin (c6208d0), and views/ was
written again in that order. The lock check was not applicable in that checkout, since
the locked limits were not beside it.

Release run
-----------

``make release`` at c6208d0, on the same build:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 790 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vdsp: 31 passed; not applicable: frozen, levels, faults
   0 of 7 project checks failed
   PASS integration  21 items; vdsp.lef, vdsp_slow.lib, vdsp_fast.lib
   PASS parent_trial  406 facing pin pairs abut, 40 west nets routed without overflow, 160 pin access points (vdsp.lef)

The mutants scored 29 of 30 and 20 of 20 with the bench runs added since c555a07
(``reset_ring`` and the held refill in ``ring``). The views and their checksums are in
the release notes of the VDSP core.
