// Single-cycle grant loop: segment and credit check, ring choice and busy update.
module rib_grant_loop
  import rib_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    loop_valid,
  input  logic [STOPS-1:0]        loop_source,
  input  logic [STOPS-1:0]        loop_dest,
  input  logic                    loop_ccw,
  input  logic [STOPS-1:0]        loop_mask,
  input  logic [3:0]              loop_hold,
  input  logic [STOPS-1:0]        credit_in,        // registered credit pulses
  input  logic [STOPS-1:0]        ready,            // heads first in credit order whose destination has a credit
  output logic [STOPS-1:0]        pop,
  output logic [STOPS-1:0]        urgent,           // one-hot, zero when no request is urgent
  output logic [STOPS-1:0]        grant_valid,
  output logic [STOPS-1:0][1:0]   grant_ring,
  output logic [3:0]              held_transfers,   // transfers holding segments in the previous cycle
  output logic [1:0]              direction_room,   // cw, ccw: a slot is expected free next cycle
  output logic [STOPS-1:0]        credit_room,      // a credit is expected next cycle
  output logic [STOPS-1:0]        credit_available  // a credit is there this cycle
);

  localparam int CREDIT_W = (LINE_BUFFERS > 2) ? 2 : 1;
  localparam int WAIT_W = 5;
  localparam int WAIT_LIMIT = 31;        // cycles ready before a stop can become urgent

  logic [RINGS-1:0][MAX_PER_RING-1:0] slot_valid_q;
  logic [RINGS-1:0][MAX_PER_RING-1:0][STOPS-1:0] slot_mask_q;
  logic [RINGS-1:0][MAX_PER_RING-1:0][3:0] slot_timer_q;
  logic [STOPS-1:0][CREDIT_W-1:0] credit_q;
  logic [STOPS-1:0][WAIT_W-1:0] wait_q;
  logic [STOPS-1:0] urgent_order_q;      // stops at or after the urgency pointer

  logic [RINGS-1:0][STOPS-1:0] busy;
  logic [RINGS-1:0] ring_free;
  logic [RINGS-1:0][MAX_PER_RING-1:0] free_slot;
  logic [STOPS-1:0] waited;
  logic [STOPS-1:0] next_upper;
  logic [STOPS-1:0] next_candidates;
  logic [STOPS-1:0] next_urgent;
  logic [STOPS-1:0] after_next;
  logic first_free;
  logic second_free;
  logic credit_ok;
  logic blocked;
  logic grant;
  logic use_second;
  logic [RINGS-1:0] ring_grant;
  logic [3:0] active_count;
  logic [RINGS*MAX_PER_RING-1:0] all_valid;
  logic [RINGS-1:0][1:0] slots_free_next;
  logic [1:0][2:0] direction_free_next;

  // RING STATE FROM REGISTERS
  // A slot in its last held cycle still counts, so a grant reuses its segments one cycle later.
  for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring
    assign busy[ring] = slot_mask_q[ring][0] | slot_mask_q[ring][1] | slot_mask_q[ring][2];
    assign ring_free[ring] = !(&slot_valid_q[ring]) && ((loop_mask & busy[ring]) == '0);
    assign free_slot[ring][0] = !slot_valid_q[ring][0];
    assign free_slot[ring][1] = slot_valid_q[ring][0] && !slot_valid_q[ring][1];
    assign free_slot[ring][2] = slot_valid_q[ring][0] && slot_valid_q[ring][1];
  end

  for (genvar stop = 0; stop < STOPS; stop++) begin : g_stop_state
    assign credit_available[stop] = (credit_q[stop] != '0) || credit_in[stop];
  end

  // ROOM EXPECTED NEXT CYCLE, FOR THE PRE-SELECT
  // Counted from registers only, assuming the entry now in the loop is granted.
  // Segments are not predicted, the loop still checks everything.
  for (genvar ring = 0; ring < RINGS; ring++) begin : g_room
    always_comb begin
      slots_free_next[ring] = 2'd0;
      for (int slot = 0; slot < MAX_PER_RING; slot++) begin
        slots_free_next[ring] = slots_free_next[ring]
          + 2'(!slot_valid_q[ring][slot] || (slot_timer_q[ring][slot] == 4'd1));
      end
    end
  end

  for (genvar direction = 0; direction < 2; direction++) begin : g_direction
    assign direction_free_next[direction] = {1'b0, slots_free_next[2*direction]} + {1'b0, slots_free_next[2*direction+1]};
    assign direction_room[direction] = (direction_free_next[direction] > 3'(loop_valid && (loop_ccw == direction[0])));
  end

  for (genvar stop = 0; stop < STOPS; stop++) begin : g_credit_room
    assign credit_room[stop] = ({1'b0, credit_q[stop]} + (CREDIT_W+1)'(credit_in[stop]))
      > (CREDIT_W+1)'(loop_valid && loop_dest[stop]);
  end

  // DECISION
  assign first_free = loop_ccw ? ring_free[RING_CCW0] : ring_free[RING_CW0];
  assign second_free = loop_ccw ? ring_free[RING_CCW1] : ring_free[RING_CW1];
  assign credit_ok = ((loop_dest & credit_available) != '0);
  assign blocked = (urgent != '0) && ((urgent & loop_source) == '0);
  assign grant = loop_valid && credit_ok && (first_free || second_free) && !blocked;
  assign use_second = !first_free;

  for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring_grant
    assign ring_grant[ring] = grant && (loop_ccw == ring[1]) && (use_second == ring[0]);
  end

  assign pop = grant ? loop_source : '0;

  // SLOTS
  for (genvar ring = 0; ring < RINGS; ring++) begin : g_slot_ring
    for (genvar slot = 0; slot < MAX_PER_RING; slot++) begin : g_slot
      logic allocate;
      logic release_now;

      assign allocate = ring_grant[ring] && free_slot[ring][slot];
      assign release_now = slot_valid_q[ring][slot] && (slot_timer_q[ring][slot] == 4'd1);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_valid_q[ring][slot] <= 1'b0;
          slot_mask_q[ring][slot] <= '0;
        end else if (allocate) begin
          slot_valid_q[ring][slot] <= 1'b1;
          slot_mask_q[ring][slot] <= loop_mask;
        end else if (release_now) begin
          slot_valid_q[ring][slot] <= 1'b0;
          slot_mask_q[ring][slot] <= '0;
        end
      end

      always_ff @(posedge clk) begin
        if (allocate) begin
          slot_timer_q[ring][slot] <= loop_hold;
        end else if (slot_valid_q[ring][slot]) begin
          slot_timer_q[ring][slot] <= slot_timer_q[ring][slot] - 4'd1;
        end
      end
    end
  end

  // CREDITS
  // A credit arriving in the grant cycle is added while the grant takes one, so neither is lost.
  always_ff @(posedge clk) begin
    for (int stop = 0; stop < STOPS; stop++) begin
      if (!rst_n) begin
        credit_q[stop] <= '0;
      end else begin
        credit_q[stop] <= credit_q[stop] + CREDIT_W'(credit_in[stop]) - CREDIT_W'(grant && loop_dest[stop]);
      end
    end
  end

  // WAIT COUNTS AND URGENCY
  // A stop's wait count rises in each cycle in which its head is ready and not granted, and
  // returns to 0 when the head is granted.
  always_ff @(posedge clk) begin
    for (int stop = 0; stop < STOPS; stop++) begin
      if (!rst_n) begin
        wait_q[stop] <= '0;
      end else if (pop[stop]) begin
        wait_q[stop] <= '0;
      end else if (ready[stop] && (wait_q[stop] != WAIT_W'(WAIT_LIMIT))) begin
        wait_q[stop] <= wait_q[stop] + WAIT_W'(1);
      end
    end
  end

  // In a cycle in which no stop is urgent, the first stop at or after the urgency pointer whose
  // count is at the limit, whose head is ready and not granted becomes urgent in the next cycle,
  // and the pointer moves to the stop after it. A ready head holds its destination's credit, so an
  // urgent stop never waits for a credit. Urgency clears when the urgent stop is granted.
  for (genvar stop = 0; stop < STOPS; stop++) begin : g_waited
    assign waited[stop] = ready[stop] && !pop[stop] && (wait_q[stop] == WAIT_W'(WAIT_LIMIT));
  end

  assign next_upper = waited & urgent_order_q;
  assign next_candidates = (next_upper != '0) ? next_upper : waited;
  assign next_urgent = next_candidates & (~next_candidates + STOPS'(1));

  always_comb begin
    after_next = '0;
    for (int stop = 1; stop < STOPS; stop++) begin
      after_next[stop] = after_next[stop-1] | next_urgent[stop-1];
    end
    if (next_urgent[STOPS-1]) begin
      after_next = '1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent <= '0;
      urgent_order_q <= '1;
    end else if (urgent != '0) begin
      if ((pop & urgent) != '0) begin
        urgent <= '0;
      end
    end else if (next_urgent != '0) begin
      urgent <= next_urgent;
      urgent_order_q <= after_next;
    end
  end

  // GRANT TO THE SOURCE TILE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int stop = 0; stop < STOPS; stop++) begin
      if (pop[stop]) begin
        grant_ring[stop] <= {loop_ccw, use_second};
      end
    end
  end

  // OCCUPANCY
  assign all_valid = slot_valid_q;

  always_comb begin
    active_count = 4'd0;
    for (int slot = 0; slot < RINGS * MAX_PER_RING; slot++) begin
      active_count = active_count + {3'd0, all_valid[slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_transfers <= 4'd0;
    end else begin
      held_transfers <= active_count + 4'(grant);
    end
  end

endmodule
