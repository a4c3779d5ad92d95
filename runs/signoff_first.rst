First full sign-off
===================

``signoff run signoff/vdsp.toml`` ran every check on the routed database and GDS of
`route_frozen <route_frozen.rst>`_ (commit 5b5d196, 10 cores). It took 81 minutes,
most of them in the kit's DRC decks, and ended:

.. code-block:: text

   SIGNOFF FAIL vdsp (not signed off): 25 passed; failed: rtl, slack, clocks, electrical,
   record; not applicable: frozen, rebuilt, levels, faults

The failures in slack, clocks, electrical and rtl were not yet in signoff/pending when
the run started. Each now stands there with its figure. ``record`` failed because
runs/signoff.csv did not exist yet (see below). The own checks ran with ``make own-checks`` on the same database.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first miss
   * - lock
     - pass
     - the locked limits are the project's
   * - design, bench
     - pass
     - 14 of 14, 16 of 16, 4,000 MACs per 1,000 cycles
   * - coverage, mutants
     - pass
     - 3 of 3; 28 of 30 and 19 of 20 mutants caught
   * - gatesim
     - pass
     - 24 of 24 (synthesized and routed netlists, three random starts and all ones)
   * - size, structure
     - pass
     - 2 of 2, 7 of 7
   * - equiv
     - pass
     - 6 of 6, routed against synthesized netlist
   * - rtl
     - fail
     - 3 of 7, see below
   * - crossings
     - pass
     - 8 of 8
   * - placement, macros, grid
     - pass
     - 3 of 3, 11 of 11, 7 of 7
   * - routing, antenna
     - pass
     - 6 of 6 (no marker, open or short), 1 of 1
   * - power, ir
     - pass
     - 149 mW; drop 0.24% on VSS and 0.11% on VDD
   * - lvs
     - pass
     - 11 of 11
   * - drc
     - pass
     - 3 of 3, no violation; density not checked, the SRAM macros are black boxes
   * - goals
     - pass
     - 4,000 MACs per 1,000 cycles
   * - record
     - error
     - runs/signoff.csv had no row yet
   * - levels, faults
     - not applicable
     - no hardened block inside, no fault listed
   * - corners, parasitics
     - pass
     - 12 of 12, 3 of 3
   * - slack
     - fail
     - 33 of 42, setup -0.736 ns, hold -0.059 ns
   * - clocks
     - fail
     - 14 of 16, clock pin slew 172.94 ps at the typical corner
   * - electrical
     - fail
     - 13 of 19, slew and capacitance
   * - sdc, constrained, exceptions
     - pass
     - 21 of 21, 19 of 19, 3 of 3
   * - frozen, rebuilt
     - not applicable
     - nothing is frozen or rebuilt

Timing
------

The functional mode misses setup at the slow corner on 14 of 18,254 endpoints, by
-0.736 ns at worst and 2.05 ns in all. Sign-off reads 0.19 ns better than the flow's own
extraction (-0.927 ns) on the same path, a media E1 operand through one
``sg13g2_nand2_1`` on a long net. Hold misses by -0.059 ns at the fast corner on 4 scan
data pins of the integer register file, in both modes. These are the two items for the
next ECO round.

The first run also failed shift-mode hold and removal on 35 to 39 endpoints per corner,
all from ``cfg_rst_n`` or into the first stages of synchronizers. The tester holds the
resets during shift, and with scan enable high a first stage captures its scan input,
not its data pin. The shift constraints now say so, with false paths for hold only. Since
``constrained`` wants an asynchronous input bounded once its hold is cut, the resets
also get a maximum delay of one shift period from the launching edge, counted with
their 16 ns input delay. A first try at 16 ns forgot that input delay and failed setup
and recovery in shift mode by 10.4 ns. A second run of
``slack``, ``exceptions``, ``constrained`` and ``sdc`` with its own output folder left
only the misses above in shift mode.

RTL against the routed netlist
------------------------------

``equiv`` proves the routed netlist equal to the synthesized one, but ``rtl`` finds 91
registers, 274 macro inputs and ``m_axi_bready`` different from the RTL on random runs,
and reports 68 combinational loops that only the RTL has, through the media pipes' late
operand selects. The same check passed on the RTL of bbde567 (before the freeze), so
the cause lies in the changes of db2bcaf.

The check's own read of the RTL (read_slang, proc, flatten) gives one strongly connected
group of cells in decode, which ``scc`` in Yosys shows at lines 320 and 321 of
vdsp_decode.sv. The media E1 pick chain writes ``e1_pick[order(k)]`` and reads it back in
the same loop. Since db2bcaf the index is a function instead of an array parameter, and
the reader keeps it as a dynamic index, so the whole vector feeds itself. Synthesis
folds the index and has no loop, which is why ``equiv`` passes. With the pick held in a
local variable, the same read finds no loop. That change was tried on a copy only. It
needs a new pass through the flow, and it stands in signoff/pending until then.

Electrical
----------

Nine test-enable pins of register file clock gates on the ``scan_mode`` net have a slew
of up to 2.605 ns against Liberty's 2.507 ns, two I-cache tag outputs drive up to
71.86 fF against the macro's 64 fF, and two clock pins at the typical corner have a slew
of 172.94 ps against 150 ps.

Record
------

``signoff run --record`` with bench, size, placement, routing, power, slack, constrained,
exceptions and sdc on the same database, after the shift constraints were mended, wrote
runs/signoff.csv (16 figures, generated by that command). Its slack was open only on the
pending rows, with hold at -0.059 ns in both modes. Later runs are held within 2% of
those figures.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - stage balance
     - passes, spread 0.986 ns of 1.128 (E1 7.05, E2 6.32, E3 6.06 ns, extracted)
   * - fanout
     - passes, worst 32 sinks on the synthesized netlist and the routed block
   * - clone list
     - fails, 117 registers in 51 sets, worst slack -0.358 ns; no copy of the issue
       valids or the multiplier operands
   * - core skew
     - passes, 0.478 ns of 0.6 over 8,372 sinks (extracted)
   * - utilization
     - 61.4% of the core (99,357 cells, 1,458,901 um2, and the macros)
   * - scan shift
     - passes, 8 chains of 169 to 1,194 flops
   * - four-state reset
     - passes on the RTL, 12,827 samples

Not checked
-----------

Power (149 mW) and drop (0.24% on VSS, 0.11% on VDD) come from the workload of the bench at the
typical corner, fed over the block's supply pins on TopMetal1. The chip's bumps are not
known here, so the drop is an estimate for the block alone.
