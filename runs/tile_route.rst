Tile clock tree, routing and timing ECO
=======================================

These runs took the tile from placement to GDS with eight threads, in build/rib_tile. Slack
figures from the flow are on its own parasitics (placement or global-route estimates, or the
OpenRCX extraction after routing); those from the sign-off command say so.

Clock tree
----------

The trial tree of run tile-c3 put 5,650 hold buffers into the tile, mostly on scan links that were
stitched by location before the tree existed. flow/common/scan_reorder.tcl now stitches each chain
again after the tree, with the flops of one leaf net next to each other, and leaves every chain its
flops, its input and its lockup latch (run tile-c4):

.. code-block:: text

   [INFO FLW-0734] Scan reorder: 5296 scan inputs moved, 0 link buffers removed, neighbours on one leaf net 1065 before and 5486 after.

Hold buffers fell to 2,567. Of those, about 1,800 sat on the ring ports, where the remaining misses
were too (setup -4.2 ps on ring inputs, which carried two hold buffers each for a 10 ps minimum input
delay). The ring ports now hold 35 ps after the sender's clock, with the hold buffers on the
sender's side where the output path has room, and the receiver takes 35 ps as its minimum input
delay (run tile-c5).

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-c3
     - tile-c4
     - tile-c5
   * - hold buffers after the tree
     - 5,650
     - 2,567
     - 2,023
   * - setup WNS / TNS at SS (ps)
     - -4.2 / -49.2
     - -4.2 / -49.8
     - -0.5 / -0.5
   * - hold WNS at FF (ps)
     - -5.6
     - -5.6
     - +6.0
   * - utilization
     - 59.6%
     - 56.9%
     - 56.4%

First route and sign-off
------------------------

Run tile-r1 routed with no global-route overflow (M3 the fullest at 67.6%) and no violation left
after the fourth pass of the detailed router (13,915, 2,867, 11, 11, 0). Its sign-off run (tile-s1,
57 minutes) passed lock, placement, size, structure, design, lvs, equiv, crossings, routing, grid,
parasitics, corners, coverage, power (14.38 mW at TT), rtl, ir, bench, gatesim and drc, and failed
four checks:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail slew/func/SS: 19 pins over; worst u_buffer_pool.g_buffer[3].u_line_buffer.g_row[0].stored[133]$_DFF_P_/SI 0.3772 ns (at most 0.32)
   FAIL  slack        37 of 45 items passed
           fail setup/func/SS: -0.025471 ns (at least 0), stop[1]$_DFF_P_/QN to u_buffer_pool.g_buffer[2].u_line_buffer.g_row[1].u_row_gate.u_icg/ENA; 26 of 12810 endpoints miss
           fail output_setup/func/SS: -0.021038 ns (at least 0), g_ring[3].u_ring_stop.inject_stored_q[85]$_DFF_P_/QN to ccw_out1[85]; 27 of 897 endpoints miss
           fail output_hold/func/FF: -0.099985 ns (at least 0), u_rx_port.elem_rx_data[124]$_DFFE_PP_/QN to elem_rx_data[124]; 213 of 897 endpoints miss

mutants failed with 24 of 30 caught (all six survivors in rib_buffer_pool.sv), and record failed
because runs/signoff.csv did not exist yet.

Causes and fixes:

* Element-output hold at FF and TT: the tile's constraints took the element clock (595 ps) and the
  trunk budget (200 ps) as SS figures at every corner, so at FF the outputs were asked to hold 205 ps
  instead of about 47. In sign-off's one-corner sessions both are now scaled by the planned ratios
  (0.6 at FF, 0.75 at TT), as the top's constraints already did. The flow's two-corner session is
  unchanged.
* Setup on the clock-gate enables and the ring outputs, and slew: these are left to a timing ECO on
  the routed database (flow/common/eco_timing.tcl): repair_design, then setup repair with a 10 ps
  margin and hold repair with 6 ps, on the flow's extracted SPEF, with unchanged cells held in place
  and only the nets of changed cells routed again.
* Static drop: 0.463% on VDD and 0.486% on VSS against the tile's 0.5% share. The M5 strap pairs now
  run every 4.32 um instead of 5.4 um.

Second and third route, and the ECO
-----------------------------------

Run tile-r2 rebuilt the tile with the denser M5 straps and the wider clock pin (see
`top pin access <top_pin_access.rst>`_). Global route again had no overflow (52.4% used), and the
detailed router ended with no violation. On the flow's extraction the routed tile read -42.5 ps of
setup, 42.6 ps worse than at global route, on the clock-gate enables and ring outputs.

The timing ECO on tile-r2 repaired it on paper (88 cells resized, 65 of them to SLVT, 10 slew buffers
and 78 hold buffers, 378 nets to route again), but its routing did not finish clean:

.. code-block:: text

   [ERROR DRT-1231] Pin u_buffer_pool.g_buffer\[0\].u_line_buffer.g_row\[5\].stored\[0\]$_DFF_P_/SE does not have access point

A second detailed_route in the same session, after that pin's net lost its wires, ended at 903
violations (480 shorts, 283 end-of-line keep-outs) after 64 passes. Handing the repaired database to
the flow's own detailed route in a fresh session stopped with the same error on two other scan
enable pins. The script now also routes again the signal nets of every cell beside a changed one (2,007 nets
on 146 changed cells and 965 neighbours, run on tile-r3 with four threads), and the fresh router
still stopped on the same two pins:

.. code-block:: text

   [ERROR DRT-1231] Pin u_rx_port.elem_rx_data\[30\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_buffer_pool.g_buffer\[3\].u_line_buffer.g_row\[6\].stored\[55\]$_DFF_P_/SE does not have access point

Neither flop was moved or resized by the ECO, and the cause is not found yet.

Run tile-r3 therefore moved the margin to the repair at global route: 45 ps of setup, 15% of slew
and 10% of capacitance. After routing, the flow's extraction read -7.0 ps of setup and -6.8 ps of
hold (both corners in one session), against -42.5 ps on tile-r2. Its routed database (variant base)
is the tile that the top, the sign-off run and the hand-off take in this state of the repository.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r2
     - tile-r3
   * - setup WNS at global route, after repair (ps)
     - +0.1
     - +4.3 (45 ps margin not reached on 821 endpoints)
   * - setup WNS after routing, flow extraction (ps)
     - -42.5
     - -7.0
   * - hold WNS after routing, flow extraction (ps)
     - +2.6
     - -6.8
   * - detailed route violations
     - 0
     - 0

Fourth and fifth route: margins in the flow's constraints, and tracks for the turned tile
-----------------------------------------------------------------------------------------

Sign-off run tile-s2 on tile-r3 read hold misses of up to -5.6 ps on 49 ring inputs in every mode, so
the flow's own view of constraints/rib_tile.sdc now repairs ring-input hold against 12 ps more than
the 35 ps budget (the sign-off modes and the timing views keep the budget). The slew margin at
global route went from 15% to 20%. Run tile-r4 (eight threads) then passed hold at every corner in
a timing-only sign-off run, and missed setup on one spine input and slew on one scan input:

.. code-block:: text

   fail setup/func/SS: -0.012346 ns (at least 0), spine_cmd_credit to u_cmd_port.credit$_SDFF_PN0_/D; 1 of 12810 endpoints miss
   fail slew/func/SS: 1 pins over; worst u_buffer_pool.g_buffer[3].u_line_buffer.g_row[6].stored[7]$_DFF_P_/SI 0.3291 ns (at most 0.32)

The register behind spine_cmd_credit is clocked 64 ps before the tile's mean, against which the
port budget counts. The flow's view now times the spine inputs 15 ps tighter, and the slew margin
at global route is 25%.

Run tile-r4 also showed that the tile's new tracks (flow/common/tracks.tcl, passed as MAKE_TRACKS in
the design configuration) had not been used: the platform's configuration sets MAKE_TRACKS after
the design's, so the floorplan log still read the platform's script. mk/tile.mk and mk/top.mk now
pass it on make's command line, and the floorplan log of run tile-r5 reads:

.. code-block:: text

   [INFO FLW-0720] Tracks: platform offsets with M5 x at 0.009 and M6 y at 0.012.
   [INFO FLW-0701] Ring pins: 604 pairs from y = 2.028 to 53.868 um.

Run tile-r5 (eight threads, about 36 minutes from floorplan to views) then read, in a timing-only
sign-off run:

.. code-block:: text

   fail output_setup/func/SS: -0.009123 ns (at least 0), g_ring[3].u_ring_stop.inject_stored_q[118]$_DFF_P_/QN to ccw_out1[118]; 1 of 897 endpoints miss
   fail setup/func/SS: -0.004612 ns (at least 0), g_ring[0].u_ring_stop.ring_word[148]$_DFF_P_/QN to u_buffer_pool.g_buffer[3].u_line_buffer.g_row[6].u_row_gate.u_icg/ENA; 3 of 12810 endpoints miss

Hold and slew pass. The timing ECO would route the tile again and change the abstract that the
top is built on, so it was not run on tile-r5; the two setup misses stay open in signoff/pending.

The ECO with every signal net routed again (tile-e4)
----------------------------------------------------

With the wires of only the changed cells' nets and their neighbours' destroyed, the router had
twice stopped on scan enable pins without access point. The ECO now destroys the wires of every
signal net but the clock nets and keeps the incremental guides (ECO_REROUTE = all). On tile-r5,
with six threads, it resized 69 cells, inserted 98 hold buffers (148 changed cells in all) and
routed 26,715 nets again. Detailed route took 24 minutes and ended clean, with no DRT-1231:

.. code-block:: text

   [INFO FLW-0750] Timing ECO: 148 new, resized or moved cells and 1055 neighbours; 26715 nets to route, 26413 of them lose their wires.
   Number of violations after each pass: 16102, 2168, 1594, 110, 2, 0

The timing-only sign-off run on the ECO result (variant eco, ``-D variant=eco``) passed hold, slew
and the ring output, but read more setup misses inside than before it, on the rerouted wires:

.. code-block:: text

   fail setup/func/SS: -0.009516 ns (at least 0), stop[2]$_DFF_P_/QN to u_buffer_pool.g_buffer[3].u_line_buffer.g_row[6].u_row_gate.u_icg/ENA; 18 of 12810 endpoints miss, by 0.04073 ns in all

So tile-e4 is no better than tile-r5 (worst -9.5 ps against -9.1 ps, 18 endpoints against four),
and the tile stays at variant base. The clock-gate enables of the buffer pool's last rows, fed from
the ring registers, are the paths that every route of this tile leaves a few picoseconds short.

Threshold-voltage swap on the routed tile (tile-v1, sign-off run tile-s4)
-------------------------------------------------------------------------

Every LVT cell of the kit has an SLVT twin whose LEF differs only in the threshold-voltage layers
(LVTN/LVTP against SLVTN/SLVTP): same size, same pin shapes, same obstructions on the routing and
cut layers. Swapping a cell for its twin leaves every wire, via and fill cell of the routed tile
valid, so nothing is routed again and the abstract that the top is built on keeps the same metal.
The stage (``make tile-vt``, flow/common/eco_vt_swap.tcl, flow variant vt) reads the routed tile
with the flow's SPEF in mode func at both flow corners, and in rounds takes every endpoint within
10 ps of failing and swaps, on its worst path, the combinational cell with the largest delay. It
leaves registers, latches and clock gates alone, any cell with a scan input in its fanout through
buffers and inverters (shift-mode hold is not timed in mode func), and any cell with a pin whose
hold slack is under 10 ps; flow/common/vt_twin.tcl stops the stage if a pair's footprints differ
(``make vt-twin-fails`` shows it refusing three pairs that do). On tile-r5 it read (run tile-v1,
three threads, 5 minutes with the final report and GDS):

.. code-block:: text

   [INFO FLW-0760] VT swap: before, worst setup slack -7.71 ps, worst hold slack 2.61 ps
   [INFO FLW-0765] VT swap: round 1, 44 endpoints under 10 ps, 18 cells swapped, worst setup -3.55 ps, worst hold 2.61 ps
   [INFO FLW-0765] VT swap: round 7, 7 endpoints under 10 ps, 1 cells swapped, worst setup 7.81 ps, worst hold 2.61 ps
   [INFO FLW-0766] VT swap: 30 cells swapped in 7 rounds; worst setup -7.71 -> 7.81 ps, worst hold 2.61 -> 2.61 ps

The swapped cells are listed in the stage's report (reports/asap7/rib_tile/vt/vt_swap.txt): on
the ring output ccw_out1[118] the inverter and the OA21 behind inject_stored_q[118]; on the
clock-gate enables the buffers and gates between the ring registers and the row gates; and on
input paths that were within 10 ps, input buffers and six hold buffers whose pins kept more than
10 ps of hold slack. The worst hold slack did not move. The
sign-off run on variant vt (tile-s4, ``signoff run signoff/rib_tile.toml -D variant=vt``) reads:

.. code-block:: text

   func SS setup +9.2 ps   TT +41.6 ps   FF +59.1 ps
   hold SS +11.5 ps        TT +9.2 ps    FF +2.6 ps   (the same in shift and capture)

and ends ``SIGNOFF PASS rib_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, goals, faults, record``. Against tile-s3 on the routed tile, setup at SS went from -9.1 ps
(four endpoints) to +9.2 ps; hold (+2.6 ps at FF), the wire length (329,645 um), DRC (0), LVS and the
routing check are unchanged, and power moved from 14.4984 to 14.4995 mW (leakage of the 30 SLVT
cells). The SLVT share of the tile's cells rises by 30 of 27,132 (0.11 points, estimate from the
swap list; ``make vt-share`` reads the sign-off netlists). The tile's final variant is now vt
(TILE_FINAL_VARIANT in mk/tile.mk); the top built on the base tile (top-r8) has not yet been built
again on it.

The tile rebuilt on a new machine (runs tile-r6 and tile-v2, sign-off run tile-s5)
----------------------------------------------------------------------------------

The machine that held build/ was replaced, and its build folder went with it. The tile was built
again from the committed files with the same thread counts (``make tile-final THREADS=8``, 72
minutes from synthesis to GDS beside a CI run; ``make tile-vt THREADS=3``; ``make tile-views``).
Placement read 51.6% utilization as in tile-r5, the detailed route went 14,929 / 3,166 / 2,718 /
128 / 5 / 1 / 1 / 0 violations, and the swap read the same seven rounds and 30 cells as tile-v1
(worst setup -7.71 -> 7.81 ps, worst hold 2.61 ps). Its sign-off run (tile-s5,
``signoff run signoff/rib_tile.toml -D variant=vt --record -j 3``, 93 minutes) ends
``SIGNOFF PASS rib_tile: 26 passed`` and wrote runs/signoff.csv's tile rows unchanged: setup
+9.232 ps, hold +2.615 ps, 4,686.5 um2 of cells, 329,645 um of wire, 14.5 mW, 21,547 synthesized
cells.

The tile with the tag fix (runs tile-r7, tile-v3, tile-e2 and tile-v4)
----------------------------------------------------------------------

The receive port's tag register changed (runs/ecc_beats.rst), so the tile was built again from
synthesis with the same settings and thread counts. Synthesis gave 21,344 cells (21,547 before),
placement 51.9% utilization, and the detailed route went 13,914 / 3,056 / 2,741 / 107 / 9 / 3 / 0
violations (tile-r7). The new placement lost 40 ps of setup against tile-r5 on one group of paths.
The SLVT swap on the routed tile (tile-v3) swapped 127 cells in three rounds and then found no
more cells to swap:

.. code-block:: text

   [INFO FLW-0766] VT swap: 127 cells swapped in 3 rounds; worst setup -31.71 -> -28.69 ps, worst hold 3.99 -> 3.99 ps

The sign-off command's slack check on that tile (``--only timing``, run tile-t1) read -28.5 ps on
the ring outputs ``ccw_out0`` of ring 2. Every failing path starts at the ring stop's
``inject_valid`` register, whose output selects between the stop's own word and the passing word
for the whole ring word. One repair buffer (``place5069``, BUFx12f) drove 61 of those selects,
spread over the height of the tile, and the wire to the far loads made up most of the loss:

.. code-block:: text

   0.4345 v g_ring[2].u_ring_stop.inject_valid$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
   0.5225 v place5069/Y (BUFx12f_ASAP7_75t_SL)      61 loads, 46.3 fF
   0.6274 v _32148_/Y (AND2x2_ASAP7_75t_SL)         0.105 ns, mostly wire
   0.7048 ^ ccw_out0[11] (out)                      required 0.6763, slack -0.0285

The cells on it were already SLVT, so the swap could do no more. The timing ECO (``make tile-eco``,
run tile-e2) repairs on the flow's extracted parasitics and routes every touched net again. It
resized 62 cells, cloned the select buffer and added 157 hold buffers; 26,432 nets were routed
again with no violation left. Its slack check (tile-t2) read -14.3 ps on 11 of 897 output endpoints
and -4.7 ps on 25 of 12,810 internal ones, with the select now split over two buffers of 30 loads
each, built from LVT cells. The swap then ran on the ECO's result instead of the routed tile
(``TILE_VT_SOURCE = eco`` in mk/tile.mk, run tile-v4):

.. code-block:: text

   [INFO FLW-0766] VT swap: 322 cells swapped in 3 rounds; worst setup -15.68 -> 2.15 ps, worst hold 5.43 -> 5.43 ps

and the sign-off command's slack check on it (tile-t3) passed 45 of 45 items. The full sign-off
run on this tile is tile-s6.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Setup WNS at SS (ps)
     - Source
   * - tile-v3
     - routed tile with 127 SLVT swaps
     - -28.7 (flow), -28.5 (sign-off)
     - tile-t1
   * - tile-e2
     - timing ECO on the routed tile
     - -15.7 (flow), -14.3 (sign-off)
     - tile-t2
   * - tile-v4
     - timing ECO with 322 SLVT swaps
     - +2.2 (flow), slack check passed
     - tile-t3

The tile on its frozen outline (runs tile-r8, tile-e3, tile-v5, tile-e4 and tile-v6)
------------------------------------------------------------------------------------

The smaller synthesis of the tag-fixed RTL made outline.tcl choose 1,074 sites instead of 1,075,
so tile-r7 and its sign-off run tile-s6 were one site (0.054 um) narrower than the outline that
the limits hold, and the block with them (304.830 um). The outline is now frozen at 1,075 sites
by 528 rows (flow/rib_tile/floorplan.mk), and the tile was built again from synthesis (tile-r8,
51.8% utilization; the detailed route went 13,065 / 3,195 / 2,621 / 203 / 8 / 1 / 0 violations).
The same ECO and swap did not close it:

.. list-table::
   :header-rows: 1

   * - Run
     - Step
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
   * - tile-r8
     - routed tile, frozen outline
     - -40.9 (flow)
     - -11.2 (flow)
   * - tile-e3
     - timing ECO, 10 ps setup margin
     - -13.9 (flow)
     - +3.9 (flow)
   * - tile-v5
     - 738 SLVT swaps on tile-e3
     - -7.5 (flow), -7.2 (sign-off slack check, tile-t4)
     - +3.9 (sign-off, FF)
   * - tile-e4
     - timing ECO, 25 ps setup margin (745 resized, 567 hold buffers)
     - -17.4 (flow)
     - +5.0 (flow)
   * - tile-v6
     - 753 SLVT swaps on tile-e4
     - -10.3 (flow), not checked by sign-off
     - +5.0 (flow)

The failing paths of tile-v5 (14 endpoints) run from the ring inputs into the ring registers, for
example ``cw_in0[6]`` to ``g_ring[0].u_ring_stop.ring_word[6]``:

.. code-block:: text

   1.1618 ^ input external delay (0.780 after the reference register's clock, 0.3818)
   1.1985 ^ hold8199/Y (BUFx2_ASAP7_75t_SL)
   1.2182 ^ hold6547/Y (BUFx12f_ASAP7_75t_SL)
   1.2323 ^ input424/Y (BUFx6f_ASAP7_75t_SL)
   1.2453 ^ hold6548/Y (BUFx6f_ASAP7_75t_SL)
   1.2885 ^ ring_word[6] clock (0.3455, 36 ps before the reference register)
   1.2382   required after uncertainty and setup; slack -0.0072

The ring registers hang on the ungated tree and are clocked about 36 ps before the mean register
arrival, which the line buffers' gated rows pull late, while the input budget counts from that
mean. Three hold buffers on each such input then leave no room. The larger ECO margin of tile-e4
made it worse, because its hold repair put 567 more buffers on the same inputs. A later clock on
the ring registers alone would not help, because the same registers launch the passing words onto
the ring outputs, whose paths failed in tile-r7. The ring stage has to fit its input and output
budgets together, so the next attempts are shorter paths on both sides of the ring registers
(fewer hold buffers on the inputs, whose 35 ps minimum input delay needs them, and placement of
the ring registers near their pins). None of that was run. The committed flow keeps the 10 ps
margin of tile-e3, and no tile on the frozen outline is signed off.

Ring budgets: why the ring inputs carried three hold buffers (runs tile-q1 and top-q1)
--------------------------------------------------------------------------------------

Two timing sessions in OpenROAD, one corner each, read the routed tile of run tile-v6 (its own
SPEF, constraints/rib_tile.sdc in mode func) and the routed top of run top-r11 (its own SPEF, the
tile's views of run tile-v6, constraints/aucilla_rib.sdc in mode func). They are diagnostics
outside the flow and the sign-off command.

Tile, ``cw_in0[6]`` into ``g_ring[0].u_ring_stop.ring_word[6]`` (run tile-q1):

.. code-block:: text

   FF hold:  reference register clock 196.96 (early), + 35 input delay, + 4.79 port wire,
             + 13.98 / 11.81 / 8.07 / 7.48 hold8212, hold6547, input424, hold6548  -> 278.13
             ring register clock 243.78 (late), + 8 uncertainty, + 5.63 hold       -> 257.41, slack +20.7
   SS setup: reference register clock 374.06 (late), + 780, + 10.75 port wire,
             + 29.46 / 19.93 / 14.14 / 13.07 (the same four buffers)               -> 1241.43
             ring register clock 342.60 (early) + 943, - 28 uncertainty, - 22.28   -> 1235.33, slack -6.1

Without derates the ring register is clocked 4.4 ps after the reference register at SS and 24.9 ps
after it at FF. The budget counts from the reference register's late clock at SS and its early clock
at FF, and times the ring register on its own early (SS) or late (FF) clock, with no common-path
credit: 36 ps lost at SS and 22 ps at FF. Without its three hold buffers the input would arrive at 244.9 ps at FF and miss
hold by 12.5 ps against 35 ps of input delay, so it needs 47.6 ps. The outputs on the same tile held
61.8 ps at FF (hold slack +26.8 against -35; the narrower tile-v4 held 53.0 in its sign-off slack
check); ring outputs missed setup by up to 11.5 ps at SS there, inputs by up to 6.5 ps.

Top, worst ring hold at FF through the tiles' views (run top-q1): ``u_tile_2/ccw_out1[134]`` to
``u_tile_1/ccw_in1[134]`` +77.2 ps, with 0.36 ps of wire between the two tiles of a row; the top
times both ends on one clock tree with common-path credit, so it does not pay those derates.

Fix: the ring budget's hold on both sides is 50 ps (the sender's outputs hold 50 ps after its mean
register clock, and the receiver assumes 50 ps), which the measured outputs meet and which leaves
the inputs with no hold buffer by the sign-off measure. The timing ECO, which works on extracted
parasitics, no longer adds the flow's 12 ps pre-route margin to ring-input hold
(flow/common/eco_timing.tcl sets parasitics_extracted). The tile was rebuilt from synthesis with
both changes as run tile-r9.

The tile on the 50 ps ring budgets (runs tile-r9, tile-e5, tile-v7; sign-off run tile-s7)
-----------------------------------------------------------------------------------------

The tile was rebuilt from synthesis with the committed flow at eight threads (commit 356f701) on a
new machine with an empty build folder: synthesis to views in 56 minutes. Figures from the flow's
logs:

.. code-block:: text

   global route (tile-r9)   setup -0.8 ps, hold +6.0 ps after the flow's repair (1,920 hold buffers
                            after the tree, 194 at global route), no overflow
   routed (tile-r9)         worst slack -3.40 ps setup (ccw_out0[68]), -2.40 ps hold, as the ECO read it
   timing ECO (tile-e5)     setup +10.7 ps after 13 resizes (12 of them Vt), 189 hold buffers;
                            detailed route clean, 0 antenna violations, 332,769 um of wire
   Vt swap (tile-v7)        3 cells to SLVT, worst setup -0.94 -> +6.86 ps, hold +4.69 ps (flow)

The first sign-off run on it was stopped 6 minutes in: its slack check passed, and the command
failed the check because the pending row ``rib_tile:slack`` no longer covered a miss ("nothing fails
under the pending row rib_tile:slack: remove the row"). The row was removed and the run repeated as
``make signoff-tile`` (``signoff run signoff/rib_tile.toml -D variant=vt --record -j 4``, run
tile-s7, 1,781 s):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 474 s
   PASS  drc          3 of 3 items passed, 1079 s
   PASS  mutants      2 of 2 items passed, 1181 s
   figures: die_area_um2=8713.6 cell_area_um2=4669.6 wire_length_um=3.3277e+05 power_mw=16.343
            period_ns=0.943 setup_slack_ns=0.007157 hold_slack_ns=0.004446 timed_endpoints=41121
   SIGNOFF PASS rib_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Slack by item: output setup +7.2 ps at SS (``g_ring[2].u_ring_stop.inject_valid`` to
``ccw_out0[11]``), input setup +18.9 ps at SS (``ccw_in0[150]``, the ring inputs, -7.2 ps on the
35 ps budget), hold +4.4 ps at SS on ``ccw_in1[130]`` and +5.1 ps at FF (``spine_inject_bit_b[0]``),
output hold +9.1 ps at FF (``ccw_out0[13]``). The ring inputs carry no hold buffer of the budget's
making now; the other figures (mutant survivor 22, coverage, DRC in 36 of 105 windows) are the
command's as printed in its report.

The element input that the top then missed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built from synthesis on tile-v7's views (run top-r12, fourteen threads). After its tree
the flow read all eight ``u_tile_N/elem_rx_ready`` pins short, -7.4 to -13.6 ps at SS, and after its
repair at global route -34.3 ps (``u_tile_5``). The tile itself reads +47.7 ps on that port in
tile-s7 (a timing session on its netlist and SPEF, run tile-q2):

.. code-block:: text

   reference register clock 381.27, + 368.20 input delay (330 + 38.2 offset)       -> 749.47
   elem_rx_ready, hold7835 (22.98), input674 (30.32), NOR2 and OR2 (81.34),
   the enable's fan-out place4185, place4184 (69 loads), place4183 (119.76),
   OR3 and OAI21 (72.64)                                                           -> 1162.79
   u_rx_port.elem_rx_data[47] clock 1269.49 - 28 uncertainty - 30.98 setup         -> 1210.51, slack +47.7

The top's path to the same pin, after the tree (top-r12, flow report):

.. code-block:: text

   reference register clock 574.63, + 389.30 input delay (330 + 59.3 offset), port wire 6.13,
   input556 (BUFx3, SLVT) 18.20, wire 0.11                                         -> 988.37
   u_tile_4/clk 172.86 + 943 - 28 uncertainty - 113.05 view setup                   -> 974.81, slack -13.6

The routed top (base, before its slew ECO, which was stopped) read the same in the sign-off
command's slack check (``signoff run signoff/aucilla_rib.toml -D variant=base -D tile_variant=vt
--only slack --out build/signoff/aucilla_rib-q2``, run top-q2): -12.6 ps at SS from
``elem_rx_ready[4]`` to ``u_tile_4/elem_rx_ready``, 7 of 15,152 endpoints, 39.4 ps in all; hold
+1.8 ps. There the reference register's clock is 587.6 ps, the input delay 379.3 ps, the port and
input buffer 23.7 ps, and ``u_tile_4/clk`` 176.1 ps with 113.0 ps of view setup.

The tile's SDC took the tile pin at the planned 200 ps trunk. The top's tree balances the tiles'
registers to its own and reached the pins at 172.9 ps, 27.1 ps earlier; its input buffer and wire
take 24.4 ps, and the 5% late derate on its clock path to the reference register, 194 ps longer than
the tile's, 9.7 ps. The tile's element inputs now carry that 61 ps at SS (scaled by the clocks at TT
and FF) in constraints/rib_tile.sdc, and the tile and top were built again from synthesis
(commit b157c6c). The outputs' minimum keeps the planned offset, since their hold is timed at the
top and flat with the measured clocks.

The tile with the element-input share (runs tile-r10, tile-e6, tile-v8; sign-off run tile-s8)
---------------------------------------------------------------------------------------------

Commit b157c6c built from synthesis in a fresh clone with an empty build folder (the release build,
eight threads, synthesis to views in about 65 minutes beside other runs). Figures from the flow's
logs:

.. code-block:: text

   global route (tile-r10)  setup -74.9 ps before the flow's repair, +22.5 ps after it (865 resizes,
                            704 of them Vt, 22 buffers); hold 389 buffers, -11.9 ps left on ring inputs
                            against the flow's 12 ps pre-route margin; no overflow
   routed (tile-r10)        worst slack +1.91 ps setup, -4.06 ps hold, as the ECO read it
   timing ECO (tile-e6)     5 setup endpoints, 2 resizes and 2 pin swaps, +10.1 ps; 46 hold buffers,
                            +6.0 ps; routed clean
   Vt swap (tile-v8)        1 cell, worst setup 9.08 -> 16.80 ps, hold +5.22 ps (flow)

The sign-off run (``make signoff-tile`` in that clone, ``signoff run signoff/rib_tile.toml -D
variant=vt --record -j 4``, run tile-s8, 1,711 s):

.. code-block:: text

   figures: die_area_um2=8713.6 cell_area_um2=4674.5 wire_length_um=3.2478e+05 power_mw=16.206
            period_ns=0.943 setup_slack_ns=0.016887 hold_slack_ns=0.005301 timed_endpoints=41121
   SIGNOFF PASS rib_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

The lock check was not applicable there because the clone had no lock beside it; ``signoff lock``
in the same clone, once the lock was placed beside it, printed LOCK PASS (0 of 2 locked files
missing or changed), and the main checkout's tile-s7 run passed its lock check on the same
signoff/ files. Slack by item at SS: output setup +16.9 ps (``u_cmd_port.spine_cmd_data[42]`` to
``spine_cmd_data[42]``), ring-input setup +18.2 ps (``ccw_in1[150]``), hold +6.5 ps; at FF hold
+5.3 ps (a scan-shift path in the line buffers) and output hold +12.7 ps. ``elem_rx_ready`` reads
+67.7 ps against its new 445.0 ps input delay (330 + 54.0 offset + 61 share), where tile-s7 read
+47.7 ps against 368.2 ps: the flow, seeing the path as critical, made it about 97 ps faster (an
estimate from the two slacks and budgets, whose reference registers differ).

The tile with the four RTL mends (runs tile-r11, tile-e7, tile-v9; sign-off run tile-s10)
-----------------------------------------------------------------------------------------

The mends of runs/rtl_mends.rst change two tile modules (``rib_cmd_port.sv``, one flop;
``rib_buffer_pool.sv``, the credited limit of the free-buffer rule). The tile was built from
synthesis on a new machine with an empty build folder (commit d3d87b6, eight threads, synthesis to
views in 104 minutes beside the bench builds). The tile flow now reads only the tile's own RTL
files, so that later changes to the top's RTL keep its stages. Figures from the flow's logs:

.. code-block:: text

   synthesis (tile-r11)     21,498 cells (tile-r10: 21,344), 6,388 flops (6,387)
   placement                setup +11.9 ps, 52.1% of the frozen core
   clock tree               insertion 302.0 to 331.9 ps, skew 29.9 ps (SS); setup +0.7 ps, hold +5.8 ps
   global route             setup -84.7 ps before the flow's repair, +19.9 ps after it (1,029 resizes,
                            777 of them Vt, 45 buffers, 27 clones); hold 250 buffers, -15.9 ps left
                            against the 6 ps margin; no overflow (51.6% usage)
   detailed route           0 violations after the last pass, 0 antenna violations (1,774 s)
   routed (tile-r11)        worst slack -36.86 ps setup, -1.08 ps hold, as the ECO read it
   timing ECO (tile-e7)     33 setup endpoints, 75 resizes (36 Vt), 14 pin swaps, 1 clone, +10.8 ps;
                            287 hold buffers, +6.0 ps; routed clean (2,249 s with the new route)
   Vt swap (tile-v9)        0 cells, worst setup 14.73 ps, hold +4.52 ps (flow)

The sign-off run (``make signoff-tile SIGNOFF_JOBS=4``, that is ``signoff run
signoff/rib_tile.toml -D variant=vt --record -j 4``, run tile-s10, 3,230 s):

.. code-block:: text

   figures: die_area_um2=8713.6 cell_area_um2=4701.5 wire_length_um=3.2913e+05 power_mw=16.392
            period_ns=0.943 setup_slack_ns=0.014881 hold_slack_ns=0.00542 timed_endpoints=41127
   SIGNOFF PASS rib_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Slack by item at SS: output setup +14.9 ps (``g_ring[1].u_ring_stop.inject_dest_q[0]`` to
``cw_out1[145]``), ring-input setup +15.0 ps (``ccw_in1[150]``), hold +6.8 ps; at FF hold +5.4 ps
(``elem_tx_data[116]``) and output hold +10.2 ps. IR drop 0.372% on VDD and 0.371% on VSS at the
tile's own workload power (16.39 mW at TT). Coverage 100% of 338 lines and 88 branches. Mutants:
26 of 30 caught in the draw over all modules (the bar is 26) and 20 of 20 in control logic. The
four survivors are all in the free-buffer logic that the mend touched
(``rib_buffer_pool.sv`` lines 299, 344 and 347); the bench's checks do not yet catch them.
The run took 54 minutes against 29 for tile-s8, most of it in bench, gatesim and mutants, which
now run the nearest-neighbour sweep.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-s8 (release 1.0)
     - tile-s10 (mended RTL)
   * - setup, SS
     - +16.9 ps
     - +14.9 ps
   * - hold, FF
     - +5.3 ps
     - +5.4 ps
   * - cell area
     - 4,674.5 um2
     - 4,701.5 um2
   * - power, TT, workload
     - 16.21 mW
     - 16.39 mW
   * - mutants, all / control
     - 29 of 30 / 20 of 20
     - 26 of 30 / 20 of 20
