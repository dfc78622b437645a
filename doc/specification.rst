Aucilla-RIB specification
=========================

Aucilla-RIB is the data interconnect of a heterogeneous multicore processor,
built in ASAP7 with a 1.06 GHz ring clock (943 ps). Eight ring stops sit on
four unidirectional rings, two clockwise (cw0, cw1) and two counter-clockwise
(ccw0, ccw1). Each stop is one hardened tile, ``rib_tile``, placed eight times.
The top level, ``aucilla_rib``, holds the tiles, the data arbiter, the command
concentrator, the AXI4-Lite register block and the clock, reset and test
control.

Stops are numbered clockwise. Stops 0 to 3 form the upper row from west to
east, and stops 4 to 7 the lower row from east to west. A cw ring carries
stop n to stop n+1 (mod 8) and a ccw ring carries stop n to stop n-1 (mod 8).
Rings are indexed 0 (cw0), 1 (cw1), 2 (ccw0) and 3 (ccw1), so bit 1 of the
index is the direction.

Every element moves 128-byte lines as eight 16-byte beats. A line is written
into a line buffer of its source tile, granted a ring by the arbiter, sent
back to back in the shorter direction and collected in a line buffer of the
destination tile, which drains it to its element. Commands travel on a
separate path. They are queued per stop in the spine, reflected one per cycle
to all eight stops, and answered by every element with a snoop response that
the concentrator combines.

Every segment of every ring, including both row turnarounds, is one
register-to-register cycle. Each stop is one clock on the ring, as in "Intel
Sandy Bridge many-core secret sauce" (section "The scalable choo-choo"). That
ring lets each stop decide locally whether it can get on, and the same section
argues that a central arbiter does not scale. We use a central data arbiter
all the same, because the requirements ask for one. It grants a ring only when
no granted transfer holds any of the same segments, which a local decision at
the stop cannot know for a line of several hops. With eight stops its grant
loop is small enough to close in one cycle, so the scaling limit does not
apply here.


Ring word
---------

A ring word is 151 bits (``rib_pkg::WORD_W``). It carries a 128-bit data word
with valid, first and last flags, as the ring data word of "A Scalable
Multi-FPGA Platform for Complex Networking Applications" (Section II.C, Ring
Communication) does. We add check bits, the destination and the tag to every
word, so the off-ramp decides on each word alone and the checker covers the
header on every beat.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Use
   * - [127:0]
     - data
     - one beat of a line
   * - [136:128]
     - check
     - Hsiao SEC-DED check bits
   * - [144:137]
     - tag
     - chosen by the source element, returned to the destination element
   * - [147:145]
     - dest
     - destination stop
   * - [148]
     - first
     - set on beat 0
   * - [149]
     - last
     - set on beat 7
   * - [150]
     - valid
     - the slot holds a word (not covered by the code)

Each long edge of a tile carries four words, so 604 ring pins.


Data transfer
-------------

Buffer pool and credits
~~~~~~~~~~~~~~~~~~~~~~~

Each tile owns a pool of ``LINE_BUFFERS`` line buffers. The
``rib_pkg::LINE_BUFFERS`` constant is 4, chosen by cell count (see Size and
threshold voltage). A buffer holds eight rows of 137 bits (data and check),
one row per beat. At any time a buffer is free, sending (claimed by the
element, filling, waiting for its grant, or being read onto a ring) or
receiving (set aside, filling from a ring, or draining to the element).

A receiving buffer that is set aside and has no line yet is credited. The
element claims a buffer before it writes a line into it. A buffer given to
the element is claimed at once, whether or not the element has a line to
write, and stays claimed until beat 0 of a line has been written into it, when
it becomes filling. The element therefore holds at most one claimed buffer.
While it is not writing it holds that one buffer, or none until one is given.
While it writes a line it holds the line's buffer, and the buffer for its
next line can be given to it from the second cycle after beat 0 is accepted.

The tile keeps these invariants from the first cycle after reset:

* at least one and at most ``LINE_BUFFERS - 1`` buffers are receiving,
* at most ``max(1, LINE_BUFFERS - 2)`` buffers are credited,
* at most ``LINE_BUFFERS - 1`` buffers are sending,
* at most one buffer is set aside per cycle, so there is at most one
  ``spine_credit`` pulse per cycle,
* every buffer set aside sends exactly one credit pulse, and a credit is never
  withdrawn.

The element writes only into buffers that are not set aside, so a new line
from the element and a grant into the same stop in the same cycle never meet
on one buffer. The upper limit on receiving buffers keeps one buffer for
sending, because a stop that set aside its whole pool could never send again.

Free-buffer rule
~~~~~~~~~~~~~~~~

Buffers change sides as the traffic asks. The rule is the ``swap`` rule of the
reference model (``model/README.rst``, section "Buffer policy"). Each cycle it
is applied to every free buffer, and to every send buffer whose grant is
registered, in this order:

#. If no buffer is receiving, set it aside.
#. If the buffer last carried an outgoing line, a line has arrived at this
   stop within the last 32 cycles, fewer than ``min(2, LINE_BUFFERS - 1)``
   buffers are receiving, and fewer than ``max(1, LINE_BUFFERS - 2)`` are
   credited, set it aside. A granted send buffer is then not refilled, and is
   set aside once its beat 7 has been read.
#. If the element holds no claimed buffer, fewer than ``LINE_BUFFERS - 1``
   buffers are sending, and either the buffer last carried an outgoing line or
   at least ``LINE_BUFFERS - 2`` buffers are receiving, give it to the
   element. For a granted send buffer this is the refill of its rows.
#. If fewer than ``LINE_BUFFERS - 1`` buffers are receiving, fewer than
   ``max(1, LINE_BUFFERS - 2)`` are credited, and a line has arrived within the
   last 32 cycles or the buffer last received a line, set it aside.
#. If the element holds no claimed buffer, give it to the element. Otherwise
   the buffer stays free.

At most one buffer is set aside and one given to the element per cycle. A
buffer freed in a cycle can be set aside or given to the element at the same
clock edge. The credited count is taken at the start of the cycle, so a
buffer that takes a first beat in that cycle still counts as credited.

The 32-cycle arrival window keeps a stop that only sends from holding credits
that nobody uses. Because a credit is never withdrawn, the credited limit in
rules 2 and 4 is what brings such a stop back to full rate after a line has
arrived. Once the window has passed and the received lines have drained, at
most ``max(1, LINE_BUFFERS - 2)`` buffers are receiving. At three or four
buffers this leaves two for the element, one filling while the other waits for
its grant and is read out, so the stop writes a line every eight cycles, as it
did before the arrival. At two buffers the element has one buffer before and
after an arrival.

Send side
~~~~~~~~~

The element writes a line as eight accepted beats on ``elem_tx``. The tile
takes ``dest`` and ``tag`` from the first beat and registers each beat before
the encoder. The encoder runs once, at this write, over data, tag, dest, first
(beat 0) and last (beat 7), and the beat is stored with its check bits in the
row of its index. ``elem_tx_ready`` is registered, and the buffer for the next
line is claimed while beat 7 may still be accepted.

If beat 7 is accepted in cycle a, it is written into its row at the end of
a+1, and ``spine_req_valid`` (with ``spine_req_dest``) is high in a+2. Requests
leave in line order, one pulse per line.

A row of a sending buffer can take the next line's beat from the cycle after
its own beat was read for the ring. Rows are refilled this way on the send
side only.

Requests, pre-select and grant loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The arbiter keeps a request queue per stop, ``LINE_BUFFERS - 1`` entries deep,
holding the destination of each requested line. A tile never has more lines
waiting than that, so the queue cannot overflow. An entry leaves its queue
only when it is granted.

The arbiter grants at most one transfer per cycle in two register stages.

* Pre-select (outside the loop). One eligible stop is chosen round-robin,
  the first at or after the pointer in stop order. The pointer is stop 0
  after a ring reset. It moves to the stop after the pick, and on by one stop
  in a cycle without a pick. The segment mask, direction, hold time and
  destination of the chosen stop's head entry are registered in the loop
  register.
* Grant loop (one cycle, from registers). For the two rings of the entry's
  direction, a ring is free when its busy mask does not overlap the entry's
  mask and it holds fewer than three transfers. The destination has a
  credit when its credit count plus any credit arriving in the same cycle is
  above zero. The lower-numbered free ring is chosen. On a grant the ring's
  slot takes the mask and a timer, the destination's credit count is
  decremented, the source's queue head is removed and a grant with the ring
  index is registered towards the source tile.

Each destination hands its credits to the stops waiting for it in turn. The
stops whose queue head is a line to destination d are taken in stop order from
d's credit-order pointer, and the first of them is first in d's credit order.
The pointer is stop 0 after a ring reset, and a grant from stop s to d moves it
to stop s+1. The stop whose entry is in the loop register still counts as
waiting, because its entry stays at the head of its queue until it is granted,
so no second stop to the same destination is offered while it is in the loop.

A stop is eligible for the pre-select when all of these hold:

* its queue is not empty,
* it is not the stop whose entry is in the loop register,
* it is the urgent stop, or, if no stop is urgent, its head is first in its
  destination's credit order,
* its direction's two rings together have a slot free next cycle beyond the
  one that the loop entry takes if it has the same direction, where a slot in
  its last held cycle counts as free,
* its destination has credit, that is credit plus incoming credit is above 1
  if the loop entry has the same destination, and above 0 otherwise.

The last two conditions are room filters. They pass over a request that the
loop would refuse, which raises throughput, and they never let anything
through that the loop itself would refuse. Because only the first stop in a
destination's credit order is offered, no other stop can take the credit that
it waits for, and a request whose destination has no credit holds back no
transfer to another destination. The skip of the stop in the loop is
required: its entry is still the queue head until the loop pops it, so taking
it again would grant one line twice, and taking the second entry instead could
grant it ahead of the first.

A refused entry is dropped from the loop register and stays at the head of its
queue, to be pre-selected again later. Grants to one stop follow its request
order. Two lines of one stop can be in flight together, and they are always on
different rings, because both masks contain the source's first segment.

Releases need no message. A transfer granted in cycle t holds its slot in
cycles t to t+9+h, so its segments can be granted again in t+10+h. A credit
arriving in the cycle of a grant is counted by that grant, and the grant's own
credit use is applied in the same cycle, so neither is lost.

Urgency
~~~~~~~

A multi-hop request can be refused for ever while periodic streams keep
taking its segments. For example, stop 0 wants stop 3 on cw while stop 7 sends
to stop 1 and stop 2 to stop 4 on both cw rings. A request can also be passed
over by the direction filter for as long as other stops keep its direction's
slots full. The arbiter therefore counts how long each stop's head has been
ready, and makes a stop that has waited too long urgent.

* A head is ready in a cycle in which it is first in its destination's credit
  order and its destination has a credit (credit count plus incoming credit
  above zero).
* Each stop has a wait count from 0 to 31. It rises by 1 at the end of each
  cycle in which the stop's head is ready and not granted, stops at 31, and
  returns to 0 when the stop is granted.
* In a cycle in which no stop is urgent, the stops whose count is 31 and whose
  head is ready and not granted are candidates. The first candidate at or after
  the urgency pointer in stop order becomes urgent from the next cycle, and the
  pointer moves to the stop after it. The urgency pointer is stop 0 after a
  ring reset.
* While a stop is urgent, the pre-select considers only that stop and the loop
  refuses any other entry, so its segments and destination credit are held for
  it.
* Urgency clears at the end of the cycle in which the urgent stop is granted,
  so the next stop is urgent two cycles after that grant at the earliest.

A candidate's head is first in its destination's credit order and has a
credit, and while it is urgent no other line is granted, so an urgent stop
never waits for a credit. A slow or stalled element therefore delays only the
lines sent to it.

This bounds the wait of every request:

* After a request reaches the head of its queue, at most six lines of other
  stops to its destination are granted before it. Each of them is granted at
  most once before it, because a grant moves the credit-order pointer past the
  granted stop, and a stop becomes urgent only while it is first in the credit
  order.
* An urgent stop is granted at most 14 cycles after the first cycle in which
  it is urgent. The loop grants no other entry, every transfer granted before
  can be granted over again 13 cycles later, and the stop is in the loop at
  most two cycles after its room is back. The next stop can be urgent two
  cycles after that grant, so one urgent period takes at most 16 cycles.
* A ready head stays ready until it is granted, unless another stop is
  granted to the same destination first (an urgent stop, or a stop whose line
  reached its queue head between the credit-order pointer and this one). Its
  count is 31 after 31 ready cycles. Every other stop becomes urgent at most
  once before it, because the urgency pointer then moves past that stop, so at
  most seven urgent periods of 16 cycles come before its own. A request is
  therefore granted at most 31 + 7 x 16 + 15 = 158 cycles after the first
  cycle in which it is ready since the last grant of another stop to its
  destination.
* A line granted in cycle t frees its receive buffer in cycle t+12+h when the
  element drains at full rate, and the credit of the buffer set aside again
  reaches the loop two cycles later. With three buffers receiving, the first
  freed buffer can go to the element, and the next is freed at most eight
  cycles later. A destination that drains at full rate therefore has a credit
  again at most 26 cycles after the grant that took its last credit.

A request to a destination that drains at full rate is therefore granted at
most 7 x (26 + 158) = 1,288 cycles after it reaches the head of its queue, and
to any destination after at most six grants of other stops to it. These are
worst cases that need every other stop to become urgent in turn while the
request waits. In the testbench's shared destination case (stop 0 to stop 6,
stops 1, 2 and 7 to stop 0, every element ready), the longest wait at the
queue head is 28 cycles, and stops 1, 2 and 7 deliver 128 lines each in 3,000
cycles. When the seven other stops stream to stop 2, each delivers 68 or 69
lines in 4,000 cycles, and the longest wait at the queue head is 57 cycles.

Direction and distance
~~~~~~~~~~~~~~~~~~~~~~

For a line from stop s to stop d, the clockwise distance is
D = (d - s) mod 8.

.. list-table::
   :header-rows: 1

   * - D
     - Direction
     - Hops h
   * - 1 to 3
     - cw
     - D
   * - 5 to 7
     - ccw
     - 8 - D
   * - 4
     - cw from even stops, ccw from odd stops
     - 4

Segment k of a cw ring is the wire from stop k to stop k+1, and of a ccw ring
the wire from stop k to stop k-1. A transfer of h hops holds segments s to
s+h-1 (cw) or s down to s-h+1 (ccw). A line to its own stop is not allowed.

Injection schedule
~~~~~~~~~~~~~~~~~~

The schedule is fixed, so the arbiter releases segments by its own timer. It
is the shortest that the pipeline allows and holds no idle cycle. Cycle a is
the cycle in which the element's beat 7 is accepted, and t the cycle in which
the grant loop decides.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - Beat 7 accepted on ``elem_tx``
     - a
   * - Beat 7 written into its row
     - end of a+1
   * - ``spine_req_valid`` high
     - c = a+2
   * - Request in the top's input register
     - end of c
   * - Request in the queue
     - end of c+1
   * - Pre-select
     - c+2
   * - Grant loop decides
     - t, at the earliest c+3
   * - ``spine_grant_valid`` at the source tile
     - t+1
   * - Grant registered in the tile
     - end of t+1
   * - Beat i read from its row into the ring's inject register
     - end of t+2+i
   * - Beat i on the source's output segment
     - t+3+i
   * - Beat i in the destination's ring register, written to its buffer at
       the end of the cycle
     - t+3+i+h
   * - Beat 0 on ``elem_rx`` with ``elem_rx_ready`` high
     - t+5+h
   * - Last cycle in which the transfer holds its segments
     - t+9+h
   * - First grant that can reuse the segments
     - t+10+h

A transfer therefore holds its segments for 10+h cycles, and "transfers
holding segments" in a cycle counts the granted transfers with
t <= cycle <= t+9+h.

On every ring of every tile the ring register takes the ring input every
cycle. The tile drives its output segment with the inject register when it
injects on that ring, otherwise with the ring register, clearing valid when
the word's dest is its own stop (the off-ramp).

A grant for a ring on which the stop is still injecting, or a grant with no
line waiting, is ignored by the tile. Neither can happen with a correct
arbiter.

Receive side
~~~~~~~~~~~~

A word that is valid, addressed to the stop and marked first takes a credited
buffer that is not yet filling, and the next seven words on that ring go to
the same buffer. When first words arrive on several rings in one cycle, the
lowest ring takes the lowest-numbered credited buffer, and so on up. A first
word that finds no credited buffer is dropped with its line, which cannot
happen with a correct arbiter.

Lines are drained to ``elem_rx`` whole, beats 0 to 7 as the element's ready
allows, in the order in which their first beats arrived, lower ring first on a
tie. A line's drain can start once its beat 0 is in. When the next line's
beat 0 is already in, it follows beat 7 in the next cycle, as the beats of one
line do. A receive buffer is held from the credit until beat 7 has been loaded into
the output register, whatever the element's ready does, and it is free in the
next cycle. Receive rows are never reused beat by beat, because a stalled
element would otherwise have undrained beats overwritten.

The checker is split. As each word is written into a receive buffer, the
syndrome is computed from the received word itself (data, check, tag, dest,
first and last) and stored in place of its check bits. When the beat is read
for the element the syndrome is only decoded. A single error in data or tag is
corrected, and a single error in any other covered bit needs no correction at
the port. The receive buffer keeps the tag once per line, from beat 0, so the
port gives beat 0's corrected tag on every beat of the line, and a tag error on
a later beat is counted as corrected and leaves the delivered tag alone. A
double error is flagged on ``elem_rx_error`` with the data passed unchanged. Each delivered beat with either event sends a pulse to the
concentrator for that stop's error counts. The results at the element port
are those of a check at the drain.

Error injection
~~~~~~~~~~~~~~~

A write to the INJECT register arms one tile. The flip applies to the next
beat loaded into any inject register of that stop, on the lowest ring if
several load in one cycle. ``spine_inject_pending`` is 1 from the cycle after
the arm strobe through the cycle in which the flipped beat is read into its
inject register. The chosen bit, or both chosen bits, of word bits [136:0] are
inverted after encoding. Bit indices above 136 flip nothing. The flip mask is
the OR of the two one-hot masks, so equal indices with double set flip one
bit.

The bit settings are driven from the AXI register from the write onwards and
captured in the tile with the arm. Re-arming while armed overwrites the
setting. When a new arm arrives in the cycle in which the armed beat is loaded,
that beat is flipped with the earlier setting and the tile stays armed with
the new one.

One arm flips one beat, and two AXI writes reach a tile at least about four
beats apart, so errors on consecutive beats of one line cannot be produced
from the ports.


Commands
--------

A stop's element sends 64-bit commands over ``elem_cmd`` (valid/ready). Each
command passes six register stages, so in the unloaded case it is presented
at every stop six cycles after its handshake, inside the limit of 8.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Stage
     - Register
     - Loaded at
   * - 1
     - tile input register (``spine_cmd_valid`` high in c+1)
     - end of c
   * - 2
     - top input register
     - end of c+1
   * - 3
     - per-stop queue, 4 entries
     - end of c+2
   * - 4
     - broadcast register, round-robin choice
     - end of c+3
   * - 5
     - tile reflection register
     - end of c+4
   * - 6
     - ``elem_refl`` output register
     - end of c+5

Cycle c is the cycle of the handshake, and ``elem_refl_valid`` is high in
c+6 at all eight stops with the same source and data. A reflection on the
spine in cycle x is on ``elem_refl`` in x+2. ``elem_cmd_ready`` is registered.
The tile counts the free entries of its spine queue (4 after reset),
decrements the count for each command it forwards and increments it for each
``spine_cmd_credit``.

At most one command is reflected per cycle, chosen round-robin among the
non-empty queues, starting from the stop after the last one reflected, and
from stop 0 after a ring reset. The broadcast makes the global order of
reflections the same at every stop, and each stop's commands keep their own
order.

Snoop window and combining
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every element answers every reflection, in reflection order, with a 2-bit
response on ``elem_snoop``. The earliest answer is in the cycle in which the
reflection is presented, and there is no latest cycle. An answer on
``elem_snoop`` in cycle x is on the spine in x+1. The concentrator keeps a
table of 16 outstanding reflections (source, OR of the answers so far, mask of
stops that have answered) and a pointer per stop to the reflection that the
stop answers next. It reflects no new command while 16 are outstanding, so a
slow element holds back reflections but never overflows the table.

When the oldest entry has all eight answers it retires, and its source stop
receives ``elem_done`` with the OR of the eight responses. If the last answer
to a command leaves its tile on the spine in cycle m, ``elem_done_valid`` is
high at the source stop in m+4 (a done on the spine in cycle x is on
``elem_done`` in x+1). Done responses reach each stop in its own command
order. With 16 reflections outstanding and a command queued, the next
reflection is presented seven cycles after the last answer to the oldest one.


SEC-DED code
------------

The code covers 141 bits. Covered bit i is data[i] for i = 0 to 127, tag[0]
to tag[7] for i = 128 to 135, dest[0] to dest[2] for i = 136 to 138, first for
i = 139 and last for i = 140. The column of covered bit i is the i-th 9-bit
vector in this order: the 84 vectors of weight 3 in increasing numeric value,
then the vectors of weight 5 in increasing numeric value, of which the first
57 are used. Check bit j has the unit column e_j.

* check[j] is the XOR of the covered bits whose column has bit j set.
* The syndrome is the recomputed check XOR the received check.
* A zero syndrome means no error.
* A syndrome equal to a covered column or a unit column is a single error at
  that bit, which is corrected.
* Any other syndrome is a double (uncorrectable) error.

``rib_pkg::hsiao_column(i)`` returns the column. Some values for checking a
model against the package:

.. list-table::
   :header-rows: 1

   * - Covered bit
     - Column
   * - 0 (data[0])
     - 0x007
   * - 1 (data[1])
     - 0x00B
   * - 83 (data[83])
     - 0x1C0
   * - 84 (data[84])
     - 0x01F
   * - 128 (tag[0])
     - 0x0DA
   * - 139 (first)
     - 0x0F8
   * - 140 (last)
     - 0x10F

Check bits 0 to 3 each cover 64 bits, bits 4 to 7 cover 63 and bit 8 covers
29 (from the rule above).


Clocks, resets and test modes
-----------------------------

Clocks
~~~~~~

``clk`` enters on the west edge. ``axi_clk`` is clk divided by two. A clk flop
``toggle`` drives the enable of a kit clock gate (behind ``rib_clock_gate``),
and ``axi_clk`` is defined as a generated clock on the gate's output with clk
edges 1, 2 and 5. It rises on every other clk rising edge and is high for one
clk half period, so its period is 1886 ps and its high time 471.5 ps. The gate
output is forwarded to ``axi_clk_out``. The test enable of the gate is
``test_mode``, so in both test modes the AXI domain runs on every clk pulse.
The two clocks are synchronous and the paths between them are timed, with no
synchronizer.

Every counter, status bit and one-shot that ring logic updates is a clk
register. The AXI side reads it directly, and an AXI write reaches it as a
one-cycle clk strobe (an AXI pulse of one axi_clk cycle, edge-detected in the
clk domain), so no event is lost or counted twice.

Ring reset
~~~~~~~~~~

Both resets are synchronous and active low. ``rst_n`` passes two flops at the
west edge, one spine flop and then one flop per tile, and each tile registers
it once more, so tile logic sees it five flops after the pin. The spine logic
also sees it after five flops, so the spine and all tiles leave reset in the
same cycle. The divider's ``toggle`` and ``ring_ready`` are reset from the
second west flop.
``rst_n`` must be held low for at least 2 clk cycles.

A ring reset alone clears the request queues, the loop register, the ring
slots, the credits, the credit-order pointers, the wait counts and urgency,
the concentrator and its table, the three traffic counters, the ECC counts,
the inject arm outputs and the strobe detectors. Every line, command, reflection and snoop answer in
flight is dropped. The AXI domain keeps every register, COUNTER_CTRL.run
included.

While ``rst_n`` is asserted, ``axi_clk`` is stopped low. The last axi_clk
rising edge is at most 2 clk edges after the first clk edge that samples
``rst_n`` low. After the release, with E0 the first clk edge that samples
``rst_n`` high, axi_clk rises at E3, E5, E7 and so on. The divider is held by
the ring reset because that is the only reset of its domain, so it never runs
at the ring rate in func mode and cannot start unknown.

``ring_ready`` is a clk register in the spine. It goes to 0 at the edge at
which the divider's ``toggle`` is first held, so E3, E5 and E7 sample it at 0
after a ring reset of any length, power-on included. The spine logic reset
then holds it at 0, and it is 1 from the cycle after E7, so with run kept at 1
counting resumes at edge E9. While it is 0, no AXI write
commits (the write waits) and COUNTER_CTRL.run is ignored. The earliest write
commit after a ring reset is at E9. This holds writes off until the AXI domain,
which may still hold power-on state, has seen axi_clk edges.

AXI reset
~~~~~~~~~

``s_axi_aresetn`` is registered by two axi_clk flops at the west edge. An AXI
reset alone acts at the third axi_clk edge counted from the first that samples
``s_axi_aresetn`` low, and one low sample is enough. From then on
``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
``s_axi_rvalid`` are 0. A held AW, W or AR and a pending B or R are dropped,
and COUNTER_CTRL.run, the INJECT setting and the strobe pulses go to 0. After
the release the readies rise at the third edge counted from the first that
samples ``s_axi_aresetn`` high. Ring traffic goes on, and the counters
(stopped, since run is 0), the ECC counts and an injection already armed in a
tile are kept.

Power-on
~~~~~~~~

Because axi_clk stops during a ring reset, the AXI reset must see axi_clk
edges after ``rst_n`` is released. One low sample at E3, the first axi_clk
edge after the release, is enough, and the reset then acts at E7, the third
axi_clk edge counted from E3. The power-on order is:

#. Assert both resets with clk running.
#. Release ``rst_n``. axi_clk starts at clk/2.
#. Release ``s_axi_aresetn`` at least 8 clk cycles (4 axi_clk cycles) later.

Test modes
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clock
     - AXI domain
   * - func
     - 0
     - 0
     - clk at 943 ps
     - axi_clk at clk/2
   * - shift
     - 1
     - 1
     - clk at 10 ns
     - every clk pulse
   * - capture
     - 0
     - 1
     - clk at 10 ns
     - every clk pulse

Scan is full, with four chains in each tile and two in the top, 34 in all,
each on its own ``scan_in`` and ``scan_out`` bit on the west edge. Chains 4n to
4n+3 are tile n's and chains 32 and 33 are the top's. The RTL ties every scan
output to 0, and the flow stitches the chains. ``test_mode`` is not used
inside the tile.

Each tile chain ends in a lockup latch, which changes half a cycle late. The
top therefore drives ``scan_out[31:0]`` as the tile scan outputs ANDed with
``test_mode``, so they are constant outside test mode and stay off the
functional port budget. ``scan_out[33:32]`` are the top's own chains.

Line buffer rows are clock gated per row, and the gates' test enable is
``scan_en``, so capture still tests the enables. The flow SDC leaves
``scan_en`` and ``test_mode`` free, and sign-off holds them by case analysis
per mode.

The clk-edge figures that the interface gives for the registers (Counters and
strobes) hold with axi_clk at clk/2. In the test modes the register port's
timing is free.


Floorplan
---------

The tiles sit in two rows of four. The upper row is placed R0 and the lower
row R180, so the rings close into a loop and each stop's cw pins face the next
stop's. Rings enter and leave on the tile's long edges, the element port is on
the outer short edge and the spine port, clock, reset, ``stop_id`` and scan on
the inner short edge. Each ring bit's out pin and in pin sit at the same
height on the two long edges, so the wires across the channels are straight.

The sizes below are from the placement runs tile-p6 and top-p5 (``runs/runs.rst``),
at ``LINE_BUFFERS`` = 4.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Region
     - Size (um)
     - Contents
   * - tile
     - 60.210 x 144.720 (1:2.40)
     - one stop
   * - channel between tiles
     - 8.046
     - ring wires only
   * - end channels, east and west
     - about 20 each
     - row turnarounds and their repeaters
   * - spine, between the rows
     - 20.520 high
     - arbiter and concentrator at the centre, AXI, clock and reset at the
       west end
   * - north and south strips
     - 3.24 (north) and 7.56 (south) high
     - element port buffers
   * - die
     - 304.884 x 320.760
     - two rows of four tiles

Element ports of stops 0 to 3 are on the north edge of the block and of stops
4 to 7 on the south edge, each over its own tile. AXI, clock, reset,
``axi_clk_out`` and scan are on the west edge at the spine. Tiles route
signals on M1 to M6 and the top on M7, and M8 and M9 carry power.

Tile outline
~~~~~~~~~~~~

The outline is sized from the synthesis of the tile so that the first
placement, after the scan swap, is at 52% utilization. Every flop is counted
as its scan flop, and the clock gates and lockup latches are added:

.. code-block:: text

   A_cells = A_logic + N_flop * 0.365 + N_gate * 0.262 + 4 * 0.219   (um2)
   A_core  = A_cells / 0.52
   W       = sqrt(A_core / 2.4)
   H       = 2.4 * W

A_logic is the synthesized area without flops and clock gates, 0.365 um2 is
SDFHx1 (against 0.292 um2 for DFFHQNx1), 0.262 um2 is the ICGx1 clock gate and
0.219 um2 is the latch that ends each of the four chains. H is rounded up to
whole 0.27 um rows and W to whole 0.054 um sites.

At ``LINE_BUFFERS`` = 3 the ORFS run synthesized 17,125 cells, and the core of
52.650 x 129.600 um placed at 51.9% on first placement. At ``LINE_BUFFERS`` = 4
it synthesized 21,547 cells with 6,387 flops, and the tile of 60.210 x 144.720 um
placed at 51.6% (run tile-p6). Counting the scan swap
matters: on an outline sized without it, the swap of about 4,190 flops
(estimate) adds 306 um2 and starts placement near 56.7%.

Pins per edge
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Edge
     - Pins
     - Make-up
   * - tile, each long edge
     - 604
     - four 151-bit ring words (two in, two out), M4 and M6
   * - tile, outer short edge
     - 422
     - tx 141, rx 141, cmd 66, refl 68, snoop 3, done 3, M3 and M5
   * - tile, inner short edge
     - 184
     - spine outputs 76, spine inputs 93, clk, rst_n, stop_id, scan 11
   * - block, north and south
     - 1,688 each
     - element ports of four stops
   * - block, west
     - 180
     - AXI 106, clk, rst_n, s_axi_aresetn, axi_clk_out, scan_en,
       test_mode, scan 68

Ring pins are placed in the half of each long edge next to the spine
(d < 62 um from the inner edge). On every second track, 302 pins on M4
(48 nm pitch) span 29 um and 302 pins on M6 (64 nm pitch) span 39 um, which
leaves tracks for the grid's M6 straps. The 422 element pins on every second
track of M3 (36 nm) and M5 (48 nm) span 15 and 20 um of the short edge.

Turnaround length
~~~~~~~~~~~~~~~~~

At each row end the ring wires run from the upper end tile's pins down past
the spine to the lower end tile, whose matching pins sit at the same distance
from its inner edge because of the R180 placement. A pin d um from the inner
edge therefore turns around in 2d + 20 um of vertical wire, at most 144 um for
d < 62, plus up to 20 um across the end channel and the tile-internal wire at
both ends. Each end channel carries 604 vertical wires, and a 20 um width
offers 555 M3, 416 M5 and 312 M7 tracks, so the turnarounds use under half of
them.


Clock tree
----------

The top builds a trunk from the west pin to the spine centre and an H-tree to
four taps. Each tap is on the inner edges of an upper and a lower tile, where
the tile's clock pin sits at the centre of the inner edge. Each tile builds its
own tree from that pin, and the top's flops are balanced to the tiles' flops.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - insertion delay, block pin to any flop at SS
     - at most 595 ps
     - requirement
   * - skew across all instances
     - at most 100 ps
     - requirement
   * - trunk and H-tree
     - about 200 ps
     - estimate
   * - tile tree
     - about 300 ps
     - estimate

The processor and memory elements are balanced to 595 ps from the same root.
Our element-port registers sit at the tiles' mean arrival, about 500 ps at SS
after the trees (an estimate from the flow), and the port delays in the SDC take
the difference to 595 ps into account (see the interface document). A separate
delay for the element-port registers was not built, because every flop of the
array must stay within 100 ps of the others. Insertion and skew are measured flat by
a project script.

The tile's tree is built by the tree builder from BUFx12 cells, with clock
wires estimated on M5. Before it runs, each line-buffer clock gate is moved to
the centre of its flops. After it, BUFx4 stages are added at the clock pin
until the mean register arrival at SS reaches 300 ps, and each scan chain is
stitched again so that neighbours in a chain share a leaf net. The chains were
stitched by location before the tree existed, and otherwise about 3,100 scan
links needed a hold buffer.

The top's trunk, H-tree and taps are placed by script from BUFx12f cells. The
tile clock pins hang on the taps directly. The top's own registers hang on a
chain of delay stages at each tap, and their clock gates two stages earlier,
since a gate and its own tree take about two stages. After the tree builder
has built the nets below the chains, stages are added at the head of every
chain until the top's mean arrival at SS reaches the tiles' mean, which is the
tile clock pin's arrival plus the insertion in the tile's Liberty view.


Timing budget
-------------

Targets hold at SS (0.63 V, 100 C) with 5% OCV derate, and hold is also met at
FF. Setup uncertainty is 28 ps and hold uncertainty 8 ps. For one clk period
the logic and wire budget is derived as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
     - Source
   * - period
     - 943
     - requirement
   * - setup uncertainty
     - -28
     - requirement
   * - flop setup
     - -25
     - estimate
   * - 5% derate on data path and unshared clock path
     - -50
     - estimate
   * - left for clock-to-output, logic and wire
     - 840
     - estimate

.. list-table::
   :header-rows: 1
   :widths: 25 45 15 15

   * - Path class
     - Content
     - Estimate (ps)
     - Budget (ps)
   * - ring segment in a row
     - about 60 um of wire, off-ramp valid clear, on-ramp mux
     - 300
     - 840
   * - row turnaround
     - up to 164 um of repeated wire at about 1 ps/um, plus tile wire
     - 450
     - 840
   * - grant loop
     - 8-bit AND, 8-input OR, count compare, ring choice, slot and credit
       update, all from spine registers
     - 250
     - 840
   * - clk to axi_clk and back
     - timed at one clk period, since the rising edges coincide
     - (logic)
     - 840
   * - element port, pin to tile register
     - 330 ps outside, outer region of the tile
     - (logic)
     - 510
   * - AXI port, pin to register
     - 940 ps outside at the 1886 ps AXI period
     - (logic)
     - 850

The port budgets shrink by the difference between 595 ps and the clock
arrival at our side, which the SDC adds to the input delays (see the interface
document).

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile is signed off alone against these budgets, measured from the mean
register arrival of the tile.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay min / max (ps)
     - Output delay min / max (ps)
   * - ring (``cw_*``, ``ccw_*``)
     - 50 / 780
     - -50 / 613
   * - element (``elem_*``)
     - 0 / 330 + offset + 61 (top share)
     - -offset / 330
   * - spine and stop number
     - 20 / 693
     - 0 / 693
   * - reset
     - 20 / 450
     - (input only)

A ring output must hold 50 ps after the sender's mean register clock, so the
receiving tile may take 50 ps as its minimum input delay; the wire between two
tiles of a row adds under 1 ps at FF. Both budgets count from the mean
register clock of each tile, and each pays the 5% clock derates on the
unshared clock paths from the reference register to its own port register
(22 ps at FF, 36 ps at SS), which the top's timing, with one clock tree for
both tiles, does not; at FF the ring registers are also clocked 25 ps after
the reference register. With 35 ps on both sides, the receiver needed three
hold buffers on each ring input, and the ring inputs missed setup by 7.2 ps;
routed tiles then held their outputs 53 to 62 ps at FF and needed 48 ps at
their inputs without a hold buffer, so 50 ps serves both sides
(runs/tile_route.rst). The
receiver's input path, which has the full 780 ps outside, then needs no hold
buffer of its own beyond the flow's margin. The
element offset is 595 ps less the 200 ps trunk and the tile's own mean
arrival, about 80 ps at SS after the tree. At TT and FF the 595 ps and the
200 ps are scaled by the planned buffer delay ratios of 0.75 and 0.6, as in the
top's constraints. Only sign-off's one-corner sessions scale. The flow times
both corners in one session and keeps the SS offset.

The element inputs also carry the top's share of their path, 61 ps at SS (scaled
as the clocks are): the top's tree reaches the tile pins about 27 ps before the
planned 200 ps, because it balances the tiles' registers to its own; the top's
input buffer and wire to the tile pin take about 24 ps; and the 5% late derate
on the top's longer clock path to its reference register costs about 10 ps.
Without it the top missed setup by 12.6 ps at the tile's ``elem_rx_ready`` pin
while the tile alone had 47.7 ps (runs/tile_route.rst). The outputs' minimum
keeps the planned offset, since their hold is timed at the top and flat.


Power grid
----------

Bumps sit on a 50 um array over the whole block, alternating VDD and VSS. The
top grid is M9 (vertical) and M8 (horizontal) meshes from the bumps, with M7
straps down to the tiles' M6 straps and to the top's own M5 and M6 straps. The
tile grid is M1 and M2 rails with M5 and M6 straps, which are its supply pins,
and its pitch and width leave the M4 and M6 tracks that the ring bus needs.
The top strap pitch divides the tile pitch, so every tile instance, in either
orientation, sees the same grid.

Static IR drop must stay within 3% per rail at 1.25 times the peak workload's
power. Drop scales with current, so the limit is 3% / 1.25 = 2.4% at the
workload's own power, shared between the levels because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - IR drop at workload power
   * - tile, from its pins to its cells
     - 0.5%
   * - top, from the bumps to the tile pins and top cells
     - 1.9%
   * - total
     - 2.4% (3% at 1.25 x peak)

The peak workload is the arbiter-limited mix of multi-hop transfers, with
random data, every stop injecting and draining and one command per cycle. Its
activity over the counted window of bench run workload gives the power for both
levels. The traffic is built as follows:

* each element writes lines of random data back to back, and its receive port
  is always ready,
* even stops send each line two hops clockwise and odd stops two hops
  counter-clockwise, so lines of different stops do not share a segment and
  each stop drains the lines of one other stop,
* each element offers a command in each cycle, so the concentrator reflects
  one per cycle,
* the counted window of 3,008 cycles follows a 300-cycle ramp from idle, so the
  traffic does not depend on the seed, only the data does.

.. list-table::
   :header-rows: 1

   * - Figure (bench run workload)
     - Measured
     - Limit
   * - transfers holding segments, peak (``FIGURE peak_transfers``)
     - 11
     - 12
   * - transfers holding segments, mean (``FIGURE mean_transfers``)
     - 10.29
     - 12
   * - window cycles at 12 (``FIGURE cycles_at_peak_pct``)
     - 0.00%
     - reported
   * - delivered bytes per cycle
     - 109.7
     - 128

The mean is checked against OCCUPANCY_SUM over CYCLE_COUNT within 3%. The peak
and the share at 12 are estimates from the element ports and the injection
schedule, and the bench fails the run if the estimate shows two grants in one
cycle or more than 12 transfers.

Twelve is not reached, and the cause is the grant order. With every request
queue busy, the round robin grants each stop once in eight cycles. A two-hop
line holds its segments for 12 cycles, so it overlaps the next line of its
stop, which must then take the other ring of its direction. A direction holds
six transfers at all times only if each stop's grants alternate 7 and 9 cycles
apart, which the round robin does not do while every stop has a request
queued. Once in every seven cycles the loop entry therefore finds one ring of
its direction full and
the other holding its own stop's earlier line, and it is refused. This gives
six grants in seven cycles, or 12 x 6/7 = 10.29 transfers, which the bench's
per-cycle trace (``+trace``) shows as a count of 10 or 11 with one cycle in
seven without a grant. Power and IR drop at this workload therefore sit about
14% below the arbiter-limited peak, which is an open item.


Size and threshold voltage
--------------------------

The estimates were 24,000 cells per tile, 16,000 in the top and 208,000 placed
in all; the measured sizes that replace them follow the trial synthesis below. ``LINE_BUFFERS`` was set from trial synthesis of the tile at 2, 3 and
4 buffers, taking the count nearest 24,000 cells.

.. list-table::
   :header-rows: 1

   * - LINE_BUFFERS
     - Cells
     - Flops
     - Clock gates
   * - 2
     - 14,050
     - 4,052
     - 16
   * - 3
     - 17,051
     - 5,210
     - 24
   * - 4
     - 20,531
     - 6,372
     - 32

The counts are from flat synthesis of ``rib_tile`` with yosys (read_slang)
against the ASAP7 LVT SS Liberty and the ORFS dont-use list. Four buffers
(20,531 cells) is nearest 24,000, so ``rib_pkg::LINE_BUFFERS`` is 4. The top's
own cells, with the tile as a black box and the ORFS abc script, are about
13,230 cells, 3,891 flops and 33 clock gates.

The estimates were counts of synthesized cells, while the requirement's
placed total counts what the flow adds too. The planned sizes are therefore
corrected to the measured ones below (tile run tile-r11 with its timing ECO tile-e7
and Vt swap tile-v9, signed off as tile-s15; top run top-r16 with its slew ECO
top-e9), counted by ``make sizes`` without taps, fill and decap (run size-r3). The
script names each added cell by the name that its tool gives it, and the top's
count leaves the tiles out.

.. list-table:: Planned and measured cells per level
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Final
     - Growth
   * - ``rib_tile`` (one copy)
     - 24,000
     - 21,498
     - 26,956
     - +5,458 (+25.4%)
   * - ``aucilla_rib`` (the top's own cells)
     - 16,000
     - 15,660
     - 28,055
     - +12,395 (+79.2%)
   * - block (eight tiles and the top)
     - 208,000
     - 187,644
     - 243,703
     - +56,059 (+29.9%)

.. list-table:: Growth from synthesis to the final netlist, by cause
   :header-rows: 1

   * - Cause
     - ``rib_tile``
     - ``aucilla_rib``
   * - hold buffers in the flow's repair
     - +2,087
     - +8,161
   * - port buffers
     - +1,804
     - +3,495
   * - repeaters, resizer clones and repair buffers
     - +1,885
     - +832
   * - clock tree and root delay stages
     - +1,395
     - +777
   * - scan link buffers and lockup latches
     - +12
     - +4
   * - tie cells
     - 0
     - +29
   * - synthesis buffers removed by the flow
     - -2,013
     - -904
   * - cells added by the level's ECO
     - +288
     - +1
   * - final
     - 26,956
     - 28,055

The tile's ECO added hold buffers, and the top's slew ECO one buffer. Of the
hold buffers in the final netlists, the tile has 1,085 after input ports
(mostly the ring inputs, whose hold budget is the whole ring link), 414 before
output ports, 277 on scan links and 598 on other paths; the top has 4,042 after
input ports, 3,308 on scan links (its chains 32 and 33 and the links between
tile chains) and 811 on other paths. The top's hold buffers after input ports
were 1,383 in top-r14 and 4,109 in top-r15 with its ECO top-e8, the first top on the RTL of the
arbiter's credit order; the cause of that rise was not traced. Hold buffers
(tile 2,374, top 8,161) are the largest cause at both levels, then port buffers
and, on the tile, repeaters. The corrected sizes are thus about 27,000 cells per
tile, 28,100 in the top and 243,700 placed in all, which replace the planned
24,000, 16,000 and 208,000. The function is unchanged: no logic was added or
removed to meet a size.

LVT is the main flavour, SLVT is used on critical paths up to 32% of cells,
and RVT may be used for hold buffers and leakage.


Throughput
----------

The concurrency target is counted as transfers holding segments, from the
grant to the release on the schedule above, averaged over the
nearest-neighbour run. The design's own measure is OCCUPANCY_SUM over
CYCLE_COUNT (see the interface document).

The requirement's 160 bytes per cycle is not reachable with these ports. The
eight 128-bit element ports supply at most one line per cycle between them,
and the arbiter grants at most one line per cycle, so delivery is bounded at
128 bytes per cycle. Ten concurrent transfers of one hop each are held for 11
cycles, which needs about 0.91 grants per cycle and delivers about 116 bytes
per cycle. The count of held transfers is the target, and the delivered figure
(``delivered_bytes_per_cycle``, counted at the element ports) is reported
beside it from the same run.

Throughput from the reference model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model runs nearest-neighbour traffic (every stop sending lines
alternately to n+1 and n-1, elements always valid and ready) with the swap
rule, for 20,000 cycles after 1,000 cycles of warm-up. The range is over five
runs with each element starting at a random cycle within the first 16.

Command: ``python3 model/rib_model.py --table --starts 5``

.. list-table::
   :header-rows: 1

   * - LINE_BUFFERS
     - Transfers holding segments, every element starting in cycle 0
     - Range over starts
     - Delivered bytes per cycle, every element starting in cycle 0
   * - 2
     - 4.71
     - 5.50 to 5.50
     - 54.9
   * - 3
     - 5.87
     - 5.87 to 5.87
     - 68.3
   * - 4
     - 10.08
     - 10.02 to 10.15
     - 117.3

The requirement expects about eight transfers at 2 buffers, ten at 3 and
twelve at 4. Ten at 3 and twelve at 4 are not reachable on this schedule:

* A nearest-neighbour transfer holds its segments for 11 cycles, and the
  arbiter grants at most one transfer per cycle, so no buffer count can hold
  more than 11 transfers at once. Twelve cannot be reached with any rule.
* Below that cap the buffers set the grant rate. A line costs its source
  buffer about 15 cycles and its destination buffer about 14, so a stop that
  sends and receives one line per period needs about 29 buffer-cycles per
  period. This bounds the count at about 6.1 transfers at 2 buffers and about
  9.1 at 3 (model estimate, ``model/README.rst``, Figures).

The bench's nearest run starts the traffic after a ring reset with each
stop's first line offered at its own cycle within the first 16, and measures
17 such start sets over 4,000 counted cycles each (``make bench``, run
nearest, each checked against OCCUPANCY_SUM over CYCLE_COUNT within 3%). The
first five sets are fixed, among them the two lowest of a sweep of 517 start
sets, and the others are drawn from the seed. The design holds 9.14 to 10.30
transfers and delivers 106.4 to 119.8 bytes per cycle over the 17 sets, and
three sets are under 10 (9.143, 9.263 and 9.990). Over the 517 sets of the
sweep it holds 9.14 to 10.30 and delivers 106.4 to 119.9 bytes per cycle,
and 24 sets are under 10. The lowest set (first lines at 12, 10, 1, 5, 11,
12, 0 and 12 cycles) gives 9.14 over 20,000 counted cycles as well, so the
goal of at least 10 is missed. The runs are bench-a4, bench-w1 and bench-w2
(``runs/rtl_mends.rst``, Nearest-neighbour sweep).

The cause is the credit order. When the rings of one direction have no slot
free for the next cycle, the direction filter passes over the heads in that
direction, and a head to the same destination from the other side is not
offered either while the stop passed over is first in that destination's
credit order, because only the first stop of each credit order is offered. In
nearest-neighbour traffic every destination has one sender on each side, so a
full direction can hold back the senders on the other side as well. At the
lowest set the pre-select has no eligible head for that reason in 312 of the
4,000 counted cycles (run trace-1), and the loop grants 0.831 lines per cycle
against 0.936 at the best sets. The 160 bytes per cycle is not reachable with
any buffer count.
