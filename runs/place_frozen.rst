Placement of the frozen RTL
===========================

The RTL of db2bcaf answers the own checks that failed on bbde567. It was placed with
``make place`` on 8 threads, first on the old outline and then on the outline that the
new cell count gives (7f401fa).

Changes
-------

- Icarus forms. Bit reversals, the decoder's array parameter, conditional inputs of the
  generated pipes and two-variable selects on packed arrays are written in forms that
  Icarus 13 reads, with the same logic.
- Register copies. Every execution-pipe flop that drove more than 32 sinks is kept in
  copies by load group. The memory operation's pipe select (138 sinks) became one-hot
  pairs per 16 bits, the media operand selects one copy per lane, and the shift and
  extract controls one copy per byte or third of a lane.
- Integer E1. The zero operand of LUI and AUIPC and every immediate are applied in D, so
  an E1 operand passes only the bypass select. A PCMP result is registered in its pipe,
  and the predicate file takes it one cycle later with the pending result merged into
  every read, so the issue distance stays 1.
- Take. The aligner offers the take early and loads it late, so the fetch buffer forms
  both outcomes from registers.
- Media stages. E1 ends after three carry-save levels, E2 does the last level beside
  the accumulator read and the extract shifts by 8, 16 and 32, and E3 the shifts by 1,
  2 and 4 before rounding and saturation. Latencies and results are unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - bbde567
     - db2bcaf, old outline
     - 7f401fa, new outline
   * - placed WNS (ns)
     - -0.119
     - -0.004
     - +0.041
   * - failing endpoints
     - 4
     - 1
     - 0
   * - starting utilization
     - 52.6%
     - 53.1% (fails 52 +/- 1)
     - 52.0%
   * - fanout, worst flop (sinks)
     - 138, 55 flops over 32
     - 32
     - 32
   * - media stages E1 / E2 / E3 (ns)
     - 6.82 / 6.19 / 5.09
     - 6.81 / 6.91 / 6.45
     - 6.54 / 5.79 / 6.13
   * - stage spread (limit 1.128 ns)
     - 1.73
     - 0.46
     - 0.74
   * - four-state reset simulation, RTL
     - cannot read the RTL
     - passes (12,827 samples)
     - passes

Synthesis gives 152,280 cells with ABC's buffers and ties, and 78,036 without ABC's
buffers after the ties are spread (75,406 on bbde567). The new outline is 265 rows by
7,320 sites, a core of 3,513.60 x 1,001.70 um, in a die of 3,533.76 x 1,024.38 um.

The bench passed 16 of 16 runs at 4,000 MACs per 1,000 cycles, coverage passed, and
the mutants scored 27 of 30 and 19 of 20. One survivor held bit 4 of I1's registered
compare result at 1, which no case read back. Case ``integer_predicate`` now compares in
I1 and reads each predicate in the next bundle and from the file. With that mutation
planted by hand the bench fails run integer (a word of 0x0f for 0x09), and it passes on
the RTL. The other survivors are listed in the README.

Not checked
-----------

Placement at 3 threads was not repeatable (the same RTL gave -0.090 and -0.303 ns), so
every figure here is from 8 threads, which repeated exactly on bbde567. The new outline
was not compared with the old one at the clock tree or later.
