// Buffer pool invariants and the reach of the pool_keep mutant, bound into every buffer pool.
module rib_pool_properties
  import rib_pkg::*;
(
  input logic                                clk,
  input logic                                rst_n,
  input logic                                claim_valid,
  input logic [LINE_BUFFERS-1:0]             claim,
  input logic                                send_write,
  input logic [LINE_BUFFERS-1:0]             send_buffer,
  input logic                                send_first,
  input logic                                send_last,
  input logic [LINE_BUFFERS-1:0]             credited,
  input logic [LINE_BUFFERS-1:0]             queued,
  input logic [LINE_BUFFERS-1:0]             filling,
  input logic [LINE_BUFFERS-1:0]             waiting,
  input logic [LINE_BUFFERS-1:0]             sending,
  input logic [LINE_BUFFERS-1:0][BEATS-1:0]  read_row,
  input logic [LINE_BUFFERS-1:0]             receive_head,
  input logic                                drain_available,
  input logic                                drain_load,
  input logic [LINE_BUFFERS-1:0]             arrive,
  input logic [LINE_BUFFERS-1:0]             drained,
  input logic [LINE_BUFFERS-1:0]             send_state,
  input logic [LINE_BUFFERS-1:0]             receive_state,
  input logic [LINE_BUFFERS-1:0]             send_freed,
  input logic [LINE_BUFFERS-1:0]             origin_send,
  input logic [LINE_BUFFERS-1:0]             origin_receive,
  input logic [LINE_BUFFERS-1:0]             role_send,
  input logic [LINE_BUFFERS-1:0]             role_receive,
  input logic [5:0]                          arrival_age,
  input logic                                receiving,
  input logic [LINE_BUFFERS-1:0]             set_aside,
  input logic [LINE_BUFFERS-1:0]             offer,
  input logic [LINE_BUFFERS-1:0]             set_aside_stay,
  input logic [LINE_BUFFERS-1:0]             offer_stay,
  input logic [LINE_BUFFERS-1:0][BEATS-1:0]  write_row,
  input logic [LINE_BUFFERS-1:0][BEATS-1:0]  unread,
  input logic [RINGS-1:0]                    send_active,
  input logic [RINGS-1:0][LINE_BUFFERS-1:0]  send_buffer_ring,
  input logic [RINGS-1:0]                    receive_active,
  input logic [RINGS-1:0][LINE_BUFFERS-1:0]  receive_buffer,
  input logic [RINGS-1:0][WORD_W-1:0]        ring_word,
  input logic [DEST_W-1:0]                   stop_id,
  input logic                                grant_valid,
  input logic [LINE_BUFFERS-1:0][LINE_BUFFERS-1:0] requested_before,
  input logic [LINE_BUFFERS-1:0][LINE_BUFFERS-1:0] arrived_before,
  input logic                                drain_output_valid,
  input logic [2:0]                          element_beat,
  input logic [LINE_BUFFERS-1:0]             element_buffer,
  input logic                                element_ready
);

  localparam int WINDOW = 32;
  localparam int IDLE_CREDITS = (LINE_BUFFERS > 3) ? 2 : 1;

  function automatic int count(logic [LINE_BUFFERS-1:0] bits);
    int total;
    total = 0;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      total += int'(bits[buffer]);
    end
    return total;
  endfunction

  function automatic logic [LINE_BUFFERS-1:0] send_ring_buffers();
    logic [LINE_BUFFERS-1:0] buffers;
    buffers = '0;
    for (int ring = 0; ring < RINGS; ring++) begin
      buffers = buffers | ({LINE_BUFFERS{send_active[ring]}} & send_buffer_ring[ring]);
    end
    return buffers;
  endfunction

  function automatic logic [LINE_BUFFERS-1:0] unread_column(logic [2:0] beat);
    logic [LINE_BUFFERS-1:0] column;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      column[buffer] = unread[buffer][beat];
    end
    return column;
  endfunction

  // HISTORY SINCE RESET
  // reset_seen keeps the checks off until the pool has been reset once. started is low in the
  // first cycle after a reset, when no buffer is receiving yet.
  logic reset_seen = 1'b0;
  logic started;
  logic arrived;                                                 // a line has arrived since reset
  logic arrived_earlier;                                         // and not only in the last cycle
  logic pair_seen;                                               // two buffers were receiving

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | ~rst_n;
    started <= rst_n;
    if (!rst_n) begin
      arrived <= 1'b0;
      arrived_earlier <= 1'b0;
      pair_seen <= 1'b0;
    end else begin
      arrived <= arrived | (|arrive);
      arrived_earlier <= arrived;
      pair_seen <= pair_seen | (count(credited | queued) >= 2);
    end
  end

  logic checking;
  assign checking = reset_seen & rst_n;

  // RING LINES
  // The only assumption: a line to this stop comes on one ring as eight words in consecutive
  // cycles, beat 0 marked first and beat 7 marked last. Other words addressed here that are not
  // marked first may come at any time (words left by a ring reset), and the pool drops them.
  logic [RINGS-1:0][2:0] line_beat;                              // beats of this ring's line so far

  for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring_line
    logic hit;
    logic first;
    logic last;

    assign hit = ring_word[ring][VALID_BIT] & (ring_word[ring][DEST_LSB +: DEST_W] == stop_id);
    assign first = ring_word[ring][FIRST_BIT];
    assign last = ring_word[ring][LAST_BIT];

    always_comb begin
      if (rst_n) begin
        if (line_beat[ring] != '0) begin
          assume (hit && !first && last == (line_beat[ring] == 3'(BEATS - 1)));
        end else if (hit && first) begin
          assume (!last);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_beat[ring] <= '0;
      end else if (line_beat[ring] != '0) begin
        line_beat[ring] <= line_beat[ring] + 3'd1;
      end else if (hit && first) begin
        line_beat[ring] <= 3'd1;
      end
    end
  end

  // SPECIFICATION INVARIANTS
  int receive_total;
  int send_total;
  logic [LINE_BUFFERS-1:0] credit_held;                          // credited and not taken by a line

  assign receive_total = count(credited | queued);
  assign send_total = count(send_state);

  always_ff @(posedge clk) begin
    credit_held <= credited & ~arrive;
  end

  always_comb begin
    if (checking) begin
      assert (count(set_aside) <= 1);
      assert (count(offer) <= 1);
      assert ((offer & set_aside) == '0);
      assert ((set_aside & (credited | (queued & ~drained))) == '0);
      assert (!(send_write && |(send_buffer & (credited | queued))));
      if (started) begin
        assert (receive_total >= 1 && receive_total <= LINE_BUFFERS - 1);
        assert (send_total <= LINE_BUFFERS - 1);
        assert (count(credited) <= IDLE_CREDITS);
        assert ((credit_held & ~credited) == '0);
      end
    end
  end

  // STATE OF THE MUTANT
  // pool_keep makes the give decision of the stay allocation ignore 'from_send or at least two
  // receiving'. Its offer differs from the pool's at the first free buffer of the pass that the
  // pool does not give, while no give or refill is taken before it, the element's slot is open,
  // the buffer did not last send, the window is open or it last received, fewer than IDLE_CREDITS
  // buffers are credited, and exactly one buffer is receiving when the pass reaches it.
  logic [LINE_BUFFERS-1:0] send_after;
  logic [LINE_BUFFERS-1:0] free_stay;
  logic [LINE_BUFFERS-1:0] keep_differs;
  logic slot_open;
  logic refill_taken;
  logic mutant_state;

  assign send_after = send_state & ~send_freed;
  assign free_stay = ~(send_after | receive_state);
  assign slot_open = ~claim_valid & (count(send_after) < LINE_BUFFERS - 1);
  assign refill_taken = |(offer_stay & ~free_stay);

  for (genvar buffer = 0; buffer < LINE_BUFFERS; buffer++) begin : g_keep
    localparam logic [LINE_BUFFERS-1:0] LOWER = (LINE_BUFFERS'(1) << buffer) - LINE_BUFFERS'(1);
    logic aside_before;
    logic give_before;

    assign aside_before = |(set_aside_stay & LOWER);
    assign give_before = |(offer_stay & free_stay & LOWER);
    assign keep_differs[buffer] = free_stay[buffer] & slot_open & ~refill_taken & ~give_before
                                & ~origin_send[buffer] & (receiving | origin_receive[buffer])
                                & (count(credited) < IDLE_CREDITS)
                                & (count(receive_state) + int'(aside_before) == 1);
  end

  assign mutant_state = |keep_differs;

  always_comb begin
    if (checking) begin
      pool_keep_state : assert (!(mutant_state && !drain_load));
    end
  end

  // REACH
  always_comb begin
    if (checking && started) begin
      cover (mutant_state);
      cover (receive_total == LINE_BUFFERS - 1);
      cover (|(set_aside & send_freed));
      cover (|(set_aside & drained));
      cover (refill_taken && !drain_load);
      cover (drain_output_valid && !drain_load && drain_available);
    end
  end

`ifndef SPEC_ONLY
  // STRENGTHENING
  function automatic logic [BEATS-1:0] row(logic [2:0] index);
    return BEATS'(1) << index;
  endfunction

  function automatic logic single_row(logic [BEATS-1:0] rows);
    return rows != '0 && (rows & (rows - BEATS'(1))) == '0;
  endfunction

  function automatic logic [BEATS-1:0] rows_below(logic [BEATS-1:0] onehot);
    return onehot - BEATS'(1);
  endfunction

  logic [LINE_BUFFERS-1:0] fresh;                                // never used since reset
  logic [LINE_BUFFERS-1:0] ring_filled;                          // buffers taking a ring line
  logic [2:0] written;

  always_comb begin
    ring_filled = '0;
    for (int ring = 0; ring < RINGS; ring++) begin
      ring_filled = ring_filled | ({LINE_BUFFERS{receive_active[ring]}} & receive_buffer[ring]);
    end
  end

  assign written = element_beat - 3'(send_write);

  assign fresh = ~(send_state | receive_state | role_send | role_receive);

  // Element port
  logic line_open;
  logic [LINE_BUFFERS-1:0] beat_buffer;

  assign line_open = (element_beat != '0 && !(send_write && send_first)) || (send_write && send_last);
  assign beat_buffer = (element_beat == '0) ? ({LINE_BUFFERS{claim_valid}} & claim) : element_buffer;

  always_comb begin
    if (checking && started) begin
      assert (!claim_valid || count(claim) == 1);
      assert (element_beat == '0 || count(element_buffer) == 1);
      assert (filling == (line_open ? element_buffer : '0));
      if (send_write) begin
        assert (send_first == (element_beat == 3'd1) && send_last == (element_beat == 3'd0));
        assert (send_buffer == (send_first ? claim : element_buffer));
        assert (!send_first || (claim_valid && element_buffer == claim));
      end
      if (element_ready) begin
        assert (|(beat_buffer & ~unread_column(element_beat)));
      end
      assert ((({LINE_BUFFERS{claim_valid}} & claim) & (filling | waiting)) == '0);
    end
  end

  // Steps of the unreachability argument
  always_comb begin
    if (checking && started) begin
      step_1_pair_kept : assert (!pair_seen || receive_total >= 2);
      step_2_single_is_buffer_0 : assert (receive_total != 1 || receive_state == LINE_BUFFERS'(1));
      step_3_after_first_arrival : assert (!mutant_state || (arrived && !arrived_earlier));
      step_4_drain_loads : assert (!(arrived && !arrived_earlier) || drain_load);
    end
  end

  always_comb begin
    if (checking && started) begin
      // Arrival and request order
      for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
        assert (!arrived_before[buffer][buffer] && !requested_before[buffer][buffer]);
        assert (receive_head[buffer] == (queued[buffer] && (queued & arrived_before[buffer]) == '0));
        for (int other = 0; other < LINE_BUFFERS; other++) begin
          if (other != buffer && queued[buffer] && queued[other]) begin
            assert (arrived_before[buffer][other] != arrived_before[other][buffer]);
            for (int third = 0; third < LINE_BUFFERS; third++) begin
              if (queued[third] && arrived_before[buffer][other] && arrived_before[other][third]) begin
                assert (arrived_before[buffer][third]);
              end
            end
          end
          if (other != buffer && waiting[buffer] && waiting[other]) begin
            assert (requested_before[buffer][other] != requested_before[other][buffer]);
            for (int third = 0; third < LINE_BUFFERS; third++) begin
              if (waiting[third] && requested_before[buffer][other] && requested_before[other][third]) begin
                assert (requested_before[buffer][third]);
              end
            end
          end
        end
      end

      // Ring lines
      for (int ring = 0; ring < RINGS; ring++) begin
        if (receive_active[ring]) begin
          assert (line_beat[ring] != '0 && count(receive_buffer[ring]) == 1);
          assert ((receive_buffer[ring] & ~queued) == '0);
          for (int other = 0; other < RINGS; other++) begin
            if (other != ring && receive_active[other]) begin
              assert ((receive_buffer[ring] & receive_buffer[other]) == '0);
            end
          end
          for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
            if (receive_buffer[ring][buffer]) begin
              assert (write_row[buffer] == row(line_beat[ring]));
              assert (read_row[buffer] < write_row[buffer]);
            end
          end
        end
      end

      // Send rings
      for (int ring = 0; ring < RINGS; ring++) begin
        if (send_active[ring]) begin
          assert (count(send_buffer_ring[ring]) == 1);
          for (int other = 0; other < RINGS; other++) begin
            if (other != ring && send_active[other]) begin
              assert ((send_buffer_ring[ring] & send_buffer_ring[other]) == '0);
            end
          end
        end
      end
      assert (sending == send_ring_buffers());
      assert ((waiting & (sending | filling)) == '0);

      // Row pointers and unsent rows
      for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
        assert (single_row(read_row[buffer]) && single_row(write_row[buffer]));
        if (sending[buffer]) begin
          assert (read_row[buffer] != BEATS'(1));
        end else if (!receive_head[buffer]) begin
          assert (read_row[buffer] == BEATS'(1));
        end
        if (filling[buffer]) begin
          assert (write_row[buffer] == row(written));
        end else if (!ring_filled[buffer]) begin
          assert (write_row[buffer] == BEATS'(1));
        end
        if (waiting[buffer]) begin
          assert (unread[buffer] == '1);
        end else if (sending[buffer] && filling[buffer]) begin
          assert (unread[buffer] == (~rows_below(read_row[buffer]) | rows_below(write_row[buffer])));
          assert (write_row[buffer] <= read_row[buffer]);
        end else if (sending[buffer]) begin
          assert (unread[buffer] == ~rows_below(read_row[buffer]));
        end else if (filling[buffer]) begin
          assert (unread[buffer] == rows_below(write_row[buffer]));
        end else begin
          assert (unread[buffer] == '0);
        end
      end
    end
  end

  always_comb begin
    if (checking) begin
      assert ((credited & queued) == '0);
      assert (((credited | queued) & (filling | waiting | sending | ({LINE_BUFFERS{claim_valid}} & claim))) == '0);
      assert (count(receive_head) <= 1);
      assert ((receive_head & ~queued) == '0);
      assert ((queued == '0) == (receive_head == '0));
      assert (arrival_age >= 1 && arrival_age <= WINDOW + 1);
      assert (receiving == (arrival_age <= WINDOW));
      if (!started) begin
        assert (credited == '0 && queued == '0 && role_send == '0 && role_receive == '0);
        assert (filling == '0 && waiting == '0 && sending == '0 && receive_head == '0);
        assert (!claim_valid && !send_write && element_beat == '0 && !element_ready);
        assert (send_active == '0 && receive_active == '0 && !grant_valid && line_beat == '0);
        assert (unread == '0 && requested_before == '0 && arrived_before == '0);
        for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
          assert (read_row[buffer] == BEATS'(1) && write_row[buffer] == BEATS'(1));
        end
        assert (!receiving && !arrived && !drain_output_valid);
      end else begin
        if (receive_total == 1) begin
          assert ((role_receive & ~LINE_BUFFERS'(1)) == '0);
        end
        if (!arrived) begin
          assert (credited == LINE_BUFFERS'(1) && queued == '0 && !drain_output_valid);
          assert (arrival_age == 6'(WINDOW + 1) && read_row[0] == BEATS'(1));
        end else if (!arrived_earlier) begin
          assert (credited == '0 && queued == LINE_BUFFERS'(1) && !drain_output_valid);
          assert (arrival_age == 6'd1 && read_row[0] == BEATS'(1));
        end else if (receive_total == 1) begin
          assert (fresh == '0);
        end
      end
    end
  end
`endif

endmodule

bind rib_buffer_pool rib_pool_properties u_pool_properties (
  .*,
  .drain_output_valid (u_rx_port.elem_rx_valid),
  .element_beat       (u_tx_port.beat),
  .element_buffer     (u_tx_port.line_buffer),
  .element_ready      (u_tx_port.elem_tx_ready)
);
