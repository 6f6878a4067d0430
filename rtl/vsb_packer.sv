// Builds the leader, payload and trailer packets of each tile with their CRC-32.
module vsb_packer (
  input  logic        clk,
  input  logic        rst,
  input  logic        half_rst,
  input  logic        half_phase,
  input  logic        lk_valid,
  input  logic [1:0]  lk_kind,
  input  logic [63:0] lk_data,
  input  logic [6:0]  lk_seg,
  input  logic        lk_seg_last,
  output logic [1:0]  rt_credit,
  output logic        rt_free_valid,
  output logic [6:0]  rt_free_seg,
  output logic        pk_valid,
  input  logic        pk_ready,
  output logic [31:0] pk_data,
  output logic        pk_sop,
  output logic        pk_eop,
  output logic [1:0]  pk_kind,
  output logic [1:0]  pk_stream,
  output logic [10:0] pk_len,
  output logic [31:0] pk_block
);

  localparam logic [1:0] ENTRY_DATA  = 2'd0;
  localparam logic [1:0] ENTRY_TILE  = 2'd1;
  localparam logic [1:0] ENTRY_TIME  = 2'd2;
  localparam logic [1:0] ENTRY_WIDTH = 2'd3;

  // States, equal to the packet kind
  localparam logic [1:0] LEADER  = 2'd0;
  localparam logic [1:0] PAYLOAD = 2'd1;
  localparam logic [1:0] TRAILER = 2'd2;
  localparam logic [1:0] IDLE    = 2'd3;

  localparam logic [3:0] LEADER_WORDS  = 4'd13;
  localparam logic [3:0] TRAILER_WORDS = 4'd8;

  // CRC-32 over one 32-bit word is linear in seed ^ word, so each output bit
  // is a reduction XOR under a constant mask and maps to a five-level tree.
  function automatic logic [31:0] crc_mask(input logic [4:0] position);
    logic [31:0] mask;
    logic [31:0] value;
    mask = 32'd0;
    for (int i = 0; i < 32; i++) begin
      value = 32'd1 << i;
      for (int step = 0; step < 32; step++) begin
        value = {1'b0, value[31:1]} ^ (value[0] ? 32'hEDB88320 : 32'd0);
      end
      mask[i] = value[position];
    end
    return mask;
  endfunction

  // INPUT BUFFER

  logic [1:0]  buffer_kind [8];
  logic [63:0] buffer_data [8];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic        take;
  logic        full;
  logic        head_load;
  logic        head_valid;
  logic [1:0]  head_kind;
  logic [63:0] head_data;
  logic        pop;

  // Phase cycle only
  assign take = lk_valid && half_phase;
  assign full = (write_ptr[2:0] == read_ptr[2:0]) && (write_ptr[3] != read_ptr[3]);

  always_ff @(posedge clk) begin
    if (take) begin
      buffer_kind[write_ptr[2:0]] <= lk_kind;
      buffer_data[write_ptr[2:0]] <= lk_data;
    end
  end

  // Head register. An entry's credit is returned when it moves into the head,
  // so the head is not one of the eight buffer places.
  assign head_load = (write_ptr != read_ptr) && !half_rst && (!head_valid || pop);

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_kind <= buffer_kind[read_ptr[2:0]];
      head_data <= buffer_data[read_ptr[2:0]];
    end
  end

  // A half-domain reset empties the buffer, since the pool restarts with eight credits
  always_ff @(posedge clk) begin
    if (rst || half_rst) begin
      write_ptr <= 4'd0;
      read_ptr <= 4'd0;
      head_valid <= 1'b0;
    end else begin
      if (take) begin
        write_ptr <= write_ptr + 4'd1;
      end
      if (head_load) begin
        read_ptr <= read_ptr + 4'd1;
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // RETURN LINK

  logic credit_held;

  // The return registers load only on the edge in the middle of a clk_half
  // cycle, reset included, and the pool takes them on its next edge. A segment
  // is freed as its last entry is taken on that same edge, so no more than one
  // ends in a clk_half cycle and frees need no queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_held <= 1'b0;
    end else if (!half_phase) begin
      credit_held <= head_load;
    end
  end

  always_ff @(posedge clk) begin
    if (half_phase) begin
      if (rst) begin
        rt_credit <= 2'd0;
        rt_free_valid <= 1'b0;
      end else begin
        rt_credit <= {1'b0, credit_held} + {1'b0, head_load};
        rt_free_valid <= take && lk_kind == ENTRY_DATA && lk_seg_last;
      end
      rt_free_seg <= lk_seg;
    end
  end

  // TILE FIELDS

  logic [1:0]  state;
  logic        first;
  logic [8:0]  left;
  logic        abort;
  logic        aborting;
  logic        crc_slot;
  logic        word_ready;
  logic        advance;
  logic        fire;
  logic        trailer_done;
  logic        upper;
  logic        pop_tile;
  logic        pop_time;
  logic        pop_width;
  logic        pop_data;

  logic [1:0]  tile_stream;
  logic [15:0] tile_frame;
  logic [15:0] tile_line;
  logic [3:0]  tile_lines;
  logic [10:0] line_words;
  logic [2:0]  padding;
  logic [1:0]  tile_type;
  logic [63:0] tile_time;
  logic [13:0] tile_width;
  logic        have_time;
  logic        have_width;

  // Pops are decoded from flops rather than through word_ready, to keep the head reload short
  assign trailer_done = advance && crc_slot && state == TRAILER;
  assign pop_tile = head_valid && head_kind == ENTRY_TILE && (state == IDLE || trailer_done);
  assign pop_time = head_valid && head_kind == ENTRY_TIME;
  assign pop_width = head_valid && head_kind == ENTRY_WIDTH;
  assign pop_data = advance && upper && state == PAYLOAD && !aborting && head_valid && head_kind == ENTRY_DATA;
  assign pop = pop_tile || pop_time || pop_width || pop_data;

  // Descriptor fields
  always_ff @(posedge clk) begin
    if (pop_tile) begin
      tile_stream <= head_data[1:0];
      tile_frame <= head_data[17:2];
      tile_line <= head_data[33:18];
      tile_lines <= head_data[37:34];
      line_words <= {1'b0, head_data[50:41]} + {10'd0, head_data[40:38] != 3'd0};
      padding <= 3'd0 - head_data[40:38];
      tile_type <= head_data[52:51];
    end
    if (pop_time) begin
      tile_time <= head_data;
    end
    if (pop_width) begin
      tile_width <= head_data[13:0];
    end
  end

  // Descriptor arrival
  always_ff @(posedge clk) begin
    if (rst || pop_tile) begin
      have_time <= 1'b0;
      have_width <= 1'b0;
    end else begin
      if (pop_time) begin
        have_time <= 1'b1;
      end
      if (pop_width) begin
        have_width <= 1'b1;
      end
    end
  end

  // PAYLOAD SIZES

  logic [14:0] tile_words;
  logic [14:0] remaining;
  logic [14:0] sent;
  logic [7:0]  packet_size;
  logic [7:0]  packet_entries;
  logic        payload_started;

  assign tile_words = {11'd0, tile_lines} * {4'd0, line_words};
  assign packet_size = (remaining[14:7] != 8'd0) ? 8'd128 : {1'b0, remaining[6:0]};

  // The product settles one cycle after the tile entry and is first used at
  // the leader's CRC word. The counts follow a payload start a cycle late, to
  // keep the adders off the output handshake, and are next read at its CRC word.
  always_ff @(posedge clk) begin
    if (rst) begin
      payload_started <= 1'b0;
    end else begin
      payload_started <= fire && first && state == PAYLOAD;
    end
  end

  always_ff @(posedge clk) begin
    if (state == LEADER) begin
      remaining <= tile_words;
    end else if (payload_started) begin
      remaining <= remaining - {7'd0, packet_entries};
    end
    if (pop_tile) begin
      sent <= 15'd0;
    end else if (payload_started) begin
      sent <= sent + {7'd0, packet_entries};
    end
    if (fire && crc_slot) begin
      packet_entries <= packet_size;
    end
  end

  // PACKET SEQUENCE

  // A tile whose leader has not begun is dropped by a half-domain reset. Once
  // begun, the leader or payload packet in progress is finished with zero
  // words and the trailer follows with status 1. A trailer is never cut.
  assign aborting = abort || half_rst;
  assign crc_slot = left == 9'd0;
  assign upper = !first && left[0];
  assign advance = !pk_valid || pk_ready;
  assign fire = advance && word_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      first <= 1'b0;
      left <= 9'd0;
    end else if (pop_tile) begin
      state <= LEADER;
      first <= 1'b1;
      left <= {5'd0, LEADER_WORDS};
    end else if (fire && crc_slot) begin
      first <= 1'b1;
      if (state == TRAILER) begin
        state <= IDLE;
      end else if (aborting || remaining == 15'd0) begin
        state <= TRAILER;
        left <= {5'd0, TRAILER_WORDS};
      end else begin
        state <= PAYLOAD;
        left <= {packet_size, 1'b0};
      end
    end else if (fire) begin
      first <= 1'b0;
      left <= left - 9'd1;
    end else if (state == LEADER && first && half_rst) begin
      state <= IDLE;
    end else if (state == PAYLOAD && first && aborting) begin
      state <= TRAILER;
      left <= {5'd0, TRAILER_WORDS};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || trailer_done) begin
      abort <= 1'b0;
    end else if (half_rst && (state == PAYLOAD || (state == LEADER && !first))) begin
      abort <= 1'b1;
    end
  end

  // WORDS

  logic [31:0] pixel_format;
  logic [31:0] leader_word;
  logic [31:0] trailer_word;
  logic [31:0] data_word;
  logic [31:0] body_word;
  logic [31:0] crc;
  logic [31:0] crc_input;
  logic [31:0] crc_next;

  assign data_word = upper ? head_data[63:32] : head_data[31:0];

  // Pixel format
  always_comb begin
    case (tile_type)
      2'd0: pixel_format = 32'h01080001;
      2'd1: pixel_format = 32'h010A0046;
      default: pixel_format = 32'h010C0047;
    endcase
  end

  // Word k goes out while left is the word count less k
  always_comb begin
    case (left[3:0])
      LEADER_WORDS - 4'd0: leader_word = 32'h4C563355;
      LEADER_WORDS - 4'd1: leader_word = 32'h00340000;
      LEADER_WORDS - 4'd2: leader_word = {tile_frame, 14'd0, tile_stream};
      LEADER_WORDS - 4'd3: leader_word = {12'd0, tile_lines, tile_line};
      LEADER_WORDS - 4'd4: leader_word = 32'h00000001;
      LEADER_WORDS - 4'd5: leader_word = tile_time[31:0];
      LEADER_WORDS - 4'd6: leader_word = tile_time[63:32];
      LEADER_WORDS - 4'd7: leader_word = pixel_format;
      LEADER_WORDS - 4'd8: leader_word = {18'd0, tile_width};
      LEADER_WORDS - 4'd9: leader_word = {28'd0, tile_lines};
      LEADER_WORDS - 4'd11: leader_word = {16'd0, tile_line};
      LEADER_WORDS - 4'd12: leader_word = {29'd0, padding};
      default: leader_word = 32'd0;
    endcase
  end

  always_comb begin
    case (left[3:0])
      TRAILER_WORDS - 4'd0: trailer_word = 32'h54563355;
      TRAILER_WORDS - 4'd1: trailer_word = 32'h00200000;
      TRAILER_WORDS - 4'd2: trailer_word = {tile_frame, 14'd0, tile_stream};
      TRAILER_WORDS - 4'd3: trailer_word = {12'd0, tile_lines, tile_line};
      TRAILER_WORDS - 4'd4: trailer_word = {31'd0, abort};
      TRAILER_WORDS - 4'd5: trailer_word = {14'd0, sent, 3'd0};
      TRAILER_WORDS - 4'd7: trailer_word = {28'd0, tile_lines};
      default: trailer_word = 32'd0;
    endcase
  end

  // Leader stalls for late descriptors
  always_comb begin
    case (state)
      LEADER: begin
        if (first) begin
          word_ready = !half_rst;
        end else if (crc_slot || aborting) begin
          word_ready = 1'b1;
        end else if (left[3:0] == LEADER_WORDS - 4'd5 || left[3:0] == LEADER_WORDS - 4'd6) begin
          word_ready = have_time;
        end else if (left[3:0] == LEADER_WORDS - 4'd8) begin
          word_ready = have_width;
        end else begin
          word_ready = 1'b1;
        end
      end
      PAYLOAD: begin
        if (crc_slot) begin
          word_ready = 1'b1;
        end else if (first) begin
          word_ready = !aborting && head_valid && head_kind == ENTRY_DATA;
        end else begin
          word_ready = aborting || (head_valid && head_kind == ENTRY_DATA);
        end
      end
      TRAILER: word_ready = 1'b1;
      default: word_ready = 1'b0;
    endcase
  end

  // Zero filler after a half-domain reset
  always_comb begin
    case (state)
      LEADER: body_word = aborting ? 32'd0 : leader_word;
      PAYLOAD: body_word = aborting ? 32'd0 : data_word;
      default: body_word = trailer_word;
    endcase
  end

  // CRC

  // The CRC word is formed from the packet's last word while that word leaves
  assign crc_input = (pk_sop ? 32'hFFFFFFFF : crc) ^ pk_data;

  for (genvar j = 0; j < 32; j++) begin : g_crc
    localparam logic [31:0] MASK = crc_mask(5'(j));
    assign crc_next[j] = ^(crc_input & MASK);
  end

  // Running CRC
  always_ff @(posedge clk) begin
    if (pk_valid && pk_ready) begin
      crc <= crc_next;
    end
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (rst) begin
      pk_valid <= 1'b0;
    end else if (advance) begin
      pk_valid <= word_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pk_data <= crc_slot ? ~crc_next : body_word;
      pk_sop <= first && word_ready;
      pk_eop <= crc_slot && word_ready;
    end
  end

  // Header fields, valid beside pk_sop only
  assign pk_kind = state;
  assign pk_stream = tile_stream;
  assign pk_block = {tile_frame, tile_line};

  always_comb begin
    case (state)
      LEADER: pk_len = 11'd52;
      TRAILER: pk_len = 11'd32;
      default: pk_len = {packet_entries, 3'd0};
    endcase
  end

  // LINK ASSERTIONS

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!take || half_phase);
      assert (!(take && half_rst));
      assert (!(take && full));
      assert (!(head_valid && state == IDLE && head_kind != ENTRY_TILE));
      assert (!(pop_time && have_time));
      assert (!(pop_width && (!have_time || have_width)));
      assert (!(head_valid && state == PAYLOAD && !crc_slot && !aborting && head_kind != ENTRY_DATA));
    end
  end

endmodule
