Top pin access on the tile abstract
===================================

The top's first global route (run top-g1, on the tile of run tile-r1) stopped in its pin access step:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tile_5/clk (rib_tile).
   [ERROR DRT-0073] No access point for u_tile_4/clk (rib_tile).
   Error: global_route.tcl, 121 DRT-0073

Both failing tiles are in the lower row, turned 180 degrees. The tile is 60.210 um wide, which is
not a multiple of the M5 pitch (48 nm), so in the turned copies the clock pin of minimum width
lies off the top's M5 tracks, and M5 allows wires in its own direction only on the grid. We made
the clock pin three pitches wide (0.12 um, a width that the M5 width table allows), so that it
always spans a track.

The next trial (run top-t2, on tile views of the tree stage, in a separate build folder) stopped in
the same place on four tiles, u_tile_0, u_tile_1, u_tile_4 and u_tile_5, in both rows. A series of
pin access runs on that database narrowed the cause:

.. list-table::
   :header-rows: 1

   * - Change to the database before pin_access
     - Tiles without access point
   * - none
     - 0, 1, 4, 5 (clk)
   * - supply wires within 2 um of u_tile_0's clock pin removed
     - 0, 1, 4, 5
   * - cells within 3 um of the four clock pins removed
     - 0, 1, 4, 5
   * - u_tile_0 and u_tile_2 swapped in place
     - 0, 1, 4, 5 (the fault stays with the instance)
   * - clock pins of the lower row disconnected
     - 0, 1 (clk), 4, 5 (elem_cmd_data[0])
   * - abstract with obstructions bloated by two spacings, not whole layers
     - none

The abstract had been written with ``-bloat_occupied_layers``, which obstructs M1 to M6 over the
whole tile, pins included. With the tile's own shapes bloated by two spacings
(``-bloat_factor 2``) instead, every pin of every instance has an access point, and the trial's
global route finished with no overflow (4.2% of the resources used over the die, 2.5% on M7).
flow/rib_tile/views.tcl now writes the abstract that way. We did not find why the fault followed
the instance and not its place. The obstructions now leave small gaps inside the tile, through
which the top's router may take a wire on M2 to M6. The routing check of the top covers shorts
and spacing against the tile's obstructions.
