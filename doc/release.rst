VDSP core release 1.0
=====================

Release 1.0 hands over the ``vdsp`` block, hardened flat in IHP SG13G2 and signed off at
133 MHz at the slow and fast corners in both modes (``func`` and ``shift``). It is tagged
``v1.0``. How the chip places, clocks, powers and tests the block is given in the VDSP
core integration notes. The ports and registers are in the VDSP core interface.

Build
-----

We built the block from a clean checkout of c555a07 into an empty build folder with
``make gds``, at the thread counts that the flow pins (8, and 14 for the ECO rounds). It
took 3 hours 8 minutes:

.. list-table::
   :header-rows: 1

   * - stages
     - time (min)
   * - synthesis, floorplan, placement
     - 6
   * - clock tree
     - 11
   * - global and detailed routing
     - 111
   * - ECO: extraction, round 1, round 2
     - 58
   * - fill, GDS
     - 2

``make release`` then ran at c6208d0 on that build. It writes the hand-off views
(``make handoff``), runs ``signoff run signoff/vdsp.toml --release -j 8`` and the
project's own checks, copies their tables into the hand-off folder, reads the views as
the chip would (integration check and parent trial), and writes the build digest. No
file that a flow stage reads differs between c555a07, c6208d0 and v1.0, so every stage
stamp of the build stood, and no stage ran again. The hand-off scripts, the testbench and
the committed views changed between c555a07 and c6208d0 (runs/release.rst), and between
c6208d0 and v1.0 only these notes, the README and the run records.

The block was closed with the flow of 3e25bd4, and the full sign-off run was made on
that build (runs/signoff_closure.rst). The build digest (``make digest``) of the release
build equals that build's for every stage database, the GDS and every hand-off view,
with one exception. The database saved after global routing (5_1_grt.odb) differs in 64
bytes of its size, while its log and the routed database after it are the same byte for
byte. The views of the earlier build were written again with the scripts of c6208d0 for
this comparison.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - run
     - build
     - verdict
     - time
   * - ``signoff run signoff/vdsp.toml --release -j 8``
     - release build, at c6208d0
     - **SIGNOFF PASS**: 31 passed; not applicable: frozen, levels, faults
     - 13 min
   * - ``signoff run signoff/vdsp.toml --record -j 8``
     - flow of 3e25bd4, at c555a07
     - **SIGNOFF PASS**: 30 passed; not applicable: frozen, levels, faults, record
     - 57 min

In release mode the DRC leaves out the kit's extra rules, because the block has over
10,000 cells. The full run applied them to the same GDS, with no marker. The release
run's ``record`` check found all 18 figures equal to runs/signoff.csv, and its
``rebuilt`` check found the committed LEF abstract and timing models equal to the ones
built. Its main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup, slow corner
     - +0.003967 ns (functional), +14.306 ns (shift)
   * - hold, fast / typical / slow corner
     - +0.0712 / +0.157 / +0.270 ns, alike in both modes
   * - clock skew; clock slew at the typical corner
     - 0.488 ns; 103.6 ps
   * - power at the typical corner, sustained workload
     - 160.5 mW
   * - static IR drop, fed at the block pins
     - 0.156% on VDD, 0.129% on VSS
   * - cells synthesized; placed; die
     - 153,492 (69,955 logic cells); 103,623; 3,620,530 um2
   * - coverage; mutants
     - 99.80% lines, 98.32% branches; 29 of 30, 20 of 20 in control logic
   * - sustained throughput
     - 4,000 MACs per 1,000 cycles

The own checks passed on the release build: stage balance 0.396 ns, fanout worst 32,
clone list worst stage slack +0.380 ns, core skew 0.484 ns, utilization 64.3%, scan
shift through 8 chains, and the four-state reset. The integration check passed 21 items
and the parent trial routed without overflow.

Views
-----

The hand-off folder (build/handoff) holds the views below. The SHA-256 of each is the
one that the release build wrote into build/handoff/SHA256SUMS. The GDS and SPEF carry
the date of their writing, so another build gives other sums for them even when it is
the same layout. ``make digest`` masks those dates.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - SHA-256
   * - vdsp.gds
     - layout, as signed off
     - ``4ba946c8136caf623c392fb26b30ec642c6db90cbc7277ee5d61108a6d368261``
   * - vdsp.lef
     - abstract: outline, pins, obstructions on Metal1 to Metal5, supply pins on TopMetal1, antenna data
     - ``0f1344d4cc0fbee49252ab6ace85eaf38fc52f0efaaae4b0591bc198913076df``
   * - vdsp.v
     - netlist without supply pins
     - ``068f9370df61091064c253d7e974d2146e4ee6b24cb4ee5caf222069bfd3dd90``
   * - vdsp_pg.v
     - netlist with supply pins
     - ``382a5afc516e3db3637cd241570868848c7e7120d7c24ab9bfdf743a4dd395c9``
   * - vdsp_slow.spef
     - parasitics, slow corner
     - ``5ca2183769698a1310dffe4558b3b5309662866cddc77f7ecdd530b567849ba1``
   * - vdsp_fast.spef
     - parasitics, fast corner
     - ``8e92e68d5045cfbeb07e021b854de0b3074e2f0d3e23a87fab12f86ab72d6c5a``
   * - vdsp_slow.lib
     - timing model, slow corner
     - ``1bbc5f9334620506b95f73954b39e773c51406dc6c3238be7d3b0788a854d6f1``
   * - vdsp_fast.lib
     - timing model, fast corner
     - ``69ffe7d3395a29682461f20487fdcf4d5ed257b9c8f4e22d691ee7a4d26a8092``
   * - vdsp_func.sdc
     - functional mode constraints, budgets as numbers
     - ``bfcd38839a40314cf8a5fdb2bff21de1ab6e0484921aa4f1f8af8b8bba8bbe75``
   * - vdsp_shift.sdc
     - shift mode constraints, budgets as numbers
     - ``0df764cdb70f652ff924d04a4e649870b8165a2ca4011ac5a0f64725dd81512d``
   * - vdsp_scan.rst
     - scan chains, their ports, lengths and clocks, and the shift protocol
     - ``a11f628cdbdd35405d06f9486ccb2bf43637a50381e0d1f877e85f80a7b0b2d1``

Each timing model is written in an OpenROAD session of its own, with only its corner
loaded, from the functional constraints without their driving cell. The LEF abstract and
the two timing models are also committed in views/, and every sign-off run compares
them with the ones it finds built. The folder also holds the stage balance, fanout and
clone list tables of the own checks (requirement3/), written on the same database.

Open items
----------

signoff/pending is empty, and the release run found no open item. These limits stand:

- The setup margin is 4 ps, on I0's ``late_a_high[3]`` to its branch redirect address.
- The DRC and LVS take the eight SRAM macros as black boxes, and density is left to the
  chip's fill. The equivalence and RTL checks compare with ``scan_en`` low only.
- The static IR drop is fed at the block's TopMetal1 pins. The chip's grid drop comes on
  top of it.
- Power comes from a simulation without cell delays, so glitch power is left out.
- One drawn mutant survives the testbench (I1's ``e3_media_wen`` without its reset). It
  shows only for a reset pulse shorter than one clock period with ``scan_mode`` high,
  which the interface rules out.
- The ECO's locked legalization moved some cells by up to 174 um, which was not traced.
  A second ECO round with 0.25 ns of setup margin did not converge in detailed routing,
  and a second round in the same OpenROAD session as the first stopped with a
  segmentation fault. Each round now runs in a session of its own.
- The front end goes on refilling the I-cache after a halt, up to the two lines after
  the halted bundle, so the IMISSES counter can rise while the core is halted.
