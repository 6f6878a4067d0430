// Line pool: write queues, segment lists, bank crossbar and tile read engine.
module vsb_pool #(
  parameter int NUM_BANKS = 10,
  parameter int HEAD_BITS = 24   // segment, word, bank and row of a line's first word
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rx_rst,
  input  logic         qtr_phase,
  input  logic [3:0]   ent_valid,
  input  logic [7:0]   ent_kind,
  input  logic [255:0] ent_data,
  output logic [3:0]   ent_ready,
  input  logic [3:0]   rx_lost,
  input  logic [3:0]   rx_lost_room,
  input  logic [15:0]  rx_lost_tag,
  output logic         ev_valid,
  output logic [1:0]   ev_stream,
  output logic [1:0]   ev_kind,
  output logic [63:0]  ev_data,
  output logic [HEAD_BITS-1:0] ev_head,
  input  logic         ev_ready,
  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [1:0]   tile_stream,
  input  logic [15:0]  tile_frame,
  input  logic [15:0]  tile_line,
  input  logic [3:0]   tile_count,
  input  logic [12:0]  tile_wc,
  input  logic [1:0]   tile_dt,
  input  logic [13:0]  tile_pixels,
  input  logic [63:0]  tile_ts,
  input  logic [HEAD_BITS-1:0] tile_head,
  output logic         lk_valid,
  output logic [1:0]   lk_kind,
  output logic [63:0]  lk_data,
  output logic [6:0]   lk_seg,
  output logic         lk_seg_last,
  input  logic [1:0]   rt_credit,
  input  logic         rt_free_valid,
  input  logic [6:0]   rt_free_seg,
  output logic [31:0]  dropped
);

  localparam int SEGMENTS = NUM_BANKS * 8;
  localparam int SEG_BITS = $clog2(SEGMENTS);   // table index, 6 bits at eight banks
  localparam int STREAMS = 4;
  localparam int READER = 4;          // crossbar requester of the read engine
  localparam int RETURNS = 4;         // list requester of the returned segments
  localparam int RETURN_DEPTH = 4;

  localparam logic [1:0] DATA       = 2'd0;
  localparam logic [1:0] LINE_START = 2'd1;
  localparam logic [1:0] LINE_END   = 2'd2;
  localparam logic [1:0] FRAME_END  = 2'd3;

  // List operations
  localparam logic [1:0] OP_START = 2'd0;   // line start
  localparam logic [1:0] OP_GROW  = 2'd1;   // next segment of a line
  localparam logic [1:0] OP_LINK  = 2'd2;   // good line joins the stream's chain
  localparam logic [1:0] OP_FREE  = 2'd3;   // chain back to the free list

  // Read engine states
  localparam logic [1:0] READ_IDLE = 2'd0;
  localparam logic [1:0] READ_DESC = 2'd1;
  localparam logic [1:0] READ_DATA = 2'd2;

  // SEGMENT BASE TABLE

  logic [NUM_BANKS-1:0] base_bank [SEGMENTS];
  logic [3:0]           base_index [SEGMENTS];
  logic [7:0]           base_row [SEGMENTS];

  for (genvar s = 0; s < SEGMENTS; s++) begin : g_base
    assign base_bank[s] = NUM_BANKS'(1) << ((32 * s) % NUM_BANKS);
    assign base_index[s] = 4'((32 * s) % NUM_BANKS);
    assign base_row[s] = 8'((32 * s) / NUM_BANKS);
  end

  function automatic logic [3:0] bank_index(logic [NUM_BANKS-1:0] one_hot);
    bank_index = 4'd0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_index = bank_index | (one_hot[b] ? 4'(b) : 4'd0);
    end
  endfunction

  // ASSERTION GUARD

  // Flops start unknown, and the synchronized reset reaches us a few cycles after
  // power-up, so the checks wait for our first reset. Only assertions read it, and
  // synthesis removes it with them.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // CROSSINGS

  // Each clk_core input lands on a flop before any logic, since it has only one
  // clk_core cycle from its mid-cycle launch to our edge. The copy of qtr_phase
  // is a cycle old, so its inverse marks the phase cycle.
  logic       phase_q;
  logic       phase;
  logic       rx_rst_q;
  logic [1:0] credit_in;
  logic       return_valid;
  logic [6:0] return_seg;

  always_ff @(posedge clk) begin
    phase_q <= qtr_phase;
    rx_rst_q <= rx_rst;
  end

  assign phase = !phase_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 2'd0;
      return_valid <= 1'b0;
    end else begin
      credit_in <= rt_credit;
      return_valid <= rt_free_valid;
    end
    return_seg <= rt_free_seg;
  end

  // SHARED SIGNALS

  logic [SEGMENTS-1:0][6:0] next_seg;   // free list and stream chains
  logic [6:0]             free_head;
  logic [6:0]             free_tail;
  logic                   free_empty;
  logic [NUM_BANKS-1:0]   free_bank;
  logic [7:0]             free_row;

  logic [4:0]             list_request;
  logic [4:0]             list_grant;
  logic [1:0]             list_op [STREAMS];
  logic [6:0]             line_head [STREAMS];
  logic [HEAD_BITS-1:0]   line_start [STREAMS];
  logic [6:0]             line_cur [STREAMS];
  logic [6:0]             last_good [STREAMS];
  logic [STREAMS-1:0]     link_valid;
  logic [STREAMS-1:0]     line_shared;
  logic [STREAMS-1:0]     own_any;
  logic [6:0]             own_head [STREAMS];
  logic [STREAMS-1:0]     write_room;
  logic [6:0]             return_head;

  logic [4:0]             xbar_valid;
  logic [5*NUM_BANKS-1:0] xbar_bank;
  logic [39:0]            xbar_row;
  logic [255:0]           xbar_wdata;
  logic [4:0]             xbar_grant;
  logic [63:0]            rd_data;

  logic [STREAMS-1:0]     event_request;
  logic [STREAMS-1:0]     event_grant;
  logic [1:0]             head_kind [STREAMS];
  logic [63:0]            event_data [STREAMS];

  assign free_bank = base_bank[free_head[SEG_BITS-1:0]];
  assign free_row = base_row[free_head[SEG_BITS-1:0]];

  // WRITE QUEUES AND LINE STATE

  for (genvar n = 0; n < STREAMS; n++) begin : g_stream
    logic [65:0]          entry [4];
    logic [1:0]           write_ptr;
    logic [1:0]           read_ptr;
    logic [2:0]           count;
    logic                 take;
    logic                 report;        // LINE_END outside a line, discarded
    logic                 cut;
    logic                 push;
    logic                 pop;
    logic                 rx_open;       // LINE_START queued, its LINE_END not yet
    logic [63:0]          head_data;
    logic                 head_valid;
    logic                 is_data;
    logic                 is_start;
    logic                 is_end;
    logic                 in_line;
    logic                 drop;          // line dropped by the pool
    logic                 op_done;
    logic [5:0]           seg_words;     // 32 when the segment is full
    logic [NUM_BANKS-1:0] bank;
    logic [7:0]           row;
    logic [5:0]           keep_words;    // write point after the last kept line
    logic [NUM_BANKS-1:0] keep_bank;
    logic [7:0]           keep_row;
    logic                 alloc_mine;
    logic                 rewind;
    logic                 skip;
    logic                 pool_drop;
    logic                 end_drop;
    logic                 lost;
    logic                 lost_counted;
    logic [3:0]           head_tag;      // tag of the line at the queue head
    logic [3:0]           drop_tag;
    logic [15:0]          room_mask;     // lines the receiver dropped for room, by tag
    logic                 drop_counted;
    logic [8:0]           drops_sum;
    logic [7:0]           drops;

    // Receiver link
    assign take = phase && ent_valid[n] && ent_ready[n] && !rx_rst_q;
    assign report = take && ent_kind[2*n +: 2] == LINE_END && !rx_open;
    assign cut = rx_rst_q && rx_open;
    assign push = (take && !report) || cut;

    always_ff @(posedge clk) begin
      if (!phase) begin
        ent_ready[n] <= !rst && !rx_rst_q && count <= 3'd2;
      end
    end

    // A receiver reset closes the line it left open with a LINE_END that the
    // pool drops, marked in bit 2 so that the pool counts it. The ready rule
    // leaves one entry free for it.
    always_ff @(posedge clk) begin
      if (take) begin
        entry[write_ptr] <= {ent_kind[2*n +: 2], ent_data[64*n +: 64]};
      end else if (cut) begin
        entry[write_ptr] <= {LINE_END, 64'd6};
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_ptr <= 2'd0;
        read_ptr <= 2'd0;
        count <= 3'd0;
        rx_open <= 1'b0;
      end else begin
        if (push) begin
          write_ptr <= write_ptr + 2'd1;
        end
        if (pop) begin
          read_ptr <= read_ptr + 2'd1;
        end
        count <= count + {2'd0, push} - {2'd0, pop};
        if (cut) begin
          rx_open <= 1'b0;
        end else if (take && ent_kind[2*n +: 2] == LINE_START) begin
          rx_open <= 1'b1;
        end else if (take && ent_kind[2*n +: 2] == LINE_END) begin
          rx_open <= 1'b0;
        end
      end
    end

    // Queue head
    assign head_valid = count != 3'd0;
    assign head_kind[n] = entry[read_ptr][65:64];
    assign head_data = entry[read_ptr][63:0];
    assign is_data = head_valid && head_kind[n] == DATA;
    assign is_start = head_valid && head_kind[n] == LINE_START;
    assign is_end = head_valid && head_kind[n] == LINE_END;

    // Requests
    assign xbar_valid[n] = is_data && in_line && !drop && !seg_words[5];
    assign xbar_bank[NUM_BANKS*n +: NUM_BANKS] = bank;
    assign xbar_row[8*n +: 8] = row;
    assign xbar_wdata[64*n +: 64] = head_data;

    assign list_request[n] = !op_done && (is_start || (is_end && !drop) || (is_data && in_line && !drop && seg_words[5]));
    always_comb begin
      if (is_start) begin
        list_op[n] = OP_START;
      end else if (is_data) begin
        list_op[n] = OP_GROW;
      end else if (head_data[0]) begin
        list_op[n] = OP_LINK;
      end else begin
        list_op[n] = OP_FREE;
      end
    end

    assign event_request[n] = head_valid && (head_kind[n] == FRAME_END || ((is_start || is_end) && (op_done || (is_end && drop))));
    assign skip = is_data && (!in_line || drop);
    assign pop = xbar_grant[n] || event_grant[n] || skip;

    // The pool's verdict replaces the receiver's in bits 1:0 of a LINE_END. Tags
    // and marks stay in the pool.
    always_comb begin
      event_data[n] = head_data;
      if (is_end) begin
        event_data[n][0] = head_data[0] && !drop;
        event_data[n][1] = head_data[1] || drop;
        event_data[n][2] = 1'b0;
      end
      if (is_start) begin
        event_data[n][50:47] = 4'd0;
      end
    end

    // Line state
    // A line starts at the next word after its stream's last kept line, in that
    // line's segment while it has room. A dropped line winds the write point back
    // to the word after the last kept line and gives back only its own segments.
    assign write_room[n] = !seg_words[5];
    assign alloc_mine = !free_empty && (list_op[n] == OP_GROW || (list_op[n] == OP_START && seg_words[5]));
    assign rewind = (list_op[n] == OP_GROW && free_empty) || list_op[n] == OP_FREE;

    always_ff @(posedge clk) begin
      if (rst) begin
        in_line <= 1'b0;
        drop <= 1'b0;
        op_done <= 1'b0;
        seg_words <= 6'd32;
        keep_words <= 6'd32;
        line_shared[n] <= 1'b0;
        own_any[n] <= 1'b0;
        link_valid[n] <= 1'b0;
      end else begin
        if (list_grant[n]) begin
          case (list_op[n])
            OP_START: begin
              in_line <= 1'b1;
              drop <= seg_words[5] && free_empty;
              op_done <= 1'b1;
              line_shared[n] <= !seg_words[5];
              own_any[n] <= alloc_mine;
            end
            OP_GROW: begin
              drop <= free_empty;
              own_any[n] <= own_any[n] || alloc_mine;
            end
            OP_LINK: begin
              op_done <= 1'b1;
              keep_words <= seg_words;
            end
            default: begin
              op_done <= 1'b1;
            end
          endcase
          if (alloc_mine) begin
            seg_words <= 6'd0;
          end else if (rewind) begin
            seg_words <= keep_words;
          end
        end else if (xbar_grant[n]) begin
          seg_words <= seg_words + 6'd1;
        end
        if (event_grant[n]) begin
          op_done <= 1'b0;
          if (is_end) begin
            in_line <= 1'b0;
            drop <= 1'b0;
          end
        end
        if (list_grant[n] && list_op[n] == OP_LINK) begin
          link_valid[n] <= 1'b1;
        end else if (return_valid && return_seg == last_good[n]) begin
          link_valid[n] <= 1'b0;
        end
      end
    end

    // Segment and bank of the next word
    always_ff @(posedge clk) begin
      if (list_grant[n] && alloc_mine) begin
        line_cur[n] <= free_head;
        bank <= free_bank;
        row <= free_row;
      end else if (list_grant[n] && rewind) begin
        line_cur[n] <= last_good[n];
        bank <= keep_bank;
        row <= keep_row;
      end else if (xbar_grant[n]) begin
        bank <= {bank[NUM_BANKS-2:0], bank[NUM_BANKS-1]};
        row <= row + {7'd0, bank[NUM_BANKS-1]};
      end
      if (list_grant[n] && list_op[n] == OP_START) begin
        if (seg_words[5]) begin
          line_head[n] <= free_head;
          line_start[n] <= {free_head, 5'd0, base_index[free_head[SEG_BITS-1:0]], free_row};
        end else begin
          line_head[n] <= line_cur[n];
          line_start[n] <= {line_cur[n], seg_words[4:0], bank_index(bank), row};
        end
      end
      if (list_grant[n] && alloc_mine && (list_op[n] == OP_START || !own_any[n])) begin
        own_head[n] <= free_head;
      end
      if (list_grant[n] && list_op[n] == OP_LINK) begin
        last_good[n] <= line_cur[n];
        keep_bank <= bank;
        keep_row <= row;
      end
    end

    // Dropped lines
    // Each loss counts where it is decided, not at its event to the tiler, which can
    // wait behind a full tile queue. The receiver's losses (a header without room,
    // or words without room) are clk_qtr pulses, taken in the phase cycle like its
    // entries. A line that the receiver drops for room and the pool drops for want
    // of a segment as well is counted once, by its tag: the pool skips a room pulse
    // for the head line that it has dropped, and its own drop of a line whose tag
    // the receiver has marked. A line that the pool drops and the receiver then
    // finds bad also stays in CRC_ERRORS.
    assign lost = phase && rx_lost[n];
    assign lost_counted = lost && !(rx_lost_room[n] && in_line && drop && head_tag == rx_lost_tag[4*n +: 4]);
    assign drop_tag = list_op[n] == OP_START ? head_data[50:47] : head_tag;
    assign pool_drop = list_grant[n] && free_empty && (list_op[n] == OP_GROW || (list_op[n] == OP_START && seg_words[5]));
    assign end_drop = list_grant[n] && list_op[n] == OP_FREE && head_data[2] && !room_mask[head_tag];
    assign drop_counted = pool_drop && !room_mask[drop_tag]
                          && !(lost && rx_lost_room[n] && rx_lost_tag[4*n +: 4] == drop_tag);
    assign drops_sum = {1'b0, drops} + {8'd0, lost_counted} + {8'd0, drop_counted || end_drop};

    always_ff @(posedge clk) begin
      if (rst) begin
        drops <= 8'd0;
      end else begin
        drops <= drops_sum[8] ? 8'hff : drops_sum[7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (list_grant[n] && list_op[n] == OP_START) begin
        head_tag <= head_data[50:47];
      end
    end

    // A mark is cleared when its line's LINE_END leaves the queue, or, for a line
    // that a receiver reset discarded, when the tag eight lines on is taken.
    always_ff @(posedge clk) begin
      if (rst) begin
        room_mask <= 16'd0;
      end else begin
        if (event_grant[n] && is_end) begin
          room_mask[head_tag] <= 1'b0;
        end
        if (take && ent_kind[2*n +: 2] == LINE_START) begin
          room_mask[ent_data[64*n + 47 +: 4] ^ 4'd8] <= 1'b0;
        end
        if (lost && rx_lost_room[n]) begin
          room_mask[rx_lost_tag[4*n +: 4]] <= 1'b1;
        end
      end
    end

    assign dropped[8*n +: 8] = drops;

    always_ff @(posedge clk) begin
      if (reset_seen && !rst) begin
        assert (!take || qtr_phase);
        assert (!(take && cut));
        assert (!push || count != 3'd4);
        assert (!take || ent_kind[2*n +: 2] != DATA || rx_open);
        assert (!report);
        assert (!take || ent_kind[2*n +: 2] != LINE_START || !rx_open);
        assert (!is_start || !in_line || op_done);
        assert (!is_end || in_line);
      end
    end
  end

  // EVENTS TO THE TILER

  logic [1:0] event_last;   // stream of the last event
  logic [1:0] event_pick;
  logic       event_any;
  logic       event_take;      // the event register is free after this cycle

  // Round robin from the stream after the last event
  always_comb begin
    event_pick = event_last;
    event_any = 1'b0;
    for (int k = STREAMS; k >= 1; k--) begin
      if (event_request[2'(event_last + k)]) begin
        event_pick = 2'(event_last + k);
        event_any = 1'b1;
      end
    end
  end

  assign event_take = !ev_valid || ev_ready;

  always_comb begin
    event_grant = '0;
    event_grant[event_pick] = event_any && event_take;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
      event_last <= 2'd0;
    end else if (event_take) begin
      ev_valid <= event_any;
      if (event_any) begin
        event_last <= event_pick;
      end
    end
    if (event_any && event_take) begin
      ev_stream <= event_pick;
      ev_kind <= head_kind[event_pick];
      ev_data <= event_data[event_pick];
      ev_head <= line_start[event_pick];
    end
  end

  // RETURNED SEGMENTS

  logic [6:0] return_fifo [RETURN_DEPTH];
  logic [1:0] return_wr;
  logic [1:0] return_rd;
  logic [2:0] return_count;
  logic [2:0] held;          // segments sent whole and not yet back on the free list
  logic       read_grant;
  logic       read_last;

  assign list_request[RETURNS] = return_count != 3'd0;
  assign return_head = return_fifo[return_rd];

  always_ff @(posedge clk) begin
    if (return_valid) begin
      return_fifo[return_wr] <= return_seg;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_wr <= 2'd0;
      return_rd <= 2'd0;
      return_count <= 3'd0;
      held <= 3'd0;
    end else begin
      if (return_valid) begin
        return_wr <= return_wr + 2'd1;
      end
      if (list_grant[RETURNS]) begin
        return_rd <= return_rd + 2'd1;
      end
      return_count <= return_count + {2'd0, return_valid} - {2'd0, list_grant[RETURNS]};
      held <= held + {2'd0, read_grant && read_last} - {2'd0, list_grant[RETURNS]};
    end
  end

  // LIST MANAGER

  logic [4:0] list_after;    // requesters behind the last operation
  logic [4:0] list_masked;
  logic [2:0] list_pick;
  logic       list_any;
  logic       alloc;
  logic       chain;
  logic [6:0] chain_head;
  logic [6:0] chain_tail;
  logic       table_write;
  logic [6:0] table_addr;
  logic [6:0] table_data;

  // Round robin
  always_comb begin
    list_masked = list_request & list_after;
    if (list_masked != 5'd0) begin
      list_grant = list_masked & (~list_masked + 5'd1);
    end else begin
      list_grant = list_request & (~list_request + 5'd1);
    end
    list_pick = 3'd0;
    for (int r = 0; r < 5; r++) begin
      if (list_grant[r]) begin
        list_pick = 3'(r);
      end
    end
  end

  assign list_any = list_request != 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      list_after <= 5'd0;
    end else if (list_any) begin
      list_after <= ~(list_grant | (list_grant - 5'd1));
    end
  end

  // Every list request is held until granted, so it waits four cycles at most
  logic [2:0] list_waited [5];

  always_ff @(posedge clk) begin
    for (int r = 0; r < 5; r++) begin
      if (rst || !list_request[r] || list_grant[r]) begin
        list_waited[r] <= 3'd0;
      end else begin
        list_waited[r] <= list_waited[r] + 3'd1;
      end
      if (reset_seen && !rst) begin
        assert (list_waited[r] < 3'd4 || list_grant[r] || !list_request[r]);
      end
    end
  end

  // Each requester's operation is worked out ahead of the grant, which then
  // selects one by AND-OR. Encoding the grant and decoding the operation after
  // it made the table write clk_half's longest path.
  logic [4:0] want_alloc;        // takes the free list's head
  logic [4:0] want_write;        // writes a table entry
  logic [4:0] write_needs_free;  // ... only while the free list has a segment
  logic [4:0] want_chain;        // gives a chain back
  logic [4:0] chain_if_empty;    // ... only when the free list is empty
  logic [6:0] want_addr [5];
  logic [6:0] want_data [5];
  logic [6:0] want_head [5];
  logic [6:0] want_tail [5];

  // A line that finds the free list empty gives its own chain back in the same
  // operation. The list is empty, so that takes no table write. A line that
  // started in its stream's last kept segment joins the chain there as it grows,
  // so its line end links nothing.
  always_comb begin
    for (int n = 0; n < STREAMS; n++) begin
      want_alloc[n] = 1'b0;
      want_write[n] = 1'b0;
      write_needs_free[n] = 1'b1;
      want_chain[n] = 1'b0;
      chain_if_empty[n] = 1'b0;
      want_addr[n] = line_cur[n];
      want_data[n] = free_head;
      want_head[n] = own_head[n];
      want_tail[n] = line_cur[n];
      case (list_op[n])
        OP_START: begin
          want_alloc[n] = !write_room[n];
        end
        OP_GROW: begin
          want_alloc[n] = 1'b1;
          want_write[n] = 1'b1;
          chain_if_empty[n] = own_any[n];
        end
        OP_LINK: begin
          want_write[n] = link_valid[n] && !line_shared[n];
          write_needs_free[n] = 1'b0;
          want_addr[n] = last_good[n];
          want_data[n] = line_head[n];
        end
        default: begin
          want_write[n] = own_any[n];
          want_chain[n] = own_any[n];
          want_addr[n] = free_tail;
          want_data[n] = own_head[n];
        end
      endcase
    end
    want_alloc[RETURNS] = 1'b0;
    want_write[RETURNS] = 1'b1;
    write_needs_free[RETURNS] = 1'b1;
    want_chain[RETURNS] = 1'b1;
    chain_if_empty[RETURNS] = 1'b0;
    want_addr[RETURNS] = free_tail;
    want_data[RETURNS] = return_head;
    want_head[RETURNS] = return_head;
    want_tail[RETURNS] = return_head;
  end

  always_comb begin
    alloc = !free_empty && (list_grant & want_alloc) != 5'd0;
    chain = (list_grant & (want_chain | (chain_if_empty & {5{free_empty}}))) != 5'd0;
    table_write = (list_grant & want_write & (~write_needs_free | {5{!free_empty}})) != 5'd0;
    table_addr = 7'd0;
    table_data = 7'd0;
    chain_head = 7'd0;
    chain_tail = 7'd0;
    for (int r = 0; r < 5; r++) begin
      table_addr = table_addr | (list_grant[r] ? want_addr[r] : 7'd0);
      table_data = table_data | (list_grant[r] ? want_data[r] : 7'd0);
      chain_head = chain_head | (list_grant[r] ? want_head[r] : 7'd0);
      chain_tail = chain_tail | (list_grant[r] ? want_tail[r] : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < SEGMENTS; s++) begin
        next_seg[s] <= 7'((s + 1) % SEGMENTS);
      end
      free_head <= 7'd0;
      free_tail <= 7'(SEGMENTS - 1);
      free_empty <= 1'b0;
    end else begin
      if (table_write) begin
        next_seg[table_addr] <= table_data;
      end
      if (alloc) begin
        if (free_head == free_tail) begin
          free_empty <= 1'b1;
        end else begin
          free_head <= next_seg[free_head];
        end
      end
      if (chain) begin
        if (free_empty) begin
          free_head <= chain_head;
        end
        free_tail <= chain_tail;
        free_empty <= 1'b0;
      end
    end
  end

  // READ ENGINE

  logic [1:0]           read_state;
  logic [1:0]           desc_index;
  logic [3:0]           credits;
  logic                 desc_send;
  logic                 spend;
  logic [6:0]           read_seg;
  logic [4:0]           read_offset;
  logic [NUM_BANKS-1:0] read_bank;
  logic [7:0]           read_row;
  logic [10:0]          line_words;     // words of each line of the tile
  logic [10:0]          words_left;     // in the line being read
  logic [3:0]           lines_left;
  logic [10:0]          tile_words;
  logic [6:0]           step_seg;
  logic [NUM_BANKS-1:0] step_bank;
  logic [7:0]           step_row;
  logic [6:0]           tile_seg;
  logic [4:0]           tile_word;
  logic [3:0]           tile_bank;
  logic [7:0]           tile_row;
  logic                 d_valid;
  logic [6:0]           d_seg;
  logic                 d_last;
  logic [63:0]          desc_word;

  assign tile_words = 11'(({1'b0, tile_wc} + 14'd7) >> 3);

  // The lines of a tile follow one another word by word, so only a segment's
  // last word is returned, never the segment that a tile ends in.
  assign read_last = read_offset == 5'd31;
  assign xbar_valid[READER] = read_state == READ_DATA && credits != 4'd0 && !(read_last && held[2]);
  assign xbar_bank[NUM_BANKS*READER +: NUM_BANKS] = read_bank;
  assign xbar_row[8*READER +: 8] = read_row;
  assign read_grant = xbar_grant[READER];

  assign desc_send = read_state == READ_DESC && credits != 4'd0;
  assign tile_ready = desc_send && desc_index == 2'd2;
  assign spend = desc_send || read_grant;

  // A tile starts at its first line's word, a new segment at the chain's next one
  assign {tile_seg, tile_word, tile_bank, tile_row} = tile_head;
  assign step_seg = next_seg[read_seg];
  assign step_bank = base_bank[step_seg[SEG_BITS-1:0]];
  assign step_row = base_row[step_seg[SEG_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_state <= READ_IDLE;
      desc_index <= 2'd0;
      credits <= 4'd8;
    end else begin
      credits <= credits - {3'd0, spend} + {2'd0, credit_in};
      case (read_state)
        READ_IDLE: begin
          if (tile_valid) begin
            read_state <= READ_DESC;
            desc_index <= 2'd0;
          end
        end
        READ_DESC: begin
          if (desc_send) begin
            desc_index <= desc_index + 2'd1;
            if (desc_index == 2'd2) begin
              read_state <= READ_DATA;
            end
          end
        end
        default: begin
          if (read_grant && words_left == 11'd1 && lines_left == 4'd1) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tile_ready) begin
      read_seg <= tile_seg;
      read_offset <= tile_word;
      read_bank <= NUM_BANKS'(1) << tile_bank;
      read_row <= tile_row;
      line_words <= tile_words;
      words_left <= tile_words;
      lines_left <= tile_count;
    end else if (read_grant) begin
      if (read_last) begin
        read_seg <= step_seg;
        read_offset <= 5'd0;
        read_bank <= step_bank;
        read_row <= step_row;
      end else begin
        read_offset <= read_offset + 5'd1;
        read_bank <= {read_bank[NUM_BANKS-2:0], read_bank[NUM_BANKS-1]};
        read_row <= read_row + {7'd0, read_bank[NUM_BANKS-1]};
      end
      if (words_left == 11'd1) begin
        words_left <= line_words;
        lines_left <= lines_left - 4'd1;
      end else begin
        words_left <= words_left - 11'd1;
      end
    end
  end

  // Word being read
  always_ff @(posedge clk) begin
    if (rst) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= read_grant;
    end
    if (read_grant) begin
      d_seg <= read_seg;
      d_last <= read_last;
    end
  end

  // Tile descriptors, taken straight from the tiler's queue head
  always_comb begin
    case (desc_index)
      2'd0: desc_word = {11'd0, tile_dt, tile_wc, tile_count, tile_line, tile_frame, tile_stream};
      2'd1: desc_word = tile_ts;
      default: desc_word = {50'd0, tile_pixels};
    endcase
  end

  // Link to the packer
  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid <= 1'b0;
    end else begin
      lk_valid <= desc_send || d_valid;
    end
    if (desc_send) begin
      lk_kind <= desc_index + 2'd1;
      lk_data <= desc_word;
      lk_seg_last <= 1'b0;
    end else if (d_valid) begin
      lk_kind <= DATA;
      lk_data <= rd_data;
      lk_seg <= d_seg;
      lk_seg_last <= d_last;
    end
  end

  // CROSSBAR

  vsb_pool_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_xbar (
    .clk       (clk),
    .rst       (rst),
    .req_valid (xbar_valid),
    .req_bank  (xbar_bank),
    .req_row   (xbar_row),
    .req_wdata (xbar_wdata),
    .req_grant (xbar_grant),
    .rd_data   (rd_data)
  );

  // FREE LIST CHECKS

  // Shadow ownership of every segment, for the assertions only
  logic [SEGMENTS-1:0] seg_free;
  logic [SEGMENTS-1:0] seg_line [STREAMS];
  logic [SEGMENTS-1:0] seg_freed;
  logic [SEGMENTS-1:0] seg_in_lines;

  always_comb begin
    seg_freed = '0;
    if (list_pick == 3'(RETURNS)) begin
      seg_freed[return_head[SEG_BITS-1:0]] = 1'b1;
    end else begin
      seg_freed = seg_line[list_pick[1:0]];
    end
    seg_in_lines = seg_line[0] | seg_line[1] | seg_line[2] | seg_line[3];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_free <= '1;
      for (int n = 0; n < STREAMS; n++) begin
        seg_line[n] <= '0;
      end
    end else begin
      if (alloc) begin
        seg_free[free_head[SEG_BITS-1:0]] <= 1'b0;
        seg_line[list_pick[1:0]][free_head[SEG_BITS-1:0]] <= 1'b1;
      end
      if (chain) begin
        seg_free <= seg_free | seg_freed;
        if (list_pick != 3'(RETURNS)) begin
          seg_line[list_pick[1:0]] <= '0;
        end
      end
      if (list_any && list_pick != 3'(RETURNS) && list_op[list_pick[1:0]] == OP_LINK) begin
        seg_line[list_pick[1:0]] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (phase == qtr_phase);
      assert (!alloc || seg_free[free_head[SEG_BITS-1:0]]);
      assert (!chain || (seg_free & seg_freed) == '0);
      assert (!chain || seg_freed[chain_head[SEG_BITS-1:0]]);
      assert (!chain || list_pick != 3'(RETURNS) || (seg_in_lines & seg_freed) == '0);
      assert (free_empty == (seg_free == '0));
      assert (credits - {3'd0, spend} + {2'd0, credit_in} <= 4'd8);
      assert (!return_valid || return_count != 3'(RETURN_DEPTH));
      assert (held <= 3'(RETURN_DEPTH));
      assert (!(desc_send && d_valid));
      for (int n = 0; n < STREAMS; n++) begin
        assert (!(list_grant[RETURNS] && write_room[n] && return_head == line_cur[n]));
      end
      assert (!tile_ready || (tile_count != 4'd0 && tile_wc != 13'd0));
    end
  end

endmodule
