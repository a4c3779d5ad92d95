Flow runs
=========

Runs of the flow and the checks that decided something. Setup timing is at the slow
corner (1.08 V, 125 C) with the functional constraints, OCV derates and uncertainty,
scan flops and clock gates. It uses ideal clocks up to placement and the built tree
after it. Hold is the worse of the slow and fast corners once the tree is built.
Overflow comes from global routing and the DRC count from detailed routing. Area is the
standard cell area without the eight macros (700,783 um2).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - `place_platform_liberty <place_platform_liberty.rst>`_
     - global placement, stopped at RSZ-0169
     -
     -
     -
     -
     -
     -
   * - `early_scan_crossing <early_scan_crossing.rst>`_
     - early sign-off, constrained failed on scan chain 7
     - -4.14
     - -3310.1
     - -0.01
     -
     -
     - 1,250,782
   * - `place_first <place_first.rst>`_
     - detailed placement, early sign-off and floorplan check pass
     - -3.43
     - -1491.3
     - -0.13
     -
     -
     - 1,272,225
   * - `place_repair_timing <place_repair_timing.rst>`_
     - detailed placement with one setup repair pass
     - -3.13
     - -1530.4
     -
     -
     -
     - 1,267,616
   * - `place_outline <place_outline.rst>`_ (before)
     - detailed placement, floorplan check failed at 54.6%
     - -1.66
     - -381.5
     - -0.22
     -
     -
     - 1,261,901
   * - `place_outline <place_outline.rst>`__
     - detailed placement, early sign-off and floorplan check pass
     - -0.39
     - -30.6
     - -0.16
     -
     -
     - 1,300,771
   * - `check_floorplan_bad_input <check_floorplan_bad_input.rst>`_
     - floorplan check on a damaged copy, 6 failures
     -
     -
     -
     -
     -
     -
   * - `synth_media_regs <synth_media_regs.rst>`_
     - synthesis and floorplan, MEDIA_REGS 32 and 16
     -
     -
     -
     -
     -
     - 1,170,136 and 1,090,941 with scan flops
   * - `place_media16 <place_media16.rst>`_
     - detailed placement, final outline
     - -0.96
     - -72.1
     - -0.21
     -
     -
     - 1,227,491
   * - `place_memory_predicate <place_memory_predicate.rst>`_
     - detailed placement, memory predicate from D and split way select
     - -1.26
     - -100.0
     - -0.25
     -
     -
     - 1,235,096
   * - `place_integer_region <place_integer_region.rst>`_
     - detailed placement failed in a placement region
     -
     -
     -
     -
     -
     -
   * - `place_setup_repair <place_setup_repair.rst>`_
     - detailed placement with setup repair
     - -0.12
     - -0.44
     - -0.25
     -
     -
     - 1,236,180
   * - `cts_gate_clones <cts_gate_clones.rst>`_
     - clock tree, setup and hold repair
     - -0.054
     - -0.43
     - -0.179
     -
     -
     - 1,482,414
   * - `place_rtl_round3 <place_rtl_round3.rst>`_
     - detailed placement of held-back RTL changes
     - -1.00
     - -43.8
     - -0.33
     -
     -
     -
   * - `route_metal3 <route_metal3.rst>`_ (Metal3 at 0.5)
     - global route, stopped without converging
     -
     -
     -
     - 2,467
     -
     - 1,482,414
   * - `route_metal3 <route_metal3.rst>`__
     - detailed route, extracted timing
     - -1.660
     - -726.3
     - -0.251
     - 0
     - 0
     - 1,484,319
   * - `cts_register_tree <cts_register_tree.rst>`_
     - clock tree, setup and hold repair
     - -0.393
     - -47.68
     - +0.044
     -
     -
     - 1,421,503
   * - `route_first_pass <route_first_pass.rst>`_
     - detailed route, extracted timing; the ECO stage stopped three times
     - -1.022
     - -241.1
     - -0.356
     - 0
     - 0
     - 1,439,015
   * - `place_frozen <place_frozen.rst>`_
     - detailed placement of the frozen RTL on its outline
     - +0.041
     - 0
     - -0.21
     -
     -
     - 1,245,412
   * - `route_frozen <route_frozen.rst>`_
     - frozen RTL to GDS, routed and extracted after the ECO
     - -0.927
     - -7.0
     - -0.095
     - 0
     - 0
     - 1,458,901
   * - `signoff_first <signoff_first.rst>`_
     - full sign-off run on that GDS
     - -0.736
     - -2.05
     - -0.059
     -
     - 0
     - 1,458,901
   * - `route_closure <route_closure.rst>`_
     - new pass from synthesis, routed and extracted; the ECO's first round made it worse and was stopped
     - -0.830
     - -70.5
     - -0.111
     - 0
     - 0
     - 1,526,193
   * - `signoff_route <signoff_route.rst>`_
     - sign-off timing and logic checks on that routed block before the ECO
     - -0.660
     - -35.5
     - -0.071
     -
     -
     - 1,526,193
   * - `eco_closure <eco_closure.rst>`_
     - ECO trials A to E on that routed block; E (one repair round, the whole block routed again) is the flow's ECO stage; extracted, sign-off's Liberty
     - -1.224
     - -42.9
     - -0.105
     - 0
     - 0
     -
   * - `signoff_eco <signoff_eco.rst>`_
     - sign-off timing on the database of trial E (fill and GDS made, no full run)
     - -1.2235
     - -42.94
     - -0.105
     -
     -
     -
   * - `route_estimate <route_estimate.rst>`_
     - global route estimate against extraction on the closure pass; resistance-aware layer assignment on fresh global routes
     - -0.525
     - -63.3
     - -0.058
     -
     -
     -
   * - `route_resistance <route_resistance.rst>`_
     - third pass from synthesis, routed and extracted; sign-off timing on it
     - -0.704
     - -21.1
     - -0.158
     - 0
     - 0
     - 1,556,075
   * - `signoff_resistance <signoff_resistance.rst>`_
     - full sign-off run on the GDS of the third pass; DRC, LVS, power and drop pass
     - -0.704
     - -21.13
     - -0.158
     -
     - 0
     - 1,556,075
   * - `route_margin <route_margin.rst>`_
     - route stage with 0.5 ns of setup margin on the global routes, routed and extracted
     - -0.989
     - -22.30
     - -0.150
     - 0
     - 0
     - 1,558,379
   * - `eco_rounds <eco_rounds.rst>`_
     - first ECO round on the rebuilt third pass, routed and extracted by the flow
     - -0.145
     - -0.54
     - +0.034
     - 0
     - 0
     - 1,560,097
   * - `eco_rounds <eco_rounds.rst>`_ (d1f8181)
     - ECO round 1 in a session of its own, with shift-mode hold at the scan ports
     - -0.159
     - -0.67
     - +0.020
     - 0
     - 0
     - 1,560,179
   * - `eco_rounds <eco_rounds.rst>`_ (3e25bd4)
     - ECO round 2 at 0.1 ns of setup margin; the stage's result, routed and extracted by the flow
     - +0.004
     - 0.00
     - +0.071
     - 0
     - 0
     - 1,561,041
   * - `signoff_closure <signoff_closure.rst>`_
     - full sign-off run on the GDS of the ECO's two rounds (3e25bd4), with --record
     - +0.004
     - 0.00
     - +0.071
     -
     - 0
     - 1,561,041
   * - `release <release.rst>`_
     - clean rebuild to GDS, hand-off views and the --release run (c6208d0)
     - +0.004
     - 0.00
     - +0.071
     -
     - 0
     - 1,561,041
   * - `cts_power <cts_power.rst>`_
     - tree stage trials for clock power, two trees routed (b777132, 0ceb0ba)
     - -0.332
     - -3.95
     - -0.026
     - 0
     - 0
     -
   * - `signoff_power <signoff_power.rst>`_
     - release 1.1: ECO, GDS, full sign-off and --release run (0ceb0ba flow)
     - +0.060
     - 0.00
     - +0.078
     - 0
     - 0
     - 1,461,457
   * - `eco_halt <eco_halt.rst>`_
     - release 1.2 ECO on the release 1.1 block: cone copy, repair, detailed routing not converged (six iterations)
     - +0.032 (estimate)
     -
     - +0.081 (estimate)
     -
     - 6,797
     -
   * - `eco_halt <eco_halt.rst>`_ (run 6)
     - release 1.2 ECO: timing-driven global route, routed clean; sign-off failed on setup of the new read address logic
     - -0.372
     - -3.73
     -
     - 0
     - 0
     -
   * - `eco_halt <eco_halt.rst>`_ (run 5)
     - release 1.2 ECO: every net routed again, sign-off failed on setup and one port buffer
     - -0.369
     - -6.66
     - +0.042
     - 0
     - 0
     - 1,465,710
   * - `layout_12 <layout_12.rst>`_ (first fetch estimate)
     - release 1.2 RTL from synthesis to placement: the estimate walked the buffer from the align offer; stopped at placement
     - -2.637
     - -840.33
     -
     -
     -
     -
   * - `layout_12 <layout_12.rst>`_
     - release 1.2 RTL from synthesis to the ECO stage's first round, extracted; round 2 still routing when recorded
     - -0.077
     - -0.36
     - +0.053
     - 0
     - 0
     - 1,472,718
   * - `layout_12 <layout_12.rst>`_ (round 2)
     - the same run through the ECO stage's second round, extracted
     - -0.135
     - -0.77
     - +0.053
     - 0
     - 0
     - 1,472,933
   * - `layout_12 <layout_12.rst>`_ (sizing stage)
     - the same run through the sizing stage (one cell upsized in place, three nets rerouted), fill and GDS; full sign-off run SIGNOFF PASS (flow of 2e768f8)
     - +0.070
     - 0.00
     - +0.053
     - 0
     - 0
     - 1,472,937
   * - `synth_order <synth_order.rst>`_
     - placement of release 1.2's RTL with the netlist order fixed (three runs, byte-identical databases, c996659)
     - -0.051
     - -0.10
     -
     -
     -
     - 1,300,947
   * - `eco_window <eco_window.rst>`_
     - the build of c996659, ECO round 1 in detailed routing (repaired to +0.100 ns on the placement estimate); one short left after 44 iterations, stopped with the session
     -
     -
     -
     -
     - 1
     -
   * - `eco_window <eco_window.rst>`_ (trial)
     - trial floorplan with a 45% blockage above the I-cache tag macro, placement (not taken into the flow)
     - -0.683
     - -4.80
     -
     -
     -
     -

The sustained throughput of a filter kernel on the RTL is recorded in
`throughput <throughput.rst>`_.

The RTL changed between these runs, so their figures are not a series. The record of
each run names what it was run on.
