// Retry buffer holding eight sent packets for acknowledge and replay.
module vsb_retry (
  input  logic        clk,
  input  logic        rst,
  input  logic        pk_valid,
  output logic        pk_ready,
  input  logic [31:0] pk_data,
  input  logic        pk_sop,
  input  logic        pk_eop,
  input  logic [1:0]  pk_kind,
  input  logic [1:0]  pk_stream,
  input  logic [10:0] pk_len,
  input  logic [31:0] pk_block,
  input  logic        ack_valid,
  input  logic [4:0]  ack_seq,
  input  logic        ack_retry,
  output logic        eg_valid,
  input  logic        eg_ready,
  output logic [31:0] eg_data,
  output logic        eg_sop,
  output logic        eg_eop,
  output logic [7:0]  retries,
  output logic [7:0]  ack_errors
);

  typedef enum logic [2:0] {
    IDLE,
    HEAD0,
    HEAD1,
    PAYLOAD,
    TRAILER
  } phase_t;

  // ACKNOWLEDGE REGISTER

  logic       ack_valid_q;
  logic [4:0] ack_seq_q;
  logic       ack_retry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= ack_valid;
    end
    ack_seq_q   <= ack_seq;
    ack_retry_q <= ack_retry;
  end

  // WINDOW CHECK

  logic [4:0] oldest;
  logic [4:0] sent;
  logic       replay;
  logic [4:0] replay_next;
  logic [4:0] ack_dist;
  logic [4:0] sent_dist;
  logic [4:0] next_dist;
  logic       in_window;
  logic       out_window;
  logic       any_retry;
  logic       retry_now;
  logic       skip;
  logic       replay_after;
  logic [4:0] next_after;
  logic [4:0] oldest_after;

  assign ack_dist     = ack_seq_q - oldest;
  assign sent_dist    = sent - oldest;
  assign next_dist    = replay_next - oldest;
  assign in_window    = ack_valid_q && ack_dist <= sent_dist;
  assign out_window   = ack_valid_q && ack_dist > sent_dist;
  assign any_retry    = ack_valid_q && ack_retry_q;
  assign retry_now    = in_window && ack_retry_q;
  assign skip         = in_window && !ack_retry_q && replay && next_dist < ack_dist;
  assign replay_after = replay || retry_now;
  assign next_after   = (retry_now || skip) ? ack_seq_q : replay_next;
  assign oldest_after = in_window ? ack_seq_q : oldest;

  // SEQUENCER DECISIONS

  phase_t     phase;
  logic [4:0] current;       // sequence number at the egress
  logic       current_new;
  logic       fresh;         // first cycle of a new packet's H0
  logic       cancel;
  logic       free;
  logic       start_replay;
  logic       end_replay;
  logic       start_new;

  // Any registered retry cancels a start, in the window or not, to keep the
  // window check off the eg_valid path. The start is simply chosen again.
  assign cancel       = phase == HEAD0 && current_new && fresh && any_retry;
  assign free         = phase == IDLE || cancel;
  assign start_replay = free && replay_after && next_after != sent;
  assign end_replay   = free && replay_after && next_after == sent;
  assign start_new    = phase == IDLE && !replay && !any_retry && pk_valid && pk_sop && sent_dist < 5'd8;

  // DESCRIPTOR TABLE

  logic [1:0]  desc_kind   [8];
  logic [1:0]  desc_stream [8];
  logic [10:0] desc_len    [8];
  logic [31:0] desc_block  [8];
  logic [31:0] desc_crc    [8];
  logic [2:0]  slot;
  logic [10:0] cur_len;

  assign slot    = current[2:0];
  assign cur_len = desc_len[slot];

  // READ PATH STATE

  logic [3:0]  mem_ce;
  logic        mem_we;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata [4];
  logic        mem_out_valid;
  logic [63:0] rd_data   [4];
  logic        rd_valid;
  logic [63:0] hold_data;
  logic        hold_valid;
  logic [1:0]  rows_out;
  logic [7:0]  read_row;
  logic [7:0]  word;
  logic [7:0]  word_last;
  logic [63:0] front;
  logic [31:0] front_word;

  assign front      = hold_valid ? hold_data : rd_data[current[2:1]];
  assign front_word = word[0] ? front[63:32] : front[31:0];

  // EGRESS WORD

  logic move;
  logic pk_take;

  always_comb begin
    eg_valid = 1'b0;
    eg_data  = front_word;
    case (phase)
      HEAD0: begin
        eg_valid = !cancel;
        eg_data  = {4'hA, desc_kind[slot], desc_stream[slot], current, 8'd0, cur_len};
      end
      HEAD1: begin
        eg_valid = 1'b1;
        eg_data  = desc_block[slot];
      end
      PAYLOAD: begin
        if (current_new) begin
          eg_valid = pk_valid;
          eg_data  = pk_data;
        end else begin
          eg_valid = hold_valid || rd_valid;
        end
      end
      TRAILER: begin
        eg_valid = 1'b1;
        eg_data  = desc_crc[slot];
      end
      default: begin
        eg_valid = 1'b0;
      end
    endcase
  end

  assign eg_sop   = phase == HEAD0;
  assign eg_eop   = phase == TRAILER || (phase == PAYLOAD && current_new && pk_eop);
  assign pk_ready = phase == PAYLOAD && current_new && eg_ready;
  assign move     = eg_valid && eg_ready;
  assign pk_take  = phase == PAYLOAD && current_new && move;

  // ROW ISSUE AND RELEASE
  // A row is issued while fewer than two are outstanding, counting the row
  // whose last word moves this cycle as gone. Two rows fit in the bank read
  // register and the hold register.

  logic last_word;
  logic front_release;
  logic issue;
  logic hold_load;

  assign last_word     = word == word_last;
  assign front_release = phase == PAYLOAD && !current_new && move && (word[0] || last_word);
  assign issue         = !current_new && (phase == HEAD1 || phase == PAYLOAD) && read_row <= {1'b0, word_last[7:1]} && (rows_out != 2'd2 || front_release);
  assign hold_load     = mem_out_valid && rd_valid && !hold_valid && !front_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      rows_out <= 2'd0;
    end else if (start_replay) begin
      rows_out <= 2'd1;
    end else if (issue && !front_release) begin
      rows_out <= rows_out + 2'd1;
    end else if (front_release && !issue) begin
      rows_out <= rows_out - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_replay) begin
      read_row <= 8'd1;
    end else if (issue) begin
      read_row <= read_row + 8'd1;
    end
  end

  // READ REGISTERS

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_out_valid <= 1'b0;
      rd_valid      <= 1'b0;
      hold_valid    <= 1'b0;
    end else begin
      mem_out_valid <= mem_ce != 4'd0 && !mem_we;
      rd_valid      <= mem_out_valid || (rd_valid && !(front_release && !hold_valid));
      hold_valid    <= hold_load || (hold_valid && !front_release);
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      hold_data <= rd_data[current[2:1]];
    end
  end

  // Every row in flight belongs to the packet at the egress, so its bank is
  // current[2:1].
  for (genvar b = 0; b < 4; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (mem_out_valid && current[2:1] == b) begin
        rd_data[b] <= mem_rdata[b];
      end
    end

    vsb_sram u_bank (
      .clk   (clk),
      .ce    (mem_ce[b]),
      .we    (mem_we),
      .addr  (mem_addr),
      .wdata (mem_wdata),
      .rdata (mem_rdata[b])
    );
  end

  // PAYLOAD WRITES
  // A packet's words pair into rows. The CRC word flushes an odd last word,
  // and the unused half of that row takes the CRC, which is never read.

  logic        wr_half;
  logic [31:0] wr_low;
  logic [6:0]  wr_row;
  logic        write;

  assign write = pk_take && wr_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_half <= 1'b0;
    end else if (start_new) begin
      wr_half <= 1'b0;
    end else if (pk_take) begin
      wr_half <= !write && !pk_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (pk_take && !wr_half) begin
      wr_low <= pk_data;
    end
    if (start_new) begin
      wr_row <= 7'd0;
    end else if (write) begin
      wr_row <= wr_row + 7'd1;
    end
  end

  // MACRO INPUT REGISTERS

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 4'd0;
    end else if (start_replay) begin
      mem_ce <= 4'd1 << next_after[2:1];
    end else if (issue || write) begin
      mem_ce <= 4'd1 << current[2:1];
    end else begin
      mem_ce <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_replay) begin
      mem_we   <= 1'b0;
      mem_addr <= {next_after[0], 7'd0};
    end else if (issue) begin
      mem_we   <= 1'b0;
      mem_addr <= {current[0], read_row[6:0]};
    end else if (write) begin
      mem_we    <= 1'b1;
      mem_addr  <= {current[0], wr_row};
      mem_wdata <= {pk_data, wr_low};
    end
  end

  // DESCRIPTOR WRITES

  always_ff @(posedge clk) begin
    if (start_new) begin
      desc_kind[sent[2:0]]   <= pk_kind;
      desc_stream[sent[2:0]] <= pk_stream;
      desc_len[sent[2:0]]    <= pk_len;
      desc_block[sent[2:0]]  <= pk_block;
    end
    if (pk_take && pk_eop) begin
      desc_crc[slot] <= pk_data;
    end
  end

  // SEQUENCER

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else if (start_replay) begin
      phase       <= HEAD0;
      current     <= next_after;
      current_new <= 1'b0;
      fresh       <= 1'b0;
    end else if (start_new) begin
      phase       <= HEAD0;
      current     <= sent;
      current_new <= 1'b1;
      fresh       <= 1'b1;
    end else if (cancel) begin
      phase <= IDLE;
    end else begin
      case (phase)
        HEAD0: begin
          fresh <= 1'b0;
          if (move) begin
            phase <= HEAD1;
          end
        end
        HEAD1: begin
          if (move) begin
            phase <= PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (pk_take && pk_eop) begin
            phase <= IDLE;
          end else if (!current_new && move && last_word) begin
            phase <= TRAILER;
          end
        end
        TRAILER: begin
          if (move) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == HEAD0) begin
      word_last <= cur_len[9:2] - 8'd1;
    end
    if (phase == HEAD1) begin
      word <= 8'd0;
    end else if (phase == PAYLOAD && !current_new && move) begin
      word <= word + 8'd1;
    end
  end

  // WINDOW REGISTERS

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest <= 5'd0;
      sent   <= 5'd0;
      replay <= 1'b0;
    end else begin
      oldest <= oldest_after;
      replay <= replay_after && !end_replay;
      if (pk_take && pk_eop) begin
        sent <= sent + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_replay) begin
      replay_next <= next_after + 5'd1;
    end else begin
      replay_next <= next_after;
    end
  end

  // COUNTERS

  always_ff @(posedge clk) begin
    if (rst) begin
      retries    <= 8'd0;
      ack_errors <= 8'd0;
    end else begin
      if (any_retry && retries != 8'hFF) begin
        retries <= retries + 8'd1;
      end
      if (out_window && ack_errors != 8'hFF) begin
        ack_errors <= ack_errors + 8'd1;
      end
    end
  end

  // CHECKS

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (sent_dist <= 5'd8);
      assert (!replay || next_dist <= sent_dist);
      assert (!write || (current == sent && sent_dist < 5'd8));
      assert (!start_new || sent_dist < 5'd8);
      assert (!start_replay || (next_after - oldest_after) < (sent - oldest_after));
      assert (!start_replay || (rows_out == 2'd0 && !rd_valid && !hold_valid));
      assert (!(mem_out_valid && rd_valid && hold_valid));
      assert (!(write && (issue || start_replay)));
      assert (!pk_valid || pk_sop || (phase == PAYLOAD && current_new));
    end
  end

endmodule
