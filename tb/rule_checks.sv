// Rule checks bound into the RTL during bench runs (make rule-check). Each module checks one rule
// of doc/specification.rst from signals inside one unit, and prints one summary line at the end of
// the run: "RULE CHECK <kind> <instance> ..." with what it compared and how many mismatches it
// found. A mismatch also prints a "RULE CHECK MISMATCH" line (the first few per instance).
//
// The bench itself sees only the block's ports; these checks see decisions that the ports show
// only as later timing, such as which free buffer is set aside in which cycle.

// FREE-BUFFER RULE (Line buffers, "Free-buffer rule")
// The rule is written here as one pass over the buffers in index order, with the receive count,
// the element's slot and the "one set aside, one given" limits updated as the pass goes, from the
// specification's text. The pool's own logic decides the same thing in parallel. The checker takes
// the buffer states and events from the pool (claimed, filling, waiting, sending, credited,
// queued, the read of beat 7, the drain, the grant and the arrivals) and keeps its own record of
// which side each buffer last served and of the 32-cycle arrival window.
module rib_pool_rule_check
  import rib_pkg::*;
(
  input logic                    clk,
  input logic                    rst_n,
  input logic                    claim_valid,
  input logic [LINE_BUFFERS-1:0] claim,
  input logic [LINE_BUFFERS-1:0] filling,
  input logic [LINE_BUFFERS-1:0] waiting,
  input logic [LINE_BUFFERS-1:0] sending,
  input logic [LINE_BUFFERS-1:0] credited,
  input logic [LINE_BUFFERS-1:0] queued,
  input logic [LINE_BUFFERS-1:0] read_last,
  input logic [LINE_BUFFERS-1:0] receive_head,
  input logic                    drain_load,
  input logic [LINE_BUFFERS-1:0] granted,
  input logic [LINE_BUFFERS-1:0] arrive,
  input logic [LINE_BUFFERS-1:0] set_aside,
  input logic [LINE_BUFFERS-1:0] offer
);

  localparam int WINDOW = 32;
  localparam int SWAP_LIMIT = (LINE_BUFFERS - 1 < 2) ? LINE_BUFFERS - 1 : 2;   // min(2, LINE_BUFFERS - 1)
  localparam int IDLE_LIMIT = (LINE_BUFFERS - 2 > 1) ? LINE_BUFFERS - 2 : 1;   // max(1, LINE_BUFFERS - 2)

  typedef enum logic [1:0] {NONE, OUTGOING, INCOMING} side_t;

  side_t last_side [LINE_BUFFERS];
  int cycles_since_arrival;
  longint compared = 0;
  longint mismatches = 0;
  longint asides = 0;
  longint gives = 0;
  longint refills = 0;
  longint drain_cycles = 0;
  longint by_rule [1:5] = '{default: 0};
  logic reset_seen = 1'b0;
  string where;

  initial where = $sformatf("%m");

  logic [LINE_BUFFERS-1:0] expect_aside;
  logic [LINE_BUFFERS-1:0] expect_give;
  logic expect_refill;
  int applied [1:5];
  int open_asides;                                // rule 4 with the element's slot open, drain not loading
  longint by_rule_open = 0;

  function automatic int count(logic [LINE_BUFFERS-1:0] bits);
    int n = 0;
    for (int i = 0; i < LINE_BUFFERS; i++) n += int'(bits[i]);
    return n;
  endfunction

  always_comb begin
    logic [LINE_BUFFERS-1:0] sending_side;
    logic [LINE_BUFFERS-1:0] receiving_side;
    logic [LINE_BUFFERS-1:0] sending_after;
    logic [LINE_BUFFERS-1:0] receiving_after;
    logic [LINE_BUFFERS-1:0] refill_candidates;
    logic recent;
    logic spare;
    logic slot;
    logic aside_done;
    logic give_done;
    int receiving_count;
    int sending_count;

    // Sides in this cycle. A send buffer whose beat 7 is read and that the element does not
    // refill is free at this edge, and so is the drain head whose beat 7 is drained.
    sending_side = ({LINE_BUFFERS{claim_valid}} & claim) | filling | waiting | sending;
    receiving_side = credited | queued;
    sending_after = sending_side & ~(sending & read_last & ~filling & ~({LINE_BUFFERS{claim_valid}} & claim));
    receiving_after = receiving_side & ~({LINE_BUFFERS{drain_load}} & receive_head & read_last);
    receiving_count = count(receiving_after);
    sending_count = count(sending_after);
    recent = (cycles_since_arrival >= 1) && (cycles_since_arrival <= WINDOW);

    // Credited buffers waiting for a line, counted before this cycle's arrivals.
    spare = count(credited) < IDLE_LIMIT;

    // The element has no buffer for its current or next line while it holds no claim.
    slot = ~claim_valid;

    // A send buffer whose grant is registered and whose rows the element has not yet taken:
    // rules 1 and 2 keep it from being refilled, rule 3 refills it.
    refill_candidates = (granted | (sending & ~read_last)) & ~filling & ~({LINE_BUFFERS{claim_valid}} & claim);
    expect_give = '0;
    expect_aside = '0;
    expect_refill = 1'b0;
    for (int r = 1; r <= 5; r++) applied[r] = 0;
    open_asides = 0;
    if (slot && receiving_count >= 1 && !(spare && recent && receiving_count < SWAP_LIMIT)) begin
      for (int b = 0; b < LINE_BUFFERS; b++) begin
        if (refill_candidates[b] && !expect_refill) begin
          expect_give[b] = 1'b1;
          expect_refill = 1'b1;
          applied[3]++;
        end
      end
    end

    // Free buffers in index order. A refill takes the one give of the cycle but leaves the slot
    // open, so the free buffers may then only stay free or be set aside.
    aside_done = 1'b0;
    give_done = expect_refill;
    slot = slot && (sending_count < LINE_BUFFERS - 1);
    for (int b = 0; b < LINE_BUFFERS; b++) begin
      logic from_send;
      logic from_receive;
      int rule;
      if (!sending_after[b] && !receiving_after[b]) begin
        from_send = (sending_side[b] || (!receiving_side[b] && last_side[b] == OUTGOING));
        from_receive = (receiving_side[b] || (!sending_side[b] && last_side[b] == INCOMING));
        if (receiving_count < 1) rule = 1;
        else if (spare && from_send && recent && receiving_count < SWAP_LIMIT) rule = 2;
        else if (slot && (from_send || receiving_count >= LINE_BUFFERS - 2)) rule = 3;
        else if (spare && receiving_count < LINE_BUFFERS - 1 && (recent || from_receive)) rule = 4;
        else if (slot) rule = 5;
        else rule = 0;
        if ((rule == 1 || rule == 2 || rule == 4) && !aside_done) begin
          expect_aside[b] = 1'b1;
          aside_done = 1'b1;
          receiving_count++;
          applied[rule]++;
          if (rule == 4 && slot && !give_done && !drain_load) open_asides++;
        end else if ((rule == 3 || rule == 5) && !give_done) begin
          expect_give[b] = 1'b1;
          give_done = 1'b1;
          slot = 1'b0;
          applied[rule]++;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [LINE_BUFFERS-1:0] sending_side;
    logic [LINE_BUFFERS-1:0] receiving_side;
    sending_side = ({LINE_BUFFERS{claim_valid}} & claim) | filling | waiting | sending;
    receiving_side = credited | queued;
    if (!rst_n) begin
      for (int b = 0; b < LINE_BUFFERS; b++) last_side[b] <= NONE;
      cycles_since_arrival <= WINDOW + 1;
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      compared <= compared + 1;
      for (int r = 1; r <= 5; r++) by_rule[r] <= by_rule[r] + longint'(applied[r]);
      by_rule_open <= by_rule_open + longint'(open_asides);
      if (set_aside !== expect_aside || offer !== expect_give) begin
        mismatches <= mismatches + 1;
        if (mismatches < 5) begin
          $display("RULE CHECK MISMATCH free-buffer %s in cycle %0d after reset: set aside %b (rule %b), given %b (rule %b)",
                   where, compared + 1, set_aside, expect_aside, offer, expect_give);
        end
      end
      asides <= asides + longint'(count(expect_aside));
      gives <= gives + longint'(count(expect_give & ~{LINE_BUFFERS{expect_refill}}));
      refills <= refills + longint'(expect_refill);
      drain_cycles <= drain_cycles + longint'(drain_load & (|(receive_head & read_last)));
      for (int b = 0; b < LINE_BUFFERS; b++) begin
        if (sending_side[b]) last_side[b] <= OUTGOING;
        else if (receiving_side[b]) last_side[b] <= INCOMING;
      end
      if (|arrive) cycles_since_arrival <= 1;
      else if (cycles_since_arrival <= WINDOW) cycles_since_arrival <= cycles_since_arrival + 1;
    end
  end

  final begin
    $display("RULE CHECK free-buffer %s cycles %0d set-aside %0d given %0d refilled %0d drained-beat-7 %0d rules %0d %0d %0d %0d %0d open-4 %0d mismatches %0d",
             where, compared, asides, gives, refills, drain_cycles, by_rule[1], by_rule[2], by_rule[3], by_rule[4], by_rule[5],
             by_rule_open, mismatches);
  end

endmodule

// ROW CLOCK EDGES (Test: clock gates on the line buffers)
// A row's gated clock passes the ring clock's rising edge and no other, so every rising edge of a
// row clock comes while the ring clock is high, in the time step of its rising edge.
module rib_row_clock_check
  import rib_pkg::*;
(
  input logic             clk,
  input logic [BEATS-1:0] row_clk
);

  longint edges = 0;
  longint mismatches = 0;
  string where;

  initial where = $sformatf("%m");

  for (genvar row = 0; row < BEATS; row++) begin : g_row
    // Edges in the first time step come from the start values and are not counted.
    always @(posedge row_clk[row]) if ($realtime > 0.0) begin
      edges++;
      if (clk !== 1'b1) begin
        if (mismatches < 5) begin
          $display("RULE CHECK MISMATCH row-clock %s at %.3f ns: row %0d clock rose while the ring clock was %b",
                   where, $realtime, row, clk);
        end
        mismatches++;
      end
    end
  end

  final begin
    $display("RULE CHECK row-clock %s edges %0d mismatches %0d", where, edges, mismatches);
  end

endmodule

// GRANT RING REGISTER (Arbiter: the grant to a source tile)
// The ring of a grant goes to its source tile with the grant and is held there until that tile's
// next grant, so each stop's grant_ring changes only at an edge where the stop was popped.
module rib_grant_ring_check
  import rib_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic [STOPS-1:0]      pop,
  input logic [STOPS-1:0][1:0] grant_ring
);

  logic [STOPS-1:0][1:0] ring_before;
  logic [STOPS-1:0] popped_before;
  logic reset_seen = 1'b0;
  logic started = 1'b0;
  longint compared = 0;
  longint pops = 0;
  longint mismatches = 0;
  string where;

  initial where = $sformatf("%m");

  always_ff @(posedge clk) begin
    ring_before <= grant_ring;
    popped_before <= pop;
    if (!rst_n) reset_seen <= 1'b1;
    started <= rst_n & reset_seen;
    if (rst_n && reset_seen) begin
      compared <= compared + 1;
      pops <= pops + longint'($countones(pop));
    end
    if (started && rst_n) begin
      for (int stop = 0; stop < STOPS; stop++) begin
        if (!popped_before[stop] && grant_ring[stop] !== ring_before[stop]) begin
          mismatches <= mismatches + 1;
          if (mismatches < 5) begin
            $display("RULE CHECK MISMATCH grant-ring %s in cycle %0d after reset: stop %0d ring changed from %b to %b with no grant",
                     where, compared + 1, stop, ring_before[stop], grant_ring[stop]);
          end
        end
      end
    end
  end

  final begin
    $display("RULE CHECK grant-ring %s cycles %0d grants %0d mismatches %0d", where, compared, pops, mismatches);
  end

endmodule

// WAIT BOUNDS (Arbiter, "Urgency")
// Three bounds of the specification, from the arbiter's own signals: an urgent stop is granted at
// most 14 cycles after its first urgent cycle; a head is granted at most 158 cycles after the first
// cycle in which it is ready, counted again after any grant of another stop to its destination;
// and at most six lines of other stops to a head's destination are granted while it waits.
module rib_wait_bound_check
  import rib_pkg::*;
(
  input logic                         clk,
  input logic                         rst_n,
  input logic [STOPS-1:0]             head_valid,
  input logic [STOPS-1:0][DEST_W-1:0] head_dest,
  input logic [STOPS-1:0]             pop,
  input logic [STOPS-1:0]             urgent,
  input logic [STOPS-1:0]             ready,
  input logic [STOPS-1:0]             loop_dest
);

  localparam int URGENT_TO_GRANT = 14;
  localparam int READY_TO_GRANT = 158;
  localparam int OTHERS_AHEAD = 6;

  int ahead[STOPS];
  int ready_since[STOPS];
  int urgent_since = -1;
  logic reset_seen = 1'b0;
  longint cycle = 0;
  longint grants = 0;
  longint urgent_periods = 0;
  longint longest_urgent = 0;
  longint longest_ready = 0;
  longint most_ahead = 0;
  longint mismatches = 0;
  string where;

  initial begin
    where = $sformatf("%m");
    for (int stop = 0; stop < STOPS; stop++) begin
      ahead[stop] = 0;
      ready_since[stop] = -1;
    end
  end

  function automatic void mismatch(input string text);
    if (mismatches < 5) begin
      $display("RULE CHECK MISMATCH wait-bound %s in cycle %0d after reset: %s", where, cycle, text);
    end
    mismatches++;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
      cycle = 0;
      urgent_since = -1;
      for (int stop = 0; stop < STOPS; stop++) begin
        ahead[stop] = 0;
        ready_since[stop] = -1;
      end
    end else if (reset_seen) begin
      cycle++;

      // URGENT PERIODS
      if (urgent != '0 && urgent_since < 0) begin
        urgent_since = int'(cycle);
      end
      if (urgent_since >= 0 && cycle - urgent_since == URGENT_TO_GRANT + 1) begin
        mismatch($sformatf("urgent stop %b not granted %0d cycles after its first urgent cycle", urgent, URGENT_TO_GRANT));
      end
      if (urgent != '0 && (pop & urgent) != '0) begin
        urgent_periods++;
        if (cycle - urgent_since > longest_urgent) longest_urgent = cycle - urgent_since;
        urgent_since = -1;
      end

      // HEADS
      for (int stop = 0; stop < STOPS; stop++) begin
        logic other_grant;
        other_grant = head_valid[stop] && !pop[stop] && (pop != '0) && loop_dest[head_dest[stop]];
        if (ready[stop] && ready_since[stop] < 0) begin
          ready_since[stop] = int'(cycle);
        end
        if (ready_since[stop] >= 0 && cycle - ready_since[stop] == READY_TO_GRANT + 1) begin
          mismatch($sformatf("stop %0d not granted %0d cycles after it was ready", stop, READY_TO_GRANT));
        end
        if (pop[stop]) begin
          grants++;
          if (ahead[stop] > most_ahead) most_ahead = ahead[stop];
          if (ready_since[stop] >= 0 && cycle - ready_since[stop] > longest_ready) longest_ready = cycle - ready_since[stop];
          ahead[stop] = 0;
          ready_since[stop] = -1;
        end else if (other_grant) begin
          ahead[stop]++;
          ready_since[stop] = -1;
          if (ahead[stop] == OTHERS_AHEAD + 1) begin
            mismatch($sformatf("stop %0d still waits after %0d lines of other stops to stop %0d", stop, ahead[stop], head_dest[stop]));
          end
        end
      end
    end
  end

  final begin
    $display("RULE CHECK wait-bound %s cycles %0d grants %0d urgent %0d longest-urgent %0d longest-ready %0d most-ahead %0d mismatches %0d",
             where, cycle, grants, urgent_periods, longest_urgent, longest_ready, most_ahead, mismatches);
  end

endmodule

bind rib_buffer_pool rib_pool_rule_check u_pool_rule_check (.*);
bind rib_line_buffer rib_row_clock_check u_row_clock_check (.clk(clk), .row_clk(row_clk));
bind rib_grant_loop rib_grant_ring_check u_grant_ring_check (.*);
bind rib_arbiter rib_wait_bound_check u_wait_bound_check (.*);
