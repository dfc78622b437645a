// Round-robin choice of one requester per cycle.
module rib_round_robin #(
  parameter int WIDTH = 8,
  parameter int INDEX_W = 3,
  parameter bit STEP_IDLE = 1'b0        // move the pointer on by one in a cycle without a pick
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [WIDTH-1:0]   request,
  output logic [WIDTH-1:0]   pick,      // one-hot, zero when nothing is requested
  output logic [INDEX_W-1:0] pick_index,
  output logic [WIDTH-1:0]   swept      // positions the pointer moves past without a pick
);

  logic [INDEX_W-1:0] first_q;          // requester with the highest priority
  logic [WIDTH-1:0] from_first;
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] candidates;
  logic [WIDTH-1:0] below_pick;

  // LOWEST REQUEST AT OR ABOVE THE POINTER
  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      from_first[index] = (index >= int'(first_q));
    end
  end

  assign upper_request = request & from_first;
  assign candidates = (upper_request != '0) ? upper_request : request;
  assign pick = candidates & (~candidates + WIDTH'(1));

  always_comb begin
    pick_index = '0;
    for (int index = 0; index < WIDTH; index++) begin
      pick_index = pick_index | (pick[index] ? INDEX_W'(index) : '0);
    end
  end

  // POSITIONS PASSED OVER
  always_comb begin
    below_pick = '0;
    for (int index = 1; index < WIDTH; index++) begin
      below_pick[index] = below_pick[index-1] | pick[index-1];
    end
  end

  always_comb begin
    if (request == '0) begin
      swept = STEP_IDLE ? (WIDTH'(1) << first_q) : '0;
    end else if (upper_request != '0) begin
      swept = from_first & below_pick;
    end else begin
      swept = from_first | below_pick;
    end
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= '0;
    end else if (request != '0) begin
      first_q <= pick_index + INDEX_W'(1);
    end else if (STEP_IDLE) begin
      first_q <= first_q + INDEX_W'(1);
    end
  end

endmodule
