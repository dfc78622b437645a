Rule checks
===========

The sign-off command's mutant check leaves survivors that its benches do not catch: two in the
tile (runs tile-s4 and tile-s5) and three at the top (runs top-s7 and top-s8, the same three). Its benches may not
reach inside the design, and at the ports these survivors change only when a credit or an offer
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

By reasoning on the RTL and the rule (no proof was run), the state cannot be reached:

#. Once two buffers are receiving, the count does not fall back to one. A receiving buffer
   leaves only when its beat 7 is drained; it then last received, so rule 4 sets it aside again
   unless rule 3 gives it to the element, which needs two others receiving.
#. So with one buffer receiving the pool has had one since reset, and that buffer is buffer 0:
   rule 1 sets aside the lowest free buffer, and when buffer 0 drains with no other receiving,
   buffer 0 is the lowest free one again.
#. The free buffer of the state did not last send, so it last received or has not been used; only
   buffer 0 has received, and buffer 0 is the receiving one, so it is unused since reset. Rule 4
   then needs an arrival in the last 32 cycles. An unused free buffer is set aside by rule 4 in
   the first cycle in which that window is open, unless another buffer is set aside then, which
   would make two receiving. So the window opened in the cycle before: the first arrival since
   reset went into buffer 0 in the previous cycle.
#. In the cycle after the first arrival, buffer 0 is the new receive head and the drain's output
   register is empty, so the drain loads, and the allocation of ``offer_stay`` is not the one
   used.

The survivor stays listed as not caught by any test.
