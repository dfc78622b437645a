// Self-checking top-level testbench of the ring interconnect.
`timescale 1ns/1ps

module aucilla_rib_tb;

  // SIZES AND LIMITS
  localparam int STOPS = 8;
  localparam int MAX_CYCLES = 400000;
  localparam int RESET_SETTLE = 10;        // cycles for a reset to reach every port
  localparam int AXI_RESET_SETTLE = 3;     // axi_clk cycles, likewise
  localparam int RX_OFFSET = 5;            // grant to elem_rx beat 0 is RX_OFFSET + hops cycles when the port is free
  localparam int REFLECT_LIMIT = 8;
  localparam int REFLECT_UNLOADED = 6;
  localparam int SNOOP_TABLE = 16;
  localparam int WAIT_LIMIT = 31;          // ready cycles before a stop can become urgent
  localparam int URGENT_BOUND = 180;       // last beat to ready 4, ready to grant 158, grant to last beat out 18
  localparam int REQUEST_TO_GRANT = 5;     // last beat accepted to the earliest grant
  localparam int GRANT_BOUND = 1288;       // queue head to grant at a full-rate destination: 7 x (26 + 158)
  localparam int SHARED_CYCLES = 3000;
  localparam int SHARED_DELIVERED[STOPS] = '{0, 128, 128, 0, 0, 0, 0, 128};   // at four line buffers
  localparam int SHARED_WORST_WAIT = 28;
  localparam int ROUND_ROBIN_SLACK = 4;    // cycles lost to one other eligible stop
  localparam int GRANTS_AHEAD = 6;         // lines of other stops granted to one destination while a line waits at its head
  localparam int HELD_SEND_SPACING = 16;   // cycles per line of a stream beside a stop without credit
  localparam int ONE_BUFFER_SPACING = 18;  // cycles per line into a stop with one receive buffer, four hops away
  localparam real SHARE_TOLERANCE = 0.03;  // bench against design counters, relative
  localparam int FULL_RATE_SLACK = 2;      // cycles
  localparam int PEAK_TRANSFERS = 12;      // three per ring
  localparam int START_SPREAD = 16;        // nearest run: first lines offered within this many cycles
  localparam int NEAREST_WARMUP = 1000;    // cycles from the first offer to the counter start

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_COUNTER_CTRL = 12'h010;
  localparam logic [11:0] ADDR_CYCLE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_OCCUPANCY_SUM = 12'h018;
  localparam logic [11:0] ADDR_GRANT_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_INJECT = 12'h020;
  localparam logic [11:0] ADDR_ECC_COUNT = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h52494201;

  // TRAFFIC PATTERNS
  localparam int PATTERN_NONE = 0;
  localparam int PATTERN_NEAREST = 1;
  localparam int PATTERN_WORKLOAD = 2;
  localparam int PATTERN_RANDOM = 3;
  localparam int PATTERN_HOTSPOT = 4;
  localparam int PATTERN_FIXED = 5;
  localparam int PATTERN_MIXED = 6;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_HELD = 3;
  localparam int READY_COUNTED = 4;

  // DESIGN PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [STOPS-1:0] elem_tx_valid = '0;
  wire [STOPS-1:0] elem_tx_ready;
  logic [STOPS*128-1:0] elem_tx_data = '0;
  logic [STOPS*3-1:0] elem_tx_dest = '0;
  logic [STOPS*8-1:0] elem_tx_tag = '0;
  wire [STOPS-1:0] elem_rx_valid;
  logic [STOPS-1:0] elem_rx_ready = '0;
  wire [STOPS*128-1:0] elem_rx_data;
  wire [STOPS*8-1:0] elem_rx_tag;
  wire [STOPS-1:0] elem_rx_first;
  wire [STOPS-1:0] elem_rx_last;
  wire [STOPS-1:0] elem_rx_error;
  logic [STOPS-1:0] elem_cmd_valid = '0;
  wire [STOPS-1:0] elem_cmd_ready;
  logic [STOPS*64-1:0] elem_cmd_data = '0;
  wire [STOPS-1:0] elem_refl_valid;
  wire [STOPS*3-1:0] elem_refl_src;
  wire [STOPS*64-1:0] elem_refl_data;
  logic [STOPS-1:0] elem_snoop_valid = '0;
  logic [STOPS*2-1:0] elem_snoop_resp = '0;
  wire [STOPS-1:0] elem_done_valid;
  wire [STOPS*2-1:0] elem_done_resp;
  logic s_axi_aresetn = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire axi_clk_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [33:0] scan_in = '0;
  wire [33:0] scan_out;

  aucilla_rib dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .elem_tx_valid    (elem_tx_valid),
    .elem_tx_ready    (elem_tx_ready),
    .elem_tx_data     (elem_tx_data),
    .elem_tx_dest     (elem_tx_dest),
    .elem_tx_tag      (elem_tx_tag),
    .elem_rx_valid    (elem_rx_valid),
    .elem_rx_ready    (elem_rx_ready),
    .elem_rx_data     (elem_rx_data),
    .elem_rx_tag      (elem_rx_tag),
    .elem_rx_first    (elem_rx_first),
    .elem_rx_last     (elem_rx_last),
    .elem_rx_error    (elem_rx_error),
    .elem_cmd_valid   (elem_cmd_valid),
    .elem_cmd_ready   (elem_cmd_ready),
    .elem_cmd_data    (elem_cmd_data),
    .elem_refl_valid  (elem_refl_valid),
    .elem_refl_src    (elem_refl_src),
    .elem_refl_data   (elem_refl_data),
    .elem_snoop_valid (elem_snoop_valid),
    .elem_snoop_resp  (elem_snoop_resp),
    .elem_done_valid  (elem_done_valid),
    .elem_done_resp   (elem_done_resp),
    .s_axi_aresetn    (s_axi_aresetn),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .axi_clk_out      (axi_clk_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  real period_ns = 0.943;
  int cycle = 0;
  int cycle_limit = 20000;
  int errors = 0;
  bit finished = 1'b0;
  bit trace = 1'b0;

  function automatic void check_failed(string text);
    errors++;
    if (errors <= 30) begin
      $display("check failed at cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic int hop_count(int source, int dest);
    int distance;
    distance = (dest - source + STOPS) % STOPS;
    if (distance > 4) begin
      return STOPS - distance;
    end
    return distance;
  endfunction

  function automatic bit clockwise(int source, int dest);
    int distance;
    distance = (dest - source + STOPS) % STOPS;
    return distance < 4 || (distance == 4 && source % 2 == 0);
  endfunction

  // CLOCK
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("test=%s", test_name)) begin
    end
    trace = $test$plusargs("trace");
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // SCOREBOARD
  typedef struct packed {
    logic [1023:0] data;
    logic [7:0] tag;
    logic [2:0] source;
    logic [2:0] dest;
    logic [31:0] sent_cycle;     // last beat accepted
    logic [31:0] first_cycle;    // first beat accepted
    logic double_beat0;          // beat 0 must be flagged
    logic error_allowed;         // any beat may be flagged
    logic watched;
  } line_t;

  line_t expected_lines[STOPS*STOPS][$];
  int pair_sequence[STOPS*STOPS] = '{default: 0};
  int lines_sent = 0;
  int lines_delivered = 0;
  int lines_lost = 0;
  int tx_offered = 0;
  int tx_taken = 0;
  int beats_flagged = 0;
  int flagged_beat_index[$];
  int worst_line_latency = 0;
  int watched_latency = -1;

  // Transfers holding segments, estimated per cycle from the rx ports and the schedule.
  int occupancy[];
  int grants_estimated[];
  int held_cw[];
  int beats_delivered[];

  // TRANSMIT MODELS
  int pattern = PATTERN_NONE;
  int hot_stop = 0;
  int fixed_dest[STOPS] = '{default: 0};
  bit tx_auto[STOPS] = '{default: 1'b0};
  int tx_lines_left[STOPS] = '{default: 0};
  int tx_list[STOPS][$];
  bit tx_toggle[STOPS] = '{default: 1'b0};
  bit tx_busy[STOPS] = '{default: 1'b0};
  int tx_beat[STOPS] = '{default: 0};
  logic [1023:0] tx_line_data[STOPS] = '{default: '0};
  logic [2:0] tx_line_dest[STOPS] = '{default: '0};
  logic [7:0] tx_line_tag[STOPS] = '{default: '0};
  int next_line_error[STOPS] = '{default: 0};  // 1 corrected, 2 double on beat 0
  bit error_allowed_from[STOPS] = '{default: 1'b0};
  bit watch_next_line[STOPS] = '{default: 1'b0};
  line_t tx_line_entry[STOPS] = '{default: '0};
  int tx_first_cycle[STOPS] = '{default: 0};
  bit header_noise = 1'b0;                 // dest and tag vary on beats 1 to 7

  // RECEIVE MODELS
  int ready_mode[STOPS] = '{default: 0};
  int stall_left[STOPS] = '{default: 0};
  bit rx_busy[STOPS] = '{default: 1'b0};
  int rx_beat[STOPS] = '{default: 0};
  line_t rx_line[STOPS] = '{default: '0};
  bit rx_waiting[STOPS] = '{default: 1'b0};
  logic [128+8+3-1:0] rx_waiting_word[STOPS] = '{default: '0};
  bit rx_unmatched[STOPS] = '{default: 1'b0};
  bit rx_presented[STOPS] = '{default: 1'b0};
  int rx_line_start[STOPS] = '{default: 0};
  int rx_line_end[STOPS] = '{default: 0};
  int rx_previous_end[STOPS] = '{default: 0};
  int rx_allowance[STOPS] = '{default: 0};  // beats left to take in READY_COUNTED
  int drain_sources[STOPS][$];             // expected order of sources, where checked
  int drain_starts[STOPS][$];
  int last_grant[STOPS] = '{default: -1};  // by source, from the rx ports
  int grant_log[STOPS][$];
  int send_log[STOPS][$];                  // last beat of each line, by source
  int pair_delivered[STOPS*STOPS] = '{default: 0};
  int last_sent_cycle[STOPS] = '{default: 0};

  // COMMAND MODELS
  typedef struct packed {
    logic [63:0] data;
    logic [31:0] cycle;
  } command_t;

  bit cmd_auto[STOPS] = '{default: 1'b0};
  int cmd_left[STOPS] = '{default: 0};
  int cmd_gap_max = 0;
  int cmd_gap[STOPS] = '{default: 0};
  bit cmd_busy[STOPS] = '{default: 1'b0};
  logic [63:0] cmd_word[STOPS] = '{default: '0};
  int cmd_sequence[STOPS] = '{default: 0};
  command_t cmd_expected[STOPS][$];
  int cmd_sent = 0;
  int reflections = 0;
  int dones = 0;
  int worst_reflect_latency = 0;
  bit reflect_limit_checked = 1'b0;
  int first_id_after_reset = 0;
  int snoop_delay_max[STOPS] = '{default: 0};
  int answer_queue[STOPS][$];
  int answer_time[STOPS][$];
  int done_queue[STOPS][$];
  logic [15:0] answer_value[];
  logic [7:0] answer_given[];
  bit retired[];

  // Static arrays of this size with initial values take Verilator's C++ compiler many minutes.
  initial begin
    occupancy = new[MAX_CYCLES];
    grants_estimated = new[MAX_CYCLES];
    held_cw = new[MAX_CYCLES];
    beats_delivered = new[MAX_CYCLES];
    answer_value = new[MAX_CYCLES];
    answer_given = new[MAX_CYCLES];
    retired = new[MAX_CYCLES];
    foreach (answer_value[index]) begin
      answer_value[index] = '0;
      answer_given[index] = '0;
    end
  end
  int oldest_open = 0;
  int outstanding = 0;
  int worst_outstanding = 0;

  // RESET STATE
  int ring_reset_cycles = 16;              // power-on: rst_n low for this many cycles
  int reset_age = 0;                       // design clock edges seen with rst_n low
  bit design_ready = 1'b0;
  bit axi_kick = 1'b0;                     // rst_n release, so the AXI master drives while axi_clk is stopped
  int release_cycle = 0;
  int stray_answer_offset = -1;          // negedges after the release that carry stray answers
  int expected_corrected[STOPS] = '{default: 0};
  int expected_uncorrected[STOPS] = '{default: 0};

  // TRAFFIC HELPERS
  function automatic int pick_dest(int source);
    int dest;
    int distance;
    dest = (source + 1) % STOPS;
    case (pattern)
      PATTERN_NEAREST: begin
        tx_toggle[source] = !tx_toggle[source];
        dest = tx_toggle[source] ? (source + 1) % STOPS : (source + STOPS - 1) % STOPS;
      end
      PATTERN_WORKLOAD: begin
        dest = source % 2 == 0 ? (source + 2) % STOPS : (source + STOPS - 2) % STOPS;
      end
      PATTERN_MIXED: begin
        case ($urandom_range(3))
          0: distance = 2;
          1: distance = 3;
          2: distance = 5;
          default: distance = 6;
        endcase
        dest = (source + distance) % STOPS;
      end
      PATTERN_RANDOM: begin
        dest = (source + 1 + $urandom_range(6)) % STOPS;
      end
      PATTERN_HOTSPOT: begin
        if (source == hot_stop) begin
          dest = (source + 1 + $urandom_range(6)) % STOPS;
        end else begin
          dest = hot_stop;
        end
      end
      PATTERN_FIXED: begin
        dest = fixed_dest[source];
      end
      default: begin
      end
    endcase
    return dest;
  endfunction

  function automatic bit tx_wants(int source);
    if (tx_list[source].size() > 0) begin
      return 1'b1;
    end
    return tx_auto[source] && tx_lines_left[source] != 0 && pattern != PATTERN_NONE;
  endfunction

  function automatic void start_line(int source);
    int dest;
    int pair;
    if (tx_list[source].size() > 0) begin
      dest = tx_list[source].pop_front();
    end else begin
      dest = pick_dest(source);
      if (tx_lines_left[source] > 0) begin
        tx_lines_left[source]--;
      end
    end
    if (dest == source) begin
      $display("bench error: line to its own stop %0d", source);
      dest = (source + 1) % STOPS;
    end
    pair = source * STOPS + dest;
    for (int word = 0; word < 32; word++) begin
      tx_line_data[source][word*32 +: 32] = $urandom;
    end
    tx_line_dest[source] = 3'(dest);
    tx_line_tag[source] = {3'(source), 5'(pair_sequence[pair])};
    pair_sequence[pair]++;
    tx_busy[source] = 1'b1;
    tx_beat[source] = 0;
    tx_line_entry[source] = '0;
    tx_line_entry[source].data = tx_line_data[source];
    tx_line_entry[source].tag = tx_line_tag[source];
    tx_line_entry[source].source = 3'(source);
    tx_line_entry[source].dest = 3'(dest);
  endfunction

  function automatic bit rx_ready_policy(int stop);
    case (ready_mode[stop])
      READY_RANDOM: return $urandom_range(99) < 60;
      READY_BURSTS: begin
        if (stall_left[stop] > 0) begin
          stall_left[stop]--;
          return 1'b0;
        end
        if ($urandom_range(99) < 4) begin
          stall_left[stop] = 4 + $urandom_range(36);
          return 1'b0;
        end
        return $urandom_range(99) >= 20;
      end
      READY_HELD: return 1'b0;
      READY_COUNTED: return rx_allowance[stop] > 0;
      default: return 1'b1;
    endcase
  endfunction

  // TRANSMIT STEP
  function automatic void transmit_step(int source);
    int pair;
    if (!tx_busy[source] && tx_wants(source)) begin
      start_line(source);
    end
    elem_tx_valid[source] = tx_busy[source];
    elem_tx_data[source*128 +: 128] = tx_line_data[source][tx_beat[source]*128 +: 128];
    elem_tx_dest[source*3 +: 3] = tx_line_dest[source];
    elem_tx_tag[source*8 +: 8] = tx_line_tag[source];
    if (header_noise && tx_beat[source] != 0) begin
      elem_tx_dest[source*3 +: 3] = 3'($urandom);
      elem_tx_tag[source*8 +: 8] = 8'($urandom);
    end
    if (tx_busy[source] && design_ready) begin
      tx_offered++;
    end
    if (tx_busy[source] && elem_tx_ready[source] && rst_n) begin
      tx_taken++;
      if (tx_beat[source] == 0) begin
        tx_first_cycle[source] = cycle;
        tx_line_entry[source].double_beat0 = next_line_error[source] == 2;
        tx_line_entry[source].error_allowed = error_allowed_from[source];
        tx_line_entry[source].watched = watch_next_line[source];
        next_line_error[source] = 0;
        watch_next_line[source] = 1'b0;
      end
      tx_beat[source]++;
      if (tx_beat[source] == 8) begin
        pair = source * STOPS + int'(tx_line_dest[source]);
        tx_line_entry[source].sent_cycle = cycle;
        last_sent_cycle[source] = cycle;
        send_log[source].push_back(cycle);
        tx_line_entry[source].first_cycle = tx_first_cycle[source];
        expected_lines[pair].push_back(tx_line_entry[source]);
        if (trace) begin
          $display("trace %0d: stop %0d sent line tag %02h to stop %0d, beats in cycles %0d to %0d", cycle, source,
                   tx_line_tag[source], tx_line_dest[source], tx_first_cycle[source], cycle);
        end
        lines_sent++;
        tx_busy[source] = 1'b0;
        tx_beat[source] = 0;
      end
    end
  endfunction

  // RECEIVE STEP
  function automatic void note_transfer(int source, int dest, int first_seen);
    int hops;
    int grant;
    hops = hop_count(source, dest);
    grant = first_seen - RX_OFFSET - hops;
    if (grant < 0) begin
      return;
    end
    grants_estimated[grant]++;
    last_grant[source] = grant;
    grant_log[source].push_back(grant);
    for (int held = grant; held <= grant + 9 + hops && held < MAX_CYCLES; held++) begin
      occupancy[held]++;
      if (clockwise(source, dest)) begin
        held_cw[held]++;
      end
    end
  endfunction

  function automatic bit take_line(int dest, logic [7:0] tag);
    int source;
    int pair;
    int position;
    source = int'(tag[7:5]);
    pair = source * STOPS + dest;
    if (source == dest) begin
      check_failed($sformatf("stop %0d received a line tagged with its own stop (tag %02h)", dest, tag));
      return 1'b0;
    end
    position = -1;
    for (int index = 0; index < expected_lines[pair].size(); index++) begin
      if (position < 0 && expected_lines[pair][index].tag == tag) begin
        position = index;
      end
    end
    if (position < 0) begin
      check_failed($sformatf("stop %0d received line tag %02h from stop %0d that was never sent or was delivered before",
                             dest, tag, source));
      return 1'b0;
    end
    // older lines are reported once and dropped, so one loss does not fail every later line
    while (position > 0) begin
      check_failed($sformatf("line tag %02h from stop %0d to stop %0d (beats taken in cycles %0d to %0d) lost: line tag %02h arrived first",
                             expected_lines[pair][0].tag, source, dest, expected_lines[pair][0].first_cycle,
                             expected_lines[pair][0].sent_cycle, tag));
      void'(expected_lines[pair].pop_front());
      lines_lost++;
      position--;
    end
    rx_line[dest] = expected_lines[pair][position];
    expected_lines[pair].delete(position);
    return 1'b1;
  endfunction

  function automatic void receive_step(int dest);
    bit ready;
    logic [127:0] data;
    logic [7:0] tag;
    bit first;
    bit last;
    bit flagged;
    logic [127:0] expected;
    int latency;
    ready = rx_ready_policy(dest);
    elem_rx_ready[dest] = ready;
    if (!design_ready) begin
      return;
    end
    data = elem_rx_data[dest*128 +: 128];
    tag = elem_rx_tag[dest*8 +: 8];
    first = elem_rx_first[dest];
    last = elem_rx_last[dest];
    flagged = elem_rx_error[dest];
    if (rx_waiting[dest] && reset_age == 0) begin
      if (!elem_rx_valid[dest]) begin
        check_failed($sformatf("stop %0d dropped elem_rx_valid before the beat was taken", dest));
      end else if (rx_waiting_word[dest] != {data, tag, first, last, flagged}) begin
        check_failed($sformatf("stop %0d changed a waiting elem_rx beat", dest));
      end
    end
    rx_waiting[dest] = 1'b0;
    if (!elem_rx_valid[dest]) begin
      return;
    end
    if (!rx_busy[dest] && !rx_presented[dest]) begin
      rx_presented[dest] = 1'b1;
      if (cycle < MAX_CYCLES && first) begin
        note_transfer(int'(tag[7:5]), dest, cycle);
      end
    end
    if (!ready) begin
      rx_waiting[dest] = 1'b1;
      rx_waiting_word[dest] = {data, tag, first, last, flagged};
      return;
    end

    // beat taken
    rx_presented[dest] = 1'b0;
    if (rx_allowance[dest] > 0) begin
      rx_allowance[dest]--;
    end
    if (cycle < MAX_CYCLES) begin
      beats_delivered[cycle]++;
    end
    if (!rx_busy[dest]) begin
      if (!first) begin
        check_failed($sformatf("stop %0d: line starts without elem_rx_first (tag %02h)", dest, tag));
        return;
      end
      if (trace) begin
        $display("trace %0d: stop %0d takes beat 0 of line tag %02h", cycle, dest, tag);
      end
      rx_previous_end[dest] = rx_line_end[dest];
      rx_line_start[dest] = cycle;
      drain_starts[dest].push_back(cycle);
      if (drain_sources[dest].size() > 0) begin
        if (int'(tag[7:5]) != drain_sources[dest][0]) begin
          check_failed($sformatf("stop %0d drains a line from stop %0d before the earlier arrival from stop %0d", dest,
                                 tag[7:5], drain_sources[dest][0]));
        end
        void'(drain_sources[dest].pop_front());
      end
      rx_unmatched[dest] = !take_line(dest, tag);
      if (rx_unmatched[dest]) begin
        rx_line[dest] = '0;
        rx_line[dest].tag = tag;
      end
      rx_busy[dest] = 1'b1;
      rx_beat[dest] = 0;
    end else if (first) begin
      check_failed($sformatf("stop %0d: elem_rx_first on beat %0d of line tag %02h", dest, rx_beat[dest],
                             rx_line[dest].tag));
    end
    if (last != (rx_beat[dest] == 7)) begin
      check_failed($sformatf("stop %0d: elem_rx_last=%0d on beat %0d", dest, last, rx_beat[dest]));
    end
    if (tag != rx_line[dest].tag) begin
      check_failed($sformatf("stop %0d: tag %02h on beat %0d of line tag %02h", dest, tag, rx_beat[dest],
                             rx_line[dest].tag));
    end
    expected = rx_line[dest].data[rx_beat[dest]*128 +: 128];
    if (rx_unmatched[dest]) begin
    end else if (flagged) begin
      beats_flagged++;
      flagged_beat_index.push_back(rx_beat[dest]);
      if (!rx_line[dest].error_allowed && !(rx_line[dest].double_beat0 && rx_beat[dest] == 0)) begin
        check_failed($sformatf("stop %0d: unexpected elem_rx_error on beat %0d of line tag %02h", dest,
                               rx_beat[dest], tag));
      end
    end else begin
      if (rx_line[dest].double_beat0 && rx_beat[dest] == 0) begin
        check_failed($sformatf("stop %0d: double error on beat 0 of line tag %02h not flagged", dest, tag));
      end
      if (data != expected) begin
        check_failed($sformatf("stop %0d: data of beat %0d of line tag %02h from stop %0d: got %032h expected %032h",
                               dest, rx_beat[dest], tag, rx_line[dest].source, data, expected));
      end
    end
    rx_beat[dest]++;
    if (rx_beat[dest] == 8) begin
      rx_line_end[dest] = cycle;
      rx_busy[dest] = 1'b0;
      lines_delivered++;
      pair_delivered[int'(rx_line[dest].source) * STOPS + dest]++;
      latency = cycle - int'(rx_line[dest].sent_cycle);
      if (latency > worst_line_latency) begin
        worst_line_latency = latency;
      end
      if (rx_line[dest].watched) begin
        watched_latency = latency;
      end
    end
  endfunction

  // COMMAND STEPS
  function automatic void command_step(int source);
    if (!cmd_busy[source] && cmd_gap[source] > 0) begin
      cmd_gap[source]--;
    end else if (!cmd_busy[source] && cmd_auto[source] && cmd_left[source] != 0) begin
      cmd_busy[source] = 1'b1;
      cmd_word[source] = {3'(source), 13'(cmd_sequence[source]), 16'($urandom), 32'($urandom)};
      cmd_sequence[source]++;
      if (cmd_left[source] > 0) begin
        cmd_left[source]--;
      end
    end
    elem_cmd_valid[source] = cmd_busy[source];
    elem_cmd_data[source*64 +: 64] = cmd_word[source];
    if (cmd_busy[source] && elem_cmd_ready[source] && rst_n) begin
      cmd_expected[source].push_back({cmd_word[source], 32'(cycle)});
      cmd_sent++;
      cmd_busy[source] = 1'b0;
      cmd_gap[source] = cmd_gap_max > 0 ? $urandom_range(cmd_gap_max) : 0;
    end
  endfunction

  // Answers are often all zero or zero but one, because eight random answers almost always OR to 3.
  function automatic logic [15:0] snoop_answers();
    logic [15:0] value;
    value = '0;
    case ($urandom_range(3))
      0: begin
      end
      1: value[$urandom_range(7)*2 +: 2] = 2'($urandom_range(1, 3));
      2: value = 16'($urandom) & 16'($urandom) & 16'($urandom);
      default: value = 16'($urandom);
    endcase
    return value;
  endfunction

  function automatic void reflection_monitor();
    int source;
    logic [63:0] data;
    command_t head;
    int latency;
    int id;
    if (elem_refl_valid == '0) begin
      return;
    end
    if (elem_refl_valid != '1) begin
      check_failed($sformatf("reflection at some stops only (%08b)", elem_refl_valid));
    end
    source = int'(elem_refl_src[2:0]);
    data = elem_refl_data[63:0];
    for (int stop = 1; stop < STOPS; stop++) begin
      if (elem_refl_src[stop*3 +: 3] != elem_refl_src[2:0] || elem_refl_data[stop*64 +: 64] != data) begin
        check_failed($sformatf("stop %0d sees another reflection than stop 0", stop));
      end
    end
    if (cmd_expected[source].size() == 0) begin
      check_failed($sformatf("reflection of a command %016h that stop %0d has not sent", data, source));
      return;
    end
    head = cmd_expected[source].pop_front();
    if (head.data != data) begin
      check_failed($sformatf("reflection from stop %0d out of order: got %016h expected %016h", source, data,
                             head.data));
    end
    latency = cycle - int'(head.cycle);
    if (latency > worst_reflect_latency) begin
      worst_reflect_latency = latency;
    end
    if (reflect_limit_checked && (latency > REFLECT_LIMIT || latency != REFLECT_UNLOADED)) begin
      check_failed($sformatf("unloaded command from stop %0d reflected %0d cycles after its handshake, not %0d", source,
                             latency, REFLECT_UNLOADED));
    end
    id = reflections;
    reflections++;
    if (id - SNOOP_TABLE >= first_id_after_reset && answer_given[id - SNOOP_TABLE] != '1) begin
      check_failed($sformatf("reflection %0d presented while reflection %0d still waits for answers (%08b)", id,
                             id - SNOOP_TABLE, answer_given[id - SNOOP_TABLE]));
    end
    answer_value[id] = snoop_answers();
    answer_given[id] = '0;
    retired[id] = 1'b0;
    for (int stop = 0; stop < STOPS; stop++) begin
      answer_queue[stop].push_back(id);
      answer_time[stop].push_back(cycle + (snoop_delay_max[stop] > 0 ? $urandom_range(snoop_delay_max[stop]) : 0));
    end
    done_queue[source].push_back(id);
    outstanding++;
    if (outstanding > worst_outstanding) begin
      worst_outstanding = outstanding;
    end
  endfunction

  function automatic void done_monitor();
    int id;
    logic [1:0] combined;
    int retired_now[$];
    for (int stop = 0; stop < STOPS; stop++) begin
      if (elem_done_valid[stop]) begin
        if (done_queue[stop].size() == 0) begin
          check_failed($sformatf("elem_done at stop %0d with no command outstanding", stop));
          continue;
        end
        id = done_queue[stop].pop_front();
        if (answer_given[id] != '1) begin
          check_failed($sformatf("elem_done at stop %0d before all eight answers (%08b)", stop, answer_given[id]));
        end
        combined = '0;
        for (int answer = 0; answer < STOPS; answer++) begin
          combined = combined | answer_value[id][answer*2 +: 2];
        end
        if (elem_done_resp[stop*2 +: 2] != combined) begin
          check_failed($sformatf("elem_done_resp at stop %0d is %0d, OR of the answers is %0d", stop,
                                 elem_done_resp[stop*2 +: 2], combined));
        end
        retired[id] = 1'b1;
        retired_now.push_back(id);
        dones++;
        outstanding--;
      end
    end

    // retire in reflection order
    while (oldest_open < reflections && retired[oldest_open]) begin
      oldest_open++;
    end
    foreach (retired_now[index]) begin
      if (retired_now[index] > oldest_open) begin
        check_failed($sformatf("reflection %0d retired ahead of the older reflection %0d", retired_now[index],
                               oldest_open));
      end
    end
  endfunction

  function automatic void snoop_step(int stop);
    int id;
    elem_snoop_valid[stop] = 1'b0;
    if (answer_queue[stop].size() > 0 && answer_time[stop][0] <= cycle) begin
      id = answer_queue[stop].pop_front();
      void'(answer_time[stop].pop_front());
      elem_snoop_valid[stop] = 1'b1;
      elem_snoop_resp[stop*2 +: 2] = answer_value[id][stop*2 +: 2];
      answer_given[id][stop] = 1'b1;
    end
  endfunction

  // RING RESET
  function automatic void flush_after_reset();
    for (int pair = 0; pair < STOPS * STOPS; pair++) begin
      expected_lines[pair].delete();
    end
    for (int stop = 0; stop < STOPS; stop++) begin
      rx_busy[stop] = 1'b0;
      rx_waiting[stop] = 1'b0;
      rx_presented[stop] = 1'b0;
      tx_beat[stop] = 0;
      cmd_expected[stop].delete();
      answer_queue[stop].delete();
      answer_time[stop].delete();
      done_queue[stop].delete();
      drain_sources[stop].delete();
      drain_starts[stop].delete();
      expected_corrected[stop] = 0;
      expected_uncorrected[stop] = 0;
    end
    for (int id = oldest_open; id < reflections; id++) begin
      retired[id] = 1'b1;
    end
    oldest_open = reflections;
    first_id_after_reset = reflections;
    outstanding = 0;
  endfunction

  function automatic void reset_quiet_check();
    if (elem_tx_ready != '0 || elem_rx_valid != '0 || elem_cmd_ready != '0 || elem_refl_valid != '0 ||
        elem_done_valid != '0) begin
      check_failed($sformatf("element port active %0d cycles into a ring reset (tx_ready %02h rx_valid %02h cmd_ready %02h refl %02h done %02h)",
                             reset_age, elem_tx_ready, elem_rx_valid, elem_cmd_ready, elem_refl_valid,
                             elem_done_valid));
    end
  endfunction

  // ELEMENT MODELS
  // Every element input changes on the falling edge of clk, and every output is read there, so the
  // design samples at its rising edge what the models decided half a cycle before.
  always @(negedge clk) begin
    cycle++;
    axi_kick = 1'b0;
    if (!rst_n) begin
      reset_age++;
    end else begin
      reset_age = 0;
    end
    if (reset_age > RESET_SETTLE) begin
      design_ready = 1'b1;
      reset_quiet_check();
    end

    // ring reset input
    if (ring_reset_cycles > 0) begin
      ring_reset_cycles--;
      rst_n = 1'b0;
    end else if (!rst_n) begin
      rst_n = 1'b1;
      release_cycle = cycle;
      flush_after_reset();
      axi_kick = 1'b1;
    end

    if (design_ready) begin
      reflection_monitor();
      done_monitor();
    end
    for (int stop = 0; stop < STOPS; stop++) begin
      receive_step(stop);
      transmit_step(stop);
      command_step(stop);
      snoop_step(stop);
    end

    // answers to a reflection from before the reset, which the block must ignore
    if (stray_answer_offset >= 0 && rst_n && cycle == release_cycle + stray_answer_offset) begin
      elem_snoop_valid = '1;
      elem_snoop_resp = 16'($urandom);
      stray_answer_offset = -1;
    end

    if (cycle >= cycle_limit && !finished) begin
      check_failed($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // AXI CLOCK MONITOR
  realtime last_axi_rise = 0.0;
  int axi_rises = 0;
  int axi_edges = 0;                       // every rising edge, power-on included

  always @(negedge axi_clk_out) begin
    if (design_ready && axi_rises > 0 && reset_age == 0) begin
      if ($realtime - last_axi_rise < period_ns / 2.0 - 0.002 || $realtime - last_axi_rise > period_ns / 2.0 + 0.002) begin
        check_failed($sformatf("axi_clk_out high for %0.3f ns, not half a clk period", $realtime - last_axi_rise));
      end
    end
  end

  always @(posedge axi_clk_out) begin
    if (design_ready) begin
      if (reset_age > RESET_SETTLE) begin
        check_failed($sformatf("axi_clk_out rises %0d cycles into a ring reset", reset_age));
      end
      if (axi_rises > 0 && $realtime - last_axi_rise < 2.0 * period_ns - 0.002) begin
        check_failed($sformatf("axi_clk_out period %0.3f ns, shorter than two clk periods", $realtime - last_axi_rise));
      end
      axi_rises++;
    end
    axi_edges++;
    last_axi_rise = $realtime;
  end

  // AXI MASTER
  // Channels are driven on the falling edge of axi_clk_out and sampled one clk period later, just
  // before the next rising edge, so a ready that follows valid within the cycle is also seen.
  // The release of a two-cycle ring reset can fall between a sample and the last rising edge
  // before axi_clk stops, so results are taken whenever an edge has passed since the sample, and
  // the drive at the release is sampled at once.
  logic [11:0] aw_queue[$];
  logic [35:0] w_queue[$];
  logic [11:0] ar_queue[$];
  logic [1:0] b_queue[$];
  logic [33:0] r_queue[$];
  int aw_delay = 0;
  int w_delay = 0;
  int aw_accepted = 0;
  int w_accepted = 0;
  int b_received = 0;
  int last_write_cycle = 0;
  int bready_percent = 100;
  int rready_percent = 100;
  int axi_reset_hold = 8;
  int axi_reset_age = 0;
  int axi_cycles = 0;

  initial begin : axi_master
    bit aw_fire;
    bit w_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    bit b_waiting;
    bit r_waiting;
    logic [1:0] b_word;
    logic [33:0] r_word;
    bit clock_edge;
    int sampled_edges;
    aw_fire = 1'b0;
    w_fire = 1'b0;
    ar_fire = 1'b0;
    b_fire = 1'b0;
    r_fire = 1'b0;
    b_waiting = 1'b0;
    r_waiting = 1'b0;
    b_word = '0;
    r_word = '0;
    sampled_edges = 0;
    forever begin
      @(negedge axi_clk_out or posedge axi_kick);
      clock_edge = axi_edges != sampled_edges;

      // results of the rising edge just passed
      if (clock_edge) begin
        axi_cycles++;
        if (aw_fire) begin
          void'(aw_queue.pop_front());
          aw_accepted++;
        end
        if (w_fire) begin
          void'(w_queue.pop_front());
          w_accepted++;
        end
        if (ar_fire) begin
          void'(ar_queue.pop_front());
        end
        if (b_fire) begin
          b_queue.push_back(b_word);
          b_received++;
        end
        if (r_fire) begin
          r_queue.push_back(r_word);
        end
        if (!s_axi_aresetn) begin
          axi_reset_age++;
        end else begin
          axi_reset_age = 0;
        end
        if (axi_reset_hold > 0 && rst_n) begin
          axi_reset_hold--;
        end
      end

      // drive
      s_axi_aresetn = axi_reset_hold == 0;
      if (aw_delay > 0 && clock_edge) begin
        aw_delay--;
      end
      if (w_delay > 0 && clock_edge) begin
        w_delay--;
      end
      s_axi_awvalid = s_axi_aresetn && aw_queue.size() > 0 && aw_delay == 0;
      s_axi_awaddr = aw_queue.size() > 0 ? aw_queue[0] : '0;
      s_axi_wvalid = s_axi_aresetn && w_queue.size() > 0 && w_delay == 0;
      s_axi_wdata = w_queue.size() > 0 ? w_queue[0][31:0] : '0;
      s_axi_wstrb = w_queue.size() > 0 ? w_queue[0][35:32] : '0;
      s_axi_arvalid = s_axi_aresetn && ar_queue.size() > 0;
      s_axi_araddr = ar_queue.size() > 0 ? ar_queue[0] : '0;
      s_axi_bready = s_axi_aresetn && $urandom_range(99) < bready_percent;
      s_axi_rready = s_axi_aresetn && $urandom_range(99) < rready_percent;

      // sample just before the next rising edge
      if (!axi_kick) begin
        @(negedge clk);
      end
      sampled_edges = axi_edges;
      if (design_ready && axi_reset_age >= AXI_RESET_SETTLE) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
          check_failed($sformatf("AXI port active %0d axi_clk cycles into an AXI reset", axi_reset_age));
        end
      end
      if (design_ready && s_axi_aresetn && axi_reset_age == 0) begin
        if (b_waiting && (!s_axi_bvalid || s_axi_bresp != b_word)) begin
          check_failed("s_axi_bvalid or bresp changed before bready");
        end
        if (r_waiting && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_word)) begin
          check_failed("s_axi_rvalid or rdata changed before rready");
        end
      end
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      ar_fire = s_axi_arvalid && s_axi_arready;
      b_fire = s_axi_bvalid && s_axi_bready && s_axi_aresetn;
      r_fire = s_axi_rvalid && s_axi_rready && s_axi_aresetn;
      b_waiting = s_axi_bvalid && !s_axi_bready && s_axi_aresetn;
      r_waiting = s_axi_rvalid && !s_axi_rready && s_axi_aresetn;
      b_word = s_axi_bresp;
      r_word = {s_axi_rresp, s_axi_rdata};
      if (aw_fire || w_fire) begin
        last_write_cycle = cycle + 1;
      end
      if (trace && (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)) begin
        $display("trace %0d: AXI valid aw %0d w %0d ar %0d, ready aw %0d w %0d ar %0d, rst_n released in cycle %0d",
                 cycle, s_axi_awvalid, s_axi_wvalid, s_axi_arvalid, s_axi_awready, s_axi_wready, s_axi_arready,
                 release_cycle);
      end
      if (b_fire && (b_received >= aw_accepted || b_received >= w_accepted)) begin
        check_failed("write response before both address and data were accepted");
      end
    end
  end

  // SEQUENCE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input int order = 0, input int delay = 0);
    int start;
    logic [1:0] response;
    int writes_before;
    writes_before = w_accepted;
    if (order == 1) begin
      w_delay = delay;
    end else if (order == 2) begin
      aw_delay = delay;
    end
    aw_queue.push_back(address);
    w_queue.push_back({strobe, data});
    start = cycle;
    while (b_queue.size() == 0) begin
      @(negedge clk);
      if (cycle - start > 400) begin
        check_failed($sformatf("AXI write to %03h got no response", address));
        finish_run();
      end
    end
    if (order != 0 && w_accepted == writes_before) begin
      check_failed($sformatf("write response to %03h before its data", address));
    end
    response = b_queue.pop_front();
    if (response != 2'b00) begin
      check_failed($sformatf("AXI write to %03h answered %0d, not OKAY", address, response));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int start;
    logic [33:0] word;
    ar_queue.push_back(address);
    start = cycle;
    while (r_queue.size() == 0) begin
      @(negedge clk);
      if (cycle - start > 400) begin
        check_failed($sformatf("AXI read of %03h got no response", address));
        finish_run();
      end
    end
    word = r_queue.pop_front();
    data = word[31:0];
    if (word[33:32] != 2'b00) begin
      check_failed($sformatf("AXI read of %03h answered %0d, not OKAY", address, word[33:32]));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected) begin
      check_failed($sformatf("%s: read %08h from %03h, expected %08h", what, data, address, expected));
    end
  endtask

  function automatic bit data_idle();
    for (int stop = 0; stop < STOPS; stop++) begin
      if (tx_busy[stop] || tx_wants(stop) || rx_busy[stop]) begin
        return 1'b0;
      end
    end
    for (int pair = 0; pair < STOPS * STOPS; pair++) begin
      if (expected_lines[pair].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit commands_idle();
    for (int stop = 0; stop < STOPS; stop++) begin
      if (cmd_busy[stop] || (cmd_auto[stop] && cmd_left[stop] != 0) || cmd_expected[stop].size() > 0 ||
          answer_queue[stop].size() > 0 || done_queue[stop].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic stop_traffic();
    for (int stop = 0; stop < STOPS; stop++) begin
      tx_auto[stop] = 1'b0;
      cmd_auto[stop] = 1'b0;
    end
  endtask

  task automatic drain(input int limit);
    int start;
    start = cycle;
    stop_traffic();
    for (int stop = 0; stop < STOPS; stop++) begin
      ready_mode[stop] = READY_ALWAYS;
      stall_left[stop] = 0;
    end
    while (!(data_idle() && commands_idle())) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        for (int pair = 0; pair < STOPS * STOPS; pair++) begin
          if (expected_lines[pair].size() > 0) begin
            check_failed($sformatf("%0d lines from stop %0d to stop %0d never delivered",
                                   expected_lines[pair].size(), pair / STOPS, pair % STOPS));
          end
        end
        for (int stop = 0; stop < STOPS; stop++) begin
          if (cmd_expected[stop].size() > 0) begin
            check_failed($sformatf("%0d commands from stop %0d never reflected", cmd_expected[stop].size(), stop));
          end
          if (done_queue[stop].size() > 0) begin
            check_failed($sformatf("%0d commands from stop %0d never done", done_queue[stop].size(), stop));
          end
        end
        check_failed($sformatf("traffic did not drain within %0d cycles", limit));
        finish_run();
      end
    end
    wait_cycles(4);
  endtask

  task automatic send_lines(input int source, input int dest, input int count);
    repeat (count) tx_list[source].push_back(dest);
  endtask

  task automatic power_on();
    // The element models release rst_n after ring_reset_cycles, and the AXI master releases
    // s_axi_aresetn axi_reset_hold axi_clk cycles after that.
    while (!(rst_n && s_axi_aresetn)) begin
      @(negedge clk);
    end
    wait_cycles(24);
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("run %s: %0d cycles, %0d lines sent, %0d delivered, %0d lost, %0d commands, %0d reflections, %0d done, %0d flagged beats",
             test_name, cycle, lines_sent, lines_delivered, lines_lost, cmd_sent, reflections, dones, beats_flagged);
    $display("elem_tx beats taken in %0d of %0d offered cycles, longest line %0d cycles from last beat in to last beat out",
             tx_taken, tx_offered, worst_line_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d checks failed", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WINDOWED FIGURES
  int window_start = 0;
  int window_end = 0;
  logic [31:0] counted_cycles = '0;        // design counters of the last window
  logic [31:0] counted_occupancy = '0;
  logic [31:0] counted_grants = '0;

  task automatic counters_start();
    axi_write(ADDR_COUNTER_CTRL, 32'h3);
    window_start = last_write_cycle;
  endtask

  task automatic counters_stop();
    axi_write(ADDR_COUNTER_CTRL, 32'h0);
    window_end = last_write_cycle - 1;
  endtask

  task automatic compare_counters(output real bench_average, output int bench_peak, output real bytes_per_cycle);
    logic [31:0] design_cycles;
    logic [31:0] design_occupancy;
    logic [31:0] design_grants;
    longint occupancy_sum;
    int grant_sum;
    int beat_sum;
    int length;
    real design_average;
    axi_read(ADDR_CYCLE_COUNT, design_cycles);
    axi_read(ADDR_OCCUPANCY_SUM, design_occupancy);
    axi_read(ADDR_GRANT_COUNT, design_grants);
    length = window_end - window_start + 1;
    occupancy_sum = 0;
    grant_sum = 0;
    beat_sum = 0;
    bench_peak = 0;
    for (int index = window_start; index <= window_end; index++) begin
      occupancy_sum += occupancy[index];
      grant_sum += grants_estimated[index];
      beat_sum += beats_delivered[index];
      if (occupancy[index] > bench_peak) begin
        bench_peak = occupancy[index];
      end
    end
    bench_average = real'(occupancy_sum) / real'(length);
    bytes_per_cycle = 16.0 * real'(beat_sum) / real'(length);
    design_average = design_cycles == 0 ? 0.0 : real'(design_occupancy) / real'(design_cycles);
    counted_cycles = design_cycles;
    counted_occupancy = design_occupancy;
    counted_grants = design_grants;
    $display("window cycles %0d to %0d: bench %0d cycles, %0d grants, occupancy sum %0d, average %0.3f, peak %0d",
             window_start, window_end, length, grant_sum, occupancy_sum, bench_average, bench_peak);
    $display("design counters: CYCLE_COUNT %0d, GRANT_COUNT %0d, OCCUPANCY_SUM %0d, average %0.3f",
             design_cycles, design_grants, design_occupancy, design_average);
    if (design_cycles < length - 4 || design_cycles > length + 4) begin
      check_failed($sformatf("CYCLE_COUNT %0d against a window of %0d cycles", design_cycles, length));
    end
    if (bench_average < design_average * (1.0 - SHARE_TOLERANCE) ||
        bench_average > design_average * (1.0 + SHARE_TOLERANCE)) begin
      check_failed($sformatf("transfers holding segments: bench %0.3f, design counters %0.3f, beyond %0.0f%%",
                             bench_average, design_average, 100.0 * SHARE_TOLERANCE));
    end
    if (real'(grant_sum) < real'(design_grants) * (1.0 - SHARE_TOLERANCE) - 2.0 ||
        real'(grant_sum) > real'(design_grants) * (1.0 + SHARE_TOLERANCE) + 2.0) begin
      check_failed($sformatf("grants: bench %0d, GRANT_COUNT %0d", grant_sum, design_grants));
    end
  endtask

  task automatic all_traffic(input int new_pattern, input int ready, input bit commands);
    pattern = new_pattern;
    for (int stop = 0; stop < STOPS; stop++) begin
      tx_auto[stop] = 1'b1;
      tx_lines_left[stop] = -1;
      ready_mode[stop] = ready;
      cmd_auto[stop] = commands;
      cmd_left[stop] = -1;
    end
  endtask

  task automatic check_ecc_counts(input string what);
    logic [31:0] data;
    for (int stop = 0; stop < STOPS; stop++) begin
      axi_read(ADDR_ECC_COUNT + 12'(4 * stop), data);
      if (data[15:0] != 16'(expected_corrected[stop]) || data[31:16] != 16'(expected_uncorrected[stop])) begin
        check_failed($sformatf("%s: ECC_COUNT_%0d reads %0d corrected, %0d uncorrected; expected %0d, %0d", what,
                               stop, data[15:0], data[31:16], expected_corrected[stop], expected_uncorrected[stop]));
      end
    end
  endtask

  function automatic logic [31:0] inject_word(int stop, int bit_a, int bit_b, bit double_error);
    return {12'h0, double_error, 8'(bit_b), 8'(bit_a), 3'(stop)};
  endfunction

  // INJECT[31] follows the tiles a few cycles late, so it is polled.
  task automatic expect_inject_armed(input logic [31:0] setup, input string what);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      axi_read(ADDR_INJECT, data);
      polls++;
    end while (!data[31] && polls < 8);
    if (data != (setup | 32'h8000_0000)) begin
      check_failed($sformatf("%s: INJECT reads %08h, expected %08h", what, data, setup | 32'h8000_0000));
    end
  endtask

  task automatic wait_inject_idle();
    logic [31:0] data;
    int polls;
    polls = 0;
    wait_cycles(30);
    do begin
      axi_read(ADDR_INJECT, data);
      polls++;
    end while (data[31] && polls < 50);
    if (data[31]) begin
      check_failed("INJECT stays pending");
    end
  endtask

  task automatic wait_delivered(input int count, input int limit);
    int start;
    start = cycle;
    while (lines_delivered < count) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        check_failed($sformatf("%0d of %0d lines delivered after %0d cycles", lines_delivered, count, limit));
        finish_run();
      end
    end
  endtask

  // Lines from the given sources reach a held element one after the other, so each has arrived
  // before the next is sent. They must drain in that order. After the first arrival the stop sets
  // aside free buffers until LINE_BUFFERS - 1 are receiving, so that many drain back to back. The
  // spacing of their drains is returned.
  task automatic held_lines(input int dest, input int sources[$], input string what, output int spacing);
    int target;
    int fitting;
    ready_mode[dest] = READY_HELD;
    drain_sources[dest].delete();
    drain_starts[dest].delete();
    target = lines_delivered + sources.size();
    foreach (sources[index]) begin
      send_lines(sources[index], dest, 1);
      drain_sources[dest].push_back(sources[index]);
      while (tx_list[sources[index]].size() > 0 || tx_busy[sources[index]]) begin
        @(negedge clk);
      end
      wait_cycles(24 + hop_count(sources[index], dest));
    end
    ready_mode[dest] = READY_ALWAYS;
    wait_delivered(target, 300);
    if (drain_sources[dest].size() != 0) begin
      check_failed($sformatf("%s: stop %0d drained %0d lines of the expected order", what, dest,
                             sources.size() - drain_sources[dest].size()));
      drain_sources[dest].delete();
    end
    fitting = rib_pkg::LINE_BUFFERS - 1;
    spacing = 0;
    for (int line = 1; line < drain_starts[dest].size(); line++) begin
      spacing = spacing * 64 + drain_starts[dest][line] - drain_starts[dest][line - 1];
      if (line < fitting && drain_starts[dest][line] != drain_starts[dest][line - 1] + 8) begin
        check_failed($sformatf("%s: line %0d held at stop %0d drained %0d cycles after the one before, not 8",
                               what, line, dest, drain_starts[dest][line] - drain_starts[dest][line - 1]));
      end
    end
    wait_cycles(10);
  endtask

  // Three lines reach a held element, which then takes the first two only. Two more lines
  // arrive while the third waits, into buffers freed by the first two, and all five must drain
  // in arrival order.
  task automatic partial_drain(input int dest, input int sources[5]);
    int target;
    ready_mode[dest] = READY_COUNTED;
    rx_allowance[dest] = 0;
    drain_sources[dest].delete();
    target = lines_delivered;
    for (int line = 0; line < 5; line++) begin
      if (line == 3) begin
        rx_allowance[dest] = 16;
        wait_delivered(target + 2, 300);
        wait_cycles(4);
      end
      send_lines(sources[line], dest, 1);
      drain_sources[dest].push_back(sources[line]);
      while (tx_list[sources[line]].size() > 0 || tx_busy[sources[line]]) begin
        @(negedge clk);
      end
      wait_cycles(24 + hop_count(sources[line], dest));
    end
    ready_mode[dest] = READY_ALWAYS;
    wait_delivered(target + 5, 300);
    if (drain_sources[dest].size() != 0) begin
      check_failed($sformatf("partial drain: stop %0d drained %0d of 5 lines in arrival order", dest,
                             5 - drain_sources[dest].size()));
      drain_sources[dest].delete();
    end
    wait_cycles(10);
  endtask

  // The same lines after power-on and after a ring reset must drain with the same spacing.
  int held_spacing[STOPS] = '{default: -1};

  task automatic held_lines_everywhere(input string what);
    int spacing;
    for (int dest = 0; dest < STOPS; dest++) begin
      held_lines(dest, '{(dest + 1) % STOPS, (dest + 7) % STOPS, (dest + 2) % STOPS, (dest + 6) % STOPS}, what,
                 spacing);
      if (held_spacing[dest] < 0) begin
        held_spacing[dest] = spacing;
      end else if (spacing != held_spacing[dest]) begin
        check_failed($sformatf("%s: four lines held at stop %0d drain with spacing %0d/%0d/%0d, after power-on %0d/%0d/%0d",
                               what, dest, spacing / 4096, spacing / 64 % 64, spacing % 64, held_spacing[dest] / 4096,
                               held_spacing[dest] / 64 % 64, held_spacing[dest] % 64));
      end
    end
  endtask

  // Each stop alone streams lines to its neighbour. The time its element takes to write them is
  // compared with the same figure taken after power-on, with the same lines before it.
  int stream_cycles[STOPS] = '{default: 0};

  task automatic full_rate_check(input string what);
    int first;
    int lines = 6;
    int length;
    for (int source = 0; source < STOPS; source++) begin
      send_lines(source, (source + 1) % STOPS, lines);
      while (!tx_busy[source]) begin
        @(negedge clk);
      end
      first = cycle;
      while (tx_list[source].size() > 0 || tx_busy[source]) begin
        @(negedge clk);
      end
      length = last_sent_cycle[source] - first + 1;
      $display("%s: stop %0d wrote %0d lines in %0d cycles", what, source, lines, length);
      if (stream_cycles[source] == 0) begin
        stream_cycles[source] = length;
      end else if (length > stream_cycles[source] + FULL_RATE_SLACK) begin
        check_failed($sformatf("%s: stop %0d took %0d cycles to write %0d lines, %0d after power-on", what, source,
                               length, lines, stream_cycles[source]));
      end
      drain(500);
    end
  endtask

  // A stop that only sends writes back-to-back lines at full rate. After one line has arrived
  // and drained, and the arrival window has passed, it must do so again.
  task automatic stream_lines(input int source, output int length);
    int first;
    for (int line = 0; line < 8; line++) begin
      send_lines(source, line % 2 == 0 ? (source + 1) % STOPS : (source + STOPS - 1) % STOPS, 1);
    end
    while (!tx_busy[source]) begin
      @(negedge clk);
    end
    first = cycle;
    while (tx_list[source].size() > 0 || tx_busy[source]) begin
      @(negedge clk);
    end
    length = last_sent_cycle[source] - first + 1;
  endtask

  task automatic idle_send_rate(input int source, input int sender, input int idle);
    int fresh;
    int later;
    int expected;
    drain(1000);
    ring_reset(20);
    stream_lines(source, fresh);
    drain(500);
    expected = lines_delivered + 1;
    send_lines(sender, source, 1);
    wait_delivered(expected, 300);
    wait_cycles(idle);
    stream_lines(source, later);
    $display("back_to_back: stop %0d wrote 8 lines in %0d cycles after a ring reset, in %0d cycles %0d cycles after one arrival",
             source, fresh, later, idle);
    if (fresh > 8 * 8 + FULL_RATE_SLACK || later > fresh + FULL_RATE_SLACK) begin
      check_failed($sformatf("stop %0d wrote 8 lines in %0d cycles after an arrival and %0d idle cycles, %0d before it",
                             source, later, idle, fresh));
    end
    drain(500);
  endtask

  // A held stop sends two lines while two arrive, so its own send buffer comes free within the
  // arrival window and is set aside as the third receive buffer. A line from four hops away,
  // sent while the element is still held, then drains right behind the first two.
  task automatic held_after_sending(input int dest);
    int target;
    int next_stop;
    int previous_stop;
    next_stop = (dest + 1) % STOPS;
    previous_stop = (dest + STOPS - 1) % STOPS;
    drain(1000);
    ring_reset(20);
    ready_mode[dest] = READY_HELD;
    drain_sources[dest].delete();
    drain_starts[dest].delete();
    target = lines_delivered + 5;
    send_lines(dest, next_stop, 1);
    send_lines(dest, previous_stop, 1);
    send_lines(next_stop, dest, 1);
    send_lines(previous_stop, dest, 1);
    wait_cycles(60);
    send_lines((dest + 4) % STOPS, dest, 1);
    wait_cycles(60);
    ready_mode[dest] = READY_ALWAYS;
    wait_delivered(target, 300);
    if (drain_starts[dest].size() != 3) begin
      check_failed($sformatf("held after sending: stop %0d drained %0d lines, not 3", dest, drain_starts[dest].size()));
    end else if (drain_starts[dest][2] != drain_starts[dest][0] + 16) begin
      check_failed($sformatf("held after sending: third line at stop %0d drained %0d cycles after the first, not 16",
                             dest, drain_starts[dest][2] - drain_starts[dest][0]));
    end
    wait_cycles(10);
  endtask

  task automatic wait_sent(input int source);
    while (tx_list[source].size() > 0 || tx_busy[source]) begin
      @(negedge clk);
    end
  endtask

  // A buffer that has received once is given to the element, and later carries the last line of a
  // stream that a held stop writes beside one waiting line. It comes free after the arrival window
  // with the element holding its next buffer, so it must stay free and be given back, and the
  // element's next two lines go out at full rate. The same holds after the element has taken half
  // of the waiting line, because with no arrival in the window a drain sets aside no such buffer.
  task automatic send_rate_while_held(input int source);
    int next_stop;
    int previous_stop;
    int first;
    int length;
    next_stop = (source + 1) % STOPS;
    previous_stop = (source + STOPS - 1) % STOPS;
    drain(1000);
    ring_reset(20);

    // receive into the buffer that the element held after the reset
    send_lines(source, next_stop, 1);
    wait_sent(source);
    wait_cycles(30);
    send_lines(next_stop, source, 1);
    wait_cycles(40);
    send_lines(next_stop, source, 1);
    wait_cycles(40);
    send_lines(source, next_stop, 1);
    wait_sent(source);
    wait_cycles(30);

    // stream beside a held line
    ready_mode[source] = READY_HELD;
    for (int line = 0; line < 7; line++) begin
      send_lines(source, line % 2 == 0 ? next_stop : previous_stop, 1);
    end
    send_lines(next_stop, source, 1);
    wait_sent(source);
    wait_cycles(30);

    send_lines(source, next_stop, 1);
    send_lines(source, previous_stop, 1);
    while (!tx_busy[source]) begin
      @(negedge clk);
    end
    first = cycle;
    wait_sent(source);
    length = last_sent_cycle[source] - first + 1;
    if (length > 2 * 8 + FULL_RATE_SLACK) begin
      check_failed($sformatf("held stop %0d wrote two lines in %0d cycles after a stream beside a waiting line",
                             source, length));
    end
    wait_cycles(30);

    // take half of the waiting line
    ready_mode[source] = READY_COUNTED;
    rx_allowance[source] = 4;
    wait_cycles(20);
    send_lines(source, next_stop, 1);
    send_lines(source, previous_stop, 1);
    while (!tx_busy[source]) begin
      @(negedge clk);
    end
    first = cycle;
    wait_sent(source);
    length = last_sent_cycle[source] - first + 1;
    if (length > 2 * 8 + FULL_RATE_SLACK) begin
      check_failed($sformatf("held stop %0d wrote two lines in %0d cycles after its element took part of a waiting line",
                             source, length));
    end
    ready_mode[source] = READY_ALWAYS;
    drain(500);
  endtask

  // Three lines from other stops fill a held element, which leaves its stop without credit.
  task automatic fill_held_stop(input int dest);
    ready_mode[dest] = READY_HELD;
    send_lines((dest + 1) % STOPS, dest, 1);
    wait_cycles(30);
    send_lines((dest + 6) % STOPS, dest, 1);
    wait_cycles(30);
    send_lines((dest + 2) % STOPS, dest, 1);
    wait_cycles(40);
  endtask

  // A held stop writes LINE_BUFFERS - 1 lines to a stop without credit and then takes one line.
  // After the arrival window the lines are granted, the first buffer is refilled and the other two
  // come free while the element holds it. The element takes part of the waiting line, then more of
  // it while it starts the next line, so the free buffers meet drain beats with and without a
  // claimed buffer. They last carried outgoing lines and no line has arrived in the window, so
  // none is set aside, and the element again writes LINE_BUFFERS - 1 lines to a stop without credit.
  task automatic blocked_after_partial_drain(input int source);
    int blocked;
    int pair;
    int pending;
    int written;
    blocked = (source + 1) % STOPS;
    pair = source * STOPS + blocked;
    drain(1000);
    ring_reset(20);
    fill_held_stop(blocked);
    send_lines(source, blocked, rib_pkg::LINE_BUFFERS - 1);
    wait_cycles(60);
    ready_mode[source] = READY_HELD;
    send_lines((source + STOPS - 1) % STOPS, source, 1);
    wait_cycles(60);
    ready_mode[blocked] = READY_ALWAYS;
    wait_cycles(60);

    // three beats with the next buffer claimed, four more while the element starts a line
    ready_mode[source] = READY_COUNTED;
    rx_allowance[source] = 3;
    wait_cycles(20);
    fill_held_stop(blocked);
    pending = expected_lines[pair].size();
    rx_allowance[source] += 4;
    send_lines(source, blocked, rib_pkg::LINE_BUFFERS);
    wait_cycles(80);
    written = expected_lines[pair].size() - pending;
    if (written != rib_pkg::LINE_BUFFERS - 1) begin
      check_failed($sformatf("held stop %0d wrote %0d lines to stop %0d without credit after its element took part of a waiting line, not %0d",
                             source, written, blocked, rib_pkg::LINE_BUFFERS - 1));
    end
    ready_mode[blocked] = READY_ALWAYS;
    ready_mode[source] = READY_ALWAYS;
    drain(500);
  endtask

  // RUNS
  task automatic run_workload();
    real average;
    int peak;
    real bytes_per_cycle;
    int length;
    int peak_cycles;
    int grant_cycles;
    int most_cw;
    int most_ccw;
    cycle_limit = 8000;
    for (int stop = 0; stop < STOPS; stop++) begin
      snoop_delay_max[stop] = 2;
    end

    // The peak pattern starts from idle, so the run is the same for every seed but its data. The
    // mixed lines after the window are for the checks only.
    all_traffic(PATTERN_WORKLOAD, READY_ALWAYS, 1'b1);
    wait_cycles(300);
    counters_start();
    wait_cycles(3000);
    counters_stop();
    pattern = PATTERN_MIXED;
    wait_cycles(200);
    drain(2000);
    compare_counters(average, peak, bytes_per_cycle);

    // held transfers per cycle
    length = window_end - window_start + 1;
    peak_cycles = 0;
    grant_cycles = 0;
    most_cw = 0;
    most_ccw = 0;
    for (int index = window_start; index <= window_end; index++) begin
      if (occupancy[index] == PEAK_TRANSFERS) begin
        peak_cycles++;
      end
      if (grants_estimated[index] > 0) begin
        grant_cycles++;
      end
      most_cw = held_cw[index] > most_cw ? held_cw[index] : most_cw;
      most_ccw = occupancy[index] - held_cw[index] > most_ccw ? occupancy[index] - held_cw[index] : most_ccw;
      if (grants_estimated[index] > 1) begin
        check_failed($sformatf("%0d grants in cycle %0d", grants_estimated[index], index));
      end
      if (occupancy[index] > PEAK_TRANSFERS) begin
        check_failed($sformatf("%0d transfers holding segments in cycle %0d", occupancy[index], index));
      end
      if (trace) begin
        $display("trace %0d: held %0d (cw %0d, ccw %0d), grants %0d", index, occupancy[index], held_cw[index],
                 occupancy[index] - held_cw[index], grants_estimated[index]);
      end
    end
    $display("workload: average %0.2f transfers holding segments, %0.1f bytes per cycle, %0d reflections", average,
             bytes_per_cycle, reflections);
    $display("workload: grants in %0d of %0d cycles, at most %0d held cw and %0d ccw", grant_cycles, length, most_cw,
             most_ccw);
    $display("FIGURE peak_transfers %0d", peak);
    $display("FIGURE mean_transfers %0.2f", average);
    $display("FIGURE cycles_at_peak_pct %0.2f", 100.0 * real'(peak_cycles) / real'(length));
    $display("FIGURE workload_window_start_ns %0.1f", real'(window_start) * period_ns);
    $display("FIGURE workload_window_end_ns %0.1f", real'(window_end) * period_ns);
  endtask

  // One start set after a ring reset: stop n offers its first line offsets[first + n] cycles after
  // the traffic starts, and lines alternate between n+1 and n-1, beginning with n+1.
  task automatic nearest_start_set(input int offsets[$], input int first, input int window, output real transfers,
                                   output real grants, output real bytes_per_cycle);
    real bench_average;
    int peak;
    ring_reset(16);
    all_traffic(PATTERN_NEAREST, READY_ALWAYS, 1'b0);
    for (int stop = 0; stop < STOPS; stop++) begin
      tx_auto[stop] = 1'b0;
      tx_toggle[stop] = 1'b0;
    end
    for (int delay = 0; delay < START_SPREAD; delay++) begin
      for (int stop = 0; stop < STOPS; stop++) begin
        if (offsets[first + stop] == delay) begin
          tx_auto[stop] = 1'b1;
        end
      end
      @(negedge clk);
    end
    wait_cycles(NEAREST_WARMUP - START_SPREAD);
    counters_start();
    wait_cycles(window);
    counters_stop();
    drain(1000);
    compare_counters(bench_average, peak, bytes_per_cycle);
    transfers = counted_cycles == 0 ? 0.0 : real'(counted_occupancy) / real'(counted_cycles);
    grants = counted_cycles == 0 ? 0.0 : real'(counted_grants) / real'(counted_cycles);
  endtask

  // The goal is the lowest figure over the start sets. The first five sets are fixed: the first is
  // the bench's own, and the other four gave the lowest figures of earlier sweeps (runs/rtl_mends.rst,
  // Nearest-neighbour sweep). The others are drawn before any traffic so that they depend on the
  // seed alone.
  task automatic run_nearest();
    int offsets[$] = {3, 13, 0, 12, 5, 6, 11, 0,
                      12, 10, 1, 5, 11, 12, 0, 12,
                      4, 5, 4, 14, 7, 2, 10, 4,
                      4, 8, 7, 3, 0, 6, 5, 7,
                      7, 13, 0, 6, 10, 0, 12, 13};
    int window = 4000;
    int sets = 17;
    real transfers;
    real grants;
    real bytes_per_cycle;
    real lowest;
    real highest;
    real lowest_bytes;
    real highest_bytes;
    int lowest_set;
    int highest_set;
    string text;
    if ($value$plusargs("nearest_window=%d", window)) begin
    end
    if ($value$plusargs("nearest_sets=%d", sets)) begin
    end
    cycle_limit = cycle + sets * (NEAREST_WARMUP + window + 1500);
    if (cycle_limit > MAX_CYCLES) begin
      check_failed($sformatf("nearest: %0d start sets of %0d cycles do not fit in %0d cycles", sets, window,
                             MAX_CYCLES));
      finish_run();
    end
    for (int index = offsets.size(); index < sets * STOPS; index++) begin
      offsets.push_back($urandom_range(START_SPREAD - 1));
    end

    lowest = 1.0e9;
    highest = 0.0;
    lowest_bytes = 1.0e9;
    highest_bytes = 0.0;
    lowest_set = 0;
    highest_set = 0;
    for (int set = 0; set < sets; set++) begin
      nearest_start_set(offsets, set * STOPS, window, transfers, grants, bytes_per_cycle);
      text = "";
      for (int stop = 0; stop < STOPS; stop++) begin
        text = {text, $sformatf(" %0d", offsets[set * STOPS + stop])};
      end
      $display("nearest start set %0d, first lines at%s: %0.3f transfers, %0.3f grants per cycle, %0.1f bytes per cycle",
               set, text, transfers, grants, bytes_per_cycle);
      if (transfers < lowest) begin
        lowest = transfers;
        lowest_set = set;
      end
      if (transfers > highest) begin
        highest = transfers;
        highest_set = set;
      end
      lowest_bytes = bytes_per_cycle < lowest_bytes ? bytes_per_cycle : lowest_bytes;
      highest_bytes = bytes_per_cycle > highest_bytes ? bytes_per_cycle : highest_bytes;
    end
    $display("nearest over %0d start sets of %0d counted cycles: transfers %0.3f (set %0d) to %0.3f (set %0d), %0.1f to %0.1f bytes per cycle",
             sets, window, lowest, lowest_set, highest, highest_set, lowest_bytes, highest_bytes);
    $display("FIGURE nearest_neighbor_transfers %0.2f", lowest);
    $display("FIGURE delivered_bytes_per_cycle %0.1f", lowest_bytes);
  endtask

  // Stop 0's element is held from a ring reset while the contenders stream lines to it, so their
  // requests find no credit once its receive buffers are full. Streams to other stops must go on
  // beside them, and every line must drain after the release.
  task automatic held_receiver(input int contenders[$], input int stream_sources[$], input int stream_dests[$],
                               input int stall, input int spacing);
    int delivered_before[STOPS];
    int delivered;
    int start;
    int window;
    drain(1000);
    ready_mode[0] = READY_HELD;
    ring_reset(20);
    pattern = PATTERN_FIXED;
    for (int stop = 0; stop < STOPS; stop++) begin
      tx_auto[stop] = 1'b0;
      tx_lines_left[stop] = -1;
    end
    foreach (contenders[index]) begin
      fixed_dest[contenders[index]] = 0;
      tx_auto[contenders[index]] = 1'b1;
    end
    foreach (stream_sources[index]) begin
      fixed_dest[stream_sources[index]] = stream_dests[index];
      tx_auto[stream_sources[index]] = 1'b1;
      delivered_before[index] = pair_delivered[stream_sources[index] * STOPS + stream_dests[index]];
    end
    // counted until 100 cycles before the release
    start = cycle;
    window = stall - 100;
    wait_cycles(window);

    // One line is allowed for the start of the window, before the first lines are written.
    foreach (stream_sources[index]) begin
      delivered = pair_delivered[stream_sources[index] * STOPS + stream_dests[index]] - delivered_before[index];
      $display("stalls: stop 0 held, stop %0d delivered %0d lines to stop %0d in %0d cycles", stream_sources[index],
               delivered, stream_dests[index], window);
      if ((delivered + 1) * spacing < window) begin
        check_failed($sformatf("stop %0d delivered %0d lines to stop %0d in %0d cycles beside requests to the held stop 0, fewer than one per %0d cycles",
                               stream_sources[index], delivered, stream_dests[index], window, spacing));
      end
    end
    wait_cycles(stall - (cycle - start));
    drain(3000);
    for (int stop = 0; stop < STOPS; stop++) begin
      fixed_dest[stop] = (stop + 1) % STOPS;
    end
  endtask

  task automatic run_stalls();
    cycle_limit = 22000;
    header_noise = 1'b1;
    all_traffic(PATTERN_RANDOM, READY_BURSTS, 1'b1);
    cmd_gap_max = 6;
    for (int stop = 0; stop < STOPS; stop++) begin
      snoop_delay_max[stop] = 6;
    end
    for (int stop = 0; stop < STOPS; stop += 2) begin
      ready_mode[stop] = READY_RANDOM;
    end
    wait_cycles(2000);
    drain(3000);

    // Short rounds into stalling elements, each drained before the next, so the pools often
    // turn from idle to sending and receiving at once.
    for (int round = 0; round < 20; round++) begin
      all_traffic(PATTERN_RANDOM, READY_BURSTS, 1'b1);
      wait_cycles(300);
      drain(3000);
    end

    // Stops that only receive set aside more buffers, so lines queue behind a stalled element.
    for (int phase = 0; phase < 2; phase++) begin
      pattern = PATTERN_FIXED;
      for (int stop = 0; stop < STOPS; stop++) begin
        tx_auto[stop] = stop % 2 != phase;
        tx_lines_left[stop] = -1;
        ready_mode[stop] = stop % 2 == phase ? READY_BURSTS : READY_ALWAYS;
      end
      for (int round = 0; round < 6; round++) begin
        for (int stop = 0; stop < STOPS; stop++) begin
          fixed_dest[stop] = (stop + 1 + 2 * $urandom_range(3)) % STOPS;
        end
        wait_cycles(120);
      end
      drain(3000);
    end

    // Streams from one neighbour into a stalled stop put a source's lines on both rings of a
    // direction, queued behind each other.
    for (int phase = 0; phase < 4; phase++) begin
      pattern = PATTERN_FIXED;
      for (int stop = 0; stop < STOPS; stop++) begin
        tx_auto[stop] = stop % 2 == phase % 2;
        tx_lines_left[stop] = -1;
        fixed_dest[stop] = phase < 2 ? (stop + STOPS - 1) % STOPS : (stop + 1) % STOPS;
        ready_mode[stop] = stop % 2 == phase % 2 ? READY_ALWAYS : READY_BURSTS;
      end
      wait_cycles(300);
      drain(2000);
    end

    // Requests without credit beside streams to other stops. A stop writes a line every 8 cycles
    // with two send buffers, and about every 15 with one, as the held stop 0 can be left.
    held_receiver('{1, 2, 3}, '{4, 6, 0}, '{5, 7, 4}, 2000, HELD_SEND_SPACING);

    // When every other stop writes to stop 0, stop 4's send buffers fill with lines that wait for
    // stop 0's credit, and stop 4 keeps one receive buffer. It frees 12 + 4 cycles after a grant
    // from stop 0, and its credit reaches the loop two cycles later.
    held_receiver('{1, 2, 3, 4, 5, 6, 7}, '{0}, '{4}, 1500, ONE_BUFFER_SPACING);
  endtask

  task automatic run_hotspot();
    int targets[3] = '{5, 0, 3};
    cycle_limit = 8000;
    for (int phase = 0; phase < 3; phase++) begin
      hot_stop = targets[phase];
      all_traffic(PATTERN_HOTSPOT, READY_ALWAYS, 1'b0);
      if (phase == 1) begin
        ready_mode[hot_stop] = READY_BURSTS;
      end
      wait_cycles(700);
      drain(3000);
    end
  endtask

  task automatic run_back_to_back();
    int order[7] = '{1, 7, 2, 6, 3, 5, 4};
    int spacing;
    int expected;
    int first;
    int last;
    cycle_limit = 10000;
    expected = 0;

    // one stop at a time
    for (int source = 0; source < STOPS; source++) begin
      for (int line = 0; line < 14; line++) begin
        tx_list[source].push_back((source + order[line % 7]) % STOPS);
      end
      expected += 14;
      wait_delivered(expected, 1500);
    end

    // every stop at once
    for (int line = 0; line < 14; line++) begin
      for (int source = 0; source < STOPS; source++) begin
        tx_list[source].push_back((source + order[(line + source) % 7]) % STOPS);
      end
    end
    drain(3000);

    // An idle stop that has received holds max(1, LINE_BUFFERS - 2) credits, so with two or more,
    // two lines sent to it together are granted at once and drain without a gap.
    for (int dest = 0; dest < STOPS; dest++) begin
      expected = lines_delivered + 2;
      send_lines((dest + 1) % STOPS, dest, 1);
      send_lines((dest + STOPS - 1) % STOPS, dest, 1);
      wait_delivered(expected, 300);
      if (rib_pkg::LINE_BUFFERS > 3 && rx_line_start[dest] != rx_previous_end[dest] + 1) begin
        check_failed($sformatf("two lines to the idle stop %0d drained with a gap of %0d cycles", dest,
                               rx_line_start[dest] - rx_previous_end[dest] - 1));
      end
      wait_cycles(30);
    end

    // Eight one-hop lines with no shared segment and four per direction are requested in one
    // cycle. At one grant per cycle their first beats reach the eight stops within 8 cycles.
    expected = lines_delivered + STOPS;
    for (int source = 0; source < STOPS; source++) begin
      send_lines(source, source % 2 == 0 ? (source + 1) % STOPS : (source + STOPS - 1) % STOPS, 1);
    end
    wait_delivered(expected, 300);
    first = rx_line_start[0];
    last = rx_line_start[0];
    for (int dest = 1; dest < STOPS; dest++) begin
      first = rx_line_start[dest] < first ? rx_line_start[dest] : first;
      last = rx_line_start[dest] > last ? rx_line_start[dest] : last;
    end
    $display("back_to_back: eight lines requested together start at the eight stops over %0d cycles", last - first + 1);
    if (last - first + 1 > STOPS) begin
      check_failed($sformatf("eight lines requested together took %0d cycles to start, more than one grant per cycle allows",
                             last - first + 1));
    end

    // drain order at a held element, rounds of different lengths so the buffers rotate
    wait_cycles(30);
    for (int dest = 0; dest < STOPS; dest++) begin
      held_lines(dest, '{(dest + 1) % STOPS, (dest + 6) % STOPS, (dest + 3) % STOPS}, "arrival order", spacing);
      held_lines(dest, '{(dest + 7) % STOPS, (dest + 2) % STOPS}, "arrival order", spacing);
      held_lines(dest, '{(dest + 5) % STOPS, (dest + 4) % STOPS, (dest + 1) % STOPS}, "arrival order", spacing);
    end

    // lines arriving while an older one waits at a partly drained element
    for (int dest = 0; dest < STOPS; dest++) begin
      partial_drain(dest, '{(dest + 1) % STOPS, (dest + 7) % STOPS, (dest + 2) % STOPS, (dest + 6) % STOPS,
                            (dest + 3) % STOPS});
    end

    // full rate after an arrival at a stop that only sends
    idle_send_rate(5, 1, 300);

    // third receive buffer from a send buffer freed while lines are held
    held_after_sending(5);

    // a send buffer that once received stays with the element after the arrival window
    send_rate_while_held(5);

    // free send buffers stay with the element through a partial drain
    blocked_after_partial_drain(5);
  endtask

  task automatic run_cmd_latency();
    int start;
    cycle_limit = 3000;
    reflect_limit_checked = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int stop = 0; stop < STOPS; stop++) begin
        cmd_auto[stop] = 1'b1;
        cmd_left[stop] = 1;
        start = cycle;
        while (!commands_idle()) begin
          @(negedge clk);
          if (cycle - start > 200) begin
            check_failed($sformatf("command from stop %0d not done within 200 cycles", stop));
            finish_run();
          end
        end
        cmd_auto[stop] = 1'b0;
        wait_cycles(5);
      end
    end
    $display("FIGURE cmd_reflect_cycles %0d", worst_reflect_latency);
  endtask

  task automatic run_snoop();
    cycle_limit = 8000;
    for (int stop = 0; stop < STOPS; stop++) begin
      snoop_delay_max[stop] = 10;
      cmd_auto[stop] = stop != 4;
      cmd_left[stop] = -1;
    end
    cmd_gap_max = 3;
    wait_cycles(800);

    // one slow element fills the table of outstanding reflections
    snoop_delay_max[6] = 40;
    for (int stop = 0; stop < STOPS; stop++) begin
      cmd_auto[stop] = 1'b1;
    end
    cmd_gap_max = 0;
    wait_cycles(800);
    drain(1500);
    $display("snoop: %0d reflections, at most %0d outstanding", reflections, worst_outstanding);
    if (worst_outstanding < SNOOP_TABLE) begin
      check_failed($sformatf("the slow element left at most %0d reflections outstanding", worst_outstanding));
    end
    stray_answer_case();
  endtask

  // One reflection waits for its answers across a two-cycle ring reset, and every element answers
  // it in cycle E4, inside the window in which the element outputs are still held low. Each command
  // after the reset must then complete once, with the OR of its own answers.
  task automatic stray_answer_case();
    int dones_before;
    for (int stop = 0; stop < STOPS; stop++) begin
      snoop_delay_max[stop] = 4000;
      cmd_auto[stop] = stop == 0;
      cmd_left[stop] = 1;
    end
    while (cmd_expected[0].size() > 0 || cmd_left[0] != 0 || cmd_busy[0]) begin
      @(negedge clk);
    end
    wait_cycles(6);
    stray_answer_offset = 5;
    ring_reset_cycles = 2;
    while (rst_n) begin
      @(negedge clk);
    end
    while (!rst_n) begin
      @(negedge clk);
    end
    for (int stop = 0; stop < STOPS; stop++) begin
      snoop_delay_max[stop] = 0;
    end
    wait_cycles(9);
    dones_before = dones;
    for (int stop = 0; stop < STOPS; stop++) begin
      cmd_auto[stop] = 1'b1;
      cmd_left[stop] = 3;
    end
    for (int stop = 0; stop < STOPS; stop++) begin
      while (cmd_left[stop] != 0 || cmd_busy[stop]) begin
        @(negedge clk);
      end
    end
    drain(3000);
    $display("snoop: %0d of %0d commands done after answers in cycle E4 of a ring reset", dones - dones_before,
             3 * STOPS);
    if (dones - dones_before != 3 * STOPS) begin
      check_failed($sformatf("%0d elem_done pulses for %0d commands after the ring reset", dones - dones_before,
                             3 * STOPS));
    end
  endtask

  task automatic ecc_case(input int source, input int dest, input int bit_a, input int bit_b, input bit double_error);
    logic [31:0] setup;
    int target;
    setup = inject_word(source, bit_a, bit_b, double_error);
    axi_write(ADDR_INJECT, setup);
    expect_inject_armed(setup, "INJECT while armed");
    if (bit_a <= 136) begin
      if (double_error && bit_b <= 136 && bit_b != bit_a) begin
        next_line_error[source] = 2;
        expected_uncorrected[dest]++;
      end else begin
        next_line_error[source] = 1;
        expected_corrected[dest]++;
      end
    end
    target = lines_delivered + 1;
    send_lines(source, dest, 1);
    wait_delivered(target, 300);
    wait_cycles(10);
    expect_read(ADDR_INJECT, setup, "INJECT after the line");
    check_ecc_counts($sformatf("after injection at stop %0d bits %0d/%0d double %0d", source, bit_a, bit_b,
                               double_error));
  endtask

  // A held element takes all of one line but its last beat, and a second line, whose beat 0
  // carries a single error, waits behind it. The element is released a chosen number of cycles
  // after an ECC_COUNT_n write, and the count read afterwards shows whether the corrected beat
  // came before the clear or with or after it. The threshold is the first release offset, from
  // the write handshake, that leaves the beat counted.
  int clear_threshold[STOPS] = '{default: 0};

  task automatic clear_timing(input int dest, output int threshold);
    int source;
    int release_cycle;
    int target;
    int offset;
    int previous;
    logic [31:0] data;
    source = (dest + 1) % STOPS;
    threshold = -100;
    previous = 0;
    for (int delay = 0; delay < 14; delay++) begin
      ready_mode[dest] = READY_COUNTED;
      rx_allowance[dest] = 7;
      send_lines(source, dest, 1);
      wait_cycles(40);
      axi_write(ADDR_INJECT, inject_word(source, 3, 0, 1'b0));
      wait_cycles(10);
      send_lines(source, dest, 1);
      wait_cycles(40);

      aw_queue.push_back(ADDR_ECC_COUNT + 12'(4 * dest));
      w_queue.push_back({4'hF, 32'h0});
      wait_cycles(delay);
      rx_allowance[dest] = 16;
      release_cycle = cycle;
      target = lines_delivered + 2;
      while (b_queue.size() == 0) begin
        @(negedge clk);
      end
      void'(b_queue.pop_front());
      offset = release_cycle - last_write_cycle;
      wait_delivered(target, 100);
      ready_mode[dest] = READY_ALWAYS;
      wait_cycles(10);
      axi_read(ADDR_ECC_COUNT + 12'(4 * dest), data);
      if (trace) begin
        $display("trace: stop %0d released %0d cycles after the write handshake, ECC_COUNT %08h", dest, offset, data);
      end
      if (data != 32'h0 && data != 32'h1) begin
        check_failed($sformatf("ECC_COUNT_%0d reads %08h after a clear and one corrected beat", dest, data));
      end else if (data[0] < previous) begin
        check_failed($sformatf("ECC_COUNT_%0d lost a corrected beat released %0d cycles after the write, though an earlier one counted",
                               dest, offset));
      end else if (data[0] && threshold == -100) begin
        threshold = offset;
      end
      previous = data[0];
      expected_corrected[dest] = int'(data[0]);
      expected_uncorrected[dest] = 0;
    end
    if (threshold == -100 || threshold == offset) begin
      check_failed($sformatf("ECC_COUNT_%0d: the clear was not bracketed by the releases", dest));
    end
  endtask

  task automatic run_ecc();
    int flagged_before;
    int arms;
    logic [31:0] data;
    cycle_limit = 18000;

    // single and double errors, one line each
    ecc_case(1, 2, 0, 0, 1'b0);
    ecc_case(3, 7, 127, 0, 1'b0);
    ecc_case(5, 4, 131, 0, 1'b0);
    ecc_case(6, 0, 136, 0, 1'b0);
    ecc_case(0, 4, 10, 77, 1'b1);
    ecc_case(2, 1, 128, 3, 1'b1);
    ecc_case(7, 5, 64, 136, 1'b1);
    ecc_case(4, 3, 137, 0, 1'b0);
    ecc_case(4, 3, 250, 251, 1'b1);
    ecc_case(3, 6, 50, 50, 1'b1);

    // the clear of every ECC_COUNT_n takes effect the same number of cycles after its write
    clear_timing(5, clear_threshold[5]);
    clear_timing(0, clear_threshold[0]);
    clear_timing(3, clear_threshold[3]);
    if (clear_threshold[0] != clear_threshold[5] || clear_threshold[3] != clear_threshold[5]) begin
      check_failed($sformatf("a corrected beat counts after an ECC_COUNT clear from %0d cycles at stop 0, %0d at stop 3, %0d at stop 5",
                             clear_threshold[0], clear_threshold[3], clear_threshold[5]));
    end

    // a second write to an armed stop replaces the setting and one beat is flipped
    axi_write(ADDR_INJECT, inject_word(1, 5, 0, 1'b0));
    expect_inject_armed(inject_word(1, 5, 0, 1'b0), "INJECT armed once");
    axi_write(ADDR_INJECT, inject_word(1, 12, 130, 1'b1));
    expect_inject_armed(inject_word(1, 12, 130, 1'b1), "INJECT armed twice");
    next_line_error[1] = 2;
    expected_uncorrected[6]++;
    send_lines(1, 6, 2);
    wait_delivered(lines_delivered + 2, 300);
    check_ecc_counts("after a setting replaced while armed");

    // two stops armed, each with its own setting
    axi_write(ADDR_INJECT, inject_word(5, 100, 0, 1'b0));
    axi_write(ADDR_INJECT, inject_word(6, 101, 7, 1'b1));
    wait_cycles(20);
    next_line_error[5] = 1;
    next_line_error[6] = 2;
    expected_corrected[2]++;
    expected_uncorrected[3]++;
    send_lines(5, 2, 1);
    send_lines(6, 3, 1);
    wait_delivered(lines_delivered + 2, 300);
    check_ecc_counts("after two stops armed");

    // clear by write
    for (int stop = 0; stop < STOPS; stop++) begin
      axi_write(ADDR_ECC_COUNT + 12'(4 * stop), 32'h0);
      expected_corrected[stop] = 0;
      expected_uncorrected[stop] = 0;
    end
    check_ecc_counts("after clearing");

    // arms at random points of a stream, each consumed before the next
    pattern = PATTERN_FIXED;
    fixed_dest[2] = 6;
    error_allowed_from[2] = 1'b1;
    tx_auto[2] = 1'b1;
    tx_lines_left[2] = -1;
    wait_cycles(40);
    flagged_before = beats_flagged;
    arms = 8;
    for (int arm = 0; arm < arms; arm++) begin
      axi_write(ADDR_INJECT, inject_word(2, $urandom_range(127), 136 - $urandom_range(8), 1'b1));
      wait_inject_idle();
      wait_cycles($urandom_range(11));
    end
    for (int arm = 0; arm < arms; arm++) begin
      axi_write(ADDR_INJECT, inject_word(2, $urandom_range(136), 0, 1'b0));
      wait_inject_idle();
      wait_cycles($urandom_range(11));
    end

    // two arms back to back
    aw_queue.push_back(ADDR_INJECT);
    w_queue.push_back({4'hF, inject_word(2, 20, 21, 1'b1)});
    aw_queue.push_back(ADDR_INJECT);
    w_queue.push_back({4'hF, inject_word(2, 40, 41, 1'b1)});
    while (b_queue.size() < 2) begin
      @(negedge clk);
    end
    b_queue.delete();
    wait_inject_idle();
    tx_auto[2] = 1'b0;
    drain(1000);
    axi_read(ADDR_ECC_COUNT + 12'(4 * 6), data);
    $display("ecc stream: %0d double-error arms and one back-to-back pair, %0d beats flagged at stop 6",
             arms, beats_flagged - flagged_before);
    $write("flagged beat positions:");
    foreach (flagged_beat_index[index]) begin
      $write(" %0d", flagged_beat_index[index]);
    end
    $write("\n");
    if (beats_flagged - flagged_before < arms + 1 || beats_flagged - flagged_before > arms + 2) begin
      check_failed($sformatf("%0d flagged beats for %0d double-error arms and a back-to-back pair",
                             beats_flagged - flagged_before, arms));
    end
    if (int'(data[31:16]) != beats_flagged - flagged_before) begin
      check_failed($sformatf("ECC_COUNT_6 counts %0d uncorrected beats, %0d were flagged at the port", data[31:16],
                             beats_flagged - flagged_before));
    end
    if (int'(data[15:0]) != arms) begin
      check_failed($sformatf("ECC_COUNT_6 counts %0d corrected beats for %0d single-error arms", data[15:0], arms));
    end
    axi_write(ADDR_ECC_COUNT + 12'(4 * 6), 32'hFFFF_FFFF);
    expect_read(ADDR_ECC_COUNT + 12'(4 * 6), 32'h0, "ECC_COUNT_6 after clearing");

    // every bit of the stored word, two neighbours per arm, in a stream from stop 0
    fixed_dest[0] = 1;
    error_allowed_from[0] = 1'b1;
    tx_auto[0] = 1'b1;
    tx_lines_left[0] = -1;
    wait_cycles(40);
    flagged_before = beats_flagged;
    arms = 0;
    for (int low = 0; low <= 136; low += 2) begin
      axi_write(ADDR_INJECT, inject_word(0, low, low == 136 ? 0 : low + 1, 1'b1));
      wait_inject_idle();
      arms++;
    end

    // The setting stays in the tile after its beat, and must flip nothing more on any ring.
    error_allowed_from[0] = 1'b0;
    tx_auto[0] = 1'b0;
    while (tx_busy[0]) begin
      @(negedge clk);
    end
    all_traffic(PATTERN_RANDOM, READY_ALWAYS, 1'b0);
    wait_cycles(400);
    drain(1000);
    axi_read(ADDR_ECC_COUNT + 12'(4 * 1), data);
    $display("ecc sweep: %0d double-error arms over bits 0 to 136, %0d beats flagged", arms,
             beats_flagged - flagged_before);
    if (beats_flagged - flagged_before != arms) begin
      check_failed($sformatf("%0d flagged beats for %0d double-error arms covering bits 0 to 136",
                             beats_flagged - flagged_before, arms));
    end
    if (data != {16'(arms), 16'h0}) begin
      check_failed($sformatf("ECC_COUNT_1 reads %0d corrected, %0d uncorrected after %0d double-error arms",
                             data[15:0], data[31:16], arms));
    end
    axi_write(ADDR_ECC_COUNT + 12'(4 * 1), 32'h0);
  endtask

  task automatic ring_reset(input int length);
    int seen;
    ring_reset_cycles = length;
    while (rst_n) begin
      @(negedge clk);
    end
    while (!rst_n) begin
      @(negedge clk);
    end
    seen = axi_rises;
    wait_cycles(16);
    if (axi_rises == seen) begin
      check_failed("axi_clk_out did not restart within 16 cycles of the ring reset");
    end
  endtask

  task automatic run_ring_reset();
    logic [31:0] setup;
    logic [31:0] data;
    cycle_limit = 12000;
    held_lines_everywhere("after power-on");
    full_rate_check("after power-on");
    all_traffic(PATTERN_RANDOM, READY_ALWAYS, 1'b1);
    for (int stop = 0; stop < STOPS; stop++) begin
      snoop_delay_max[stop] = 4;
    end
    axi_write(ADDR_COUNTER_CTRL, 32'h1);
    setup = inject_word(5, 200, 201, 1'b0);
    axi_write(ADDR_INJECT, setup);
    wait_cycles(400);

    // the read is queued while axi_clk is stopped and presented at the release, so it is there
    // in the first axi_clk cycle
    ring_reset_cycles = 30;
    while (reset_age <= RESET_SETTLE + 2) begin
      @(negedge clk);
    end
    ar_queue.push_back(ADDR_INJECT);
    while (!rst_n) begin
      @(negedge clk);
    end
    while (r_queue.size() == 0) begin
      @(negedge clk);
      if (cycle - release_cycle > 100) begin
        check_failed("AXI read presented at the end of the ring reset got no response");
        finish_run();
      end
    end
    data = r_queue.pop_front();
    if (data != setup) begin
      check_failed($sformatf("INJECT after the ring reset reads %08h, expected %08h", data, setup));
    end
    axi_read(ADDR_CYCLE_COUNT, data);
    if (data == 0 || int'(data) > cycle - release_cycle + 2) begin
      check_failed($sformatf("CYCLE_COUNT %0d, %0d cycles after the ring reset", data, cycle - release_cycle));
    end
    check_ecc_counts("after the ring reset");
    wait_cycles(400);

    // second reset under receive stalls
    for (int stop = 0; stop < STOPS; stop++) begin
      ready_mode[stop] = READY_BURSTS;
    end
    wait_cycles(300);
    ring_reset(24);
    wait_cycles(300);
    drain(3000);

    // A reset in mid-traffic leaves no request, grant or credit behind, so held lines drain and
    // single streams run exactly as they did after power-on.
    all_traffic(PATTERN_RANDOM, READY_ALWAYS, 1'b1);
    wait_cycles(200);
    ring_reset(20);
    drain(1000);
    held_lines_everywhere("after a ring reset");
    full_rate_check("after a ring reset");
  endtask

  // A write held behind a B response across a two-cycle ring reset. The held B is taken at the
  // last axi_clk edge before the clock stops, R+1 or R+2 as last_edge says, so the held write
  // could commit at the first axi_clk edge after the release.
  task automatic write_across_ring_reset(input int last_edge);
    logic [31:0] setup;
    logic [31:0] data;
    int start;
    int taken_before;
    int taken_edge;
    int commit_edge;
    setup = inject_word(last_edge, 200, 201, 1'b0);
    bready_percent = 0;
    aw_queue.push_back(ADDR_ECC_COUNT + 12'(4 * last_edge));
    w_queue.push_back({4'hF, 32'h0});
    start = cycle;
    while (!s_axi_bvalid) begin
      @(negedge clk);
      if (cycle - start > 100) begin
        check_failed("write to ECC_COUNT did not commit");
        finish_run();
      end
    end
    aw_queue.push_back(ADDR_INJECT);
    w_queue.push_back({4'hF, setup});
    while (aw_queue.size() > 0 || w_queue.size() > 0) begin
      @(negedge clk);
      if (cycle - start > 200) begin
        check_failed("write to INJECT not accepted behind a held B response");
        finish_run();
      end
    end
    wait_cycles(6);
    if (!s_axi_bvalid || s_axi_awready || s_axi_wready) begin
      check_failed("write to INJECT not held behind the ECC_COUNT response");
    end

    // two-cycle ring reset, bready rising for the last axi_clk edge only
    @(posedge axi_clk_out);
    if (last_edge == 2) begin
      @(posedge clk);
    end
    ring_reset_cycles = 2;
    if (last_edge == 2) begin
      @(posedge clk);
    end
    bready_percent = 100;
    taken_before = b_received;
    while (rst_n) begin
      @(posedge clk);
    end

    // clk edges counted from R, with E0 = R+2, and bvalid read in the second half of each cycle
    taken_edge = -1;
    commit_edge = -1;
    for (int edge_index = 0; edge_index < 48 && commit_edge < 0; edge_index++) begin
      if (edge_index > 0) begin
        @(posedge clk);
      end
      @(negedge clk);
      if (taken_edge < 0 && !s_axi_bvalid) begin
        taken_edge = edge_index;
      end else if (taken_edge >= 0 && s_axi_bvalid) begin
        commit_edge = edge_index - 2;
      end
    end
    if (taken_edge != last_edge) begin
      check_failed($sformatf("held B taken at R+%0d, not at R+%0d", taken_edge, last_edge));
    end
    if (commit_edge < 0) begin
      check_failed("write held across a two-cycle ring reset never committed");
      finish_run();
    end
    $display("axi_reset: B taken at R+%0d, write held across a two-cycle ring reset commits at E%0d",
             taken_edge, commit_edge);
    if (commit_edge < 9) begin
      check_failed($sformatf("write held across a two-cycle ring reset commits at E%0d, before E9", commit_edge));
    end
    wait_cycles(8);
    if (b_received != taken_before + 2) begin
      check_failed($sformatf("%0d write responses taken around the ring reset, expected 2", b_received - taken_before));
    end
    b_queue.delete();
    axi_read(ADDR_INJECT, data);
    if (data[30:0] != setup[30:0]) begin
      check_failed($sformatf("INJECT reads %08h after the ring reset, expected %08h", data, setup));
    end
  endtask

  task automatic run_axi_reset();
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] data;
    int delivered_before;
    int accepted_before;
    int traffic_start;
    int delivered_start;
    int reset_start;
    real rate_before;
    real rate_during;
    cycle_limit = 8000;
    all_traffic(PATTERN_RANDOM, READY_ALWAYS, 1'b1);
    for (int stop = 0; stop < STOPS; stop++) begin
      snoop_delay_max[stop] = 4;
    end
    axi_write(ADDR_COUNTER_CTRL, 32'h1);
    axi_write(ADDR_INJECT, inject_word(3, 200, 201, 1'b1));
    wait_cycles(100);
    traffic_start = cycle;
    delivered_start = lines_delivered;
    wait_cycles(200);

    // reset in mid-traffic, accesses queued for the first cycle after
    delivered_before = lines_delivered;
    accepted_before = lines_sent;
    reset_start = cycle;
    axi_reset_hold = 40;
    while (s_axi_aresetn) begin
      @(negedge clk);
    end
    ar_queue.push_back(ADDR_COUNTER_CTRL);
    ar_queue.push_back(ADDR_INJECT);
    aw_queue.push_back(ADDR_ECC_COUNT);
    w_queue.push_back({4'hF, 32'h0});
    while (!s_axi_aresetn) begin
      @(negedge clk);
    end
    rate_before = real'(delivered_before - delivered_start) / real'(reset_start - traffic_start);
    rate_during = real'(lines_delivered - delivered_before) / real'(cycle - reset_start);
    $display("axi_reset: %0.3f lines per cycle delivered before the AXI reset, %0.3f during it, %0d lines sent during it",
             rate_before, rate_during, lines_sent - accepted_before);
    if (rate_during < 0.5 * rate_before || lines_sent == accepted_before) begin
      check_failed("ring traffic slowed during the AXI reset");
    end
    while (r_queue.size() < 2 || b_queue.size() < 1) begin
      @(negedge clk);
    end
    data = r_queue.pop_front();
    if (data != 32'h0) begin
      check_failed($sformatf("COUNTER_CTRL after the AXI reset reads %08h", data));
    end
    data = r_queue.pop_front();
    if (data != 32'h0) begin
      check_failed($sformatf("INJECT after the AXI reset reads %08h", data));
    end
    void'(b_queue.pop_front());

    // clk-domain counters hold their values while run is 0
    axi_read(ADDR_CYCLE_COUNT, first);
    wait_cycles(40);
    axi_read(ADDR_CYCLE_COUNT, second);
    if (first == 0 || first != second) begin
      check_failed($sformatf("CYCLE_COUNT after the AXI reset reads %0d then %0d", first, second));
    end
    axi_write(ADDR_COUNTER_CTRL, 32'h1);
    wait_cycles(40);
    axi_read(ADDR_CYCLE_COUNT, second);
    if (second <= first) begin
      check_failed("CYCLE_COUNT does not count after run is set again");
    end
    drain(2000);

    // write held across a two-cycle ring reset
    write_across_ring_reset(1);
    write_across_ring_reset(2);
  endtask

  task automatic run_axi_regs();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] second;
    logic [11:0] unmapped[8] = '{12'h008, 12'h00C, 12'h024, 12'h03C, 12'h060, 12'h100, 12'h800, 12'hFFC};
    int occupancy_expected;
    logic [31:0] setup;
    cycle_limit = 8000;

    // reset values
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_CONFIG, {20'h0, 4'd4, 4'd8, 4'(rib_pkg::LINE_BUFFERS)}, "CONFIG");
    expect_read(ADDR_COUNTER_CTRL, 32'h0, "COUNTER_CTRL at reset");
    expect_read(ADDR_CYCLE_COUNT, 32'h0, "CYCLE_COUNT at reset");
    expect_read(ADDR_OCCUPANCY_SUM, 32'h0, "OCCUPANCY_SUM at reset");
    expect_read(ADDR_GRANT_COUNT, 32'h0, "GRANT_COUNT at reset");
    expect_read(ADDR_INJECT, 32'h0, "INJECT at reset");
    check_ecc_counts("at reset");

    // unmapped addresses and read-only registers
    foreach (unmapped[index]) begin
      expect_read(unmapped[index], 32'h0, "unmapped address");
      axi_write(unmapped[index], 32'hFFFF_FFFF);
      expect_read(unmapped[index], 32'h0, "unmapped address after a write");
    end
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_CONFIG, 32'h0);
    axi_write(ADDR_CYCLE_COUNT, 32'h1234);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_CONFIG, {20'h0, 4'd4, 4'd8, 4'(rib_pkg::LINE_BUFFERS)}, "CONFIG after a write");
    expect_read(ADDR_CYCLE_COUNT, 32'h0, "CYCLE_COUNT after a write");
    expect_read(ADDR_COUNTER_CTRL, 32'h0, "COUNTER_CTRL after unmapped writes");
    expect_read(ADDR_INJECT, 32'h0, "INJECT after unmapped writes");

    // counter control, with partial strobes acting on the whole register
    axi_write(ADDR_COUNTER_CTRL, 32'h1, 4'h1);
    expect_read(ADDR_COUNTER_CTRL, 32'h1, "COUNTER_CTRL running");
    axi_read(ADDR_CYCLE_COUNT, first);
    wait_cycles(100);
    axi_read(ADDR_CYCLE_COUNT, second);
    if (second - first < 100 || second - first > 130) begin
      check_failed($sformatf("CYCLE_COUNT advanced %0d over about 110 cycles", second - first));
    end
    axi_write(ADDR_COUNTER_CTRL, 32'h0, 4'h2);
    axi_read(ADDR_CYCLE_COUNT, first);
    wait_cycles(20);
    expect_read(ADDR_CYCLE_COUNT, first, "CYCLE_COUNT stopped");
    axi_write(ADDR_COUNTER_CTRL, 32'h2);
    expect_read(ADDR_COUNTER_CTRL, 32'h0, "COUNTER_CTRL after a clear");
    expect_read(ADDR_CYCLE_COUNT, 32'h0, "CYCLE_COUNT after a clear");

    // exact counts for isolated lines
    axi_write(ADDR_COUNTER_CTRL, 32'h3);
    occupancy_expected = 0;
    for (int source = 0; source < STOPS; source++) begin
      send_lines(source, (source + 1 + source % 4) % STOPS, 1);
      occupancy_expected += 10 + hop_count(source, (source + 1 + source % 4) % STOPS);
      wait_delivered(source + 1, 300);
      wait_cycles(10);
    end
    axi_write(ADDR_COUNTER_CTRL, 32'h0);
    expect_read(ADDR_GRANT_COUNT, 32'd8, "GRANT_COUNT for eight lines");
    expect_read(ADDR_OCCUPANCY_SUM, 32'(occupancy_expected), "OCCUPANCY_SUM for eight isolated lines");
    axi_write(ADDR_COUNTER_CTRL, 32'hFFFF_FFFF);
    window_start = last_write_cycle;
    expect_read(ADDR_COUNTER_CTRL, 32'h1, "COUNTER_CTRL after writing all ones");
    axi_write(ADDR_COUNTER_CTRL, 32'h0);
    window_end = last_write_cycle;
    axi_read(ADDR_CYCLE_COUNT, first);
    if (int'(first) < window_end - window_start - 2 || int'(first) > window_end - window_start + 2) begin
      check_failed($sformatf("CYCLE_COUNT %0d after a clear and %0d cycles of counting", first,
                             window_end - window_start));
    end
    expect_read(ADDR_GRANT_COUNT, 32'h0, "GRANT_COUNT after a clear");
    expect_read(ADDR_OCCUPANCY_SUM, 32'h0, "OCCUPANCY_SUM after a clear");

    // AW before W, W before AW
    axi_write(ADDR_COUNTER_CTRL, 32'h1, 4'hF, 1, 5);
    expect_read(ADDR_COUNTER_CTRL, 32'h1, "COUNTER_CTRL written AW first");
    axi_write(ADDR_COUNTER_CTRL, 32'h0, 4'hF, 2, 5);
    expect_read(ADDR_COUNTER_CTRL, 32'h0, "COUNTER_CTRL written W first");

    // INJECT readback with bit indices that flip nothing
    setup = inject_word(6, 140, 150, 1'b1);
    axi_write(ADDR_INJECT, setup);
    expect_inject_armed(setup, "INJECT armed");
    send_lines(6, 2, 1);
    wait_delivered(9, 300);
    wait_cycles(10);
    expect_read(ADDR_INJECT, setup, "INJECT after the line");

    // all ones: every field set, bit indices that flip nothing
    axi_write(ADDR_INJECT, 32'hFFFF_FFFF);
    expect_inject_armed(32'h000F_FFFF, "INJECT after writing all ones");
    send_lines(7, 0, 1);
    wait_delivered(10, 300);

    // back-to-back accesses with random response stalls
    bready_percent = 50;
    rready_percent = 50;
    for (int index = 0; index < 4; index++) begin
      aw_queue.push_back(ADDR_COUNTER_CTRL);
      w_queue.push_back({4'hF, 32'(index % 2)});
      ar_queue.push_back(index % 2 ? ADDR_ID : ADDR_CONFIG);
    end
    aw_queue.push_back(ADDR_INJECT);
    w_queue.push_back({4'hF, inject_word(1, 199, 198, 1'b0)});
    ar_queue.push_back(ADDR_ECC_COUNT);
    while (b_queue.size() < 5 || r_queue.size() < 5) begin
      @(negedge clk);
      if (cycle > cycle_limit - 10) begin
        check_failed("back-to-back accesses did not complete");
        finish_run();
      end
    end
    for (int index = 0; index < 5; index++) begin
      if (b_queue.pop_front() != 2'b00) begin
        check_failed("back-to-back write not OKAY");
      end
      data = r_queue.pop_front();
      if (index < 4 && data[31:0] != (index % 2 ? ID_VALUE : {20'h0, 4'd4, 4'd8, 4'(rib_pkg::LINE_BUFFERS)})) begin
        check_failed($sformatf("back-to-back read %0d returned %08h", index, data));
      end
    end
    bready_percent = 100;
    rready_percent = 100;
    expect_read(ADDR_COUNTER_CTRL, 32'h1, "COUNTER_CTRL after back-to-back writes");
    expect_inject_armed(inject_word(1, 199, 198, 1'b0), "INJECT after back-to-back writes");
    send_lines(1, 0, 1);
    drain(500);
    check_ecc_counts("after lines with no flip");
  endtask

  // Cycles from first to first + length in which some cw ring has segments r, r+1 and r+2 free,
  // with rings given to the two streams by the lower-free-ring rule. Their segments are disjoint,
  // so each stream's ring choice depends on its own transfers alone.
  function automatic int ring_open_cycles(int upstream, int downstream, int first, int length);
    int busy_until[2][2];
    logic [63:0] blocked[2];
    int streams[2];
    int ring;
    int open_count;
    streams[0] = upstream;
    streams[1] = downstream;
    blocked[0] = '0;
    blocked[1] = '0;
    for (int stream = 0; stream < 2; stream++) begin
      busy_until[stream][0] = -100;
      busy_until[stream][1] = -100;
    end
    for (int stream = 0; stream < 2; stream++) begin
      foreach (grant_log[streams[stream]][index]) begin
        if (grant_log[streams[stream]][index] > busy_until[stream][0]) begin
          ring = 0;
        end else if (grant_log[streams[stream]][index] > busy_until[stream][1]) begin
          ring = 1;
        end else begin
          return -1;
        end
        busy_until[stream][ring] = grant_log[streams[stream]][index] + 11;
        for (int held = 0; held < 12; held++) begin
          if (grant_log[streams[stream]][index] + held - first >= 0 && grant_log[streams[stream]][index] + held - first < length) begin
            blocked[ring][grant_log[streams[stream]][index] + held - first] = 1'b1;
          end
        end
      end
    end
    open_count = 0;
    for (int offset = 0; offset < length; offset++) begin
      if (!blocked[0][offset] || !blocked[1][offset]) begin
        open_count++;
      end
    end
    return open_count;
  endfunction

  // Stop r wants stop r+3 on cw while r+7 streams to r+1 and r+2 to r+4, each at one line per
  // 8 cycles. The streams alternate between the two cw rings, and when their grants on one ring
  // are 4 to 12 cycles apart (mod 16), segments r and r+2 are never free together, so plain round
  // robin never grants the waiting line. It is granted only once urgent, which its wait count
  // allows after 31 ready cycles. The bench replays the streams' rings from their grants, and
  // checks that lower bound only when no ring was open in those first 32 cycles.
  task automatic starved_line(input int stop, input int gap);
    int upstream;
    int downstream;
    int request_to_grant;
    int start;
    int grant;
    int open_cycles;
    int stream_before[2];
    int stream_lines;
    upstream = (stop + 7) % STOPS;
    downstream = (stop + 2) % STOPS;

    // request to grant of the same line alone
    watched_latency = -1;
    watch_next_line[stop] = 1'b1;
    send_lines(stop, (stop + 3) % STOPS, 1);
    while (watched_latency < 0) begin
      @(negedge clk);
    end
    request_to_grant = last_grant[stop] - last_sent_cycle[stop];
    wait_cycles(20);

    pattern = PATTERN_FIXED;
    fixed_dest[upstream] = (stop + 1) % STOPS;
    fixed_dest[downstream] = (stop + 4) % STOPS;
    grant_log[upstream].delete();
    grant_log[downstream].delete();
    tx_lines_left[upstream] = -1;
    tx_lines_left[downstream] = -1;
    tx_auto[upstream] = 1'b1;
    wait_cycles(gap);
    tx_auto[downstream] = 1'b1;

    // An idle stop has set buffers aside for receiving, and a stream reaches full rate only
    // once lines have used them.
    send_lines((stop + 1) % STOPS, upstream, rib_pkg::LINE_BUFFERS - 1);
    send_lines((stop + 4) % STOPS, downstream, rib_pkg::LINE_BUFFERS - 1);
    wait_cycles(200);

    stream_before[0] = pair_delivered[upstream * STOPS + (stop + 1) % STOPS];
    stream_before[1] = pair_delivered[downstream * STOPS + (stop + 4) % STOPS];
    watched_latency = -1;
    watch_next_line[stop] = 1'b1;
    send_lines(stop, (stop + 3) % STOPS, 1);
    start = cycle;
    while (watched_latency < 0 && cycle - start < 400) begin
      @(negedge clk);
    end
    grant = last_grant[stop] - last_sent_cycle[stop];
    open_cycles = ring_open_cycles(upstream, downstream, last_sent_cycle[stop] + request_to_grant, WAIT_LIMIT + 1);
    if (trace) begin
      $display("trace: grants of %0d: %p, of %0d: %p", upstream, grant_log[upstream], downstream, grant_log[downstream]);
    end
    $display("starvation: stop %0d to %0d delivered %0d cycles after its last beat, granted %0d cycles after it (%0d alone), %0d cycles with a ring open in the first %0d",
             stop, (stop + 3) % STOPS, watched_latency, grant, request_to_grant, open_cycles, WAIT_LIMIT + 1);
    if (watched_latency < 0 || watched_latency > URGENT_BOUND) begin
      check_failed($sformatf("line from stop %0d to stop %0d beside two streams took %0d cycles, bound %0d", stop,
                             (stop + 3) % STOPS, watched_latency, URGENT_BOUND));
    end else if (open_cycles == 0 && grant < request_to_grant + WAIT_LIMIT + 1) begin
      check_failed($sformatf("line from stop %0d granted %0d cycles after its request, before %0d ready cycles could make it urgent",
                             stop, grant - request_to_grant, WAIT_LIMIT));
    end

    // the streams go on beside it
    wait_cycles(200 - (cycle - start));
    stream_lines = pair_delivered[upstream * STOPS + (stop + 1) % STOPS] - stream_before[0];
    if (pair_delivered[downstream * STOPS + (stop + 4) % STOPS] - stream_before[1] < stream_lines) begin
      stream_lines = pair_delivered[downstream * STOPS + (stop + 4) % STOPS] - stream_before[1];
    end
    if (stream_lines < 200 / 16) begin
      check_failed($sformatf("the streams beside stop %0d delivered only %0d lines in 200 cycles", stop, stream_lines));
    end
    stop_traffic();
    drain(1000);
  endtask

  // Two lines hold segment v on both cw rings for at most 12 cycles, and a line from stop v to
  // v+2 is refused in between. It is ready for far fewer than the 31 cycles that make a stop
  // urgent, so a one-hop line from stop v+4 to v+5 on a free segment must be granted as if
  // alone. Each round starts one cycle later than the last, so the refusals fall on every phase
  // of the pre-select's pointer.
  task automatic short_refusals(input int victim);
    int bystander;
    int waited;
    bystander = (victim + 4) % STOPS;
    for (int wait_before = 0; wait_before < 8; wait_before++) begin
      wait_cycles(wait_before);
      send_lines((victim + STOPS - 1) % STOPS, (victim + 1) % STOPS, 1);
      send_lines((victim + STOPS - 2) % STOPS, (victim + 1) % STOPS, 1);
      wait_cycles(2);
      send_lines(victim, (victim + 2) % STOPS, 1);
      wait_cycles(2);
      send_lines(bystander, (bystander + 1) % STOPS, 1);
      drain(300);
      waited = last_grant[bystander] - last_sent_cycle[bystander];
      if (trace) begin
        $display("trace: refusals round %0d at stop %0d: victim last beat %0d granted %0d, bystander last beat %0d granted %0d",
                 wait_before, victim, last_sent_cycle[victim], last_grant[victim], last_sent_cycle[bystander],
                 last_grant[bystander]);
      end
      if (waited > REQUEST_TO_GRANT + ROUND_ROBIN_SLACK) begin
        check_failed($sformatf("line from stop %0d to %0d on a free segment granted %0d cycles after its last beat while stop %0d was refused a few times",
                               bystander, (bystander + 1) % STOPS, waited, victim));
      end
    end
  endtask

  // After a ring reset, stop 0 streams lines to stop 6 while stops 1, 2 and 7 stream lines to
  // stop 0, so they contend for its credits and are passed over by the credit filter. Grants are
  // estimated from elem_rx, so a line that waits for the port is counted as waiting longer.
  task automatic shared_destination();
    int sources[4] = '{0, 1, 2, 7};
    int requests[STOPS][$];
    int grants_seen[STOPS] = '{default: 0};
    int previous_sent[STOPS] = '{default: 0};
    int previous_grant[STOPS] = '{default: -100};
    int worst_wait[STOPS] = '{default: 0};
    int delivered_before[STOPS];
    int start;
    int source;
    int head;
    int delivered;
    int longest;
    bit counting;
    ring_reset(20);
    for (int index = 0; index < 4; index++) begin
      source = sources[index];
      fixed_dest[source] = source == 0 ? 6 : 0;
      tx_lines_left[source] = -1;
      grant_log[source].delete();
      previous_sent[source] = last_sent_cycle[source];
      delivered_before[source] = pair_delivered[source * STOPS + fixed_dest[source]];
    end
    pattern = PATTERN_FIXED;
    for (int index = 0; index < 4; index++) begin
      tx_auto[sources[index]] = 1'b1;
    end
    start = cycle;
    counting = 1'b1;
    while (counting || !data_idle()) begin
      @(negedge clk);
      if (counting && cycle - start >= SHARED_CYCLES) begin
        counting = 1'b0;
        stop_traffic();
      end
      if (cycle - start > SHARED_CYCLES + 1000) begin
        check_failed("lines to and from stop 0 did not drain");
        break;
      end
      for (int index = 0; index < 4; index++) begin
        source = sources[index];
        if (last_sent_cycle[source] != previous_sent[source]) begin
          previous_sent[source] = last_sent_cycle[source];
          requests[source].push_back(last_sent_cycle[source]);
        end
        while (grants_seen[source] < grant_log[source].size() && requests[source].size() > 0) begin
          head = requests[source].pop_front() + REQUEST_TO_GRANT;
          if (previous_grant[source] + 2 > head) begin
            head = previous_grant[source] + 2;
          end
          previous_grant[source] = grant_log[source][grants_seen[source]];
          grants_seen[source]++;
          if (previous_grant[source] - head > worst_wait[source]) begin
            worst_wait[source] = previous_grant[source] - head;
          end
        end
        if (requests[source].size() > 0) begin
          head = requests[source][0] + REQUEST_TO_GRANT;
          if (previous_grant[source] + 2 > head) begin
            head = previous_grant[source] + 2;
          end
          if (cycle - head > worst_wait[source]) begin
            worst_wait[source] = cycle - head;
          end
        end
      end
    end
    longest = 0;
    for (int index = 0; index < 4; index++) begin
      source = sources[index];
      delivered = pair_delivered[source * STOPS + fixed_dest[source]] - delivered_before[source];
      $display("starvation: stop %0d delivered %0d lines to stop %0d in %0d cycles, longest wait at the queue head %0d cycles",
               source, delivered, fixed_dest[source], SHARED_CYCLES, worst_wait[source]);
      if (worst_wait[source] > GRANT_BOUND) begin
        check_failed($sformatf("a line from stop %0d to stop %0d waited %0d cycles at the head of its queue, bound %0d",
                               source, fixed_dest[source], worst_wait[source], GRANT_BOUND));
      end
      if (source != 0 && delivered < SHARED_CYCLES / GRANT_BOUND) begin
        check_failed($sformatf("stop %0d delivered %0d lines to stop 0 in %0d cycles, fewer than one per %0d cycles",
                               source, delivered, SHARED_CYCLES, GRANT_BOUND));
      end
      longest = worst_wait[source] > longest ? worst_wait[source] : longest;

      // The free-buffer rule and the arbiter fix every cycle of this case, so the counts are exact.
      if (rib_pkg::LINE_BUFFERS == 4 && source != 0 && delivered != SHARED_DELIVERED[source]) begin
        check_failed($sformatf("stop %0d delivered %0d lines to stop 0 in %0d cycles, the specification gives %0d",
                               source, delivered, SHARED_CYCLES, SHARED_DELIVERED[source]));
      end
    end
    if (rib_pkg::LINE_BUFFERS == 4 && longest != SHARED_WORST_WAIT) begin
      check_failed($sformatf("shared destination: longest wait at the queue head %0d cycles, the specification gives %0d",
                             longest, SHARED_WORST_WAIT));
    end
    for (int stop = 0; stop < STOPS; stop++) begin
      fixed_dest[stop] = (stop + 1) % STOPS;
    end
    drain(1000);
  endtask

  // After a ring reset the other seven stops stream lines to stop 2 while stop 2 sends to each of
  // them, in turn or at random. Grants are estimated from elem_rx, so a line that waits for the port
  // is counted as waiting longer.
  task automatic one_destination(input bit random_ready, input int length);
    int delivered_before[STOPS];
    int delivered[STOPS] = '{default: 0};
    int worst_wait[STOPS] = '{default: 0};
    int worst_ahead[STOPS] = '{default: 0};
    int present_cycle[$];
    int present_source[$];
    int head;
    int present;
    int ahead;
    int most;
    int least;
    string label;
    label = "with every element ready";
    if (random_ready) begin
      label = "at random ready";
    end
    drain(1000);
    ring_reset(20);
    for (int stop = 0; stop < STOPS; stop++) begin
      send_log[stop].delete();
      grant_log[stop].delete();
      delivered_before[stop] = pair_delivered[stop * STOPS + 2];
      tx_lines_left[stop] = -1;
      tx_auto[stop] = stop != 2 || random_ready;
      if (random_ready) begin
        ready_mode[stop] = stop % 2 == 0 ? READY_BURSTS : READY_RANDOM;
      end
    end
    if (!random_ready) begin
      for (int line = 0; line < length / 8; line++) begin
        tx_list[2].push_back((3 + line % 7) % STOPS);
      end
    end
    hot_stop = 2;
    pattern = PATTERN_HOTSPOT;
    wait_cycles(length);
    for (int stop = 0; stop < STOPS; stop++) begin
      delivered[stop] = pair_delivered[stop * STOPS + 2] - delivered_before[stop];
    end
    tx_list[2].delete();
    drain(3000);

    // beat 0 of every line at stop 2
    for (int source = 0; source < STOPS; source++) begin
      if (source != 2 && grant_log[source].size() != send_log[source].size()) begin
        check_failed($sformatf("stop %0d wrote %0d lines to stop 2 and %0d reached its element", source,
                               send_log[source].size(), grant_log[source].size()));
      end
      if (source != 2) begin
        foreach (grant_log[source][line]) begin
          present_cycle.push_back(grant_log[source][line] + RX_OFFSET + hop_count(source, 2));
          present_source.push_back(source);
        end
      end
    end

    // Lines of other stops are counted when their beat 0 reaches elem_rx after this line could
    // first be granted and before its own beat 0, since lines reach the element in order of arrival.
    // Up to LINE_BUFFERS - 1 lines granted earlier can still hold receive buffers at that time, and
    // up to LINE_BUFFERS - 2 lines granted after it on a shorter path can arrive first, because they
    // hold receive buffers together with it. Both are allowed beyond GRANTS_AHEAD.
    most = 0;
    least = length;
    for (int source = 0; source < STOPS; source++) begin
      if (source == 2) begin
        continue;
      end
      for (int line = 0; line < grant_log[source].size() && line < send_log[source].size(); line++) begin
        head = send_log[source][line] + REQUEST_TO_GRANT;
        if (line > 0 && grant_log[source][line - 1] + 2 > head) begin
          head = grant_log[source][line - 1] + 2;
        end
        if (grant_log[source][line] - head > worst_wait[source]) begin
          worst_wait[source] = grant_log[source][line] - head;
        end
        present = grant_log[source][line] + RX_OFFSET + hop_count(source, 2);
        ahead = 0;
        foreach (present_cycle[other]) begin
          if (present_source[other] != source && present_cycle[other] > head && present_cycle[other] < present) begin
            ahead++;
          end
        end
        worst_ahead[source] = ahead > worst_ahead[source] ? ahead : worst_ahead[source];
      end
      $display("starvation: stop %0d delivered %0d lines to stop 2 in %0d cycles %s, longest wait at the queue head %0d cycles, at most %0d lines of other stops ahead",
               source, delivered[source], length, label, worst_wait[source], worst_ahead[source]);
      if (worst_ahead[source] > GRANTS_AHEAD + 2 * rib_pkg::LINE_BUFFERS - 3) begin
        check_failed($sformatf("%0d lines of other stops reached stop 2 ahead of a line from stop %0d after it could be granted, limit %0d",
                               worst_ahead[source], source, GRANTS_AHEAD + 2 * rib_pkg::LINE_BUFFERS - 3));
      end
      if (!random_ready && worst_wait[source] > GRANT_BOUND) begin
        check_failed($sformatf("a line from stop %0d to stop 2 waited %0d cycles at the head of its queue, bound %0d",
                               source, worst_wait[source], GRANT_BOUND));
      end
      most = delivered[source] > most ? delivered[source] : most;
      least = delivered[source] < least ? delivered[source] : least;
    end

    // Stops that wait all the time take one grant in seven, so their grant counts differ by at most
    // one. Lines in flight at the end of the window reach the element in order of arrival, and one
    // on a shorter path can arrive ahead of a line granted just before it, so the delivered counts
    // may differ by one more.
    if (!random_ready && most - least > 2) begin
      check_failed($sformatf("seven stops streaming to stop 2 delivered %0d to %0d lines in %0d cycles", least, most,
                             length));
    end
    for (int stop = 0; stop < STOPS; stop++) begin
      ready_mode[stop] = READY_ALWAYS;
    end
  endtask

  task automatic run_starvation();
    int start;
    cycle_limit = 24000;
    shared_destination();
    one_destination(1'b0, 4000);
    one_destination(1'b1, 3000);
    starved_line(0, 3);
    starved_line(6, 8);
    starved_line(3, 6);
    starved_line(5, 10);
    starved_line(2, 6);
    starved_line(1, 8);
    starved_line(4, 6);
    starved_line(7, 10);
    for (int victim = 0; victim < STOPS; victim++) begin
      short_refusals(victim);
    end
    watched_latency = -1;

    // Stops 6 and 7 stream through segment 0 into stops 1 and 2, which only receive and so take
    // lines faster. A line from 0 to 3 is sent every 150 cycles beside them.
    for (int source = 0; source < STOPS; source++) begin
      tx_auto[source] = source == 6 || source == 7;
    end
    fixed_dest[6] = 1;
    fixed_dest[7] = 2;
    for (int round = 0; round < 4; round++) begin
      wait_cycles(150);
      fixed_dest[6] = fixed_dest[6] == 1 ? 2 : 1;
      fixed_dest[7] = fixed_dest[7] == 1 ? 2 : 1;
      watched_latency = -1;
      watch_next_line[0] = 1'b1;
      send_lines(0, 3, 1);
      start = cycle;
      while (watched_latency < 0) begin
        @(negedge clk);
        if (cycle - start > 300) begin
          break;
        end
      end
      $display("starvation: with segment 0 saturated, line 0 to 3 delivered %0d cycles after its last beat",
               watched_latency);
      if (watched_latency < 0 || watched_latency > URGENT_BOUND) begin
        check_failed($sformatf("line from stop 0 to stop 3 beside saturated streams took %0d cycles, bound %0d",
                               watched_latency, URGENT_BOUND));
      end
    end
    drain(1000);

    // quiet, then every stop at once
    wait_cycles(200);
    for (int source = 0; source < STOPS; source++) begin
      for (int line = 0; line < 6; line++) begin
        tx_list[source].push_back((source + 1 + $urandom_range(6)) % STOPS);
      end
      cmd_auto[source] = 1'b1;
      cmd_left[source] = 4;
    end
    drain(1500);
  endtask

  // Each run has a process of its own, because Verilator turns one process that calls every run
  // into a single C++ function that takes the compiler many minutes.
  bit run_go = 1'b0;
  bit run_done = 1'b0;

  initial begin : sequencer
    for (int stop = 0; stop < STOPS; stop++) begin
      fixed_dest[stop] = (stop + 1) % STOPS;
      ready_mode[stop] = READY_ALWAYS;
      snoop_delay_max[stop] = 0;
      tx_lines_left[stop] = -1;
      cmd_left[stop] = 0;
    end
    @(negedge clk);
    power_on();
    case (test_name)
      "workload", "nearest", "stalls", "hotspot", "back_to_back", "cmd_latency", "snoop", "ecc", "ring_reset", "axi_reset", "axi_regs", "starvation": run_go = 1'b1;
      default: begin
        check_failed($sformatf("unknown run %s", test_name));
        run_done = 1'b1;
      end
    endcase
    wait (run_done);
    drain(3000);
    check_ecc_counts("at the end of the run");
    finish_run();
  end

  initial begin : workload_process
    wait (run_go);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin : nearest_process
    wait (run_go);
    if (test_name == "nearest") begin
      run_nearest();
      run_done = 1'b1;
    end
  end

  initial begin : stalls_process
    wait (run_go);
    if (test_name == "stalls") begin
      run_stalls();
      run_done = 1'b1;
    end
  end

  initial begin : hotspot_process
    wait (run_go);
    if (test_name == "hotspot") begin
      run_hotspot();
      run_done = 1'b1;
    end
  end

  initial begin : back_to_back_process
    wait (run_go);
    if (test_name == "back_to_back") begin
      run_back_to_back();
      run_done = 1'b1;
    end
  end

  initial begin : cmd_latency_process
    wait (run_go);
    if (test_name == "cmd_latency") begin
      run_cmd_latency();
      run_done = 1'b1;
    end
  end

  initial begin : snoop_process
    wait (run_go);
    if (test_name == "snoop") begin
      run_snoop();
      run_done = 1'b1;
    end
  end

  initial begin : ecc_process
    wait (run_go);
    if (test_name == "ecc") begin
      run_ecc();
      run_done = 1'b1;
    end
  end

  initial begin : ring_reset_process
    wait (run_go);
    if (test_name == "ring_reset") begin
      run_ring_reset();
      run_done = 1'b1;
    end
  end

  initial begin : axi_reset_process
    wait (run_go);
    if (test_name == "axi_reset") begin
      run_axi_reset();
      run_done = 1'b1;
    end
  end

  initial begin : axi_regs_process
    wait (run_go);
    if (test_name == "axi_regs") begin
      run_axi_regs();
      run_done = 1'b1;
    end
  end

  initial begin : starvation_process
    wait (run_go);
    if (test_name == "starvation") begin
      run_starvation();
      run_done = 1'b1;
    end
  end

endmodule
