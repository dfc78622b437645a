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

![Routed tile, rib_tile](runs/rib_tile_routed.png) ![Routed top, aucilla_rib, with the eight tiles as blocks](runs/aucilla_rib_routed.png)

The block is **not signed off**. The tile is routed to GDS and the sign-off command has run in
full on it (run tile-s3, SIGNOFF OPEN: every check passes but slack, by 9.1 ps of setup at SS,
which signoff/pending lists). The top is routed to GDS with no router violation and every pin of
the eight tiles on its tracks (run top-r7), and the sign-off command has run on it (run top-s2):
grid, IR and LVS now pass; electrical (slew on one net), SDC (the AXI port delays, by 4.2 ps), DRC
(4 markers) and hold (-4.0 ps at FF on 5 scan links) do not. When this state was landed the run
had not ended: its routing check was reading the layout a second time, strip by strip, and levels
had not reported, so top-s2 has no verdict and wrote no record. The misses and their causes are
under Status and in [signoff/pending](signoff/pending).

## Targets and results

Measured figures are from the runs named in [runs/runs.rst](runs/runs.rst) (tile-s3 is the tile's
sign-off run on the routed tile of run tile-r5; top-s2 is the top's sign-off run on the routed top of
run top-r7; flat-t2 the flat timing of both sign-off runs' netlists and SPEF) and from `make bench`.
Slack is the sign-off command's, on its own extraction, at SS (0.63 V, 100 C) with 5% OCV for
setup and at every corner for hold.

| target | required | measured | from |
|---|---|---|---|
| ring clock, setup at SS, 28 ps uncertainty | 943 ps, WNS >= 0 | tile -9.1 ps (one ring output; -4.6 ps on three clock-gate enables inside); top passes with the tile's views; flat -4.6 ps (the same enables in each copy) | tile-s3, top-s2, flat-t2 |
| hold at SS, TT and FF, 8 ps uncertainty | WNS >= 0 | tile +11.5 / +9.2 / +2.6 ps; top passes at SS and TT, -4.0 ps at FF in every mode on 5 scan links from axi_clk registers into clk registers (TNS -14.8 ps); flat +16.4 ps (SS), -4.0 ps (FF) | tile-s3, top-s2, flat-t2 |
| tile cells | about 24,000 | 21,547 synthesized, 27,132 routed, without taps, fill and decap | tile-s3 |
| top cells | about 16,000 | 22,749 in the sign-off netlist, without taps, fill and decap | top-s2 |
| placed total | about 208,000 | 239,805 flat (8 x 27,132 + 22,749), without taps, fill and decap | `make vt-share` on tile-s3 and top-s2 |
| line buffers per stop | 2 to 4, nearest 24,000 cells | 4 (20,531 cells against 17,051 at 3, first synthesis) | [runs/line_buffers.rst](runs/line_buffers.rst) |
| nearest-neighbour concurrency | at least 10 transfers | 10.23 | bench run nearest, tile-s3 |
| delivered bytes per cycle | 160 | 119.0 (no more than 128 can be delivered by eight 128-bit ports with one grant per cycle) | bench run nearest, tile-s3 |
| command reflection | at most 8 cycles | 6 | bench run cmd_latency, tile-s3 |
| testbench | every run passes | 15 of 15 items, and on both netlists from four starts (gatesim, 24 of 24) | tile-s3 |
| coverage | 90% of lines and branches | tile 100% / 100%, top 100% / 99.05% | tile-s3, CI |
| mutants | 85% of 30, and 70% of 20 in control logic | tile 28 of 30 (93.3%) and 20 of 20; top 28 of 30 and 19 of 20 (`signoff run --only mutants`); the check passes in top-s2 | tile-s3, top-s2 |
| tile shape and utilization | 1:2.4, 52% at first placement | 60.210 x 144.720 um (1:2.404), 51.6% placed, 57.2% routed | tile-r5, tile-s3 |
| channels between tiles | at most 10 um | 8.046 um | top-r7 |
| clock insertion and skew, flat | at most 595 ps and 100 ps | insertion 589.1 ps, skew 72.8 ps; element-port flops at a mean of 551.8 ps | flat-t2, `make clock-tree` |
| static IR drop at 1.25 x workload power, per rail | 3% (tile 0.625%, top 2.375% shares) | tile 0.498% (0.398% at 1x, worst rail); top VDD 1.20%, VSS 1.29% at 1x (limit 1.9%); per instance at 1.25x not computed; the per-copy table needs the report that the unfinished top-s2 did not write | tile-s3, top-s2 |
| SLVT share of cells | at most 32% | 3.35% flat (tile 3.22%, top 4.65%), without taps, fill and decap | top-s2, tile-s3, `make vt-share` |
| power at the workload (TT) | reported | tile 14.50 mW (clock 2.91, sequential 4.98, combinational 6.61, leakage 0.05); the top's own cells 9.41 mW (sum of the sign-off run's instance table); the IR run's total with the eight tiles is 125 mW | tile-s3, top-s2 |
| routing, DRC, LVS | clean | tile 0 router violations, DRC 0 and LVS 7 of 7; top 0 router violations, LVS clean (0 shorts, 0 opens), DRC 4 markers (M6.W.3 twice at the clk pin, V4.S.1-2-3 twice at tile pins); the sign-off routing check found 15 markers in two of its strips (the check had not ended) | tile-s3, top-r7, top-s2 |
| sign-off | SIGNOFF PASS at both levels | tile OPEN (slack); top no verdict, run not ended (electrical, sdc, drc, slack and routing fail so far; levels not reported) | tile-s3, top-s2 |

## Using the repository

`make test` is the test command, and CI runs it through `.ci/run`. It runs the sign-off command's
lock, design, bench and coverage checks at both levels with mutants at the top, the reference
model's self-test, the four-state Icarus check, the refusal cases of the IR, SLVT and hand-off
checks, the tile's flow through placement with the floorplan check and the scan shift simulation
and their failing cases, and the sign-off command's early checks on the placed tile and on the
synthesized top. It takes about 30 minutes.

| target | what it builds |
|---|---|
| `make bench` | the 12 testbench runs under Verilator, outside the sign-off command |
| `make xcheck` | the four-state Icarus run (about 6 minutes); `make xcheck-fails` its bad input |
| `make model` | the reference model's table and review cases, and the Murphi models (about 15 minutes, not in CI) |
| `make tile-place`, `tile-cts`, `tile-grt`, `tile-route`, `tile-final`, `tile-eco` | the tile's flow stages, each rerun only when the content of its inputs changes |
| `make tile-views` | the tile's LEF and Liberty (SS, TT, FF, one session each) from its final result (TILE_FINAL_VARIANT, base by default) |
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
  and timing views written one corner a session. Its sign-off run in full (tile-s3) is OPEN with
  slack alone open.
- The tile's abstract gives each pin its own routed wire from the tile database
  (flow/rib_tile/pin_wires.py and abstract_pins.py): the top's router converges on it, and the top's
  LVS finds no short or open at the tile pins.
- The top from RTL to GDS (run top-r7): all eight tiles' pins on its tracks, its trunk, H-tree and
  delay chains balanced to the tiles, hold between clk and axi_clk repaired in a one-corner session
  after the tree (flow/aucilla_rib/hold_fix.tcl), two scan chains, the planned grid with a row of
  clearance at the die's edges, bump feed points, global route without overflow, and a detailed
  route with no violation. The sign-off command has run on it (top-s2).
- The project's own checks, each seen to refuse its bad inputs: scan shift simulation (passes on
  the routed tile and through all 34 chains of the routed top), four-state simulation (passes),
  flat timing (fails: -4.6 ps setup inside each tile copy, -4.0 ps hold at FF), insertion and skew
  (passes), IR drop per instance at 1.25 times the workload power (needs the top's sign-off report),
  SLVT share (passes), floorplan and channel check.
- Hand-off targets for GDS, LEF, Liberty, netlist, SPEF, SDC and grid files of both levels; the
  top's views were written from run top-r7 (`make top-views`); `make handoff` also needs the
  per-instance IR table, which needs the top's sign-off report.

The flow as committed carries, after run top-r7, one fix for each of top-s2's misses but the routing
check's: the forwarded clock's chain one stage shorter (SDC), a hold repair margin of 8 ps instead of
2 ps (hold), a 20% slew margin at the top's global route (slew), a clk pin three M6 widths tall
(M6.W.3), and the cuts of the tile pins' own vias as obstructions in the abstract (V4.S.1-2-3). Run
top-r8 took the top with them from synthesis to GDS (hold repair -31.8 to +5.9 ps with 1,273
buffers on the estimate, no overflow, detailed route 7,153 / 835 / 523 / 4 / 0 violations), but
its sign-off run had not ended when this state was landed, so the figures above are still those of
top-r7 and top-s2.

Open, with their figures in [signoff/pending](signoff/pending):

- Tile setup: 9.1 ps at one ring output and 4.6 ps on three clock-gate enables of the buffer pool
  at SS. The timing ECO now routes clean (every signal net routed again, run tile-e4) but leaves
  18 such enables up to 9.5 ps short, so the routed database stays final.
- Top hold: -4.0 ps at FF on 5 scan links from the AXI registers into the counters (SS and TT
  pass); the one-corner hold repair aimed at +2.0 ps on placement estimates. A larger margin is the
  fix (not yet run).
- Top slew: one net of 96 loads (net5004) at 0.351 ns at SS against 0.32 ns; the top's global route
  keeps no slew margin, the tile's keeps 25%.
- Top SDC: the forwarded clock reaches axi_clk_out at 599.2 ps at SS, after the 595 ps at which the
  AXI master clocks, so the AXI port delays are 4.2 ps easier than the specification's; its chain
  needs one stage less.
- Top DRC: the clk pin is 0.064 um tall on M6 (rule M6.W.3 forbids an even multiple of the minimum
  width), and the top's router put two V4 vias beside the tile's own via at the end of a pin wire
  (V4.S.1-2-3), because the abstract has no cut layers.
- Top routing check: the sign-off command's own routing check finds markers that the router's last
  pass did not (M3 spacing and end-of-line keep-outs, one corner spacing on M4; 15 in the strips read
  by the time of landing).
- The top's levels check cannot pass while the tile's own run is OPEN.
- Two tile mutants and two top mutants survive; the two in the tile's buffer pool change only
  when a credit goes out, which the specification leaves free at the ports.
- The 160 bytes per cycle of the requirement, which these ports cannot deliver, and the twelve
  transfers that the requirement expects at four buffers, which one grant per cycle caps at 11.
- Errors on consecutive beats of one line cannot be produced from the ports, so that review case
  is covered only with errors a few beats apart.
- The four-state check takes about 6 minutes, most of it Icarus elaborating the SEC-DED column
  function; a package constant would cut it to seconds, but the RTL is frozen.
