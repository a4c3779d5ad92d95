Stage balance, fanout and cloned registers on the routed database
=================================================================

``make own-checks`` on ``build/flow/6_final.odb``, the signed-off block that ``make gds``
builds with the flow of 3e25bd4 (`signoff_closure <signoff_closure.rst>`_). The scripts
extract the database with the kit's rules and time it with sign-off's standard cell
Liberty at the slow corner. ``make handoff-tables`` copies the logs below into
build/handoff/requirement3.

Stage balance
-------------

The worst path delay of each media pipe stage, from clock to data pin, against 15% of
the period (1.128 ns) for the spread:

.. code-block:: text

   E1   6.125 ns  slack  0.476 ns  u_exec.g_ipipe[0].u_ipipe.e2_result[13]$_DFF_P_/CLK -> u_exec.g_mpipe[0].u_mpipe.e2_partial[15]$_DFF_P_/D
   E2   6.147 ns  slack  0.555 ns  u_exec.g_mpipe[0].u_mpipe.e2_select[2]$_DFF_P_/CLK -> u_exec.g_mpipe[0].u_mpipe.acc[35]$_DFF_PN0_/D
   E3   5.751 ns  slack  1.010 ns  u_exec.g_mpipe[1].u_mpipe.e3_fine[12]$_DFF_P_/CLK -> u_exec.g_mpipe[1].u_mpipe.rf_data_low[31]$_DFF_P_/D
   PASS stage_balance  spread 0.396 ns of 1.128 allowed (E1 6.13, E2 6.15, E3 5.75 ns; 6_final.odb, extracted)

Fanout
------

Every flop of the execution pipes, counted through buffers:

.. code-block:: text

   PASS fanout  0 flops over 32 sinks, worst 32 (u_exec.g_ipipe[0].u_ipipe.late_a_high[0]$_DFF_P_; 1_synth.v)
   PASS fanout  0 flops over 32 sinks, worst 32 (u_exec.g_ipipe[0].u_ipipe.media_store_high$_SDFF_PP0_; 6_final.odb)

Cloned registers
----------------

One table of every clone set, with each copy's stage and worst setup slack
(build/own/cloned_registers.txt, 59 sets), and one of every copy with its place, its
loads and their centre (build/own/clone_copies.txt). The kinds that the specification
names:

.. code-block:: text

   PASS clone_list  151 registers in 59 sets, worst slack 0.380 ns (6_final.odb), list in build/own/cloned_registers.txt
   issue valid               8 flops in sets of copies,      2 single with loads within 150 um (widest 98 um), 0 single with loads wider
   miss stall                4 flops in sets of copies,      0 single with loads within 150 um (widest 0 um), 0 single with loads wider
   bypass selects          182 flops in sets of copies,      0 single with loads within 150 um (widest 0 um), 0 single with loads wider
   multiplier operands       0 flops in sets of copies,    128 single with loads within 150 um (widest 0 um), 0 single with loads wider

The multiplier operand flops each drive one gate, the late operand select, so none has a
copy. The worst stage of a copy has +0.380 ns of slack on this database (it missed by
0.168 ns on the routed block of the third pass before the ECO stage).

Other own checks on the same database
-------------------------------------

.. code-block:: text

   PASS core_skew  0.484 ns of 0.6 allowed over 8480 sinks (6_final.odb, extracted)
   PASS utilization  64.3% (103623 cells 1,561,041 um2 and macros 700,783 um2 in a core of 3,519,733 um2; 6_final.odb)
   PASS scan_shift  8 chains of 169 to 1210 flops, each pattern arrived after exactly its length (6_final.odb)
   PASS reset_4state  no control output unknown after reset, 12827 samples (RTL)
