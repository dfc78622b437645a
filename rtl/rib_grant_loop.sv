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
  input  logic [STOPS-1:0]        passed,           // heads passed over by a room filter, counted as refused
  output logic [STOPS-1:0]        pop,
  output logic [STOPS-1:0]        urgent,           // one-hot, zero when no request is urgent
  output logic [STOPS-1:0]        grant_valid,
  output logic [STOPS-1:0][1:0]   grant_ring,
  output logic [3:0]              held_transfers,   // transfers holding segments in the previous cycle
  output logic [1:0]              direction_room,   // cw, ccw: a slot is expected free next cycle
  output logic [STOPS-1:0]        credit_room       // a credit is expected next cycle
);

  localparam int CREDIT_W = (LINE_BUFFERS > 2) ? 2 : 1;
  localparam int REFUSAL_LIMIT = 8;

  logic [RINGS-1:0][MAX_PER_RING-1:0] slot_valid_q;
  logic [RINGS-1:0][MAX_PER_RING-1:0][STOPS-1:0] slot_mask_q;
  logic [RINGS-1:0][MAX_PER_RING-1:0][3:0] slot_timer_q;
  logic [STOPS-1:0][CREDIT_W-1:0] credit_q;
  logic [STOPS-1:0][2:0] refusal_q;

  logic [RINGS-1:0][STOPS-1:0] busy;
  logic [RINGS-1:0] ring_free;
  logic [RINGS-1:0][MAX_PER_RING-1:0] free_slot;
  logic [STOPS-1:0] credit_available;
  logic [STOPS-1:0] refusal_at_limit;
  logic [STOPS-1:0] passed_at_limit;
  logic [STOPS-1:0] passed_urgent;
  logic first_free;
  logic second_free;
  logic credit_ok;
  logic blocked;
  logic grant;
  logic refused;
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
    assign refusal_at_limit[stop] = (refusal_q[stop] == 3'(REFUSAL_LIMIT - 1));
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
  assign refused = loop_valid && !grant;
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

  // REFUSALS AND URGENCY
  always_ff @(posedge clk) begin
    for (int stop = 0; stop < STOPS; stop++) begin
      if (!rst_n) begin
        refusal_q[stop] <= '0;
      end else if (grant && loop_source[stop]) begin
        refusal_q[stop] <= '0;
      end else if (((refused && loop_source[stop]) || passed[stop]) && !refusal_at_limit[stop]) begin
        refusal_q[stop] <= refusal_q[stop] + 3'd1;
      end
    end
  end

  // A stop passed over at its limit becomes urgent like a refused one, after the loop entry and
  // then by lowest number. It can take over in the cycle in which the urgent stop is granted.
  assign passed_at_limit = passed & refusal_at_limit;
  assign passed_urgent = passed_at_limit & (~passed_at_limit + STOPS'(1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      urgent <= '0;
    end else if (refused && (urgent == '0) && ((refusal_at_limit & loop_source) != '0)) begin
      urgent <= loop_source;
    end else if (grant || (urgent == '0)) begin
      urgent <= passed_urgent;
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
