Power of every tile copy
========================

The tile's sign-off run takes its activity from one copy, the one that designs/rib_tile.json names
(``dut.u_tile_0`` before this change), in the block testbench's workload run. The block's power and
the IR check then counted all eight copies at that copy's power, although the copies carry
different traffic. ``make instance-power`` now gives each copy the power of its own gate-level
activity in the same workload window, and ``make ir-instances`` scales each copy's drop by that
power.

Method
------

* The workload run (``+test=workload``, bench at 68260de, seed 1) runs on the routed tile netlist
  (variant vt, ``6_final.v``) in place of the tile RTL, with the rest of the block as RTL, under
  Verilator. The kit's RVT Verilog models stand for every threshold flavour. Flops and latches are
  simulated as processes with the Liberty function of the kit's cells, because on the kit's flop
  models (UDP tables) the workload fails with reflected commands one behind.
* The run must pass on the netlist, and a traced run must repeat its figures. Verilator's SAIF
  always starts at time zero, so two traced runs stop at the window's edges
  (``workload_window_start_ns`` 341.4 ns and ``workload_window_end_ns`` 3177.0 ns), and their
  difference is the window's activity. As in the sign-off command's own power check, there are no
  cell delays and glitches are not counted.
* Each copy's activity is written to a SAIF file of its own, which OpenSTA reads with ``-scope``
  into the routed netlist with ``6_final.spef``, the kit's TT NLDM Liberty of every flavour present
  and constraints/rib_tile.sdc in mode func. The clock is then removed, because OpenSTA would
  otherwise run every gated clock at the full clock rate. The clock tree takes the simulated
  activity like every other net.
* Coverage counts the pins of every cell that have a net. The check fails below 95%, as the
  sign-off command's power check does, when a copy's activity is missing, or when a session cannot
  read the parasitics or a Liberty cell.

Results
-------

Run power-i2 on the tile of tile-v4 (the timing ECO with its SLVT swap, variant vt) and the
workload at the arbiter's limit (``mean_transfers`` 10.29). The workload gives the activity of all
101,323 pins of every copy (100%).

.. list-table::
   :header-rows: 1

   * - Copy
     - Total (mW)
     - At 1.25 x (mW)
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
   * - u_tile_0
     - 16.512
     - 20.640
     - 9.096
     - 7.359
     - 0.057
   * - u_tile_1
     - 16.488
     - 20.610
     - 9.069
     - 7.362
     - 0.057
   * - u_tile_2
     - 16.559
     - 20.698
     - 9.134
     - 7.368
     - 0.057
   * - u_tile_3
     - 16.492
     - 20.615
     - 9.071
     - 7.364
     - 0.057
   * - u_tile_4
     - 16.508
     - 20.635
     - 9.094
     - 7.357
     - 0.057
   * - u_tile_5
     - 16.495
     - 20.619
     - 9.073
     - 7.365
     - 0.057
   * - u_tile_6
     - 16.510
     - 20.637
     - 9.092
     - 7.361
     - 0.057
   * - u_tile_7
     - 16.482
     - 20.602
     - 9.072
     - 7.353
     - 0.057

u_tile_2 draws the most, 16.559 mW, and the copies lie within 0.47% of each other. The even
stops draw slightly more than the odd ones. With the data of a second seed on the same netlist,
u_tile_2 is again the highest (16.563 mW), and the order of the first four copies is the same.
The tile's sign-off configuration now takes its activity from ``dut.u_tile_2``.

The tile's power rose from the 14.50 mW of tile-s5, on the old workload and the layout before the
tag fix, to 16.56 mW in tile-s6, mostly in combinational cells (6.61 to 8.05 mW in sign-off's
groups).

Check against the sign-off command
----------------------------------

The sign-off command's power check measures only the copy that the configuration names, with its
own simulation, extraction and timing session. On tile-v3 it was run alone (``--only power,ir`` in
a scratch output folder, not a sign-off run), and on tile-v4 it is the full sign-off run tile-s6:

.. list-table::
   :header-rows: 1

   * - Layout
     - Copy
     - Sign-off command (mW)
     - instance-power (mW)
   * - tile-v3 (run power-i1)
     - u_tile_0
     - 16.465
     - 16.465
   * - tile-v4 (tile-s6, run power-i2)
     - u_tile_2
     - 16.559
     - 16.559

Internal, switching and leakage power agree to within 0.01% as well. On tile-v3, u_tile_2 was also
the highest copy (16.511 mW).

IR maps
-------

The pictures are of run ir-i6: ``make ir-instances ir-maps`` on the sign-off runs tile-s15 and
top-s12, with the power per copy of run power-i6. Sign-off's IR check on tile-s15 runs at
u_tile_2's power (16.403 mW), which is also the highest copy's, and reads 0.372% on each rail.
``make ir-instances`` scales the tile's map by 1.25 and by each copy's power against the tile
run's, and ``make ir-maps`` draws each rail, with the largest drop in each bin and the worst point
marked:

.. image:: ir_rib_tile_VDD.png

.. image:: ir_rib_tile_VSS.png

The top's maps come from top-s12's IR check, in which every copy counts with its own run's power
and the block draws 142.52 mW. The copies show as blank areas with the points where their current
enters the top's grid.

.. image:: ir_aucilla_rib_VDD.png

.. image:: ir_aucilla_rib_VSS.png

The table of run ir-i6, at 1 and 1.25 times the workload's power (highest copy and the top):

.. code-block:: text

   u_tile_2        16.403 VDD       0.372     0.465    0.625
   u_tile_2        16.403 VSS       0.372     0.465    0.625
   top            142.524 VDD       1.287     1.609    2.375
   top            142.524 VSS       1.437     1.796    2.375
   worst tile and top drops add to 2.261 % at 1.25x, against 3 %
   IR PASS

The worst tile drop at 1.25 times is 0.465% (3.26 mV), against the tile's share of 0.625%, on VDD
at (52.326, 20.79) um and on VSS at (4.455, 39.42) um. The top's worst is 1.796% (12.57 mV, VSS) at
u_tile_1's feed point, and 1.609% (11.26 mV) on VDD at the clock buffer clock_delay_1_3 at
(118.746, 162.54) um, in the spine. On earlier layouts (tile-s6 with a routed top of that time)
the same check read 0.497% in the tile and 1.83% in the top.

Refusals
--------

``make instance-power-fails`` reads the activity of the last run and must refuse two bad inputs:

.. code-block:: text

   INSTANCE POWER FAIL: no activity for u_tile_5 in .../instance_power_fails/seven
   ERROR u_tile_0 activity covers 49.86 % of 101323 pins, under 95 %

``make ir-instances-fails`` now also gives its cases a power table, and refuses a table that lacks
u_tile_7.

Not done
--------

* Glitch power is left out, as in the sign-off command's check.
* The top's own power and IR runs still count each copy at the tile run's power, which is now the
  highest copy's, so the top's drop is up to 0.5% pessimistic.
* The top's maps are not from a sign-off run of the final top.
* Only one workload run and two seeds were simulated. The spread between copies (0.47%) is of the
  same size as the change between seeds (up to 0.15% for one copy).
