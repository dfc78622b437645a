// Pre-select of one queued line per cycle, with its ring path, into the grant loop register.
module rib_preselect
  import rib_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [STOPS-1:0]             head_valid,
  input  logic [STOPS-1:0][DEST_W-1:0] head_dest,
  input  logic [STOPS-1:0]             urgent,        // one-hot, zero when no request is urgent
  input  logic [1:0]                   direction_room,
  input  logic [STOPS-1:0]             credit_room,
  input  logic [STOPS-1:0]             credit_available,
  input  logic [STOPS-1:0]             pop,
  output logic                         loop_valid,
  output logic [STOPS-1:0]             loop_source,   // one-hot
  output logic [STOPS-1:0]             loop_dest,     // one-hot
  output logic                         loop_ccw,
  output logic [STOPS-1:0]             loop_mask,     // segments held
  output logic [3:0]                   loop_hold,     // cycles held after the grant cycle
  output logic [STOPS-1:0]             ready          // heads first in credit order whose destination has a credit
);

  logic [STOPS-1:0] eligible;
  logic [STOPS-1:0] pick;
  logic [STOPS-1:0] first;
  logic [STOPS-1:0] after_pop;
  logic [STOPS-1:0][STOPS-1:0] order_q;   // per destination: sources at or after its credit-order pointer
  logic [STOPS-1:0][STOPS-1:0] first_of;  // per destination: its first waiting source, one-hot
  logic [DEST_W-1:0] pick_index;
  logic [STOPS-1:0] path_ccw;
  logic [STOPS-1:0][STOPS-1:0] path_mask;
  logic [STOPS-1:0][STOPS-1:0] path_dest;
  logic [STOPS-1:0][3:0] path_hold;
  logic [STOPS-1:0] path_room;

  // PATH OF EACH HEAD ENTRY
  for (genvar stop = 0; stop < STOPS; stop++) begin : g_path
    logic [DEST_W-1:0] distance;
    logic [DEST_W-1:0] hops;
    logic clockwise;

    assign distance = head_dest[stop] - DEST_W'(stop);
    assign clockwise = (distance < DEST_W'(4)) || ((distance == DEST_W'(4)) && (stop % 2 == 0));
    assign hops = clockwise ? distance : (DEST_W'(0) - distance);
    assign path_ccw[stop] = !clockwise;
    assign path_hold[stop] = 4'd9 + {1'b0, hops};
    assign path_room[stop] = direction_room[!clockwise] && credit_room[head_dest[stop]];

    always_comb begin
      path_mask[stop] = '0;
      path_dest[stop] = '0;
      path_dest[stop][head_dest[stop]] = 1'b1;
      for (int hop = 0; hop < 4; hop++) begin
        if (DEST_W'(hop) < hops) begin
          if (clockwise) begin
            path_mask[stop][(stop + hop) % STOPS] = 1'b1;
          end else begin
            path_mask[stop][(stop + STOPS - hop) % STOPS] = 1'b1;
          end
        end
      end
    end
  end

  // CREDIT ORDER
  // Each destination's credits go to its waiting sources in stop order, from the stop after the
  // last source granted to it. Only the first of them is offered to the pre-select, so no other
  // source can take the credit that it waits for. The stop in the loop register stays first.
  for (genvar dest = 0; dest < STOPS; dest++) begin : g_order
    logic [STOPS-1:0] waiting;
    logic [STOPS-1:0] upper;
    logic [STOPS-1:0] candidates;

    for (genvar stop = 0; stop < STOPS; stop++) begin : g_waiting
      assign waiting[stop] = head_valid[stop] && (head_dest[stop] == DEST_W'(dest));
    end

    assign upper = waiting & order_q[dest];
    assign candidates = (upper != '0) ? upper : waiting;
    assign first_of[dest] = candidates & (~candidates + STOPS'(1));
  end

  always_comb begin
    first = '0;
    for (int dest = 0; dest < STOPS; dest++) begin
      first = first | first_of[dest];
    end
  end

  always_comb begin
    after_pop = '0;
    for (int stop = 1; stop < STOPS; stop++) begin
      after_pop[stop] = after_pop[stop-1] | pop[stop-1];
    end
    if (pop[STOPS-1]) begin
      after_pop = '1;
    end
  end

  always_ff @(posedge clk) begin
    for (int dest = 0; dest < STOPS; dest++) begin
      if (!rst_n) begin
        order_q[dest] <= '1;
      end else if ((pop != '0) && loop_dest[dest]) begin
        order_q[dest] <= after_pop;
      end
    end
  end

  for (genvar stop = 0; stop < STOPS; stop++) begin : g_ready
    assign ready[stop] = first[stop] && credit_available[head_dest[stop]];
  end

  // CHOICE
  // The stop whose entry is in the loop register is always skipped, because that entry
  // is still its queue head until the loop pops it at the end of this cycle.
  // Heads whose direction or destination is expected to be full are passed over this cycle.
  // While a stop is urgent only its head is considered, whatever the credit order.
  assign eligible = head_valid & path_room & ~loop_source & ((urgent == '0) ? first : urgent);

  // The pointer also steps on a cycle without a pick, so it reaches every stop within eight cycles.
  rib_round_robin #(
    .WIDTH     (STOPS),
    .INDEX_W   (DEST_W),
    .STEP_IDLE (1'b1)
  ) u_round_robin (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (eligible),
    .pick       (pick),
    .pick_index (pick_index),
    .swept      ()
  );

  // LOOP REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
      loop_source <= '0;
    end else begin
      loop_valid <= (eligible != '0);
      loop_source <= pick;
    end
  end

  always_ff @(posedge clk) begin
    loop_ccw <= path_ccw[pick_index];
    loop_mask <= path_mask[pick_index];
    loop_dest <= path_dest[pick_index];
    loop_hold <= path_hold[pick_index];
  end

endmodule
