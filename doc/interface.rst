Aucilla-RIB interface
=====================

This note gives what is seen at the ports and registers of ``aucilla_rib``
and ``rib_tile``. Cycle numbers, the ring word and the SEC-DED code are those
of the specification.


Top ports
---------

Element ports are packed by stop, so stop n's field of width W is
``[n*W +: W]``. Every element port is synchronous to ``clk`` and every
``s_axi_*`` port to ``axi_clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - ring clock, 943 ps, west edge
   * - ``rst_n``
     - in
     - 1
     - ring reset, synchronous, active low
   * - ``elem_tx_valid``
     - in
     - 8
     - a beat of a line is offered
   * - ``elem_tx_ready``
     - out
     - 8
     - registered, the stop takes the beat
   * - ``elem_tx_data``
     - in
     - 8 x 128
     - beat data
   * - ``elem_tx_dest``
     - in
     - 8 x 3
     - destination stop, sampled with the first beat of a line
   * - ``elem_tx_tag``
     - in
     - 8 x 8
     - tag, sampled with the first beat of a line
   * - ``elem_rx_valid``
     - out
     - 8
     - a beat of a received line is presented
   * - ``elem_rx_ready``
     - in
     - 8
     - the element takes the beat
   * - ``elem_rx_data``
     - out
     - 8 x 128
     - corrected data
   * - ``elem_rx_tag``
     - out
     - 8 x 8
     - the line's tag, corrected, on every beat
   * - ``elem_rx_first``
     - out
     - 8
     - beat 0
   * - ``elem_rx_last``
     - out
     - 8
     - beat 7
   * - ``elem_rx_error``
     - out
     - 8
     - double (uncorrectable) error on this beat
   * - ``elem_cmd_valid``
     - in
     - 8
     - a command is offered
   * - ``elem_cmd_ready``
     - out
     - 8
     - registered, the stop takes the command
   * - ``elem_cmd_data``
     - in
     - 8 x 64
     - command
   * - ``elem_refl_valid``
     - out
     - 8
     - a reflected command, in the same cycle at every stop
   * - ``elem_refl_src``
     - out
     - 8 x 3
     - requesting stop
   * - ``elem_refl_data``
     - out
     - 8 x 64
     - reflected command
   * - ``elem_snoop_valid``
     - in
     - 8
     - one answer per reflection, in reflection order
   * - ``elem_snoop_resp``
     - in
     - 8 x 2
     - snoop response
   * - ``elem_done_valid``
     - out
     - 8
     - a command of this stop has all eight answers
   * - ``elem_done_resp``
     - out
     - 8 x 2
     - OR of the eight responses
   * - ``s_axi_aresetn``
     - in
     - 1
     - AXI reset, synchronous to axi_clk, active low
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 12, 1, 1
     - write address
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - write data (``s_axi_wstrb`` and ``s_axi_wdata[31:20]`` are ignored)
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - write response, always OKAY
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 12, 1, 1
     - read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - read data, always OKAY
   * - ``axi_clk_out``
     - out
     - 1
     - forwarded axi_clk, clock of the AXI master
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - 1 in shift and capture
   * - ``scan_in``
     - in
     - 34
     - chains 4n to 4n+3 are tile n's, 32 and 33 the top's
   * - ``scan_out``
     - out
     - 34
     - as ``scan_in``. Bits [31:0] are the tile chains ANDed with
       ``test_mode``, so they are 0 outside test mode

There is no AWPROT or ARPROT, because they would be unread inputs.


Tile ports
----------

Every tile output is driven straight from a flop, except the ring outputs,
which pass the on-ramp and off-ramp mux after the ring register. Every tile
input goes first into a flop, except the ring inputs, which are the ring
registers' inputs, and ``elem_rx_ready``. No path runs from a tile input to a
tile output without a flop.

.. list-table::
   :header-rows: 1
   :widths: 30 8 10 52

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - ring clock
   * - ``rst_n``
     - in
     - 1
     - ring reset as pipelined by the top, registered again in the tile
   * - ``stop_id``
     - in
     - 3
     - static, tied at the top
   * - ``elem_*``
     - 
     - 
     - one stop's element port, as the top's with widths 1, 128, 3, 8, 64
       and 2
   * - ``cw_in0``, ``cw_in1``, ``ccw_in0``, ``ccw_in1``
     - in
     - 151 each
     - ring words from the neighbouring stops
   * - ``cw_out0``, ``cw_out1``, ``ccw_out0``, ``ccw_out1``
     - out
     - 151 each
     - ring words to the neighbouring stops
   * - ``spine_req_valid``
     - out
     - 1
     - pulse, one per complete line in a send buffer, in line order
   * - ``spine_req_dest``
     - out
     - 3
     - destination of the requested line
   * - ``spine_credit``
     - out
     - 1
     - pulse, one per buffer newly set aside for receiving
   * - ``spine_cmd_valid``, ``spine_cmd_data``
     - out
     - 1, 64
     - command from the element
   * - ``spine_snoop_valid``, ``spine_snoop_resp``
     - out
     - 1, 2
     - the element's snoop answer
   * - ``spine_ecc_corrected``
     - out
     - 1
     - pulse per beat delivered with a corrected error
   * - ``spine_ecc_uncorrected``
     - out
     - 1
     - pulse per beat delivered with a double error
   * - ``spine_inject_pending``
     - out
     - 1
     - level, an injection is armed in this tile (from the cycle after the
       arm through the cycle in which the flipped beat is read into its
       inject register)
   * - ``spine_grant_valid``
     - in
     - 1
     - grant for this stop's oldest requested line not yet granted
   * - ``spine_grant_ring``
     - in
     - 2
     - ring index of the grant
   * - ``spine_cmd_credit``
     - in
     - 1
     - one per command that left this stop's spine queue
   * - ``spine_refl_valid``, ``spine_refl_src``, ``spine_refl_data``
     - in
     - 1, 3, 64
     - broadcast reflection
   * - ``spine_done_valid``, ``spine_done_resp``
     - in
     - 1, 2
     - combined answer for this stop's oldest command
   * - ``spine_inject_arm``
     - in
     - 1
     - one-cycle strobe to the chosen stop, which captures the bit settings
   * - ``spine_inject_bit_a``, ``spine_inject_bit_b``
     - in
     - 8, 8
     - word bit indices 0 to 136, above 136 no flip
   * - ``spine_inject_double``
     - in
     - 1
     - 1 flips both bits, 0 flips bit_a only
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - test control (``test_mode`` is not used inside the tile)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - four chains, stitched by the flow (the RTL ties ``scan_out`` to 0)


Element protocol
----------------

A beat, command or answer moves in a cycle in which its valid and ready are
both high. The element may change or withdraw an offer that has not moved.
Once the block raises ``elem_rx_valid`` it holds it and the ``elem_rx_*``
outputs unchanged until the beat moves. ``elem_refl_*`` and ``elem_done_*``
have no ready and are valid for one cycle each.

The element must keep these rules. Any other behaviour has no specified
outcome.

* A line never goes to its own stop (``elem_tx_dest`` differs from the stop's
  number).
* ``elem_tx_dest`` and ``elem_tx_tag`` are taken from the first beat of a line
  and ignored on beats 1 to 7. Every eighth accepted beat ends a line, since
  there is no last input.
* ``elem_rx_ready`` must not depend on the element's own ``elem_tx`` traffic.
  A stop whose element sends while every other stop sends to it would
  otherwise deadlock.
* Every reflection is answered once on ``elem_snoop``, in reflection order,
  at the earliest in the cycle in which it is presented. An answer is never
  given for a reflection not yet presented.
* At most 16 reflections are outstanding (presented and not yet answered by
  every stop). The block reflects no new command while 16 are outstanding, so
  an element that answers late holds back reflections at every stop.
* After a ring reset the element drops any partly received line and its
  unanswered reflections. Offers and answers made while the stop's outputs
  are held in reset are ignored.

The block gives these guarantees.

* A line is delivered whole to its destination, exactly once, with its tag,
  and lines from one source to one destination arrive in the order they were
  written.
* With ``elem_rx_ready`` high, beat 0 of a line granted in cycle t for h hops
  is on ``elem_rx`` in t+5+h (the schedule is in the specification).
* A reflection is presented at every stop in the same cycle, and the order of
  reflections is the same at every stop.
* ``elem_done`` reaches a stop once per command, in that stop's command order,
  four cycles after the last answer to that command left its tile.
* With no other command queued, ``elem_refl_valid`` is high 6 cycles after the
  command handshake, at every stop.


Port timing
-----------

The processor and memory elements sit alongside the block, and their flops
are clocked 595 ps after the clk edge at the block's ``clk`` pin. The AXI
master is clocked from ``axi_clk_out``, and the chip's tree places its flops
at 595 ps after the same clk edge as well. Sign-off timing reports the actual
arrival of ``axi_clk_out`` at its port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside delay (max)
     - Outside delay (min)
     - Clock at the far flops
   * - ``elem_*`` in and out
     - 330 ps
     - 0 ps
     - clk, 595 ps
   * - ``s_axi_*`` in and out
     - 940 ps
     - 0 ps
     - axi_clk, 595 ps

The SDC refers the element-port delays to the mean clock arrival of our own
registers and the AXI-port delays to ``axi_clk_out`` at its port. It corrects
for the offset in the two checks that the offset makes worse:

.. list-table::
   :header-rows: 1

   * - Ports
     - Offset
     - Input maximum
     - Output minimum
   * - ``elem_*``
     - D = 595 ps - mean arrival of our registers
     - 330 ps + D
     - -D
   * - ``s_axi_*``
     - 595 ps - A, with A the arrival of ``axi_clk_out`` at its port
     - 940 ps + (595 ps - A)
     - -(595 ps - A)

The input minimum and output maximum are left uncorrected, which is
pessimistic. Before the clock tree is built, a planned mean of 500 ps is used
for both D and A (estimate). After it, both are measured. At the fast and
typical corners the SDC scales the 595 ps by a planned ratio of buffer delay
(0.6 at FF, 0.75 at typical, estimates).

As a check by hand, an output register clocked at 500 ps whose data reaches
the pin 40 ps after its clock edge changes the pin at 540 ps, which is 55 ps
before a 595 ps capture clock. With the output minimum delay at -95 ps the
hold check reports -55 ps of slack, while +95 ps would show it passing.


Register map
------------

Registers are 32 bits wide at byte addresses with a 12-bit address, and
``s_axi_awaddr[1:0]`` and ``s_axi_araddr[1:0]`` are ignored. An address not in
the table reads 0 and ignores writes. Every response is OKAY. Writes act on the
whole register whatever ``s_axi_wstrb`` holds. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x52494201
     - constant
   * - 0x004
     - CONFIG
     - RO
     - 0x484
     - [3:0] ``LINE_BUFFERS`` (4), [7:4] stops (8), [11:8] rings (4)
   * - 0x010
     - COUNTER_CTRL
     - RW
     - 0 (AXI reset)
     - [0] run, the counters count while 1. Writing [1] = 1 clears the three
       counters by a strobe, and [1] reads 0.
   * - 0x014
     - CYCLE_COUNT
     - RO
     - 0 (ring reset)
     - clk cycles counted while run
   * - 0x018
     - OCCUPANCY_SUM
     - RO
     - 0 (ring reset)
     - sum over the counted cycles of the transfers holding segments
   * - 0x01C
     - GRANT_COUNT
     - RO
     - 0 (ring reset)
     - grants in the counted cycles
   * - 0x020
     - INJECT
     - RW
     - 0 (AXI reset), [31] 0 (ring reset)
     - [2:0] stop, [10:3] bit_a, [18:11] bit_b, [19] double. A write arms the
       chosen stop by a strobe. [31] (read only) is the OR of the tiles'
       ``spine_inject_pending``, registered once at the top.
   * - 0x040 + 4n
     - ECC_COUNT_n (n = 0 to 7)
     - RO, write clears
     - 0 (ring reset)
     - [15:0] corrected beats, [31:16] uncorrected beats, both saturating.
       Any write clears both by a strobe.

AXI timing
~~~~~~~~~~

The register block holds one write address, one write data and one read
address. Edges in this section are rising edges of ``axi_clk``, each of which
is also a clk edge.

* A write commits at the first axi_clk edge after the edges at which its AW
  and W were accepted and after the previous write's B handshake, at which
  ``ring_ready`` is 1. ``s_axi_bvalid`` rises at that edge. AW and W can
  arrive in either order or together.
* Outside an AXI reset, ``s_axi_awready`` is high whenever no write address
  is held, ``s_axi_wready`` whenever no write data is held, and
  ``s_axi_arready`` whenever no read is held or pending, so one read is in
  flight at a time. The read data is registered one edge after the AR
  handshake, and ``s_axi_rvalid`` rises with it.
* A read whose data is registered at the edge A of a write's commit returns
  the old value. A read whose AR handshake follows the write's B handshake
  always returns the written value, including its effect on the clk-domain
  counters.
* ``ring_ready`` is 0 from the cycle after R+2, the edge at which axi_clk's
  divider is first held in reset, and 1 again from the cycle after E7, so
  that with run kept at 1 counting resumes at edge E9. While it is 0 a write
  waits uncommitted and run is ignored.

Counters and strobes
~~~~~~~~~~~~~~~~~~~~

Let A be the axi_clk edge at which a write commits. Clk edges are numbered
from A.

* The counters use run_q, a clk register of run AND ``ring_ready``. A write of
  run = 1 at A makes A+2 the first counting edge, and a write of run = 0 at A
  makes A+1 the last.
* At every clk edge at which run_q is 1, CYCLE_COUNT adds 1, GRANT_COUNT adds 1
  if the loop granted in the cycle two before that edge, and OCCUPANCY_SUM
  adds the number of transfers that held segments in that cycle (its grant
  included). The three counters are 32 bits wide and wrap, and they cover
  exactly the same edges, so OCCUPANCY_SUM / CYCLE_COUNT is the mean number of
  transfers holding segments.
* A clear (COUNTER_CTRL[1], or a write to ECC_COUNT_n) acts at clk edge A+2
  and keeps the increment of that same edge.
* An ECC pulse leaves the tile in the cycle X after its beat moves on
  ``elem_rx`` and is counted at clk edge X+2. The ECC counts are 16 bits and
  saturate at 0xFFFF.
* An INJECT write raises ``spine_inject_arm`` at the chosen stop only, for the
  one cycle after clk edge A+2.

A read whose data is registered at axi_clk edge E returns the counter's
value after clk edge E-1. Separate reads see different edges, so a
consistent set is read with run at 0.

``INJECT[31]`` follows the tiles' pending flags. A read just after the write
response can still return 0, and a beat can be sent and the flag clear again
before any read, so the ECC counts are the reliable sign that an injection
took place.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two stops send lines to one destination
     - Each grant takes one of the destination's credits, and at most one
       grant is made per cycle. Both lines are delivered whole, in the order
       of their first beats' arrival (lower ring first in one cycle). The
       order between the two sources is free.
   * - First beats of two lines reach one stop in one cycle
     - The lower ring takes the lower-numbered credited buffer. Both drain,
       the lower ring's line first.
   * - A grant and a release of the same segments in one cycle
     - A transfer whose last held cycle was the previous cycle is already
       released, so the grant sees its segments free.
   * - A grant and a credit for its destination in one cycle
     - The grant counts the arriving credit, and the count keeps the credit
       as well as the grant's use of one.
   * - A send claim and a grant to one stop in one cycle
     - They never meet on a buffer. The element writes only buffers not set
       aside, and the grant uses a credit for a buffer already set aside.
       Both proceed.
   * - Two lines of one stop requested together
     - Granted in request order. If both are in flight they use different
       rings.
   * - A stop's entry in the grant loop and the pre-select in the same cycle
     - The pre-select skips the stop in the loop, so one entry is never
       granted twice or out of order.
   * - An urgent stop and another stop's entry in the loop
     - The other entry is refused and keeps its place at the head of its
       queue.
   * - Two commands from different stops in one cycle
     - Both are queued. The order of their reflections is free, but it is the
       same at every stop, and each stop's own commands keep their order. A
       command at the head of its queue is reflected within 8 reflections.
   * - A snoop answer in the cycle of its reflection
     - Accepted.
   * - AW before W, W before AW, or both together
     - Any order. The write commits at the first axi_clk edge after both
       handshakes and after the previous write's B handshake at which
       ``ring_ready`` is 1, and the response is given at that edge.
   * - A read and a write to one register in flight together
     - A read registered at the commit edge returns the old value, and a read
       whose AR follows the B handshake returns the new value. Between these
       the order is free.
   * - Counter clear strobe and a counted edge
     - The clear keeps that edge's increment, so CYCLE_COUNT holds 1 and
       OCCUPANCY_SUM the occupancy of the cycle two before that edge.
   * - ECC_COUNT_n write and an error pulse counted at the same edge
     - The clear applies and the pulse counts, so that field holds 1.
   * - Change of run and a counted event
     - An event counts if run_q is 1 at its edge. The three counters start
       and stop at the same edge.
   * - INJECT write while the chosen stop is armed
     - The new setting replaces the old one, and one beat is flipped.
   * - INJECT arm and the armed beat loaded in one cycle
     - That beat is flipped with the earlier setting, and the stop stays
       armed with the new one.
   * - INJECT writes to two different stops
     - Each stop is armed with its own setting and flips its own next beat.
   * - INJECT with double = 1 and bit_a = bit_b
     - One bit is flipped (the mask is the OR of the two bits).
   * - INJECT armed and beats loaded on several rings in one cycle
     - The lowest ring's beat is flipped.


Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset. Edges below
are clk edges at the top. R is the first edge that samples ``rst_n`` low, and
E0 the first edge that samples it high again. Each tile's ``rst_n`` pin
follows the top's pin by four flops, so the first cycle with it high (m in the
tile's own terms) begins at E3.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Reset
     - Element ports
     - AXI ports
   * - ``rst_n`` asserted
     - ``elem_tx_ready``, ``elem_cmd_ready``, ``elem_rx_valid``,
       ``elem_refl_valid``, ``elem_done_valid`` and the ring valid bits are
       low from the cycle after edge R+4 through the cycle after E4.
       ``elem_tx_ready`` and ``elem_cmd_ready`` rise in the cycle after E5,
       and the credit pulses can first be high then. Lines, commands and
       reflections in flight are lost.
     - ``axi_clk_out`` stops low at most 2 clk edges after R and rises
       again at E3, E5, E7 and so on. Register values are kept, and the clk
       counters and ECC counts read 0 afterwards. The earliest write commit
       is at E9.
   * - ``s_axi_aresetn`` asserted
     - Traffic goes on.
     - From the third axi_clk edge counted from the first that samples it
       low (one low sample is enough), ``s_axi_awready``, ``s_axi_wready``,
       ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid`` are 0, held
       requests and pending responses are dropped, and COUNTER_CTRL and the
       INJECT setting are 0. The readies rise at the third edge counted from
       the first that samples it high.

An offer made in the first cycle after a reset ends is held by the element
until ready rises, and it is then accepted like any other. ``rst_n`` must be
held low for at least 2 clk cycles. At power-on ``rst_n`` is released first
and ``s_axi_aresetn`` at least 8 clk cycles later, so that it is still low at
E3.
