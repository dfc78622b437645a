// Random bench of one tile for the rule checks (make rule-check-pool). The tile stands alone: this
// bench is its element, its arbiter and its rings. Lines come in on the four ring inputs only
// against the credits that the tile has sent, grants go out only for lines the tile has requested
// and only on a ring that this tile is not already sending on, and the element sends and drains
// with random valid and ready. Each run draws its own rates from the seed, so that runs differ in
// how full the pool is, how often the element's slot is open and how often lines arrive.
//
// With +trials the bench instead runs 25 short directed trials, each from its own reset: the
// element starts its first two lines in cycle 40 after reset and the first line to this stop
// starts on a ring in cycle 40 + offset, for offsets -12 to +12, so that in one trial the first
// arrival meets the element's first beat 0 in the cycle that decides the free buffers. The element
// takes received beats with a ready of 50% in the trials.
//
// The bench checks no data; it exists to put the buffer pool into many states while the bound
// rule checks of tb/rule_checks.sv compare its decisions. It ends with BENCH PASS after
// +cycles=N cycles (20000 by default) or its trials, or BENCH FAIL if the tile stops moving lines.
`timescale 1ns / 1ps

module rib_pool_rule_tb;
  import rib_pkg::*;

  localparam logic [DEST_W-1:0] STOP = 3'd5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic elem_tx_valid = 1'b0;
  logic elem_tx_ready;
  logic [DATA_W-1:0] elem_tx_data = '0;
  logic [DEST_W-1:0] elem_tx_dest = '0;
  logic [TAG_W-1:0] elem_tx_tag = '0;
  logic elem_rx_valid;
  logic elem_rx_ready = 1'b0;
  logic elem_rx_first;
  logic elem_rx_last;
  logic [RINGS-1:0][WORD_W-1:0] ring_in = '0;
  logic [RINGS-1:0][WORD_W-1:0] ring_out;
  logic spine_req_valid;
  logic [DEST_W-1:0] spine_req_dest;
  logic spine_credit;
  logic spine_grant_valid = 1'b0;
  logic [1:0] spine_grant_ring = '0;
  logic [3:0] scan_out;

  rib_tile dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .stop_id               (STOP),
    .elem_tx_valid         (elem_tx_valid),
    .elem_tx_ready         (elem_tx_ready),
    .elem_tx_data          (elem_tx_data),
    .elem_tx_dest          (elem_tx_dest),
    .elem_tx_tag           (elem_tx_tag),
    .elem_rx_valid         (elem_rx_valid),
    .elem_rx_ready         (elem_rx_ready),
    .elem_rx_data          (),
    .elem_rx_tag           (),
    .elem_rx_first         (elem_rx_first),
    .elem_rx_last          (elem_rx_last),
    .elem_rx_error         (),
    .elem_cmd_valid        (1'b0),
    .elem_cmd_ready        (),
    .elem_cmd_data         ('0),
    .elem_refl_valid       (),
    .elem_refl_src         (),
    .elem_refl_data        (),
    .elem_snoop_valid      (1'b0),
    .elem_snoop_resp       ('0),
    .elem_done_valid       (),
    .elem_done_resp        (),
    .cw_in0                (ring_in[RING_CW0]),
    .cw_in1                (ring_in[RING_CW1]),
    .ccw_in0               (ring_in[RING_CCW0]),
    .ccw_in1               (ring_in[RING_CCW1]),
    .cw_out0               (ring_out[RING_CW0]),
    .cw_out1               (ring_out[RING_CW1]),
    .ccw_out0              (ring_out[RING_CCW0]),
    .ccw_out1              (ring_out[RING_CCW1]),
    .spine_req_valid       (spine_req_valid),
    .spine_req_dest        (spine_req_dest),
    .spine_credit          (spine_credit),
    .spine_cmd_valid       (),
    .spine_cmd_data        (),
    .spine_snoop_valid     (),
    .spine_snoop_resp      (),
    .spine_ecc_corrected   (),
    .spine_ecc_uncorrected (),
    .spine_inject_pending  (),
    .spine_grant_valid     (spine_grant_valid),
    .spine_grant_ring      (spine_grant_ring),
    .spine_cmd_credit      (1'b0),
    .spine_refl_valid      (1'b0),
    .spine_refl_src        ('0),
    .spine_refl_data       ('0),
    .spine_done_valid      (1'b0),
    .spine_done_resp       ('0),
    .spine_inject_arm      (1'b0),
    .spine_inject_bit_a    ('0),
    .spine_inject_bit_b    ('0),
    .spine_inject_double   (1'b0),
    .scan_en               (1'b0),
    .test_mode             (1'b0),
    .scan_in               ('0),
    .scan_out              (scan_out)
  );

  // Check bits of the words this bench puts on the rings.
  logic [RINGS-1:0][COVERED_W-1:0] covered;
  logic [RINGS-1:0][CHECK_W-1:0] check;
  for (genvar ring = 0; ring < RINGS; ring++) begin : g_encoder
    rib_secded_encoder u_encoder (.covered (covered[ring]), .check (check[ring]));
  end

  // RATES, drawn once per run from the seed (percent per cycle)
  int tx_valid_rate;
  int rx_ready_rate;
  int arrival_rate;
  int grant_rate;
  int idle_rate;                                  // chance per cycle of a spell with no traffic
  int send_only_rate;                             // chance per cycle of a spell with no arrivals
  int receive_only_rate;                          // chance per cycle of a spell with no element line
  int cycles = 20000;

  // STATE OF THE ENVIRONMENT
  int credits = 0;                                // credits the tile has sent and no line has used
  int requests = 0;                               // lines requested and not yet granted
  int ring_beat [RINGS];                          // next beat on each ring input, -1 when free
  int ring_quiet [RINGS];                         // cycles before this bench may grant that ring again
  int quiet = 0;                                  // cycles left of a spell with no traffic
  int no_arrivals = 0;                            // cycles left of a spell with no arrivals
  int no_sends = 0;                               // cycles left of a spell with no element beats
  int lines_in = 0;
  int lines_drained = 0;
  int lines_granted = 0;
  int beats_sent = 0;
  int last_progress = 0;
  logic [TAG_W-1:0] ring_tag [RINGS];

  // DIRECTED TRIALS
  localparam int TRIAL_START = 40;
  localparam int TRIAL_CYCLES = 200;
  bit directed = 1'b0;
  int trial_offset = 0;
  int trial_cycle = 0;
  int trial_beats = 0;
  int trials_done = 0;

  always #0.5 clk = ~clk;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    tx_valid_rate = 20 + $urandom_range(80);
    rx_ready_rate = 10 + $urandom_range(90);
    arrival_rate = 5 + $urandom_range(95);
    grant_rate = 10 + $urandom_range(90);
    idle_rate = $urandom_range(3);
    send_only_rate = $urandom_range(3);
    receive_only_rate = $urandom_range(3);
    $display("rates: element valid %0d%%, element ready %0d%%, arrivals %0d%%, grants %0d%%, spells %0d%% %0d%% %0d%%",
             tx_valid_rate, rx_ready_rate, arrival_rate, grant_rate, idle_rate, send_only_rate, receive_only_rate);
    for (int ring = 0; ring < RINGS; ring++) begin
      ring_beat[ring] = -1;
      ring_quiet[ring] = 0;
    end
    directed = $test$plusargs("trials");
    if (directed) begin
      tx_valid_rate = 0;
      idle_rate = 0;
      send_only_rate = 0;
      receive_only_rate = 0;
      for (int offset = -12; offset <= 12; offset++) begin
        @(posedge clk);
        #0.2 rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #0.2;
        credits = 0;
        requests = 0;
        trial_beats = 0;
        trial_cycle = 0;
        trial_offset = offset;
        for (int ring = 0; ring < RINGS; ring++) begin
          ring_beat[ring] = -1;
          ring_quiet[ring] = 0;
        end
        rst_n = 1'b1;
        repeat (TRIAL_CYCLES) @(posedge clk);
        trials_done++;
      end
      $display("lines: %0d in, %0d drained, %0d granted, %0d beats sent in %0d trials",
               lines_in, lines_drained, lines_granted, beats_sent, trials_done);
      if (lines_in < 25 || lines_granted < 50) begin
        $display("too little traffic");
        $display("BENCH FAIL");
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    end
    repeat (4) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  function automatic logic chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // What the tile did in the cycle that ends at this edge
      if (spine_credit) credits++;
      if (spine_req_valid) requests++;
      if (elem_tx_valid && elem_tx_ready) beats_sent++;
      if (elem_tx_valid && elem_tx_ready) trial_beats++;
      trial_cycle++;
      if (elem_rx_valid && elem_rx_ready && elem_rx_last) begin
        lines_drained++;
        last_progress = 0;
      end
      if (elem_tx_valid && elem_tx_ready) last_progress = 0;
      last_progress++;

      // Spells without arrivals let the 32-cycle arrival window close.
      if (quiet > 0) quiet--;
      else if (chance(idle_rate)) quiet = 20 + $urandom_range(60);
      if (no_arrivals > 0) no_arrivals--;
      else if (chance(send_only_rate)) no_arrivals = 20 + $urandom_range(100);
      if (no_sends > 0) no_sends--;
      else if (chance(receive_only_rate)) no_sends = 10 + $urandom_range(100);

      // Element side, changed just after the edge
      #0.1;
      if (directed) elem_tx_valid = (trial_cycle >= TRIAL_START) && (trial_beats < 2 * BEATS);
      else elem_tx_valid = (quiet == 0) && (no_sends == 0) && chance(tx_valid_rate);
      elem_tx_data = {$urandom, $urandom, $urandom, $urandom};
      elem_tx_dest = 3'($urandom_range(7));
      elem_tx_tag = 8'($urandom);
      elem_rx_ready = chance(directed ? 50 : rx_ready_rate);

      // Arbiter: one grant per cycle for a requested line, never on a ring this tile still sends on
      spine_grant_valid = 1'b0;
      for (int ring = 0; ring < RINGS; ring++) begin
        if (ring_quiet[ring] > 0) ring_quiet[ring]--;
      end
      if (requests > 0 && (directed || chance(grant_rate))) begin
        int ring;
        ring = $urandom_range(RINGS - 1);
        if (ring_quiet[ring] == 0) begin
          spine_grant_valid = 1'b1;
          spine_grant_ring = 2'(ring);
          ring_quiet[ring] = BEATS + 3;
          requests--;
          lines_granted++;
        end
      end

      // Rings: a line to this stop starts only against a credit and takes eight cycles
      for (int ring = 0; ring < RINGS; ring++) begin
        logic [WORD_W-1:0] word;
        word = '0;
        if (ring_beat[ring] < 0 && credits > 0
            && (directed ? (ring == 0 && trial_cycle == TRIAL_START + trial_offset)
                         : (quiet == 0 && no_arrivals == 0 && chance(arrival_rate)))) begin
          credits--;
          ring_beat[ring] = 0;
          ring_tag[ring] = 8'($urandom);
          lines_in++;
        end
        if (ring_beat[ring] >= 0) begin
          word[DATA_W-1:0] = {$urandom, $urandom, $urandom, $urandom};
          word[TAG_LSB +: TAG_W] = ring_tag[ring];
          word[DEST_LSB +: DEST_W] = STOP;
          word[FIRST_BIT] = ring_beat[ring] == 0;
          word[LAST_BIT] = ring_beat[ring] == BEATS - 1;
          word[VALID_BIT] = 1'b1;
          ring_beat[ring] = (ring_beat[ring] == BEATS - 1) ? -1 : ring_beat[ring] + 1;
        end
        covered[ring] = {word[LAST_BIT:TAG_LSB], word[DATA_W-1:0]};
        ring_in[ring] = word;
      end
      #0.1;
      for (int ring = 0; ring < RINGS; ring++) begin
        if (ring_in[ring][VALID_BIT]) ring_in[ring][CHECK_LSB +: CHECK_W] = check[ring];
      end
    end
  end

  // END
  int cycle = 0;
  always @(posedge clk) begin
    if (rst_n) cycle <= cycle + 1;
    if (!directed && cycle == cycles) begin
      $display("lines: %0d in, %0d drained, %0d granted, %0d beats sent; %0d credits unused, %0d requests not granted",
               lines_in, lines_drained, lines_granted, beats_sent, credits, requests);
      if (lines_in < 10 || lines_granted < 10) begin
        $display("too little traffic");
        $display("BENCH FAIL");
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    end
    if (rst_n && last_progress > 2000) begin
      $display("no beat sent or line drained for 2000 cycles");
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
