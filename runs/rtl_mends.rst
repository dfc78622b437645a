RTL mends after release 1.0
===========================

Four defects were found in the RTL of release 1.0 (commit 426d6bb), and the nearest-neighbour goal
was found to rest on a single start of the traffic. Each defect got a case in the testbench that
fails on the old RTL and passes on the mended one. The old RTL was built beside the new bench in a
separate folder for the "before" column. Runs are at seed 1 with ``+verilator+rand+reset+2``, as
``make bench`` runs them (run bench-m1 for the "after" column, commit d5650c5).

.. list-table::
   :header-rows: 1

   * - Defect and mend
     - Bench case
     - Before
     - After
   * - A snoop answer in cycle E4 of a ring reset was taken, because ``spine_snoop_valid`` was
       gated by ``output_rst_n``, one cycle ahead of the registered outputs. The answer now waits
       for a register of ``output_rst_n`` (``rib_cmd_port.sv``).
     - run snoop: one reflection's answers held across a two-cycle ring reset, every stop answers
       in cycle E4 only, then three commands per stop
     - 9 ``elem_done_resp`` mismatches and 8 commands never done, BENCH FAIL
     - 24 of 24 commands done, BENCH PASS
   * - Stops contending for one destination's credits starved, because room filters passed them
       over without counting. The pre-select pointer now also steps without a pick, and a head
       passed over by a room filter counts as a refusal (``rib_round_robin.sv``,
       ``rib_preselect.sv``, ``rib_grant_loop.sv``).
     - run starvation: stop 0 writes to stop 6, stops 1, 2 and 7 write to stop 0, 3,000 cycles
     - stops 1, 2, 7 deliver 375, 5, 4 lines, stop 2 waits 2,996 cycles at its queue head, BENCH FAIL
     - 97, 97, 190 lines, worst wait 60 cycles (bench bound 151), BENCH PASS
   * - After one arrival an idle stop set aside its free buffers for good. Rules 2 and 4 of the
       free-buffer rule now set a buffer aside only while fewer than ``max(1, LINE_BUFFERS - 2)``
       are credited (``rib_buffer_pool.sv``).
     - run back_to_back: stop 5 writes eight lines, receives one, waits 300 cycles, writes eight
     - 64 cycles before the arrival, 113 after, BENCH FAIL
     - 64 and 64 cycles, BENCH PASS
   * - A write held across a two-cycle ring reset committed at E3, because ``ring_ready`` was
       reset three flops after the axi_clk divider. It is now reset with the divider
       (``rib_ring_counters.sv``).
     - run axi_reset: ECC_COUNT write with its B held, INJECT write held behind it, two-cycle
       ring reset, B taken at R+1 and at R+2
     - commits at E3 both times, BENCH FAIL
     - commits at E9 both times, BENCH PASS

The free-buffer mend is also checked by a new model test (``test_send_rate_after_arrival``: spacing
15 cycles before, 8 after), a new invariant of the pool proof (at most ``max(1, LINE_BUFFERS - 2)``
buffers credited; the bounded check on the old RTL fails at step 11, and the proof passes on the
new RTL), and the rule checker bound into the RTL (``make rule-check``, 40 seeds, PASS). The power-on
case of the fourth defect depends on the start-up register values, which the bench cannot set. A
harness outside the project ran 400 start-up seeds with a two-cycle power-on reset: on the old RTL
seed 57 commits at E3, on the new RTL no seed commits at E3 to E7, and on both seed 245 commits at
E0 (R+2), before the reset reaches any flop. That last case is not covered by any test.

Nearest-neighbour traffic over start sets
-----------------------------------------

Run nearest now starts the traffic after a ring reset with each stop's first line at its own cycle
within the first 16 (17 start sets, the first fixed at 3, 13, 0, 12, 5, 6, 11, 0 cycles for stops 0
to 7, sixteen drawn from the seed), waits 1,000 cycles, and counts 4,000 cycles through
COUNTER_CTRL. On the RTL before the pre-select mend the fixed set gives the figures that showed the
gap (20,000 counted cycles):

.. code-block:: text

   design counters: CYCLE_COUNT 20008, GRANT_COUNT 16559, OCCUPANCY_SUM 182142, average 9.103
   nearest start set 0, first lines at 3 13 0 12 5 6 11 0: 9.103 transfers, 0.828 grants per cycle, 105.9 bytes per cycle

At 4,000 counted cycles every set of that sweep was within 0.005 transfers of its 20,000-cycle
figure, so the bench counts 4,000. Over the sweep:

.. list-table::
   :header-rows: 1

   * - RTL
     - Lowest (set)
     - Highest (set)
     - Sets under 10
     - Bytes per cycle
   * - before the mends (bench-n1)
     - 9.103 (0)
     - 10.300 (5)
     - 3 of 17 (9.103, 9.747, 9.878)
     - 105.9 to 119.8
   * - after the four mends (bench-m1)
     - 9.891 (15)
     - 10.268 (6)
     - 2 of 17 (9.891, 9.901)
     - 115.1 to 119.5
   * - after the arbiter change of commit 6ba6079 (bench-a2)
     - 9.992 (16)
     - 10.299 (5)
     - 2 of 17 (9.992, 9.996)
     - 116.3 to 119.8

The fixed set reads 10.266 after the pre-select mend. The goal of at least 10 is still missed at
two start sets, where the loop grants 0.899 lines per cycle against 0.933 at the best set; the
pattern that the grant order settles into there was not traced on that RTL. The single-start figure
of release 1.0 (10.23) came from all stops starting together after power-on. The sweep of 17 sets
missed lower ones on the arbiter that followed (`Nearest-neighbour sweep`_).

The bench takes longer: run nearest counts about 87,000 cycles (11.3 s), and the twelve runs take
about 20 s in all. With the sweep in one process that called every run, Verilator made a single
coroutine of 85,890 C++ lines that gcc had not compiled after 15 minutes. Each run now has a
process of its own, and the bench builds in about 3 minutes.

Arbiter defects of the starvation mend
--------------------------------------

The starvation mend above counted a head that a room filter passed over as a refusal. Two
defects followed from it, both in the top's arbiter:

* While one element held ``elem_rx_ready`` low, no line was granted anywhere. A head to the held
  stop failed the credit filter each time the pointer swept it, became urgent at its eighth lost
  turn, and then held the pre-select and the loop for as long as the element stayed held.
* Stops contending for one destination's credits still got very unequal shares. A turn was lost
  only when the pointer swept the stop, and each pick of the destination's own requests put the
  pointer at the stop after it, so some contenders were swept far more often than others. The
  stated bound allowed any number of other stops' urgent periods, so it bounded nothing.

Commit 6ba6079 replaces the lost turn by a credit order. Each destination hands its credits to
the stops waiting for it in stop order, from the stop after its last grant, and only the first
of them is offered to the pre-select. A head that is first in that order and has a credit is
ready, and a stop whose head has been ready for 31 cycles becomes urgent in urgency-pointer
order. An urgent stop therefore always has its credit, and at most seven urgent periods come
before any request's own. The specification's Urgency section states the rule and its bounds:
at most six other grants to a request's destination, 158 cycles from the first ready cycle, and
1,288 cycles from the queue head when the destination drains at full rate.

.. list-table::
   :header-rows: 1

   * - Bench case (commit cffb242)
     - Before (RTL of commit 3179b1c)
     - After (commit 6ba6079, run bench-a2)
   * - run stalls: stop 0's element held 2,000 cycles, stops 1, 2, 3 write to it, streams 4 to
       5, 6 to 7 and 0 to 4, lines in the first 1,900 cycles
     - 5, 5 and 4 lines, BENCH FAIL
     - 235, 234 and 207 lines, BENCH PASS
   * - run stalls: stop 0's element held 1,500 cycles, every other stop writes to it, stop 0
       writes to stop 4, lines in the first 1,400 cycles
     - 3 lines, BENCH FAIL
     - 77 lines (stop 4 keeps one receive buffer, one line per 18 cycles), BENCH PASS
   * - run starvation: stops 0, 1, 3 to 7 write to stop 2, stop 2 writes to each in turn,
       4,000 cycles
     - 36, 18, 107, 82, 74, 74, 74 lines, stop 1 waits 401 cycles at its queue head, BENCH FAIL
     - 68 or 69 lines each, longest head wait 57 cycles, BENCH PASS
   * - run starvation: the same at random ready, 3,000 cycles
     - up to 66 lines of other stops ahead of one line, BENCH FAIL
     - at most 6 ahead, BENCH PASS
   * - run starvation: shared destination (stop 0 to 6, stops 1, 2, 7 to stop 0), 3,000 cycles
     - 97, 97 and 190 lines, longest head wait 60 cycles
     - 128, 128 and 128 lines, longest head wait 28 cycles, BENCH PASS

The "before" figures come from the same bench on the RTL of commit 3179b1c, built in a separate
worktree; the seven-stop case's figures there differ from those of the first report of the
defect (36, 22, 113, 85, 78, 77, 75 lines and a 645-cycle wait), whose start state was not the
bench's. The three bounds are also checked inside the arbiter by the rule checks
(`rule checks <rule_checks.rst>`_), and the reference model follows the same rule
(``model/README.rst``).

Nearest-neighbour sweep
-----------------------

The 17 start sets of run nearest (bench-a2 and bench-a3, lowest 9.992) did not contain the lowest
sets of the credit-order arbiter. Two sets found since give far less: first lines at 12, 10, 1, 5,
11, 12, 0, 12 and at 4, 5, 4, 14, 7, 2, 10, 4 cycles for stops 0 to 7. The bench's run nearest now
has five fixed sets: its own first set, these two, and the sets that gave the lowest figure of
earlier sweeps on the RTL before the credit order (7, 13, 0, 6, 10, 0, 12, 13, then 9.43) and on
the RTL before the pre-select mend (4, 8, 7, 3, 0, 6, 5, 7, then 9.68). Its twelve other sets are
drawn from the seed as before. All runs below are on the RTL of commit 6ba6079, which the top's
layout top-r15 is built from.

* bench-a4: ``make bench`` on the bench with the five fixed sets, seed 1: 12 of 12 runs pass; run
  nearest 9.143 (set 1) to 10.299 (set 9), 106.4 to 119.8 bytes per cycle, under 10 at three sets
  (9.143, 9.263, 9.990); workload mean 10.29, peak 11; reflection 6 cycles.
* bench-w1: a sweep of the same bench in eleven processes, seed 1 with its 17 sets and seeds 2 to
  11 with ``+nearest_sets=55``, 4,000 counted cycles each: 517 distinct start sets (the five fixed
  sets in every process and 512 drawn). Every set that appeared in more than one process gave the
  same figure in each.

  .. list-table::
     :header-rows: 1

     * - Start sets
       - Lowest
       - Highest
       - Under 10
       - Bytes per cycle
     * - all 517
       - 9.143 (12 10 1 5 11 12 0 12)
       - 10.300
       - 24
       - 106.4 to 119.9
     * - the 512 drawn
       - 9.778 (4 15 13 9 9 7 3 8 and 6 5 1 1 1 14 12 0)
       - 10.300
       - 21
       - 113.8 to 119.9

  The fixed sets read 10.086, 9.143, 9.263, 10.085 and 9.990.
* bench-w2: the first three fixed sets over 20,000 counted cycles (``+nearest_sets=3
  +nearest_window=20000``): 10.086, 9.143 and 9.263, as over 4,000.
* trace-1: the same bench with a print module bound into ``rib_preselect`` (below; it is not part
  of the project), run nearest with ``+nearest_sets=2``. The 4,000 cycles that start 1,000 cycles
  after each set's first queued line (about the counted window) are sorted by what the pre-select
  saw: a pick; no pick while a head passes both room filters and is not first in its
  destination's credit order; no pick while other heads wait, held by the room filters; or no
  stop waiting except the one in the loop register. No stop was urgent in either set.

  .. list-table::
     :header-rows: 1

     * - Set
       - Picks
       - No pick, held by the credit order
       - No pick, held by the room filters
       - No pick, nothing waiting
     * - 0 (3 13 0 12 5 6 11 0)
       - 3,667
       - 33 (the first stop's entry in the loop register)
       - 280
       - 20
     * - 1 (12 10 1 5 11 12 0 12)
       - 3,324
       - 312 (the first stop passed over by the direction filter)
       - 312
       - 52

  At set 1, in 312 cycles no head is eligible because the first stop of a destination's credit
  order is passed over by the direction filter, its direction's rings having no slot free, while
  the head of the stop on the other side of that destination would pass both room filters. In
  nearest-neighbour traffic every destination has one sender on each side, so a full direction
  holds back the other side as well. With those cycles picked, set 1 would reach about 0.909 grants
  per cycle (an estimate by counting, not a run). The miss stands in signoff/pending with these
  figures and this cause, and the specification (Throughput from the reference model) states the
  same.

  .. code-block:: systemverilog

     module preselect_trace import rib_pkg::*; (
       input logic clk,
       input logic [STOPS-1:0] head_valid,
       input logic [STOPS-1:0][DEST_W-1:0] head_dest,
       input logic [STOPS-1:0] path_room,
       input logic [STOPS-1:0] path_ccw,
       input logic [STOPS-1:0] first,
       input logic [STOPS-1:0] eligible,
       input logic [STOPS-1:0] loop_source,
       input logic [STOPS-1:0] urgent,
       input logic [1:0] direction_room,
       input logic [STOPS-1:0] credit_room
     );
       always @(posedge clk) begin
         $display("PS %0t hv=%02h hd=%06h pr=%02h ccw=%02h first=%02h el=%02h ls=%02h urg=%02h dr=%0d cr=%02h",
                  $time, head_valid, head_dest, path_room, path_ccw, first, eligible, loop_source, urgent, direction_room, credit_room);
       end
     endmodule
     bind rib_preselect preselect_trace u_trace(.clk(clk), .head_valid(head_valid), .head_dest(head_dest),
       .path_room(path_room), .path_ccw(path_ccw), .first(first), .eligible(eligible), .loop_source(loop_source),
       .urgent(urgent), .direction_room(direction_room), .credit_room(credit_room));

The change that offers, for each destination, the first stop of its credit order among those that
pass the direction filter was tried on a copy of the RTL of commit 57dcdf3 (run probe-n1; the copy
is not part of the project, and the change was not synthesized, timed or laid out). In
``rib_preselect.sv`` a head counts as waiting in its destination's credit order only while its
direction has room, unless its stop is in the loop register or urgent:

.. code-block:: systemverilog

   assign waiting[stop] = head_valid[stop] && (head_dest[stop] == DEST_W'(dest)) &&
                          (direction_room[path_ccw[stop]] || loop_source[stop] || urgent[stop]);

* The twelve bench runs pass at seed 1. Run nearest reads 10.060 to 10.299 transfers (117.1 to
  119.8 bytes per cycle) over its 17 start sets, none under 10. The starvation and stalls runs give
  the same lines and waits as the current RTL (128 lines each from stops 1, 2 and 7 to stop 0,
  longest head wait 28 cycles; 68 or 69 lines each to stop 2, longest 57 cycles).
* The sweep of bench-w1 (seeds 2 to 11 with ``+nearest_sets=55``; 517 distinct start sets) reads a
  lowest of 9.263 (first lines at 5 0 1 8 0 10 10 13), and 2 sets under 10 (9.263 and 9.876),
  against 24 on the current RTL.
* With the print module above bound into the copy, the lowest set (seed 8, set 34) has no pick in
  631 of its 4,000 counted cycles. In each of them the counter-clockwise rings have no slot free
  for the next cycle, and of the two heads waiting outside the loop register one is passed over by
  the direction filter and the other by the credit filter. So the change removes the cycles held
  by the credit order, and the lowest sets are then held by the room filters alone.
* The block bench of ``make rule-check`` (its seven runs at seed 1, with ``tb/rule_checks.sv``)
  passes on the copy, the wait-bound check included: 0 mismatches, longest wait from ready 39
  cycles (starvation), at most 6 lines ahead, 8 urgent periods of at most 7 cycles. The tile bench
  of the rule check was not run on it, since the change is in the top.
* Not done: the bounds of the specification's Urgency section were not derived again. A stop passed
  over by the direction filter no longer holds its place in its destination's credit order, so the
  other side can take those credits while its direction is full, and the runs above bound nothing.

A request queue that presents a request in the cycle it is pushed lifted the lowest of 119 start
sets to 10.08 on a copy of the RTL before the credit order (an estimate from that copy, not timed,
not laid out, and not tried on the current arbiter).

Checks on the mended RTL
------------------------

* rules-w4: ``make test-rules`` on commit 0f07639 (the bench with five fixed nearest-neighbour
  start sets): ``RULE CHECK PASS``, every rule fault refused; the wait-bound summaries read 8
  urgent periods in starvation and 1 in stalls, longest urgent 7 cycles, longest from ready 39
  (starvation) and 12 (nearest), most ahead 6.
* topfn-2: ``signoff run signoff/aucilla_rib.toml --only lock,design,bench,mutants,coverage`` on
  commit 0f07639: all five passed; coverage 100% of 719 lines and 99.1% of 232 branches; mutants
  29 of 30 and 19 of 20, survivors 1 (a row gate's clock inverted) and 103 (a grant ring index
  reloaded every cycle). Survivor 106 of topfn-1 is caught since the starved-line case runs at
  every stop (commit 49beb9f).
* ci-m1: in the main checkout on commit d5650c5, ``make test-function test-rules`` with its own
  build folder. The sign-off command's lock, design, bench and coverage checks passed at both
  levels, and the top's mutants passed with 29 of 30 and 19 of 20 caught (survivors 1, a row
  gate's clock inverted, and 106, a grant ring index reloaded every cycle; both change no port
  behaviour that the specification fixes). Top coverage 100% of 697 lines and 99.1% of 223
  branches. The model test, the four-state check, the rule checks, the pool proof and the
  refusal cases of the project's checks passed.
* ci-c1: ``.ci/run`` in a fresh clone of commit 67355e5 with an empty HOME: ``make test: every
  step passed`` in 1,911 s.
* The tile's sign-off run tile-s10 left four mutants alive in the free-buffer logic. Checks added
  to runs starvation and back_to_back (commit 3bbf13d) catch three of them, each shown failing on
  a hand-made copy of the mutated RTL. The tile's sign-off run tile-s11 on that bench left only
  survivor 14 (29 of 30 caught). Its drawn site is the decision for buffer 1 taken after buffer 0
  is given to the element. Checks added to run back_to_back (commit d6f078b) fail on copies with
  the same change at four other sites, and tile-s12 on that bench again left survivor 14. The
  k-induction miter of proof-s14 shows that site never changes a decision on one tile
  (`rule checks <rule_checks.rst>`_), so no bench can catch it.
