# Aucilla-RIB

Aucilla-RIB is the four-ring data interconnect of a heterogeneous multicore processor, built in
ASAP7 for a 1.06 GHz ring clock. Eight ring stops sit on two clockwise and two counter-clockwise
rings and move 128-byte lines as eight beats in the shorter direction. Each stop is one hardened
tile, `rib_tile`, placed eight times in two rows; the lower row is the same tile turned 180
degrees so that the rings close into a loop. The top level, `aucilla_rib`, holds the tiles and,
in a spine between the rows, the data arbiter that grants one line transfer per cycle, the command
concentrator that reflects one command per cycle to every stop, and an AXI4-Lite register port at
530 MHz. The specification is [doc/specification.rst](doc/specification.rst), the ports and
registers are in [doc/interface.rst](doc/interface.rst), and the notes for chip integration are in
[doc/integration.rst](doc/integration.rst).

![The routed block: eight tiles (grey), the spine's cells (blue), and the top's M9 (vertical) and M8 (horizontal) straps, VDD red and VSS green](runs/aucilla_rib_block.png)

## Targets

Figures are from the runs named, which [runs/runs.rst](runs/runs.rst) lists; the tile's and the
top's come from the release build of commit b157c6c (flow and constraints), with the top's hold
ECO from commit fc112a0, made from a fresh clone with an empty build folder. Slack is the sign-off command's, on its own extraction, at SS
(0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty, and hold at every corner with 8 ps. The
tile is signed off; the top has passed every check of a partial sign-off run but slack, and its
full run has not been made (see Status).

| target | requirement | measured | run |
|---|---|---|---|
| ring clock, setup | 943 ps, WNS >= 0 at SS | tile +16.9 ps; top +9.0 ps after its hold ECO (+12.6 ps before it); flat, every copy with its SPEF, +8.8 ps. The element inputs, -12.6 ps on the tile built without their top share, bind no more | tile-s8, top-q5, flat-t8 |
| hold | WNS >= 0 at SS, TT and FF | tile +5.3 ps at FF; top +6.8 ps after its hold ECO (-0.22 ps at FF on one scan link before it); flat +3.8 ps at FF | tile-s8, top-x1, top-q5, flat-t8 |
| outline | tile 8,714 um2, block 97,795 um2 | tile 60.210 x 144.720 um (8,713.6 um2); block 304.884 x 320.760 um (97,795 um2) | tile-s8, top-x1 |
| peak workload | 12 transfers (three per ring) | mean 10.29, peak 11, 0% of cycles at 12 (the round robin refuses one grant in seven) | bench run workload, tile-s8 |
| nearest-neighbour concurrency | at least 10 transfers | 10.23 | bench run nearest, tile-s8 |
| delivered bytes per cycle | 160 | 119.0 (eight 128-bit ports and one grant per cycle allow at most 128) | bench run nearest, tile-s8 |
| command reflection | at most 8 cycles | 6 | bench run cmd_latency, tile-s8 |
| power | reported | tile 16.21 mW at TT on one copy's activity; block 139.8 mW (each tile at that figure); per copy from its own activity 16.13 to 16.21 mW (u_tile_2 the highest), 20.26 mW at 1.25 times | tile-s8, top-x1, power-i3 |
| static IR drop at 1.25 x power | 3% per rail (tile 0.625%, top 2.375%) | tile 0.472% (VDD, u_tile_2); top VDD 1.600%, VSS 2.207%; worst tile and top 2.679% together | ir-i3 on tile-s8 and top-x1 |
| SLVT share | at most 32% | 3.66% of 238,810 cells (tile 3.58%, top 4.32%) | flat-t8 |
| clock insertion and skew, flat | at most 595 ps and 100 ps | 558.2 ps and 60.4 ps over 54,899 flops; element-port flops at 526.8 ps mean | flat-t8 |
| sizes | tile about 24,000, top 16,000, 208,000 placed | tile 21,344 synthesized, 26,792 final (taps and fillers aside); top 14,649 synthesized, 24,473 final; 238,810 in all; the specification's breakdown by cause is from the runs before this build | tile-s8, top-x1 |
| testbench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30 and 70% of 20 | 15 of 15, gate simulation 24 of 24 (tile and top); 100% / 100%; tile 29 of 30 and 20 of 20; top mutants not run on this build | tile-s8, top-x1 |
| ECC on consecutive beats | errors corrected and counted per the specification | pass on all four ring inputs | ecc-c2 |
| routing, DRC, LVS | clean | tile: routing 0 violations, DRC 0 judged markers in 36 of 105 windows, LVS 7 of 7; top: router 0 violations, DRC 0 judged markers in 205 of 1,023 windows, LVS 7 of 7, the sign-off routing check not run | tile-s8, top-x1 |
| sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS; top not signed off (slack check and a partial run only; its full run not made) | tile-s8, top-x1, top-q5 |

## Status

- **rib_tile is signed off**: `SIGNOFF PASS rib_tile: 26 passed` (run tile-s8, release build of
  commit b157c6c). The tile now carries the top's share of its element inputs (61 ps at SS,
  constraints/rib_tile.sdc): the tile signed off without it (tile-s7, commit 356f701) left the top
  12.6 ps short at `elem_rx_ready` (top-q2, runs/tile_route.rst).
- **aucilla_rib is not signed off.** Built on that tile, its partial sign-off run (top-x1, every
  check but routing, design, bench, coverage and mutants; the goals check had no bench figures)
  passed 22 checks, among them DRC, LVS, power, IR, clocks, electrical, sdc and levels, and failed
  only slack: one scan link, `u_axi_regs.s_axi_rdata[4]` to `u_ring_reset_west.stage_q[0]/SI`,
  0.22 ps short of hold at FF. The new hold ECO stage (`make top-hold`, run top-h1) inserted one
  hold buffer, and the slack check on the result passed (top-q5: setup +9.0 ps, hold +6.8 ps), as
  did flat timing of the block with every copy's SPEF (flat-t8). The full run, about five hours with its routing check, has not been
  made.
- Open, each with its figure in [signoff/pending](signoff/pending): `workload_peak_transfers`
  (10.29 held transfers on average and 11 at peak against 12), `delivered_bytes_per_cycle` and
  `nearest_neighbor_target` (119.0 of 160 bytes per cycle; 10.23 transfers where the requirement
  expects about twelve at four buffers), `handoff_sdc_per_mode` (the resolved SDC is one file per
  mode and corner, because the port offsets scale by corner).
- The sign-off command's mutant check still counts top survivor 29, which the k-induction proof
  shows cannot change an output; the proof rests on the specification's rule for line arrival
  (runs/rule_checks.rst).
- The flat timing, clock tree and SLVT figures above are from the final top (variant hold, with the
  slack check's extraction); the power and IR figures from the slew-ECO top (variant eco), one hold
  buffer short of it, with each tile copy's power from its own activity (power-i3). The hand-off set, the resolved SDC, the scan shift simulation and the
  top's own views have not been made from this build.

## Release 1.0

Not made. The release build (a fresh clone of commit b157c6c with an empty build folder) has built
both levels to GDS, signed off the tile (tile-s8) and taken the top through its hold ECO. What
remains is `make signoff` in that build, which resumes at the top's full sign-off run (about five
hours, so it must start early in a session), the top's views, `make checks`, `make handoff-sdc` and
`make handoff` (SHA256SUMS), and then `signoff run --release` at each level in its own output
folder. The figures above name the commit they come from; no release commit or checksums file
exists yet.

## Tools

The project needs the `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with its built-in slang front end, Verilator
5, Icarus Verilog, SymbiYosys with Yices, KLayout's Python module, Python 3.11, and the Debian
packages `bc` and `rumur` (installed by `.ci/run` where missing).

## Building and testing

`make test` is the test command, and CI runs it through `.ci/run` in about 30 minutes. It runs the
sign-off command's lock, design, bench and coverage checks at both levels with mutants at the top,
the reference model's self-test, the four-state Icarus check, the one-tile ECC bench, the rule
checks bound into the RTL, the buffer pool's proof, the refusal cases of the project's own checks,
the tile's flow through placement with the floorplan check and the scan shift simulation, and the
sign-off command's early checks on the placed tile and on the synthesized top.

Every flow stage is redone only when the content of its inputs changes, and results go to
`build/`. The thread counts of the signed-off layouts are pinned (tile 8, its swap 3, top 14), so
that a rebuild repeats them exactly.

| target | what it builds |
|---|---|
| `make signoff` | both levels to GDS, the sign-off command on the tile and then on the top, the top's views and `make checks` (hours; use `make -k`, and it resumes from the stages already built) |
| `make tile-final`, `tile-eco`, `tile-vt`, `tile-views` | the tile's flow to GDS, its timing ECO, the SLVT swap on the ECO's result (the final tile), and its LEF and Liberty (SS, TT, FF, one session each, inputs carrying the tile's OCV losses) |
| `make top-final`, `top-eco`, `top-hold`, `top-views` | the same for the top, with the tile as a macro; `top-eco` is the slew ECO on the routed top, `top-hold` the hold ECO on that (the final top) |
| `make checks` | the project's own checks on the sign-off runs: flat timing, insertion and skew, IR per tile instance at 1.25 times the workload power, SLVT share; `make checks-fail` their bad inputs |
| `make instance-power` | each tile instance's power from its own activity in the workload run |
| `make scan-shift` | the shift simulation through every chain of the final tile and of the top through its tiles |
| `make handoff` | the hand-off set of both levels in `build/handoff/`, with SHA256SUMS |
| `make bench`, `make xcheck` | the 12 testbench runs under Verilator, and the four-state Icarus run |
| `make ecc-beats` | the one-tile bench with errors on consecutive beats at the four ring inputs |
| `make rule-check`, `make proof-pool` | the rule checks bound into the RTL, and the buffer pool's k-induction proof |
| `make model` | the reference model's cases and the Murphi models (not in CI) |
| `make sizes`, `make block-picture` | the cells added between synthesis and the final netlist by cause, and the picture above |

Each check of the project's own has a `-fails` target that shows it refusing a bad input. The
history of the runs is in [runs/runs.rst](runs/runs.rst) and [runs/history.rst](runs/history.rst).
