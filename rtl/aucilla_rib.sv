// Top level of the ring interconnect: eight ring-stop tiles and the spine logic between the rows.
module aucilla_rib
  import rib_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // ELEMENT PORTS, STOP n AT [n*W +: W]
  input  logic [STOPS-1:0]          elem_tx_valid,
  output logic [STOPS-1:0]          elem_tx_ready,
  input  logic [STOPS*DATA_W-1:0]   elem_tx_data,
  input  logic [STOPS*DEST_W-1:0]   elem_tx_dest,
  input  logic [STOPS*TAG_W-1:0]    elem_tx_tag,
  output logic [STOPS-1:0]          elem_rx_valid,
  input  logic [STOPS-1:0]          elem_rx_ready,
  output logic [STOPS*DATA_W-1:0]   elem_rx_data,
  output logic [STOPS*TAG_W-1:0]    elem_rx_tag,
  output logic [STOPS-1:0]          elem_rx_first,
  output logic [STOPS-1:0]          elem_rx_last,
  output logic [STOPS-1:0]          elem_rx_error,
  input  logic [STOPS-1:0]          elem_cmd_valid,
  output logic [STOPS-1:0]          elem_cmd_ready,
  input  logic [STOPS*CMD_W-1:0]    elem_cmd_data,
  output logic [STOPS-1:0]          elem_refl_valid,
  output logic [STOPS*DEST_W-1:0]   elem_refl_src,
  output logic [STOPS*CMD_W-1:0]    elem_refl_data,
  input  logic [STOPS-1:0]          elem_snoop_valid,
  input  logic [STOPS*SNOOP_W-1:0]  elem_snoop_resp,
  output logic [STOPS-1:0]          elem_done_valid,
  output logic [STOPS*SNOOP_W-1:0]  elem_done_resp,

  // AXI4-LITE
  input  logic                      s_axi_aresetn,
  input  logic [11:0]               s_axi_awaddr,
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  output logic [1:0]                s_axi_bresp,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  input  logic [11:0]               s_axi_araddr,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic                      axi_clk_out,

  // TEST
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [4*STOPS+1:0]        scan_in,
  output logic [4*STOPS+1:0]        scan_out
);

  // RESETS
  // The spine logic reset has the same depth as the reset register inside each tile,
  // so the spine and the tiles enter and leave reset in the same cycle.
  logic ring_rst_west_n;
  logic ring_rst_spine_n;
  logic ring_rst_logic_n;
  logic [STOPS-1:0] tile_rst_n;
  logic [4*STOPS-1:0] tile_scan_out;
  logic axi_clk;
  logic axi_rst_n;

  rib_reset_pipe #(
    .DEPTH (2)
  ) u_ring_reset_west (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (ring_rst_west_n)
  );

  rib_reset_pipe #(
    .DEPTH (1)
  ) u_ring_reset_spine (
    .clk         (clk),
    .reset_in_n  (ring_rst_west_n),
    .reset_out_n (ring_rst_spine_n)
  );

  rib_reset_pipe #(
    .DEPTH (2)
  ) u_ring_reset_logic (
    .clk         (clk),
    .reset_in_n  (ring_rst_spine_n),
    .reset_out_n (ring_rst_logic_n)
  );

  for (genvar stop = 0; stop < STOPS; stop++) begin : g_tile_reset
    rib_reset_pipe #(
      .DEPTH (1)
    ) u_tile_reset (
      .clk         (clk),
      .reset_in_n  (ring_rst_spine_n),
      .reset_out_n (tile_rst_n[stop])
    );
  end

  rib_reset_pipe #(
    .DEPTH (2)
  ) u_axi_reset_west (
    .clk         (axi_clk),
    .reset_in_n  (s_axi_aresetn),
    .reset_out_n (axi_rst_n)
  );

  // AXI CLOCK
  rib_axi_clock u_axi_clock (
    .clk       (clk),
    .rst_n     (ring_rst_west_n),
    .test_mode (test_mode),
    .axi_clk   (axi_clk)
  );

  assign axi_clk_out = axi_clk;

  // RING WORDS, INDEXED BY THE DRIVING STOP
  logic [STOPS-1:0][WORD_W-1:0] cw_word0;
  logic [STOPS-1:0][WORD_W-1:0] cw_word1;
  logic [STOPS-1:0][WORD_W-1:0] ccw_word0;
  logic [STOPS-1:0][WORD_W-1:0] ccw_word1;

  // SPINE PORT
  logic [STOPS-1:0] spine_req_valid;
  logic [STOPS-1:0][DEST_W-1:0] spine_req_dest;
  logic [STOPS-1:0] spine_credit;
  logic [STOPS-1:0] spine_cmd_valid;
  logic [STOPS-1:0][CMD_W-1:0] spine_cmd_data;
  logic [STOPS-1:0] spine_snoop_valid;
  logic [STOPS-1:0][SNOOP_W-1:0] spine_snoop_resp;
  logic [STOPS-1:0] spine_ecc_corrected;
  logic [STOPS-1:0] spine_ecc_uncorrected;
  logic [STOPS-1:0] spine_inject_pending;
  logic [STOPS-1:0] spine_grant_valid;
  logic [STOPS-1:0][1:0] spine_grant_ring;
  logic [STOPS-1:0] spine_cmd_credit;
  logic spine_refl_valid;
  logic [DEST_W-1:0] spine_refl_src;
  logic [CMD_W-1:0] spine_refl_data;
  logic [STOPS-1:0] spine_done_valid;
  logic [STOPS-1:0][SNOOP_W-1:0] spine_done_resp;
  logic [STOPS-1:0] spine_inject_arm;
  logic [DEST_W-1:0] inject_stop;
  logic [7:0] inject_bit_a;
  logic [7:0] inject_bit_b;
  logic inject_double;

  // TILES
  rib_tile u_tile_0 (
    .clk                   (clk),
    .rst_n                 (tile_rst_n[0]),
    .stop_id               (3'd0),
    .elem_tx_valid         (elem_tx_valid[0]),
    .elem_tx_ready         (elem_tx_ready[0]),
    .elem_tx_data          (elem_tx_data[0*DATA_W +: DATA_W]),
    .elem_tx_dest          (elem_tx_dest[0*DEST_W +: DEST_W]),
    .elem_tx_tag           (elem_tx_tag[0*TAG_W +: TAG_W]),
    .elem_rx_valid         (elem_rx_valid[0]),
    .elem_rx_ready         (elem_rx_ready[0]),
    .elem_rx_data          (elem_rx_data[0*DATA_W +: DATA_W]),
    .elem_rx_tag           (elem_rx_tag[0*TAG_W +: TAG_W]),
    .elem_rx_first         (elem_rx_first[0]),
    .elem_rx_last          (elem_rx_last[0]),
    .elem_rx_error         (elem_rx_error[0]),
    .elem_cmd_valid        (elem_cmd_valid[0]),
    .elem_cmd_ready        (elem_cmd_ready[0]),
    .elem_cmd_data         (elem_cmd_data[0*CMD_W +: CMD_W]),
    .elem_refl_valid       (elem_refl_valid[0]),
    .elem_refl_src         (elem_refl_src[0*DEST_W +: DEST_W]),
    .elem_refl_data        (elem_refl_data[0*CMD_W +: CMD_W]),
    .elem_snoop_valid      (elem_snoop_valid[0]),
    .elem_snoop_resp       (elem_snoop_resp[0*SNOOP_W +: SNOOP_W]),
    .elem_done_valid       (elem_done_valid[0]),
    .elem_done_resp        (elem_done_resp[0*SNOOP_W +: SNOOP_W]),
    .cw_in0                (cw_word0[7]),
    .cw_in1                (cw_word1[7]),
    .ccw_in0               (ccw_word0[1]),
    .ccw_in1               (ccw_word1[1]),
    .cw_out0               (cw_word0[0]),
    .cw_out1               (cw_word1[0]),
    .ccw_out0              (ccw_word0[0]),
    .ccw_out1              (ccw_word1[0]),
    .spine_req_valid       (spine_req_valid[0]),
    .spine_req_dest        (spine_req_dest[0]),
    .spine_credit          (spine_credit[0]),
    .spine_cmd_valid       (spine_cmd_valid[0]),
    .spine_cmd_data        (spine_cmd_data[0]),
    .spine_snoop_valid     (spine_snoop_valid[0]),
    .spine_snoop_resp      (spine_snoop_resp[0]),
    .spine_ecc_corrected   (spine_ecc_corrected[0]),
    .spine_ecc_uncorrected (spine_ecc_uncorrected[0]),
    .spine_inject_pending  (spine_inject_pending[0]),
    .spine_grant_valid     (spine_grant_valid[0]),
    .spine_grant_ring      (spine_grant_ring[0]),
    .spine_cmd_credit      (spine_cmd_credit[0]),
    .spine_refl_valid      (spine_refl_valid),
    .spine_refl_src        (spine_refl_src),
    .spine_refl_data       (spine_refl_data),
    .spine_done_valid      (spine_done_valid[0]),
    .spine_done_resp       (spine_done_resp[0]),
    .spine_inject_arm      (spine_inject_arm[0]),
    .spine_inject_bit_a    (inject_bit_a),
    .spine_inject_bit_b    (inject_bit_b),
    .spine_inject_double   (inject_double),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[0*4 +: 4]),
    .scan_out              (tile_scan_out[0*4 +: 4])
  );

  rib_tile u_tile_1 (
    .clk                   (clk),
    .rst_n                 (tile_rst_n[1]),
    .stop_id               (3'd1),
    .elem_tx_valid         (elem_tx_valid[1]),
    .elem_tx_ready         (elem_tx_ready[1]),
    .elem_tx_data          (elem_tx_data[1*DATA_W +: DATA_W]),
    .elem_tx_dest          (elem_tx_dest[1*DEST_W +: DEST_W]),
    .elem_tx_tag           (elem_tx_tag[1*TAG_W +: TAG_W]),
    .elem_rx_valid         (elem_rx_valid[1]),
    .elem_rx_ready         (elem_rx_ready[1]),
    .elem_rx_data          (elem_rx_data[1*DATA_W +: DATA_W]),
    .elem_rx_tag           (elem_rx_tag[1*TAG_W +: TAG_W]),
    .elem_rx_first         (elem_rx_first[1]),
    .elem_rx_last          (elem_rx_last[1]),
    .elem_rx_error         (elem_rx_error[1]),
    .elem_cmd_valid        (elem_cmd_valid[1]),
    .elem_cmd_ready        (elem_cmd_ready[1]),
    .elem_cmd_data         (elem_cmd_data[1*CMD_W +: CMD_W]),
    .elem_refl_valid       (elem_refl_valid[1]),
    .elem_refl_src         (elem_refl_src[1*DEST_W +: DEST_W]),
    .elem_refl_data        (elem_refl_data[1*CMD_W +: CMD_W]),
    .elem_snoop_valid      (elem_snoop_valid[1]),
    .elem_snoop_resp       (elem_snoop_resp[1*SNOOP_W +: SNOOP_W]),
    .elem_done_valid       (elem_done_valid[1]),
    .elem_done_resp        (elem_done_resp[1*SNOOP_W +: SNOOP_W]),
    .cw_in0                (cw_word0[0]),
    .cw_in1                (cw_word1[0]),
    .ccw_in0               (ccw_word0[2]),
    .ccw_in1               (ccw_word1[2]),
    .cw_out0               (cw_word0[1]),
    .cw_out1               (cw_word1[1]),
    .ccw_out0              (ccw_word0[1]),
    .ccw_out1              (ccw_word1[1]),
    .spine_req_valid       (spine_req_valid[1]),
    .spine_req_dest        (spine_req_dest[1]),
    .spine_credit          (spine_credit[1]),
    .spine_cmd_valid       (spine_cmd_valid[1]),
    .spine_cmd_data        (spine_cmd_data[1]),
    .spine_snoop_valid     (spine_snoop_valid[1]),
    .spine_snoop_resp      (spine_snoop_resp[1]),
    .spine_ecc_corrected   (spine_ecc_corrected[1]),
    .spine_ecc_uncorrected (spine_ecc_uncorrected[1]),
    .spine_inject_pending  (spine_inject_pending[1]),
    .spine_grant_valid     (spine_grant_valid[1]),
    .spine_grant_ring      (spine_grant_ring[1]),
    .spine_cmd_credit      (spine_cmd_credit[1]),
    .spine_refl_valid      (spine_refl_valid),
    .spine_refl_src        (spine_refl_src),
    .spine_refl_data       (spine_refl_data),
    .spine_done_valid      (spine_done_valid[1]),
    .spine_done_resp       (spine_done_resp[1]),
    .spine_inject_arm      (spine_inject_arm[1]),
    .spine_inject_bit_a    (inject_bit_a),
    .spine_inject_bit_b    (inject_bit_b),
    .spine_inject_double   (inject_double),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[1*4 +: 4]),
    .scan_out              (tile_scan_out[1*4 +: 4])
  );

  rib_tile u_tile_2 (
    .clk                   (clk),
    .rst_n                 (tile_rst_n[2]),
    .stop_id               (3'd2),
    .elem_tx_valid         (elem_tx_valid[2]),
    .elem_tx_ready         (elem_tx_ready[2]),
    .elem_tx_data          (elem_tx_data[2*DATA_W +: DATA_W]),
    .elem_tx_dest          (elem_tx_dest[2*DEST_W +: DEST_W]),
    .elem_tx_tag           (elem_tx_tag[2*TAG_W +: TAG_W]),
    .elem_rx_valid         (elem_rx_valid[2]),
    .elem_rx_ready         (elem_rx_ready[2]),
    .elem_rx_data          (elem_rx_data[2*DATA_W +: DATA_W]),
    .elem_rx_tag           (elem_rx_tag[2*TAG_W +: TAG_W]),
    .elem_rx_first         (elem_rx_first[2]),
    .elem_rx_last          (elem_rx_last[2]),
    .elem_rx_error         (elem_rx_error[2]),
    .elem_cmd_valid        (elem_cmd_valid[2]),
    .elem_cmd_ready        (elem_cmd_ready[2]),
    .elem_cmd_data         (elem_cmd_data[2*CMD_W +: CMD_W]),
    .elem_refl_valid       (elem_refl_valid[2]),
    .elem_refl_src         (elem_refl_src[2*DEST_W +: DEST_W]),
    .elem_refl_data        (elem_refl_data[2*CMD_W +: CMD_W]),
    .elem_snoop_valid      (elem_snoop_valid[2]),
    .elem_snoop_resp       (elem_snoop_resp[2*SNOOP_W +: SNOOP_W]),
    .elem_done_valid       (elem_done_valid[2]),
    .elem_done_resp        (elem_done_resp[2*SNOOP_W +: SNOOP_W]),
    .cw_in0                (cw_word0[1]),
    .cw_in1                (cw_word1[1]),
    .ccw_in0               (ccw_word0[3]),
    .ccw_in1               (ccw_word1[3]),
    .cw_out0               (cw_word0[2]),
    .cw_out1               (cw_word1[2]),
    .ccw_out0              (ccw_word0[2]),
    .ccw_out1              (ccw_word1[2]),
    .spine_req_valid       (spine_req_valid[2]),
    .spine_req_dest        (spine_req_dest[2]),
    .spine_credit          (spine_credit[2]),
    .spine_cmd_valid       (spine_cmd_valid[2]),
    .spine_cmd_data        (spine_cmd_data[2]),
    .spine_snoop_valid     (spine_snoop_valid[2]),
    .spine_snoop_resp      (spine_snoop_resp[2]),
    .spine_ecc_corrected   (spine_ecc_corrected[2]),
    .spine_ecc_uncorrected (spine_ecc_uncorrected[2]),
    .spine_inject_pending  (spine_inject_pending[2]),
    .spine_grant_valid     (spine_grant_valid[2]),
    .spine_grant_ring      (spine_grant_ring[2]),
    .spine_cmd_credit      (spine_cmd_credit[2]),
    .spine_refl_valid      (spine_refl_valid),
    .spine_refl_src        (spine_refl_src),
    .spine_refl_data       (spine_refl_data),
    .spine_done_valid      (spine_done_valid[2]),
    .spine_done_resp       (spine_done_resp[2]),
    .spine_inject_arm      (spine_inject_arm[2]),
    .spine_inject_bit_a    (inject_bit_a),
    .spine_inject_bit_b    (inject_bit_b),
    .spine_inject_double   (inject_double),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[2*4 +: 4]),
    .scan_out              (tile_scan_out[2*4 +: 4])
  );

  rib_tile u_tile_3 (
    .clk                   (clk),
    .rst_n                 (tile_rst_n[3]),
    .stop_id               (3'd3),
    .elem_tx_valid         (elem_tx_valid[3]),
    .elem_tx_ready         (elem_tx_ready[3]),
    .elem_tx_data          (elem_tx_data[3*DATA_W +: DATA_W]),
    .elem_tx_dest          (elem_tx_dest[3*DEST_W +: DEST_W]),
    .elem_tx_tag           (elem_tx_tag[3*TAG_W +: TAG_W]),
    .elem_rx_valid         (elem_rx_valid[3]),
    .elem_rx_ready         (elem_rx_ready[3]),
    .elem_rx_data          (elem_rx_data[3*DATA_W +: DATA_W]),
    .elem_rx_tag           (elem_rx_tag[3*TAG_W +: TAG_W]),
    .elem_rx_first         (elem_rx_first[3]),
    .elem_rx_last          (elem_rx_last[3]),
    .elem_rx_error         (elem_rx_error[3]),
    .elem_cmd_valid        (elem_cmd_valid[3]),
    .elem_cmd_ready        (elem_cmd_ready[3]),
    .elem_cmd_data         (elem_cmd_data[3*CMD_W +: CMD_W]),
    .elem_refl_valid       (elem_refl_valid[3]),
    .elem_refl_src         (elem_refl_src[3*DEST_W +: DEST_W]),
    .elem_refl_data        (elem_refl_data[3*CMD_W +: CMD_W]),
    .elem_snoop_valid      (elem_snoop_valid[3]),
    .elem_snoop_resp       (elem_snoop_resp[3*SNOOP_W +: SNOOP_W]),
    .elem_done_valid       (elem_done_valid[3]),
    .elem_done_resp        (elem_done_resp[3*SNOOP_W +: SNOOP_W]),
    .cw_in0                (cw_word0[2]),
    .cw_in1                (cw_word1[2]),
    .ccw_in0               (ccw_word0[4]),
    .ccw_in1               (ccw_word1[4]),
    .cw_out0               (cw_word0[3]),
    .cw_out1               (cw_word1[3]),
    .ccw_out0              (ccw_word0[3]),
    .ccw_out1              (ccw_word1[3]),
    .spine_req_valid       (spine_req_valid[3]),
    .spine_req_dest        (spine_req_dest[3]),
    .spine_credit          (spine_credit[3]),
    .spine_cmd_valid       (spine_cmd_valid[3]),
    .spine_cmd_data        (spine_cmd_data[3]),
    .spine_snoop_valid     (spine_snoop_valid[3]),
    .spine_snoop_resp      (spine_snoop_resp[3]),
    .spine_ecc_corrected   (spine_ecc_corrected[3]),
    .spine_ecc_uncorrected (spine_ecc_uncorrected[3]),
    .spine_inject_pending  (spine_inject_pending[3]),
    .spine_grant_valid     (spine_grant_valid[3]),
    .spine_grant_ring      (spine_grant_ring[3]),
    .spine_cmd_credit      (spine_cmd_credit[3]),
    .spine_refl_valid      (spine_refl_valid),
    .spine_refl_src        (spine_refl_src),
    .spine_refl_data       (spine_refl_data),
    .spine_done_valid      (spine_done_valid[3]),
    .spine_done_resp       (spine_done_resp[3]),
    .spine_inject_arm      (spine_inject_arm[3]),
    .spine_inject_bit_a    (inject_bit_a),
    .spine_inject_bit_b    (inject_bit_b),
    .spine_inject_double   (inject_double),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[3*4 +: 4]),
    .scan_out              (tile_scan_out[3*4 +: 4])
  );

  rib_tile u_tile_4 (
    .clk                   (clk),
    .rst_n                 (tile_rst_n[4]),
    .stop_id               (3'd4),
    .elem_tx_valid         (elem_tx_valid[4]),
    .elem_tx_ready         (elem_tx_ready[4]),
    .elem_tx_data          (elem_tx_data[4*DATA_W +: DATA_W]),
    .elem_tx_dest          (elem_tx_dest[4*DEST_W +: DEST_W]),
    .elem_tx_tag           (elem_tx_tag[4*TAG_W +: TAG_W]),
    .elem_rx_valid         (elem_rx_valid[4]),
    .elem_rx_ready         (elem_rx_ready[4]),
    .elem_rx_data          (elem_rx_data[4*DATA_W +: DATA_W]),
    .elem_rx_tag           (elem_rx_tag[4*TAG_W +: TAG_W]),
    .elem_rx_first         (elem_rx_first[4]),
    .elem_rx_last          (elem_rx_last[4]),
    .elem_rx_error         (elem_rx_error[4]),
    .elem_cmd_valid        (elem_cmd_valid[4]),
    .elem_cmd_ready        (elem_cmd_ready[4]),
    .elem_cmd_data         (elem_cmd_data[4*CMD_W +: CMD_W]),
    .elem_refl_valid       (elem_refl_valid[4]),
    .elem_refl_src         (elem_refl_src[4*DEST_W +: DEST_W]),
    .elem_refl_data        (elem_refl_data[4*CMD_W +: CMD_W]),
    .elem_snoop_valid      (elem_snoop_valid[4]),
    .elem_snoop_resp       (elem_snoop_resp[4*SNOOP_W +: SNOOP_W]),
    .elem_done_valid       (elem_done_valid[4]),
    .elem_done_resp        (elem_done_resp[4*SNOOP_W +: SNOOP_W]),
    .cw_in0                (cw_word0[3]),
    .cw_in1                (cw_word1[3]),
    .ccw_in0               (ccw_word0[5]),
    .ccw_in1               (ccw_word1[5]),
    .cw_out0               (cw_word0[4]),
    .cw_out1               (cw_word1[4]),
    .ccw_out0              (ccw_word0[4]),
    .ccw_out1              (ccw_word1[4]),
    .spine_req_valid       (spine_req_valid[4]),
    .spine_req_dest        (spine_req_dest[4]),
    .spine_credit          (spine_credit[4]),
    .spine_cmd_valid       (spine_cmd_valid[4]),
    .spine_cmd_data        (spine_cmd_data[4]),
    .spine_snoop_valid     (spine_snoop_valid[4]),
    .spine_snoop_resp      (spine_snoop_resp[4]),
    .spine_ecc_corrected   (spine_ecc_corrected[4]),
    .spine_ecc_uncorrected (spine_ecc_uncorrected[4]),
    .spine_inject_pending  (spine_inject_pending[4]),
    .spine_grant_valid     (spine_grant_valid[4]),
    .spine_grant_ring      (spine_grant_ring[4]),
    .spine_cmd_credit      (spine_cmd_credit[4]),
    .spine_refl_valid      (spine_refl_valid),
    .spine_refl_src        (spine_refl_src),
    .spine_refl_data       (spine_refl_data),
    .spine_done_valid      (spine_done_valid[4]),
    .spine_done_resp       (spine_done_resp[4]),
    .spine_inject_arm      (spine_inject_arm[4]),
    .spine_inject_bit_a    (inject_bit_a),
    .spine_inject_bit_b    (inject_bit_b),
    .spine_inject_double   (inject_double),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[4*4 +: 4]),
    .scan_out              (tile_scan_out[4*4 +: 4])
  );

  rib_tile u_tile_5 (
    .clk                   (clk),
    .rst_n                 (tile_rst_n[5]),
    .stop_id               (3'd5),
    .elem_tx_valid         (elem_tx_valid[5]),
    .elem_tx_ready         (elem_tx_ready[5]),
    .elem_tx_data          (elem_tx_data[5*DATA_W +: DATA_W]),
    .elem_tx_dest          (elem_tx_dest[5*DEST_W +: DEST_W]),
    .elem_tx_tag           (elem_tx_tag[5*TAG_W +: TAG_W]),
    .elem_rx_valid         (elem_rx_valid[5]),
    .elem_rx_ready         (elem_rx_ready[5]),
    .elem_rx_data          (elem_rx_data[5*DATA_W +: DATA_W]),
    .elem_rx_tag           (elem_rx_tag[5*TAG_W +: TAG_W]),
    .elem_rx_first         (elem_rx_first[5]),
    .elem_rx_last          (elem_rx_last[5]),
    .elem_rx_error         (elem_rx_error[5]),
    .elem_cmd_valid        (elem_cmd_valid[5]),
    .elem_cmd_ready        (elem_cmd_ready[5]),
    .elem_cmd_data         (elem_cmd_data[5*CMD_W +: CMD_W]),
    .elem_refl_valid       (elem_refl_valid[5]),
    .elem_refl_src         (elem_refl_src[5*DEST_W +: DEST_W]),
    .elem_refl_data        (elem_refl_data[5*CMD_W +: CMD_W]),
    .elem_snoop_valid      (elem_snoop_valid[5]),
    .elem_snoop_resp       (elem_snoop_resp[5*SNOOP_W +: SNOOP_W]),
    .elem_done_valid       (elem_done_valid[5]),
    .elem_done_resp        (elem_done_resp[5*SNOOP_W +: SNOOP_W]),
    .cw_in0                (cw_word0[4]),
    .cw_in1                (cw_word1[4]),
    .ccw_in0               (ccw_word0[6]),
    .ccw_in1               (ccw_word1[6]),
    .cw_out0               (cw_word0[5]),
    .cw_out1               (cw_word1[5]),
    .ccw_out0              (ccw_word0[5]),
    .ccw_out1              (ccw_word1[5]),
    .spine_req_valid       (spine_req_valid[5]),
    .spine_req_dest        (spine_req_dest[5]),
    .spine_credit          (spine_credit[5]),
    .spine_cmd_valid       (spine_cmd_valid[5]),
    .spine_cmd_data        (spine_cmd_data[5]),
    .spine_snoop_valid     (spine_snoop_valid[5]),
    .spine_snoop_resp      (spine_snoop_resp[5]),
    .spine_ecc_corrected   (spine_ecc_corrected[5]),
    .spine_ecc_uncorrected (spine_ecc_uncorrected[5]),
    .spine_inject_pending  (spine_inject_pending[5]),
    .spine_grant_valid     (spine_grant_valid[5]),
    .spine_grant_ring      (spine_grant_ring[5]),
    .spine_cmd_credit      (spine_cmd_credit[5]),
    .spine_refl_valid      (spine_refl_valid),
    .spine_refl_src        (spine_refl_src),
    .spine_refl_data       (spine_refl_data),
    .spine_done_valid      (spine_done_valid[5]),
    .spine_done_resp       (spine_done_resp[5]),
    .spine_inject_arm      (spine_inject_arm[5]),
    .spine_inject_bit_a    (inject_bit_a),
    .spine_inject_bit_b    (inject_bit_b),
    .spine_inject_double   (inject_double),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[5*4 +: 4]),
    .scan_out              (tile_scan_out[5*4 +: 4])
  );

  rib_tile u_tile_6 (
    .clk                   (clk),
    .rst_n                 (tile_rst_n[6]),
    .stop_id               (3'd6),
    .elem_tx_valid         (elem_tx_valid[6]),
    .elem_tx_ready         (elem_tx_ready[6]),
    .elem_tx_data          (elem_tx_data[6*DATA_W +: DATA_W]),
    .elem_tx_dest          (elem_tx_dest[6*DEST_W +: DEST_W]),
    .elem_tx_tag           (elem_tx_tag[6*TAG_W +: TAG_W]),
    .elem_rx_valid         (elem_rx_valid[6]),
    .elem_rx_ready         (elem_rx_ready[6]),
    .elem_rx_data          (elem_rx_data[6*DATA_W +: DATA_W]),
    .elem_rx_tag           (elem_rx_tag[6*TAG_W +: TAG_W]),
    .elem_rx_first         (elem_rx_first[6]),
    .elem_rx_last          (elem_rx_last[6]),
    .elem_rx_error         (elem_rx_error[6]),
    .elem_cmd_valid        (elem_cmd_valid[6]),
    .elem_cmd_ready        (elem_cmd_ready[6]),
    .elem_cmd_data         (elem_cmd_data[6*CMD_W +: CMD_W]),
    .elem_refl_valid       (elem_refl_valid[6]),
    .elem_refl_src         (elem_refl_src[6*DEST_W +: DEST_W]),
    .elem_refl_data        (elem_refl_data[6*CMD_W +: CMD_W]),
    .elem_snoop_valid      (elem_snoop_valid[6]),
    .elem_snoop_resp       (elem_snoop_resp[6*SNOOP_W +: SNOOP_W]),
    .elem_done_valid       (elem_done_valid[6]),
    .elem_done_resp        (elem_done_resp[6*SNOOP_W +: SNOOP_W]),
    .cw_in0                (cw_word0[5]),
    .cw_in1                (cw_word1[5]),
    .ccw_in0               (ccw_word0[7]),
    .ccw_in1               (ccw_word1[7]),
    .cw_out0               (cw_word0[6]),
    .cw_out1               (cw_word1[6]),
    .ccw_out0              (ccw_word0[6]),
    .ccw_out1              (ccw_word1[6]),
    .spine_req_valid       (spine_req_valid[6]),
    .spine_req_dest        (spine_req_dest[6]),
    .spine_credit          (spine_credit[6]),
    .spine_cmd_valid       (spine_cmd_valid[6]),
    .spine_cmd_data        (spine_cmd_data[6]),
    .spine_snoop_valid     (spine_snoop_valid[6]),
    .spine_snoop_resp      (spine_snoop_resp[6]),
    .spine_ecc_corrected   (spine_ecc_corrected[6]),
    .spine_ecc_uncorrected (spine_ecc_uncorrected[6]),
    .spine_inject_pending  (spine_inject_pending[6]),
    .spine_grant_valid     (spine_grant_valid[6]),
    .spine_grant_ring      (spine_grant_ring[6]),
    .spine_cmd_credit      (spine_cmd_credit[6]),
    .spine_refl_valid      (spine_refl_valid),
    .spine_refl_src        (spine_refl_src),
    .spine_refl_data       (spine_refl_data),
    .spine_done_valid      (spine_done_valid[6]),
    .spine_done_resp       (spine_done_resp[6]),
    .spine_inject_arm      (spine_inject_arm[6]),
    .spine_inject_bit_a    (inject_bit_a),
    .spine_inject_bit_b    (inject_bit_b),
    .spine_inject_double   (inject_double),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[6*4 +: 4]),
    .scan_out              (tile_scan_out[6*4 +: 4])
  );

  rib_tile u_tile_7 (
    .clk                   (clk),
    .rst_n                 (tile_rst_n[7]),
    .stop_id               (3'd7),
    .elem_tx_valid         (elem_tx_valid[7]),
    .elem_tx_ready         (elem_tx_ready[7]),
    .elem_tx_data          (elem_tx_data[7*DATA_W +: DATA_W]),
    .elem_tx_dest          (elem_tx_dest[7*DEST_W +: DEST_W]),
    .elem_tx_tag           (elem_tx_tag[7*TAG_W +: TAG_W]),
    .elem_rx_valid         (elem_rx_valid[7]),
    .elem_rx_ready         (elem_rx_ready[7]),
    .elem_rx_data          (elem_rx_data[7*DATA_W +: DATA_W]),
    .elem_rx_tag           (elem_rx_tag[7*TAG_W +: TAG_W]),
    .elem_rx_first         (elem_rx_first[7]),
    .elem_rx_last          (elem_rx_last[7]),
    .elem_rx_error         (elem_rx_error[7]),
    .elem_cmd_valid        (elem_cmd_valid[7]),
    .elem_cmd_ready        (elem_cmd_ready[7]),
    .elem_cmd_data         (elem_cmd_data[7*CMD_W +: CMD_W]),
    .elem_refl_valid       (elem_refl_valid[7]),
    .elem_refl_src         (elem_refl_src[7*DEST_W +: DEST_W]),
    .elem_refl_data        (elem_refl_data[7*CMD_W +: CMD_W]),
    .elem_snoop_valid      (elem_snoop_valid[7]),
    .elem_snoop_resp       (elem_snoop_resp[7*SNOOP_W +: SNOOP_W]),
    .elem_done_valid       (elem_done_valid[7]),
    .elem_done_resp        (elem_done_resp[7*SNOOP_W +: SNOOP_W]),
    .cw_in0                (cw_word0[6]),
    .cw_in1                (cw_word1[6]),
    .ccw_in0               (ccw_word0[0]),
    .ccw_in1               (ccw_word1[0]),
    .cw_out0               (cw_word0[7]),
    .cw_out1               (cw_word1[7]),
    .ccw_out0              (ccw_word0[7]),
    .ccw_out1              (ccw_word1[7]),
    .spine_req_valid       (spine_req_valid[7]),
    .spine_req_dest        (spine_req_dest[7]),
    .spine_credit          (spine_credit[7]),
    .spine_cmd_valid       (spine_cmd_valid[7]),
    .spine_cmd_data        (spine_cmd_data[7]),
    .spine_snoop_valid     (spine_snoop_valid[7]),
    .spine_snoop_resp      (spine_snoop_resp[7]),
    .spine_ecc_corrected   (spine_ecc_corrected[7]),
    .spine_ecc_uncorrected (spine_ecc_uncorrected[7]),
    .spine_inject_pending  (spine_inject_pending[7]),
    .spine_grant_valid     (spine_grant_valid[7]),
    .spine_grant_ring      (spine_grant_ring[7]),
    .spine_cmd_credit      (spine_cmd_credit[7]),
    .spine_refl_valid      (spine_refl_valid),
    .spine_refl_src        (spine_refl_src),
    .spine_refl_data       (spine_refl_data),
    .spine_done_valid      (spine_done_valid[7]),
    .spine_done_resp       (spine_done_resp[7]),
    .spine_inject_arm      (spine_inject_arm[7]),
    .spine_inject_bit_a    (inject_bit_a),
    .spine_inject_bit_b    (inject_bit_b),
    .spine_inject_double   (inject_double),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[7*4 +: 4]),
    .scan_out              (tile_scan_out[7*4 +: 4])
  );

  // SCAN OUTPUTS
  // Tile chains end in lockup latches that change half a cycle late, so their outputs are held
  // low outside test mode to keep them off the functional port budget.
  assign scan_out[4*STOPS-1:0] = tile_scan_out & {4*STOPS{test_mode}};

  // The two top chains are stitched by the flow.
  assign scan_out[4*STOPS+1:4*STOPS] = 2'b00;

  // DATA ARBITER
  logic [3:0] held_transfers;

  rib_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (ring_rst_logic_n),
    .spine_req_valid   (spine_req_valid),
    .spine_req_dest    (spine_req_dest),
    .spine_credit      (spine_credit),
    .spine_grant_valid (spine_grant_valid),
    .spine_grant_ring  (spine_grant_ring),
    .held_transfers    (held_transfers)
  );

  // COMMAND CONCENTRATOR
  rib_cmd_concentrator u_concentrator (
    .clk               (clk),
    .rst_n             (ring_rst_logic_n),
    .scan_en           (scan_en),
    .spine_cmd_valid   (spine_cmd_valid),
    .spine_cmd_data    (spine_cmd_data),
    .spine_snoop_valid (spine_snoop_valid),
    .spine_snoop_resp  (spine_snoop_resp),
    .spine_cmd_credit  (spine_cmd_credit),
    .spine_refl_valid  (spine_refl_valid),
    .spine_refl_src    (spine_refl_src),
    .spine_refl_data   (spine_refl_data),
    .spine_done_valid  (spine_done_valid),
    .spine_done_resp   (spine_done_resp)
  );

  // RING CLOCK COUNTERS
  logic ring_ready;
  logic counter_run;
  logic counter_clear_pulse;
  logic inject_arm_pulse;
  logic [STOPS-1:0] ecc_clear_pulse;
  logic [31:0] cycle_count;
  logic [31:0] occupancy_sum;
  logic [31:0] grant_count;
  logic [STOPS-1:0][15:0] corrected_count;
  logic [STOPS-1:0][15:0] uncorrected_count;
  logic inject_pending;

  rib_ring_counters u_counters (
    .clk                   (clk),
    .rst_n                 (ring_rst_logic_n),
    .axi_clock_rst_n       (ring_rst_west_n),
    .counter_run           (counter_run),
    .counter_clear_pulse   (counter_clear_pulse),
    .inject_arm_pulse      (inject_arm_pulse),
    .ecc_clear_pulse       (ecc_clear_pulse),
    .inject_stop           (inject_stop),
    .held_transfers        (held_transfers),
    .grant_valid           (spine_grant_valid),
    .spine_ecc_corrected   (spine_ecc_corrected),
    .spine_ecc_uncorrected (spine_ecc_uncorrected),
    .spine_inject_pending  (spine_inject_pending),
    .ring_ready            (ring_ready),
    .cycle_count           (cycle_count),
    .occupancy_sum         (occupancy_sum),
    .grant_count           (grant_count),
    .corrected_count       (corrected_count),
    .uncorrected_count     (uncorrected_count),
    .inject_pending        (inject_pending),
    .spine_inject_arm      (spine_inject_arm)
  );

  // AXI4-LITE REGISTERS
  // Write strobes are ignored, a write always acts on the whole register.
  rib_axi_regs u_axi_regs (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .ring_ready          (ring_ready),
    .cycle_count         (cycle_count),
    .occupancy_sum       (occupancy_sum),
    .grant_count         (grant_count),
    .corrected_count     (corrected_count),
    .uncorrected_count   (uncorrected_count),
    .inject_pending      (inject_pending),
    .counter_run         (counter_run),
    .counter_clear_pulse (counter_clear_pulse),
    .inject_arm_pulse    (inject_arm_pulse),
    .ecc_clear_pulse     (ecc_clear_pulse),
    .inject_stop         (inject_stop),
    .inject_bit_a        (inject_bit_a),
    .inject_bit_b        (inject_bit_b),
    .inject_double       (inject_double)
  );

endmodule
