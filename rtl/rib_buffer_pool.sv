// Line buffer pool of one stop with its send, receive and drain control.
module rib_buffer_pool
  import rib_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   output_rst_n,
  input  logic                                   scan_en,
  input  logic [DEST_W-1:0]                      stop_id,

  // ELEMENT LINES
  input  logic                                   send_write,
  input  logic [LINE_BUFFERS-1:0]                send_buffer,
  input  logic                                   send_first,
  input  logic                                   send_last,
  input  logic [STORED_W-1:0]                    send_stored,
  input  logic [TAG_W-1:0]                       send_tag,
  input  logic [DEST_W-1:0]                      send_dest,
  input  logic                                   claim_valid,
  input  logic [LINE_BUFFERS-1:0]                claim,
  output logic                                   offer_valid,
  output logic [LINE_BUFFERS-1:0]                offer,
  output logic [LINE_BUFFERS-1:0][BEATS-1:0]     row_writable,

  // SPINE
  input  logic                                   spine_grant_valid,
  input  logic [1:0]                             spine_grant_ring,
  output logic                                   spine_credit,
  input  logic                                   spine_inject_arm,
  input  logic [7:0]                             spine_inject_bit_a,
  input  logic [7:0]                             spine_inject_bit_b,
  input  logic                                   spine_inject_double,
  output logic                                   spine_inject_pending,

  // RINGS
  input  logic [RINGS-1:0][WORD_W-1:0]           ring_word,
  input  logic [RINGS-1:0][CHECK_W-1:0]          ring_syndrome,
  output logic [RINGS-1:0]                       inject_load,
  output logic [RINGS-1:0][STORED_W-1:0]         inject_stored,
  output logic [RINGS-1:0]                       inject_first,
  output logic [RINGS-1:0]                       inject_last,
  output logic [RINGS-1:0][TAG_W-1:0]            inject_tag,
  output logic [RINGS-1:0][DEST_W-1:0]           inject_dest,

  // DRAIN
  output logic                                   drain_available,
  output logic [STORED_W-1:0]                    drain_stored,
  output logic [TAG_W-1:0]                       drain_tag,
  output logic                                   drain_first,
  output logic                                   drain_last,
  input  logic                                   drain_load
);

  function automatic logic [LINE_BUFFERS-1:0] lowest(logic [LINE_BUFFERS-1:0] candidates);
    return candidates & (~candidates + LINE_BUFFERS'(1));
  endfunction

  // BUFFER STATE
  logic [LINE_BUFFERS-1:0] credited;                              // set aside for receiving, no beat yet
  logic [LINE_BUFFERS-1:0] queued;                                // receiving or draining a line
  logic [LINE_BUFFERS-1:0] filling;                               // element line between beat 0 and beat 7
  logic [LINE_BUFFERS-1:0] waiting;                               // complete line, requested, not granted
  logic [LINE_BUFFERS-1:0] sending;                               // granted line being read onto a ring
  logic [LINE_BUFFERS-1:0][BEATS-1:0] unread;                     // rows holding a beat not yet sent
  logic [LINE_BUFFERS-1:0][BEATS-1:0] unread_next;
  logic [LINE_BUFFERS-1:0][LINE_BUFFERS-1:0] arrived_before;      // lines that arrived before this one
  logic [LINE_BUFFERS-1:0][LINE_BUFFERS-1:0] arrived_before_next;
  logic [LINE_BUFFERS-1:0] queued_next;
  logic [LINE_BUFFERS-1:0][LINE_BUFFERS-1:0] requested_before;    // lines that were requested before this one
  logic [LINE_BUFFERS-1:0][TAG_W-1:0] header_tag;
  logic [LINE_BUFFERS-1:0][DEST_W-1:0] header_dest;

  // LINE BUFFER PORTS
  logic [LINE_BUFFERS-1:0][BEATS-1:0] write_row;
  logic [LINE_BUFFERS-1:0][BEATS-1:0] read_row;
  logic [LINE_BUFFERS-1:0] read_first;
  logic [LINE_BUFFERS-1:0] read_last;
  logic [LINE_BUFFERS-1:0][STORED_W-1:0] read_stored;
  logic [LINE_BUFFERS-1:0] read;
  logic [LINE_BUFFERS-1:0][RINGS-1:0] buffer_ring_write;
  logic [RINGS-1:0][STORED_W-1:0] ring_stored;
  logic [STORED_W-1:0] flip_mask;

  // RECEIVE
  logic [RINGS-1:0] ring_hit;
  logic [RINGS-1:0] ring_first;
  logic [RINGS-1:0] ring_next;
  logic [RINGS-1:0] ring_last;
  logic [RINGS-1:0][TAG_W-1:0] ring_tag;
  logic [RINGS-1:0] receive_active;
  logic [RINGS-1:0][LINE_BUFFERS-1:0] receive_buffer;
  logic [RINGS-1:0][LINE_BUFFERS-1:0] arrive_buffer;
  logic [RINGS-1:0][LINE_BUFFERS-1:0] ring_write_buffer;
  logic [LINE_BUFFERS-1:0] arrive;

  // Several first beats in one cycle take the credited buffers in ring order, lowest buffer first.
  always_comb begin
    logic [LINE_BUFFERS-1:0] remaining;
    remaining = credited;
    for (int ring = 0; ring < RINGS; ring++) begin
      arrive_buffer[ring] = {LINE_BUFFERS{ring_first[ring]}} & lowest(remaining);
      remaining = remaining & ~arrive_buffer[ring];
    end
  end

  for (genvar ring = 0; ring < RINGS; ring++) begin : g_receive
    logic [WORD_W-1:0] word;

    assign word = ring_word[ring];
    assign ring_hit[ring] = word[VALID_BIT] & (word[DEST_LSB +: DEST_W] == stop_id);
    assign ring_first[ring] = ring_hit[ring] & word[FIRST_BIT];
    assign ring_next[ring] = ring_hit[ring] & ~word[FIRST_BIT] & receive_active[ring];
    assign ring_last[ring] = ring_hit[ring] & word[LAST_BIT];
    assign ring_tag[ring] = word[TAG_LSB +: TAG_W];
    assign ring_stored[ring] = {ring_syndrome[ring], word[DATA_W-1:0]};
    assign ring_write_buffer[ring] = arrive_buffer[ring] | ({LINE_BUFFERS{ring_next[ring]}} & receive_buffer[ring]);

    // A first beat with no credited buffer is dropped with the rest of its line.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        receive_active[ring] <= 1'b0;
      end else if (ring_first[ring]) begin
        receive_active[ring] <= |arrive_buffer[ring];
      end else if (ring_last[ring]) begin
        receive_active[ring] <= 1'b0;
      end
      if (ring_first[ring]) begin
        receive_buffer[ring] <= arrive_buffer[ring];
      end
    end
  end

  always_comb begin
    arrive = '0;
    for (int ring = 0; ring < RINGS; ring++) begin
      arrive = arrive | arrive_buffer[ring];
    end
  end

  // ERROR INJECTION
  logic armed;
  logic [7:0] bit_a;
  logic [7:0] bit_b;
  logic flip_double;
  logic [RINGS-1:0] flip_ring;

  always_ff @(posedge clk) begin
    if (spine_inject_arm) begin
      bit_a <= spine_inject_bit_a;
      bit_b <= spine_inject_bit_b;
      flip_double <= spine_inject_double;
    end
  end

  always_ff @(posedge clk) begin
    armed <= output_rst_n & (spine_inject_arm | (armed & ~(|inject_load)));
  end

  assign spine_inject_pending = armed;

  always_comb begin
    for (int index = 0; index < STORED_W; index++) begin
      flip_mask[index] = (bit_a == 8'(index)) | (flip_double & (bit_b == 8'(index)));
    end
  end

  // The flip goes to the lowest ring that loads a beat in this cycle.
  assign flip_ring = {RINGS{armed}} & inject_load & (~inject_load + RINGS'(1));

  // SEND
  logic grant_valid;
  logic [1:0] grant_ring;
  logic [LINE_BUFFERS-1:0] send_head;
  logic [RINGS-1:0] send_active;
  logic [RINGS-1:0][LINE_BUFFERS-1:0] send_buffer_ring;
  logic [RINGS-1:0][LINE_BUFFERS-1:0] ring_select;
  logic [RINGS-1:0][LINE_BUFFERS-1:0] ring_granted;
  logic [LINE_BUFFERS-1:0] send_read;
  logic [LINE_BUFFERS-1:0] granted;
  logic [LINE_BUFFERS-1:0] completed;
  logic [LINE_BUFFERS-1:0] sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= spine_grant_valid;
    end
    grant_ring <= spine_grant_ring;
  end

  for (genvar ring = 0; ring < RINGS; ring++) begin : g_send
    logic grant_here;
    logic [LINE_BUFFERS-1:0] select;
    logic [STORED_W-1:0] stored;
    logic [TAG_W-1:0] tag;
    logic [DEST_W-1:0] dest;

    assign grant_here = grant_valid & (grant_ring == 2'(ring));
    assign ring_granted[ring] = {LINE_BUFFERS{grant_here & ~send_active[ring]}} & send_head;
    assign select = send_active[ring] ? send_buffer_ring[ring] : ring_granted[ring];
    assign ring_select[ring] = select;
    assign inject_load[ring] = |select;

    always_comb begin
      stored = '0;
      tag = '0;
      dest = '0;
      for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
        stored = stored | ({STORED_W{select[buffer]}} & read_stored[buffer]);
        tag = tag | ({TAG_W{select[buffer]}} & header_tag[buffer]);
        dest = dest | ({DEST_W{select[buffer]}} & header_dest[buffer]);
      end
    end

    assign inject_stored[ring] = stored ^ ({STORED_W{flip_ring[ring]}} & flip_mask);
    assign inject_first[ring] = |(select & read_first);
    assign inject_last[ring] = |(select & read_last);
    assign inject_tag[ring] = tag;
    assign inject_dest[ring] = dest;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        send_active[ring] <= 1'b0;
      end else begin
        send_active[ring] <= inject_load[ring] & ~inject_last[ring];
      end
      if (inject_load[ring]) begin
        send_buffer_ring[ring] <= ring_select[ring];
      end
    end
  end

  always_comb begin
    send_read = '0;
    granted = '0;
    for (int ring = 0; ring < RINGS; ring++) begin
      send_read = send_read | ring_select[ring];
      granted = granted | ring_granted[ring];
    end
  end

  // DRAIN
  logic [LINE_BUFFERS-1:0] receive_head;                          // oldest queued line, registered
  logic [LINE_BUFFERS-1:0] receive_head_next;
  logic [LINE_BUFFERS-1:0] drain_read;
  logic [LINE_BUFFERS-1:0] drained;

  always_comb begin
    drain_stored = '0;
    drain_tag = '0;
    drain_first = 1'b0;
    drain_last = 1'b0;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      drain_stored = drain_stored | ({STORED_W{receive_head[buffer]}} & read_stored[buffer]);
      drain_tag = drain_tag | ({TAG_W{receive_head[buffer]}} & header_tag[buffer]);
      drain_first = drain_first | (receive_head[buffer] & read_first[buffer]);
      drain_last = drain_last | (receive_head[buffer] & read_last[buffer]);
    end
  end

  assign drain_available = |receive_head;
  assign drain_read = {LINE_BUFFERS{drain_load}} & receive_head;
  assign read = send_read | drain_read;

  // ALLOCATION
  localparam int RECEIVE_WINDOW = 32;                             // cycles since the last arrival
  localparam int SWAP_RECEIVE = (LINE_BUFFERS > 2) ? 2 : 1;       // receive limit for a buffer back from sending
  localparam int IDLE_CREDITS = (LINE_BUFFERS > 3) ? 2 : 1;       // credited buffers left for a stop that only sends

  logic [LINE_BUFFERS-1:0] claimed;
  logic [LINE_BUFFERS-1:0] send_state;
  logic [LINE_BUFFERS-1:0] receive_state;
  logic [LINE_BUFFERS-1:0] send_freed;
  logic [LINE_BUFFERS-1:0] head_last;
  logic [LINE_BUFFERS-1:0] refill_candidate;
  logic [LINE_BUFFERS-1:0] origin_send;
  logic [LINE_BUFFERS-1:0] origin_receive;
  logic [LINE_BUFFERS-1:0] role_send;                             // last held an outgoing line
  logic [LINE_BUFFERS-1:0] role_receive;                          // last held an incoming line
  logic [5:0] arrival_age;
  logic receiving;                                                // a line arrived in the last 32 cycles
  logic spare;                                                    // fewer than IDLE_CREDITS buffers credited
  logic [LINE_BUFFERS-1:0] set_aside;
  logic [LINE_BUFFERS-1:0] set_aside_stay;
  logic [LINE_BUFFERS-1:0] set_aside_drain;
  logic [LINE_BUFFERS-1:0] offer_stay;
  logic [LINE_BUFFERS-1:0] offer_drain;

  // Buffers freed in this cycle are decided on in this cycle: a send buffer whose beat 7 is read
  // and not refilled, and the drain head whose beat 7 goes to the output register.
  assign claimed = {LINE_BUFFERS{claim_valid}} & claim;
  assign send_state = claimed | filling | waiting | sending;
  assign receive_state = credited | queued;
  assign send_freed = sending & read_last & ~filling & ~claimed;
  assign head_last = receive_head & read_last;
  assign refill_candidate = (granted | (sending & ~read_last)) & ~filling & ~claimed;
  assign origin_send = send_state | (~receive_state & role_send);
  assign origin_receive = receive_state | (~send_state & role_receive);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      role_send <= '0;
      role_receive <= '0;
    end else begin
      role_send <= origin_send;
      role_receive <= origin_receive;
    end
  end

  // Arrivals count from the next cycle, to keep the ring words out of the allocation path. Only
  // first beats that take a credited buffer count, because words left on the rings by a ring
  // reset arrive with none.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_age <= 6'(RECEIVE_WINDOW + 1);
      receiving <= 1'b0;
    end else if (|arrive) begin
      arrival_age <= 6'd1;
      receiving <= 1'b1;
    end else if (arrival_age <= 6'(RECEIVE_WINDOW)) begin
      arrival_age <= arrival_age + 6'd1;
      receiving <= arrival_age < 6'(RECEIVE_WINDOW);
    end
  end

  // A credit is never withdrawn, so beyond the first receive buffer a free buffer is set aside only
  // while fewer than IDLE_CREDITS credited buffers wait for a line. The count is taken from the
  // register before this cycle's arrivals, to keep the ring words out of the allocation path.
  always_comb begin
    int credited_count;
    credited_count = 0;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      credited_count += int'(credited[buffer]);
    end
    spare = credited_count < IDLE_CREDITS;
  end

  // Free buffer decisions: receive_count and slot_open as seen by this buffer.
  function automatic logic takes_receive(int receive_count, logic slot_open, logic from_send,
                                         logic from_receive, logic recent, logic spare);
    logic swap;
    logic keep;
    swap = spare & from_send & recent & (receive_count < SWAP_RECEIVE);
    keep = slot_open & (from_send | (receive_count >= LINE_BUFFERS - 2));
    return (receive_count < 1) | swap
         | (~keep & (receive_count < LINE_BUFFERS - 1) & spare & (recent | from_receive));
  endfunction

  function automatic logic takes_send(int receive_count, logic slot_open, logic from_send,
                                      logic from_receive, logic recent, logic spare);
    logic swap;
    logic keep;
    swap = spare & from_send & recent & (receive_count < SWAP_RECEIVE);
    keep = from_send | (receive_count >= LINE_BUFFERS - 2);
    return slot_open & (receive_count >= 1) & ~swap
         & (keep | ~((receive_count < LINE_BUFFERS - 1) & spare & (recent | from_receive)));
  endfunction

  // At most one buffer is set aside and one given to the element per cycle. Free buffers are
  // taken in index order, and each decision sees the counts left by the ones before it, so every
  // decision is prepared for both cases and the pass below only carries two bits. A refill does
  // not close the element's slot for the free buffers, which then only stay free or are set aside.
  function automatic logic [2*LINE_BUFFERS-1:0] allocate(logic [LINE_BUFFERS-1:0] send_after,
                                                         logic [LINE_BUFFERS-1:0] receive_after,
                                                         logic [LINE_BUFFERS-1:0] refill_from,
                                                         logic [LINE_BUFFERS-1:0] from_send,
                                                         logic [LINE_BUFFERS-1:0] from_receive,
                                                         logic slot_open,
                                                         logic recent,
                                                         logic spare);
    logic [LINE_BUFFERS-1:0] aside;
    logic [LINE_BUFFERS-1:0] give;
    logic [LINE_BUFFERS-1:0] free_after;
    logic [LINE_BUFFERS-1:0] receive_open;
    logic [LINE_BUFFERS-1:0] receive_closed;
    logic [LINE_BUFFERS-1:0] send_open;
    logic [LINE_BUFFERS-1:0] send_counted;
    logic open;
    logic refill_taken;
    logic aside_taken;
    logic give_taken;
    int send_count;
    int receive_count;

    // Counts after this cycle
    send_count = 0;
    receive_count = 0;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      send_count += int'(send_after[buffer]);
      receive_count += int'(receive_after[buffer]);
    end
    free_after = ~(send_after | receive_after);
    open = slot_open & (send_count < LINE_BUFFERS - 1);

    // Refill
    give = '0;
    if (slot_open & (receive_count >= 1) & ~(spare & recent & (receive_count < SWAP_RECEIVE))) begin
      give = lowest(refill_from);
    end
    refill_taken = |give;

    // Decisions
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      receive_open[buffer] = takes_receive(receive_count, open, from_send[buffer], from_receive[buffer], recent,
                                           spare);
      receive_closed[buffer] = takes_receive(receive_count, 1'b0, from_send[buffer], from_receive[buffer], recent,
                                             spare);
      send_open[buffer] = takes_send(receive_count, open, from_send[buffer], from_receive[buffer], recent, spare);
      send_counted[buffer] = takes_send(receive_count + 1, open, from_send[buffer], from_receive[buffer], recent,
                                        spare);
    end

    // Pass in index order
    aside = '0;
    aside_taken = 1'b0;
    give_taken = 1'b0;
    for (int buffer = 0; buffer < LINE_BUFFERS; buffer++) begin
      aside[buffer] = free_after[buffer] & ~aside_taken & (give_taken ? receive_closed[buffer] : receive_open[buffer]);
      give[buffer] = give[buffer]
                   | (free_after[buffer] & ~give_taken & ~refill_taken
                      & (aside_taken ? send_counted[buffer] : send_open[buffer]));
      aside_taken = aside_taken | aside[buffer];
      give_taken = give_taken | (free_after[buffer] & give[buffer]);
    end

    return {aside, give};
  endfunction

  // Both outcomes of the drain are prepared, because drain_load follows elem_rx_ready late in the cycle.
  assign {set_aside_stay, offer_stay} = allocate(send_state & ~send_freed, receive_state, refill_candidate,
                                                origin_send, origin_receive, ~claim_valid, receiving, spare);
  assign {set_aside_drain, offer_drain} = allocate(send_state & ~send_freed, receive_state & ~head_last,
                                                  refill_candidate, origin_send, origin_receive, ~claim_valid,
                                                  receiving, spare);
  assign set_aside = drain_load ? set_aside_drain : set_aside_stay;
  assign offer = drain_load ? offer_drain : offer_stay;
  assign offer_valid = |offer;

  always_ff @(posedge clk) begin
    spine_credit <= output_rst_n & (|set_aside);
  end

  // PER BUFFER STATE
  for (genvar buffer = 0; buffer < LINE_BUFFERS; buffer++) begin : g_buffer
    localparam logic [LINE_BUFFERS-1:0] SELF = LINE_BUFFERS'(1) << buffer;
    localparam logic [LINE_BUFFERS-1:0] LOWER = SELF - LINE_BUFFERS'(1);
    logic write;
    logic [RINGS-1:0] arrive_ring;
    logic [TAG_W-1:0] tag_in;

    // Events
    assign read_first[buffer] = read_row[buffer][0];
    assign read_last[buffer] = read_row[buffer][BEATS-1];
    assign completed[buffer] = send_write & send_last & send_buffer[buffer];
    assign sent[buffer] = send_read[buffer] & read_last[buffer];
    assign drained[buffer] = drain_read[buffer] & read_last[buffer];
    assign write = send_write & send_buffer[buffer];

    for (genvar ring = 0; ring < RINGS; ring++) begin : g_ring
      assign buffer_ring_write[buffer][ring] = ring_write_buffer[ring][buffer];
      assign arrive_ring[ring] = arrive_buffer[ring][buffer];
    end

    // Order of lines
    assign send_head[buffer] = waiting[buffer] & ~(|(waiting & requested_before[buffer]));
    assign receive_head_next[buffer] = queued_next[buffer] & ~(|(queued_next & arrived_before_next[buffer]));

    assign arrived_before_next[buffer] = arrive[buffer] ? (queued | (arrive & LOWER)) & ~SELF
                                                        : arrived_before[buffer] & ~arrive;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived_before[buffer] <= '0;
        requested_before[buffer] <= '0;
      end else begin
        arrived_before[buffer] <= arrived_before_next[buffer];
        if (completed[buffer]) begin
          requested_before[buffer] <= waiting & ~SELF;
        end else begin
          requested_before[buffer] <= requested_before[buffer] & ~completed;
        end
      end
    end

    // A row may take the element's next beat once its old beat has been sent.
    assign unread_next[buffer] = (unread[buffer] & ~({BEATS{send_read[buffer]}} & read_row[buffer]))
                               | ({BEATS{write}} & write_row[buffer]);
    assign row_writable[buffer] = ~unread_next[buffer];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        unread[buffer] <= '0;
      end else begin
        unread[buffer] <= unread_next[buffer];
      end
    end

    // Header
    always_comb begin
      tag_in = '0;
      for (int ring = 0; ring < RINGS; ring++) begin
        tag_in = tag_in | ({TAG_W{arrive_ring[ring]}} & ring_tag[ring]);
      end
    end

    always_ff @(posedge clk) begin
      if (write & send_first) begin
        header_tag[buffer] <= send_tag;
        header_dest[buffer] <= send_dest;
      end else if (arrive[buffer]) begin
        header_tag[buffer] <= tag_in;
      end
    end

    rib_line_buffer u_line_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .send_write  (write),
      .send_stored (send_stored),
      .ring_write  (buffer_ring_write[buffer]),
      .ring_stored (ring_stored),
      .write_row   (write_row[buffer]),
      .read        (read[buffer]),
      .read_row    (read_row[buffer]),
      .read_stored (read_stored[buffer])
    );
  end

  // STATE UPDATE
  assign queued_next = (queued | arrive) & ~drained;

  // The drain head is registered to keep the head search out of the checker path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_head <= '0;
    end else begin
      receive_head <= receive_head_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credited <= '0;
      queued <= '0;
      filling <= '0;
      waiting <= '0;
      sending <= '0;
    end else begin
      credited <= (credited & ~arrive) | set_aside;
      queued <= queued_next;
      filling <= (filling | ({LINE_BUFFERS{send_write & send_first}} & send_buffer)) & ~completed;
      waiting <= (waiting | completed) & ~granted;
      sending <= (sending | granted) & ~sent;
    end
  end

endmodule
