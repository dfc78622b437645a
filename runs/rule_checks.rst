Rule checks
===========

The sign-off command's mutant check leaves survivors that its benches do not catch: two in the
tile (runs tile-s4 and tile-s5) and three at the top (runs top-s7 and top-s8, the same three) on
the RTL of release 1.0, and one in the tile on the mended RTL (survivor 14 of runs tile-s11 and
tile-s12, last section). Its benches may not reach inside the design, and at the ports these survivors change only when a credit or an offer
goes out, or nothing at all. The project answers them with checks bound into the RTL
(tb/rule_checks.sv), run by ``make rule-check`` and refused faults by ``make rule-check-fails``.
Neither is part of the sign-off command's benches, so its mutant counts do not change.

What the checks compare
-----------------------

``free-buffer`` (one per buffer pool)
   The specification's free-buffer rule (Data transfer, Free-buffer rule), written as one pass
   over the buffers in index order with the receive count, the element's slot and the "one set
   aside, one given" limits updated as the pass goes. It takes the buffer states and events from
   the pool (claim, filling, waiting, sending, credited, queued, the read of beat 7, the drain, the
   grant, the arrivals), keeps its own record of the side each buffer last served and of the
   32-cycle arrival window, and compares its set-aside and given vectors with the pool's
   ``set_aside`` and ``offer`` in every cycle after a reset.
``row-clock`` (one per line buffer)
   Every rising edge of a row's gated clock comes while the ring clock is high, in the time step
   of its rising edge (Test: clock gates on the line buffers).
``grant-ring`` (the arbiter's grant loop)
   Each stop's ``grant_ring`` changes only at an edge where that stop was popped: the ring of a
   grant is held at its source tile until the tile's next grant.

Benches
-------

* The block's bench (tb/aucilla_rib_tb.sv, unchanged) with the checks bound in: runs workload,
  nearest, stalls, hotspot, back_to_back, ring_reset and starvation, seed 1.
* tb/pool_rule_tb.sv: one tile alone, with the bench as its element, arbiter and rings. Lines
  arrive only against credits the tile has sent, grants go out only for requested lines and
  never on a ring the tile still sends on, and each seed draws its own rates (element valid 20 to
  100%, element ready 10 to 100%, arrivals 5 to 100%, grants 10 to 100%, and spells with no
  traffic, no arrivals or no element lines). 40 seeds of 20,000 cycles, and with ``+trials`` 25
  short trials from their own resets in which the first arrival moves from 12 cycles before to 12
  after the element's first line. It checks no data.

Run rule-c1 (``make rule-check``, this commit's RTL, 6 min 26 s at 4 build threads)
-----------------------------------------------------------------------------------

.. code-block:: text

   PASS  workload       pools: 28098 cycles, 1760 set aside, 32 given, 1713 refilled, 1729 drains of beat 7, rules 1-5 applied 25/8/1713/1727/32; row clocks: 27709 edges; grant ring: 1729 grants; 0 mismatches
   PASS  nearest        pools: 19010 cycles, 2081 set aside, 32 given, 2033 refilled; row clocks: 32829 edges; grant ring: 2049 grants; 0 mismatches
   PASS  stalls         pools: 99506 cycles, 3396 set aside, 194 given, 3186 refilled; row clocks: 53869 edges; grant ring: 3364 grants; 0 mismatches
   PASS  hotspot        pools: 22386 cycles, 550 set aside, 55 given, 487 refilled; row clocks: 8461 edges; grant ring: 526 grants; 0 mismatches
   PASS  back_to_back   pools: 58786 cycles, 384 set aside, 26 given, 342 refilled; row clocks: 5677 edges; grant ring: 352 grants; 0 mismatches
   PASS  ring_reset     pools: 51834 cycles, 988 set aside, 126 given, 866 refilled; row clocks: 15168 edges; grant ring: 931 grants; 0 mismatches
   PASS  starvation     pools: 53122 cycles, 960 set aside, 81 given, 864 refilled; row clocks: 14909 edges; grant ring: 929 grants; 0 mismatches
   PASS  tile-trials    pools: 5023 cycles, 96 set aside, 49 given, 26 refilled, rules 1-5 applied 25/4/34/67/41; row clocks: 608 edges; 0 mismatches
   tile bench: 40 seeds, 0 failed
   RULE CHECK PASS

(Lines shortened; the pool counts are summed over the eight tiles. "given" counts gives of free
buffers, "refilled" the refills of granted send buffers.)

Run rule-f1 (``make rule-check-fails``, 17 min at two faults at a time)
-----------------------------------------------------------------------

scripts/rule_faults.py writes each survivor into a copy of the RTL, in every instance of its module
rather than only in the one instance that the mutant check drew. Each copy runs the block's
workload and the tile bench's first eight seeds.

.. list-table::
   :header-rows: 1

   * - Fault
     - Survivor
     - Change
     - First mismatch
   * - pool_drain_count
     - tile 20
     - bit 1 of the receive count stuck at 1 in ``receive_count < LINE_BUFFERS - 1`` of the
       set-aside decision, in the allocation for a cycle whose drain loads
     - workload, u_tile_1, cycle 69: rule sets aside 0001, pool sets aside nothing
   * - pool_origin_receive
     - tile 22
     - bit 1 of ``send_state`` stuck at 0 in ``~send_state`` of ``origin_receive``
     - tile bench, cycle 3224: pool sets aside 0010, rule nothing (workload run alone does not
       show it)
   * - grant_ring_load
     - top 106
     - stop 3's pop stuck at 1 as the load condition of its grant ring register
     - workload, cycle 51: stop 3's ring changed from 10 to 00 with no grant
   * - row_clock
     - top 1
     - the clock of row 3's clock gate inverted
     - workload, u_tile_0 buffer 1, 59.472 ns: row 3's clock rose while the ring clock was 0

All four were refused.

Survivor top 29 (pool_keep), not refused
----------------------------------------

``from_send | (receive_count >= LINE_BUFFERS - 2)`` stuck at 1 in the give decision of the
allocation for a cycle whose drain does not load (``offer_stay``). The fault is written too
(``make rule-fault-pool_keep``) and is not in the refused list: no run of either bench reaches
the state it changes. It changes an offer only in a cycle in which the drain does not load, one
buffer is receiving after the cycle, the element's slot is open, and the first free buffer that
the rule sets aside did not last send and is set aside by rule 4. The checks count that state
("rule 4 with the slot open and no drain load" in the summaries): 0 in every run of rule-c1, in
200 further seeds of the tile bench and in the trials.

By reasoning on the RTL and the rule, the state cannot be reached. The argument was written before
any proof was run. Each of its steps is now also an assertion of the proof below (named in
brackets), and the proof closes, so no step rests on reasoning alone any more:

#. Once two buffers are receiving, the count does not fall back to one. A receiving buffer
   leaves only when its beat 7 is drained; it then last received, so rule 4 sets it aside again
   unless rule 3 gives it to the element, which needs two others receiving.
   [``step_1_pair_kept``: proved]
#. So with one buffer receiving the pool has had one since reset, and that buffer is buffer 0:
   rule 1 sets aside the lowest free buffer, and when buffer 0 drains with no other receiving,
   buffer 0 is the lowest free one again. [``step_2_single_is_buffer_0``: proved, together with
   the invariant that no other buffer last received while one is receiving]
#. The free buffer of the state did not last send, so it last received or has not been used; only
   buffer 0 has received, and buffer 0 is the receiving one, so it is unused since reset. Rule 4
   then needs an arrival in the last 32 cycles. An unused free buffer is set aside by rule 4 in
   the first cycle in which that window is open, unless another buffer is set aside then, which
   would make two receiving. So the window opened in the cycle before: the first arrival since
   reset went into buffer 0 in the previous cycle. [``step_3_after_first_arrival``: proved, with
   the invariant that no buffer is left unused since reset once a line arrived before the last
   cycle and one buffer is receiving]
#. In the cycle after the first arrival, buffer 0 is the new receive head and the drain's output
   register is empty, so the drain loads, and the allocation of ``offer_stay`` is not the one
   used. [``step_4_drain_loads``: proved]

Run proof-p1 (``make proof-pool``, this commit's RTL, 38 s on one thread)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

formal/pool_keep.sby runs SymbiYosys on one tile (formal/rib_pool_formal.sv), with the properties
of formal/rib_pool_properties.sv bound into its buffer pool. The pool alone does not give step 4:
that the drain's output register is empty until the first line is drained comes from the tile's
receive port and its reset, and the claim and beat order come from its send port. Every port of
the tile is free, including ``rst_n`` in any cycle (a reset may last one cycle, shorter than the
specification asks), the element's valid and ready and the grants, with none of the arbiter's
rules assumed. The kit clock gate is modelled as passing every clock edge
(formal/kit_cells_formal.sv). The beat rows it clocks hold only data, which no property reads,
and yosys removes them, leaving 859 state bits.

One assumption is made, on the words that reach the pool's ring registers:

.. list-table::
   :header-rows: 1

   * - Assumption
     - Source
   * - A line to the stop comes on one ring as eight words in consecutive cycles, beat 0 marked
       first and beat 7 marked last. Other words addressed to the stop and not marked first may
       come at any time (the pool drops them), and a first word may come with no buffer credited.
     - Specification, Data transfer: Receive side (the next seven words on that ring go to the
       same buffer) and Injection schedule (beat i at the destination in t+3+i+h)

The assertions, all checked from the first reset on:

.. list-table::
   :header-rows: 1

   * - Group
     - Assertions
   * - Buffer pool invariants (Data transfer, Buffer pool and credits)
     - 1 to 3 buffers receiving and at most 3 sending from the first cycle after reset; at most
       one buffer set aside and one given per cycle, never the same one; no buffer set aside
       while it is credited or holds an undrained line; a credit is never withdrawn, except by
       the first beat of its line or a reset; the element writes only into buffers that are not
       set aside
   * - ``pool_keep_state``
     - no cycle whose drain does not load meets the mutant's condition: a free buffer of the
       stay allocation with no give or refill before it in the pass, the element's slot open,
       the buffer not last sending, the window open or the buffer last receiving, and one buffer
       receiving when the pass reaches it
   * - Steps 1 to 4
     - as marked above
   * - Strengthening
     - arrival and request order total, the receive head the oldest queued line; ring receive
       and send registers against the buffer states; read and write row of every buffer and its
       unsent rows by state (waiting, sending, filling, refilling, other); the send port's beat,
       claim and line buffer against the pool; reset values in the first cycle after a reset;
       the pool's state before and right after the first arrival
   * - Covers (task reach)
     - the mutant's condition (met with the drain loading), three buffers receiving, a freed
       send buffer set aside, a drained buffer set aside, a refill while the drain does not load,
       a full output register while a line waits

.. list-table::
   :header-rows: 1

   * - Task
     - Mode
     - Depth
     - Solver
     - Time
     - Verdict
   * - prove
     - k-induction (sby prove)
     - 2
     - yices, smtbmc
     - 10 s
     - PASS
   * - reach
     - cover
     - 24
     - yices, smtbmc
     - 14 s
     - PASS, all six covers reached in steps 4 to 18
   * - miter
     - k-induction (sby prove)
     - 2
     - yices, smtbmc
     - 14 s
     - PASS
   * - prove and miter, by hand with the engine set to z3
     - k-induction
     - 2
     - z3, smtbmc
     - 26 s and 74 s
     - PASS

At depth 1 the induction does not close (the transitivity of the arrival order is not
one-step inductive). The sby file times out each task after 600 s, and a time-out or an undecided
induction fails ``make proof-pool``.

The miter (formal/rib_pool_miter.sv) adds the pool_keep copy of the pool, written by
scripts/rule_faults.py with its module renamed, and drives it with the inputs of the tile's pool.
It asserts that its control outputs and every control register equal the pool's, with the
invariants above on the original. It closes, so the mutant is equivalent to the original on one
tile under the ring assumption. Data outputs, beat rows, headers and the injection bit settings
are not compared, since the fault changes no data logic. Run by hand with the copy of
pool_drain_count in its place, the same miter does not pass (the induction fails), as it must.

Run proof-f1 (``make proof-pool-fails``, a fault in a copy, 10 s)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same properties, without the strengthening and the steps, run as a 24-cycle BMC on a copy of
the RTL whose drain output register ignores the reset (``output_rst_n`` removed from
``elem_rx_valid``). sby finds a counterexample in 9 s:

.. code-block:: text

   summary:   failed assertion rib_pool_formal.\u_tile.u_buffer_pool.u_pool_properties.pool_keep_state at rib_pool_properties.sv:205.7-205.65 step 4
   DONE (FAIL, rc=2)

With the fault the output register is still full when the reset ends, and the element is not
ready. Buffer 0 is set aside in cycle 1 and takes the first line in cycle 3. In cycle 4 the drain
does not load, and the pool sets aside buffer 2, unused since the reset, by rule 4 with the slot
open, where the mutant would also give it to the element. Step 4 of the argument is what fails,
as intended.

What the proof leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* It covers one tile at ``LINE_BUFFERS`` = 4, the package value. Other sizes were not run.
* The ring assumption is taken from the specification and not proved here. At the top level it
  rests on the arbiter's schedule and the other tiles. In runs by hand without it, the induction
  does not close (the write row of a buffer that a ring no longer fills is unconstrained), and a
  28-cycle BMC of ``pool_keep_state`` found no counterexample. We did not look for a proof
  without it.
* Scan shift is not modelled, because the clock gate model ignores its test pin.
* The free-buffer rule itself is not restated as a property. It stays with the simulation check
  of tb/rule_checks.sv.

Within these limits the state that pool_keep changes is never reached, and the mutant is
equivalent to the original RTL, so no test can catch it. The sign-off command's mutant check
still counts it as a survivor, and its figures do not change.

Survivor tile 14 (pool_closed_receive), not refused
---------------------------------------------------

``recent | from_receive`` stuck at 1 in the set-aside decision of buffer 1 that is used when buffer
0 is given to the element in the same cycle, in the allocation for a cycle whose drain loads. The
mutant check drew this one expansion of ``takes_receive``, and scripts/rule_faults.py writes it
as ``pool_closed_receive``. The fault sets buffer 1 aside where the pool keeps it free. That needs
all of these in one cycle:

* the drain loads and one or two buffers are receiving after the cycle
* the element's slot is open and buffer 0 is free after the cycle and is given, with no refill
* buffer 1 is free after the cycle and did not last receive
* at most one buffer is credited and no line has arrived in the last 32 cycles

The send port claims every offer in the next cycle and holds the claim until beat 0 is written,
so an open slot seldom meets two free buffers. We did not write a full argument by hand, and the
proof below is the only support for the result.

Run proof-s14 (``make proof-survivor14``, this commit's RTL, 34 s on one thread)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

formal/pool_closed.sby runs the miter of formal/rib_pool_miter.sv against the
``pool_closed_receive`` copy, with the tile harness, the ring assumption and every invariant of
proof-pool on the original pool. The miter also asserts ``allocation_equal`` (the copy's
``set_aside`` equals the pool's in every cycle).

.. list-table::
   :header-rows: 1

   * - Target
     - Task
     - Mode
     - Depth
     - Engine
     - Time
     - Verdict
   * - ``proof-survivor14``
     - miter
     - k-induction
     - 2
     - smtbmc, yices
     - 34 s
     - PASS (basecase and induction)
   * - ``proof-survivor14-fails``
     - fault
     - BMC
     - 24
     - abc bmc3
     - 85 s
     - counterexample at step 18
   * - ``proof-pool``, after the miter took the copy's module as a macro
     - prove, reach, miter
     - as above
     - 2, 24, 2
     - smtbmc, yices
     - 24 s, 39 s, 40 s
     - PASS

.. code-block:: text

   proof-survivor14: miter PASS in 34 s
   proof-survivor14-fails: counterexample found, rib_pool_miter.allocation_equal at rib_pool_miter.sv:96.7-96.71 step 18

``proof-survivor14-fails`` moves the same change to the decision used when no lower buffer is given
(``pool_open_receive``) and cuts the arrival window of both sides to 2 cycles, so the
counterexample is short. The task runs the miter without the strengthening. In step 18 buffer 1 reads beat 7 of its line while the element holds a claim, and buffer 2 drains
its beat 7 with the window closed. The pool sets buffer 2 aside again, and the copy sets buffer 1
aside instead.

No BMC from reset was run on the real site, because the induction covers every depth. Beyond
step 18 the miter's BMC takes about a minute a step with yices. An ``abc pdr`` run of the miter
without the strengthening had not finished after 7 minutes and was stopped.

The limits listed for proof-pool hold here as well (one tile, ``LINE_BUFFERS`` = 4, the ring
assumption, no scan shift). Within them the state that pool_closed_receive changes is never
reached, and the mutant is equivalent to the original RTL, so no test can catch it. The sign-off
command's mutant check still counts it as a survivor.

Arbiter wait bounds (run rules-w3)
----------------------------------

``rib_wait_bound_check`` is bound into the arbiter and checks three bounds of the specification's
Urgency section in every traffic run: an urgent stop is granted at most 14 cycles after its first
urgent cycle, a head at most 158 cycles after the first cycle in which it is ready (counted again
after a grant of another stop to its destination), and no head sees more than six lines of other
stops granted to its destination while it waits. A bound is reported as soon as it is passed, so a
head that is never granted fails too. ``make test-rules`` on commit a1d3214 (run rules-w3) passed
every traffic run; the free-buffer, row-clock and grant-ring parts of each line are left out here:

.. code-block:: text

   PASS  workload       waits: 2944 grants, 0 urgent periods, longest urgent 0, longest from ready 23, most ahead 3, 0 mismatches
   PASS  nearest        waits: 78121 grants, 0 urgent periods, longest urgent 0, longest from ready 11, most ahead 1, 0 mismatches
   PASS  stalls         waits: 4178 grants, 1 urgent periods, longest urgent 1, longest from ready 30, most ahead 6, 0 mismatches
   PASS  hotspot        waits: 517 grants, 0 urgent periods, longest urgent 0, longest from ready 5, most ahead 6, 0 mismatches
   PASS  back_to_back   waits: 404 grants, 0 urgent periods, longest urgent 0, longest from ready 18, most ahead 3, 0 mismatches
   PASS  ring_reset     waits: 942 grants, 0 urgent periods, longest urgent 0, longest from ready 30, most ahead 6, 0 mismatches
   PASS  starvation     waits: 3183 grants, 5 urgent periods, longest urgent 7, longest from ready 39, most ahead 6, 0 mismatches

Two faults show that the check fails on a bad arbiter, both in the starvation run:

.. code-block:: text

   rule-check-fails: credit_order refused: wait-bound ... in cycle 76 after reset: stop 2 still waits after 7 lines of other stops to stop 0
   rule-check-fails: urgency_off refused: wait-bound ... in cycle 3621 after reset: stop 0 not granted 158 cycles after it was ready
   rule-check-fails: all 6 faults were refused

A third fault, a loop that no longer refuses other entries while a stop is urgent, was tried
first and not refused, and was replaced by ``urgency_off``. While a stop is urgent the pre-select
offers only that stop, so the refusal can happen only in the first cycle of an urgency, when the
pre-select picked another stop's head in the cycle before. No bench run reaches that case. Run
trace-2 bound a print module into ``rib_grant_loop`` and ``rib_preselect`` (outside the project)
and ran the seven traffic runs of the bench of commit 0f07639 at seed 1: of the nine urgent
periods (eight in starvation, one in stalls), each began with the loop register empty or holding
the urgent stop's own entry, and the loop refused no entry while a stop was urgent.
The longest urgent period seen is 7 cycles and the longest wait from ready 39, well inside the
bounds of 14 and 158, so no run reached the worst cases that the bounds allow for.
