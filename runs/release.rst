Release build
=============

The release build is one fresh clone of the repository with an empty build folder. It was cloned at
commit b157c6c, built both levels to GDS from synthesis, and followed the repository by
fast-forward as later commits added the top's hold ECO stage (fc112a0), fixed the per-copy power
script (8cf2cb3) and the order in which the Makefile reads its parts (426d6bb). No commit after
b157c6c changed a file that an earlier stage of the build had read, so no stage was redone; each
stage's stamp holds the SHA-256 of its inputs' content (flow/common/run_stage.sh). Its last
``make signoff`` ran at commit 426d6bb. The runs before this page (tile-r10 to tile-s9, top-r13 to
top-h1, flat-t8, power-i3, ir-i3) are in `tile route <tile_route.rst>`_ and
`top route <top_route.rst>`_.

Resuming ``make signoff`` (commit 426d6bb)
------------------------------------------

``make -k signoff`` first stopped at once with ``No rule to make target 'top-'``: mk/signoff.mk
names ``top-$(TOP_FINAL_STAGE)`` as a prerequisite, which make expands as it reads the file, and
the Makefile read mk/signoff.mk before mk/top.mk, which sets the variable. The Makefile now reads
mk/tile.mk and mk/top.mk first. With ``RUN_STAGE_DRY=1`` (every stage only compares its stamp),
every stage of both levels up to the tile's sign-off run was kept, and only the top's sign-off run
(and, after it, the top's views) would run. ``make -k signoff SIGNOFF_JOBS=14`` was then started;
it runs the top's full sign-off with ``--record``, the top's views, ``make checks``, ``make
handoff-sdc`` and ``make handoff`` in that order.

Top sign-off (run top-s9)
-------------------------

``signoff run signoff/aucilla_rib.toml -D variant=hold -D tile_variant=vt --record -j 14``, run
by ``make signoff`` on the final top (the hold ECO of top-h1 on the slew ECO of top-e5 on the
routed top of top-r13) holding the tile of tile-s8, from 03:40 to 06:10 UTC (2 hours 30 minutes;
the routing check alone 8,343 s at four threads):

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed, 8343 s
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS aucilla_rib: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures (report.json; runs/signoff.csv holds those that ``--record`` wrote):

* Slack, every mode at SS, TT and FF: setup WNS +9.0 ps at SS in func
  (u_arbiter.u_grant_loop.grant_valid[6] to u_counters.grant_count[30]), +179.3 ps at TT and
  +242.2 ps at FF (both at elem_rx_ready[4] into u_tile_4); hold WNS +6.8 ps at FF
  (u_axi_regs.inject_stop[1] to u_counters.occupancy_sum[0]/SI), +11.9 ps at SS, +14.5 ps at TT;
  shift and capture setup +6,510.8 ps at SS with the same hold figures; outputs +284.2 ps setup at
  SS and +8.6 ps hold at TT (s_axi_rdata[3]); TNS 0; 50,749 endpoints timed.
* Clocks: port skew of clk 30.0 ps at SS (at most 47.2), of axi_clk 2.2 ps; clock slew 24.1 ps at
  TT (at most 60); 3,924 clock pins of the top.
* Routing: 0 of 33,136 signal nets open, 0 shorts, no net above M7. The router's checker read the
  layout in three strips twice, with two tilings: 1, 7 and 8 raw markers in the first, 2, 3 and 0
  in the second, at no place in both, and the check's rules item reported 0 violations.
* DRC 0 judged markers on 205 of the die's 1,023 windows (140,013 markers in the 18 rules that
  stock blocks break too, not judged); LVS 7 of 7.
* IR drop at the workload's power, TT: VDD 1.28% (8.96 mV at output1885, 187.839, 318.06 um), VSS
  1.77% (12.4 mV at input1561, 50.409, 0.27 um), at most 1.9% each.
* Power 139.8 mW at TT on the workload run, each tile at the 16.21 mW of its own run; 100% of
  90,088 pins annotated.
* Mutants 28 of 30 caught (93.3%, at least 85%; one more proved equivalent) and 19 of 20 in control
  logic (95%, at least 70%). The survivors are 1 and 29 in the whole-design draw (a row clock
  inverted at one clock gate, and survivor 29 of runs/rule_checks.rst, which the proof there shows
  equivalent on one tile) and 106 in the control draw (a queue pop stuck at 1 as the grant ring's
  load condition), as the run's notes name them. Coverage 669 of 669 lines and 211 of 213 branches
  (the two else branches of rtl/rib_ring_counters.sv at lines 99 and 104).
* Goals: nearest-neighbour transfers 10.23 (at least 10), command reflection 6 cycles (at most 8),
  die area 97,795 um2 (at most 97,795). Levels: the tile's report says PASS.

After the top's run, ``make signoff`` kept the top's views (made beside it, run top-v2 below) and
ran the project's checks, the resolved constraints and the hand-off, and ended without error at
06:46 UTC.

Project checks (runs flat-t9, power-i4, ir-i4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make checks`` on tile-s9 and top-s9, the netlists and SPEF that the two sign-off runs extracted:

.. code-block:: text

   mode     corner  setup WNS   setup TNS   hold WNS    hold TNS   flops unannotated
   func     SS            8.8         0.0       15.5         0.0   55012           0
   func     FF          242.4         0.0        3.8         0.0   55012           0
   shift    SS         1585.1         0.0       17.8         0.0   55012           0
   shift    FF         1741.6         0.0        3.8         0.0   55012           0
   capture  SS         1585.1         0.0       17.8         0.0   55012           0
   capture  FF         1741.6         0.0        3.8         0.0   55012           0
   FLAT TIMING PASS
   insertion 558.2 ps at u_ring_reset_west.stage_q[0]$_DFF_P_/CLK (at most 595)
   skew of clk 60.4 ps over 54899 flops in the top and 8 copies (at most 100)
   element-port flops: 3872, mean 526.8 ps, from 512.7 to 544.9
   CLOCK TREE PASS
   worst u_tile_2 16.206 mW, 20.258 mW at 1.25x
   INSTANCE POWER PASS
   u_tile_0..7     VDD 0.470 to 0.472 %, VSS 0.455 to 0.458 % at 1.25x (at most 0.625)
   top            139.829 VDD       1.280     1.600    2.375
   top            139.829 VSS       1.765     2.207    2.375
   worst tile and top drops add to 2.679 % at 1.25x, against 3 %
   IR PASS
   flat           238810     8729   230081        0    3.66
   VT SHARE PASS: SLVT 3.66 % (at most 32 %)

(the per-copy IR lines are summarised in one line here.) Per-copy power is that of run power-i3 to
the last digit (16.128 to 16.206 mW), since the tile, its SPEF and the workload are the same; the
table is in the integration notes. The IR maps in runs/ (ir_rib_tile_VDD.png, ir_rib_tile_VSS.png,
ir_aucilla_rib_VDD.png, ir_aucilla_rib_VSS.png) are this run's: the tile at u_tile_2's activity,
worst 3.302 mV (0.472%) on VDD at (16.308, 139.59) um, clkbuf_leaf_45_clk_regs, and 3.204 mV
(0.458%) on VSS at (43.902, 140.4) um, clkbuf_leaf_73_clk_regs; the top, worst 11.200 mV (1.600%)
on VDD at (187.839, 318.06) um, output1885, and 15.447 mV (2.207%) on VSS at (50.409, 0.27) um,
input1561, all at 1.25 times the workload's power.

Resolved constraints (runs hsdc-t5, hsdc-a1) and hand-off (run handoff-h1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-sdc``: HANDOFF SDC PASS rib_tile and HANDOFF SDC PASS aucilla_rib. On the top, each
file of its corner gives the sign-off WNS to 0.01 ps and no endpoint more than 0.001 ps apart
(func SS +9.00 / +11.87 ps, TT +179.33 / +8.58 ps, FF +242.21 / +6.81 ps; shift and capture SS
+1,596.58 / +11.87 ps). Read at TT and FF instead, the SS file of func moves 6,907 endpoints by up
to 29.6 and 50.2 ps and gives -7.42 ps of hold at FF (not judged; shown for the pending row
``handoff_sdc_per_mode``).

``make handoff`` wrote build/handoff/rib_tile (23 files with SHA256SUMS and SOURCES) and
build/handoff/aucilla_rib (25 files), and the MANIFEST, headed "Hand-off of aucilla_rib and rib_tile,
written 2026-12-23 06:46 UTC from checkout 426d6bb", with both sign-off verdicts PASS. Both grid
descriptions were checked against their pdn.tcl (GRID PASS: the tile with 1,058 follow-pin rails,
56 straps, 23,139 vias and 56 pins; the top with 11,006 follow-pin rails, 1,148 straps, 2 channel
straps, 68,333 vias, 5,055 pins and 49 bumps). runs/handoff.sha256 is the two SHA256SUMS files
joined, with each name under its level's folder; ``sha256sum -c runs/handoff.sha256`` in
build/handoff passed on the set.

Sizes (run size-r1) and the block picture
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make sizes`` on the final netlists (without taps, fill and decap; the top's count leaves the
tiles out):

.. code-block:: text

   rib_tile:    synthesized 21344, hold buffers +2142, clock tree +1395, scan links +12,
                port buffers +1804, repeaters and repair +1938, removed by the flow -1889,
                routed 26746, added by the ECO +46, final 26792
   aucilla_rib: synthesized 14649, hold buffers +5684, clock tree +766, scan links +4,
                port buffers +3495, repeaters and repair +696, tie cells +29,
                removed by the flow -850, routed 24473, added by the ECO +1, final 24474

The specification's section on size and threshold voltage now gives these figures against the
planned 24,000, 16,000 and 208,000 cells. ``make block-picture`` drew runs/aucilla_rib_block.png
from the final top.

Beside it, on the same databases
--------------------------------

Tile release bars (run tile-rel1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rib_tile.toml -D variant=vt --release -j 4 --out build/signoff/rib_tile-release``
on the tile that tile-s8 and tile-s9 signed off, 38 minutes beside the top's run:

.. code-block:: text

   figures: bench_peak_transfers=11 bench_mean_transfers=10.29 bench_cycles_at_peak_pct=0
            bench_nearest_neighbor_transfers=10.23 bench_delivered_bytes_per_cycle=119
            bench_cmd_reflect_cycles=6 synth_cells=21344 die_area_um2=8713.6 ...
   SIGNOFF PASS rib_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every check passed under the release bars: lock, placement, size, structure, grid, design, lvs,
routing, equiv, crossings, bench, coverage, parasitics, electrical, corners, slack, power, rtl, ir,
drc, gatesim, mutants, exceptions, clocks, constrained, sdc, goals and record.

Scan shift simulation (run scan-r1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-shift`` on the final databases (tile vt, top hold):

.. code-block:: text

   6387 of 6387 scan flops traced in 4 chains of rib_tile
   1725 shift cycles, 64 s in all
   SCAN SHIFT PASS: rib_tile, chains 0-3
   55012 of 55012 scan flops traced in 34 chains of aucilla_rib
   chain 32: 128 bits out of scan_out[32] as predicted
   chain 33: 128 bits out of scan_out[33] as predicted
   2086 shift cycles, 1170 s in all
   SCAN SHIFT PASS: aucilla_rib, chains 0-33

Resolved constraints of the tile (run hsdc-t5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff-sdc-tile`` on the tile of tile-s9, 7 minutes with three jobs. Each mode's file of
each corner gives the sign-off run's setup and hold WNS to 0.01 ps, and no endpoint is more than
0.001 ps apart. The SS file read at TT and FF (not judged, shown for the pending row
``handoff_sdc_per_mode``) moves 2,285 and 3,890 endpoints by up to 27.3 and 48.0 ps:

.. code-block:: text

   mode     corner file                  setup sign-off  resolved  hold sign-off  resolved  endpoints apart, most
   func     SS     rib_tile_func.sdc             +16.89    +16.89          +6.47     +6.47     0 of 27414, 0.001
   func     TT     rib_tile_func_TT.sdc          +49.03    +49.03          +6.94     +6.94     0 of 27414, 0.001
   func     FF     rib_tile_func_FF.sdc          +66.55    +66.55          +5.30     +5.30     0 of 27414, 0.001
   shift    SS     rib_tile_shift.sdc          +2838.52  +2838.52          +6.47     +6.47     0 of 27414, 0.001
   capture  SS     rib_tile_capture.sdc        +2838.52  +2838.52          +6.47     +6.47     0 of 27414, 0.001
   HANDOFF SDC PASS rib_tile

(shift and capture at TT and FF likewise 0 endpoints apart; the full table is in the run's log.)

Top views and flat timing (runs top-v2 and view-f2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-views`` wrote the top's Liberty views from the final top (variant hold), 153 s: 3,555
ports' OCV losses per corner, 7,020 constraint tables shifted, worst input setup loss 36.8 ps at
SS, 27.4 ps at TT and 22.0 ps at FF, and all 1,718 timed element and AXI inputs with setup and
hold arcs (20 unused AXI inputs exempt). flow/aucilla_rib/view_flat.py then timed one element and
one AXI input through these views and flat (the top's netlist with every tile copy and its SPEF,
the flow's 6_final.v and 6_final.spef of both final variants), 3.6 minutes at three sessions:

.. code-block:: text

   port                     corner check      view      flat view-flat  capture flat budget slack
   elem_rx_ready[7]         SS     setup    -113.6    -112.3      -1.3      clk              68.3
   elem_rx_ready[7]         SS     hold      439.1     439.4      -0.3      clk              38.5
   s_axi_wdata[18]          SS     setup    -400.3    -400.1      -0.2  axi_clk             744.6
   s_axi_wdata[18]          SS     hold      509.6     509.6       0.0  axi_clk              57.2
   elem_rx_ready[7]         FF     setup     -41.6     -41.4      -0.1      clk             249.1
   elem_rx_ready[7]         FF     hold      289.5     290.2      -0.7      clk               2.5
   s_axi_wdata[18]          FF     setup    -257.5    -257.4      -0.1  axi_clk             831.5
   s_axi_wdata[18]          FF     hold      322.6     322.6       0.0  axi_clk              18.5

   pattern          corner check inputs untimed    least at                           most
   elem_*           SS     setup   1672       0     -4.6 elem_cmd_data[460]            9.2
   elem_*           SS     hold    1672       0     -8.5 elem_cmd_data[132]            1.9
   s_axi_*          SS     setup     66      20     -0.2 s_axi_wdata[5]               -0.2
   elem_*           FF     setup   1672       0     -1.4 elem_cmd_data[489]            8.1
   elem_*           FF     hold    1672       0     -7.8 elem_cmd_data[132]            0.5

View minus flat is the view's pessimism. The two named inputs agree within 1.3 ps. Over all 1,672
element inputs the view is up to 4.6 ps optimistic in setup and 8.5 ps in hold at SS (7.8 ps at
FF), as in run view-f1 on the earlier top (4.1 and 8.2 ps). The cause was not traced here: the view
carries one loss per input port, and an input whose paths reach several registers or tile pins
with different losses would give such a spread, which is a likely explanation, not a finding. The
optimism is listed as a weakness of the views; the block's timing is signed off flat (``make
flat-timing``), not through them.

Top release bars (runs top-rel1 and top-rel2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/aucilla_rib.toml -D variant=hold -D tile_variant=vt --release -j 8 --out
build/signoff/aucilla_rib-release`` (run top-rel1) started at 04:45 UTC beside top-s9, on the same
databases, and ended at 06:57 UTC:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   FAIL  record       18 of 20 items passed, 0 s
           fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_cycles_at_peak_pct, bench_mean_transfers
           fail power_mw: 139.83, recorded as 125.66 (within 2.51)
   SIGNOFF FAIL aucilla_rib (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every check but record passed under the release bars. Record compares the run's figures with
runs/signoff.csv in the checkout. top-s9 had written its figures there at 06:10, but the file
had then been restored to its committed state, from the top's earlier signed-off run (125.66 mW,
before the per-copy figures existed), so that the hand-off's MANIFEST would name a clean checkout.
The release bars were thus compared with a stale record: a fault of the procedure, not of the
design. The figures of top-s9 were committed (50af1e6), the clone brought to that commit, and the
release run repeated in full as top-rel2 (``-j 14``, ``--out build/signoff/aucilla_rib-release2``,
from 07:00 UTC):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1498 s
   PASS  routing      6 of 6 items passed, 7422 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS aucilla_rib: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It ended at 09:04 UTC (2 hours 4 minutes). Every check passed under the release bars, record
among them, with the same figures as top-s9.

