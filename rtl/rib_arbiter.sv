// Data arbiter: per-stop request queues, pre-select and grant loop.
module rib_arbiter
  import rib_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [STOPS-1:0]             spine_req_valid,
  input  logic [STOPS-1:0][DEST_W-1:0] spine_req_dest,
  input  logic [STOPS-1:0]             spine_credit,
  output logic [STOPS-1:0]             spine_grant_valid,
  output logic [STOPS-1:0][1:0]        spine_grant_ring,
  output logic [3:0]                   held_transfers
);

  logic [STOPS-1:0] request_valid_q;
  logic [STOPS-1:0][DEST_W-1:0] request_dest_q;
  logic [STOPS-1:0] credit_in_q;
  logic [STOPS-1:0] head_valid;
  logic [STOPS-1:0][DEST_W-1:0] head_dest;
  logic [STOPS-1:0] pop;
  logic [STOPS-1:0] urgent;
  logic loop_valid;
  logic [STOPS-1:0] loop_source;
  logic [STOPS-1:0] loop_dest;
  logic loop_ccw;
  logic [STOPS-1:0] loop_mask;
  logic [3:0] loop_hold;
  logic [1:0] direction_room;
  logic [STOPS-1:0] credit_room;
  logic [STOPS-1:0] credit_available;
  logic [STOPS-1:0] ready;

  // SPINE INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= '0;
      credit_in_q <= '0;
    end else begin
      request_valid_q <= spine_req_valid;
      credit_in_q <= spine_credit;
    end
  end

  always_ff @(posedge clk) begin
    request_dest_q <= spine_req_dest;
  end

  // REQUEST QUEUES
  for (genvar stop = 0; stop < STOPS; stop++) begin : g_queue
    rib_request_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (request_valid_q[stop]),
      .push_dest  (request_dest_q[stop]),
      .pop        (pop[stop]),
      .head_valid (head_valid[stop]),
      .head_dest  (head_dest[stop])
    );
  end

  // PRE-SELECT
  rib_preselect u_preselect (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_dest      (head_dest),
    .urgent         (urgent),
    .direction_room (direction_room),
    .credit_room    (credit_room),
    .credit_available (credit_available),
    .pop            (pop),
    .loop_valid     (loop_valid),
    .loop_source    (loop_source),
    .loop_dest      (loop_dest),
    .loop_ccw       (loop_ccw),
    .loop_mask      (loop_mask),
    .loop_hold      (loop_hold),
    .ready          (ready)
  );

  // GRANT LOOP
  rib_grant_loop u_grant_loop (
    .clk            (clk),
    .rst_n          (rst_n),
    .loop_valid     (loop_valid),
    .loop_source    (loop_source),
    .loop_dest      (loop_dest),
    .loop_ccw       (loop_ccw),
    .loop_mask      (loop_mask),
    .loop_hold      (loop_hold),
    .credit_in      (credit_in_q),
    .ready          (ready),
    .pop            (pop),
    .urgent         (urgent),
    .grant_valid    (spine_grant_valid),
    .grant_ring     (spine_grant_ring),
    .held_transfers (held_transfers),
    .direction_room (direction_room),
    .credit_room    (credit_room),
    .credit_available (credit_available)
  );

endmodule
