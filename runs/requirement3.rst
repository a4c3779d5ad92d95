Stage balance, fanout and cloned registers on the routed database
=================================================================

``make own-checks`` on ``build/flow/6_final.odb``, the database of the ECO stage at
ed661e4 (`eco_closure <eco_closure.rst>`_), which is not signed off. The scripts extract
the database with the kit's rules and time it with the kit's standard cell Liberty at
the slow corner, which reads about 0.17 ns worse than sign-off on the worst paths
(`eco_closure <eco_closure.rst>`_, Flow timing against sign-off timing). ``make
handoff-tables`` copies the logs below into build/handoff/requirement3.

Stage balance
-------------

The worst path delay of each media pipe stage, from clock to data pin, against 15% of
the period (1.128 ns) for the spread:

.. code-block:: text

   E1   6.521 ns  slack  0.087 ns  u_exec.g_ipipe[1].u_ipipe.e2_result[26]$_DFF_P_/CLK -> u_exec.g_mpipe[1].u_mpipe.e2_partial[142]$_DFF_P_/D
   E2   6.345 ns  slack  0.136 ns  u_exec.g_mpipe[0].u_mpipe.e2_select[8]$_DFF_P_/CLK -> u_exec.g_mpipe[0].u_mpipe.acc[74]$_DFF_PN0_/D
   E3   5.989 ns  slack  0.709 ns  u_exec.g_mpipe[0].u_mpipe.e3_fine[3]$_DFF_P_/CLK -> u_exec.g_mpipe[0].u_mpipe.rf_data_low[8]$_DFF_P_/D
   PASS stage_balance  spread 0.532 ns of 1.128 allowed (E1 6.52, E2 6.34, E3 5.99 ns; 6_final.odb, extracted)

Fanout
------

Every flop of the execution pipes, counted through buffers:

.. code-block:: text

   PASS fanout  0 flops over 32 sinks, worst 32 (u_exec.g_ipipe[0].u_ipipe.late_a_high[0]$_DFF_P_; 1_synth.v)
   PASS fanout  0 flops over 32 sinks, worst 32 (u_exec.g_ipipe[0].u_ipipe.media_store_high$_SDFF_PP0_; 6_final.odb)

Cloned registers
----------------

One table of every clone set, with each copy's stage and worst setup slack
(build/own/cloned_registers.txt, 60 sets), and one of every copy with its place, its
loads and their centre (build/own/clone_copies.txt). The kinds that the specification
names:

.. code-block:: text

   PASS clone_list  153 registers in 60 sets, worst slack -0.705 ns (6_final.odb), list in build/own/cloned_registers.txt
   issue valid               9 flops in sets of copies,      2 single with loads within 150 um (widest 106 um), 0 single with loads wider
   miss stall                4 flops in sets of copies,      0 single with loads within 150 um (widest 0 um), 0 single with loads wider
   bypass selects          170 flops in sets of copies,      0 single with loads within 150 um (widest 0 um), 0 single with loads wider
   multiplier operands       0 flops in sets of copies,    128 single with loads within 150 um (widest 0 um), 0 single with loads wider

The multiplier operand flops each drive one gate, the late operand select, so none has a
copy. The worst copy's stage misses by 0.705 ns on this database, against 0.384 ns on
the routed block before the ECO; the stage's setup miss is the one in signoff/pending.

Other own checks on the same database
-------------------------------------

.. code-block:: text

   FAIL core_skew  0.747 ns of 0.6 allowed over 8469 sinks (6_final.odb, extracted)
   PASS utilization  63.5% (102273 cells 1,535,681 um2 and macros 700,783 um2 in a core of 3,519,733 um2; 6_final.odb)
   PASS scan_shift  8 chains of 169 to 1208 flops, each pattern arrived after exactly its length (6_final.odb)
   PASS reset_4state  no control output unknown after reset, 12827 samples (RTL)

Core skew runs from 2.383 ns at a decode register to 3.130 ns at a D-cache data macro's
clock; it stands in signoff/pending.
