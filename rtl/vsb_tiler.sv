// Tiler: one open tile per stream, the tile rules, the timestamp and the tile queue.
module vsb_tiler #(
  parameter int NUM_BANKS = 10,
  parameter int HEAD_BITS = 24
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rx_rst,
  input  logic [3:0]  lines_per_tile,
  input  logic        ev_valid,
  input  logic [1:0]  ev_stream,
  input  logic [1:0]  ev_kind,
  input  logic [63:0] ev_data,
  input  logic [HEAD_BITS-1:0] ev_head,
  output logic        ev_ready,
  output logic        tile_valid,
  input  logic        tile_ready,
  output logic [1:0]  tile_stream,
  output logic [15:0] tile_frame,
  output logic [15:0] tile_line,
  output logic [3:0]  tile_count,
  output logic [12:0] tile_wc,
  output logic [1:0]  tile_dt,
  output logic [13:0] tile_pixels,
  output logic [63:0] tile_ts,
  output logic [HEAD_BITS-1:0] tile_head
);

  localparam int QUOTA = (NUM_BANKS * 2048 - 12000) / 1024;   // segments
  localparam int STREAMS = 4;
  localparam int DEPTH = 11;
  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int TILE_BITS = 131 + HEAD_BITS;

  localparam logic [1:0] LINE_START = 2'd1;
  localparam logic [1:0] LINE_END   = 2'd2;
  localparam logic [1:0] FRAME_END  = 2'd3;

  // ASSERTION GUARD

  // The checks wait for our first reset, since flops start unknown. Only
  // assertions read this flop, and synthesis removes it with them.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // TIMESTAMP

  // Two 32-bit halves. The carry is registered a cycle ahead, so both halves
  // step on the same edge.
  logic [31:0] time_low;
  logic [31:0] time_high;
  logic        time_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      time_low <= 32'd0;
      time_high <= 32'd0;
      time_carry <= 1'b0;
    end else begin
      time_low <= time_low + 32'd1;
      time_carry <= time_low == 32'hffff_fffe;
      if (time_carry) begin
        time_high <= time_high + 32'd1;
      end
    end
  end

  // RECEIVER RESET

  logic rx_rst_q;
  logic rx_rst_qq;
  logic rx_cut;

  always_ff @(posedge clk) begin
    rx_rst_q <= rx_rst;
    rx_rst_qq <= rx_rst_q;
  end

  assign rx_cut = rx_rst_q && !rx_rst_qq;

  // NEW TILE LIMIT

  logic [15:0] ev_frame;
  logic [15:0] ev_line;
  logic [12:0] ev_wc;
  logic [1:0]  ev_dt;
  logic [10:0] line_words;
  logic [3:0]  quota_lines;
  logic [3:0]  setting;
  logic [3:0]  open_limit;

  assign ev_frame = ev_data[15:0];
  assign ev_line = ev_data[31:16];
  assign ev_wc = ev_data[44:32];
  assign ev_dt = ev_data[46:45];
  assign line_words = 11'(({1'b0, ev_wc} + 14'd7) >> 3);

  always_ff @(posedge clk) begin
    if (reset_seen && !rst && ev_valid && ev_kind == LINE_START) begin
      assert (ev_data[63:47] == '0);
    end
  end

  // The quota is applied at the good LINE_END. A tile closes once another line of
  // its WC would not fit, which is the cut that the rule makes at the next
  // LINE_START, only earlier. Lines follow one another word by word, so the
  // quota counts their 64-bit words. A tile may start inside a segment, so its
  // words are held to QUOTA - 1 segments to keep it within QUOTA segments.
  always_comb begin
    quota_lines = 4'd1;
    for (int k = 2; k <= 8; k++) begin
      if (32'(line_words) <= (QUOTA - 1) * 32 / k) begin
        quota_lines = 4'(k);
      end
    end
  end

  always_comb begin
    if (lines_per_tile == 4'd0) begin
      setting = 4'd1;
    end else if (lines_per_tile > 4'd8) begin
      setting = 4'd8;
    end else begin
      setting = lines_per_tile;
    end
  end

  assign open_limit = setting < quota_lines ? setting : quota_lines;

  // OPEN TILES

  logic [TILE_BITS-1:0] record [STREAMS];
  logic [STREAMS-1:0]   start_push;     // a LINE_START closes this tile
  logic [STREAMS-1:0]   closing;        // closed, waiting for the queue
  logic [STREAMS-1:0]   close_grant;
  logic                 queue_full;

  for (genvar n = 0; n < STREAMS; n++) begin : g_open
    logic        mine;
    logic        starts;
    logic        ends;
    logic        follows;
    logic        joins;
    logic [3:0]  lines;         // complete lines
    logic [3:0]  lines_next;
    logic [3:0]  limit;
    logic        pend;          // a line has started and not ended
    logic        pend_next;
    logic        close_req;
    logic        close_next;
    logic [15:0] frame;
    logic [15:0] first;
    logic [12:0] wc;
    logic [1:0]  dt;
    logic [13:0] pixels;
    logic [HEAD_BITS-1:0] head;
    logic [63:0] ts;

    assign mine = ev_valid && ev_ready && ev_stream == 2'(n);
    assign starts = mine && ev_kind == LINE_START;
    assign ends = mine && ev_kind == LINE_END;
    assign follows = frame == ev_frame && ev_line == first + {12'd0, lines} && wc == ev_wc && dt == ev_dt;
    assign joins = lines != 4'd0 && !close_req && follows;
    assign start_push[n] = starts && lines != 4'd0 && !joins;
    assign closing[n] = close_req && !pend && lines != 4'd0;
    assign record[n] = {2'(n), frame, first, lines, wc, dt, pixels, ts, head};

    // Next state. A close that is asked for while a line is pending waits for
    // that line's LINE_END, so the line is kept or freed with its tile. A dropped
    // line closes the tile at once, since no later line can follow it.
    always_comb begin
      lines_next = lines;
      pend_next = pend;
      close_next = close_req;
      if (starts) begin
        pend_next = 1'b1;
        close_next = 1'b0;
        if (!joins) begin
          lines_next = 4'd0;
        end
      end else if (ends) begin
        pend_next = 1'b0;
        if (ev_data[0]) begin
          lines_next = lines + 4'd1;
          close_next = close_req || lines + 4'd1 == limit;
        end else begin
          close_next = lines != 4'd0;
        end
      end else if (mine && ev_kind == FRAME_END) begin
        close_next = lines != 4'd0 || pend;
      end else if (close_grant[n]) begin
        lines_next = 4'd0;
        close_next = 1'b0;
      end
      if (rx_cut && (lines_next != 4'd0 || pend_next)) begin
        close_next = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lines <= 4'd0;
        pend <= 1'b0;
        close_req <= 1'b0;
      end else begin
        lines <= lines_next;
        pend <= pend_next;
        close_req <= close_next;
      end
    end

    always_ff @(posedge clk) begin
      if (starts && !joins) begin
        frame <= ev_frame;
        first <= ev_line;
        wc <= ev_wc;
        dt <= ev_dt;
        head <= ev_head;
        ts <= {time_high, time_low};
        limit <= open_limit;
      end
      if (ends && ev_data[0]) begin
        pixels <= ev_data[29:16];
      end
    end

    always_ff @(posedge clk) begin
      if (reset_seen && !rst) begin
        assert (!starts || !pend);
        assert (!ends || pend);
        assert (!(start_push[n] && queue_full));   // the pool has no way to hold events back
      end
    end
  end

  // QUEUE WRITE

  logic                 push;
  logic [1:0]           push_stream;
  logic [TILE_BITS-1:0] push_record;

  // A LINE_START that closes a tile pushes it at once. Other closed tiles go
  // in a cycle without an event, lowest stream first.
  always_comb begin
    close_grant = '0;
    push = 1'b0;
    push_stream = ev_stream;
    if (start_push != '0) begin
      push = 1'b1;
    end else if (!ev_valid && !queue_full) begin
      for (int n = STREAMS - 1; n >= 0; n--) begin
        if (closing[n]) begin
          push_stream = 2'(n);
        end
      end
      close_grant[push_stream] = closing[push_stream];
      push = closing != '0;
    end
  end

  assign push_record = record[push_stream];

  // TILE QUEUE

  logic [TILE_BITS-1:0]  tiles [DEPTH];
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [COUNT_BITS-1:0] count;
  logic                  pop;

  assign queue_full = count == COUNT_BITS'(DEPTH);
  assign ev_ready = !queue_full;
  assign tile_valid = count != '0;
  assign pop = tile_valid && tile_ready;
  assign {tile_stream, tile_frame, tile_line, tile_count, tile_wc, tile_dt, tile_pixels, tile_ts, tile_head} = tiles[read_ptr];

  always_ff @(posedge clk) begin
    if (push) begin
      tiles[write_ptr] <= push_record;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr == PTR_BITS'(DEPTH - 1) ? '0 : write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr == PTR_BITS'(DEPTH - 1) ? '0 : read_ptr + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

endmodule
