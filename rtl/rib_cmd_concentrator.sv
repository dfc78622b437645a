// Command concentrator: per-stop spine queues, one broadcast reflection per cycle, snoop combining.
module rib_cmd_concentrator
  import rib_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [STOPS-1:0]              spine_cmd_valid,
  input  logic [STOPS-1:0][CMD_W-1:0]   spine_cmd_data,
  input  logic [STOPS-1:0]              spine_snoop_valid,
  input  logic [STOPS-1:0][SNOOP_W-1:0] spine_snoop_resp,
  output logic [STOPS-1:0]              spine_cmd_credit,
  output logic                          spine_refl_valid,
  output logic [DEST_W-1:0]             spine_refl_src,
  output logic [CMD_W-1:0]              spine_refl_data,
  output logic [STOPS-1:0]              spine_done_valid,
  output logic [STOPS-1:0][SNOOP_W-1:0] spine_done_resp
);

  logic [STOPS-1:0] command_valid_q;
  logic [STOPS-1:0][CMD_W-1:0] command_data_q;
  logic [STOPS-1:0] head_valid;
  logic [STOPS-1:0][CMD_W-1:0] head_data;
  logic [STOPS-1:0] eligible;
  logic [STOPS-1:0] pick;
  logic [DEST_W-1:0] pick_index;
  logic reflect;
  logic table_full;
  logic [CMD_W-1:0] chosen_data;

  // SPINE INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid_q <= '0;
    end else begin
      command_valid_q <= spine_cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_data_q <= spine_cmd_data;
  end

  // QUEUES
  for (genvar stop = 0; stop < STOPS; stop++) begin : g_queue
    rib_cmd_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (command_valid_q[stop]),
      .push_data  (command_data_q[stop]),
      .pop        (pick[stop]),
      .head_valid (head_valid[stop]),
      .head_data  (head_data[stop])
    );
  end

  // CHOICE
  assign eligible = table_full ? '0 : head_valid;
  assign reflect = (eligible != '0);

  rib_round_robin #(
    .WIDTH   (STOPS),
    .INDEX_W (DEST_W)
  ) u_round_robin (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (eligible),
    .pick       (pick),
    .pick_index (pick_index),
    .swept      ()
  );

  always_comb begin
    chosen_data = '0;
    for (int stop = 0; stop < STOPS; stop++) begin
      chosen_data = chosen_data | (pick[stop] ? head_data[stop] : '0);
    end
  end

  // BROADCAST REGISTER AND QUEUE CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_refl_valid <= 1'b0;
      spine_cmd_credit <= '0;
    end else begin
      spine_refl_valid <= reflect;
      spine_cmd_credit <= pick;
    end
  end

  always_ff @(posedge clk) begin
    if (reflect) begin
      spine_refl_src <= pick_index;
      spine_refl_data <= chosen_data;
    end
  end

  // SNOOP COMBINING
  rib_snoop_combiner u_snoop_combiner (
    .clk               (clk),
    .rst_n             (rst_n),
    .reflect           (reflect),
    .reflect_source    (pick_index),
    .spine_snoop_valid (spine_snoop_valid),
    .spine_snoop_resp  (spine_snoop_resp),
    .table_full        (table_full),
    .spine_done_valid  (spine_done_valid),
    .spine_done_resp   (spine_done_resp)
  );

endmodule
