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

The figures below are of the RTL at commit 6ba6079, the mends after release 1.0 with the
arbiter's credit order and wait-count urgency (see Status). The tile's layout is that of tile-r11,
its timing ECO tile-e7 and its Vt swap tile-v9, signed off on the current RTL and bench
(tile-s15). The top is the layout of top-r16 on the mended grid (commit d310ada) with its slew ECO
with setup repair top-e9; its sign-off run is top-s12, followed by the project's checks and the
hand-off on the same build. Both sign-off runs read the specification before its size section
took this build's counts, its only change since. The runs are listed in
[runs/runs.rst](runs/runs.rst). Slack is the sign-off command's, on its own extraction, at SS
(0.63 V, 100 C) with 5% OCV and 28 ps setup uncertainty, and hold at SS, TT and FF with 8 ps;
flat timing reads every tile copy with its own SPEF under the top.

| target | requirement | measured | run |
|---|---|---|---|
| ring clock, setup | 943 ps, WNS >= 0 at SS | tile +14.9 ps; top +13.4 ps; flat +13.2 ps in func | tile-s15, top-s12, flat-t11 |
| hold | WNS >= 0 at SS, TT and FF | tile +5.4 ps at FF; top +4.5 ps (worst of SS, TT and FF); flat +4.5 ps at FF | tile-s15, top-s12, flat-t11 |
| outline | tile 8,714 um2, block 97,795 um2 | tile 60.210 x 144.720 um (8,713.6 um2); block 304.884 x 320.760 um (97,795 um2) | tile-s15, top-s12 |
| peak workload | 12 transfers (three per ring) | mean 10.29, peak 11, 0% of cycles at 12 (the round robin refuses one grant in seven) | top-s12 |
| nearest-neighbour concurrency | at least 10 transfers | **missed**: 9.14 to 10.30 over the 17 start sets of run nearest, under 10 at 3 of them (9.143, 9.263, 9.990); 9.14 is also the lowest of a sweep of 517 start sets, 24 of them under 10 | top-s12, bench-w1 |
| delivered bytes per cycle | 160 | 106.4 to 119.8 over the 17 start sets, 106.4 to 119.9 over the sweep (eight 128-bit ports and one grant per cycle allow at most 128) | top-s12, bench-w1 |
| command reflection | at most 8 cycles | 6 | top-s12 |
| wait at the arbiter | bounded, stated in the specification | at most six other grants to a destination, 158 cycles from ready, 1,288 from the queue head at a full-rate destination (specification, Urgency); longest seen 7 cycles urgent, 39 cycles from ready, most ahead 6 | rules-w4 |
| power at the workload, TT | reported | tile 16.40 mW on one copy's activity; block 142.52 mW with each tile at its own run's figure; per copy 16.27 to 16.40 mW | tile-s15, top-s12, power-i6 |
| static IR drop at 1.25 x power | 3% per rail (tile 0.625%, top 2.375%) | tile copies 0.461% to 0.465% per rail, top 1.609% on VDD and 1.796% on VSS, 2.261% together; at 1 x, as the sign-off check reads it against 0.5% and 1.9%: tile 0.372%, top 1.29% on VDD and 1.44% on VSS | ir-i6, tile-s15, top-s12 |
| SLVT share | at most 32% | 4.12% of 243,703 cells (tile 4.19%, top 3.59%) | flat-t11 |
| clock insertion and skew | 595 ps and 100 ps | 579.2 ps and 60.7 ps over 54,995 flops at SS | flat-t11 |
| sizes | planned: tile 24,000, top 16,000, 208,000 placed | tile 26,956, top 28,055, 243,703 placed (specification, Size and threshold voltage) | size-r3 |
| testbench, coverage, mutants | every run passes; 90% lines and branches; 85% of 30 and 70% of 20 | tile: 12 bench runs and the gate simulations pass, coverage 100% / 100%, mutants 29 of 30 and 20 of 20; top: bench and gate simulations pass, coverage 100% of 719 lines and 99.1% of 232 branches, mutants 29 of 30 and 19 of 20 (survivors 1 and 103) | tile-s15, top-s12 |
| ECC on consecutive beats | errors corrected and counted per the specification | pass on all four ring inputs | ecc-c2, ci-c1 |
| routing, DRC, LVS | clean | tile: routing 0 violations, DRC 0 judged markers, LVS 7 of 7; top: routing 0 violations (6 of 6 items, 17,856 s), DRC 0 judged markers on 205 of 1,023 windows, LVS 7 of 7 | tile-s15, top-s12 |
| scan shift | every chain shifts | tile 4 chains, 6,388 flops (same tile layout); block 34 chains, 55,108 flops on the final top | scan-r2, scan-r4 |
| hand-off constraints | one SDC per mode, WNS within 1 ps of sign-off | one file per mode and corner (listed in signoff/pending): HANDOFF SDC PASS at both levels, each file within 0.01 ps of its corner's sign-off WNS and no endpoint more than 1 ps apart | hsdc-t6, hsdc-a2 |
| sign-off | SIGNOFF PASS at both levels | `SIGNOFF PASS rib_tile: 27 passed`; `SIGNOFF OPEN aucilla_rib (not signed off): 28 passed; open: goals` (the nearest-neighbour goal alone); **the block is not signed off** | tile-s15, top-s12 |

## Status

- **The tile is signed off on the current RTL and bench (tile-s15). The block is not signed
  off: the top's sign-off run on its final layout (top-s12) passed every check but the
  goals check, which misses the nearest-neighbour goal (9.14 transfers at the lowest start set
  against 10), an item listed in signoff/pending, so its verdict is `SIGNOFF OPEN`. The top is the
  layout of top-r16 on the mended grid with its slew ECO top-e9: setup +13.4 ps, hold +4.5 ps, IR
  1.29% on VDD and 1.44% on VSS against 1.9%, routing, DRC and LVS clean. The project's checks
  pass on it (flat timing, clock tree, power and IR per instance, VT share; flat-t11, power-i6,
  ir-i6), and its resolved constraints and hand-off set are written from this build (hsdc-t6,
  hsdc-a2; handoff-h2: build/handoff/rib_tile, 23 files, and build/handoff/aucilla_rib, 25 files,
  each with SHA256SUMS and SOURCES, MANIFEST "written 2026-12-25 09:16 UTC from checkout fd88cdc",
  verdicts PASS and OPEN).** The top's sign-off run takes about five hours, most of it in the routing
  check (17,856 s in top-s12).
- The top's sign-off run on the previous layout (top-s11) failed its IR check, 2.75% on VDD and
  1.90% on VSS against 1.9%, on row rails that the grid reached only from the channels. The grid
  was mended (commit d310ada: the M5 straps stop one row height short of the rows' halo around
  the tiles, and the core's first and last rows are removed) before the top was laid out again.
- The mends since release 1.0, each with a bench case that fails on the RTL before it and passes
  after (runs/rtl_mends.rst):
  - a snoop answer in cycle E4 of a ring reset was taken and misaligned later completions
    (`rib_cmd_port.sv`);
  - stops contending for one destination's credits could starve, while one stalled receiver could
    stop every grant. Each destination now hands its credits to its waiting stops in stop order,
    and a head that has been ready for 31 cycles becomes urgent in turn, so an urgent stop never
    waits for a credit (`rib_preselect.sv`, `rib_grant_loop.sv`; the specification's Urgency
    section states the rule and its bounds, and the rule checks hold the arbiter to them);
  - after one arrival an idle stop kept three credited buffers for good and sent at half rate
    (`rib_buffer_pool.sv`; the free-buffer rule now limits credited buffers to
    `max(1, LINE_BUFFERS - 2)`);
  - a write held across a two-cycle ring reset committed at E3 (`rib_ring_counters.sv`).
- Every ECO stage of release 1.0 is a stage of the flow and ran again on the current RTL. The
  top's hold ECO (`make top-hold`) stays in the flow for a layout that misses hold. No script or
  patch is left that only an old layout needs.
- The sign-off run top-s10 on an earlier top layout ended SIGNOFF FAIL on its goals check alone,
  because the nearest-neighbour goal was listed in signoff/pending under a key that the command
  does not read as a sign-off item (runs/top_route.rst). Under the key
  `aucilla_rib:goals:bench_nearest_neighbor_transfers`, top-s12 reads the miss as open.
- Open, each with its figure in [signoff/pending](signoff/pending):
  `bench_nearest_neighbor_transfers` (the goal of 10 is missed at 3 of the 17 start sets of run
  nearest; the lowest, 9.14, is also the lowest of a sweep of 517 start sets),
  `nearest_neighbor_target` and `delivered_bytes_per_cycle` (106.4 to 119.8 of 160 bytes per
  cycle), `workload_peak_transfers` (10.29 on average and 11 at peak against 12),
  `handoff_sdc_per_mode` (one resolved SDC per mode and corner).
- Cause of the nearest-neighbour miss (specification, Throughput from the reference model; run
  trace-1): when the rings of one direction have no slot free for the next cycle, the direction
  filter passes over the heads in that direction, and a head to the same destination from the
  other side is not offered either while the stop passed over is first in that destination's
  credit order, because only the first stop of each credit order is offered. At the lowest start
  set the pre-select has no eligible head for that reason in 312 of the 4,000 counted cycles. A
  pre-select that offers the first stop of each credit order among those that pass the direction
  filter was tried on a copy of the RTL only (probe-n1, runs/rtl_mends.rst): 10.06 lowest over the
  17 start sets, 9.26 lowest over the 517 of the sweep with 2 under 10, every bench run and the
  block's rule checks passing. It is not in the design: the bounds of the Urgency section were not
  derived again for it, and it would need a new layout of the top.
- Known weaknesses:
  - The tile's mutant check leaves survivor 14, a free-buffer decision that the k-induction miter
    of `make proof-survivor14` shows equivalent on one tile (runs/rule_checks.rst); the top's
    check (topfn-2 on the RTL, and top-s12) leaves survivors 1 (a row gate's clock inverted) and 103 (a grant
    ring index reloaded every cycle), reasoned to change no port behaviour that the specification
    fixes, not proved. The grant-ring rule check refuses the second.
  - No bench run makes the grant loop refuse another entry while a stop is urgent, and a fault
    that removes that refusal passed every run (runs/rule_checks.rst). The refusal can happen only
    in the first cycle of an urgency, when the pre-select picked another stop's head in the cycle
    before; in the bench's runs each of the nine urgent periods began with the loop register empty
    or holding the urgent stop's own entry (run trace-2). The bounds of 14, 158 and 1,288 cycles
    are derived worst cases: the runs reach 7, 39 and 57 cycles (rules-w3).
  - The power-on case of the write-commit mend (start-up register values) is checked only by a
    harness outside the project, and one start state commits a write at E0 before the reset
    reaches any flop.
  - The reference model at three buffers reaches 5.87 nearest-neighbour transfers (its test stays
    in as an expected failure), and its Murphi grant pipeline model keeps the arbiter's earlier
    urgency rule (model/README.rst).
  - The bench estimates each grant's cycle from the first beat on elem_rx, which is wrong while
    the receive port is still busy (the nearest run can print a peak of 13). The workload run's
    one-grant-per-cycle check rests on that estimate, so it can fail on a correct design.
  - The top's Liberty views are up to 4.6 ps optimistic in setup and 12.6 ps in hold at SS at
    some element inputs against flat timing (view-f3; 8.5 ps in hold in release 1.0). The derates
    compose and the extraction is not the cause; the cause was not found (runs/top_route.rst).

## Release 1.0

Release 1.0 was the release build of commit **426d6bb**: one fresh clone with an empty build
folder, cloned at b157c6c, which built both levels from synthesis to GDS and followed the
repository by fast-forward to 426d6bb without redoing a stage. Its `make signoff` resumed at the
top's full sign-off run and ended without error at 2026-12-23 06:46 UTC, after the project's
checks, the resolved constraints and the hand-off. The runs are described in
[runs/release.rst](runs/release.rst). The release is superseded: its RTL has the defects
mended since (Status), and its figures and hand-off set are of that RTL.

No release has been built from the current RTL, whose block is not signed off (Status). The
hand-off set of the current layouts was written by `make handoff` in the working build folder
(run handoff-h2, see Status), not by a release build from a fresh clone; `runs/handoff.sha256`
holds release 1.0's checksums only.

| run | what | verdict |
|---|---|---|
| tile-s8, tile-s9 | sign-off of rib_tile (tile-s9 repeats it with the lock beside it) | SIGNOFF PASS rib_tile: 26 passed (27 with the lock) |
| top-s9 | sign-off of aucilla_rib, by `make signoff` | SIGNOFF PASS aucilla_rib: 29 passed |
| tile-rel1 | release bars of rib_tile | SIGNOFF PASS rib_tile: 28 passed |
| top-rel1 | release bars of aucilla_rib | SIGNOFF FAIL aucilla_rib: 29 passed; failed: record (a stale runs/signoff.csv in the checkout, see runs/release.rst) |
| top-rel2 | release bars of aucilla_rib, repeated on the committed record (commit 50af1e6) | SIGNOFF PASS aucilla_rib: 30 passed |
| flat-t9, power-i4, ir-i4 | `make checks` | FLAT TIMING, CLOCK TREE, INSTANCE POWER, IR and VT SHARE PASS |
| scan-r1 | `make scan-shift` | SCAN SHIFT PASS at both levels |
| hsdc-t5, hsdc-a1 | `make handoff-sdc` | HANDOFF SDC PASS at both levels |
| handoff-h1 | `make handoff` | both levels written, both sign-off verdicts PASS |

The hand-off set is build/handoff/rib_tile (23 files) and build/handoff/aucilla_rib (25 files),
each with its SHA256SUMS and SOURCES, and a MANIFEST "written 2026-12-23 06:46 UTC from checkout
426d6bb". [runs/handoff.sha256](runs/handoff.sha256) joins the two checksum files, so
`sha256sum -c runs/handoff.sha256` run in build/handoff checks the set as the release build wrote
it. A rebuild of the same commit fails that check on some files, because the GDS and SPEF carry
their write times, and SOURCES and the two grid descriptions hold absolute paths in the build
folder. The other files (netlists, LEF, Liberty, OCV loss files, resolved SDC, instance_power.csv
and ir_instances.txt) hold neither, so a rebuild with the pinned thread counts repeats them byte
for byte. This follows from their generators, and no rebuilt set has been compared.

Open items of release 1.0, as they stood at that release:

- `workload_peak_transfers`: the workload holds 10.29 transfers on average and 11 at its peak, 0%
  of cycles at the 12 that the arbiter allows; the round robin's grant order refuses one loop entry
  in seven (specification, Power grid). Power and IR therefore rest on a workload about 14% below
  twelve.
- `delivered_bytes_per_cycle` and `nearest_neighbor_target`: 160 bytes per cycle is out of reach,
  since eight 128-bit element ports and one grant per cycle bound delivery at 128, and twelve
  transfers at four buffers is out of reach, since a one-hop transfer holds its segments 11 cycles
  and one grant per cycle caps the count at 11. The release's bench measured the nearest-neighbour
  traffic from a single start, all stops starting together after power-on; that RTL falls below the
  goal of 10 at other start sets (runs/rtl_mends.rst, Nearest-neighbour traffic over start sets).
- `handoff_sdc_per_mode`: the resolved hand-off SDC is one file per mode and corner (nine per
  level), because the port offsets scale by corner and no single reference pin holds all three
  corners within 1 ps (runs/handoff_sdc.rst). Each file gives its corner's sign-off WNS within
  0.01 ps.
- The sign-off mutant check counts top survivor 29, which the k-induction proof shows equivalent
  on one tile under the specification's rule for line arrival, not on the whole block
  (runs/rule_checks.rst).
- The top's Liberty views are up to 4.6 ps optimistic in setup and 8.5 ps in hold at SS on some
  element inputs against flat timing (view-f2); the cause was not traced.

## Tools

The project needs the `signoff` command, which is its sign-off (only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with its ASAP7 platform, Yosys with its built-in slang front end, Verilator
5, Icarus Verilog, SymbiYosys with Yices, KLayout's Python module, Python 3.11, and the Debian
packages `bc` and `rumur` (installed by `.ci/run` where missing).

## Building and testing

`make test` is the test command, and CI runs it through `.ci/run` in about 35 minutes (1,989 s on a fresh clone with an empty HOME at commit 3179b1c; the two arbiter faults of the rule checks and the longer starvation run add a few minutes since, an estimate). It runs the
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
| `make top-final`, `top-eco`, `top-hold`, `top-views` | the same for the top, with the tile as a macro; `top-eco` is the slew ECO with setup repair on the routed top (the final top), `top-hold` a hold ECO on that for a layout that misses hold |
| `make checks` | the project's own checks on the sign-off runs: flat timing, insertion and skew, IR per tile instance at 1.25 times the workload power, SLVT share; `make checks-fail` their bad inputs |
| `make instance-power` | each tile instance's power from its own activity in the workload run |
| `make scan-shift` | the shift simulation through every chain of the final tile and of the top through its tiles |
| `make handoff` | the hand-off set of both levels in `build/handoff/`, with SHA256SUMS |
| `make bench`, `make xcheck` | the 12 testbench runs under Verilator, and the four-state Icarus run |
| `make ecc-beats` | the one-tile bench with errors on consecutive beats at the four ring inputs |
| `make rule-check`, `make proof-pool`, `make proof-survivor14` | the rule checks bound into the RTL, the buffer pool's k-induction proof, and its miter against tile survivor 14 |
| `make model` | the reference model's cases and the Murphi models (not in CI) |
| `make sizes`, `make block-picture` | the cells added between synthesis and the final netlist by cause, and the picture above |

Each check of the project's own has a `-fails` target that shows it refusing a bad input. The
history of the runs is in [runs/runs.rst](runs/runs.rst) and [runs/history.rst](runs/history.rst).
