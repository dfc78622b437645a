// Command, reflection, snoop and completion registers of one stop.
module rib_cmd_port
  import rib_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                output_rst_n,

  input  logic                elem_cmd_valid,
  output logic                elem_cmd_ready,
  input  logic [CMD_W-1:0]    elem_cmd_data,
  output logic                spine_cmd_valid,
  output logic [CMD_W-1:0]    spine_cmd_data,
  input  logic                spine_cmd_credit,

  input  logic                spine_refl_valid,
  input  logic [DEST_W-1:0]   spine_refl_src,
  input  logic [CMD_W-1:0]    spine_refl_data,
  output logic                elem_refl_valid,
  output logic [DEST_W-1:0]   elem_refl_src,
  output logic [CMD_W-1:0]    elem_refl_data,

  input  logic                elem_snoop_valid,
  input  logic [SNOOP_W-1:0]  elem_snoop_resp,
  output logic                spine_snoop_valid,
  output logic [SNOOP_W-1:0]  spine_snoop_resp,

  input  logic                spine_done_valid,
  input  logic [SNOOP_W-1:0]  spine_done_resp,
  output logic                elem_done_valid,
  output logic [SNOOP_W-1:0]  elem_done_resp
);

  localparam logic [2:0] QUEUE_DEPTH = 3'd4;     // spine command queue entries per stop

  logic accept;
  logic credit;
  logic [2:0] credit_count;                      // free entries in the spine queue
  logic [2:0] count_stay;
  logic refl_valid;
  logic [DEST_W-1:0] refl_src;
  logic [CMD_W-1:0] refl_data;
  logic outputs_live;

  // COMMAND INPUT REGISTER
  assign accept = elem_cmd_valid & elem_cmd_ready;

  always_ff @(posedge clk) begin
    spine_cmd_valid <= output_rst_n & accept;
    spine_cmd_data <= elem_cmd_data;
  end

  // QUEUE CREDIT
  assign count_stay = credit_count + 3'(credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
      credit_count <= QUEUE_DEPTH;
    end else begin
      credit <= spine_cmd_credit;
      credit_count <= count_stay - 3'(accept);
    end
  end

  always_ff @(posedge clk) begin
    elem_cmd_ready <= output_rst_n & (accept ? (count_stay > 3'd1) : (count_stay != 3'd0));
  end

  // REFLECTION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refl_valid <= 1'b0;
    end else begin
      refl_valid <= spine_refl_valid;
    end
    refl_src <= spine_refl_src;
    refl_data <= spine_refl_data;
  end

  always_ff @(posedge clk) begin
    elem_refl_valid <= output_rst_n & refl_valid;
    elem_refl_src <= refl_src;
    elem_refl_data <= refl_data;
  end

  // SNOOP ANSWER
  // Answers are taken only in cycles in which the registered outputs are out of reset, which is
  // one cycle behind output_rst_n.
  always_ff @(posedge clk) begin
    outputs_live <= output_rst_n;
    spine_snoop_valid <= outputs_live & elem_snoop_valid;
    spine_snoop_resp <= elem_snoop_resp;
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    elem_done_valid <= output_rst_n & spine_done_valid;
    elem_done_resp <= spine_done_resp;
  end

endmodule
