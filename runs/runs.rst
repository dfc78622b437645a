Runs
====

Every flow run that decided something, newest last. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% derates and 28 ps setup uncertainty, and hold at the fast corner, unless a cell
names another source. Up to the clock tree, slack is the flow's with ideal clocks; after it, the
flow's on its own parasitics, or the sign-off command's where the cell says sign-off. The sign-off
runs' main figures are recorded in runs/signoff.csv, which ``signoff run --record`` writes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - LINE_BUFFERS
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - tile-p1
     - rib_tile
     - 3
     - placement
     - +477 (not real)
     - 0
     - not read
     - not run
     - not run
     - not recorded
     - `tile placement <tile_placement.rst>`_
   * - tile-p2
     - rib_tile
     - 3
     - placement
     - -77.1
     - -6,647
     - not read
     - not run
     - not run
     - not recorded
     - `tile placement <tile_placement.rst>`_
   * - tile-p3
     - rib_tile
     - 3
     - placement
     - +3.2
     - 0
     - not read
     - not run
     - not run
     - not recorded
     - `tile placement <tile_placement.rst>`_
   * - tile-p4
     - rib_tile
     - 3
     - placement
     - +2.4
     - 0
     - -54.9
     - not run
     - not run
     - 3,532
     - `tile placement <tile_placement.rst>`_
   * - tile-p5
     - rib_tile
     - 4
     - placement
     - +13.7
     - 0
     - -55.3
     - not run
     - not run
     - 4,273
     - `tile placement <tile_placement.rst>`_
   * - top-p1
     - aucilla_rib
     - 3
     - placement
     - +7.7
     - 0
     - not read
     - not run
     - not run
     - 1,135 (top cells only)
     - `top placement <top_placement.rst>`_
   * - top-p2
     - aucilla_rib
     - 3
     - placement
     - -87.7
     - not recorded
     - not read
     - not run
     - not run
     - 2,327 (top cells only)
     - `top placement <top_placement.rst>`_
   * - top-p3
     - aucilla_rib
     - 3
     - placement
     - +72.4
     - 0
     - not read
     - not run
     - not run
     - 2,327 (top cells only)
     - `top placement <top_placement.rst>`_
   * - tile-p6
     - rib_tile
     - 4 (swap rule)
     - placement
     - +12.5
     - 0
     - -55.3
     - not run
     - not run
     - 4,271
     - `tile placement <tile_placement.rst>`_
   * - top-p4
     - aucilla_rib
     - 4
     - global placement, stopped
     - not reached
     - not reached
     - not read
     - not run
     - not run
     - not recorded
     - `top placement <top_placement.rst>`_
   * - top-p5
     - aucilla_rib
     - 4
     - placement
     - +31.6
     - 0
     - -52.9
     - not run
     - not run
     - 2,654 (top cells only)
     - `top placement <top_placement.rst>`_
   * - tile-c2
     - rib_tile
     - 4
     - clock tree, trial
     - -4.2
     - -49.2
     - -5.6
     - not run
     - not run
     - not recorded
     - `tile clock tree <tile_clock_tree.rst>`_
   * - tile-c3
     - rib_tile
     - 4
     - clock tree, trial
     - -4.2
     - -49.2
     - -5.6
     - not run
     - not run
     - not recorded
     - `tile clock tree <tile_clock_tree.rst>`_
   * - tile-c4
     - rib_tile
     - 4
     - clock tree, scan chains restitched by leaf net
     - -4.2
     - -49.8
     - -5.6
     - not run
     - not run
     - not recorded
     - `tile route <tile_route.rst>`_
   * - tile-c5
     - rib_tile
     - 4
     - clock tree, ring ports held 35 ps
     - -0.5
     - -0.5
     - +6.0
     - not run
     - not run
     - not recorded
     - `tile route <tile_route.rst>`_
   * - tile-r1
     - rib_tile
     - 4
     - GDS (sign-off run tile-s1)
     - -25.5 (sign-off)
     - -291 (sign-off)
     - -100.0 (sign-off, FF)
     - 0
     - 0 (router), DRC pass
     - not recorded
     - `tile route <tile_route.rst>`_
   * - tile-r2
     - rib_tile
     - 4
     - GDS, M5 straps every 4.32 um, wide clock pin
     - -42.5 (flow SPEF)
     - not recorded
     - +2.6 (flow SPEF)
     - 0
     - 0 (router)
     - not recorded
     - `tile route <tile_route.rst>`_
   * - top-g1
     - aucilla_rib
     - 4
     - global route stopped (DRT-0073)
     - +11.7 (tree)
     - 0
     - +7.4 (tree)
     - not run
     - not run
     - not recorded
     - `top pin access <top_pin_access.rst>`_
   * - top-t2
     - aucilla_rib
     - 4
     - global route, trial on tile tree views
     - +8.4
     - 0
     - +10.0
     - 0
     - not run
     - not recorded
     - `top pin access <top_pin_access.rst>`_
   * - tile-r3
     - rib_tile
     - 4
     - GDS, repair margins at global route (sign-off run tile-s2)
     - -7.3 (sign-off)
     - -13.1 (sign-off)
     - -5.6 (sign-off, SS)
     - 0
     - 0 (router), DRC pass
     - 4,652
     - `tile route <tile_route.rst>`_
   * - tile-e3
     - rib_tile
     - 4
     - timing ECO on tile-r3, stopped in detailed route (DRT-1231)
     - +4.9 (before routing)
     - not recorded
     - +6.0 (before routing)
     - not run
     - not run
     - not recorded
     - `tile route <tile_route.rst>`_
   * - top-c4
     - aucilla_rib
     - 4
     - clock tree, balanced to the tiles
     - +18.3
     - 0
     - +7.7
     - not run
     - not run
     - not recorded
     - `top route <top_route.rst>`_
   * - top-r1
     - aucilla_rib
     - 4
     - global and detailed route
     - +7.7 (global route)
     - 0
     - +10.0 (global route)
     - 0
     - detailed route stopped at 232 violations
     - not recorded
     - `top route <top_route.rst>`_
   * - tile-r4
     - rib_tile
     - 4
     - GDS; flow-only ring-input hold margin of 12 ps, slew margin 20% (timing-only sign-off run)
     - -12.3 (sign-off, spine input)
     - -12.3 (sign-off)
     - pass (sign-off, every corner)
     - 0
     - 0 (router)
     - not recorded
     - `tile route <tile_route.rst>`_
   * - tile-r5
     - rib_tile
     - 4
     - GDS on the tracks of flow/common/tracks.tcl; spine-input setup margin 15 ps, slew margin 25% (sign-off run tile-s3)
     - -9.1 (sign-off, one ring output)
     - -15.9 (sign-off)
     - +2.6 (sign-off, FF)
     - 0
     - 0 (router), DRC pass
     - 4,686.5
     - `tile route <tile_route.rst>`_
   * - tile-e4
     - rib_tile
     - 4
     - timing ECO on tile-r5, every signal net routed again (six threads); not the final tile
     - see the record
     - see the record
     - see the record
     - not run
     - 0 (router)
     - not recorded
     - `tile route <tile_route.rst>`_
   * - tile-v1
     - rib_tile
     - 4
     - threshold-voltage swap of 30 cells on tile-r5, no wire changed (sign-off run tile-s4, SIGNOFF PASS)
     - +9.2 (sign-off)
     - 0 (sign-off)
     - +2.6 (sign-off, FF)
     - not run
     - 0 router violations; DRC 0; LVS 7 of 7
     - 4,686.5
     - `tile route <tile_route.rst>`_
   * - top-r2
     - aucilla_rib
     - 4
     - trial on an abstract of the tile's floorplan: all eight tiles' pins on tracks; detailed route stopped in its second pass
     - not read
     - not read
     - not read
     - 0
     - 7,258 after the first pass
     - not recorded
     - `top route <top_route.rst>`_
   * - top-r3
     - aucilla_rib
     - 4
     - every tile pin on track; clock tree, global route, detailed route stopped after eight passes
     - +0.1 (clock tree)
     - 0
     - +7.0 (clock tree)
     - 0
     - 530 router violations after eight passes
     - not recorded
     - `top route <top_route.rst>`_
   * - flat-e2
     - both
     - 4
     - flat timing estimate: top-r3 at global route, tiles from tile-s3
     - -4.6 (SS)
     - -54.2
     - -42.1 (SS), -41.1 (FF)
     - not run
     - not run
     - not recorded
     - `top route <top_route.rst>`_
   * - top-r4
     - aucilla_rib
     - 4
     - top-r3's global route with the router capped at six passes (make top-capped, six threads); stopped in its last pass
     - not read
     - not read
     - not read
     - 0
     - 555 after five passes, as top-r3
     - not recorded
     - `top route <top_route.rst>`_
   * - top-r5
     - aucilla_rib
     - 4
     - GDS on the pin-wire abstract (sign-off run top-s1)
     - +7.6 (clock tree); setup passes (sign-off)
     - 0 (sign-off)
     - -21.4 (sign-off, SS), -25.4 (FF)
     - 0
     - 1 router violation; LVS 8 shorts, 1 open
     - not recorded
     - `top route <top_route.rst>`_
   * - flat-t1
     - both
     - 4
     - flat timing on sign-off runs tile-s3 and top-s1 (extracted)
     - -4.6 (SS, inside each tile)
     - -54.2
     - -21.4 (SS), -25.4 (FF)
     - not run
     - not run
     - not recorded
     - `top route <top_route.rst>`_
   * - top-r6
     - aucilla_rib
     - 4
     - abstract with the whole rest of each pin obstruction kept; core a row off the die's edges; west pins off the M6 straps; hold repair of clk to axi_clk after the tree; stopped in the router's third pass
     - not read
     - not read
     - +2.0 (FF, func, one-corner estimate after the repair)
     - 0
     - 8,947 and 2,960 after two passes (2,050 M5 end-of-line keep-outs)
     - not recorded
     - `top route <top_route.rst>`_
   * - top-r7
     - aucilla_rib
     - 4
     - GDS, abstract pins with their own wire and only real metal kept (sign-off run top-s2)
     - setup passes (sign-off, the tile's views)
     - 0 (sign-off)
     - -4.0 (sign-off, FF, 5 endpoints); SS and TT pass
     - 0
     - 0 router violations; DRC 4 (2 M6.W.3 at the clk pin, 2 V4.S.1-2-3 at tile pins); LVS clean
     - not recorded
     - `top route <top_route.rst>`_
   * - flat-t2
     - both
     - 4
     - flat timing on sign-off runs tile-s3 and top-s2 (extracted)
     - -4.6 (SS, inside each tile)
     - -54.2
     - +16.4 (SS), -4.0 (FF)
     - not run
     - not run
     - not recorded
     - `top route <top_route.rst>`_
   * - top-r8
     - aucilla_rib
     - 4
     - GDS with the fixes for top-s2 (forwarded chain one stage shorter, hold margin 8 ps, 20% slew margin at global route, clk pin 0.096 um, abstract with the pin vias' cuts); eight threads beside sign-off runs; sign-off run top-s3 (27 passed, levels open, routing failed only on its pending row)
     - +7.6 (sign-off, the tile's views)
     - 0 (sign-off)
     - +6.2 (sign-off, FF)
     - 0
     - 0 router violations (7,153 / 835 / 523 / 4 / 0); DRC 0; LVS pass; routing check passes its items
     - 3,253.3 (top cells)
     - `top route <top_route.rst>`_
   * - flat-t3
     - both
     - 4
     - flat timing on sign-off runs tile-s4 and top-s3 (extracted)
     - -5.9 (SS, element inputs elem_rx_ready)
     - -254.1
     - +18.8 (SS), +2.6 (FF)
     - not run
     - not run
     - not recorded
     - `top route <top_route.rst>`_
   * - top-r9
     - aucilla_rib
     - 4
     - GDS from synthesis on the swapped tile (vt) and its OCV-corrected views, fourteen threads (62 minutes); partial sign-off runs (parasitics, slack, levels) only
     - +18.4 (sign-off slack check, the tile's corrected views)
     - 0
     - +0.5 (sign-off slack check, FF, s_axi_wdata[18])
     - 0
     - 0 router violations (7,578 / 765 / 527 / 4 / 0); DRC, LVS and the routing check not run
     - 2,658.9 (top cells, flow)
     - `top route <top_route.rst>`_
   * - flat-t4
     - both
     - 4
     - flat timing and clock tree on tile-s4 and a partial sign-off run of top-r9 (parasitics and slack, extracted)
     - +10.5 (SS)
     - 0
     - +18.8 (SS), +0.5 (FF)
     - not run
     - not run
     - not recorded
     - `top route <top_route.rst>`_
   * - top-s4
     - aucilla_rib
     - 4
     - sign-off run on top-r9, stopped about an hour in after electrical failed (slew 0.359 ns against 0.32 ns, one net of 97 loads); routing check not ended
     - passed (slack check)
     - 0
     - passed (slack check)
     - 0
     - DRC and LVS passed
     - not recorded
     - `top route <top_route.rst>`_
   * - top-e1, top-e2
     - aucilla_rib
     - 4
     - slew ECO on top-r9 with only the changed nets (and their neighbours') routed again; both stopped in detailed route on DRT-1231 at an untouched flop's scan enable
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not recorded
     - `top route <top_route.rst>`_
   * - top-e3
     - aucilla_rib
     - 4
     - slew ECO on top-r9 (one INVx2 resized, one BUFx24 splitting the 97-load net), every net routed again, fourteen threads; GDS
     - +16.6 (flow SPEF, own STA)
     - 0
     - +1.6 (flow SPEF, own STA, FF)
     - 0
     - 0 router violations (7,712 / 876 / 541 / 10 / 3 / 3 / 0)
     - not recorded
     - `top route <top_route.rst>`_
   * - tile-r6, tile-v2
     - rib_tile
     - 4
     - tile-r5 and tile-v1 built again from the committed files on a new machine (eight and three threads); the same placement, route and swap figures (sign-off run tile-s5, SIGNOFF PASS, runs/signoff.csv unchanged)
     - +9.2 (sign-off)
     - 0 (sign-off)
     - +2.6 (sign-off, FF)
     - 0
     - 0 router violations; DRC 0; LVS 7 of 7
     - 4,686.5
     - `tile route <tile_route.rst>`_
   * - top-r10, top-e4
     - aucilla_rib
     - 4
     - top-r9 and top-e3 built again from the committed files on the rebuilt tile (fourteen threads); the same hold buffers, router passes and ECO changes
     - see the record
     - see the record
     - see the record
     - 0
     - 0 router violations
     - not recorded
     - `top route <top_route.rst>`_
   * - top-s6
     - aucilla_rib
     - 4
     - two partial sign-off runs on top-e4 (variant eco), every check but routing and the RTL's function checks; electrical now passes; not ended when landed
     - +16.6 (sign-off slack check)
     - 0
     - +1.6 (sign-off slack check, FF)
     - 0
     - see the record
     - not recorded
     - `top route <top_route.rst>`_
   * - flat-t5
     - both
     - 4
     - flat timing, clock tree and SLVT share on tile-s5 and the partial sign-off run top-s6 of the eco top (parasitics extracted by the sign-off command)
     - +10.5 (SS)
     - 0
     - +18.8 (SS), +1.5 (FF)
     - not run
     - not run
     - not recorded
     - `top route <top_route.rst>`_
   * - top-s7
     - aucilla_rib
     - 4
     - full sign-off run on top-e4 (variant eco) with tile-s5: SIGNOFF FAIL, 28 passed, routing failed by a time-out of its checker on one strip (patience 2); ir-instances and handoff on it
     - +16.6 (sign-off)
     - 0 (sign-off)
     - +1.6 (sign-off, FF)
     - 0
     - DRC 0 on 205 of 1,023 windows; LVS 7 of 7; routing check's rules item not ended
     - 3,364.5 (top cells, sign-off)
     - `top route <top_route.rst>`_
   * - top-s7r
     - aucilla_rib
     - 4
     - the routing check alone on the eco top with patience 6 (own folder, no sign-off); stopped during its second strip, no result
     - not run
     - not run
     - not run
     - 0
     - not ended
     - not recorded
     - `top route <top_route.rst>`_

   * - top-s8
     - aucilla_rib
     - 4
     - full sign-off run on top-e4 (variant eco) with tile-s5, patience 6: SIGNOFF PASS aucilla_rib, 29 passed; ir-instances and handoff on it
     - +16.6 (sign-off)
     - 0 (sign-off)
     - +1.6 (sign-off, FF)
     - 0
     - routing check 0 violations; DRC 0 on 205 of 1,023 windows; LVS 7 of 7
     - 3,364.5 (top cells, sign-off)
     - `top route <top_route.rst>`_
   * - flat-t6
     - both
     - 4
     - flat timing, clock tree and SLVT share on tile-s5 and top-s8 (the same layout as flat-t5)
     - +10.5 (SS)
     - 0
     - +18.8 (SS), +1.5 (FF)
     - not run
     - not run
     - not recorded
     - `top route <top_route.rst>`_
   * - tile-r7, tile-v3
     - rib_tile
     - 4
     - GDS from synthesis on the tag-fixed RTL (commit 8e02391), then the SLVT swap on the routed tile; 127 cells swapped, no more to swap (sign-off slack check tile-t1)
     - -28.5 (sign-off)
     - not read
     - not read
     - 0
     - 0 router violations
     - not recorded
     - `tile route <tile_route.rst>`_
   * - tile-e2
     - rib_tile
     - 4
     - timing ECO on tile-r7 (62 resized, one clone, 157 hold buffers, 26,432 nets routed again); sign-off slack check tile-t2
     - -14.3 (sign-off)
     - not read
     - not read
     - 0
     - 0 router violations
     - not recorded
     - `tile route <tile_route.rst>`_
   * - tile-v4, tile-s6
     - rib_tile
     - 4
     - SLVT swap on the ECO's result (322 cells), then the full sign-off run: SIGNOFF PASS rib_tile, 27 passed; one site narrower than the frozen outline (60.156 um), so superseded
     - +0.8 (sign-off)
     - 0 (sign-off)
     - +5.4 (sign-off, FF)
     - 0
     - 0 router violations; DRC 0; LVS 7 of 7
     - 4,713.7
     - `tile route <tile_route.rst>`_
   * - tile-r8, tile-e3, tile-v5
     - rib_tile
     - 4
     - GDS from synthesis on the frozen outline (1,075 sites), the timing ECO at 10 ps margin and 738 SLVT swaps; sign-off slack check tile-t4 fails on 14 ring-input endpoints
     - -7.2 (sign-off)
     - not read
     - +3.9 (sign-off, FF)
     - 0
     - 0 router violations
     - not recorded
     - `tile route <tile_route.rst>`_
   * - tile-e4, tile-v6
     - rib_tile
     - 4
     - the ECO at 25 ps margin (567 hold buffers) and 753 swaps on tile-r8; worse, not kept
     - -10.3 (flow)
     - not read
     - +5.0 (flow)
     - 0
     - 0 router violations
     - not recorded
     - `tile route <tile_route.rst>`_
   * - top-r11
     - aucilla_rib
     - 4
     - GDS (base, no ECO) from synthesis on the tag-fixed RTL and the views of tile-v4, one site narrower than the frozen outline (304.830 um); superseded, kept for the picture and the size count; sign-off slack check hsdc-b1
     - -6.6 (sign-off, elem_rx_ready[4])
     - not read
     - +1.1 (sign-off, TT)
     - 0
     - not read
     - not recorded
     - `top route <top_route.rst>`_
   * - tile-r9, tile-e5, tile-v7, tile-s7
     - rib_tile
     - 4
     - GDS, timing ECO and Vt swap on the 50 ps ring budgets (commit 356f701); SIGNOFF PASS; superseded by the element-input share of commit b157c6c
     - +7.2 (sign-off, ccw_out0[11])
     - 0
     - +4.4 (sign-off, SS)
     - 0
     - 0 (sign-off)
     - 4669.6
     - `tile route <tile_route.rst>`_
   * - top-r12, top-q2
     - aucilla_rib
     - 4
     - GDS (base; the slew ECO was stopped) from synthesis on tile-v7's views; sign-off slack check only
     - -12.6 (sign-off, elem_rx_ready[4])
     - -39.4
     - +1.8 (sign-off)
     - 0
     - not read
     - not recorded
     - `tile route <tile_route.rst>`_
   * - tile-r10, tile-e6, tile-v8, tile-s8
     - rib_tile
     - 4
     - release build of commit b157c6c (element inputs carry the top's share); GDS, timing ECO, Vt swap; SIGNOFF PASS
     - +16.9 (sign-off)
     - 0
     - +5.3 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 4674.5
     - `tile route <tile_route.rst>`_
   * - top-r13, top-q3
     - aucilla_rib
     - 4
     - release build: GDS (base) from synthesis on tile-v8's views; sign-off slack check only
     - +12.6 (sign-off)
     - 0
     - -0.22 (sign-off, FF, one scan link)
     - 0
     - 0 router violations
     - not recorded
     - `top route <top_route.rst>`_
   * - top-e5, top-q4, top-x1
     - aucilla_rib
     - 4
     - slew ECO (2 resizes); slack check, then a partial sign-off run (every check but routing, design, bench, coverage, mutants): 22 passed, slack failed
     - +12.6 (sign-off)
     - 0
     - -0.22 (sign-off, FF)
     - 0
     - DRC 0 judged (sign-off)
     - 3305.2 (top cells)
     - `top route <top_route.rst>`_
   * - top-h1, top-q5
     - aucilla_rib
     - 4
     - hold ECO on top-e5 (one hold buffer, every net routed again); sign-off slack check only; the final top, not signed off
     - +9.0 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0 router violations
     - not recorded
     - `top route <top_route.rst>`_
   * - flat-t7, flat-t8
     - block, flat
     - 4
     - flat timing of top-e5 (FAIL, -0.2 ps hold at FF) and of top-h1 (PASS), every copy with tile-s8's SPEF; clock tree and SLVT share PASS
     - +8.8 (flat, top-h1)
     - 0
     - +3.8 (flat, FF)
     - n/a
     - n/a
     - not recorded
     - `top route <top_route.rst>`_
   * - tile-s9, power-i3, ir-i3
     - rib_tile, block
     - 4
     - repeat of tile-s8's sign-off run with its lock check (SIGNOFF PASS, 27 passed, same figures); per-copy power and IR at 1.25 times on it and top-x1 (IR PASS, 2.679% of 3%)
     - +16.9 (sign-off)
     - 0
     - +5.3 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 4674.5
     - `top route <top_route.rst>`_
   * - tile-rel1
     - rib_tile
     - 4
     - release bars (``signoff run --release``) on the tile of tile-s8: SIGNOFF PASS rib_tile, 28 passed
     - +16.9 (sign-off)
     - 0
     - +5.3 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 4674.5
     - `release <release.rst>`_
   * - top-v2, view-f2
     - aucilla_rib
     - 4
     - the top's Liberty views from the final top (variant hold) with OCV losses; one element and one AXI input against flat timing (within 1.3 ps; up to 4.6 / 8.5 ps optimistic over all element inputs)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
     - `release <release.rst>`_
   * - scan-r1
     - rib_tile, aucilla_rib
     - 4
     - scan shift simulation on the final databases: SCAN SHIFT PASS, tile 4 chains, block 34 chains (55,012 flops)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
     - `release <release.rst>`_
   * - hsdc-t5, hsdc-a1
     - rib_tile, aucilla_rib
     - 4
     - resolved hand-off SDC per mode and corner on tile-s9 and top-s9: HANDOFF SDC PASS at both levels, every file within 0.01 ps of its run's WNS
     - +16.9 / +9.0 (resolved)
     - 0
     - +5.3 / +6.8 (resolved, FF)
     - n/a
     - n/a
     - not recorded
     - `release <release.rst>`_
   * - top-s9
     - aucilla_rib
     - 4
     - full sign-off run on top-h1 holding the tile of tile-s8 (``make signoff``): SIGNOFF PASS aucilla_rib, 29 passed
     - +9.0 (sign-off)
     - 0
     - +6.8 (sign-off, FF)
     - 0
     - 0 routing violations, DRC 0 judged (sign-off)
     - 3305.3 (top cells)
     - `release <release.rst>`_
   * - flat-t9, power-i4, ir-i4, size-r1
     - block, flat
     - 4
     - ``make checks`` on tile-s9 and top-s9: flat timing, clock tree, per-copy power, IR at 1.25 times (2.679% of 3%) and SLVT share PASS; ``make sizes``: 238,810 cells
     - +8.8 (flat)
     - 0
     - +3.8 (flat, FF)
     - n/a
     - n/a
     - not recorded
     - `release <release.rst>`_
   * - top-rel1, top-rel2
     - aucilla_rib
     - 4
     - release bars (``signoff run --release``) on the final top: top-rel1 every check passed but record (a stale runs/signoff.csv in the checkout); top-rel2 repeated on the committed record: SIGNOFF PASS aucilla_rib, 30 passed
     - +9.0 (sign-off)
     - 0
     - +6.8 (sign-off, FF)
     - 0
     - 0 routing violations (sign-off)
     - 3305.3 (top cells)
     - `release <release.rst>`_
   * - tile-r11, tile-e7, tile-v9, tile-s10
     - rib_tile
     - 4
     - mended RTL (commit d3d87b6) from synthesis on a new machine; GDS, timing ECO, Vt swap; SIGNOFF PASS
     - +14.9 (sign-off)
     - 0
     - +5.4 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 4701.5
     - `tile route <tile_route.rst>`_
   * - top-r14, top-q6
     - aucilla_rib
     - 4
     - mended RTL from synthesis on tile-v9's views; GDS (base); sign-off slack check only: setup missed on the concentrator's reflect data
     - -29.4 (sign-off)
     - -61.9 (sign-off)
     - +4.2 (sign-off)
     - 0
     - 0 router violations
     - not recorded
     - `top route <top_route.rst>`_
   * - tile-s11, tile-s12
     - rib_tile
     - 4
     - sign-off of tile-v9 again after the bench gained checks (commits 3bbf13d and d6f078b): SIGNOFF PASS rib_tile, 27 passed both times; mutants 29 of 30 (survivor 14, shown equivalent by proof-s14)
     - +14.9 (sign-off)
     - 0
     - +5.4 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 4701.5
     - `rule checks <rule_checks.rst>`_
   * - top-e7, top-q7, top-h2
     - aucilla_rib
     - 4
     - slew ECO with setup repair on top-r14 (18 Vt swaps, every net routed again); sign-off slack check PASS; the hold ECO on it (top-h2) stopped as not needed, and the ECO top made the final top
     - +21.2 (sign-off)
     - 0
     - +4.1 (sign-off, FF)
     - 0
     - 0 router violations
     - not recorded
     - `top route <top_route.rst>`_
   * - top-s10
     - aucilla_rib
     - 4
     - sign-off of the ECO top of top-e7: SIGNOFF FAIL aucilla_rib, 28 passed, failed goals (nearest-neighbour goal 9.89 against 10, its pending row under a key that the command does not read as a sign-off item)
     - +21.2 (sign-off)
     - 0
     - +4.1 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 3324.9 (top cells)
     - `top route <top_route.rst>`_
   * - tile-s13, tile-s14
     - rib_tile
     - 4
     - sign-off of tile-v9 again after the arbiter change (commit de69599, then 49beb9f with the starved-line case at every stop): SIGNOFF PASS rib_tile, 27 passed both times; mutants 29 of 30 (survivor 14)
     - +14.9 (sign-off)
     - 0
     - +5.4 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 4701.5
     - `rtl mends <rtl_mends.rst>`_
   * - top-r15, top-q8a
     - aucilla_rib
     - 4
     - arbiter change (commit 6ba6079) from synthesis on tile-v9's views; GDS (base); sign-off slack check only: setup missed on the credit-order pointer
     - -6.2 (sign-off)
     - -11.9 (sign-off)
     - +4.6 (sign-off)
     - 0
     - 0 router violations
     - not recorded
     - `top route <top_route.rst>`_
   * - top-e8, top-q8
     - aucilla_rib
     - 4
     - slew ECO with setup repair on top-r15 (two buffers, one resize, one Vt swap, one pin swap; every net routed again); sign-off slack check PASS; full sign-off stopped at its IR check (top-s11)
     - +7.1 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0 router violations
     - not recorded
     - `top route <top_route.rst>`_
   * - top-s11
     - aucilla_rib
     - 4
     - sign-off of the ECO top of top-e8 (commit 1c98a1f), stopped by hand after 17 minutes: IR check FAIL (2.75% on VDD, 1.90% on VSS, against 1.9%) on rails that the grid did not reach; the 18 checks that had ended before passed
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not recorded
     - `top route <top_route.rst>`_
   * - tile-s15
     - rib_tile
     - 4
     - sign-off of tile-v9 again on the bench with five fixed nearest-neighbour start sets (commit 0f07639): SIGNOFF PASS rib_tile, 27 passed; mutants 29 of 30 (survivor 14); nearest figure 9.14
     - +14.9 (sign-off)
     - 0
     - +5.4 (sign-off, FF)
     - 0
     - 0 (sign-off)
     - 4701.5
     - `rtl mends <rtl_mends.rst>`_
   * - top-fp16
     - aucilla_rib
     - 4
     - floorplan with the grid mend of commit d310ada: tiles' grid halo 0.27 um in y, the core's first and last rows removed; every row rail within 5.0 um of an M2-to-M5 via (32.4 um before), grid description GRID PASS
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not recorded
     - `top route <top_route.rst>`_
   * - top-r16, top-q9a
     - aucilla_rib
     - 4
     - top from the mended floorplan on tile-v9's views; GDS (base); sign-off slack, power and IR checks: IR 1.29% VDD, 1.44% VSS; setup missed on the grant counter
     - -6.9 (sign-off)
     - -6.9 (sign-off)
     - +4.5 (sign-off)
     - 0
     - 0 router violations
     - not recorded
     - `top route <top_route.rst>`_
   * - top-e9, top-q9
     - aucilla_rib
     - 4
     - slew ECO with setup repair on top-r16 (one buffer on three nets, six resizes of which two Vt swaps; every net routed again); sign-off slack, power and IR checks PASS (142.52 mW, IR 1.29% VDD, 1.44% VSS); full sign-off in top-s12
     - +13.4 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0 router violations
     - not recorded
     - `top route <top_route.rst>`_
   * - top-s12
     - aucilla_rib
     - 4
     - sign-off of the ECO top of top-e9 with the tile of tile-s15 (``make -k signoff``): SIGNOFF OPEN aucilla_rib (not signed off), 28 passed, open: goals (the listed nearest-neighbour goal, 9.14 against 10); routing check 17,856 s; IR 1.29% VDD, 1.44% VSS; 142.52 mW; mutants 29 of 30 and 19 of 20
     - +13.4 (sign-off)
     - 0
     - +4.5 (sign-off)
     - 0
     - 0 routing violations, DRC 0 judged, LVS 7 of 7 (sign-off)
     - not recorded
     - `top route <top_route.rst>`_
   * - flat-t11, power-i6, ir-i6, size-r3
     - block, flat
     - 4
     - project checks on tile-s15 and top-s12: flat timing, clock tree (579.2 ps, 60.7 ps skew), per-copy power (16.265 to 16.403 mW), SLVT share (4.12%) PASS; IR per instance at 1.25 times PASS (tile 0.465%, top 1.609% VDD and 1.796% VSS, 2.261% of 3%); ``make sizes``: 243,703 cells
     - +13.2 (flat)
     - 0
     - +4.5 (flat, FF)
     - n/a
     - n/a
     - not recorded
     - `top route <top_route.rst>`_
   * - view-f3
     - aucilla_rib views
     - 4
     - top views of top-v5 against flat timing on the sign-off runs' netlists and SPEF: up to 4.6 ps optimistic in setup and 12.6 ps in hold at SS over 1,672 element inputs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
     - `top route <top_route.rst>`_
   * - hsdc-t6, hsdc-a2, handoff-h2
     - both
     - 4
     - resolved constraints of tile-s15 and top-s12 (HANDOFF SDC PASS at both levels, each mode and corner file within 0.01 ps of sign-off, 0 endpoints more than 1 ps apart) and the hand-off set written from checkout fd88cdc (23 and 25 files with SHA256SUMS and SOURCES; MANIFEST verdicts PASS and OPEN)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
     - `top route <top_route.rst>`_
   * - probe-n1
     - RTL copy
     - 4
     - pre-select offering the first stop of each credit order among those that pass the direction filter, on a copy of the RTL (bench only): nearest 10.06 lowest over 17 start sets, 9.26 over 517; not in the design
     - not synthesized
     - n/a
     - n/a
     - n/a
     - n/a
     - not recorded
     - `rtl mends <rtl_mends.rst>`_

The sizing and buffer-rule decisions that changed the tile between these runs are in
`line buffers <line_buffers.rst>`_.
