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

![Routed tile, rib_tile](runs/rib_tile_routed.png)

The block is **not signed off**. The tile is routed to GDS and the sign-off command has run in
full on it (SIGNOFF FAIL: mutants, slack, electrical; the bench has since caught the mutants). The
top is globally routed; its detailed route had not converged (232 violations after eight passes, at the
lower tiles' ring pins) and was stopped, so the top's sign-off run has not been made. The misses are
listed in [signoff/pending](signoff/pending).

## Targets and results

Measured figures are from the runs named in [runs/runs.rst](runs/runs.rst) (tile-s2 is the tile's
sign-off run; flat-e1 the flat timing of the globally routed top with the routed tiles, an estimate)
and from `make bench`. The tile's slack is the sign-off command's, on its own extraction, at SS
(0.63 V, 100 C) with 5% OCV for setup and at every corner for hold.

| target | required | measured | from |
|---|---|---|---|
| ring clock, setup at SS, 28 ps uncertainty | 943 ps, WNS >= 0 | tile -7.3 ps (one ring output; one spine input -5.8 ps); flat estimate +5.2 ps with the top at global route | tile-s2, flat-e1 |
| hold at SS, TT and FF, 8 ps uncertainty | WNS >= 0 | tile -5.6 / -4.1 / -3.2 ps on 46 to 49 ring inputs; flat estimate in func -5.5 ps at SS and -17.7 ps at FF (clk to axi_clk), in shift and capture -119.4 ps (AXI inputs) | tile-s2, flat-e1 |
| tile cells | about 24,000 | 21,547 synthesized, 26,667 placed without taps and fill | tile-s2 |
| top cells | about 16,000 | 22,763 at global route, without taps and fill | top-r1 |
| placed total | about 208,000 | 236,099 (8 x 26,667 + 22,763) | tile-s2, top-r1 |
| line buffers per stop | 2 to 4, nearest 24,000 cells | 4 (20,531 cells against 17,051 at 3, first synthesis) | [runs/line_buffers.rst](runs/line_buffers.rst) |
| nearest-neighbour concurrency | at least 10 transfers | 10.23 | bench run nearest |
| delivered bytes per cycle | 160 | 119.0 (no more than 128 can be delivered by eight 128-bit ports with one grant per cycle) | bench run nearest |
| command reflection | at most 8 cycles | 6 | bench run cmd_latency |
| testbench | every run passes | 12 of 12, and on both netlists from four starts (gatesim) | tile-s2 |
| coverage | 90% of lines and branches | tile 100% / 100%, top 100% / 99.05% | tile-s2, CI |
| mutants | 85% of 30, and 70% of 20 in control logic | top 28 of 30 and 19 of 20; tile 28 of 30 and 20 of 20 (24 of 30 in tile-s2, before four new bench checks) | `signoff run --only mutants` on this bench |
| tile shape and utilization | 1:2.4, 52% at first placement | 60.210 x 144.720 um (1:2.404), 51.6% placed, 56.8% routed | tile-p6, tile-s2 |
| channels between tiles | at most 10 um | 8.046 um | top-p5 |
| clock insertion and skew, flat | at most 595 ps and 100 ps | skew 58.4 ps; insertion 602.2 ps at the AXI registers, 586 ps at most elsewhere (estimate) | flat-e1, `make clock-tree` |
| static IR drop at 1.25 x workload power, per rail | 3% (tile 0.625%, top 2.375% shares) | tile 0.476% (0.381% at 1x); top not measured | tile-s2 |
| SLVT share of cells | at most 32% | 3.03% (top from its global-route netlist) | tile-s2, top-r1, `make vt-share` |
| power at the workload (TT) | reported | tile 14.32 mW; top not measured | tile-s2 |
| routing, DRC, LVS | clean | tile 0 router violations, DRC and LVS pass; top: global route without overflow, detailed route stopped at 232 violations | tile-s2, top-r1 |
| sign-off | SIGNOFF PASS at both levels | tile FAIL (mutants, slack, electrical); top not run | tile-s2 |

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
| `make tile-views` | the tile's LEF and Liberty (SS, TT, FF, one session each) from its ECO result |
| `make top-place` ... `make top-eco`, `make top-views` | the same stages for the top, with the tile as a macro |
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

- The tile from RTL to GDS, and the top through global route, with scan chains (four per tile with
  lockup latches, two at the top), the tile's own clock tree, the top's trunk, H-tree and balanced
  delay chains, the planned grids and bump feed points, and the tile abstract and timing views
  written one corner a session.
- The sign-off command in full on the tile (run tile-s2).
- The project's own checks, each seen to refuse its bad inputs: scan shift simulation (passes on
  the routed tile), four-state simulation (passes), flat timing and insertion and skew (run on the
  globally routed top as estimates), IR drop per instance at 1.25 times the workload power (not
  run: it needs the top's sign-off run), SLVT share (3.03%), floorplan and channel check.
- Hand-off targets for GDS, LEF, Liberty, netlist, SPEF, SDC and grid files of both levels.

Open, with their figures in [signoff/pending](signoff/pending):

- Tile timing: a few picoseconds of setup on two endpoints and of hold on about 49 ring inputs,
  and one pin 7 ps over the slew limit. The timing ECO that repairs them on the routed database
  has not yet routed clean (runs/tile_route.rst), so the final results are the routed databases.
- Two tile mutants and three top mutants survive; the two in the tile's buffer pool change only
  when a credit goes out, which the specification leaves free at the ports.
- The top: detailed route to convergence (its violations sit at the ring pins of the turned lower
  tiles, which lie off the top's tracks), then GDS and the sign-off run; hold between clk and
  axi_clk and at the AXI inputs in test modes, and 7 ps of insertion over the cap at the AXI
  registers (flat estimates).
- The 160 bytes per cycle of the requirement, which these ports cannot deliver, and the twelve
  transfers that the requirement expects at four buffers, which one grant per cycle caps at 11.
- Errors on consecutive beats of one line cannot be produced from the ports, so that review case
  is covered only with errors a few beats apart.
- The four-state check takes about 6 minutes, most of it Icarus elaborating the SEC-DED column
  function; a package constant would cut it to seconds, but the RTL is frozen.
