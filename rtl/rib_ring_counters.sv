// Ring clock counters, error counts and the error injection arm, driven by AXI strobes.
module rib_ring_counters
  import rib_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    axi_clock_rst_n,        // reset of the axi_clk divider
  input  logic                    counter_run,            // axi_clk domain level
  input  logic                    counter_clear_pulse,    // axi_clk domain pulses
  input  logic                    inject_arm_pulse,
  input  logic [STOPS-1:0]        ecc_clear_pulse,
  input  logic [DEST_W-1:0]       inject_stop,
  input  logic [3:0]              held_transfers,
  input  logic [STOPS-1:0]        grant_valid,
  input  logic [STOPS-1:0]        spine_ecc_corrected,
  input  logic [STOPS-1:0]        spine_ecc_uncorrected,
  input  logic [STOPS-1:0]        spine_inject_pending,
  output logic                    ring_ready,
  output logic [31:0]             cycle_count,
  output logic [31:0]             occupancy_sum,
  output logic [31:0]             grant_count,
  output logic [STOPS-1:0][15:0]  corrected_count,
  output logic [STOPS-1:0][15:0]  uncorrected_count,
  output logic                    inject_pending,
  output logic [STOPS-1:0]        spine_inject_arm
);

  logic [1:0] ready_count_q;
  logic run_q;
  logic counter_clear;
  logic inject_arm;
  logic [STOPS-1:0] ecc_clear;
  logic [STOPS-1:0] corrected_q;
  logic [STOPS-1:0] uncorrected_q;

  // AXI SIDE READY
  // After a ring reset the AXI domain can still hold power-up state until its own reset has
  // seen axi_clk edges, so AXI writes and the run level are held off for three more cycles.
  // The divider's reset clears the count as well, so it is 0 before axi_clk stops. After a
  // two-cycle ring reset axi_clk restarts at the edge at which rst_n reaches this block.
  assign ring_ready = (ready_count_q == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || !axi_clock_rst_n) begin
      ready_count_q <= 2'd0;
    end else if (!ring_ready) begin
      ready_count_q <= ready_count_q + 2'd1;
    end
  end

  // STROBES
  rib_strobe_sync #(
    .WIDTH (STOPS + 2)
  ) u_strobe_sync (
    .clk    (clk),
    .rst_n  (rst_n),
    .pulse  ({ecc_clear_pulse, inject_arm_pulse, counter_clear_pulse}),
    .strobe ({ecc_clear, inject_arm, counter_clear})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= counter_run && ring_ready;
    end
  end

  // TRAFFIC COUNTERS
  // A clear in the same cycle as a count keeps that cycle's count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
      occupancy_sum <= '0;
      grant_count <= '0;
    end else begin
      cycle_count <= (counter_clear ? 32'd0 : cycle_count) + 32'(run_q);
      occupancy_sum <= (counter_clear ? 32'd0 : occupancy_sum) + (run_q ? 32'(held_transfers) : 32'd0);
      grant_count <= (counter_clear ? 32'd0 : grant_count) + 32'(run_q && (grant_valid != '0));
    end
  end

  // ERROR COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_q <= '0;
      uncorrected_q <= '0;
    end else begin
      corrected_q <= spine_ecc_corrected;
      uncorrected_q <= spine_ecc_uncorrected;
    end
  end

  always_ff @(posedge clk) begin
    for (int stop = 0; stop < STOPS; stop++) begin
      if (!rst_n) begin
        corrected_count[stop] <= '0;
        uncorrected_count[stop] <= '0;
      end else begin
        if (ecc_clear[stop]) begin
          corrected_count[stop] <= 16'(corrected_q[stop]);
        end else if (corrected_count[stop] != 16'hFFFF) begin
          corrected_count[stop] <= corrected_count[stop] + 16'(corrected_q[stop]);
        end
        if (ecc_clear[stop]) begin
          uncorrected_count[stop] <= 16'(uncorrected_q[stop]);
        end else if (uncorrected_count[stop] != 16'hFFFF) begin
          uncorrected_count[stop] <= uncorrected_count[stop] + 16'(uncorrected_q[stop]);
        end
      end
    end
  end

  // ERROR INJECTION
  always_ff @(posedge clk) begin
    for (int stop = 0; stop < STOPS; stop++) begin
      if (!rst_n) begin
        spine_inject_arm[stop] <= 1'b0;
      end else begin
        spine_inject_arm[stop] <= inject_arm && (inject_stop == DEST_W'(stop));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_pending <= 1'b0;
    end else begin
      inject_pending <= (spine_inject_pending != '0);
    end
  end

endmodule
