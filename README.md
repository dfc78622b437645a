# Aucilla-RIB

Aucilla-RIB is the four-ring data interconnect of a heterogeneous multicore processor, built in
ASAP7 for a 1.06 GHz ring clock. Eight ring stops sit on two clockwise and two counter-clockwise
rings. Each stop is one hardened tile, `rib_tile`, placed eight times in two rows; the lower row is
the same tile turned 180 degrees so that the rings close into a loop. The top level, `aucilla_rib`,
holds the tiles, the data arbiter that grants one 128-byte line transfer per cycle, the command
concentrator that reflects one command per cycle to every stop, and an AXI4-Lite register port at
530 MHz. The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst).

![Routed tile, rib_tile](runs/rib_tile_routed.png) ![Routed top of run top-e3 (the eco top, rebuilt byte for byte in top-e4), aucilla_rib, with the eight tiles as blocks](runs/aucilla_rib_routed.png)

The block is **signed off at both levels**. The tile's sign-off run on the threshold-voltage swap
of the routed tile ends SIGNOFF PASS rib_tile, with +9.2 ps of setup at SS and +2.6 ps of hold at
FF (run tile-s4, and tile-s5 on the same tile rebuilt from the committed files on a new machine,
with every figure equal). The top's final result is the slew ECO on the routed top (flow variant
eco, runs top-e3 and its rebuild top-e4). Its full sign-off run top-s8 ends `SIGNOFF PASS
aucilla_rib: 29 passed` (not applicable: frozen, antenna, rebuilt, faults, record), with +16.6 ps
of setup at SS and +1.6 ps of hold at FF, and the tile's report of tile-s5 behind its levels
check. The run before it (top-s7) failed only on the time-out of the routing check's router
checker on one strip; with patience = 6 (signoff/aucilla_rib.toml) every strip ended and the check
passed with no violation. The items still open, none of them a failed check, are under Status.

## Targets and results

Measured figures are from the runs named in [runs/runs.rst](runs/runs.rst) (tile-s4 is the tile's
sign-off run on its threshold-voltage swap, run tile-v1 on the routed tile of run tile-r5, and
tile-s5 the same run on that tile rebuilt, with the same figures; top-s8 is the top's full sign-off
run on its final result, the eco top of run top-e4 (SIGNOFF PASS), top-s7 the one before it on the
same layout, and top-s3 the one on the routed top of run top-r8; flat-t6 the flat timing and clock
tree on tile-s5 and top-s8's netlist and SPEF, with the same figures as flat-t5 on the partial run
top-s6 of the same layout; flat-t3 and flat-t4 the same on earlier tops) and from `make bench`. Slack is the sign-off command's,
on its own extraction, at SS (0.63 V, 100 C) with 5% OCV for setup and at every corner for hold.
The top of top-r8 holds the tile before the swap (variant base, sign-off run tile-s3, -9.1 ps);
flat-t3 times top-r8's netlist with the swapped tile's, whose wires and pins are the same.

| target | required | measured | from |
|---|---|---|---|
| ring clock, setup at SS, 28 ps uncertainty | 943 ps, WNS >= 0 | tile +9.2 ps; top (eco) +16.6 ps through the tile's OCV-corrected views (TT +161.1, FF +237.9; shift and capture +1603.8 at SS; TNS 0); flat +10.5 ps. Before: top-r8 +7.6 ps, flat -5.9 ps on element inputs elem_rx_ready, which the views missed by leaving out the tile's OCV | tile-s5, top-s8 (as top-s7), flat-t6 (as flat-t5); top-s3, flat-t3 |
| hold at SS, TT and FF, 8 ps uncertainty | WNS >= 0 | tile +11.5 / +9.2 / +2.6 ps; top (eco) +17.3 / +12.6 / +1.6 ps in every mode, TNS 0; flat +18.8 / +1.5 ps (SS / FF). Before: top-r8 +25.5 / +15.4 / +6.2 ps, flat on top-r9 +0.5 ps at FF | tile-s5, top-s8 (as top-s7), flat-t6 (as flat-t5); top-s3, flat-t4 |
| tile cells | about 24,000 | 21,547 synthesized, 27,132 routed, without taps, fill and decap | tile-s4 |
| top cells | about 16,000 | 25,304 in the eco top's netlist, without taps, fill and decap (13,799 in the size check, buffers and ties aside; 23,799 on top-r8) | flat-t5 (`make vt-share`), top-s7 |
| placed total | about 208,000 | 242,360 flat (8 x 27,132 + 25,304), without taps, fill and decap | `make vt-share` on tile-s5 and the eco top (flat-t5) |
| line buffers per stop | 2 to 4, nearest 24,000 cells | 4 (20,531 cells against 17,051 at 3, first synthesis) | [runs/line_buffers.rst](runs/line_buffers.rst) |
| nearest-neighbour concurrency | at least 10 transfers | 10.23 | bench run nearest, tile-s4 |
| delivered bytes per cycle | 160 | 119.0 (no more than 128 can be delivered by eight 128-bit ports with one grant per cycle) | bench run nearest, tile-s4 |
| command reflection | at most 8 cycles | 6 | bench run cmd_latency, tile-s4 |
| testbench | every run passes | 15 of 15 items, and on both netlists from four starts (gatesim, 24 of 24) | tile-s4, top-s3 |
| coverage | 90% of lines and branches | tile 100% / 100%, top 100% / 99.05% | tile-s4, CI |
| mutants | 85% of 30, and 70% of 20 in control logic | tile 28 of 30 (93.3%) and 20 of 20; top 28 of 30 (one more proved equivalent) and 19 of 20, survivors named in its notes; outside the sign-off command, the rule checks refuse four of the five survivors (the fifth argued unreachable) | tile-s4, top-s7, top-s8, rule-f1 |
| tile shape and utilization | 1:2.4, 52% at first placement | 60.210 x 144.720 um (1:2.404), 51.6% placed, 57.2% routed | tile-r5, tile-s4 |
| channels between tiles | at most 10 um | 8.046 um | top-r8 |
| clock insertion and skew, flat | at most 595 ps and 100 ps | insertion 580.0 ps, skew 66.6 ps over 54,899 flops; element-port flops at a mean of 549.8 ps (541.1 to 559.7) | flat-t5 and flat-t6, `make clock-tree` |
| static IR drop at 1.25 x workload power, per rail | 3% (tile 0.625%, top 2.375% shares) | every tile copy VDD 0.498%, VSS 0.483%; top VDD 1.595%, VSS 1.610%; worst tile and top together 2.108% (at 1 x: tile 0.398% / 0.387%, top 1.276% / 1.288%) | `make ir-instances` on tile-s5 and top-s7, and on top-s8 |
| SLVT share of cells | at most 32% | 3.41% flat (tile 3.33%, top 4.14%), without taps, fill and decap | `make vt-share` on tile-s5 and the eco top (flat-t5) |
| power at the workload (TT) | reported | tile 14.50 mW (clock 2.91, sequential 4.98, combinational 6.61, leakage 0.05); the top's own cells 9.7 mW (clock 3.31, sequential 2.92, combinational 3.43, leakage 0.04); the block 125.7 mW with the eight tiles at 14.5 mW each | tile-s4, tile-s5, top-s7 |
| routing, DRC, LVS | clean | tile 0 router violations, routing check, DRC 0 (36 of 105 windows) and LVS pass; eco top 0 router violations (7,712 / 876 / 541 / 10 / 3 / 3 / 0 over the passes), routing check 6 of 6 (0 violations, 0 shorts, 0 of 33,964 nets open), DRC 0 on 205 of 1,023 windows (markers of the 18 rules that stock blocks break too set aside), LVS 7 of 7 (0 shorts, 0 of 33,966 nets open) | tile-s4, tile-s5, top-e4, top-s8 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (tile-s4, and tile-s5 on the rebuilt tile); top SIGNOFF PASS, 29 passed (top-s8). Before: top-s7 FAIL on the routing checker's time-out, top-s3 on top-r8 FAIL by a stale pending row, top-s4 on top-r9 failed electrical | tile-s4, tile-s5, top-s8; top-s7, top-s3, top-s4 |

## Using the repository

`make test` is the test command, and CI runs it through `.ci/run`. It runs the sign-off command's
lock, design, bench and coverage checks at both levels with mutants at the top, the reference
model's self-test, the four-state Icarus check, the refusal cases of the IR, SLVT and hand-off
checks, of the threshold-voltage swap's footprint check and of the views' OCV losses, the rule
checks bound into the RTL with their refusal cases, the tile's flow through placement with the
floorplan check and the scan shift simulation and their failing cases, and the sign-off command's
early checks on the placed tile and on the synthesized top. It takes about 30 minutes.

| target | what it builds |
|---|---|
| `make bench` | the 12 testbench runs under Verilator, outside the sign-off command |
| `make xcheck` | the four-state Icarus run (about 6 minutes); `make xcheck-fails` its bad input |
| `make rule-check` | the rule checks of tb/rule_checks.sv bound into the RTL (free-buffer rule of every buffer pool, row clock edges, grant ring register) under seven runs of the block's bench and under the one-tile random bench tb/pool_rule_tb.sv (40 seeds and its directed trials), about 7 minutes; `make rule-check-fails` the mutant check's survivors written into copies of the RTL, each of which must be refused (about 15 minutes) |
| `make model` | the reference model's table and review cases, and the Murphi models (about 15 minutes, not in CI) |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-eco`, `tile-vt` | the tile's flow stages, each rerun only when the content of its inputs changes; `tile-vt` swaps cells on near-critical paths for their SLVT twins on the routed tile without touching a wire |
| `make tile-views` | the tile's LEF and Liberty (SS, TT, FF, one session each) from its final result (TILE_FINAL_VARIANT, vt by default), the inputs' setup and hold arcs carrying the tile's OCV losses |
| `make top-place` ... `make top-eco`, `make top-views` | the same stages for the top, with the tile as a macro |
| `make top-capped` | the top's global route routed in detail with the router stopped after `TOP_CAPPED_PASSES` passes (flow variant capped), so that a top whose route has not converged still reaches GDS and a sign-off run; `signoff run signoff/aucilla_rib.toml -D variant=capped` judges it |
| `make signoff` | both levels to GDS, the sign-off command on the tile and then on the top, the top's views and `make checks` (hours; use `make -k`) |
| `make checks` | the project's own checks on the sign-off runs: flat timing, insertion and skew, IR per instance at 1.25 times the workload power, SLVT share; `make checks-fail` their bad inputs |
| `make scan-shift` | the shift simulation through every chain of the final tile and of the top through its tiles |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC and grid files of both levels in `build/handoff/` |
| `make tile-check`, `make top-check` | the floorplan and scan checks on the placed databases |

Results go to `build/`.

Tools the project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with its ASAP7 platform, Yosys with its built-in slang front end,
Verilator 5, Icarus Verilog, KLayout's Python module, Python 3.11, and `rumur` for the Murphi models
(Debian package, installed by `.ci/run` where missing).

## Status

RTL freeze: the RTL of both levels is frozen at commit 1c4e04d, the last change to `rtl/`. The
sign-off runs of this state called for no further RTL change. Coverage runs in CI at both levels.

Done in this state of the repository:

- The tile from RTL to GDS on tracks that survive its 180-degree turn (flow/common/tracks.tcl),
  with four scan chains and lockup latches, its own clock tree, the planned grid, and its abstract
  and timing views written one corner a session. The last 9.1 ps of setup were closed by swapping
  30 cells on near-critical paths for their SLVT twins on the routed tile (`make tile-vt`, run
  tile-v1): the twins' pins and obstructions are the same, so no wire changed. Its sign-off run
  (tile-s4) is SIGNOFF PASS.
- The tile's abstract gives each pin its own routed wire from the tile database
  (flow/rib_tile/pin_wires.py and abstract_pins.py): the top's router converges on it, and the top's
  LVS finds no short or open at the tile pins.
- The tile's timing views now carry, on each input's setup and hold arcs, the loss that the SDC's
  derates cost that port inside the tile (flow/common/ocv_deltas.tcl, ocv_views.py), because the
  model writer leaves derates out; on top-r8's netlist the corrected SS view reads -7.2 ps at
  elem_rx_ready where the old one read +28.2 ps and flat timing -5.9 ps. Clock-to-output arcs keep
  no derate (one arc serves late and early); doc/integration.rst says so.
- The top from RTL to GDS (run top-r8): all eight tiles' pins on its tracks, its trunk, H-tree and
  delay chains balanced to the tiles, hold between clk and axi_clk repaired after the tree
  (flow/aucilla_rib/hold_fix.tcl, 8 ps margin), two scan chains, the planned grid with a row of
  clearance at the die's edges, bump feed points, global route without overflow and a detailed route
  with no violation. Its sign-off run (top-s3) passes lock, placement, size, structure, design,
  grid, equiv, parasitics, electrical, corners, slack, crossings, macros, bench, gatesim, coverage,
  power, rtl, ir, lvs, exceptions, clocks, constrained, sdc, drc, mutants and goals, and every item
  of the routing check; top-s2's misses (slew, hold, AXI port delays, DRC) are gone.
- The slew ECO on the routed top (`make top-eco`, flow variant eco, the top's final result): the
  first full sign-off run on top-r9 (top-s4) failed electrical on 37 pins over 0.32 ns, all but one
  on one BUFx10 net of 97 loads whose slew the wire makes (0.359 ns at FF). flow/common/eco_timing.tcl
  runs repair_design alone with 10% slew and capacitance margins on the flow's SPEF, which split
  that net with a BUFx24 and resized one INVx2, and routes every net again from its guides, since
  the incremental route twice stopped on DRT-1231 at an untouched flop (runs top-e1 and top-e2). The
  result routes with no violation (top-e3). An STA of its final database on the flow's SPEF
  (outside the sign-off command) read no slew or capacitance violator at any corner, setup +16.6 ps
  at SS and hold +1.6 ps at FF.
- The full sign-off run on the eco top (top-s8, 4 hours 59 minutes at 14 cores, most of it the
  routing check's six router-checker strips at four threads): SIGNOFF PASS aucilla_rib, 29 checks
  passed, among them slack (45 of 45), electrical (19 of 19), clocks, sdc, constrained, exceptions,
  crossings, power, ir, drc, lvs, routing (6 of 6, 0 violations), bench, gatesim, coverage, mutants
  and levels (the tile's report of tile-s5 says PASS). The run before it on the same layout
  (top-s7) failed only on the routing checker's time-out at patience = 2. `make ir-instances` on
  tile-s5 and top-s8 passes (2.108% of 3% at 1.25 times the workload power), and `make handoff`
  wrote both levels' views from the final results.
- The scan shift simulation on the eco top and the rebuilt tile (`make scan-shift`): SCAN SHIFT PASS
  aucilla_rib, chains 0 to 33, 55,012 of 55,012 scan flops, 2,086 shift cycles (1,516 s); the
  tile's four chains pass too.
- A rebuild from the committed files alone: the machine that held build/ was replaced, and the
  tile, its swap, its views, the top and its ECO were built again with the same thread counts
  (runs tile-r6, tile-v2, top-r10, top-e4). Every figure compared repeats: the tile's sign-off run
  on the rebuild (tile-s5) is SIGNOFF PASS and left runs/signoff.csv unchanged, and the top's
  router and ECO counts equal top-r9's and top-e3's.
- The project's own checks, each seen to refuse its bad inputs: scan shift simulation (passes on
  the routed tile and through all 34 chains of the eco top), four-state simulation
  (passes), flat timing (fails on top-r8 by 5.9 ps, flat-t3; passes on top-r9, flat-t4, and on the
  eco top, flat-t5: +10.5 ps setup at SS, +1.5 ps hold at FF), insertion and skew (passes, 580.0 ps
  and 66.6 ps), IR drop per
  instance at 1.25 times the workload power (passes, 2.108% of 3%), SLVT share (passes), floorplan
  and channel check.
- Hand-off targets for GDS, LEF, Liberty, netlist, SPEF, SDC and grid files of both levels.

Open, with their figures in [signoff/pending](signoff/pending) where they are misses against the
specification (no sign-off check fails):

- The top's own views carry no OCV loss, and the tile's clock-to-output arcs carry none (one arc
  serves late and early analysis); flat timing is the check across the levels.
- The sign-off command's mutant check leaves two survivors in the tile (20 and 22, in the buffer
  pool's free-buffer decisions) and three at the top (1, an inverted clock of one row gate in a
  line buffer; 29, the buffer pool's offer_stay term; 106, an arbiter grant-ring register that loads
  on every cycle instead of on a pop). Its benches may not reach inside the design, so its counts
  stay. The project's rule checks (`make rule-check`, tb/rule_checks.sv) compare every buffer pool's
  decisions with the specification's free-buffer rule in every cycle, every row clock edge with the
  ring clock and every grant ring with its grants, under the block's bench and a one-tile random
  bench; `make rule-check-fails` writes each survivor into a copy of the RTL and sees 20, 22, 1 and
  106 refused (runs/rule_checks.rst, runs rule-c1 and rule-f1). Survivor 29 is not refused: no run
  reaches the state it changes, and by reasoning on the RTL (no proof run) that state cannot be
  reached; the argument is in runs/rule_checks.rst. It stays listed as caught by no test.
- The 160 bytes per cycle of the requirement, which these ports cannot deliver, and the twelve
  transfers that the requirement expects at four buffers, which one grant per cycle caps at 11.
- Errors on consecutive beats of one line cannot be produced from the ports, so that review case
  is covered only with errors a few beats apart.
- The four-state check takes about 6 minutes, most of it Icarus elaborating the SEC-DED column
  function; a package constant would cut it to seconds, but the RTL is frozen.
