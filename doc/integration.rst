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


What the chip must provide
--------------------------

Clock
~~~~~

The chip's clock root drives ``clk`` on the west edge at 1.06 GHz. Inside the
block the insertion delay from the ``clk`` pin to any flop is at most 595 ps
at SS, with at most 100 ps of skew across all instances. The chip must:

* balance the flops of the processor and memory elements to 595 ps from the
  same root, measured from the clk edge at our ``clk`` pin. The element-port
  constraints assume exactly this arrival.
* clock the AXI master from ``axi_clk_out``, with the chip's tree from
  ``axi_clk_out`` placing the master's flops at 595 ps after the clk edge at
  ``clk``. The arrival of ``axi_clk_out`` at its port is reported by sign-off
  timing, and the AXI port delays are referred to it.
* time ``clk`` and ``axi_clk_out`` as synchronous clocks. The AXI master must
  not treat ``axi_clk_out`` as an asynchronous clock.

``axi_clk_out`` runs at clk/2 with a 25% duty cycle (high for 471.5 ps of
1886 ps). It stops low while ``rst_n`` is asserted. It rises again on the
third clk edge after the first edge that samples ``rst_n`` high, and in test
modes it follows every clk pulse.

Bumps and supply
~~~~~~~~~~~~~~~~

The block's supply pins are its M9 straps, which run north to south over the
whole die, with M8 straps across them. The bumps sit on a 7 x 7 array at a
50 um pitch, centred on the die. A bump is VDD where its row and column
numbers, counted from the south-west corner, add up to an even number, and VSS
otherwise. The chip's bumps must land on exactly these 49 positions, each on
its own rail. Sign-off models each bump as a landing pad of 8 um radius on the
M9 straps of its rail, and the BUMPS section of the grid description lists
every position, its rail and the straps under its pad.

Static IR drop was budgeted at 3% per rail at 1.25 times the peak workload's
power, which is 2.4% at the workload's own power. The block takes 0.5% inside
each tile and 1.9% from the bumps to the tile pins and top cells. The budget
starts at the bumps, so the chip must hold every bump at the supply voltage,
and any drop in the chip's grid or package above the bumps comes on top of
these figures.

Power per instance
~~~~~~~~~~~~~~~~~~

The chip's grid owner sizes the supply from each tile instance's power at the
peak workload and at 1.25 times it (``instance_power.csv`` in the hand-off,
which also splits it into internal, switching and leakage power). Each copy's
figure comes from its own activity in the workload bench run, which holds 10.29
transfers on average and 11 at its peak against the 12 that the arbiter allows
(the specification derives why), so these figures sit about 14% below the
arbiter-limited peak. The table is run power-i6 (``make instance-power``) on the
signed-off tile (tile-s15): the workload's activity of each copy on the final
tile's netlist and SPEF at TT, the corner of the IR analysis. The copies lie
within 0.85% of each other. u_tile_2 is the highest, and its activity is the one
that the tile's own power and IR runs take; the IR check of every instance
scales each copy by its own figure.

.. list-table:: Power per tile instance at the workload, TT (run power-i6)
   :header-rows: 1

   * - Instance
     - Power (mW)
     - At 1.25 times (mW)
   * - ``u_tile_0``
     - 16.351
     - 20.439
   * - ``u_tile_1``
     - 16.265
     - 20.331
   * - ``u_tile_2``
     - 16.403
     - 20.503
   * - ``u_tile_3``
     - 16.269
     - 20.337
   * - ``u_tile_4``
     - 16.346
     - 20.433
   * - ``u_tile_5``
     - 16.279
     - 20.349
   * - ``u_tile_6``
     - 16.345
     - 20.432
   * - ``u_tile_7``
     - 16.269
     - 20.336

Resets
~~~~~~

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


Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff/rib_tile`` and
``build/handoff/aucilla_rib``. Each folder holds a SHA256SUMS file and a SOURCES list, which names
the source of every file and the final database with its SHA-256. ``build/handoff/MANIFEST`` lists
every file of both levels with its size, checksum and source, and each level's sign-off verdict.

The hand-off writes only the grid descriptions (``make grid-description``). Every other view must
already exist: ``make signoff`` builds both levels through their final variants (tile vt, top eco),
the tile's and the top's views, the sign-off runs and the project's checks, and ``make handoff-sdc``
writes the constraints. A level is refused, and nothing of it is copied, when any of its files is
missing or older than its final database, because such a file was written from an earlier one, and
when its sign-off report does not list that database's SHA-256 among the inputs it judged.
``make handoff-fails`` shows the three refusals on stand-in files.

.. list-table::
   :header-rows: 1
   :widths: 18 24 34 24

   * - View
     - Files
     - Made by
     - Use
   * - GDS
     - ``rib_tile.gds``, ``aucilla_rib.gds``
     - the flow's final stage on each final database; the top's GDS holds the tile's
     - layout, the chip's DRC and LVS
   * - abstract (LEF)
     - ``rib_tile.lef``, ``aucilla_rib.lef``
     - ``write_abstract_lef`` on the final database, obstructions bloated by two spacings; the
       tile's pins also carry their own wire (flow/rib_tile/abstract_pins.py)
     - placement and routing of the chip
   * - Liberty
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - ``write_timing_model`` on the final database with the flow's own SPEF, one corner a session
     - chip timing at SS, TT and FF
   * - OCV losses
     - ``NAME_SS_ocv.txt``, ``NAME_TT_ocv.txt``, ``NAME_FF_ocv.txt``
     - flow/common/ocv_deltas.tcl in the same session as the Liberty view
     - the loss that the derates cost each port (see below)
   * - netlist (Verilog)
     - ``rib_tile.v``, ``aucilla_rib.v``
     - the flow's final netlist of each final database
     - simulation, equivalence and STA
   * - SPEF
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - extracted per corner by the sign-off run of each level from its final layout
     - STA with the netlists
   * - SDC
     - ``NAME_MODE.sdc`` for SS and ``NAME_MODE_TT.sdc`` and ``NAME_MODE_FF.sdc``, for each mode
       (func, shift, capture)
     - ``make handoff-sdc``, the signed-off constraints resolved for each mode and corner
     - STA of the block in the chip
   * - grid description
     - ``rib_tile_grid.txt``, ``aucilla_rib_grid.txt``
     - scripts/grid_description.py on the final database, checked against the level's pdn.tcl
     - rebuilding or checking the grid, and the bump positions
   * - power per instance
     - ``instance_power.csv``
     - each tile copy's activity in the workload bench run, on the routed tile's netlist and SPEF at
       TT
     - grid sizing by the chip's grid owner
   * - IR drop per instance
     - ``ir_instances.txt``
     - ``make ir-instances`` on both sign-off runs, at 1.25 times the workload's power
     - the block's share of the 3%

``NAME`` is ``rib_tile`` or ``aucilla_rib``. The hand-off takes the constraints from
``HANDOFF_TILE_SDC_DIR`` and ``HANDOFF_TOP_SDC_DIR`` (``build/handoff_sdc/NAME`` by default) and the
power table from ``HANDOFF_INSTANCE_POWER`` (``build/checks/instance_power/instance_power.csv``).

The grid description is written from the special nets of the final database. It gives the rails,
each layer's straps (width, pitch, offset, direction and extent), the few straps that pdngen adds
off the pitch where a strip at the tiles or the core edge lacks a rail, the follow-pin rails, the
via stacks between layers with their cut arrays and cut pitches, and the supply pins. The top's
supply pins are its whole M9 straps, with short caps where straps of other layers reach the die's
edge. On the top it also lists the tile's supply pins, the tile instances and the bumps. The same
script sources pdn.tcl with the grid commands recorded rather than run, and it refuses the database
where a strap, via stack, cut pitch, pin or bump disagrees with those settings or with the sign-off
bump sources (``make grid-fails`` shows two such refusals).

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

* The GDS has no bumps and no metal fill, which are the chip's.
* The abstracts hold pins and bloated obstructions only, with no antenna figures. The grids inside
  show as obstructions, so the chip's grid must come down only onto the supply pins.
* The Liberty views hold port arcs only and no power tables. The model writer leaves the SDC's 5%
  derates out, and a level timed through such a view misses the derate of the paths inside it: on
  the element input elem_rx_ready that was 35 ps (the top read +29.0 ps of setup at the tile pin
  where flat timing read -5.9 ps, runs top-s3 and flat-t3). Each view therefore carries, on every
  input's setup and hold arcs, the loss that the derates cost that port inside the level, listed
  per port in the OCV files. A clock-to-output arc serves the late and the early analysis at once,
  so the outputs keep their arcs without derate, and their losses (up to about 32 ps at SS on the
  tile's ring outputs) are listed only. Timing across the levels is signed off flat (``make
  flat-timing``), with every level's netlist and SPEF and the derates on every cell.
* On the final top, the top's views agree with flat timing within 1.2 ps on the element input
  elem_rx_ready[7] and within 0.2 ps on the AXI input s_axi_wdata[18] at SS and FF, but over all
  1,672 element inputs they are up to 4.6 ps optimistic in setup and 12.6 ps in hold at SS (10.9 ps
  at FF), run view-f3 (runs/top_route.rst). The chip should keep that margin at the element inputs
  when it times the block through its views, or time that boundary flat.
* The netlists leave out the physical-only cells (taps and fillers) and the supply connections.
* The top's SPEF holds the top's own nets, with each tile by its pins. The tile's SPEF serves all
  eight instances. ASAP7 has one set of extraction rules, so a level's SS, TT and FF files hold the
  same values (the tile's three have the same SHA-256), and the corners differ in the cells only.
* The SDC constrains the element and AXI ports with the planned outside delays (330 ps and 940 ps),
  not with the chip's real paths.
* The grid description leaves out the signal routing and the short M3 pieces inside the M2 to M5
  via stacks.
* The power table lists the tile copies only, and rests on the workload run, which reaches 11 of
  the 12 transfers that the arbiter allows.


Status
------

The RTL carries four mends made after release 1.0 and a new arbiter rule made after them
(runs/rtl_mends.rst). They change the tile's command port and buffer pool, and the top's
pre-select, grant loop and ring counters. The ports, pins, outline and constraints are unchanged.

* ``rib_tile`` is signed off on the current RTL and bench (tile-s15). Its layout is
  that of runs tile-r11, tile-e7 and tile-v9.
* ``aucilla_rib`` was built again on that tile and on the mended top grid (top-r16, slew ECO
  top-e9). Its sign-off run (top-s12) passed every check but the goals check, which misses the
  nearest-neighbour goal listed in signoff/pending, so its verdict is SIGNOFF OPEN and the block
  is not signed off (see the README). The flat timing, power and IR per instance, resolved
  constraints and hand-off of this note are of that build.
* Release 1.0 (commit 426d6bb) was signed off at both levels and its hand-off set was written
  (runs/release.rst), but its RTL has the defects mended since.

The open items, with their figures, are in signoff/pending and in the README. The history of the
signed-off state before the tag fix is in runs/history.rst.
