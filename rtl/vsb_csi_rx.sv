// CSI-2 receiver for one camera stream, turning lines into pool entries.
module vsb_csi_rx (
  input  logic        clk,
  input  logic        rst,
  input  logic        pool_rst,
  input  logic        enable,
  input  logic        in_valid,
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic [31:0] in_data,
  output logic        ent_valid,
  output logic [1:0]  ent_kind,
  output logic [63:0] ent_data,
  input  logic        ent_ready,
  output logic        line_lost,
  output logic        lost_room,
  output logic [3:0]  lost_tag,
  output logic [7:0]  crc_errors,
  output logic [7:0]  ecc_corrected,
  output logic [7:0]  ecc_errors
);

  localparam int DEPTH = 8;

  localparam logic [1:0] KIND_DATA       = 2'd0;
  localparam logic [1:0] KIND_LINE_START = 2'd1;
  localparam logic [1:0] KIND_LINE_END   = 2'd2;
  localparam logic [1:0] KIND_FRAME_END  = 2'd3;

  localparam logic [1:0] TYPE_RAW8  = 2'd0;
  localparam logic [1:0] TYPE_RAW10 = 2'd1;
  localparam logic [1:0] TYPE_RAW12 = 2'd2;

  // FUNCTIONS

  function automatic logic [5:0] ecc_parity(input logic [23:0] bits);
    logic [5:0] parity;
    parity[0] = ^(bits & 24'hF12CB7);
    parity[1] = ^(bits & 24'hF2555B);
    parity[2] = ^(bits & 24'h749A6D);
    parity[3] = ^(bits & 24'hB8E38E);
    parity[4] = ^(bits & 24'hDF03F0);
    parity[5] = ^(bits & 24'hEFFC00);
    return parity;
  endfunction

  function automatic logic [23:0] ecc_flip(input logic [5:0] syndrome);
    logic [23:0] flip;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      flip[bit_index] = ecc_parity(24'd1 << bit_index) == syndrome;
    end
    return flip;
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] state;
    state = crc ^ {8'd0, data};
    for (int step = 0; step < 8; step++) begin
      state = (state >> 1) ^ (16'h8408 & {16{state[0]}});
    end
    return state;
  endfunction

  function automatic logic [39:0] unpack_raw10(input logic [39:0] group);
    logic [39:0] pixels;
    for (int pixel = 0; pixel < 4; pixel++) begin
      pixels[10*pixel +: 10] = {group[8*pixel +: 8], group[32 + 2*pixel +: 2]};
    end
    return pixels;
  endfunction

  function automatic logic [23:0] unpack_raw12(input logic [23:0] group);
    return {group[15:8], group[23:20], group[7:0], group[19:16]};
  endfunction

  function automatic logic [63:0] byte_mask(input logic [3:0] count);
    logic [63:0] mask;
    for (int lane = 0; lane < 8; lane++) begin
      mask[8*lane +: 8] = {8{4'(lane) < count}};
    end
    return mask;
  endfunction

  function automatic logic [7:0] saturate_add(input logic [7:0] count, input logic [1:0] add);
    logic [8:0] sum;
    sum = {1'b0, count} + {7'd0, add};
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  // INPUT REGISTERS

  logic        word_valid;
  logic        word_sop;
  logic        word_eop;
  logic [31:0] word;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid;
    end
    word_sop <= in_sop;
    word_eop <= in_eop;
    word <= in_data;
  end

  // STATE

  logic        line_open;     // LINE_START queued, line not ended
  logic        end_pending;   // LINE_END goes out in this cycle
  logic        end_good;
  logic        end_room;
  logic [1:0]  line_type;
  logic [13:0] remaining;     // payload and CRC bytes still due
  logic [15:0] crc;
  logic [31:0] carry;         // bytes of an incomplete pixel group
  logic [2:0]  carry_count;
  logic [55:0] staging;       // bytes of the next DATA entry
  logic [2:0]  staging_count;
  logic [13:0] pixel_count;
  logic [15:0] frame;
  logic [15:0] line;
  logic [3:0]  fifo_count;
  logic [3:0]  free;

  assign free = 4'(DEPTH) - fifo_count;

  // HEADER

  logic [5:0]  syndrome;
  logic [23:0] flip;
  logic        ecc_bit_error;
  logic        header_fixed;
  logic        header_bad;
  logic [5:0]  data_type;
  logic [15:0] word_count;

  assign syndrome = ecc_parity(word[23:0]) ^ word[29:24];
  assign flip = ecc_flip(syndrome);
  assign ecc_bit_error = syndrome != 6'd0 && (syndrome & (syndrome - 6'd1)) == 6'd0;
  assign header_fixed = (|flip) | ecc_bit_error;
  assign header_bad = syndrome != 6'd0 && !header_fixed;
  assign data_type = word[5:0] ^ flip[5:0];
  assign word_count = word[23:8] ^ flip[23:8];

  logic       packet_start;
  logic       accepted;
  logic       frame_start;
  logic       frame_end;
  logic       raw_packet;
  logic       count_bad;
  logic       raw_line;
  logic [1:0] raw_type;

  assign packet_start = word_valid & word_sop;
  assign accepted = packet_start & enable & !header_bad;
  assign frame_start = accepted && data_type == 6'h00;
  assign frame_end = accepted && data_type == 6'h01;
  assign raw_packet = accepted && (data_type == 6'h2A || data_type == 6'h2B || data_type == 6'h2C);
  assign count_bad = word_count == 16'd0 || word_count[15:13] != 3'd0;
  assign raw_line = raw_packet & !count_bad;

  always_comb begin
    case (data_type[1:0])
      2'b10:   raw_type = TYPE_RAW8;
      2'b11:   raw_type = TYPE_RAW10;
      default: raw_type = TYPE_RAW12;
    endcase
  end

  // A LINE_END always finds its FIFO slot, which is held from its LINE_START on.
  // pool_rst clears only the line state and the FIFO pointers, since it is a clk_core
  // register with one clk_core cycle to reach them. Writes made while it is high are
  // lost with the pointers.
  logic       line_cut;
  logic       end_write;
  logic [3:0] room_after_end;
  logic       start_line;
  logic       frame_end_due;
  logic       send_frame_end;
  logic       end_waiting;    // a frame end found no room
  logic [15:0] end_frame;

  assign line_cut = packet_start & line_open;
  assign end_write = end_pending | line_cut;
  assign room_after_end = free - {3'd0, end_write};
  assign frame_end_due = frame_end | end_waiting;
  assign start_line = raw_line && !word_eop && room_after_end >= (end_waiting ? 4'd3 : 4'd2);
  assign send_frame_end = frame_end_due && room_after_end != 4'd0;

  // A frame end that finds the queue full waits here, and it goes out ahead of
  // the stream's next line start, since it must still close the open tile.
  always_ff @(posedge clk) begin
    if (rst || pool_rst) begin
      end_waiting <= 1'b0;
    end else begin
      end_waiting <= frame_end_due && !send_frame_end;
    end
    if (frame_end && !send_frame_end) begin
      end_frame <= frame;
    end
  end

  // LOST LINES

  // A line whose header finds no room for its LINE_START and LINE_END is lost
  // here, and so is a line whose words later find the queue full.
  logic header_lost;

  assign header_lost = raw_line && !word_eop && !start_line;

  // PAYLOAD BYTES

  logic       payload_word;
  logic       last_word;
  logic [2:0] word_bytes;
  logic [2:0] payload_bytes;
  logic       last_payload;

  assign payload_word = word_valid & !word_sop & line_open;
  assign last_word = remaining <= 14'd4;
  assign word_bytes = last_word ? remaining[2:0] : 3'd4;
  assign last_payload = remaining >= 14'd3 && remaining <= 14'd6;

  always_comb begin
    if (remaining >= 14'd6) begin
      payload_bytes = 3'd4;
    end else if (remaining >= 14'd3) begin
      payload_bytes = 3'(remaining - 14'd2);
    end else begin
      payload_bytes = 3'd0;
    end
  end

  // CRC CHECK

  // The received CRC bytes also pass through the register, and a good line leaves it at zero.
  logic [15:0] crc_step [5];
  logic [15:0] crc_next;
  logic        crc_ok;

  always_comb begin
    crc_step[0] = crc;
    for (int lane = 0; lane < 4; lane++) begin
      crc_step[lane + 1] = crc16_byte(crc_step[lane], word[8*lane +: 8]);
    end
    crc_next = crc_step[word_bytes];
  end

  assign crc_ok = crc_next == 16'd0;

  // UNPACK

  logic [63:0] grouped;
  logic [3:0]  grouped_count;
  logic [63:0] converted;
  logic [3:0]  done_count;
  logic [3:0]  pixel_add;
  logic [63:0] chunk;
  logic [31:0] carry_next;

  assign grouped = {32'd0, carry} | (({32'd0, word} & byte_mask({1'b0, payload_bytes})) << {carry_count, 3'd0});
  assign grouped_count = {1'b0, carry_count} + {1'b0, payload_bytes};

  always_comb begin
    converted = grouped;
    done_count = grouped_count;
    pixel_add = grouped_count;
    case (line_type)
      TYPE_RAW10: begin
        pixel_add = 4'd0;
        if (grouped_count >= 4'd5) begin
          converted[39:0] = unpack_raw10(grouped[39:0]);
          pixel_add = 4'd4;
        end
        if (!last_payload) begin
          done_count = grouped_count >= 4'd5 ? 4'd5 : 4'd0;
        end
      end
      TYPE_RAW12: begin
        pixel_add = 4'd0;
        if (grouped_count >= 4'd3) begin
          converted[23:0] = unpack_raw12(grouped[23:0]);
          pixel_add = 4'd2;
        end
        if (grouped_count >= 4'd6) begin
          converted[47:24] = unpack_raw12(grouped[47:24]);
          pixel_add = 4'd4;
        end
        if (!last_payload) begin
          done_count = grouped_count >= 4'd6 ? 4'd6 : grouped_count >= 4'd3 ? 4'd3 : 4'd0;
        end
      end
      default: begin
      end
    endcase
  end

  assign chunk = converted & byte_mask(done_count);

  // Only the shifts of a word inside the line are needed, since the carry is
  // cleared at the next line start.
  always_comb begin
    case (done_count)
      4'd0:    carry_next = grouped[31:0];
      4'd3:    carry_next = {16'd0, grouped[39:24]};
      4'd5:    carry_next = {8'd0, grouped[63:40]};
      default: carry_next = 32'd0;
    endcase
  end

  // DATA ENTRIES

  logic [127:0] line_bytes;
  logic [3:0]   line_total;
  logic [1:0]   data_count;
  logic [3:0]   data_room;
  logic         data_fits;
  logic [1:0]   data_writes;
  logic         room_drop;
  logic         line_done;
  logic         line_good;
  logic         line_error;

  assign line_bytes = {72'd0, staging} | ({64'd0, chunk} << {staging_count, 3'd0});
  assign line_total = {1'b0, staging_count} + done_count;

  always_comb begin
    if (last_payload) begin
      data_count = line_total > 4'd8 ? 2'd2 : 2'd1;
    end else begin
      data_count = line_total >= 4'd8 ? 2'd1 : 2'd0;
    end
  end

  assign data_room = free - 4'd1;
  assign data_fits = {2'd0, data_count} <= data_room;
  assign data_writes = data_fits ? data_count : data_room[1:0];
  assign room_drop = payload_word & !data_fits;
  assign line_done = payload_word & (room_drop | last_word | word_eop);
  assign line_good = payload_word & !room_drop & last_word & word_eop & crc_ok;
  assign line_error = line_done & !room_drop & !line_good;

  // Each loss goes to the pool's DROPPED_LINES at its next phase cycle, ahead of
  // the entries that fill our queue. A line dropped for room carries the tag of
  // its LINE_START, so that the pool counts it once if it drops the line too.
  logic [3:0] line_tag;

  always_ff @(posedge clk) begin
    line_lost <= (header_lost || room_drop) && !rst && !pool_rst;
    lost_room <= room_drop;
    lost_tag <= line_tag;
  end

  // Tags run on through our own reset, since the pool may still hold lines
  // tagged before it.
  always_ff @(posedge clk) begin
    if (pool_rst) begin
      line_tag <= 4'd0;
    end else if (start_line) begin
      line_tag <= line_tag + 4'd1;
    end
  end

  // LINE STATE

  always_ff @(posedge clk) begin
    if (rst || pool_rst) begin
      line_open <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      line_open <= start_line | (line_open & !line_cut & !line_done);
      end_pending <= line_done;
    end
    end_good <= line_good;
    end_room <= room_drop;

    if (start_line) begin
      line_type <= raw_type;
      remaining <= word_count[13:0] + 14'd2;
      crc <= 16'hFFFF;
      carry <= 32'd0;
      carry_count <= 3'd0;
      staging <= 56'd0;
      staging_count <= 3'd0;
      pixel_count <= 14'd0;
    end else if (payload_word) begin
      remaining <= remaining - 14'd4;
      crc <= crc_next;
      carry <= carry_next;
      carry_count <= 3'(grouped_count - done_count);
      staging <= line_total >= 4'd8 ? line_bytes[119:64] : line_bytes[55:0];
      staging_count <= line_total[2:0];
      pixel_count <= pixel_count + {10'd0, pixel_add};
    end
  end

  // FRAME AND LINE NUMBERS

  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= 16'd0;
      line <= 16'd0;
    end else if (frame_start) begin
      frame <= word_count;
      line <= 16'd0;
    end else if (raw_line) begin
      line <= line + 16'd1;
    end
  end

  // ERROR COUNTERS

  logic [1:0] crc_add;

  assign crc_add = {1'b0, line_cut} + {1'b0, raw_packet & (count_bad | word_eop)} + {1'b0, line_error};

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_errors <= 8'd0;
      ecc_corrected <= 8'd0;
      ecc_errors <= 8'd0;
    end else begin
      crc_errors <= saturate_add(crc_errors, crc_add);
      ecc_corrected <= saturate_add(ecc_corrected, {1'b0, packet_start & enable & header_fixed});
      ecc_errors <= saturate_add(ecc_errors, {1'b0, packet_start & enable & header_bad});
    end
  end

  // FIFO WRITE

  logic [65:0] entry_line_end;
  logic [65:0] entry_frame_end;
  logic [65:0] entry_start;
  logic [65:0] write_first;
  logic [65:0] write_second;
  logic [1:0]  write_count;

  assign entry_line_end = {KIND_LINE_END, 34'd0, pixel_count, 14'd0, end_room, end_good};
  assign entry_frame_end = {KIND_FRAME_END, 48'd0, end_waiting ? end_frame : frame};
  assign entry_start = {KIND_LINE_START, 13'd0, line_tag + 4'd1, raw_type, word_count[12:0], line, frame};

  // Entries go in the order LINE_END, FRAME_END, LINE_START, at most two of them.
  always_comb begin
    if (payload_word) begin
      write_first = {KIND_DATA, line_bytes[63:0]};
      write_second = {KIND_DATA, line_bytes[127:64]};
      write_count = data_writes;
    end else begin
      write_first = end_write ? entry_line_end : send_frame_end ? entry_frame_end : entry_start;
      write_second = end_write && send_frame_end ? entry_frame_end : entry_start;
      write_count = {1'b0, end_write} + {1'b0, send_frame_end} + {1'b0, start_line};
    end
  end

  // FIFO

  // Two writes in one cycle go to neighbouring slots, one even and one odd, and each
  // slot then has a single source.
  logic [DEPTH-1:0][65:0] fifo;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [65:0]            write_even;
  logic [65:0]            write_odd;
  logic [DEPTH-1:0]       load;
  logic                   pop;
  logic [3:0]             fifo_count_next;

  assign write_even = write_pointer[0] ? write_second : write_first;
  assign write_odd = write_pointer[0] ? write_first : write_second;
  assign pop = ent_valid & ent_ready;
  assign fifo_count_next = fifo_count + {2'd0, write_count} - {3'd0, pop};

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      load[slot] = (write_count != 2'd0 && 3'(slot) == write_pointer)
                || (write_count == 2'd2 && 3'(slot) == write_pointer + 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot += 2) begin
      if (load[slot]) begin
        fifo[slot] <= write_even;
      end
      if (load[slot + 1]) begin
        fifo[slot + 1] <= write_odd;
      end
    end

    if (rst || pool_rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
      ent_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, write_count};
      read_pointer <= read_pointer + {2'd0, pop};
      fifo_count <= fifo_count_next;
      ent_valid <= fifo_count_next != 4'd0;
    end
  end

  assign {ent_kind, ent_data} = fifo[read_pointer];

  // ASSERTION GUARD

  // The checks wait for our first reset, since flops start unknown. Only
  // assertions read this flop, and synthesis removes it with them.
  logic reset_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (fifo_count + {2'd0, write_count} <= 4'(DEPTH));
      assert (!(line_open || end_pending) || fifo_count != 4'(DEPTH));
      assert (!(line_open && end_pending));
      assert (ent_valid == (fifo_count != 4'd0));
      assert (!(end_write && send_frame_end && start_line));
      assert (!end_waiting || !(line_open || end_pending));
    end
  end

endmodule
