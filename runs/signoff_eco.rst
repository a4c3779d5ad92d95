Sign-off timing of the ECO's database
=====================================

The ECO stage at ed661e4 (trial E of `eco_closure <eco_closure.rst>`_) wrote
``build/flow/5_eco.odb``, and ``make gds`` went on to fill, ``6_final.odb`` and the GDS.
Its timing checks were run with their own output folder:

.. code-block:: text

   signoff run signoff/vdsp.toml -D layout=6_final --record \
     --only corners,parasitics,slack,clocks,electrical,goals --out build/signoff-eco

The full run (DRC alone took 81 minutes on the first pass) was not made on this
database, so drc, lvs, routing, antenna, power, ir, the logic checks and the bench
checks have no result on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - this database (ed661e4)
     - routed block before the ECO (9a377a7)
   * - setup, slow corner
     - -1.2235 ns, 152 of 18,889 endpoints, TNS -42.94 ns
     - -0.660 ns, 150 endpoints, TNS -35.5 ns
   * - hold, fast corner, both modes
     - -0.105 ns at 113 endpoints (D-cache data macro address pins from the store
       buffer); -0.033 ns at 6 endpoints at the typical corner
     - -0.071 ns at 49 endpoints
   * - slew
     - 11 pins over at the slow corner, worst 5.016 ns against 2.507 ns; two I-cache tag
       data inputs at up to 0.631 ns against 0.595 ns
     - 11 I-cache tag data inputs at up to 0.740 ns
   * - capacitance
     - 3 pins over, worst a flop output at 724.5 fF against 300 fF
     - none
   * - fanout
     - passes
     - ``clkbuf_0_cfg_clk`` at 32 against 8
   * - corners, parasitics
     - pass
     - pass
   * - clocks
     - pass: mean latency 2.58 ns at the slow corner, skew figure 0.546 ns, port skew 0.327 ns, clock slew 103.4 ps at the typical corner
     - pass but for a stale pending row: mean 2.52 ns, skew 0.570 ns, slew 149.2 ps
   * - goals
     - error: this run measured neither the bench figure nor the die area, which the checks left out give
     - pass

runs/signoff.csv holds the figures of this run (``--record`` with ``--only`` renews
only the figures of the checks that ran).

Worst paths
-----------

Setup, slow corner:

.. code-block:: text

   Startpoint: u_exec.g_ipipe[0].u_ipipe.e2_result[24]$_DFF_P_
   Endpoint: u_exec.g_ipipe[0].u_ipipe.e2_redirect_addr[27]$_DFF_P_
     6    0.366    1.167    0.843    5.427 ^ place39234/X (sg13g2_buf_2)
     3    0.601    0.854    0.859    6.286 ^ place39233/X (sg13g2_buf_4)
     2    0.015    0.348    1.157    7.443 v _154659_/Y (sg13g2_inv_1)
                                    -1.224   slack (VIOLATED)

Hold, fast corner:

.. code-block:: text

   u_lsu.sb_addr[7]$_DFFE_PP_/Q to u_lsu.u_dcache.g_data[1].u_data.u_macro/A_ADDR[7]
   -0.10519 ns (at least 0); 113 of 18845 endpoints miss, by 3.838 ns in all

The D-cache data macros are clocked 0.45 to 0.54 ns after the register mean (flow
report ``5_3_eco``), later than before the ECO, which is what their address pins lose.
