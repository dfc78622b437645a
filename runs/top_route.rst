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

Tracks for the turned tiles (runs top-r2 and top-r3)
----------------------------------------------------

The tile's ring pins lie on its M4 and M6 tracks and its edge pins on its M3 and M5 tracks. Turning
the tile by 180 degrees maps a track at offset o to -o, so the turned pins meet the top's tracks
only where, for each pair of pin layers on one axis, 2 x o1 and 2 x o2 agree modulo the greatest
common divisor of the two pitches. The kit's offsets break that on both axes (M4 at 0.012 and M6 at
0.016 give 24 against 32 nm modulo 16 nm; M3 at 0.009 and M5 at 0.012 give 18 against 24 nm modulo
12 nm), whatever the tile's width and height, so no origin put all the turned pins on tracks.
flow/common/tracks.tcl reads the platform's track script and moves M5 to 0.009 and M6 to 0.012 at
both levels, and flow/aucilla_rib/tiles.tcl now searches each tile's origin on the manufacturing
grid within one period of the pin layers. The floorplan of run top-r3 reads:

.. code-block:: text

   Tile u_tile_0 stop 0 R0 at (19.872, 172.800), off-track pin error 0.000 um in x, 0.000 um in y
   Tile u_tile_4 stop 4 R180 at (224.640, 8.136), off-track pin error 0.000 um in x, 0.000 um in y

and likewise for the other six (before: 1.368 um in x and 3.904 um in y summed off track on each
lower tile).

Run top-r3 (eight threads, on the views of tile-r5) balanced the tree as before (top registers
511.5 / 538.9 / 570.1 ps at SS against the tiles' 540.9 ps, 3,156 hold buffers after the tree,
setup +0.1 ps and hold +7.0 ps on the flow's estimate), hung the divider's gate at the first delay
stage, and routed globally without overflow (10.1% of the resources; 807 more hold buffers). The
detailed router did no better than on top-r1:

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
   * - Violations, top-r3
     - 8,203
     - 1,684
     - 1,378
     - 582
     - 555
     - 544
     - 536
     - 530
   * - Violations, top-r1
     - 8,663
     - 1,872
     - 1,480
     - 483
     - 349
     - 298
     - 253
     - 232

It was stopped after the eighth pass, about 85 minutes in. The report after the fifth pass no longer
shows the ring pins; of its 544 violations, 488 are end-of-line keep-outs on M5, all in the spine
between the rows (y = 150 to 175 um), against the tiles' inner edges, 402 of them at the lower row:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: inst:u_tile_7 net:spine_cmd_data\[455\]
           bbox = (73.0050, 152.5560) - (73.0050, 152.5880) on Layer M5

The top's wire runs to the far end of the tile's 0.3 um M5 pin (spine_cmd_data[7] at x = 7.053 to
7.077 um in the tile), and the abstract has an obstruction of the same width just beyond it, which
is the pin's own wire inside the tile (RECT 7.053 0.268 7.077 0.371 on M5). The router takes it for
another net's metal inside the end-of-line keep-out.

Run top-r4 routed the same global route with the router stopped after six passes (``make
top-capped``, six threads); it gave the same counts as top-r3, pass for pass (8,203, 1,684, 1,378,
582, 555), and was stopped in its last pass once run top-r5 had shown the cause.

The abstract's pin wires (run top-r5)
-------------------------------------

flow/rib_tile/abstract_pins.py rewrites the abstract so that each obstruction of a pin's width that
overlaps or abuts the pin on its layer is part of the pin: that metal can only be the pin's own, or
the tile would short. On the views of tile-r5 it moved 223 rectangles into 222 pins (two of them
slivers of a VSS strap). Run top-r5 (eight threads, a build folder of its own, the same tile views
otherwise) took the top from synthesis again on that abstract. The tree and global route came out
as on top-r3 (top registers 512.3 / 543.2 / 576.1 ps against the tiles' 540.6 ps, setup +7.6 ps and
hold +5.9 ps after the tree, no overflow, 10.1% used, 1,080 hold buffers at global route), and the
detailed router converged:

.. code-block:: text

   Violations after each pass: 7375 847 524 66 61 60 60 42 42 42 42 42 42 35 52 48 48 9 9 1 1 1 ...

The last violation, from the twentieth pass on, is a short at the top's own west edge, between the
AXI input pin s_axi_awaddr[7] on M6 and a VSS strap of the top's grid:

.. code-block:: text

   violation type: Short
           srcs: net:VSS net:s_axi_awaddr[7]
           bbox = (0.1560, 162.4280) - (0.1760, 162.4600) on Layer M6

The top's pin placement (flow/aucilla_rib/pins.tcl) does not keep its M6 pins clear of the M6
straps, as the tile's does; that needs the top's floorplan again. The tile's views step now writes
rib_tile.lef through abstract_pins.py, so the flow builds the top of run top-r5.

Flat timing on top-r3's global route (run flat-e2, an estimate)
----------------------------------------------------------------

scripts/flat_timing.py on the top's global-route database (placement wire estimates) with the eight
tiles from sign-off run tile-s3 (extracted), one corner a session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func
     - SS
     - -4.6 (inside each tile, as tile-s3)
     - -42.1
     - -778
   * - func
     - FF
     - +257.5
     - -41.1
     - -1,514
   * - shift, capture
     - SS
     - +1,557
     - -42.1
     - -778
   * - shift, capture
     - FF
     - +1,712
     - -41.1
     - -1,514

The AXI inputs in test modes, now timed against the forwarded clock as in func, and the clk to
axi_clk paths no longer miss. The divider's gate, three stages earlier, moved the AXI registers to
509 ps (early arrival at SS) against 551 ps for u_counters, and every hold miss is now a scan link
from an axi_clk register into a clk register (u_axi_regs to u_counters), which the flow's view does
not time (its hold exception between the two clocks). One stage of advance, or hold repair of those
links in a one-corner session, is the next step. The clock report of the same session
(``make clock-tree``) gives:

.. code-block:: text

   insertion 603.6 ps at u_counters.ready_count_q[1]$_SDFFE_PN0N_/CLK (at most 595)
   skew of clk 61.0 ps over 54899 flops in the top and 8 copies (at most 100)
   element-port flops: 3872, mean 571.7 ps, from 562.5 to 582.3

The tile's registers arrive at 594 to 597 ps at most and the top's at 603.6 ps: the tile's tree of
tile-r5 is 13 ps longer than tile-r3's (clock latency 356.4 ps in tile-s3 against 344 ps), and the
top's registers are balanced to it. A trunk with one buffer less (a 75 um step) would take about
20 ps off every flop (estimate).

Sign-off of the routed top (run top-s1) and flat timing (run flat-t1)
----------------------------------------------------------------------

The routed top of run top-r5 took its GDS with the tile's merged in (``make top-final``; the flow's
own drop analysis of VSS stopped the final report with PSM-0069, for the reason below, and now
analyses VDD only). ``signoff run signoff/aucilla_rib.toml -D variant=base --record`` (ten cores)
then ran. When this state was landed, about 85 minutes in, its routing check was still reading
the layout window by window and drc, mutants and levels had not reported, so the run has no verdict
and wrote no record. Its failing checks so far, in the command's words:

.. code-block:: text

   FAIL  grid   fail connected/VSS: 285 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_1188/VSS, FILLER_0_2/VSS, ...
   FAIL  slack  fail hold/func/SS: -0.021386 ns (at least 0), u_axi_regs.inject_double$_SDFFE_PN0P_/QN to u_counters.u_strobe_sync.seen_q[2]$_SDFF_PN0_/SI; 20 of 15152 endpoints miss, by 0.2567 ns in all
                fail hold/func/FF: -0.025448 ns (at least 0), ...; 33 of 15152 endpoints miss, by 0.5077 ns in all
   ERROR ir     error drop/VSS: VSS is not in one piece; see the check grid
   FAIL  lvs    fail shorts: 8 shorts: net2364 to net598, net2392 to net626, net2534 to net768, net2676 to net910, net1053 to net2818 and 3 more
                fail opens: 1 of 32010 nets open: net768 (u_tile_1/elem_tx_data[117] on M3 at 141.993 317.370 um does not reach input769/Y)

- Grid: the VSS rail of the bottom row lies on the die's edge, where the grid puts no via; that row
  holds only fillers, taps and the two edge cells. The top's core needs a row of clearance.
- Hold: the scan links from the AXI registers into the counters, as flat-e2 foretold (-42 ps there
  on wire estimates). The flow's view leaves hold between clk and axi_clk to sign-off, so these
  links got no hold buffer; a hold repair in one-corner sessions of the sign-off modes, or one
  stage less of advance for the divider's gate, is the fix.
- LVS: the shorts join element pins of one tile (elem_rx_data[106] to elem_tx_data[117] of the same
  tile, for example). abstract_pins.py takes an obstruction of a pin's width that overlaps the pin
  as the pin's own wire, but the abstract's shapes are bloated along their length too, so an
  obstruction on the same track can hold a neighbouring net's wire end; the top then routed into
  it. The pin wires must come from the tile's own database (the pin net's unbloated shapes).

Every other check that reported passed: lock, size, structure, design, equiv, placement, crossings, parasitics,
electrical, corners, bench, macros, coverage, rtl, gatesim, power, exceptions, clocks, constrained
and sdc.

``make checks`` on the two sign-off runs (run flat-t1, three sessions at a time):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func
     - SS
     - -4.6 (inside each tile)
     - -54.2
     - -21.4
     - -256.7
   * - func
     - FF
     - +234.9
     - 0
     - -25.4
     - -508.3
   * - shift, capture
     - SS
     - +1,538
     - 0
     - -21.4
     - -256.7
   * - shift, capture
     - FF
     - +1,699
     - 0
     - -25.4
     - -508.3

.. code-block:: text

   insertion 580.1 ps at u_concentrator.command_data_q[60]$_DFF_P_/CLK (at most 595)
   skew of clk 65.1 ps over 54899 flops in the top and 8 copies (at most 100), earliest u_concentrator.g_queue[5].u_queue.g_entry[3].data_q[11]$_DFF_P_/CLK
   element-port flops: 3872, mean 543.7 ps, from 533.5 to 555.6
   CLOCK TREE PASS
   VT SHARE PASS: SLVT 3.34 % (at most 32 %)

The tile copies' flops arrive at 527.2 to 570.5 ps and the top's at 515.0 to 580.1 ps (midway
between early and late at SS). ``make scan-shift`` passed on the routed tile (four chains) and on
the routed top through the eight tiles (34 chains, 2,086 shift cycles, 942 s).

The fixes of runs top-r6 and top-r7
-----------------------------------

Four causes from sign-off run top-s1, each fixed in the flow; the top was then built again from
synthesis (``make top-final``).

- LVS (8 shorts, 1 open). flow/rib_tile/pin_wires.py now reads the routed tile database and writes
  each pin net's own wire on the pin's layer, as drawn, and every other net's metal within 10 um of
  the tile's edge. abstract_pins.py moves into a pin only the stretches of a merged obstruction
  that lie on that own wire. The shorts came from two such obstructions that also held the wire
  end of the neighbouring pin's net on the same track (elem_rx_data[106] below elem_tx_data[117] on
  M3 at x = 53.856 um in the tile), once in each of four tile copies; the open from a top wire that
  ended on the bloat beyond elem_tx_data[117]'s own wire.

  Run top-r6 (twelve threads) kept the whole rest of each such obstruction as obstruction. Its
  router stood at 8,947 and then 2,960 violations after two passes, 2,050 of them end-of-line
  keep-outs on M5 (top-r5 had 847 after two): the bloat beyond a pin wire's end put back the
  keep-out that top-r3 had met. It was stopped there. Run top-r7 keeps, of that rest, only the
  metal that the tile database has in it (2 rectangles, the neighbour wire ends) and drops the
  bloat: 221 stretches of own wire in 221 pins.
- Grid (VSS of the bottom row cut off). flow/aucilla_rib/outline.tcl leaves one row free at the
  die's bottom and top edges, so no row's rail lies on the edge.
- Routing (a short between s_axi_awaddr[7] and a VSS strap on M6). flow/aucilla_rib/pins.tcl
  leaves out of the west edge the three stretches under the M6 straps (strap width plus 0.25 um on
  each side); a check on the floorplan database found no pin over a strap of its layer.
- Hold (-25.4 ps at FF on the scan links from the AXI registers into the counters). The divider's
  gate hangs two stages ahead instead of three, and flow/aucilla_rib/hold_fix.tcl repairs hold on
  the clock-tree database in a session with the fast corner alone and the func mode, where hold
  between clk and axi_clk is timed (the flow's two-corner session cannot time it). On the tree of
  top-r6 and top-r7 (identical: 511.0 / 539.4 / 570.5 ps at SS):

  .. code-block:: text

     Hold repair in mode func at corner fast
     worst slack min -32.13
     [INFO RSZ-0032] Inserted 158 hold buffers.
     worst slack min 2.00

  With the stock libraries this session put the forwarded clock about 80 ps later than sign-off
  does, and in shift mode it lost axi_clk's latency ahead of the gate, so the output ports are left
  out of it and the mode is func (scan links are timed in func too).

Run top-r7 (fourteen threads, from synthesis on the new abstract) placed, built the same tree and
took the same 158 hold buffers as top-r6; global route had no overflow (10.1% used) and took 681 hold
buffers of the flow's own. The detailed router converged in five passes (54 minutes):

.. code-block:: text

   Violations after each pass: 7175 779 427 14 0

Sign-off of run top-r7 (run top-s2)
-----------------------------------

``signoff run signoff/aucilla_rib.toml -D variant=base --record -j 14``. Grid, IR and LVS now pass
(VSS in one piece; 0 shorts, 0 opens), and so do placement, size, structure, design, equiv,
parasitics, corners, crossings, macros, bench, gatesim, rtl, coverage, power, exceptions, clocks,
constrained and mutants. The rest, in the command's words:

.. code-block:: text

   FAIL  electrical  fail slew/func/SS: 37 pins over; worst _20317_/A 0.351 ns (at most 0.32), _20321_/A1 0.3509 ns (at most 0.32)
                     fail slew/func/FF: 40 pins over; worst _20317_/A 0.3716 ns (at most 0.32), ...
   OPEN  slack       fail hold/func/FF: -0.004029 ns (at least 0), u_axi_regs.inject_bit_a[6]$_SDFFE_PN0P_/QN to u_counters.occupancy_sum[8]$_SDFF_PN0_/SI; 5 of 15152 endpoints miss, by 0.01476 ns in all
   FAIL  sdc         fail input_delay/func: s_axi_araddr[10], s_axi_araddr[11], s_axi_araddr[2] and 43 more: [0, 0.9358] ns against the pin edge at SS (min at most 0, max at least 0.94)
                     fail output_delay/func: s_axi_arready, s_axi_awready, s_axi_bvalid and 34 more: [0.004151, 0.94] ns against the pin edge at SS (min at most 0, max at least 0.94)
   FAIL  drc         fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (0.00, 162.83) in aucilla_rib, (0.30, 162.83) in aucilla_rib
                     fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (113.19, 152.48) in aucilla_rib, (72.73, 152.48) in aucilla_rib

- Slew: all on one net, net5004, a BUFx10 inserted at placement that drives 96 loads; the flow's
  repair left it as it was, and sign-off's extraction puts it 10% over the limit. The tile's global
  route keeps a 25% slew margin; the top's keeps none.
- Hold: 5 scan links from the AXI registers into the counters at FF only (SS and TT pass), 4.0 ps
  short. The hold repair aimed at +2.0 ps on placement estimates; routing took 6 ps of it.
- SDC: the forwarded clock axi_clk_out reaches its port at 599.2 ps at SS (940 + 595 - 599.2 =
  935.8 ps), later than the 595 ps at which the AXI master clocks, so the AXI port delays are 4.2 ps
  easier than the specification's. With the divider's gate one stage later (two stages of advance
  instead of three) the forwarded edge moved later with it; its chain (six stages, as many as the
  delay stages) needs one stage less.
- DRC M6.W.3: the clk pin is 0.064 um tall on M6, twice the minimum width.
- DRC V4.S.1-2-3: the top's via VIA45 of spine_refl_data[34] (and of one other net) lands on the
  part of a tile pin that is now the pin's own wire, closer than 33 nm to the tile's own V4 at that
  wire's end; the abstract has no cut layers, so the router cannot see that via.

When this state was landed, top-s2 had not ended: its routing check had read the layout strip by
strip once (15 markers, in the middle strip and at the bottom edge, none in the west strip) and was
reading it a second time, and levels had not reported, so the run has no verdict and wrote no
record.

``make flat-timing clock-tree vt-share`` on sign-off runs tile-s3 and top-s2 (run flat-t2, two
sessions at a time):

.. code-block:: text

   mode     corner  setup WNS   setup TNS   hold WNS    hold TNS   flops unannotated
   func     SS           -4.6       -54.2       16.4         0.0   55012           0
   func     FF          239.1         0.0       -4.0      -137.3   55012           0
   shift    SS         1580.8         0.0       16.4         0.0   55012           0
   shift    FF         1738.5         0.0       -4.0      -137.3   55012           0
   capture  SS         1580.8         0.0       16.4         0.0   55012           0
   capture  FF         1738.5         0.0       -4.0      -137.3   55012           0
   FLAT TIMING FAIL

   insertion 589.1 ps at u_arbiter.u_grant_loop.slot_mask_q[15]$_SDFFE_PN0P_/CLK (at most 595)
   skew of clk 72.8 ps over 54899 flops in the top and 8 copies (at most 100)
   element-port flops: 3872, mean 551.8 ps, from 539.8 to 566.2
   CLOCK TREE PASS
   VT SHARE PASS: SLVT 3.35 % (at most 32 %)

``make scan-shift`` passed on the routed top of run top-r7 through all 34 chains (55,012 scan flops
traced). The ten worst hold paths of flat timing at FF (func_FF/hold_paths.rpt) end on scan links
from the AXI registers, as in top-s2, and on AXI and element output ports; why the flat run finds
port paths that top-s2 passes was not looked into.

Run top-r8
----------

The fixes for top-s2's misses (see the README) went into run top-r8 (eight threads, beside top-s2,
from synthesis, since the abstract changed): the same tree (511.0 / 539.3 / 570.5 ps at SS); the
hold repair at an 8 ps margin took the one-corner estimate from -31.75 ps to +5.86 ps with 1,273
buffers (it did not reach the margin on every endpoint); global route no overflow, 611 hold
buffers of the flow's own; detailed route 7,153 / 835 / 523 / 4 / 0 violations. Its sign-off run
had not ended when this state was landed.

Sign-off of run top-r8 (run top-s3)
-----------------------------------

``signoff run signoff/aucilla_rib.toml -D variant=base --record -j 12`` (about 3 hours 20 minutes,
the routing check alone 3 hours 8 minutes at four threads). The fixes of top-r8 held: electrical,
slack, sdc and drc, which failed in top-s2, pass, and the run failed them only on the pending rows
that named their top-s2 misses (a first start of the run, stopped after 45 minutes, showed it, and
the run was started again without those rows). Setup at SS +7.6 ps, hold +25.5 / +15.4 / +6.2 ps
at SS, TT and FF in every mode; DRC 0 on 205 of 1,023 windows; LVS 7 of 7; IR VDD 1.19%, VSS 1.29%
at the workload's power; 125.5 mW for the block. The end of the run:

.. code-block:: text

   FAIL  routing      6 of 7 items passed, 11292 s
           fail pending/*: nothing fails under the pending row aucilla_rib:routing: remove the row
   OPEN  levels       0 of 1 items passed, 0 s
           fail rib_tile: build/signoff/rib_tile/report.json says OPEN [open: the tile's own sign-off run (tile-s3) is OPEN on slack, so the top's levels check cannot pass]
   SIGNOFF FAIL aucilla_rib (not signed off): 27 passed; failed: routing; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The routing row had been kept because top-s2's strips had shown markers. The check read the layout
in three strips with one tiling (0, 2 and 9 markers: corner spacing between ring nets in the
middle channel, M3 end-of-line keep-outs and one spacing on net1082 at the bottom edge, as in
top-s2) and again with a second tiling (0, 3 and 0 markers, at other places); no marker was found
in both, and all its items passed. The router's own checker, run on the flow's database in 4 um
boxes around three of the places, and on the sign-off's exported database before and after reading
its nets.def back, found no marker there (a diagnostic run, not part of the flow). The row is now
removed. Levels waits for the top to hold the tile that passed (tile-s4).

Flat timing on the two sign-off runs (run flat-t3)
--------------------------------------------------

``make flat-timing clock-tree vt-share CHECK_TILE_RUN=build/signoff/rib_tile-vt
CHECK_TOP_RUN=build/signoff/aucilla_rib`` (tile-s4, whose wires and pins are those of the tile in
top-r8, and top-s3):

.. code-block:: text

   mode     corner  setup WNS   setup TNS   hold WNS    hold TNS   flops unannotated
   func     SS           -5.9      -254.1       18.8         0.0   55012           0
   func     FF          224.3         0.0        2.6         0.0   55012           0
   shift    SS         1548.6         0.0       18.8         0.0   55012           0
   capture  SS         1548.6         0.0       18.8         0.0   55012           0
   insertion 572.4 ps at u_arbiter.u_grant_loop.slot_mask_q[22]$_SDFFE_PN0P_/CLK (at most 595)
   skew of clk 62.6 ps over 54899 flops in the top and 8 copies (at most 100)
   element-port flops: 3872, mean 541.4 ps, from 531.8 to 552.3
   VT SHARE PASS: SLVT 3.44 % (at most 32 %)

The tiles' own misses are gone; the worst paths are now element inputs: elem_rx_ready[7] through a
hold buffer (hold9118, 22.5 ps) and the input buffer at the top, then the tile's 128-bit enable
fan-out into u_rx_port.elem_rx_data[110], captured at 503.2 ps. The top's sign-off read +29.0 ps
at u_tile_7/elem_rx_ready through the tile's Liberty. The 35 ps between the two is the tile's OCV:
write_timing_model writes the same Liberty with and without the SDC's derates (compared byte for
byte on the swapped tile), so the top never saw the 5% on the tile's data path and capturing clock
path. The tile's views now add each input's loss to its setup and hold arcs (flow/common/
ocv_deltas.tcl times each port from the ideal clock edge with and without the derates;
flow/common/ocv_views.py shifts the arcs). On top-r8's netlist and top-s3's SPEF, the corrected SS
view reads -7.2 ps at u_tile_7/elem_rx_ready (uncorrected +28.2 ps), 1.3 ps more pessimistic than
flat. The largest input losses are 35.4 ps at SS, 27.0 ps at TT and 22.5 ps at FF; the outputs'
losses (up to about 32 ps at SS) stay listed only. ``make ir-instances`` on tile-s4 and top-s3:
every tile copy VDD 0.498%, VSS 0.483% at 1.25 times the power, the top VDD 1.490%, VSS 1.610%;
2.108% together against 3% (IR PASS).

Run top-r9 and flat timing on it (run flat-t4)
-----------------------------------------------

The top from synthesis on the swapped tile (variant vt) and its OCV-corrected views, fourteen
threads, 62 minutes to GDS. Its tile views keep the abstract's pin wires of the base tile byte for
byte (flow/rib_tile/pin_wires.py on both databases). The hold repair after the tree inserted 1,811
buffers (top-r8: 1,273; the tile's hold arcs now carry their OCV loss) and ended at +7.8 ps at FF
on the estimate. The setup repair at global route now saw the element inputs:

.. code-block:: text

   [INFO RSZ-0094] Found 5 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -4.146 |   -34043.4 |       -8.7 |      5 | u_tile_4/elem_rx_ready
       final |       0 |       5 |        0 |      0 |     0 |    +0.0% |    0.467 |   -34034.7 |        0.0 |      0 | u_tile_2/elem_rx_ready
   [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT

Global route had no overflow, and the detailed route ended clean (7,578 / 765 / 527 / 4 / 0). No full
sign-off run has been made on top-r9 (it takes about three and a half hours). Partial runs with
their own folders read:

.. code-block:: text

   signoff run signoff/aucilla_rib.toml --only parasitics,slack -j 12 --out build/signoff/aucilla_rib-r9p
   PASS  parasitics   3 of 3 items passed, 70 s
   PASS  slack        45 of 45 items passed, 70 s
   figures: period_ns=0.943 setup_slack_ns=0.018413 hold_slack_ns=0.000499
   signoff run signoff/aucilla_rib.toml --only levels,lock -j 4 --out build/signoff/aucilla_rib-r9l
   FAIL  levels       1 of 2 items passed, 5 s
           fail pending/*: nothing fails under the pending row aucilla_rib:levels: remove the row

so the top now holds the tile GDS that passed, and the levels row is removed. The worst hold is
+0.5 ps at FF on the AXI input s_axi_wdata[18] into u_axi_regs.w_data_q[18]. Flat timing on
tile-s4 and that partial run (``make flat-timing clock-tree vt-share
CHECK_TOP_RUN=build/signoff/aucilla_rib-r9p FLAT_DIR=build/checks/flat_timing_r9``):

.. code-block:: text

   mode     corner  setup WNS   setup TNS   hold WNS    hold TNS   flops unannotated
   func     SS           10.5         0.0       18.8         0.0   55012           0
   func     FF          242.0         0.0        0.5         0.0   55012           0
   shift    SS         1592.7         0.0       18.8         0.0   55012           0
   shift    FF         1752.8         0.0        0.5         0.0   55012           0
   FLAT TIMING PASS
   insertion 581.8 ps at u_concentrator.g_queue[0].u_queue.write_q[0]$_SDFF_PN0_/CLK (at most 595)
   skew of clk 67.6 ps over 54899 flops in the top and 8 copies (at most 100)
   element-port flops: 3872, mean 550.7 ps, from 542.3 to 560.4
   VT SHARE PASS: SLVT 3.41 % (at most 32 %)

Flat setup went from -5.9 ps (flat-t3) to +10.5 ps: with the corrected views the top no longer
spends the element inputs' margin. The full sign-off of top-r9, the top's views, the hand-off and
the scan shift simulation on top-r9 have not run.

Sign-off of run top-r9 (run top-s4, stopped)
--------------------------------------------

``signoff run signoff/aucilla_rib.toml -D variant=base -D tile_variant=vt --record -j 12`` on
top-r9. It was stopped about an hour in, once electrical had failed and before the routing check
had ended, so it wrote no report.json. By then lock, placement, size, structure, design, grid,
equiv, parasitics, slack, corners, macros, crossings, bench (15 of 15), gatesim (24 of 24), rtl,
coverage, power, ir, lvs (7 of 7), exceptions, clocks, constrained, sdc, mutants and drc had
passed, and:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
           slew at SS: 31 pins over 0.32 ns, worst _13925_/Y 0.3572 ns
           slew at TT: 30 pins over, slew at FF: 36 pins over, worst _19521_/A 0.359 ns

Diagnosis. The SS worst is an INVx2 (_13925_) driving a long wire on spine_inject_arm[4]. All the
TT and FF pins are loads of one net, net4989: a BUFx10 (place4990) with 97 loads packed in a box
of 14 by 8 um. Its driver's own output slew is 0.024 ns at FF, so the slew at the loads is made by
the wire, not the cell; the global route's estimate had given the net 0.256 ns, inside the flow's
20% margin. STA trials on the routed database (outside the flow) with the buffer's SLVT twin or a
larger buffer did not bring the loads under the limit; the net has to be split. The flow's own
SPEF gave the same slews as the sign-off extraction, so the ECO can judge them.

Scan shift simulation on top-r9 (``make scan-shift``): SCAN SHIFT PASS aucilla_rib, chains 0 to 33,
55,012 flops, 2,086 shift cycles (1,110 s); the tile's chains pass too.

Slew ECO (runs top-e1 to top-e3)
--------------------------------

``make top-eco`` runs flow/common/eco_timing.tcl on the routed database with the flow's SPEF:
repair_design only (ECO_TIMING = 0, no repair_timing), with 10% slew and capacitance margins
because the new nets' wires are estimated there and routed afterwards, then the flow's detailed
route, fill, final report and GDS as the flow variant eco.

- top-e1 (only the changed cells' nets and their neighbours' nets lost their wires, 52 nets) and
  top-e2 (ECO_NEIGHBOUR_MAX_PINS = 8: a neighbour's net of more than eight pins keeps its wires, 45
  nets) both stopped in the detailed route:

  .. code-block:: text

     [ERROR DRT-1231] Pin u_concentrator.u_snoop_combiner.count_q\[2\]$_SDFF_PN0_/SE does not have access point

  The flop is at x = 198 um, 45 um from every changed cell, and all its nets were still routed;
  the fresh router reads the guides of every net (234,630 guides on 33,964 nets) either way.
- top-e3 (ECO_REROUTE = every: every net, the clock nets too, loses its wires and keeps its
  guides; fourteen threads, about 45 minutes of detailed route). repair_design found 3 slew
  violations, resized _13925_ from INVx2 to INVx3 and inserted one buffer, load_slew11720 (BUFx24),
  that splits net4989. 33,943 of 33,964 nets were routed again; the router's violations went
  7,712 / 876 / 541 / 10 / 3 / 3 / 0. An STA of the eco's final database (the flow's SPEF, the
  sign-off Liberty and SDC, mode func; outside the flow and the sign-off command) read setup
  +16.59 / +161.09 / +237.93 ps and hold +17.27 / +12.61 / +1.55 ps at SS / TT / FF, TNS 0, and no
  slew or capacitance violator at any corner (load_slew11720/Y 0.046 ns, _13925_/Y 0.176 ns at SS).

The eco variant is now the top's final result (TOP_FINAL_VARIANT in mk/top.mk, variant in
signoff/aucilla_rib.toml). A sign-off run on it (top-s5) was started and was ended, unfinished, by
the shutdown of the machine, which also took the build folder; every result was then built again
from the committed files (below).

The top rebuilt on a new machine (runs top-r10 and top-e4)
----------------------------------------------------------

With the build folder gone (see the tile's record), the top was built again from the committed
files on the rebuilt tile (``make top-eco THREADS=14``): synthesis to GDS of the routed top in
about two hours, the detailed route alone 96 minutes because the tile's sign-off run (tile-s5,
three cores) ran beside it. Every figure that was compared repeats top-r9 and top-e3: the trunk
and balance (top registers 540.3 ps, tile registers 540.5 ps at SS), 1,811 hold buffers after the
tree, five setup endpoints at global route resized to SLVT, no overflow (10.15% of the routing
resources used), router violations 7,578 / 765 / 527 / 4 / 0; in the ECO, 3 slew violations, one
cell resized and one buffer inserted in 2 nets, 33,943 of 33,964 nets routed again, and router
violations 7,712 / 876 / 541 / 10 / 3 / 3 / 0 (the ECO stage took 100 minutes). The layout picture
of the ECO's final database is byte for byte the one committed from top-e3
(runs/aucilla_rib_routed.png).

Partial sign-off runs on the eco top (run top-s6)
-------------------------------------------------

The full run takes about three and a half hours, more than was left after the
rebuild, so the checks that the ECO can change were run in two partial runs with their own folders,
which are no sign-off:

.. code-block:: text

   signoff run signoff/aucilla_rib.toml -D variant=eco -D tile_variant=vt -j 7 --out build/signoff/aucilla_rib-e4p \
     --only lock,placement,grid,macros,size,structure,equiv,parasitics,slack,corners,electrical,clocks,power,ir,lvs,drc,levels,frozen,antenna,rebuilt,faults
   signoff run signoff/aucilla_rib.toml -D variant=eco -D tile_variant=vt -j 5 --out build/signoff/aucilla_rib-e4q \
     --only gatesim,rtl,crossings,exceptions,constrained,sdc

When this state was landed they had read:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 81 s
   PASS  size         2 of 2 items passed, 101 s
   PASS  structure    7 of 7 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  grid         7 of 7 items passed, 276 s
   PASS  macros       7 of 7 items passed, 418 s
   PASS  parasitics   3 of 3 items passed, 625 s
   PASS  electrical   19 of 19 items passed, 674 s
   PASS  corners      14 of 14 items passed, 674 s
   PASS  slack        45 of 45 items passed, 677 s
   PASS  power        3 of 3 items passed, 760 s
   PASS  ir           2 of 2 items passed, 1156 s
   PASS  lvs          7 of 7 items passed, 1436 s
   PASS  crossings    4 of 4 items passed, 286 s
   PASS  rtl          6 of 6 items passed, 487 s
   PASS  gatesim      24 of 24 items passed, 515 s

Electrical, which failed in top-s4, now passes at every corner. The worst slack of each mode and
corner (the runs' timing/MODE/CORNER/sta.tsv, in ps) equals the STA of top-e3 on the flow's SPEF:

.. code-block:: text

   mode     corner  setup     hold
   func     SS       +16.6   +17.3
   func     TT      +161.1   +12.6
   func     FF      +237.9    +1.6
   shift    SS     +1603.8   +17.3
   shift    TT     +1702.6   +12.6
   shift    FF     +1762.7    +1.6
   capture  (as shift)

IR at the workload's power (ir/VDD.log, ir/VSS.log): VDD 1.28%, VSS 1.29% worst drop. The routing
check, which takes about three hours at the top, and the function checks on the RTL (design, bench,
coverage, mutants; they passed in CI at this commit and in top-s4 on the same RTL) were not part of
these runs; and of the partial runs, clocks, drc, levels, faults, exceptions, constrained, sdc had not reported when this state was landed, so they are not judged here.
Flat timing on tile-s5 and these runs' netlist and SPEF was started as well and had not ended
when that state was landed; it was run again (flat-t5, below). The scan shift simulation on the eco top passed (SCAN
SHIFT PASS aucilla_rib, chains 0 to 33, 55,012 of 55,012 scan flops, 2,086 shift cycles, 1,516 s).

Flat timing on the eco top (run flat-t5)
----------------------------------------

Flat timing, clock tree and SLVT share on tile-s5 and the netlist and SPEF of the partial run
top-s6 (the eco top), two sessions at a time:

.. code-block:: text

   make flat-timing clock-tree vt-share CHECK_TOP_RUN=build/signoff/aucilla_rib-e4p CHECK_JOBS=2
   mode     corner  setup WNS   setup TNS   hold WNS    hold TNS   flops unannotated
   func     SS           10.5         0.0       18.8         0.0   55012           0
   func     FF          240.8         0.0        1.5         0.0   55012           0
   shift    SS         1593.9         0.0       18.8         0.0   55012           0
   shift    FF         1753.4         0.0        1.5         0.0   55012           0
   capture  SS         1593.9         0.0       18.8         0.0   55012           0
   capture  FF         1753.4         0.0        1.5         0.0   55012           0
   FLAT TIMING PASS
   insertion 580.0 ps at u_concentrator.g_queue[0].u_queue.count_q[2]$_SDFF_PN0_/CLK (at most 595)
   skew of clk 66.6 ps over 54899 flops in the top and 8 copies (at most 100)
   element-port flops: 3872, mean 549.8 ps, from 541.1 to 559.7
   CLOCK TREE PASS
                   cells     SLVT      LVT      RVT  SLVT %
   rib_tile        27132      903    26229        0    3.33
   top             25304     1048    24256        0    4.14
   flat           242360     8272   234088        0    3.41
   VT SHARE PASS: SLVT 3.41 % (at most 32 %)

Against flat-t4 (top-r9), the ECO moved flat hold at FF from +0.5 to +1.5 ps and left setup at SS
at +10.5 ps; insertion fell from 581.8 to 580.0 ps and skew from 67.6 to 66.6 ps. The top's cell
count in the sign-off netlist is 25,304 without taps, fill and decap (23,799 on top-r8, with 1,273
hold buffers against 1,811 from top-r9 on; the rest of the difference was not broken down). Each session took 5 to 12 minutes, beside
the full sign-off run top-s7.

Full sign-off run on the eco top (run top-s7)
---------------------------------------------

``signoff run signoff/aucilla_rib.toml -D variant=eco -D tile_variant=vt --record -j 14``, with the
tile's report of tile-s5, from 20:17 to 00:13 (3 hours 56 minutes, 14,130 s of it the routing check). Every check but
routing passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  parasitics   3 of 3 items passed, 166 s
   PASS  electrical   19 of 19 items passed, 168 s
   PASS  corners      14 of 14 items passed, 172 s
   PASS  slack        45 of 45 items passed, 175 s
   PASS  crossings    4 of 4 items passed, 215 s
   PASS  macros       7 of 7 items passed, 264 s
   PASS  bench        15 of 15 items passed, 420 s
   PASS  gatesim      24 of 24 items passed, 679 s
   PASS  coverage     3 of 3 items passed, 784 s
   PASS  rtl          6 of 6 items passed, 787 s
   PASS  power        3 of 3 items passed, 869 s
   PASS  ir           2 of 2 items passed, 1299 s
   PASS  lvs          7 of 7 items passed, 1500 s
   PASS  mutants      2 of 2 items passed, 2021 s
   PASS  exceptions   3 of 3 items passed, 2022 s
   PASS  clocks       24 of 24 items passed, 2022 s
   PASS  constrained  26 of 26 items passed, 2023 s
   PASS  sdc          29 of 29 items passed, 2036 s
   PASS  drc          3 of 3 items passed, 3548 s
           note: the deck ran on 205 of the die's 1023 windows; --seed draws others
   ERROR routing      5 of 6 items passed, 14130 s
           error rules: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../routing/tile21-1.log
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL aucilla_rib (not signed off): 28 passed; failed: routing; not applicable: frozen, antenna, rebuilt, faults, record

The routing check's other items passed: 0 of 33,964 signal nets open, 0 shorts, no net above M7 and
no supply above M9. Its rules item runs the router's checker on the layout in three vertical strips,
one strip at a time at four threads, with one tiling and then a second. The strips' times were 47,
56 and 30 minutes in the first tiling (the first two beside the run's other checks), and 40 minutes
for the second tiling's first strip; its middle strip (x 89.4 to 208.7 um) had not ended after 60
minutes, the time-out of patience = 2, on an otherwise idle machine. The reports of the strips that
ended held 1, 2 and 8 raw markers in the first tiling (corner spacing between ring nets at x 80 um,
two M3 corner spacings at y 160 um, and end-of-line rules on two cw_word1 nets at x 285 um, y 183 um)
and none in the second tiling's first strip; which of them the check would set aside as tile-edge
markers is decided only when both tilings end. In top-s3 on top-r8 the same check ended in 3 hours
8 minutes. Diagnosis: the check's time-out, not a marker, failed the run. Fix:
signoff/aucilla_rib.toml now sets patience = 6 (three hours a tool); the miss stands in
signoff/pending with its figures until a full run ends with the check clean.

The other figures of the run (report.json): setup and hold in every mode and corner as in top-s6
(func SS +16.6 / +17.3 ps, TT +161.1 / +12.6 ps, FF +237.9 / +1.6 ps; shift and capture SS +1603.8
/ +17.3 ps, TT +1702.6 / +12.6 ps, FF +1762.7 / +1.6 ps; TNS 0); clock latency 552.3 ps mean and
skew 66.6 ps at SS, port skew 25.5 ps (at most 47.2); DRC 0 judged markers in 205 of 1,023 windows;
LVS 7 of 7 (0 shorts, 0 of 33,966 nets open); IR VDD 1.28%, VSS 1.29% at the workload's power; power
125.7 mW for the block at TT, of which 116.0 mW are the eight tiles at their own run's 14.5 mW and
9.7 mW the top's own cells (clock 3.31, sequential 2.92, combinational 3.43, leakage 0.04); 13,799
cells in the size check (buffers and ties aside; 25,304 in the routed netlist without taps, fill
and decap); mutants 28 of 30 (one more proved equivalent) and 19 of 20 in control logic, with the
survivors named in the run's notes:

.. code-block:: text

   survivor 1 (all): rtl/rib_clock_gate.sv:9: ...g_row[0].u_row_gate.clk inverted at pin CLK of ...u_row_gate.u_icg
   survivor 29 (all): rtl/rib_buffer_pool.sv:343: 'from_send | (receive_count >= LINE_BUFFERS - 2)' stuck at 1 ... offer_stay
   survivor 106 (control): rtl/rib_grant_loop.sv:182: u_arbiter.g_queue[3].u_queue.pop stuck at 1 as the condition of 'grant_ring[stop] <= {loop_ccw, use_second};'

No test was added for them in this state. Survivor 106 makes grant_ring[3] load on every cycle
instead of on a pop; by reading the RTL (no proof was run), the tiles use grant_ring only together
with grant_valid (rtl/rib_buffer_pool.sv: grant_here = grant_valid & (grant_ring == ring)), which is
the registered pop itself, so no port of the RTL can tell the mutant apart. The check did not
prove it equivalent, and it stays listed.

After the run, ``make ir-instances`` (tile-s5 and top-s7) read:

.. code-block:: text

   u_tile_0 .. u_tile_7  14.500 mW  VDD 0.398 % at 1x, 0.498 % at 1.25x (share 0.625 %); VSS 0.387 / 0.483 %
   top                  125.664 mW  VDD 1.276 / 1.595 % (share 2.375 %); VSS 1.288 / 1.610 %
   worst tile and top drops add to 2.108 % at 1.25x, against 3 %
   IR PASS

and ``make handoff`` wrote both levels' views to build/handoff/ (the top's views from the eco top).

As a diagnostic outside the flow and the sign-off command, the router's checker
(``drt::check_drc -box``, four threads) ran in 4 um boxes around the four places of the raw
markers (x 80.0 y 123.0, x 115.0 y 159.9, x 132.0 y 160.2, x 284.9 y 182.9), once on the flow's
final database of the eco top and once on the database that the sign-off run exported
(layout/final.odb, without its nets.def read back): 0 markers in each box, as on top-r8 in top-s3.
A routing-only run with the new patience (``--only routing --out build/signoff/aucilla_rib-s7r``,
run top-s7r, no sign-off) was started after it and stopped 40 minutes in, during its second
strip, when it was clear that its six strips (about four hours at four threads) could not end
before this state was landed; it has no result. Its first strip ended in 33 minutes on the
otherwise idle machine, with the same raw marker as top-s7's first strip.
