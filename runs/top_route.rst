Top clock tree and route
========================

The top was built with eight threads in build/aucilla_rib, on the views of the routed tile of run
tile-r3 (variant base). Flow figures are on the flow's own parasitics.

Clock tree
----------

The first tree on the tile's tree-stage views (run top-c2) balanced nothing: the top's registers
arrived at 434 to 516 ps and the tile clock pins at 218 ps, and the flow then tried to repair 5,690
hold endpoints, stopping at its buffer limit:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6088 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Most of those endpoints were on paths between clk and axi_clk and on the AXI ports. With both
corners in one session, axi_clk took the slow corner's latency at the fast corner too (521 ps
against 279 ps for clk), so those misses were not real. The flow's constraints now leave hold
between clk and axi_clk, and at the AXI ports, to sign-off's one-corner sessions (flow mode only).

Three changes balanced the tree: clock wires estimated on M5 as in the tile, clock gates hung two
delay stages earlier than the registers, and buffers added at the head of each column's delay
chain until the top's mean register arrival at SS reaches the tiles' (the clock pin's arrival plus
the insertion in the tile's Liberty view):

.. code-block:: text

   [INFO FLW-0741] Clock balance: 9 buffers a column, top registers at 522.1 ps, tile registers at 527.4 ps (SS).

.. list-table::
   :header-rows: 1

   * - Figure (SS, flow estimate)
     - top-c2
     - top-c4 (this state)
   * - top register arrival min / mean / max (ps)
     - 433.8 / 470.0 / 515.8
     - 497.5 / 525.0 / 552.9
   * - tile clock pins (ps)
     - 217 to 219
     - 186
   * - hold buffers after the tree
     - 6,088 (stopped)
     - 3,272
   * - setup / hold WNS (ps)
     - stopped
     - +18.3 / +7.7

Route
-----

Global route (run top-r1) had no overflow, with 10.1% of the resources used; setup was repaired to
+7.7 ps and 714 more hold buffers went in. The detailed router converged slowly, and we stopped it
after its eighth pass, about 75 minutes in, so no routed top database was written:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Violations
     - 8,663
     - 1,872
     - 1,480
     - 483
     - 349
     - 298
     - 253
     - 232
   * - Minutes
     - 17
     - 25
     - 10
     - 8
     - 4
     - 3.5
     - 3
     - 3.5

The report after the fifth pass (134 end-of-line keep-outs, 77
spacing, 58 shorts and 37 others) places them in columns at x = 88.30 um and 224.81 um, 0.17 um
inside the west edges of u_tile_6 and u_tile_4, at y = 101 to 144 um, where the ring pins of the
lower row sit. Those tiles are turned 180 degrees, and the tile's height is not a multiple of the M4
and M6 pitches, so their ring pins lie off the top's tracks, as the floorplan report already said
(off-track pin error 3.904 um summed over the y pins). An outline with width and height on common
multiples of the site, row and pin-layer pitches would put every turned pin on a track; it needs
the tile to be placed and routed again.

Flat timing before the top's extraction
---------------------------------------

scripts/flat_timing.py timed the top from its global-route database (wire estimates) with the eight
tiles from the tile's sign-off run (extracted), one corner a session (run flat-e1). These figures
are estimates:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func
     - SS
     - +5.2
     - -5.5
     - -7.8
   * - func
     - FF
     - +271.1
     - -17.7
     - -4,506
   * - shift, capture
     - SS
     - +1,585
     - -119.4
     - -4,213
   * - shift, capture
     - FF
     - +1,732
     - -84.0
     - -7,711

The func misses at FF run from clk registers to axi_clk registers (u_counters to u_axi_regs), which
the flow's hold repair no longer sees. The shift and capture misses are on the AXI inputs, which in
test modes are timed against clk with no minimum delay and are captured by the AXI registers behind
the divider's clock gate. Both need hold repair in the modes where they occur.

The clock report of the same session (``make clock-tree``) gives 58.4 ps of skew over 54,899 flops,
within the 100 ps, but 602.2 ps of insertion at the AXI registers, over the 595 ps cap. The tile's
flops arrive at 538 to 586 ps, the top's clk flops at 528 to 585 ps, and the element-port flops at a
mean of 548.6 ps. The AXI registers sit behind the divider's gate and its own tree. A shorter trunk
or one more stage of advance for that gate would bring them under the cap; neither is built yet.
