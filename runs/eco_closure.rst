ECO on the routed block of the closure pass
===========================================

The closure pass (`route_closure <route_closure.rst>`_) routed at -0.660 ns by sign-off's
timing (`signoff_route <signoff_route.rst>`_). This record covers the timing ECO that
takes that database (``build/flow/5_route.odb``) to the final one, the causes found on
the way, and the trials that did not land.

Flow timing against sign-off timing
-----------------------------------

On the same routed block and the same parasitics (sign-off's own SPEF files), the
flow's timer read -0.830 ns where sign-off read -0.660 ns. The difference is the
Liberty, not the extraction:

- the flow's stages read the kit's standard cell files (revision 0.1.4), sign-off reads
  the platform's copies (revision 0.1.3); with the platform's files the flow's timer
  reads -0.660 ns on the same path, sign-off's figure;
- the platform's copies of the SRAM files give each output pin's ``max_capacitance`` as
  the string ``"6.4e-14"`` in a library whose unit is 1 pF, so that every macro output
  reads as over its limit (472 pins); sign-off reads 64 fF, as the kit's own SRAM files
  do.

The ECO and the timing models of the hand-off therefore read the platform's standard
cell files and the kit's SRAM files. The stages before the ECO are unchanged (their
content hashes would rebuild the database), so their reports read about 0.17 ns worse
than sign-off on this block.

ECO trials
----------

Each trial ran the ECO stage (``flow/scripts/eco.tcl``) from the routed block, in rounds
of repair on extracted parasitics, reroute of the changed nets and extraction again.
Slack is the flow's, at the slow corner in functional mode, with sign-off's Liberty.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - skew lift
     - changed nets, round 1
     - round 1, extracted
   * - A
     - setup margin 0.05 ns
     - 25 groups, 25 buffers (reference: latest register)
     - 480
     - stopped before its extraction
   * - B
     - setup margin 0.15 ns
     - as A
     - 610
     - -1.682 ns, TNS -195.2 ns, 376 endpoints; hold +0.045 ns
   * - C
     - as B, skew lift against the latest sink, macros included, to 0.55 ns
     - 311 groups, 343 buffers
     - 954
     - -2.029 ns, TNS -62.9 ns, 134 endpoints; hold +0.023 ns

In both B and C the worst path ended at the clock gates of integer register 24, behind
a ``sg13g2_buf_1`` that the fanout repair had put ahead of six gate enables spread over
640 um. Routed, its net extracted at 0.54 to 0.58 pF, with 3.4 to 3.6 ns of slew. The
ECO now inserts no ``sg13g2_buf_1``. C's second worst path (-1.807 ns) is the I-cache
tag macro's write from the refill state through a ``sg13g2_nor2_2``.

The three trials were stopped together before their second rounds, by a mistake in
stopping trial A alone. Trial D was C with no new ``sg13g2_buf_1``:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - skew lift
     - changed nets, round 1
     - round 1, extracted
   * - D
     - as C, no new ``sg13g2_buf_1``
     - 311 groups, 343 buffers
     - 996
     - -3.226 ns, TNS -98.7 ns, 269 endpoints; hold -1.314 ns at 6 endpoints

D's fanout repair put a ``sg13g2_buf_2`` on the same register file enables, and its
rerouted net extracted at 1.053 pF with 2.75 ns of slew. Its hold miss came from the
clock: a leaf net of the integer register file's tree, rerouted because its gate had
moved, added 1.279 ns of wire delay ahead of ``u_exec.u_irf.g_reg[27]``. The incremental
reroute, which routes only the changed nets around the wires that stay, was the cause
in B, C and D alike. D was stopped before its second round. Trial E, which landed, does
one repair round as D does and then routes the whole block again, as the route stage
routes it.

A second round on C's first (a session of its own, not in the flow) repaired by
sizing alone: 75 cells up, 4 hold buffers, 210 changed nets. Its antenna repair needed
three reroutes, and it was stopped before its extraction to free the cores for E.

What limits setup
-----------------

Read on the routed block before the ECO, with sign-off's Liberty and parasitics:

- The integer pipes are smeared along the band. The middle 80% of I0's registers lie
  between x = 1,265 and 2,579 um, and of I1's between 1,256 and 2,553 um, over the
  integer register file (1,615 to 2,555 um) and towards decode (585 to 1,194 um). The
  worst path, I0's E2 result to I1's E2 result through the bypass, crosses three wires
  of 0.35 to 0.49 pF; a path from I0's E2 result into M0's partial products
  (``e2_partial[140]``) starts from a ``sg13g2_sdfrbpq_1`` with 0.905 ns from clock to
  output into 0.134 pF. Setup repair in the ECO stops on both at about -0.16 ns on the
  estimate of the changed nets.
- The I-cache tag macro's write data (``A_DIN``) comes from the refill state through
  fifteen cells, several of them buffer trees of the state decode, and arrives 0.37 to
  0.64 ns after the macro's setup time. The same macro's read side misses by 0.06 ns,
  so moving its clock does not help both sides.
- Swapping every ``sg13g2_sdfrbpq_1`` whose output has less than 0.15 ns of slack
  (100 flops) for ``sg13g2_sdfrbpq_2`` moves the worst slack from -0.660 to -0.639 ns
  and the total from -35.5 to -29.7 ns, on the same parasitics (a trial in a session of
  its own, not in the flow).

Trial E, in the flow
--------------------

E is the ECO stage as committed (flow of ed661e4): one repair round on the extracted
block, with the skew lift against the latest sink (311 groups, 343 buffers), the
cfg_clk root split into four buffers, electrical repair, setup repair at a margin of
0.15 ns, hold repair at 0.05 ns with ``scan_en`` free, no new ``sg13g2_buf_1``, and 996
changed nets; then every wire is taken out and the block is routed again, global route,
antenna repair on it, detailed route (about 55 minutes at 8 threads) and two rounds of
diodes after it.

Before the reroute, setup repair had reached -0.158 ns on the estimate of the changed
nets. After it, extracted (flow report ``5_3_eco``, with sign-off's Liberty):

.. code-block:: text

   5_3_eco slow setup WNS   -1.224 ns  TNS     -42.94 ns
   5_3_eco fast hold  WNS   -0.105 ns  TNS      -3.84 ns
   5_3_eco failing endpoints: 152 setup, 113 hold
   5_3_eco slew violations: 11
   5_3_eco capacitance violations: 3
   5_3_eco clk latency at 8453 registers: min 2.482 mean 2.711 max 3.055 ns, spread 0.573 ns
   5_3_eco cfg_clk latency at 169 registers: min 0.692 mean 0.700 max 0.710 ns, spread 0.019 ns

Sign-off's timing on the same block (`signoff_eco <signoff_eco.rst>`_) agrees: -1.2235 ns.
Routing the whole block again did not keep the wires of the nets that the repair had
left alone. The worst path is now I0's E2 result to its own branch redirect address,
through nets of 0.366 and 0.601 pF driven by a ``sg13g2_buf_2`` and a ``sg13g2_buf_4``,
where the routed block before the ECO had the I0 to I1 bypass at -0.660 ns. The detailed
router's result moves the long nets of the smeared integer pipes from run to run by
tenths of a picofarad, more than the ECO's repair gains. No ECO trial improved the
worst setup slack of the routed block (-0.660 ns); hold and the electrical limits move
with each reroute.

The D-cache macros' clocks came out 0.45 to 0.54 ns after the register mean, and the
registers' own spread is 0.573 ns.

What would close setup is in the placement, not in an ECO: the integer pipes' E2
registers and the logic between them within a few hundred micrometres, and the I-cache
tag write data from fewer levels. A placement region for the integer pipes and decode
failed detailed placement once (`place_integer_region <place_integer_region.rst>`_); no
other guide was tried.
