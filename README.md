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

![Placed top level with its eight tiles](runs/aucilla_rib_placed.png)

The block is **not signed off**. Both levels are placed; clock tree, routing and the full sign-off
run have not been done yet.

## Targets and results

Measured figures are from the runs named in [runs/runs.rst](runs/runs.rst) and from `make bench`
on this commit. Slack at placement is with ideal clocks, so it says nothing yet about the tree.

| target | required | measured | from |
|---|---|---|---|
| ring clock at SS (0.63 V, 100 C), 5% OCV, 28 ps setup uncertainty | 943 ps, WNS >= 0 | tile +12.5 ps, top +31.6 ps at placement | runs tile-p6, top-p5 |
| hold at FF, 8 ps uncertainty | WNS >= 0 | tile -55.3 ps, top -52.9 ps at placement, before the tree and hold repair | runs tile-p6, top-p5 |
| tile cells | about 24,000 | 21,547 synthesized, 23,036 placed (without taps) | run tile-p6 |
| top cells | about 16,000 | 17,981 placed (without taps, with port buffers) | run top-p5 |
| placed total | about 208,000 | 202,269 (8 x 23,036 + 17,981, without taps) | runs tile-p6, top-p5 |
| line buffers per stop | 2 to 4, nearest 24,000 cells | 4 (20,531 cells against 17,051 at 3, first synthesis) | [runs/line_buffers.rst](runs/line_buffers.rst) |
| nearest-neighbour concurrency | at least 10 transfers | 10.23 | bench run nearest |
| delivered bytes per cycle | 160 | 119.0 (no more than 128 can be delivered by eight 128-bit ports with one grant per cycle) | bench run nearest |
| command reflection | at most 8 cycles | 6 | bench run cmd_latency |
| testbench | every run passes | 12 of 12 | `make bench`, sign-off bench check |
| mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30 and 16 of 20 | sign-off mutants check in CI |
| tile shape and first utilization | 1:2.4, 52% | 60.210 x 144.720 um (1:2.404), 51.6% | run tile-p6 |
| channels between tiles | at most 10 um | 8.046 um | run top-p5 |
| clock insertion delay and skew | at most 595 ps and 100 ps | not measured (no clock tree yet) | |
| static IR drop per rail at 1.25 x peak | at most 3% | not measured | |
| SLVT share of cells | at most 32% | 0.0% at placement | run tile-p6 |
| sign-off | SIGNOFF PASS at both levels | not run in full; see Status | |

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

Done in this state of the repository:

- RTL of both levels at full size, with the line-buffer count set from the first synthesis.
- A cycle-level reference model with its throughput table, and two Murphi models of the
  transfer protocol and the grant pipeline (`make model`, outside CI).
- A self-checking testbench of 12 runs, which passes on the RTL; the four-state Icarus check.
- Both levels placed on the designed floorplan with scan chains stitched, and the sign-off
  command's early checks (lock, placement, sdc, constrained, exceptions) partial with no failure.

Open, with the items listed in [signoff/pending](signoff/pending):

- Clock trees, routing, GDS and every sign-off check after placement; the hand-off views.
- Hold repair at both levels (the element and AXI ports carry the 595 ps clock offsets).
- Project scripts still to be written: flat timing across the hierarchy, insertion delay and
  skew, IR drop per instance, and the SLVT count after routing. The scan shift simulation
  (`make scan-shift`) passes on the placed databases but has not run on final netlists.
- A first clock tree of the tile was tried (runs/tile_clock_tree.rst): about 315 ps of mean
  insertion and 27 ps of skew (estimates), with ring-input paths still 4.2 ps short of setup.
- The 160 bytes per cycle of the requirement, which these ports cannot deliver.
- Errors on consecutive beats of one line cannot be produced from the ports, so that review case
  is covered only with errors a few beats apart.
