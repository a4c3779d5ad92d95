Floorplan check on a damaged database
=====================================

The floorplan and scan check runs in CI on every placed database. To see that it fails
when it should, we ran it on a copy of the placed database with four faults put in by a
short OpenROAD script:

- the south row's I-cache tag macro mirrored to MY, so that its pins face the core edge,
- ``stream_in_data[5]`` moved from the north gap to the west edge on Metal3,
- one inverter moved into the keep-out under the north row,
- the scan enable of one clk flop disconnected.

The check failed, with exit status 1, on each of them:

.. code-block:: text

   FAIL  u_fetch.u_icache.u_tag.u_macro is MY, wanted MX
   FAIL  u_fetch.u_icache.u_tag.u_macro on the south core edge
   FAIL  u_fetch.u_icache.g_data\[1\].u_data.u_macro keep-out is free of cells (1 inside: _125495_)
   FAIL  u_fetch.u_icache.u_tag.u_macro keep-out is free of cells (2328 inside: ...)
   FAIL  446 signal pins on their edges, gaps and layers (19 wrong: stream_in_data[5] on west,
         wanted north; cfg_rst_n outside the band between the macro rows; ...)
   FAIL  chain 3 scan enables come from scan_en (1 not: u_exec.g_ipipe\[0\].u_ipipe.ctrl\[105\]$_SDFF_PP0_)
   107 passed, 6 failed

The mirrored macro also lies off the core edge and overlaps placed cells, and it moves
the bottom of the band that the west pins are held to, so some failures repeat. With a
database missing, the check fails too rather than passing (``the check could not run:
RuntimeError('no database at ...')``). On the undamaged database all 113 items pass.

Supply pins
-----------

The check that every supply pin of every instance is on VDD or VSS was added after the placement of commit bbde567 and failed on that database: ``FAIL  every supply pin is on VDD or VSS (28054 not: place31717/VDD; place31717/VSS; place31716/VDD)``. Port buffering and repair add buffers after the power grid has connected the cells, so the placement stage now runs ``global_connect`` before it writes the database. The same database with ``global_connect`` applied passed all 114 items.
