Aucilla-RIB integration notes
=============================

Aucilla-RIB is delivered as one hard block, ``aucilla_rib``, which contains
eight instances of the hardened tile ``rib_tile``. The chip places the block
whole and connects its element ports, AXI4-Lite port, clock, resets and scan
ports. Port timing and the protocol at each port are in the interface
document.


Placement
---------

The block is 304.884 x 320.760 um, with the tile at 60.210 x 144.720 um,
8.046 um channels between tiles and a 20.520 um spine. These figures are from
the placement runs tile-p6 and top-p5 (``runs/runs.rst``) at ``LINE_BUFFERS`` = 4,
and both levels were routed on this outline (runs tile-r3 and top-r1). The tile's
width is not a multiple of the M4 to M6 pitches, so the ring and spine pins of the
lower row, turned 180 degrees, lie off the top's tracks. The pins are grouped by edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - element ports of stops 0 to 3, each over its own tile
   * - south
     - element ports of stops 4 to 7, each under its own tile
   * - west, at the spine
     - ``clk``, ``rst_n``, ``s_axi_*``, ``axi_clk_out``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``

We expect each element to sit next to its stop's edge, because its own logic
and wire to our pin must fit in the 330 ps outside delay. The AXI master's
port must fit in 940 ps at the 1886 ps AXI period. The block routes signals
up to M7, and M8 and M9 carry its power meshes, so no chip signal may cross
the block.

Sign-off assumes a ``BUFx4_ASAP7_75t_L`` driving ``clk``, ``BUFx2_ASAP7_75t_L``
driving every other input, and 5 fF on every output.


Clock
-----

The chip's clock root drives ``clk`` on the west edge at 1.06 GHz. Inside the
block the insertion delay from the ``clk`` pin to any flop is at most 595 ps
at SS, with at most 100 ps of skew across all instances.

* The processor and memory elements must be balanced to 595 ps from the same
  root, measured from the clk edge at our ``clk`` pin. The element-port
  constraints assume exactly this arrival.
* The AXI master is clocked from ``axi_clk_out``. The chip's tree from
  ``axi_clk_out`` must place the master's flops at 595 ps after the clk edge
  at ``clk``. The arrival of ``axi_clk_out`` at its port is reported by
  sign-off timing, and the AXI port delays are referred to it.
* ``axi_clk_out`` runs at clk/2 with a 25% duty cycle (high for 471.5 ps of
  1886 ps). It stops low while ``rst_n`` is asserted. It rises again on the
  third clk edge after the first edge that samples ``rst_n`` high, and in test
  modes it follows every clk pulse.

The two clocks are synchronous, so the AXI master must not treat
``axi_clk_out`` as an asynchronous clock.


Power
-----

The block needs a bump array over its whole area on a 50 um pitch, alternating
VDD and VSS. Its top grid is M9 (vertical) and M8 (horizontal) meshes from
those bumps, and the bump positions used in sign-off are in the grid
description. The chip's bumps must land on those positions.

Static IR drop was budgeted at 3% per rail at 1.25 times the peak workload's
power, which is 2.4% at the workload's own power. The block takes 0.5% inside
each tile and 1.9% from the bumps to the tile pins and top cells. The chip's
grid owner gets the per-tile peak power from the workload bench run and
scales it by 1.25. That run reaches a peak of 11 transfers at once (bench
figure, an estimate from the ports) against the 12 that the arbiter allows.


Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff/rib_tile`` and
``build/handoff/aucilla_rib``, each with a SHA256SUMS file. It builds nothing: the views come from
``make signoff`` (both levels through the timing ECO, the tile's views, then ``make top-views``), and
the hand-off refuses a level with a missing view or a view older than its final database.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Use
   * - GDS
     - tile, top
     - layout
   * - LEF
     - tile abstract, top abstract
     - placement and routing of the chip
   * - Liberty
     - tile, top
     - chip timing at SS, TT and FF, one session each; the tile's input setup and hold arcs
       carry the OCV losses of its own derates (listed per port beside each view), its
       clock-to-output arcs do not, and the top's views carry none (see below)
   * - netlist (Verilog)
     - tile, top
     - simulation, equivalence and STA
   * - SPEF
     - tile, top
     - parasitics for STA
   * - SDC
     - tile, top
     - constraints as signed off, one file for every mode (set ``SIGNOFF_MODE`` to func, shift
       or capture); it sources the port-budget helper of the sign-off installation
   * - grid description
     - top
     - strap layers, pitches, widths and the bump positions
   * - per-tile peak power
     - tile
     - grid sizing by the chip's grid owner


The views are extracted timing models, and the model writer leaves the SDC's 5% derates out: on
the tile it writes the same Liberty with and without them. A level timed through such a view
misses the derate of the paths inside it; on the element input elem_rx_ready that was 35 ps
(the top read +29.0 ps of setup at the tile pin where flat timing read -5.9 ps, runs top-s3 and
flat-t3). The tile's views therefore carry, on each input's setup and hold arcs, the loss that
the derates cost that port inside the tile (flow/common/ocv_deltas.tcl and ocv_views.py; the
losses per port are in rib_tile_CORNER_ocv.txt beside the views). A clock-to-output arc serves
the late and the early analysis at once, so the outputs keep their arcs without derate, and their
losses (up to about 32 ps at SS on the ring outputs) are listed only. Timing across the levels is
signed off flat (``make flat-timing``), with every level's netlist and SPEF and the derates on
every cell. The top's own views carry no OCV loss yet.

Resets
------

Both resets are synchronous and active low, and they are taken on the west
edge. ``rst_n`` belongs to the ring clock and ``s_axi_aresetn`` to the AXI
clock. ``rst_n`` must be held low for at least 2 clk cycles. At power-on the
chip must:

#. hold both resets asserted with ``clk`` running,
#. release ``rst_n`` first,
#. release ``s_axi_aresetn`` at least 8 clk cycles (4 axi_clk cycles) later.

A ring reset alone drops every line and command in flight, so the elements
should be reset with the ring or drop their partial lines and unanswered
reflections. An AXI reset alone leaves ring traffic running. After a ring reset, AXI
writes wait until the ring side is ready, and the earliest commit is on the
ninth clk edge after the first edge that samples ``rst_n`` high.


Scan
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - chains
     - 34, on ``scan_in[33:0]`` and ``scan_out[33:0]``
   * - chain map
     - 4n to 4n+3 in tile n, 32 and 33 in the top
   * - shift
     - ``scan_en`` = 1, ``test_mode`` = 1, 100 MHz on ``clk``
   * - capture
     - ``scan_en`` = 0, ``test_mode`` = 1, 100 MHz on ``clk``
   * - functional
     - ``scan_en`` = 0, ``test_mode`` = 0

Every tile chain ends in a lockup latch. ``scan_out[31:0]`` are held at 0
while ``test_mode`` is 0. In both test modes the AXI domain is clocked by every
clk pulse.


Status
------

Both levels are signed off: the tile's sign-off run on the final tile (variant vt) ends SIGNOFF
PASS rib_tile (runs tile-s4 and tile-s5), and the top's full sign-off run on the final top (variant
eco, run top-s8, with tile-s5's report) ends SIGNOFF PASS aucilla_rib with 29 checks passed. The
figures below are from those runs and from the project's own checks; the README's targets table
names the run of each.

Done:

* RTL of the tile and the top, with ``LINE_BUFFERS`` = 4, frozen at commit 1c4e04d.
* Both levels routed to GDS, with scan (34 chains, shift simulated through all of them on the
  final netlists), clock trees, the planned grids and bumps.
* Timing: tile setup +9.2 ps at SS, hold +2.6 ps at FF; top setup +16.6 ps at SS, hold +1.6 ps at
  FF, in every mode; flat across both levels +10.5 ps and +1.5 ps (``make flat-timing``, runs
  flat-t5 and flat-t6). Clock insertion 580.0 ps and skew 66.6 ps flat.
* IR at 1.25 times the workload's power: each tile copy 0.498% (VDD) and 0.483% (VSS), the top
  1.595% and 1.610%, 2.108% together against 3% (``make ir-instances``).
* Power at the workload (TT): 14.50 mW a tile, 125.7 mW for the block.
* DRC 0 judged markers on the windows that the deck ran (36 of the tile's 105, 205 of the top's
  1,023), the markers of rules that stock blocks break too set aside (15,642 in the tile, 140,403
  in the top); LVS, traced from the GDS to the cells' pins since the kit has no LVS deck, with no
  short or open at both levels.
* Routing: 0 violations in the sign-off command's routing check at both levels, 0 of 33,964 of the
  top's signal nets open, 0 shorts.
* The hand-off views (``make handoff``).

Open:

* The 160 bytes per cycle, which these ports cannot deliver. The bench measures
  10.23 transfers holding segments and 119.0 bytes per cycle on
  nearest-neighbour traffic.
* The workload run reaches 11 transfers at once (bench figure), one below the
  12 that the arbiter allows, so the power and IR figures would rest on a
  slightly lower peak.
