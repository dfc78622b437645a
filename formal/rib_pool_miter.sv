// Miter of the buffer pool against a faulted copy of it, which takes the inputs of the pool.
`define POOL u_formal.u_tile.u_buffer_pool
`ifndef POOL_COPY
`define POOL_COPY rib_buffer_pool_keep
`endif

module rib_pool_miter
  import rib_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic [DEST_W-1:0]   stop_id,
  input logic                elem_tx_valid,
  input logic [DATA_W-1:0]   elem_tx_data,
  input logic [DEST_W-1:0]   elem_tx_dest,
  input logic [TAG_W-1:0]    elem_tx_tag,
  input logic                elem_rx_ready,
  input logic                elem_cmd_valid,
  input logic [CMD_W-1:0]    elem_cmd_data,
  input logic                elem_snoop_valid,
  input logic [SNOOP_W-1:0]  elem_snoop_resp,
  input logic [WORD_W-1:0]   cw_in0,
  input logic [WORD_W-1:0]   cw_in1,
  input logic [WORD_W-1:0]   ccw_in0,
  input logic [WORD_W-1:0]   ccw_in1,
  input logic                spine_grant_valid,
  input logic [1:0]          spine_grant_ring,
  input logic                spine_cmd_credit,
  input logic                spine_refl_valid,
  input logic [DEST_W-1:0]   spine_refl_src,
  input logic [CMD_W-1:0]    spine_refl_data,
  input logic                spine_done_valid,
  input logic [SNOOP_W-1:0]  spine_done_resp,
  input logic                spine_inject_arm,
  input logic [7:0]          spine_inject_bit_a,
  input logic [7:0]          spine_inject_bit_b,
  input logic                spine_inject_double,
  input logic                scan_en,
  input logic                test_mode,
  input logic [3:0]          scan_in
);

  rib_pool_formal u_formal (.*);

  `POOL_COPY u_copy (
    .clk                  (clk),
    .rst_n                (`POOL.rst_n),
    .output_rst_n         (`POOL.output_rst_n),
    .scan_en              (`POOL.scan_en),
    .stop_id              (`POOL.stop_id),
    .send_write           (`POOL.send_write),
    .send_buffer          (`POOL.send_buffer),
    .send_first           (`POOL.send_first),
    .send_last            (`POOL.send_last),
    .send_stored          (`POOL.send_stored),
    .send_tag             (`POOL.send_tag),
    .send_dest            (`POOL.send_dest),
    .claim_valid          (`POOL.claim_valid),
    .claim                (`POOL.claim),
    .spine_grant_valid    (`POOL.spine_grant_valid),
    .spine_grant_ring     (`POOL.spine_grant_ring),
    .spine_inject_arm     (`POOL.spine_inject_arm),
    .spine_inject_bit_a   (`POOL.spine_inject_bit_a),
    .spine_inject_bit_b   (`POOL.spine_inject_bit_b),
    .spine_inject_double  (`POOL.spine_inject_double),
    .ring_word            (`POOL.ring_word),
    .ring_syndrome        (`POOL.ring_syndrome),
    .drain_load           (`POOL.drain_load),
    .offer_valid          (),
    .offer                (),
    .row_writable         (),
    .spine_credit         (),
    .spine_inject_pending (),
    .inject_load          (),
    .inject_stored        (),
    .inject_first         (),
    .inject_last          (),
    .inject_tag           (),
    .inject_dest          (),
    .drain_available      (),
    .drain_stored         (),
    .drain_tag            (),
    .drain_first          (),
    .drain_last           ()
  );

  // CONTROL OUTPUTS AND STATE
  // Data outputs and the beat rows are left out: the fault changes no data logic, and the row
  // clocks follow write enables and row pointers that are compared here.
  logic checking;

  assign checking = `POOL.u_pool_properties.checking;

  always_comb begin
    if (checking) begin
      allocation_equal : assert (u_copy.set_aside == `POOL.set_aside);
      assert (u_copy.offer_valid == `POOL.offer_valid && u_copy.offer == `POOL.offer);
      assert (u_copy.row_writable == `POOL.row_writable);
      assert (u_copy.spine_credit == `POOL.spine_credit);
      assert (u_copy.spine_inject_pending == `POOL.spine_inject_pending);
      assert (u_copy.inject_load == `POOL.inject_load);
      assert (u_copy.inject_first == `POOL.inject_first && u_copy.inject_last == `POOL.inject_last);
      assert (u_copy.drain_available == `POOL.drain_available);
      assert (u_copy.drain_first == `POOL.drain_first && u_copy.drain_last == `POOL.drain_last);

      assert (u_copy.credited == `POOL.credited && u_copy.queued == `POOL.queued);
      assert (u_copy.filling == `POOL.filling && u_copy.waiting == `POOL.waiting);
      assert (u_copy.sending == `POOL.sending && u_copy.receive_head == `POOL.receive_head);
      assert (u_copy.unread == `POOL.unread);
      assert (u_copy.arrived_before == `POOL.arrived_before);
      assert (u_copy.requested_before == `POOL.requested_before);
      assert (u_copy.role_send == `POOL.role_send && u_copy.role_receive == `POOL.role_receive);
      assert (u_copy.arrival_age == `POOL.arrival_age && u_copy.receiving == `POOL.receiving);
      assert (u_copy.grant_valid == `POOL.grant_valid && u_copy.grant_ring == `POOL.grant_ring);
      assert (u_copy.armed == `POOL.armed);
      assert (u_copy.send_active == `POOL.send_active);
      assert (u_copy.receive_active == `POOL.receive_active);
      for (int ring = 0; ring < RINGS; ring++) begin
        if (`POOL.send_active[ring]) begin
          assert (u_copy.send_buffer_ring[ring] == `POOL.send_buffer_ring[ring]);
        end
        if (`POOL.receive_active[ring]) begin
          assert (u_copy.receive_buffer[ring] == `POOL.receive_buffer[ring]);
        end
      end
    end
  end

  for (genvar buffer = 0; buffer < LINE_BUFFERS; buffer++) begin : g_rows
    always_comb begin
      if (checking) begin
        assert (u_copy.g_buffer[buffer].u_line_buffer.read_row
                == `POOL.g_buffer[buffer].u_line_buffer.read_row);
        assert (u_copy.g_buffer[buffer].u_line_buffer.write_row
                == `POOL.g_buffer[buffer].u_line_buffer.write_row);
      end
    end
  end

endmodule

`undef POOL
`undef POOL_COPY
