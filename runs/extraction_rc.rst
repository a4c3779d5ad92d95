Wire estimate against extraction
================================

On the routed database of `route_metal3 <route_metal3.rst>`_, setup read -1.66 ns with
extracted parasitics, against -0.05 ns on the placement estimate after the tree. We
extract as sign-off does: the kit's OpenRCX rules, with the capacitance unit of the
SPEF set to 1.12 pF at the slow corner and 0.88 pF at the fast one, and each corner's
file read with ``read_spef -corner``.

Comparison
----------

Every 40th net of the routed block (2,398 signal nets and 78 clock nets) was read three
times: with the placement estimate, with the global route estimate and extracted. The
figures are wire capacitance at the slow corner, extracted over estimated.

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - over placement estimate
     - over global route estimate
   * - signal
     - 2,398
     - 1.30 (median 1.21)
     - 1.20
   * - signal, estimate under 5 fF
     - 1,472
     - 1.19
     -
   * - signal, estimate 20 to 100 fF
     - 345
     - 1.31
     -
   * - signal, estimate over 100 fF
     - 45
     - 1.42
     -
   * - clock
     - 78
     - 1.33
     - 1.12

The platform's figures come from a correlation on smaller designs. On this block the
long nets bend around the register files and the macros, and the 12% of sign-off's slow
corner comes on top. Without it the extracted capacitance is 1.16 times the estimate,
so at the fast corner (0.88) it is within 2% of the estimate.

The worst extracted path shows the effect. The write enable of the integer register
file runs from ``u_lsu.w_fault`` across the block to a gate clone of register 28, and
one buffer on it drives 0.51 pF extracted where the placement estimate gave 0.26 pF.
The path arrives at 11.42 ns instead of 9.93 ns, and its slack went from -0.04 to
-1.66 ns. The clock arrivals at both ends moved by less than 0.06 ns.

Fix
---

The clock tree stage now estimates wires at the slow corner with 1.3 times the
platform's capacitance per micrometre, on signal and clock nets. The fast corner keeps
the platform's figure, so that hold is not repaired against too much wire. Resistance
was not compared and stays as it was. Placement still uses the platform's figure.

Not checked
-----------

The comparison is one sample on one routed database, and the factor is not fitted by
layer. The global route estimate (1.2 times too low) is only reported, and nothing is
repaired on it.
