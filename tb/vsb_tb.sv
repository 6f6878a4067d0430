// Self-checking top-level testbench of the bridge.
`timescale 1ns/1ps

module vsb_tb;
  import vsb_tb_pkg::*;

  // RUN SETTINGS

  string test;
  real   period_ns;
  real   ring_phase_ns;
  int    seed;

  // CLOCKS

  logic   clk_core = 1'b0;
  logic   clk_ring = 1'b0;
  longint core_cycle = 0;
  real    last_core_rise = 0.0;

  always @(posedge clk_core) begin
    core_cycle++;
    last_core_rise = $realtime;
  end

  // DUT

  logic        rst_core_n = 1'b0;
  logic        rst_half_n = 1'b0;
  logic        rst_qtr_n  = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        csi_clk;
  logic [3:0]  csi_valid = '0;
  logic [3:0]  csi_sop   = '0;
  logic [3:0]  csi_eop   = '0;
  logic [31:0] csi_data [4];
  logic        usb_tx_valid;
  logic        usb_tx_sop;
  logic        usb_tx_eop;
  logic [31:0] usb_tx_data;
  logic        usb_tx_ready  = 1'b0;
  logic        usb_ack_valid = 1'b0;
  logic [4:0]  usb_ack_seq   = '0;
  logic        usb_ack_retry = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic [7:0]  scan_out;

  initial for (int s = 0; s < 4; s++) csi_data[s] = '0;

  vsb dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_half_n     (rst_half_n),
    .rst_qtr_n      (rst_qtr_n),
    .rst_ring_n     (rst_ring_n),
    .csi_clk        (csi_clk),
    .csi0_valid     (csi_valid[0]),
    .csi0_sop       (csi_sop[0]),
    .csi0_eop       (csi_eop[0]),
    .csi0_data      (csi_data[0]),
    .csi1_valid     (csi_valid[1]),
    .csi1_sop       (csi_sop[1]),
    .csi1_eop       (csi_eop[1]),
    .csi1_data      (csi_data[1]),
    .csi2_valid     (csi_valid[2]),
    .csi2_sop       (csi_sop[2]),
    .csi2_eop       (csi_eop[2]),
    .csi2_data      (csi_data[2]),
    .csi3_valid     (csi_valid[3]),
    .csi3_sop       (csi_sop[3]),
    .csi3_eop       (csi_eop[3]),
    .csi3_data      (csi_data[3]),
    .usb_tx_valid   (usb_tx_valid),
    .usb_tx_sop     (usb_tx_sop),
    .usb_tx_eop     (usb_tx_eop),
    .usb_tx_data    (usb_tx_data),
    .usb_tx_ready   (usb_tx_ready),
    .usb_ack_valid  (usb_ack_valid),
    .usb_ack_seq    (usb_ack_seq),
    .usb_ack_retry  (usb_ack_retry),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ERRORS AND LOG

  int errors = 0;
  logic debug = 1'b0;
  logic design_asserts = 1'b1;   // off for a fault demonstration, so that the bench's checks decide

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns (core cycle %0d): %s", $realtime, core_cycle, message);
    if (errors == 20) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("LOG %0.1f ns: %s", $realtime, message);
  endfunction

  // CASE FILES

  logic [31:0] lib_index [0:1023];
  logic [31:0] lib_csi   [0:16383];
  logic [31:0] lib_pool  [0:16383];
  logic [39:0] fmt_in    [0:8191];
  logic [39:0] fmt_out   [0:8191];
  logic [31:0] fmt_counts [0:16];

  int         pat_count = 0;
  int         pat_kind    [128];
  logic [7:0] pat_type    [128];
  int         pat_wc      [128];
  int         pat_size_x  [128];
  int         pat_csi     [128];
  int         pat_csi_len [128];
  int         pat_pool    [128];
  int         pat_pool_len [128];
  int         kind_first  [LIB_KINDS];
  int         kind_count  [LIB_KINDS];

  task automatic load_cases();
    $readmemh("tests/cases/lines_index.hex", lib_index);
    $readmemh("tests/cases/lines_csi.hex", lib_csi);
    $readmemh("tests/cases/lines_pool.hex", lib_pool);
    $readmemh("tests/cases/formats_in.hex", fmt_in);
    $readmemh("tests/cases/formats_out.hex", fmt_out);
    $readmemh("tests/cases/formats_counts.hex", fmt_counts);
    for (int k = 0; k < LIB_KINDS; k++) begin
      kind_first[k] = -1;
      kind_count[k] = 0;
    end
    while (pat_count < 128 && lib_index[8 * pat_count] != 32'hFFFFFFFF) begin
      int p;
      p = pat_count;
      pat_kind[p]     = int'(lib_index[8 * p]);
      pat_type[p]     = lib_index[8 * p + 1][7:0];
      pat_wc[p]       = int'(lib_index[8 * p + 2]);
      pat_size_x[p]   = int'(lib_index[8 * p + 3]);
      pat_csi[p]      = int'(lib_index[8 * p + 4]);
      pat_csi_len[p]  = int'(lib_index[8 * p + 5]);
      pat_pool[p]     = int'(lib_index[8 * p + 6]);
      pat_pool_len[p] = int'(lib_index[8 * p + 7]);
      if (pat_kind[p] < LIB_KINDS) begin
        if (kind_first[pat_kind[p]] < 0) kind_first[pat_kind[p]] = p;
        kind_count[pat_kind[p]]++;
      end

      // the bench's own header code must agree with the model's
      if (lib_csi[pat_csi[p]] != csi_header(pat_type[p], 16'(pat_wc[p])))
        fail($sformatf("library line %0d: bench ECC disagrees with the model", p));
      pat_count++;
    end
    for (int k = 0; k < LIB_KINDS; k++)
      if (kind_count[k] == 0) fail($sformatf("library has no line of kind %0d", k));
  endtask

  function automatic int pattern(int kind, int variant);
    return kind_first[kind] + variant % kind_count[kind];
  endfunction

  // LINE TABLE

  localparam int MAX_LINES = 16384;

  int  line_total = 0;
  int  line_stream  [MAX_LINES];
  int  line_frame   [MAX_LINES];
  int  line_number  [MAX_LINES];
  int  line_pattern [MAX_LINES];
  int  line_state   [MAX_LINES];
  int  line_fault   [MAX_LINES];
  real line_first   [MAX_LINES];
  real line_last    [MAX_LINES];
  real line_out     [MAX_LINES];   // leader of its tile at the egress
  real line_trailer [MAX_LINES];   // trailer of its tile at the egress
  int  sb_lines [4][$];            // numbered lines of each stream not yet resolved
  logic line_end_after [MAX_LINES]; // a frame end followed the line on its stream
  int  last_numbered [4] = '{-1, -1, -1, -1};

  // counter expectations, low and high bounds
  int  dropped_low [4];
  int  dropped_high [4];
  int  crc_low [4];
  int  crc_high [4];
  int  corrected_low [4];
  int  corrected_high [4];
  int  ecc_expect [4];
  int  expect_retries = 0;
  int  expect_ack_errors = 0;
  int  delivered_lines [4];

  localparam int FAULT_NONE  = 0;
  localparam int FAULT_CRC   = 1;
  localparam int FAULT_ECC1  = 2;
  localparam int FAULT_EARLY = 3;

  // CAMERAS

  typedef struct {
    logic        sop;
    logic        eop;
    logic [31:0] data;
    real         not_before;
    int          line;
    int          kind;           // 0 other, 1 frame start, 2 line, 3 frame end
  } csi_word_t;

  csi_word_t cam_queue [4][$];
  int        cam_duty_on  [4];
  int        cam_duty_len [4];
  int        cam_gap_pct  [4];
  int        cam_phase    [4];
  logic      cam_busy     [4];
  int        cur_frame    [4];
  int        next_line    [4];
  logic      stream_on    [4];     // the receiver takes this stream's packets
  int        frame_counter = 100;
  logic      no_blanking = 1'b0;  // each line starts as soon as the last one ends
  real       cam_resume   [4];     // start of the next line after a hold, 0 for none

  initial
    for (int s = 0; s < 4; s++) begin
      cam_duty_on[s]  = 1;
      cam_duty_len[s] = 1;
      cam_gap_pct[s]  = 0;
      cam_phase[s]    = 0;
      cam_busy[s]     = 1'b0;
      cur_frame[s]    = 0;
      next_line[s]    = 0;
      stream_on[s]    = 1'b1;
      cam_resume[s]   = 0.0;
    end

  function automatic void camera_cycle(int s);
    logic go;
    csi_word_t word;
    cam_phase[s]++;
    go = 1'b0;
    if (cam_queue[s].size() > 0) begin
      word = cam_queue[s][0];
      go = (cam_phase[s] % cam_duty_len[s]) < cam_duty_on[s];
      if (word.sop && $realtime < word.not_before && !no_blanking) go = 1'b0;
      if (go && cam_gap_pct[s] > 0 && $urandom_range(99) < cam_gap_pct[s]) go = 1'b0;
    end
    watch_camera(s, go, word);
    if (!go) begin
      csi_valid[s] = 1'b0;
      csi_sop[s]   = 1'($urandom);
      csi_eop[s]   = 1'($urandom);
      csi_data[s]  = $urandom;
      return;
    end
    void'(cam_queue[s].pop_front());
    csi_valid[s] = 1'b1;
    csi_sop[s]   = word.sop;
    csi_eop[s]   = word.eop;
    csi_data[s]  = word.data;
    if (word.sop) cam_busy[s] = 1'b1;
    if (word.eop) cam_busy[s] = 1'b0;
    if (word.sop) packet_driven(s, word);
    if (word.line >= 0) begin
      if (word.sop) line_first[word.line] = $realtime;
      if (word.eop) begin
        line_last[word.line] = $realtime;
        if (line_fault[word.line] != FAULT_NONE) line_finished(s, word.line);
      end
    end
  endfunction

  // The wrappers launch on csi_clk, well inside the 1.7 ns input budget.
  always @(posedge csi_clk) begin
    #1.0;
    for (int s = 0; s < 4; s++) camera_cycle(s);
  end

  function automatic void push_word(int s, logic sop, logic eop, logic [31:0] data, real not_before, int line,
                                   int kind = 0);
    csi_word_t word;
    word.sop        = sop;
    word.eop        = eop;
    word.data       = data;
    word.not_before = not_before;
    word.line       = line;
    word.kind       = kind;
    cam_queue[s].push_back(word);
  endfunction

  // The receiver numbers what it takes, so the bench numbers a packet when its first word is driven.
  function automatic logic receiver_open(int s);
    return stream_on[s] && !qtr_pin_low && !core_pin_low && $realtime - 1.0 + csi_period_ns >= qtr_open_time;
  endfunction

  function automatic void packet_driven(int s, csi_word_t word);
    int id;
    id = word.line;
    if (word.kind == 1 && receiver_open(s)) begin
      cur_frame[s] = int'(word.data[23:8]);
      next_line[s] = 0;
    end
    if (word.kind == 3 && receiver_open(s) && last_numbered[s] >= 0) line_end_after[last_numbered[s]] = 1'b1;
    if (word.kind != 2) return;
    if (!receiver_open(s)) begin
      line_state[id] = LINE_BAD;
      return;
    end
    line_frame[id]  = cur_frame[s];
    line_number[id] = next_line[s];
    next_line[s]++;
    last_numbered[s] = id;
    sb_lines[s].push_back(id);
  endfunction

  // Faulty lines count once they have left the camera, and only as a bound across a reset.
  function automatic void line_finished(int s, int id);
    logic sure;
    sure = !line_at_risk(id);
    if (line_fault[id] == FAULT_CRC || line_fault[id] == FAULT_EARLY) begin
      if (sure) crc_low[s]++;
      crc_high[s]++;
    end
    if (line_fault[id] == FAULT_ECC1) begin
      if (sure) corrected_low[s]++;
      corrected_high[s]++;
    end
  endfunction

  // Drops every packet that has not started, so that nothing is numbered across a reset.
  function automatic void flush_unsent(int s);
    int keep;
    keep = 0;
    if (cam_busy[s])
      while (keep < cam_queue[s].size()) begin
        keep++;
        if (cam_queue[s][keep - 1].eop) break;
      end
    while (cam_queue[s].size() > keep) void'(cam_queue[s].pop_back());
  endfunction

  function automatic void send_frame_start(int s, real at);
    frame_counter++;
    push_word(s, 1'b1, 1'b1, csi_header(DT_FRAME_START, 16'(frame_counter)), at, -1, 1);
  endfunction

  // A long packet with a word count of 0 or past 8,191 is ignored and counted as a CRC error. The
  // empty one carries the right CRC of no bytes, so that only the word count rule drops it.
  function automatic void send_bad_count(int s, int word_count, real at);
    push_word(s, 1'b1, 1'b0, csi_header(8'h2A, 16'(word_count)), at, -1);
    push_word(s, 1'b0, word_count == 0, 32'h0000FFFF, at, -1);
    if (word_count != 0) push_word(s, 1'b0, 1'b1, 32'($urandom), at, -1);
    crc_low[s]++;
    crc_high[s]++;
  endfunction

  // Two flipped header bits cannot be corrected, so the packet is dropped up to its eop.
  function automatic void send_bad_header(int s, int pat, real at);
    logic [31:0] data;
    for (int i = 0; i < pat_csi_len[pat]; i++) begin
      data = lib_csi[pat_csi[pat] + i];
      if (i == 0) data[13:12] = ~data[13:12];
      push_word(s, i == 0, i == pat_csi_len[pat] - 1, data, at, -1);
    end
    ecc_expect[s]++;
  endfunction

  function automatic void send_frame_end(int s, real at);
    push_word(s, 1'b1, 1'b1, csi_header(DT_FRAME_END, 16'(cur_frame[s])), at, -1, 3);
  endfunction

  function automatic int send_line(int s, int pat, int fault, real at);
    int id;
    int words;
    logic [31:0] data;
    if (line_total == MAX_LINES - 1) fail("line table full");
    id = line_total;
    if (line_total < MAX_LINES - 1) line_total++;
    line_stream[id]  = s;
    line_frame[id]   = -1;
    line_number[id]  = -1;
    line_pattern[id] = pat;
    line_fault[id]   = fault;
    line_first[id]   = 0.0;
    line_last[id]    = 0.0;
    line_out[id]     = 0.0;
    line_trailer[id] = 0.0;
    line_base[id]    = -1;
    line_end_after[id] = 1'b0;
    line_refused[id] = POINT_NONE;
    line_state[id]   = (fault == FAULT_CRC || fault == FAULT_EARLY) ? LINE_BAD : LINE_GOOD;
    words = pat_csi_len[pat];
    if (fault == FAULT_EARLY) words -= 2;
    for (int i = 0; i < words; i++) begin
      data = lib_csi[pat_csi[pat] + i];
      if (i == 0 && fault == FAULT_ECC1) data[12] = !data[12];
      if (i == 1 && fault == FAULT_CRC) data[4] = !data[4];
      push_word(s, i == 0, i == words - 1, data, at, id, 2);
    end
    return id;
  endfunction

  function automatic logic cameras_idle();
    for (int s = 0; s < 4; s++)
      if (cam_queue[s].size() > 0 || cam_busy[s]) return 1'b0;
    return 1'b1;
  endfunction

  // CSI_CLK PHASE

  int     core_edges_since_csi = 0;
  logic   csi_seen = 1'b0;
  longint csi_hold_from = -1;      // no csi_clk rise from this core cycle
  longint csi_hold_to = -1;        // to this one
  int     csi_stop_worst = 0;      // latest csi_clk rise after rst_core_n fell, in core cycles

  always @(posedge clk_core) core_edges_since_csi++;

  always @(posedge csi_clk) begin
    if (core_cycle > 4 && $realtime - last_core_rise > 0.02)
      fail($sformatf("csi_clk rose %0.3f ns after the last clk_core rise", $realtime - last_core_rise));
    if (csi_seen && core_edges_since_csi != 4 && !core_reset_window())
      fail($sformatf("csi_clk rose %0d clk_core cycles after its last rise", core_edges_since_csi));
    if (core_cycle >= csi_hold_from && core_cycle <= csi_hold_to)
      fail("csi_clk runs while the divider should be held");
    if (core_pin_low && core_cycle - core_reset_cycle > csi_stop_worst)
      csi_stop_worst = int'(core_cycle - core_reset_cycle);
    core_edges_since_csi = 0;
    csi_seen = 1'b1;
  end

  // The divider restarts from zero, so csi_clk stays low while it is held.
  always @(negedge clk_core)
    if (core_cycle >= csi_hold_from && core_cycle <= csi_hold_to && csi_clk !== 1'b0)
      fail("csi_clk is high while the divider is held");

  // RESET STATE

  // release bounds of the interface, in cycles of the pin's own clock
  localparam int CORE_RELEASE = 24;
  localparam int HALF_RELEASE = 6;
  localparam int QTR_RELEASE  = 10;
  localparam int RING_RELEASE = 3;

  longint core_reset_cycle = 0;     // core cycle of the last rst_core_n assertion
  longint core_release_cycle = 0;
  logic   core_pin_low = 1'b1;
  real    half_base_time = 0.0;     // last release of the half domain's reset pin
  longint half_reset_cycle = -100000;
  logic   half_pin_low = 1'b1;
  logic   qtr_pin_low = 1'b1;
  logic   ring_pin_low = 1'b1;
  real    qtr_open_time = 0.0;     // the receivers take packets from here on
  int     epoch = 0;                // tile closing excuses: resets and LINES_PER_TILE writes

  function automatic logic core_reset_window();
    return core_pin_low || core_cycle <= core_release_cycle + 40;
  endfunction

  function automatic logic core_quiet();
    return core_pin_low || core_cycle < core_release_cycle + CORE_RELEASE;
  endfunction

  // LINK LAYER

  int  ready_pct = 100;
  logic ready_stalls = 1'b0;         // usb_tx_ready low for 1 to 3 cycles at random
  int  stall_left = 0;
  int  ack_delay = -1;               // core cycles from a packet's end to its acknowledge, -1 for none

  logic [4:0] oldest = '0;
  logic [4:0] sent = '0;

  logic [31:0] rx_words [$];
  logic        rx_in_packet = 1'b0;
  int          rx_expect_words = 0;
  int          rx_class = 0;         // 0 new, 1 replay
  longint      rx_h0_cycle = 0;
  longint      h0_seen_cycle = 0;
  real         h0_seen_time = 0.0;

  logic [31:0] held [32][$];
  longint      released_at [32];

  logic       in_replay = 1'b0;
  logic       release_grace = 1'b0;
  logic [4:0] replay_next = '0;
  logic       retry_pending = 1'b0;     // retries judged and not yet governing a packet

  typedef struct {
    logic [4:0] seq;
    longint     cycle;
    logic       grace;                // the next packet may already be committed
  } retry_t;

  retry_t pending [$];
  logic       measure_pending = 1'b0;
  longint     measure_cycle = 0;
  logic [4:0] measure_seq = '0;
  int         replay_worst = -1;
  int         replay_last = -1;
  int         replay_measured = 0;
  int         replay_packets = 0;
  int         new_packets = 0;
  real        window_full_time = 0.0;
  logic       watch_window = 1'b0;
  real        window_commit_time = 0.0;  // eighth unacknowledged packet committed
  logic       watch_commit = 1'b0;

  typedef struct {
    longint     due;
    logic [4:0] seq;
    logic       retry;
    logic       deliberate;
  } ack_t;

  ack_t ack_queue [$];

  logic        prev_stall = 1'b0;
  int          valid_after_reset = 0;   // latest usb_tx_valid after rst_core_n fell, in core cycles
  logic [33:0] prev_word = '0;
  longint      last_egress_cycle = 0;

  // The egress holds up to two words ahead of the port. Once the last words of the packet at the
  // port, or the next H0, are in it, the next packet may already be committed, and it is then
  // finished before a retry or a release takes effect.
  function automatic logic next_may_be_committed();
    return rx_in_packet ? rx_expect_words - rx_words.size() <= 3 : usb_tx_valid;
  endfunction

  function automatic int held_count();
    return int'(5'(sent - oldest));
  endfunction

  function automatic logic is_released(logic [4:0] seq);
    return 5'(seq - oldest) >= 5'(sent - oldest);
  endfunction

  function automatic void link_reset();
    oldest          = '0;
    sent            = '0;
    in_replay       = 1'b0;
    retry_pending   = 1'b0;
    pending.delete();
    measure_pending = 1'b0;
    rx_in_packet    = 1'b0;
    prev_stall      = 1'b0;
    ack_queue.delete();
    tile_reset();
  endfunction

  function automatic void judge_ack(ack_t item);
    logic in_window;
    if (debug) note($sformatf("acknowledge %0d retry %0d (oldest %0d, sent %0d, in packet %0d, valid %0d)",
                              item.seq, item.retry, oldest, sent, rx_in_packet, usb_tx_valid));
    usb_ack_valid = 1'b1;
    usb_ack_seq   = item.seq;
    usb_ack_retry = item.retry;
    if (item.retry) expect_retries++;
    in_window = 5'(item.seq - oldest) <= 5'(sent - oldest);
    if (!in_window) begin
      expect_ack_errors++;
      return;
    end
    for (logic [4:0] s = oldest; s != item.seq; s++) released_at[s] = core_cycle;
    oldest = item.seq;

    release_grace = next_may_be_committed();
    if (!item.retry) return;

    begin
      retry_t retry;
      retry.seq   = item.seq;
      retry.cycle = core_cycle;
      retry.grace = next_may_be_committed();
      pending.push_back(retry);
      retry_pending = 1'b1;
    end
    if (!rx_in_packet && !usb_tx_valid && item.seq != sent && ready_pct == 100 && !ready_stalls) begin
      measure_pending = 1'b1;
      measure_cycle   = core_cycle;
      measure_seq     = item.seq;
    end
  endfunction

  function automatic void drive_ack();
    ack_t item;
    ack_t chosen;
    logic found;
    found = 1'b0;
    usb_ack_valid = 1'b0;
    usb_ack_retry = 1'($urandom);
    usb_ack_seq   = 5'($urandom);
    while (ack_queue.size() > 0 && ack_queue[0].due <= core_cycle) begin
      item = ack_queue[0];
      if (item.retry || item.deliberate) begin
        if (!found) begin
          chosen = item;
          found  = 1'b1;
          void'(ack_queue.pop_front());
        end
        break;
      end
      void'(ack_queue.pop_front());
      if (5'(item.seq - oldest) >= 1 && 5'(item.seq - oldest) <= 5'(sent - oldest)) begin
        chosen = item;
        found  = 1'b1;
      end
    end
    if (found) judge_ack(chosen);
  endfunction

  function automatic void ack_now(logic [4:0] seq, logic retry, logic deliberate);
    ack_t item;
    item.due        = core_cycle;
    item.seq        = seq;
    item.retry      = retry;
    item.deliberate = deliberate;
    ack_queue.push_back(item);
  endfunction

  function automatic void packet_start(logic [31:0] h0);
    logic [4:0] seq;
    seq = h0[23:19];
    rx_h0_cycle = h0_seen_cycle;

    // A retry governs the packets chosen after it took effect: its replay reaches the port 3
    // cycles after it at the earliest. A packet committed earlier follows the plan before it, a
    // new packet only up to 1 cycle after the retry and a replayed one up to 2. Each retry still
    // pending is a candidate, the latest first, and the packet picks the one whose number it carries.
    if (pending.size() > 0) begin
      int pick;
      pick = -2;
      for (int k = pending.size() - 1; k >= -1 && pick == -2; k--) begin
        logic allowed;
        logic [4:0] next;
        allowed = k < 0 || rx_h0_cycle >= pending[k].cycle + 3;
        if (k + 1 < pending.size())
          allowed = allowed && (rx_h0_cycle <= pending[k + 1].cycle + ((k >= 0 || in_replay) ? 2 : 1)
                                || pending[k + 1].grace);
        next = k >= 0 ? pending[k].seq : in_replay ? replay_next : sent;
        if (allowed && (next == seq || (k >= 0 && is_released(next)))) pick = k;
      end
      if (pick == -2) pick = pending.size() - 1;
      if (pick >= 0) begin
        in_replay   = 1'b1;
        replay_next = pending[pick].seq;
        for (int k = 0; k <= pick; k++) void'(pending.pop_front());
      end else begin
        pending[0].grace = 1'b0;
      end
      retry_pending = pending.size() > 0;
    end
    if (measure_pending && rx_h0_cycle <= measure_cycle + 1) measure_pending = 1'b0;

    // released packets the replay had not reached are skipped
    while (in_replay && replay_next != sent && is_released(replay_next)
           && (seq != replay_next || (rx_h0_cycle > released_at[replay_next] + 3 && !release_grace)))
      replay_next++;
    release_grace = 1'b0;
    if (in_replay && replay_next == sent) in_replay = 1'b0;

    if (in_replay) begin
      rx_class = 1;
      if (seq != replay_next)
        fail($sformatf("replay expected packet %0d, got %0d (oldest %0d, sent %0d)", replay_next, seq, oldest, sent));
      if (measure_pending && seq == measure_seq) begin
        int latency;
        latency = int'(rx_h0_cycle - measure_cycle);
        measure_pending = 1'b0;
        replay_measured++;
        replay_last = latency;
        if (latency > replay_worst) replay_worst = latency;
        if (latency > 6) fail($sformatf("replayed H0 at the port %0d cycles after the retry", latency));
      end
    end else begin
      rx_class = 0;
      measure_pending = 1'b0;
      if (watch_commit && window_commit_time == 0.0 && 5'(seq - oldest) == WINDOW - 1)
        window_committed(h0_seen_time - 2.0 * period_ns);
      if (seq != sent) fail($sformatf("new packet has sequence number %0d, expected %0d", seq, sent));
      if (held_count() >= WINDOW) fail($sformatf("a new packet started with %0d packets held", held_count()));
    end
  endfunction

  function automatic void packet_end();
    logic [31:0] h0;
    logic [31:0] crc;
    logic [4:0]  seq;
    int          kind;
    int          length;
    h0     = rx_words[0];
    seq    = h0[23:19];
    kind   = int'(h0[27:26]);
    length = int'(h0[10:0]);
    last_egress_cycle = core_cycle;

    if (h0[31:28] != 4'hA || h0[18:11] != 0 || kind > 2)
      fail($sformatf("bad H0 %08h", h0));
    crc = 32'hFFFFFFFF;
    for (int i = 2; i < rx_words.size() - 1; i++) crc = crc32_word(crc, rx_words[i]);
    if (~crc != rx_words[rx_words.size() - 1]) begin
      fail($sformatf("packet %0d: CRC-32 %08h, expected %08h", seq, rx_words[rx_words.size() - 1], ~crc));
      if (debug) foreach (rx_words[i]) $display("  word %0d %08h", i, rx_words[i]);
    end

    if (debug) note($sformatf("packet %0d class %0d kind %0d stream %0d H1 %08h ends, H0 at cycle %0d",
                              seq, rx_class, kind, h0[25:24], rx_words[1], rx_h0_cycle));
    if (rx_class == 1) begin
      replay_packets++;
      if (held[seq].size() != rx_words.size())
        fail($sformatf("replayed packet %0d has %0d words, first sent with %0d", seq, rx_words.size(), held[seq].size()));
      else
        for (int i = 0; i < rx_words.size(); i++)
          if (held[seq][i] != rx_words[i]) begin
            fail($sformatf("replayed packet %0d word %0d is %08h, first sent as %08h", seq, i, rx_words[i], held[seq][i]));
            break;
          end
      replay_next++;
      if (replay_next == sent) in_replay = 1'b0;
    end else begin
      new_packets++;
      held[seq] = rx_words;
      sent++;
      if (watch_window && held_count() == WINDOW && window_full_time == 0.0) window_full_time = $realtime;
      tile_packet(rx_words);
    end
    if (ack_delay >= 0) begin
      ack_t item;
      item.due        = core_cycle + ack_delay;
      item.seq        = seq + 1;
      item.retry      = 1'b0;
      item.deliberate = 1'b0;
      ack_queue.push_back(item);
    end
  endfunction

  function automatic void egress_word(logic [33:0] word);
    if (word[33]) begin
      if (rx_in_packet) fail("usb_tx_sop inside a packet");
      rx_words.delete();
      rx_in_packet = 1'b1;
      rx_expect_words = int'(word[10:0]) / 4 + 3;
      if (word[10:0] < 4 || word[10:0] > 1024 || word[1:0] != 0)
        fail($sformatf("H0 %08h gives a payload length of %0d", word[31:0], word[10:0]));
      packet_start(word[31:0]);
    end else if (!rx_in_packet) begin
      fail("egress word outside a packet");
      return;
    end
    rx_words.push_back(word[31:0]);
    if (word[32]) begin
      if (rx_words.size() != rx_expect_words)
        fail($sformatf("usb_tx_eop on word %0d of a packet of %0d words", rx_words.size(), rx_expect_words));
      rx_in_packet = 1'b0;
      if (rx_words.size() >= 3) packet_end();
    end else if (rx_words.size() >= rx_expect_words) begin
      fail("usb_tx_eop missing at the packet's stated end");
      rx_in_packet = 1'b0;
    end
  endfunction

  always @(negedge clk_core) begin
    logic [33:0] word;
    word = {usb_tx_sop, usb_tx_eop, usb_tx_data};
    if (core_quiet()) begin
      if (core_cycle >= core_reset_cycle + 8 && usb_tx_valid === 1'b1 && core_cycle >= 64)
        fail("usb_tx_valid high while the core domain is in reset");
      if (usb_tx_valid === 1'b1 && core_pin_low && core_cycle - core_reset_cycle > valid_after_reset)
        valid_after_reset = int'(core_cycle - core_reset_cycle);
      usb_ack_valid = 1'b0;
      usb_tx_ready  = 1'($urandom);
      prev_stall    = 1'b0;
    end else begin

      // held words must not move or change
      if (prev_stall) begin
        if (!usb_tx_valid) fail("usb_tx_valid fell before the word moved");
        else if (word != prev_word) fail($sformatf("egress word changed from %09h to %09h before it moved", prev_word, word));
      end
      if (usb_tx_valid && usb_tx_sop && !rx_in_packet && !prev_stall) begin
        h0_seen_cycle = core_cycle;
        h0_seen_time  = $realtime;
      end

      drive_ack();

      usb_tx_ready = $urandom_range(99) < ready_pct;
      if (ready_stalls) begin
        if (stall_left > 0) begin
          usb_tx_ready = 1'b0;
          stall_left--;
        end else if ($urandom_range(99) < 4) begin
          usb_tx_ready = 1'b0;
          stall_left = $urandom_range(2);
        end
      end
      prev_stall   = usb_tx_valid && !usb_tx_ready;
      prev_word    = word;
      if (usb_tx_valid && usb_tx_ready) egress_word(word);
    end
  end

  // EGRESS TILES

  logic        formats_mode = 1'b0;
  logic [35:0] fmt_expect [4][$];

  logic        tile_open = 1'b0;
  logic        tile_matched = 1'b0;
  int          tile_ids [$];
  int          tile_stream;
  logic [31:0] tile_word2;
  logic [31:0] tile_word3;
  logic [31:0] tile_h1;
  int          tile_count;
  int          tile_bytes;
  logic        tile_zero_fill;
  logic        tile_leader_cut;
  longint      tile_cycle;
  logic [31:0] tile_expect [$];
  logic [63:0] last_timestamp [4];
  real         timestamp_base [4];
  logic        timestamp_valid [4] = '{4{1'b0}};
  logic        last_valid [4];
  int          last_frame [4];
  int          last_end [4];
  int          last_wc [4];
  logic        last_short [4];
  logic        last_ended [4];       // a frame end followed the last line of the stream's last tile
  int          last_epoch [4];
  int          lines_per_tile = 1;
  int          quota_words = QUOTA_WORDS;   // +quota_words only for runs on an older RTL
  int          aborted_tiles = 0;
  logic        cut_seen = 1'b0;

  real         stream_first [4];
  real         stream_last [4];
  longint      stream_bytes [4];
  int          tiles_seen [4];
  int          tile_sizes [4][9];

  function automatic void tile_reset();
    tile_open = 1'b0;
    for (int s = 0; s < 4; s++) last_valid[s] = 1'b0;
  endfunction

  function automatic void line_resolve(int id, logic delivered);
    int s;
    s = line_stream[id];
    if (delivered) begin
      line_state[id] = LINE_DELIVERED;
      line_out[id] = $realtime;
      delivered_lines[s]++;
      return;
    end
    if (line_state[id] == LINE_GOOD && line_at_risk(id)) line_state[id] = LINE_MAYBE;
    if (debug) note($sformatf("stream %0d frame %0d line %0d (%0.1f to %0.1f ns) not delivered, state %0d",
                              s, line_frame[id], line_number[id], line_first[id], line_last[id], line_state[id]));
    if (line_state[id] == LINE_GOOD) begin
      dropped_low[s]++;
      dropped_high[s]++;
      line_state[id] = LINE_DROPPED;
    end else if (line_state[id] == LINE_MAYBE) begin
      dropped_high[s]++;
      line_state[id] = LINE_DROPPED;
    end
  endfunction

  function automatic void tile_leader(int s, logic [31:0] words [$]);
    int frame;
    int first;
    int count;
    int id;
    int pat;
    int first_id;
    int tail;
    logic [31:0] expected [13];
    logic [63:0] timestamp;
    real expected_ns;
    real measured_ns;

    // frame and first line come from H1, which a cut can't reach
    frame = int'(words[1][31:16]);
    first = int'(words[1][15:0]);
    count = int'(words[5][31:16]);
    timestamp = {words[8], words[7]};
    tile_open       = 1'b1;
    tile_matched    = 1'b0;
    tile_leader_cut = 1'b0;
    tile_stream     = s;
    tile_word2      = words[4];
    tile_word3      = words[5];
    tile_h1         = words[1];
    tile_count      = count;
    tile_bytes      = 0;
    tile_zero_fill  = 1'b0;
    tile_cycle      = rx_h0_cycle;
    tile_expect.delete();
    tile_ids.delete();
    if (stream_first[s] == 0.0) stream_first[s] = h0_seen_time;
    tiles_seen[s]++;

    // A half-domain reset may finish the leader with zeros. The first word of the zero tail is
    // then the earliest word a cut can explain.
    tail = 13;
    while (tail > 0 && words[tail + 1] == 0) tail--;
    if (!tile_abortable()) tail = 13;
    if (tail <= 3) begin
      note($sformatf("stream %0d leader cut at word %0d", s, tail));
      tile_leader_cut = 1'b1;
      tile_zero_fill  = 1'b1;
      cut_seen        = 1'b1;
      return;
    end
    if (count < 1) begin
      fail("leader with no lines");
      return;
    end
    if (count <= 8) tile_sizes[s][count]++;

    // lines before the tile's first line are lost for good
    while (sb_lines[s].size() > 0) begin
      id = sb_lines[s][0];
      if (line_frame[id] == frame && line_number[id] == first) break;
      void'(sb_lines[s].pop_front());
      line_resolve(id, 1'b0);
    end
    if (sb_lines[s].size() < count) begin
      fail($sformatf("stream %0d tile frame %0d lines %0d+%0d matches no sent lines", s, frame, first, count));
      return;
    end

    first_id = sb_lines[s][0];
    pat = line_pattern[first_id];
    for (int k = 0; k < count; k++) begin
      id = sb_lines[s][0];
      if (line_frame[id] != frame || line_number[id] != first + k)
        fail($sformatf("stream %0d tile frame %0d line %0d: line %0d of frame %0d is next", s, frame, first + k, line_number[id], line_frame[id]));
      if (line_state[id] == LINE_BAD)
        fail($sformatf("stream %0d frame %0d line %0d was corrupted and must not reach the host", s, frame, first + k));
      if (pat_wc[line_pattern[id]] != pat_wc[pat] || pat_type[line_pattern[id]] != pat_type[pat])
        fail($sformatf("stream %0d tile frame %0d mixes word counts or data types", s, frame));
      if (k < count - 1 && line_end_after[id] && !line_at_risk(id))
        fail($sformatf("stream %0d tile frame %0d lines %0d+%0d runs past the frame end behind line %0d", s, frame,
                       first, count, first + k));
      for (int i = 0; i < pat_pool_len[line_pattern[id]]; i++) tile_expect.push_back(lib_pool[pat_pool[line_pattern[id]] + i]);
      void'(sb_lines[s].pop_front());
      line_resolve(id, 1'b1);
      tile_ids.push_back(id);
    end
    tile_matched = 1'b1;

    // leader words, the timestamp aside
    expected[0]  = LEADER_MAGIC;
    expected[1]  = 32'h00340000;
    expected[2]  = {16'(frame), 14'd0, 2'(s)};
    expected[3]  = {16'(count), 16'(first)};
    expected[4]  = 32'd1;
    expected[5]  = words[7];
    expected[6]  = words[8];
    expected[7]  = pixel_format(pat_type[pat]);
    expected[8]  = 32'(pat_size_x[pat]);
    expected[9]  = 32'(count);
    expected[10] = 32'd0;
    expected[11] = 32'(first);
    expected[12] = 32'((8 - pat_wc[pat] % 8) % 8);
    for (int i = 0; i < 13; i++)
      if (words[i + 2] != expected[i]) begin
        if (i >= tail) begin
          note($sformatf("stream %0d leader cut at word %0d", s, tail));
          tile_zero_fill = 1'b1;
          tile_matched   = 1'b0;
          cut_seen       = 1'b1;
          return;
        end
        fail($sformatf("stream %0d leader word %0d is %08h, expected %08h", s, i, words[i + 2], expected[i]));
      end

    // tile rules
    if (count > lines_per_tile) fail($sformatf("tile of %0d lines with LINES_PER_TILE %0d", count, lines_per_tile));
    if (count > 1 && count * line_words(pat_wc[pat]) > quota_words)
      fail($sformatf("tile of %0d lines of %0d bytes passes the quota", count, pat_wc[pat]));
    if (last_valid[s] && last_short[s] && !last_ended[s] && last_epoch[s] == epoch && last_frame[s] == frame
        && last_end[s] == first && last_wc[s] == pat_wc[pat])
      fail($sformatf("stream %0d frame %0d: tile closed before line %0d without cause", s, frame, first));
    last_valid[s] = 1'b1;
    last_frame[s] = frame;
    last_end[s]   = first + count;
    last_wc[s]    = pat_wc[pat];
    last_epoch[s] = epoch;
    last_short[s] = count < lines_per_tile && (count + 1) * line_words(pat_wc[pat]) <= quota_words;
    last_ended[s] = line_end_after[tile_ids[tile_ids.size() - 1]];

    // timestamp in clk_half cycles from the half domain's release
    measured_ns = real'(timestamp) * 2.0 * period_ns;
    expected_ns = line_first[first_id] - half_base_time;
    // The stamp is taken when the line start reaches the tiler, which lags while the tile queue is full.
    if (measured_ns < expected_ns - 24.0 * period_ns - 4.0 || measured_ns > $realtime - half_base_time)
      fail($sformatf("stream %0d frame %0d line %0d leader timestamp %0d (%0.1f ns), expected from %0.1f ns to the leader", s, frame, first, timestamp, measured_ns, expected_ns));
    if (timestamp_valid[s] && timestamp_base[s] == half_base_time && timestamp <= last_timestamp[s])
      fail($sformatf("stream %0d leader timestamp %0d does not follow %0d", s, timestamp, last_timestamp[s]));
    last_timestamp[s]  = timestamp;
    timestamp_base[s]  = half_base_time;
    timestamp_valid[s] = 1'b1;
  endfunction

  function automatic void tile_payload(int s, logic [31:0] words [$]);
    int length;
    int expected;
    length = int'(words[0][10:0]);
    tile_bytes += length;
    stream_bytes[s] += length;
    if (tile_zero_fill) fail("payload packet after a packet cut by a half-domain reset");
    if (!tile_matched) return;
    expected = tile_expect.size() * 4 > PAYLOAD_MAX ? PAYLOAD_MAX : tile_expect.size() * 4;
    if (length != expected && !tile_abortable())
      fail($sformatf("payload packet of %0d bytes, expected %0d", length, expected));
    for (int i = 2; i < words.size() - 1; i++) begin
      if (tile_zero_fill) begin
        if (words[i] != 0) fail($sformatf("word %0d after the cut is %08h, expected zero", i - 2, words[i]));
      end else if (tile_expect.size() == 0) begin
        fail("payload runs past the tile");
        break;
      end else if (words[i] != tile_expect[0]) begin
        if (words[i] == 0 && tile_abortable()) begin
          tile_zero_fill = 1'b1;
          cut_seen = 1'b1;
          note($sformatf("payload packet cut at word %0d of %0d", i - 2, length / 4));
        end else begin
          fail($sformatf("stream %0d payload word %0d is %08h, expected %08h", s, i - 2, words[i], tile_expect[0]));
          tile_matched = 1'b0;
          return;
        end
      end
      if (tile_expect.size() > 0) void'(tile_expect.pop_front());
    end
  endfunction

  function automatic logic tile_abortable();
    return half_reset_cycle >= tile_cycle - 400;
  endfunction

  function automatic void tile_trailer(int s, logic [31:0] words [$]);
    logic [31:0] status;
    status = words[6];
    stream_last[s] = $realtime;
    foreach (tile_ids[k]) line_trailer[tile_ids[k]] = $realtime;
    tile_ids.delete();
    if (words[2] != TRAILER_MAGIC || words[3] != 32'h00200000 || words[8] != 0)
      fail($sformatf("trailer constant words %08h %08h %08h", words[2], words[3], words[8]));
    if (tile_leader_cut || !tile_matched) begin
      tile_word2 = {tile_h1[31:16], 14'd0, 2'(s)};
      tile_word3 = {words[5][31:16], tile_h1[15:0]};
      tile_count = int'(words[5][31:16]);
    end
    if (words[4] != tile_word2 || words[5] != tile_word3)
      fail($sformatf("trailer words 2 and 3 are %08h %08h, leader had %08h %08h", words[4], words[5], tile_word2, tile_word3));
    if (words[9] != tile_count) fail($sformatf("trailer size_y %0d, expected %0d", words[9], tile_count));
    if (words[7] != tile_bytes) fail($sformatf("trailer counts %0d payload bytes, %0d were sent", words[7], tile_bytes));
    if (status == 1) begin
      aborted_tiles++;
      if (!tile_abortable()) fail("trailer status 1 without a half-domain reset");
      else note($sformatf("stream %0d tile aborted after %0d payload bytes", s, tile_bytes));
    end else if (status != 0) begin
      fail($sformatf("trailer status %0d", status));
    end else if (tile_leader_cut || (tile_matched && (tile_expect.size() > 0 || tile_zero_fill))) begin
      fail($sformatf("trailer status 0 with %0d payload words missing", tile_expect.size()));
    end
    tile_open = 1'b0;
  endfunction

  function automatic void formats_packet(int s, logic [31:0] words [$]);
    logic [35:0] item;
    if (fmt_expect[s].size() == 0) begin
      fail($sformatf("stream %0d sends a packet beyond the model's", s));
      return;
    end
    item = fmt_expect[s].pop_front();
    if (!item[32] || {item[31:24], item[18:0]} != {words[0][31:24], words[0][18:0]})
      fail($sformatf("stream %0d H0 %08h, model has %08h", s, words[0], item[31:0]));
    for (int i = 1; i < words.size(); i++) begin
      if (fmt_expect[s].size() == 0 || fmt_expect[s][0][32]) begin
        fail($sformatf("stream %0d packet longer than the model's", s));
        return;
      end
      item = fmt_expect[s].pop_front();
      if (!item[33] && item[31:0] != words[i]) begin
        fail($sformatf("stream %0d packet word %0d is %08h, model has %08h", s, i, words[i], item[31:0]));
        while (fmt_expect[s].size() > 0 && !fmt_expect[s][0][32]) void'(fmt_expect[s].pop_front());
        return;
      end
    end
    if (fmt_expect[s].size() > 0 && !fmt_expect[s][0][32])
      fail($sformatf("stream %0d packet shorter than the model's", s));
  endfunction

  function automatic void tile_packet(logic [31:0] words [$]);
    int kind;
    int s;
    kind = int'(words[0][27:26]);
    s    = int'(words[0][25:24]);
    if (kind == KIND_LEADER && words[0][10:0] != 52) fail($sformatf("leader of %0d bytes", words[0][10:0]));
    if (kind == KIND_TRAILER && words[0][10:0] != 32) fail($sformatf("trailer of %0d bytes", words[0][10:0]));

    // tiles of different streams never interleave
    if (kind == KIND_LEADER && tile_open) fail($sformatf("leader of stream %0d inside a tile of stream %0d", s, tile_stream));
    if (kind != KIND_LEADER && !tile_open) begin
      fail($sformatf("packet kind %0d of stream %0d outside a tile", kind, s));
      return;
    end
    if (kind != KIND_LEADER && s != tile_stream) fail($sformatf("packet of stream %0d inside a tile of stream %0d", s, tile_stream));
    if (kind != KIND_LEADER && words[1] != tile_h1) fail($sformatf("H1 %08h inside a tile with H1 %08h", words[1], tile_h1));

    if (formats_mode) begin
      formats_packet(s, words);
      tile_open = kind != KIND_TRAILER;
      tile_stream = s;
      tile_h1 = words[1];
      return;
    end
    case (kind)
      KIND_LEADER:  tile_leader(s, words);
      KIND_PAYLOAD: tile_payload(s, words);
      default:      tile_trailer(s, words);
    endcase
  endfunction

  // CONFIGURATION RING

  localparam int REG_ID            = 8'h00;
  localparam int REG_VERSION       = 8'h01;
  localparam int REG_STREAM_ENABLE = 8'h02;
  localparam int REG_LINES         = 8'h03;
  localparam int REG_DROPPED       = 8'h10;
  localparam int REG_CRC           = 8'h14;
  localparam int REG_CORRECTED     = 8'h18;
  localparam int REG_ECC           = 8'h1C;
  localparam int REG_RETRIES       = 8'h20;
  localparam int REG_ACK_ERRORS    = 8'h21;

  logic [8:0] ring_queue [$];
  int         ring_position = 0;
  logic [7:0] ring_byte0 = '0;
  logic [7:0] ring_address = '0;
  logic       ring_complete = 1'b0;
  logic       ring_exp_valid = 1'b0;
  logic [7:0] ring_exp_data = '0;
  logic [7:0] ring_exp_other = '0;
  int         ring_exp_kind = 0;     // 0 exact, 1 read data, 2 either of two
  logic       ring_check = 1'b0;
  longint     ring_cycle = 0;
  longint     ring_reset_cycle = 0;
  longint     ring_release_cycle = 0;
  int         ring_reads = 0;
  int         ring_read_value = 0;
  real        ring_read_time = 0.0;
  real        ring_frame_time = 0.0;   // byte 0 of the last frame driven
  real        ring_read_begin = 0.0;   // byte 0 of the last read frame driven
  int         ring_writes = 0;
  logic [7:0] reg_stream_enable = 8'h0F;
  logic [7:0] reg_lines = 8'h01;

  function automatic logic ring_quiet();
    return ring_pin_low || ring_cycle <= ring_release_cycle + 3;
  endfunction

  function automatic void ring_execute(logic [7:0] address, logic [7:0] data);
    if (address == REG_STREAM_ENABLE) begin
      reg_stream_enable = data & 8'h0F;
      ring_writes++;
    end else if (address == REG_LINES) begin
      reg_lines = data & 8'h0F;
      ring_writes++;
    end
  endfunction

  always @(posedge clk_ring) begin
    logic [8:0] item;
    #2.0;
    ring_cycle++;

    // the node's output now is the byte that arrived at this edge
    if (ring_quiet()) begin
      if (ring_pin_low && ring_cycle >= ring_reset_cycle + 3 && ring_out_valid === 1'b1 && ring_cycle > 8)
        fail("ring_out_valid high while the ring node is in reset");
    end else if (ring_check) begin
      if (ring_out_valid !== ring_exp_valid)
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_exp_valid));
      else if (ring_exp_valid) begin
        if (ring_exp_kind == 1) begin
          ring_read_value = int'(ring_out_data);
          ring_read_time = $realtime;
          ring_read_begin = ring_frame_time;
          ring_reads++;
        end else if (ring_out_data != ring_exp_data && !(ring_exp_kind == 2 && ring_out_data == ring_exp_other))
          fail($sformatf("ring_out_data %02h, expected %02h", ring_out_data, ring_exp_data));
      end
    end
    ring_check = !ring_quiet();

    // next byte in
    item = ring_queue.size() > 0 ? ring_queue.pop_front() : {1'b0, 8'($urandom)};
    ring_in_valid = item[8];
    ring_in_data  = item[7:0];
    ring_exp_valid = item[8];
    ring_exp_data  = item[7:0];
    ring_exp_kind  = 0;
    if (!item[8]) begin
      ring_position = 0;
    end else begin
      case (ring_position)
        0: begin
          ring_byte0 = item[7:0];
          ring_frame_time = $realtime;
          ring_complete = ring_queue.size() >= 2 && ring_queue[0][8] && ring_queue[1][8];
          if (item[6:0] == 0) ring_exp_data = {item[7], 7'd127};
          else if (item[6:0] != 127) ring_exp_data = {item[7], item[6:0] - 7'd1};
          if (!ring_complete) begin
            ring_exp_kind  = 2;
            ring_exp_other = item[7:0];
          end
          ring_position = 1;
        end
        1: begin
          ring_address = item[7:0];
          ring_position = 2;
        end
        default: begin
          if (ring_byte0[6:0] == 0) begin
            if (ring_byte0[7]) ring_execute(ring_address, item[7:0]);
            else ring_exp_kind = 1;
          end
          ring_position = 0;
        end
      endcase
    end
  end

  task automatic ring_frame(logic write, int hop, int address, int data);
    ring_queue.push_back({1'b1, write, 7'(hop)});
    ring_queue.push_back({1'b1, 8'(address)});
    ring_queue.push_back({1'b1, 8'(data)});
    ring_queue.push_back(9'h000);
  endtask

  task automatic ring_idle();
    while (ring_queue.size() != 0) @(posedge clk_ring);
    repeat (3) @(posedge clk_ring);
  endtask

  task automatic ring_write(int address, int data, int hop = 0);
    ring_frame(1'b1, hop, address, data);
    ring_idle();
  endtask

  task automatic ring_read(int address, output int value, input int hop = 0);
    int previous;
    previous = ring_reads;
    ring_frame(1'b0, hop, address, $urandom_range(255));
    value = -1;
    if (hop != 0) begin
      ring_idle();
      return;
    end
    for (int i = 0; i < 40 && ring_reads == previous; i++) @(posedge clk_ring);
    if (ring_reads == previous) fail($sformatf("no read data came back for register %02h", address));
    value = ring_read_value;
    ring_idle();
  endtask

  task automatic expect_register(int address, int low, int high, string name);
    int value;
    ring_read(address, value);
    low  = low > 255 ? 255 : low;
    high = high > 255 ? 255 : high;
    if (value < low || value > high)
      fail($sformatf("%s (register %02h) reads %0d, expected %0d to %0d", name, address, value, low, high));
  endtask

  function automatic void config_changed();
    int value;
    value = int'(reg_lines[3:0]);
    lines_per_tile = value == 0 ? 1 : value > 8 ? 8 : value;
    for (int s = 0; s < 4; s++) stream_on[s] = reg_stream_enable[s];
    epoch++;
  endfunction

  task automatic set_lines_per_tile(int value);
    ring_write(REG_LINES, value);
    repeat (20) @(posedge clk_ring);
    config_changed();
  endtask

  task automatic set_stream_enable(int value);
    ring_write(REG_STREAM_ENABLE, value);
    repeat (20) @(posedge clk_ring);
    config_changed();
  endtask

  // counters settle within 64 clk_ring cycles
  // A corrupted line that also finds the pool full may be counted as dropped for room rather
  // than as a CRC error, so the two counters are checked for their sum, each within its bounds.
  task automatic check_counters(logic link_counts = 1'b1);
    int dropped;
    int crc;
    repeat (70) @(posedge clk_ring);
    for (int s = 0; s < 4; s++) begin
      ring_read(REG_DROPPED + s, dropped);
      ring_read(REG_CRC + s, crc);
      if (dropped + crc < sat(dropped_low[s] + crc_low[s]) || dropped > sat(dropped_high[s] + crc_high[s])
          || crc > sat(crc_high[s]) || (dropped_high[s] + crc_high[s] < 255 && dropped + crc > dropped_high[s] + crc_high[s]))
        fail($sformatf("DROPPED_LINES[%0d] and CRC_ERRORS[%0d] read %0d and %0d, expected %0d to %0d and %0d to %0d",
                       s, s, dropped, crc, dropped_low[s], dropped_high[s], crc_low[s], crc_high[s]));
      expect_register(REG_CORRECTED + s, corrected_low[s], corrected_high[s], $sformatf("ECC_CORRECTED[%0d]", s));
      expect_register(REG_ECC + s, ecc_expect[s], ecc_expect[s], $sformatf("ECC_ERRORS[%0d]", s));
    end
    if (link_counts) begin
      expect_register(REG_RETRIES, expect_retries, expect_retries, "RETRIES");
      expect_register(REG_ACK_ERRORS, expect_ack_errors, expect_ack_errors, "ACK_ERRORS");
    end
  endtask

  function automatic int sat(int value);
    return value > 255 ? 255 : value;
  endfunction

  // RESETS

  // A reset window runs from a pin's assertion to its release bound. A line that overlaps one
  // is no longer owed to the host.
  int  win_count = 0;
  int  win_kind  [64];               // 0 core, 1 half, 2 quarter
  real win_start [64];
  real win_end   [64];

  function automatic int open_window(int kind);
    int w;
    w = win_count < 64 ? win_count : 63;
    win_kind[w]  = kind;
    win_start[w] = $realtime;
    win_end[w]   = 1.0e15;
    if (win_count < 64) win_count++;
    return w;
  endfunction

  function automatic logic line_at_risk(int id);
    if (line_first[id] == 0.0) return 1'b1;
    for (int w = 0; w < win_count; w++) begin
      if (line_first[id] + 2.0 >= win_end[w]) continue;
      if (win_kind[w] == 2 && line_last[id] != 0.0 && line_last[id] < win_start[w] - 50.0) continue;
      if (win_kind[w] != 2 && line_last[id] != 0.0 && line_last[id] < win_start[w] - 50.0 && line_state[id] == LINE_DELIVERED) continue;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  int core_window;
  int half_window;
  int qtr_window;

  function automatic void core_reset_asserted();
    core_pin_low = 1'b1;
    core_reset_cycle = core_cycle;
    core_window = open_window(0);
    for (int s = 0; s < 4; s++) flush_unsent(s);
    csi_hold_from = core_cycle + 20;
    csi_hold_to = 64'd1 << 60;
    link_reset();
    for (int s = 0; s < 4; s++) begin
      cur_frame[s] = 0;
      next_line[s] = 0;
      dropped_low[s] = 0;
      dropped_high[s] = 0;
      crc_low[s] = 0;
      crc_high[s] = 0;
      corrected_low[s] = 0;
      corrected_high[s] = 0;
      ecc_expect[s] = 0;
    end
    expect_retries = 0;
    expect_ack_errors = 0;
    epoch++;
  endfunction

  function automatic void core_reset_released();
    core_pin_low = 1'b0;
    core_release_cycle = core_cycle;
    csi_hold_to = core_cycle;
    half_base_time = $realtime;
    win_end[core_window] = $realtime + CORE_RELEASE * period_ns;
    qtr_open_time = win_end[core_window];
  endfunction

  task automatic reset_phase(int phase);
    if (phase >= 0) begin
      @(posedge csi_clk);
      repeat (phase) @(posedge clk_core);
    end else begin
      @(posedge clk_core);
    end
    #(period_ns / 4.0);
  endtask

  // Each pulse holds its pin low across exactly the given number of rising edges of its clock.
  task automatic pulse_core_reset(int cycles, int phase = -1);
    reset_phase(phase);
    rst_core_n = 1'b0;
    core_reset_asserted();
    repeat (cycles) @(posedge clk_core);
    #(period_ns / 4.0);
    rst_core_n = 1'b1;
    core_reset_released();
  endtask

  function automatic void half_reset_asserted();
    rst_half_n = 1'b0;
    half_pin_low = 1'b1;
    half_reset_cycle = core_cycle;
    half_window = open_window(1);
    for (int s = 0; s < 4; s++) begin
      dropped_low[s] = 0;
      dropped_high[s] = 0;
    end
    epoch++;
  endfunction

  function automatic void half_reset_released();
    rst_half_n = 1'b1;
    half_pin_low = 1'b0;
    half_base_time = $realtime;
    half_reset_cycle = core_cycle;
    win_end[half_window] = $realtime + HALF_RELEASE * period_ns;
  endfunction

  task automatic pulse_half_reset(int cycles, int phase = -1);
    reset_phase(phase);
    half_reset_asserted();
    repeat (cycles) @(posedge clk_core);
    #(period_ns / 4.0);
    half_reset_released();
  endtask

  function automatic void qtr_reset_asserted();
    rst_qtr_n = 1'b0;
    qtr_pin_low = 1'b1;
    qtr_window = open_window(2);
    for (int s = 0; s < 4; s++) begin
      flush_unsent(s);
      cur_frame[s] = 0;
      next_line[s] = 0;
      crc_low[s] = 0;
      crc_high[s] = 0;
      corrected_low[s] = 0;
      corrected_high[s] = 0;
      ecc_expect[s] = 0;
    end
    epoch++;
  endfunction

  function automatic void qtr_reset_released();
    rst_qtr_n = 1'b1;
    qtr_pin_low = 1'b0;
    win_end[qtr_window] = $realtime + QTR_RELEASE * period_ns;
    qtr_open_time = win_end[qtr_window];
  endfunction

  task automatic pulse_qtr_reset(int cycles, int phase = -1);
    reset_phase(phase);
    qtr_reset_asserted();
    repeat (cycles) @(posedge clk_core);
    #(period_ns / 4.0);
    qtr_reset_released();
  endtask

  function automatic void ring_reset_asserted();
    rst_ring_n = 1'b0;
    ring_pin_low = 1'b1;
    ring_reset_cycle = ring_cycle;
    reg_stream_enable = 8'h0F;
    reg_lines = 8'h01;
    ring_queue.delete();
  endfunction

  function automatic void ring_reset_released();
    rst_ring_n = 1'b1;
    ring_pin_low = 1'b0;
    ring_release_cycle = ring_cycle;
  endfunction

  task automatic pulse_ring_reset(int cycles);
    @(posedge clk_ring);
    #3.0;
    ring_reset_asserted();
    repeat (cycles) @(posedge clk_ring);
    #3.0;
    ring_reset_released();
  endtask

  // TRAFFIC

  logic traffic_stop [4];
  int   traffic_running = 0;
  real  csi_period_ns;

  // Sends frames of lines of one kind, one line every line_period_ns from start_ns.
  task automatic camera_traffic(int s, int kind, int frames, int lines, real start_ns, real line_period_ns,
                                int fault_pct = 0, int variant = 0);
    real at;
    int fault;
    at = start_ns;
    for (int f = 0; f < frames; f++) begin
      while (cam_queue[s].size() != 0) @(posedge clk_core);
      if (traffic_stop[s]) break;
      send_frame_start(s, at);
      for (int l = 0; l < lines; l++) begin
        while (cam_queue[s].size() != 0) @(posedge clk_core);
        if (traffic_stop[s]) break;
        fault = FAULT_NONE;
        if (fault_pct > 0 && $urandom_range(99) < fault_pct) fault = $urandom_range(3);
        if (cam_resume[s] > 0.0) begin
          at = cam_resume[s];
          cam_resume[s] = 0.0;
        end
        void'(send_line(s, pattern(kind, variant + f * lines + l + 3 * s), fault, at));
        at += line_period_ns;
      end
      while (cam_queue[s].size() != 0) @(posedge clk_core);
      if (traffic_stop[s]) break;
      send_frame_end(s, at - line_period_ns);
    end
    while (cam_queue[s].size() != 0) @(posedge clk_core);
  endtask

  // A camera at its 6 Gbps line peak drives a word in 12 of 17 csi_clk cycles, counting every
  // word of a packet (header and CRC too): 32 bit x 265.625 MHz x 12 / 17 = 6.00 Gbps. Of a
  // reference line's 402 words only the 1,600 payload bytes reach the pool, 5.97 Gbps.
  localparam int PEAK_ON  = 12;
  localparam int PEAK_LEN = 17;

  task automatic set_duty(int on, int len, int gap_pct = 0);
    for (int s = 0; s < 4; s++) begin
      cam_duty_on[s]  = on;
      cam_duty_len[s] = len;
      cam_gap_pct[s]  = gap_pct;
    end
  endtask

  // Waits until the cameras are idle and the egress has been quiet for a while.
  task automatic drain(int quiet_cycles = 3000, int limit_cycles = 200000);
    longint start;
    longint idle;
    start = core_cycle;
    while (!cameras_idle()) @(posedge clk_core);
    idle = core_cycle;
    forever begin
      @(negedge clk_core);
      if (core_cycle - idle >= quiet_cycles && core_cycle - last_egress_cycle >= quiet_cycles
          && !rx_in_packet && !in_replay) break;
      if (core_cycle - start > limit_cycles) begin
        fail("egress did not drain");
        break;
      end
    end
  endtask

  // Resolves every line that never reached the host.
  function automatic void settle_lines();
    for (int s = 0; s < 4; s++)
      while (sb_lines[s].size() > 0) line_resolve(sb_lines[s].pop_front(), 1'b0);
  endfunction

  function automatic void clear_stats();
    for (int s = 0; s < 4; s++) begin
      stream_first[s] = 0.0;
      stream_last[s]  = 0.0;
      stream_bytes[s] = 0;
      tiles_seen[s]   = 0;
      delivered_lines[s] = 0;
      for (int c = 0; c < 9; c++) tile_sizes[s][c] = 0;
    end
  endfunction

  // a fast acknowledge for the parts of a run that do not measure the link
  localparam int FAST_ACK = 40;

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  // POWER-UP

  task automatic power_up(int core_cycles = 80);
    rst_core_n = 1'b0;
    rst_half_n = 1'b0;
    rst_qtr_n  = 1'b0;
    rst_ring_n = 1'b0;
    core_reset_asserted();
    half_pin_low = 1'b1;
    qtr_pin_low  = 1'b1;
    ring_pin_low = 1'b1;
    repeat (core_cycles) @(posedge clk_core);
    #(period_ns / 4.0);
    rst_half_n = 1'b1;
    rst_qtr_n  = 1'b1;
    rst_core_n = 1'b1;
    half_pin_low = 1'b0;
    qtr_pin_low  = 1'b0;
    core_reset_released();
    @(posedge clk_ring);
    #3.0;
    rst_ring_n = 1'b1;
    ring_pin_low = 1'b0;
    ring_release_cycle = ring_cycle;
    repeat (CORE_RELEASE + 8) @(posedge clk_core);
    repeat (RING_RELEASE + 2) @(posedge clk_ring);
    if (design_asserts) $asserton;
  endtask

  // TEST TASKS

  function automatic int ack_cycles(real ns);
    return int'(ns / period_ns);
  endfunction

  function automatic void ack_at(longint due, logic [4:0] seq, logic retry);
    ack_t item;
    item.due        = due;
    item.seq        = seq;
    item.retry      = retry;
    item.deliberate = 1'b1;
    ack_queue.push_back(item);
  endfunction

  task automatic start_traffic(int s, int kind, int frames, int lines, real start_ns, real line_period_ns,
                               int fault_pct = 0);
    traffic_running++;
    fork
      begin
        camera_traffic(s, kind, frames, lines, start_ns, line_period_ns, fault_pct);
        traffic_running--;
      end
    join_none
    #0;
  endtask

  task automatic stop_traffic();
    for (int s = 0; s < 4; s++) traffic_stop[s] = 1'b1;
    while (traffic_running != 0) @(posedge clk_core);
    while (!cameras_idle()) @(posedge clk_core);
    for (int s = 0; s < 4; s++) traffic_stop[s] = 1'b0;
  endtask

  // Time at which a packet must be driven so that its first word is sampled in the
  // first csi_clk cycle after the release bound.
  function automatic real first_cycle_after(real release_ns, int bound_cycles);
    return release_ns + bound_cycles * period_ns - csi_period_ns + 1.0;
  endfunction

  function automatic real sustained_gbps();
    real total;
    total = 0.0;
    for (int s = 0; s < 4; s++)
      if (stream_last[s] > stream_first[s])
        total += real'(stream_bytes[s]) * 8.0 / (stream_last[s] - stream_first[s]);
    return total;
  endfunction

  task automatic report_streams(string label);
    real wait_ns;
    for (int s = 0; s < 4; s++)
      note($sformatf("%s stream %0d: %0d lines, %0d tiles, %0d payload bytes in %0.1f ns", label, s,
                     delivered_lines[s], tiles_seen[s], stream_bytes[s], stream_last[s] - stream_first[s]));
    wait_ns = 0.0;
    for (int id = 0; id < line_total; id++)
      if (line_state[id] == LINE_DELIVERED && line_out[id] >= stream_first[line_stream[id]]
          && line_out[id] - line_last[id] > wait_ns)
        wait_ns = line_out[id] - line_last[id];
    note($sformatf("%s: longest wait from a line's last word to its leader %0.1f ns", label, wait_ns));
  endtask

  // every stream sends a frame start and some lines, the first packet from the given time
  task automatic burst(int kind, int lines, real first_ns, logic frame_start = 1'b1);
    for (int s = 0; s < 4; s++) begin
      if (frame_start) send_frame_start(s, first_ns);
      for (int l = 0; l < lines; l++) void'(send_line(s, pattern(kind, l + s), FAULT_NONE, first_ns));
      send_frame_end(s, first_ns);
    end
  endtask

  task automatic expect_tiles_of(int size, string label);
    for (int s = 0; s < 4; s++)
      if (stream_on[s] && tile_sizes[s][size] == 0)
        fail($sformatf("%s: stream %0d sent no tile of %0d lines", label, s, size));
  endtask

  // FORMATS

  task automatic test_formats();
    int i;
    power_up();
    set_lines_per_tile(int'(fmt_counts[16]));
    formats_mode = 1'b1;
    for (i = 0; i < 8192 && fmt_in[i][39:36] != 4'hF; i++)
      push_word(int'(fmt_in[i][37:36]), fmt_in[i][32], fmt_in[i][33], fmt_in[i][31:0], 0.0, -1);
    for (i = 0; i < 8192 && fmt_out[i][39:36] != 4'hF; i++)
      fmt_expect[int'(fmt_out[i][37:36])].push_back(fmt_out[i][35:0]);
    set_duty(1, 1, 30);
    ready_pct = 60;
    ack_delay = FAST_ACK;
    drain(800);
    for (int s = 0; s < 4; s++)
      if (fmt_expect[s].size() != 0) begin
        fail($sformatf("stream %0d: %0d words of the model's egress never came out", s, fmt_expect[s].size()));
        foreach (fmt_expect[s][i])
          if (fmt_expect[s][i][32]) note($sformatf("missing packet H0 %08h H1 %08h", fmt_expect[s][i][31:0], fmt_expect[s][i + 1][31:0]));
      end
    repeat (70) @(posedge clk_ring);
    for (int s = 0; s < 4; s++) begin
      expect_register(REG_DROPPED + s, 0, 0, $sformatf("DROPPED_LINES[%0d]", s));
      expect_register(REG_CRC + s, int'(fmt_counts[4 + s]), int'(fmt_counts[4 + s]), $sformatf("CRC_ERRORS[%0d]", s));
      expect_register(REG_CORRECTED + s, int'(fmt_counts[8 + s]), int'(fmt_counts[8 + s]), $sformatf("ECC_CORRECTED[%0d]", s));
      expect_register(REG_ECC + s, int'(fmt_counts[12 + s]), int'(fmt_counts[12 + s]), $sformatf("ECC_ERRORS[%0d]", s));
    end
    expect_register(REG_RETRIES, 0, 0, "RETRIES");
    expect_register(REG_ACK_ERRORS, 0, 0, "ACK_ERRORS");
  endtask

  // WORKLOAD

  // A camera sends each line at its 6 Gbps peak and then blanks until its next line period,
  // so a period of 8 * WC / rate ns gives that rate averaged over the period.
  function automatic real line_period_ns(int kind, real gbps);
    return 8.0 * real'(pat_wc[pattern(kind, 0)]) / gbps;
  endfunction

  // Each camera offers 4.4 Gbps, 10% above its share of the sustained load. A backlog that
  // grows at 1% of the offer makes each line wait 1.01% of the line period longer than the
  // line before it. The run measures enough lines for such a backlog to add twice
  // LATENCY_JITTER_NS, the spread seen between lines of a steady run, and the latency may
  // grow by half of what the backlog would add.
  localparam real OFFER_GBPS        = 4.4;
  localparam real BACKLOG_STEP      = 0.0101;
  localparam real LATENCY_JITTER_NS = 150.0;
  localparam int  WARMUP_LINES      = 2;

  function automatic int measured_lines(real period, int lpt);
    int lines;
    lines = int'($ceil(2.0 * LATENCY_JITTER_NS / (BACKLOG_STEP * period))) + 1;
    return (lines + lpt - 1) / lpt * lpt;
  endfunction

  function automatic real latency_bound_ns(real period, int measured);
    return 0.5 * BACKLOG_STEP * real'(measured - 1) * period;
  endfunction

  task automatic sustained(int kind, int lpt, string label, output real total);
    real period;
    int  measured;
    int  warmup;
    int  first_id;
    real bound;
    period   = line_period_ns(kind, OFFER_GBPS);
    measured = measured_lines(period, lpt);
    void'($value$plusargs("measured_lines=%d", measured));
    warmup   = (WARMUP_LINES + lpt - 1) / lpt * lpt;
    bound    = latency_bound_ns(period, measured);
    if (lpt != lines_per_tile) set_lines_per_tile(lpt);
    ack_delay = ack_cycles(1000.0);
    ready_pct = 100;
    set_duty(PEAK_ON, PEAK_LEN);
    clear_stats();
    first_id = line_total;
    note($sformatf("%s: %0d-byte lines every %0.1f ns, LINES_PER_TILE %0d, %0d warm-up and %0d measured lines, latency may grow %0.1f ns",
                   label, pat_wc[pattern(kind, 0)], period, lpt, warmup, measured, bound));
    for (int s = 0; s < 4; s++)
      start_traffic(s, kind, 1, warmup + measured, $realtime + 100.0 + real'($urandom_range(int'(period))), period);
    while (traffic_running != 0) @(posedge clk_core);
    drain();
    settle_lines();
    report_streams(label);

    total = 0.0;
    for (int s = 0; s < 4; s++) begin
      int  ids [$];
      int  bytes;
      int  last;
      logic complete;
      real first_trailer;
      real rate;
      real latency;
      real first_latency;
      real low;
      real high;
      for (int id = first_id; id < line_total; id++)
        if (line_stream[id] == s) ids.push_back(id);
      if (ids.size() != warmup + measured) begin
        fail($sformatf("%s: camera %0d sent %0d lines, expected %0d", label, s, ids.size(), warmup + measured));
        continue;
      end
      complete = 1'b1;
      foreach (ids[k])
        if (line_state[ids[k]] != LINE_DELIVERED) begin
          fail($sformatf("%s: camera %0d line %0d was dropped", label, s, line_number[ids[k]]));
          complete = 1'b0;
        end
      if (!complete) continue;

      // rate over the lines after the first measured trailer
      last = ids[ids.size() - 1];
      first_trailer = line_trailer[ids[warmup]];
      bytes = 0;
      for (int k = warmup; k < ids.size(); k++)
        if (line_trailer[ids[k]] > first_trailer) bytes += pat_wc[line_pattern[ids[k]]];
      rate = real'(bytes) * 8.0 / (line_trailer[last] - first_trailer);
      total += rate;

      // The earlier lines of a tile wait for its last, so latency is taken on the last line of each tile.
      first_latency = -1.0;
      low = 1.0e9;
      high = 0.0;
      for (int k = warmup; k < ids.size(); k++)
        if (k == ids.size() - 1 || line_trailer[ids[k + 1]] != line_trailer[ids[k]]) begin
          latency = line_trailer[ids[k]] - line_last[ids[k]];
          if (first_latency < 0.0) first_latency = latency;
          if (latency < low) low = latency;
          if (latency > high) high = latency;
        end
      latency = line_trailer[last] - line_last[last];
      note($sformatf("%s: camera %0d %0.3f Gbps, latency %0.1f ns on the first measured tile and %0.1f ns on the last (%0.1f to %0.1f ns)",
                     label, s, rate, first_latency, latency, low, high));
      if (rate < 4.0) fail($sformatf("%s: camera %0d carried %0.3f Gbps, below 4.0", label, s, rate));
      if (latency - first_latency > bound)
        fail($sformatf("%s: camera %0d latency grew by %0.1f ns over the run, more than %0.1f ns",
                       label, s, latency - first_latency, bound));
    end
    note($sformatf("%s: %0.2f Gbps for the four cameras", label, total));
  endtask

  // The reference lines run first, so that this run also gives the activity for power.
  task automatic test_workload();
    real reference;
    real worst_line;
    int  kind;
    kind = SUSTAINED_KIND;
    void'($value$plusargs("sustained_kind=%d", kind));
    power_up();
    sustained(LIB_REF, 1, "reference lines", reference);
    check_counters();
    sustained(kind, SUSTAINED_LPT, "worst supported lines", worst_line);
    check_counters();
    $display("FIGURE sustained_gbps %0.2f", worst_line < reference ? worst_line : reference);
  endtask

  // ABSORPTION

  // Phase of an absorption run: each camera's first line start, and the stop of the
  // acknowledges, all from a common base time.
  real phase_offset [4];
  real phase_stop_ns;

  function automatic void set_phase(real first, real second, real third, real fourth, real stop);
    phase_offset[0] = first;
    phase_offset[1] = second;
    phase_offset[2] = third;
    phase_offset[3] = fourth;
    phase_stop_ns   = stop;
  endfunction

  // From the commit of the eighth packet that is not acknowledged, every camera sends its
  // lines back to back.
  function automatic void window_committed(real at);
    window_commit_time = at;
    no_blanking = 1'b1;
  endfunction

  function automatic logic window_full_now();
    return held_count() + int'(rx_in_packet && rx_class == 0) >= WINDOW;
  endfunction

  // DROPPED_LINES reads while the window is full
  int  poll_count = 0;
  int  poll_stream [1024];
  real poll_begin  [1024];
  real poll_end    [1024];
  int  poll_value  [1024];

  task automatic poll_round();
    int value;
    for (int s = 0; s < 4; s++) begin
      ring_read(REG_DROPPED + s, value);
      if (poll_count < 1024) begin
        poll_stream[poll_count] = s;
        poll_begin[poll_count]  = ring_read_begin;
        poll_end[poll_count]    = ring_read_time;
        poll_value[poll_count]  = value;
        poll_count++;
      end
    end
  endtask

  // A line is counted in DROPPED_LINES where its loss is decided: at its header within 3 clk_qtr
  // cycles of the csi_clk edge that samples the header, in the pool when a segment is refused,
  // or in the receiver when its output queue overflows. Each is decided before the line's last
  // word has passed the receiver's output queue and the pool's write queue (QUEUE_NS), and a
  // ring read returns a copy at most 64 clk_ring cycles old. A read begun that long after a lost
  // line's last word must count it, and no read may count a line before its header.
  localparam real COPY_AGE_NS = 640.0;
  localparam real QUEUE_NS    = 100.0;

  function automatic real count_bound_ns();
    return QUEUE_NS + 3.0 * csi_period_ns + COPY_AGE_NS;
  endfunction

  real  drop_delay_worst;
  logic strict_count = 1'b0;

  function automatic void check_drop_reads(string label, int first_id);
    drop_delay_worst = 0.0;
    for (int s = 0; s < 4; s++) begin
      int  first;
      int  owed;
      int  lost;
      real last;
      real shown;
      first = -1;
      for (int id = first_id; id < line_total; id++)
        if (line_stream[id] == s && line_state[id] == LINE_DROPPED && (first < 0 || line_first[id] < line_first[first]))
          first = id;
      shown = 0.0;
      for (int k = 0; k < poll_count; k++) begin
        if (poll_stream[k] != s) continue;
        owed = 0;
        lost = 0;
        for (int id = first_id; id < line_total; id++) begin
          if (line_stream[id] != s || line_state[id] != LINE_DROPPED) continue;
          if (line_last[id] - 1.0 + csi_period_ns + count_bound_ns() <= poll_begin[k]) owed++;
          if (line_first[id] - 1.0 + csi_period_ns <= poll_end[k]) lost++;
        end
        if (poll_value[k] < sat(owed) || poll_value[k] > lost) begin
          fail($sformatf("%s: DROPPED_LINES[%0d] read %0d in a read begun at %0.1f ns, but stream %0d had lost %0d lines by then, %0d of them ending more than %0.1f ns before the read",
                         label, s, poll_value[k], poll_begin[k], s, lost, owed, count_bound_ns()));
          break;
        end
        if (poll_value[k] != 0 && shown == 0.0) shown = poll_end[k];
      end
      if (first < 0) continue;
      last = line_last[first] - 1.0 + csi_period_ns;
      note($sformatf("%s: stream %0d first lost line %0d ran %0.1f to %0.1f ns, DROPPED_LINES[%0d] %s",
                     label, s, line_number[first], line_first[first], line_last[first], s,
                     shown == 0.0 ? "never read nonzero" : $sformatf("first read nonzero %0.1f ns after its last word", shown - last)));
      if (shown != 0.0 && shown - last > drop_delay_worst) drop_delay_worst = shown - last;
    end
  endfunction

  // REFUSAL MONITOR

  // The ports do not show where the block refuses ingress, so this section watches the three
  // points where a stall makes it do so, and maps each event back to the refused ingress word,
  // timed by the csi_clk edge that sampled it. The receiver events are exact, since the refused
  // word sits in the receiver's input register. A pool event names the 64-bit word that needed
  // the segment (the stream's write grants since its line start) and maps to the ingress word
  // holding that word's first byte. That is exact for RAW8. For RAW10 and RAW12 it is the word
  // holding the first byte of the pixel group, at most one ingress word early.
  localparam int POINT_NONE    = -1;
  localparam int POINT_HEADER  = 0;   // receiver: line start without room (header_lost)
  localparam int POINT_WORD    = 1;   // receiver: payload word without room (room_drop)
  localparam int POINT_SEGMENT = 2;   // pool: segment request with the free list empty (pool_drop)

  logic watch_on = 1'b0;
  logic watch_first = 1'b0;         // events may still set the first refusal
  real  watch_time [4][$];          // sampling edge of every line word since the watch began
  int   line_base    [MAX_LINES];   // index of the line's header in watch_time
  int   line_refused [MAX_LINES];   // point of the line's first refusal
  int   driven_line   [4];
  int   driven_index  [4];
  int   sampled_line  [4];
  int   sampled_index [4];
  int   rx_started [4][$];          // lines whose LINE_START the receiver queued
  int   pool_line  [4];
  int   pool_words [4];             // written for the pool's current line
  int   wait_line  [4];             // pool refusal of a word not sampled yet
  int   wait_index [4];
  int   refusal_point;
  int   refusal_line;
  real  refusal_time;

  function automatic string point_name(int point);
    case (point)
      POINT_HEADER:  return "rx_header";
      POINT_WORD:    return "rx_word";
      POINT_SEGMENT: return "pool_segment";
      default:       return "none";
    endcase
  endfunction

  function automatic void watch_start();
    watch_on      = 1'b1;
    watch_first   = 1'b1;
    refusal_point = POINT_NONE;
    refusal_line  = -1;
    refusal_time  = 0.0;
    for (int s = 0; s < 4; s++) begin
      watch_time[s].delete();
      rx_started[s].delete();
      driven_line[s]  = -1;
      sampled_line[s] = -1;
      pool_line[s]    = -1;
      wait_line[s]    = -1;
    end
  endfunction

  // The word driven in the last camera cycle has just been sampled.
  function automatic void watch_camera(int s, logic go, csi_word_t word);
    sampled_line[s]  = driven_line[s];
    sampled_index[s] = driven_index[s];
    driven_line[s]   = -1;
    if (!watch_on || !go || word.line < 0) return;
    if (word.sop) line_base[word.line] = watch_time[s].size();
    if (line_base[word.line] < 0) return;
    driven_line[s]  = word.line;
    driven_index[s] = watch_time[s].size() - line_base[word.line];
    watch_time[s].push_back($realtime - 1.0 + csi_period_ns);
    if (wait_line[s] == word.line && wait_index[s] == driven_index[s]) begin
      wait_line[s] = -1;
      refused(POINT_SEGMENT, s, word.line, driven_index[s]);
    end
  endfunction

  function automatic int ingress_word(int id, int pool_word);
    int first_byte;
    if (id < 0) return 0;
    first_byte = 8 * pool_word;
    case (pat_type[line_pattern[id]])
      8'h2B:   first_byte = first_byte / 5 * 5;
      8'h2C:   first_byte = first_byte / 3 * 3;
      default: first_byte = first_byte;
    endcase
    return 1 + first_byte / 4;
  endfunction

  function automatic void refused(int point, int s, int id, int index);
    real at;
    if (id < 0 || line_base[id] < 0) begin
      fail($sformatf("refusal monitor: %s on stream %0d matches no line sent", point_name(point), s));
      return;
    end
    if (line_base[id] + index >= watch_time[s].size()) begin
      wait_line[s]  = id;
      wait_index[s] = index;
      return;
    end
    at = watch_time[s][line_base[id] + index];
    if (debug) note($sformatf("refusal %s, stream %0d line %0d word %0d sampled at %0.1f ns",
                              point_name(point), s, line_number[id], index, at));
    if (line_refused[id] == POINT_NONE) line_refused[id] = point;
    if (watch_first && (refusal_point == POINT_NONE || at < refusal_time)) begin
      refusal_point = point;
      refusal_line  = id;
      refusal_time  = at;
    end
  endfunction

  for (genvar n = 0; n < 4; n++) begin : g_watch
    always @(negedge csi_clk)
      if (watch_on && probes_bound) begin
        if ((probe_rx_start[n] || probe_rx_header_lost[n]) && (sampled_line[n] < 0 || sampled_index[n] != 0))
          fail($sformatf("refusal monitor: receiver %0d took a line start that the bench did not send", n));
        if (probe_rx_start[n]) rx_started[n].push_back(sampled_line[n]);
        if (probe_rx_header_lost[n]) refused(POINT_HEADER, n, sampled_line[n], 0);
        if (probe_rx_room_drop[n]) refused(POINT_WORD, n, sampled_line[n], sampled_index[n]);
      end

    always @(negedge probe_clk_half)
      if (watch_on && probes_bound) begin
        if (probe_list_grant[n] && probe_list_op[n] == 2'd0) begin
          pool_line[n]  = rx_started[n].size() > 0 ? rx_started[n].pop_front() : -1;
          pool_words[n] = 0;
        end
        if (probe_pool_drop[n])
          refused(POINT_SEGMENT, n, pool_line[n], ingress_word(pool_line[n], pool_words[n]));
        if (probe_xbar_grant[n]) pool_words[n]++;
      end
  end

  // Every lost line must have been refused, and no refused line may reach the host.
  function automatic void watch_check(string label, int first_id);
    int wrong;
    int example;
    if (!probes_bound) return;
    wrong = 0;
    example = -1;
    for (int id = first_id; id < line_total; id++)
      if ((line_state[id] == LINE_DROPPED) != (line_refused[id] != POINT_NONE)) begin
        wrong++;
        if (example < 0) example = id;
      end
    if (wrong > 0)
      fail($sformatf("%s: refusal monitor disagrees with the host on %0d lines, first stream %0d line %0d (%s, refused at %s)",
                     label, wrong, line_stream[example], line_number[example],
                     line_state[example] == LINE_DROPPED ? "lost" : "not lost", point_name(line_refused[example])));
  endfunction

  function automatic string refusal_text();
    if (refusal_point == POINT_NONE) return "none";
    return $sformatf("%s stream %0d line %0d", point_name(refusal_point), line_stream[refusal_line],
                     line_number[refusal_line]);
  endfunction

  // STALL

  // Sustained workload before the stall: every camera sends a line every 8 * WC / 4 ns, from
  // phase_offset on. Acknowledges stop phase_stop_ns after the base time, and once the eighth
  // packet that is not acknowledged is committed (T0), the cameras send back to back.
  // With peak set, the cameras send back to back from the start instead.
  localparam real ABSORB_LIMIT_NS  = 12000.0;
  localparam real HOLD_NS          = 4000.0;
  localparam real BACKLOG_LIMIT_NS = 200000.0;

  real stall_period;
  int  stall_first;                 // first line of the run
  real stall_base;
  int  lead_word [4] = '{-1, -1, -1, -1};

  // Traffic of other lengths leaves a stream's write point inside a segment. After a reset each
  // stream starts its first line at a new segment, so lines of 31 and 8 words, read out before
  // the workload starts, leave it at word lead_word of a segment (0 or -1: a segment's start).
  // They start 500 ns apart, since back to back at one line a tile they would fill the tile
  // queue and lose lines.
  localparam real LEAD_SPACING_NS = 500.0;

  task automatic lead_lines(string label);
    int   longs;
    int   shorts;
    int   first_id;
    real  at;
    logic any;
    any = 1'b0;
    first_id = line_total;
    for (int s = 0; s < 4; s++) begin
      if (lead_word[s] <= 0) continue;
      longs = (32 - lead_word[s]) % 8;
      shorts = ((lead_word[s] + longs) % 32) / 8;
      at = $realtime;
      send_frame_start(s, at);
      for (int l = 0; l < longs; l++) begin
        void'(send_line(s, pattern(LIB_RAW8_248, l), FAULT_NONE, at));
        at += LEAD_SPACING_NS;
      end
      for (int l = 0; l < shorts; l++) begin
        void'(send_line(s, pattern(LIB_RAW8_60, l), FAULT_NONE, at));
        at += LEAD_SPACING_NS;
      end
      send_frame_end(s, at);
      any = 1'b1;
    end
    if (!any) return;
    set_duty(1, 1);
    ready_pct = 100;
    ack_delay = FAST_ACK;
    drain(400);
    settle_lines();
    for (int id = first_id; id < line_total; id++)
      if (line_state[id] != LINE_DELIVERED)
        fail($sformatf("%s: stream %0d line %0d, sent to move the write point, was lost", label, line_stream[id], line_number[id]));
    note($sformatf("%s: write points at words %0d, %0d, %0d and %0d of a segment", label, lead_word[0] < 0 ? 0 : lead_word[0],
                   lead_word[1] < 0 ? 0 : lead_word[1], lead_word[2] < 0 ? 0 : lead_word[2], lead_word[3] < 0 ? 0 : lead_word[3]));
    if (probes_bound)
      for (int s = 0; s < 4; s++)
        if (lead_word[s] > 0 && pool_offset[s] != lead_word[s])
          fail($sformatf("%s: stream %0d write point at word %0d, expected %0d", label, s, pool_offset[s], lead_word[s]));
  endtask

  task automatic stall(int kind, int lpt, string label, real span_ns, logic peak);
    real base;
    int  lines;
    stall_period = line_period_ns(kind, 4.0);
    if (lpt != lines_per_tile) set_lines_per_tile(lpt);
    lead_lines(label);
    set_duty(PEAK_ON, PEAK_LEN);
    ready_pct = 100;
    ack_delay = ack_cycles(1000.0);
    window_commit_time = 0.0;
    watch_commit = 1'b0;
    clear_stats();
    stall_first = line_total;

    // The phase is taken from a csi_clk edge with the cameras' word pattern restarted, so that a
    // phase of the sweep gives the same figure wherever it runs.
    @(posedge csi_clk);
    for (int s = 0; s < 4; s++) cam_phase[s] = 0;
    watch_start();
    base = $realtime + 26.0 * csi_period_ns;
    stall_base = base;
    lines = int'((phase_stop_ns + 1.5 * span_ns) / stall_period) + 2;
    if (peak) begin
      no_blanking = 1'b1;
      note($sformatf("%s: %0d-byte lines back to back from %0.1f ns, acknowledges stop at %0.1f ns",
                     label, pat_wc[pattern(kind, 0)], base, base + phase_stop_ns));
      for (int s = 0; s < 4; s++) start_traffic(s, kind, 1, lines, base, 0.0);
    end else begin
      note($sformatf("%s: %0d-byte lines every %0.1f ns from %0.1f + (%0.1f, %0.1f, %0.1f, %0.1f) ns, acknowledges stop at %0.1f ns",
                     label, pat_wc[pattern(kind, 0)], stall_period, base, phase_offset[0], phase_offset[1],
                     phase_offset[2], phase_offset[3], base + phase_stop_ns));
      for (int s = 0; s < 4; s++) start_traffic(s, kind, 1, lines, base + phase_offset[s], stall_period);
    end
    wait_ns(base + phase_stop_ns - $realtime);

    // acknowledges stop
    ack_delay = -1;
    ack_queue.delete();
    watch_commit = 1'b1;
    if (window_full_now()) window_committed($realtime);
    while (window_commit_time == 0.0 && $realtime < base + phase_stop_ns + 6000.0) @(negedge clk_core);
    if (window_commit_time == 0.0) fail($sformatf("%s: the retry window never filled", label));
  endtask

  // ABSORPTION FIGURE

  // The stall lasts ABSORB_LIMIT_NS, and the figure runs from T0 to the sampling edge of the first
  // ingress word that the block refuses during it. The start of the earliest line lost, the end
  // point of earlier releases, is still printed, measured from T0 to its header's drive time as
  // it was then.
  string figure_refused;
  string figure_old;

  real absorb_commit;                // T0 of the last endless stall, from its base time

  task automatic absorb(int kind, int lpt, string label, output real result, input logic peak = 1'b0);
    int earliest;
    stall(kind, lpt, label, ABSORB_LIMIT_NS + 6000.0, peak);
    absorb_commit = window_commit_time - stall_base;
    poll_count = 0;
    while ($realtime < window_commit_time + ABSORB_LIMIT_NS) poll_round();
    watch_first = 1'b0;
    stop_traffic();
    no_blanking = 1'b0;
    watch_commit = 1'b0;

    // A line kept after the first refusals can wait in an open tile, which only a frame end closes.
    for (int s = 0; s < 4; s++) send_frame_end(s, $realtime);

    // every loss must be counted before the acknowledges resume
    if (strict_count) begin
      wait_ns(count_bound_ns());
      poll_round();
    end

    // acknowledges resume, and every line kept must reach the host
    ack_delay = FAST_ACK;
    ack_now(sent, 1'b0, 1'b0);
    drain(1500);
    settle_lines();
    watch_on = 1'b0;
    check_drop_reads(label, stall_first);
    watch_check(label, stall_first);

    figure_refused = refusal_text();
    if (refusal_point == POINT_NONE) begin
      result = ABSORB_LIMIT_NS;
      note($sformatf("%s: window full at %0.1f ns, nothing refused within %0.1f ns", label, window_commit_time, ABSORB_LIMIT_NS));
    end else begin
      result = refusal_time - window_commit_time;
      note($sformatf("%s: window full at %0.1f ns, first refused word at %s, sampled at %0.1f ns",
                     label, window_commit_time, figure_refused, refusal_time));
      note($sformatf("%s: absorption %0.1f ns", label, result));
    end

    earliest = -1;
    for (int id = stall_first; id < line_total; id++)
      if (line_state[id] == LINE_DROPPED && (earliest < 0 || line_first[id] < line_first[earliest])) earliest = id;
    figure_old = "none";
    if (earliest >= 0) begin
      figure_old = $sformatf("%0.1f", line_first[earliest] - window_commit_time);
      note($sformatf("%s: endless stall loses line %0d of stream %0d from %s ns", label, line_number[earliest],
                     line_stream[earliest], figure_old));
    end

    // Without the probes the ports do not show which word was refused. The first word of the
    // earliest line lost comes no later than it, so that start stands in as a lower bound.
    if (!probes_bound) begin
      result = earliest >= 0 ? line_first[earliest] - window_commit_time : ABSORB_LIMIT_NS;
      note($sformatf("%s: no probes, absorption taken at the earliest lost line's start, %0.1f ns", label, result));
    end
    report_streams(label);
  endtask

  // HOLD CHECK

  // After the hold every camera finishes its line in progress at the peak and starts its next
  // line one workload line period after the start of that line, then keeps that period.
  function automatic void resume_period(int s);
    real latest;
    real next;
    latest = 0.0;
    for (int id = stall_first; id < line_total; id++)
      if (line_stream[id] == s && line_first[id] > latest) latest = line_first[id];
    next = latest + stall_period;
    if (cam_queue[s].size() > 0 && cam_queue[s][0].sop) begin
      cam_queue[s][0].not_before = next;
      cam_resume[s] = next + stall_period;
    end else begin
      cam_resume[s] = next;
    end
  endfunction

  function automatic logic backlog_left(real since);
    for (int s = 0; s < 4; s++)
      if (sb_lines[s].size() > 0 && line_first[sb_lines[s][0]] < since) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int tile_lines(int kind, int lpt);
    int fit;
    fit = quota_words / line_words(pat_wc[pattern(kind, 0)]);
    return lpt < fit ? lpt : fit > 0 ? fit : 1;
  endfunction

  // Acknowledges stay stopped for exactly HOLD_NS from T0 (to the next clk_core cycle). Then every
  // packet sent is acknowledged, and each later packet 1.0 us after its last word. The cameras
  // keep their line period until every line begun before the release has left the egress, and
  // for two tile cycles after that, and then the block drains. No line may be lost.
  string hold_result;

  task automatic hold(int kind, int lpt, string label, output int lost);
    real   release_time;
    int    first;
    int    value;
    int    counted;
    string counts;
    stall(kind, lpt, label, HOLD_NS + BACKLOG_LIMIT_NS, 1'b0);
    wait_ns(window_commit_time + HOLD_NS - $realtime);

    // held acknowledges return
    ack_delay = ack_cycles(1000.0);
    ack_now(sent, 1'b0, 1'b0);
    release_time = $realtime;
    watch_commit = 1'b0;
    no_blanking = 1'b0;
    for (int s = 0; s < 4; s++) resume_period(s);

    while (backlog_left(release_time) && $realtime < release_time + BACKLOG_LIMIT_NS) @(posedge clk_core);
    if (backlog_left(release_time))
      fail($sformatf("%s: lines begun before the release still wait %0.1f ns after it", label, BACKLOG_LIMIT_NS));
    note($sformatf("%s: hold released at %0.1f ns, backlog gone %0.1f ns later", label, release_time, $realtime - release_time));
    wait_ns(2.0 * real'(tile_lines(kind, lpt)) * stall_period);
    stop_traffic();

    // the frame end closes the open tiles
    for (int s = 0; s < 4; s++) send_frame_end(s, $realtime);
    drain();
    settle_lines();
    watch_on = 1'b0;
    watch_check(label, stall_first);

    // one verdict for the hold, so that failing holds leave room for the other checks
    repeat (70) @(posedge clk_ring);
    counts = "";
    counted = 0;
    for (int s = 0; s < 4; s++) begin
      ring_read(REG_DROPPED + s, value);
      counts = {counts, $sformatf(" %0d", value)};
      counted += value;
    end
    lost = 0;
    first = -1;
    for (int id = stall_first; id < line_total; id++)
      if (line_state[id] == LINE_DROPPED) begin
        lost++;
        if (first < 0 || line_first[id] < line_first[first]) first = id;
      end
    hold_result = "pass";
    if (lost == 0 && counted == 0) begin
      note($sformatf("%s: %0.0f ns hold loses no line", label, HOLD_NS));
    end else if (lost == 0) begin
      fail($sformatf("%s: no line lost in the %0.0f ns hold, but DROPPED_LINES read%s", label, HOLD_NS, counts));
    end else begin
      hold_result = $sformatf("lost %0d stream %0d line %0d at_ns %0.1f refused %s at_ns %0.1f", lost,
                              line_stream[first], line_number[first], line_first[first] - 1.0 + csi_period_ns - window_commit_time,
                              point_name(refusal_point), refusal_time - window_commit_time);
      fail($sformatf("%s: %0.0f ns hold loses %0d lines, the first line %0d of stream %0d from %0.1f ns after T0%s, DROPPED_LINES read%s",
                     label, HOLD_NS, lost, line_number[first], line_stream[first],
                     line_first[first] - 1.0 + csi_period_ns - window_commit_time,
                     probes_bound ? $sformatf(", first refused at %s %0.1f ns after T0", refusal_text(), refusal_time - window_commit_time) : "",
                     counts));
    end
    report_streams(label);
  endtask

  task automatic restart();
    pulse_core_reset(64);
    repeat (CORE_RELEASE + 4) @(posedge clk_core);
  endtask

  function automatic real lower(real first, real second);
    return first < second ? first : second;
  endfunction

  // COMMITTED PHASES

  // Worst phases of the recorded absorption sweep (scripts/absorption_sweep.py), for the figure
  // and for the hold, as camera offsets and the stop of acknowledges in ns from the base time.
  // Aligned starts are built directly. Each phase runs the endless stall for the figure, then
  // the hold after a restart.
  localparam int PLAN_MAX = 12;

  int    plan_count = 0;
  int    plan_kind  [PLAN_MAX];
  int    plan_lpt   [PLAN_MAX];
  string plan_label [PLAN_MAX];
  real   plan_phase [PLAN_MAX][5];
  int    plan_lead  [PLAN_MAX][4];
  logic  plan_hold_only [PLAN_MAX];

  function automatic void plan(int kind, int lpt, string label, real first, real second, real third, real fourth,
                               real stop);
    plan_kind[plan_count]     = kind;
    plan_lpt[plan_count]      = lpt;
    plan_label[plan_count]    = label;
    plan_phase[plan_count][0] = first;
    plan_phase[plan_count][1] = second;
    plan_phase[plan_count][2] = third;
    plan_phase[plan_count][3] = fourth;
    plan_phase[plan_count][4] = stop;
    for (int s = 0; s < 4; s++) plan_lead[plan_count][s] = -1;
    plan_hold_only[plan_count] = 1'b0;
    plan_count++;
  endfunction

  // Write points of the last phase planned, as words of a segment. A phase kept for its hold
  // alone runs no endless stall and gives no figure.
  function automatic void plan_inside(int first, int second, int third, int fourth, logic hold_only = 1'b0);
    plan_lead[plan_count - 1][0] = first;
    plan_lead[plan_count - 1][1] = second;
    plan_lead[plan_count - 1][2] = third;
    plan_lead[plan_count - 1][3] = fourth;
    plan_hold_only[plan_count - 1] = hold_only;
  endfunction

  // The figure is the first refused word where the probes are bound (make bench-probes), and a
  // lower bound of it in the bench that sign-off runs: the earliest lost line's start, or 4,000 ns
  // where that comes earlier and the hold of the same phase loses no line.
  function automatic void show_figure(real figure);
    if (!probes_bound) note("no probes in this build, so the figure is a lower bound taken at the ports");
    $display("FIGURE absorption_ns %0.1f", figure);
  endfunction

  // The endless stall and the hold run the same until the release, so a hold that loses no line
  // shows at the ports that the stall refused nothing before T0 + 4,000 ns. Both must have
  // filled the window at the same time from their base for that to hold.
  function automatic real port_bound(string label, real earliest, real hold_commit, int lost);
    if (probes_bound || lost != 0 || earliest >= HOLD_NS) return earliest;
    if (hold_commit - absorb_commit > 0.01 || absorb_commit - hold_commit > 0.01) begin
      note($sformatf("%s: the hold filled the window at %0.1f ns from its base and the stall at %0.1f ns, so its bound stays %0.1f ns",
                     label, hold_commit, absorb_commit, earliest));
      return earliest;
    end
    note($sformatf("%s: the earliest lost line starts at %0.1f ns, and the hold of the same phase loses none, so the bound is %0.1f ns",
                   label, earliest, HOLD_NS));
    return HOLD_NS;
  endfunction

  // Each task is inlined at every call, so the phases run from one loop to keep the build short.
  task automatic run_plan(output real figure);
    real value;
    int  lost;
    figure = 1.0e9;
    for (int k = 0; k < plan_count; k++) begin
      if (k > 0) restart();
      set_phase(plan_phase[k][0], plan_phase[k][1], plan_phase[k][2], plan_phase[k][3], plan_phase[k][4]);
      for (int s = 0; s < 4; s++) lead_word[s] = plan_lead[k][s];
      if (!plan_hold_only[k]) begin
        absorb(plan_kind[k], plan_lpt[k], plan_label[k], value);
        check_counters();
        restart();
      end
      hold(plan_kind[k], plan_lpt[k], $sformatf("%s, hold", plan_label[k]), lost);
      check_counters();
      if (!plan_hold_only[k]) figure = lower(figure, port_bound(plan_label[k], value, window_commit_time - stall_base, lost));
    end
    for (int s = 0; s < 4; s++) lead_word[s] = -1;
  endtask

  // A tile holds one reference line at any LINES_PER_TILE, since two pass the quota.
  task automatic test_absorption();
    real figure;
    power_up();
    plan(LIB_REF, 1, "reference lines, aligned starts", 0.0, 0.0, 0.0, 0.0, 14400.0);
    plan(LIB_REF, 1, "reference lines", 1802.1, 2089.9, 1591.1, 1582.5, 15553.5);
    plan(LIB_REF, 8, "reference lines at LINES_PER_TILE 8, aligned starts", 0.0, 0.0, 0.0, 0.0, 14400.0);
    plan(LIB_REF, 8, "reference lines at LINES_PER_TILE 8", 1802.1, 2089.9, 1591.1, 1582.5, 15553.5);
    plan(LIB_REF, 1, "reference lines, write points inside segments", 0.0, 0.0, 0.0, 0.0, 14400.0);
    plan_inside(5, 0, 30, 6);
    plan(LIB_REF, 8, "reference lines at LINES_PER_TILE 8, write points inside segments", 0.0, 0.0, 0.0, 0.0, 14400.0);
    plan_inside(5, 0, 30, 6);
    run_plan(figure);
    show_figure(figure);
  endtask

  // The worst supported line at four lines a tile, with every write point at a segment's start.
  // The run reads the figure at the first refused word, so it needs the probes.
  task automatic test_absorption_supported();
    real figure;
    power_up();
    if (!probes_bound) fail("+test=absorption_supported needs the probes of make bench-probes");
    plan(LIB_RAW8_505, 4, "505-byte lines at LINES_PER_TILE 4, aligned starts", 0.0, 0.0, 0.0, 0.0, 9893.8);
    plan(LIB_RAW8_505, 4, "505-byte lines at LINES_PER_TILE 4", 648.5, 311.5, 369.7, 293.9, 10526.6);
    run_plan(figure);
    note($sformatf("worst supported line, 505 bytes at LINES_PER_TILE 4: absorption %0.1f ns", figure));
    if (figure < 4000.0) fail($sformatf("505-byte lines absorb %0.1f ns, below 4000 ns", figure));
  endtask

  task automatic test_absorption_lines();
    real figure;
    real value;
    power_up();
    plan(ABSORB_KIND, ABSORB_LPT, "worst supported lines, aligned starts", 0.0, 0.0, 0.0, 0.0, 9860.0);
    plan(ABSORB_KIND, ABSORB_LPT, "worst supported lines", 382.2, 291.4, 311.7, 494.2, 10509.8);
    plan(ABSORB_KIND, ABSORB_LPT, "worst supported lines, worst hold", 243.7, 260.8, 312.1, 230.3, 10034.7);
    plan(ABSORB_KIND, ABSORB_LPT, "worst supported lines, write points inside segments", 0.0, 0.0, 0.0, 0.0, 9023.0);
    plan_inside(29, 0, 12, 31);
    plan(LIB_RAW8_505, 4, "505-byte lines at LINES_PER_TILE 4, write points inside segments", 0.0, 0.0, 0.0, 0.0, 8000.0);
    plan_inside(25, 24, 3, 30);

    // Holds that lose lines when a tile may take 256 words, since four tiles that start inside
    // segments then leave less than the stall needs. At 505 bytes the cameras start 93, 238, 86
    // and 113 csi_clk cycles in, and one 248-byte line on each stream leaves its write point at
    // word 31.
    plan(LIB_RAW8_505, 4, "505-byte lines at LINES_PER_TILE 4, a hold lost at 256 words", 350.1, 896.0, 323.8, 425.4, 22424.1);
    plan_inside(31, 31, 31, 31, 1'b1);
    plan(LIB_RAW8_248, 8, "248-byte lines at LINES_PER_TILE 8, a hold lost at 256 words", 0.0, 0.0, 0.0, 0.0, 9891.0);
    plan_inside(17, 12, 13, 18, 1'b1);
    run_plan(figure);
    show_figure(figure);

    // Four cameras at 6 Gbps from the start offer more than the window carries with
    // acknowledges 1.0 us late, so the pool already holds a backlog when it fills.
    restart();
    set_lines_per_tile(1);
    set_phase(0.0, 0.0, 0.0, 0.0, 4880.0);
    absorb(LIB_REF, 1, "continuous peak", value, 1'b1);
    check_counters();
    note($sformatf("limit of the design: continuous peak from the start, absorption %0.1f ns", value));
  endtask

  // Every loss must show in DROPPED_LINES while the window is still full, at a phase where the
  // frozen RTL counted lost lines only once acknowledges resumed, and at the worst phase.
  task automatic test_drop_count();
    real value;
    power_up();
    strict_count = 1'b1;
    set_phase(930.0, 633.0, 460.0, 1749.0, 12900.0);
    absorb(LIB_REF, 1, "late count phase", value);
    check_counters();

    restart();
    set_phase(1802.1, 2089.9, 1591.1, 1582.5, 15553.5);
    absorb(LIB_REF, 1, "worst phase", value);
    check_counters();
  endtask

  // One phase for the sweep: +kind, +lpt, +phase=first,second,third,fourth,stop, +write_words=four
  // words of a segment, +peak and +strict_count. The hold runs after a restart, except with +peak.
  task automatic test_absorption_phase();
    string text;
    int kind;
    int lpt;
    real value;
    real window;
    int lost;
    kind = LIB_REF;
    lpt = 1;
    text = "0,0,0,0,14980";
    void'($value$plusargs("kind=%d", kind));
    void'($value$plusargs("lpt=%d", lpt));
    void'($value$plusargs("phase=%s", text));
    if ($sscanf(text, "%f,%f,%f,%f,%f", phase_offset[0], phase_offset[1], phase_offset[2], phase_offset[3],
                phase_stop_ns) != 5)
      fail($sformatf("phase %s is not five numbers", text));
    text = "";
    void'($value$plusargs("write_words=%s", text));
    if (text != "" && $sscanf(text, "%d,%d,%d,%d", lead_word[0], lead_word[1], lead_word[2], lead_word[3]) != 4)
      fail($sformatf("write words %s are not four numbers", text));
    strict_count = $test$plusargs("strict_count");
    power_up();
    absorb(kind, lpt, "sweep", value, $test$plusargs("peak"));
    check_counters();
    window = window_commit_time;
    hold_result = "none";
    if (!$test$plusargs("peak")) begin
      restart();
      hold(kind, lpt, "sweep hold", lost);
      check_counters();
    end
    $display("SWEEP absorption_ns %0.1f window_ns %0.1f drop_delay_ns %0.1f refused %s old_ns %s hold %s",
             value, window, drop_delay_worst, figure_refused, figure_old, hold_result);
  endtask

  // RETRIES

  task automatic next_cycle();
    @(posedge clk_core);
    #(period_ns / 8.0);
  endtask

  task automatic wait_full(int limit = 40000);
    longint start;
    start = core_cycle;
    forever begin
      next_cycle();
      if (held_count() == WINDOW && !rx_in_packet && !in_replay && !retry_pending && ack_queue.size() == 0
          && !usb_tx_valid && core_cycle - last_egress_cycle > 20) break;
      if (core_cycle - start > limit) begin
        fail("the retry window never filled");
        break;
      end
    end
  endtask

  task automatic wait_packet(int class_wanted, int words, int limit = 20000);
    longint start;
    start = core_cycle;
    forever begin
      next_cycle();
      if (rx_in_packet && rx_class == class_wanted && rx_words.size() >= words) break;
      if (core_cycle - start > limit) begin
        fail("the awaited packet never came");
        break;
      end
    end
  endtask

  task automatic test_retry();
    int previous;
    int measured;
    int replays;
    power_up();
    ack_delay = -1;
    ready_pct = 100;
    set_duty(1, 1);
    start_traffic(0, LIB_RAW8_60, 1, 2000, $realtime, 250.0);
    start_traffic(1, LIB_RAW8_24, 1, 2000, $realtime + 90.0, 250.0);

    // idle egress and a full window: partial, whole, empty and last-packet replays
    wait_full();
    ack_now(oldest + 2, 1'b1, 1'b1);
    wait_full();
    ack_now(oldest, 1'b1, 1'b1);
    wait_full();
    ack_now(sent, 1'b1, 1'b1);
    wait_full();
    ack_now(sent - 1, 1'b1, 1'b1);

    // A release lets the packer's waiting packet start a few cycles later. Sweeping the retry
    // across those cycles puts it once in the cycle in which the start is chosen.
    for (int j = 1; j <= 6; j++) begin
      wait_full();
      ack_now(oldest + 1, 1'b0, 1'b1);
      repeat (j) next_cycle();
      measured = replay_measured;
      previous = new_packets;
      ack_now(oldest, 1'b1, 1'b1);
      wait_full();
      if (replay_measured > measured)
        note($sformatf("retry %0d cycles after a release: the start gave way, replayed H0 after %0d cycles", j, replay_last));
      else
        note($sformatf("retry %0d cycles after a release: the new packet was committed and went first", j));
    end

    // a retry while H0 of a new packet waits at a stalled egress: that packet finishes first
    wait_full();
    ready_pct = 0;
    ack_now(oldest + 3, 1'b0, 1'b1);
    while (!(usb_tx_valid && usb_tx_sop)) next_cycle();
    repeat (4) next_cycle();
    ack_now(oldest, 1'b1, 1'b1);
    repeat (3) next_cycle();
    ready_pct = 100;
    wait_full();

    // a retry from an earlier packet halfway through a new one, and A = sent during a new packet
    ack_now(oldest + 4, 1'b0, 1'b1);
    wait_packet(0, 10);
    ack_now(oldest + 1, 1'b1, 1'b1);
    wait_full();
    ack_now(oldest + 6, 1'b0, 1'b1);
    wait_packet(0, 4);
    ack_now(sent, 1'b1, 1'b1);
    wait_full();

    // a second retry from a later number while the replay is on its first packet
    ack_now(oldest, 1'b1, 1'b1);
    wait_packet(1, 3);
    ack_now(oldest + 3, 1'b1, 1'b1);
    wait_full();
    ack_now(oldest + 4, 1'b1, 1'b1);
    wait_packet(1, 5);
    ack_now(oldest, 1'b1, 1'b1);
    wait_full();

    // an acknowledge during a replay skips the released packets not yet replayed
    ack_now(oldest, 1'b1, 1'b1);
    wait_packet(1, 2);
    ack_now(oldest + 5, 1'b0, 1'b1);
    wait_full();

    // three held, a retry from the first and a release of the second while the first replays
    stop_traffic();
    previous = -1;
    while (previous != new_packets) begin
      previous = new_packets;
      if (held_count() > 3) ack_now(sent - 3, 1'b0, 1'b1);
      repeat (600) next_cycle();
    end
    if (held_count() != 3) fail($sformatf("%0d packets held where three were left", held_count()));
    replays = replay_packets;
    ack_now(oldest, 1'b1, 1'b1);
    wait_packet(1, 2);
    ack_now(oldest + 2, 1'b0, 1'b1);
    repeat (200) next_cycle();
    if (replay_packets - replays != 2) fail($sformatf("skip during a replay: %0d packets replayed, expected 2", replay_packets - replays));

    // bad acknowledges change nothing
    ack_now(sent, 1'b0, 1'b1);
    repeat (6) next_cycle();
    previous = new_packets;
    replays = replay_packets;
    ack_now(sent + 1, 1'b0, 1'b1);
    repeat (6) next_cycle();
    ack_now(oldest - 1, 1'b0, 1'b1);
    repeat (6) next_cycle();
    ack_now(oldest - 6, 1'b1, 1'b1);
    repeat (6) next_cycle();
    ack_now(sent + 12, 1'b1, 1'b1);
    repeat (40) next_cycle();
    if (new_packets != previous || replay_packets != replays || usb_tx_valid)
      fail("an out-of-window acknowledge moved the egress");
    start_traffic(0, LIB_RAW8_60, 1, 2000, $realtime, 250.0);
    start_traffic(1, LIB_RAW8_24, 1, 2000, $realtime + 90.0, 250.0);

    // the sequence number wraps with retries from every position in the window
    previous = new_packets;
    while (new_packets < previous + 70) begin
      wait_full();
      if (oldest > sent) note($sformatf("retry across the wrap: oldest %0d, sent %0d", oldest, sent));
      ack_now(oldest + 5'($urandom_range(7)), 1'b1, 1'b1);
    end

    // random acknowledges and retries with usb_tx_ready toggling
    ready_pct = 70;
    repeat (4000) begin
      next_cycle();
      if (ack_queue.size() == 0 && held_count() > 0 && $urandom_range(99) < 3) begin
        if ($urandom_range(99) < 35) ack_now(oldest + 5'($urandom_range(held_count() - 1)), 1'b1, 1'b1);
        else ack_now(oldest + 5'($urandom_range(held_count(), 1)), 1'b0, 1'b1);
      end
    end

    ready_pct = 100;
    stop_traffic();
    ack_delay = FAST_ACK;
    ack_now(sent, 1'b0, 1'b1);
    drain(1000);
    settle_lines();
    check_counters();
    note($sformatf("%0d new packets, %0d replayed, %0d replay latencies measured", new_packets, replay_packets, replay_measured));
    if (replay_measured > 0) $display("FIGURE replay_cycles %0d", replay_worst);
    else fail("no replay latency was measured");
  endtask

  // Replays of 1,024-byte packets under short usb_tx_ready stalls, with random acknowledges and retries.
  task automatic test_retry_stress();
    power_up();
    ack_delay = -1;
    ready_pct = 100;
    ready_stalls = 1'b1;
    set_duty(5, 7);
    for (int s = 0; s < 4; s++) start_traffic(s, LIB_REF, 1, 4, $realtime + 500.0 * s, 2400.0);
    while (traffic_running > 0) begin
      next_cycle();
      if (ack_queue.size() == 0 && held_count() > 0 && $urandom_range(999) < 15) begin
        if ($urandom_range(99) < 40) ack_now(oldest + 5'($urandom_range(held_count() - 1)), 1'b1, 1'b1);
        else ack_now(oldest + 5'($urandom_range(held_count(), 1)), 1'b0, 1'b1);
      end
    end
    ready_stalls = 1'b0;
    ack_delay = FAST_ACK;
    ack_now(sent, 1'b0, 1'b1);
    drain(1500);
    settle_lines();
    report_streams("retry stress");
    note($sformatf("%0d new packets, %0d replayed", new_packets, replay_packets));
    check_counters();
  endtask

  // USB_TX_READY AT RANDOM AND LATE ACKNOWLEDGES

  task automatic test_ready();
    power_up();
    ack_delay = 300;
    ready_pct = 50;
    set_duty(1, 1, 20);
    start_traffic(0, LIB_RAW8_60, 3, 5, $realtime, 300.0, 20);
    start_traffic(1, LIB_RAW10_100, 3, 5, $realtime + 40.0, 300.0, 20);
    start_traffic(2, LIB_RAW12_90, 3, 5, $realtime + 90.0, 300.0, 20);
    start_traffic(3, LIB_REF, 2, 2, $realtime + 130.0, 2600.0, 20);
    while (traffic_running > 0) begin
      repeat (400) next_cycle();
      ready_pct = 10 * $urandom_range(10, 2);
    end
    ready_pct = 100;
    drain(1000);
    settle_lines();
    check_counters();

    // acknowledges just past the round trip that the window supports
    clear_stats();
    ack_delay = ack_cycles(1600.0);
    set_duty(5, 7);
    for (int s = 0; s < 4; s++) start_traffic(s, LIB_REF, 1, 4, $realtime + 200.0 + 800.0 * s, 3200.0);
    while (traffic_running != 0) @(posedge clk_core);
    drain();
    settle_lines();
    report_streams("late acknowledges");
    note($sformatf("throughput with acknowledges 1.6 us after each packet: %0.2f Gbps", sustained_gbps()));
    for (int s = 0; s < 4; s++)
      if (delivered_lines[s] != 4) fail($sformatf("late acknowledges: stream %0d delivered %0d of 4 lines", s, delivered_lines[s]));
    check_counters();
  endtask

  // RESETS IN MID-TRAFFIC

  task automatic background(int kind, int frames = 100);
    for (int s = 0; s < 4; s++) start_traffic(s, kind, frames, 4, $realtime + 37.0 * s, 180.0);
  endtask

  task automatic test_resets();
    int value;
    int first_ids [4];
    real first_ns;
    power_up();
    ack_delay = FAST_ACK;
    ready_pct = 100;
    set_duty(1, 1, 10);

    // receivers, whose reset also clears their error counters
    for (int s = 0; s < 4; s++) first_ids[s] = send_line(s, pattern(LIB_RAW8_24, s), FAULT_CRC, $realtime);
    drain(600);
    wait_ns(800.0);
    for (int s = 0; s < 4; s++) expect_register(REG_CRC + s, 1, 1, $sformatf("CRC_ERRORS[%0d] before the receivers' reset", s));
    background(LIB_RAW8_60);
    wait_ns(1500.0);
    for (int s = 0; s < 4; s++) traffic_stop[s] = 1'b1;
    pulse_qtr_reset(32);
    first_ns = first_cycle_after($realtime, QTR_RELEASE);
    stop_traffic();
    burst(LIB_RAW8_24, 2, first_ns);
    drain(600);
    wait_ns(800.0);
    for (int s = 0; s < 4; s++) expect_register(REG_CRC + s, 0, 0, $sformatf("CRC_ERRORS[%0d] after the receivers' reset", s));

    // pool and tiler
    background(LIB_RAW8_60);
    wait_ns(1500.0);
    for (int s = 0; s < 4; s++) traffic_stop[s] = 1'b1;
    pulse_half_reset(16);
    first_ns = first_cycle_after($realtime, HALF_RELEASE);
    stop_traffic();
    for (int s = 0; s < 4; s++) first_ids[s] = send_line(s, pattern(LIB_RAW8_24, s), FAULT_NONE, first_ns);
    burst(LIB_RAW8_24, 2, first_ns);
    drain(600);
    for (int s = 0; s < 4; s++)
      if (line_state[first_ids[s]] != LINE_DELIVERED)
        fail($sformatf("stream %0d: the line in the first cycle after the half reset did not arrive", s));

    // core, with an acknowledge and a retry in the first cycles after release
    background(LIB_RAW8_60);
    wait_ns(1500.0);
    for (int s = 0; s < 4; s++) traffic_stop[s] = 1'b1;
    pulse_core_reset(64);
    first_ns = first_cycle_after($realtime, CORE_RELEASE);
    ack_at(core_release_cycle + CORE_RELEASE, 5'd5, 1'b0);
    ack_at(core_release_cycle + CORE_RELEASE + 1, 5'd0, 1'b1);
    stop_traffic();
    burst(LIB_RAW8_24, 2, first_ns);
    drain(600);
    settle_lines();
    check_counters();

    // A line open in the pool when the receivers are reset counts once. The receivers tag their
    // lines modulo 16, so sixteen rounds cut a line at every tag.
    set_duty(1, 1);
    for (int round = 0; round < 16; round++) begin
      int earlier [4];
      repeat (70) @(posedge clk_ring);
      for (int s = 0; s < 4; s++) begin
        ring_read(REG_DROPPED + s, earlier[s]);
        send_frame_start(s, $realtime);
        void'(send_line(s, pattern(LIB_RAW8_1536, round), FAULT_NONE, $realtime));
      end
      wait_ns(700.0);
      pulse_qtr_reset(32);
      drain(600);
      settle_lines();
      repeat (70) @(posedge clk_ring);
      for (int s = 0; s < 4; s++)
        check_register(REG_DROPPED + s, sat(earlier[s] + 1), $sformatf("DROPPED_LINES[%0d] after a receiver reset in round %0d", s, round));
    end
    set_duty(1, 1, 10);

    // counters after each reset alone
    counters_after_reset(2, "rst_qtr_n");
    counters_after_reset(1, "rst_half_n");
    counters_after_reset(3, "rst_ring_n");
    counters_after_reset(0, "rst_core_n");

    // ring: the defaults return in every domain
    set_lines_per_tile(2);
    set_stream_enable(8'h07);
    clear_stats();
    burst(LIB_RAW8_24, 4, $realtime);
    drain(600);
    expect_tiles_of(2, "LINES_PER_TILE 2");
    ring_frame(1'b1, 0, REG_LINES, 5);
    repeat (2) @(posedge clk_ring);
    pulse_ring_reset(4);
    repeat (RING_RELEASE) @(posedge clk_ring);
    #1.0;
    ring_read(REG_ID, value);
    if (value != 8'h56) fail($sformatf("ID read in the first cycle after the ring reset gives %02h", value));
    expect_register(REG_LINES, 1, 1, "LINES_PER_TILE after the ring reset");
    expect_register(REG_STREAM_ENABLE, 15, 15, "STREAM_ENABLE after the ring reset");
    repeat (20) @(posedge clk_ring);
    config_changed();
    clear_stats();
    burst(LIB_RAW8_24, 4, $realtime);
    drain(600);
    expect_tiles_of(1, "after the ring reset");
    if (delivered_lines[3] != 4) fail("stream 3 is not enabled again after the ring reset");
    settle_lines();
    check_counters();
  endtask

  // Every counter is raised from idle: a corrupted, a corrected and an uncorrectable header
  // line per stream, lines lost behind a full tile queue, a retry and an acknowledge outside
  // the window.
  task automatic raise_counters();
    set_duty(1, 1);
    ack_delay = -1;
    for (int s = 0; s < 4; s++) begin
      send_frame_start(s, $realtime);
      void'(send_line(s, pattern(LIB_RAW8_24, s), FAULT_CRC, $realtime));
      void'(send_line(s, pattern(LIB_RAW8_24, s + 1), FAULT_ECC1, $realtime));
      send_bad_header(s, pattern(LIB_RAW8_24, s + 2), $realtime);
      for (int l = 0; l < 10; l++)
        void'(send_line(s, pattern(LIB_RAW8_24, l + s), FAULT_NONE, $realtime + 100.0 * l));
      send_frame_end(s, $realtime + 1600.0);
    end
    while (!cameras_idle()) @(posedge clk_core);
    wait_ns(1000.0);
    ack_delay = FAST_ACK;
    ack_now(sent, 1'b0, 1'b1);
    drain(1000);
    settle_lines();
    ack_now(sent, 1'b1, 1'b1);
    ack_now(sent + 5, 1'b0, 1'b1);
    repeat (20) next_cycle();
    set_duty(1, 1, 10);
  endtask

  // Each counter either keeps its count across a reset or reads 0 after it.
  task automatic counters_after_reset(int which, string label);
    int  dropped [4];
    int  crc [4];
    int  corrected [4];
    int  ecc [4];
    int  retries;
    int  ack_errors;
    logic keep_dropped;
    logic keep_receiver;
    logic keep_link;
    raise_counters();
    repeat (70) @(posedge clk_ring);
    for (int s = 0; s < 4; s++) begin
      ring_read(REG_DROPPED + s, dropped[s]);
      ring_read(REG_CRC + s, crc[s]);
      ring_read(REG_CORRECTED + s, corrected[s]);
      ring_read(REG_ECC + s, ecc[s]);
      if (dropped[s] == 0 || crc[s] == 0 || corrected[s] == 0 || ecc[s] == 0)
        fail($sformatf("before %s: stream %0d counters read %0d %0d %0d %0d, every one should be raised",
                       label, s, dropped[s], crc[s], corrected[s], ecc[s]));
    end
    ring_read(REG_RETRIES, retries);
    ring_read(REG_ACK_ERRORS, ack_errors);
    if (retries == 0 || ack_errors == 0) fail($sformatf("before %s: RETRIES %0d, ACK_ERRORS %0d", label, retries, ack_errors));

    case (which)
      0: pulse_core_reset(64);
      1: pulse_half_reset(16);
      2: pulse_qtr_reset(32);
      default: begin
        pulse_ring_reset(4);
        config_changed();
      end
    endcase
    keep_dropped  = which == 2 || which == 3;
    keep_receiver = which == 1 || which == 3;
    keep_link     = which != 0;
    repeat (RING_RELEASE + 70) @(posedge clk_ring);
    for (int s = 0; s < 4; s++) begin
      check_register(REG_DROPPED + s, keep_dropped ? dropped[s] : 0, $sformatf("DROPPED_LINES[%0d] after %s alone", s, label));
      check_register(REG_CRC + s, keep_receiver ? crc[s] : 0, $sformatf("CRC_ERRORS[%0d] after %s alone", s, label));
      check_register(REG_CORRECTED + s, keep_receiver ? corrected[s] : 0, $sformatf("ECC_CORRECTED[%0d] after %s alone", s, label));
      check_register(REG_ECC + s, keep_receiver ? ecc[s] : 0, $sformatf("ECC_ERRORS[%0d] after %s alone", s, label));
    end
    check_register(REG_RETRIES, keep_link ? retries : 0, $sformatf("RETRIES after %s alone", label));
    check_register(REG_ACK_ERRORS, keep_link ? ack_errors : 0, $sformatf("ACK_ERRORS after %s alone", label));
    check_counters();
  endtask

  // RESETS AT MINIMUM LENGTH AND AT EVERY PHASE

  task automatic check_after(string label, logic frame_start, real first_ns);
    clear_stats();
    burst(LIB_RAW8_24, 2, first_ns, frame_start);
    drain(500);
    for (int s = 0; s < 4; s++)
      if (delivered_lines[s] < 2) fail($sformatf("%s: stream %0d delivered %0d of 2 lines", label, s, delivered_lines[s]));
  endtask

  task automatic test_reset_phase();
    real first_ns;

    // every pin at its minimum length from power-up
    fork
      begin
        rst_half_n = 1'b0;
        half_reset_asserted();
        repeat (16) @(posedge clk_core);
        #(period_ns / 4.0);
        half_reset_released();
      end
      begin
        rst_qtr_n = 1'b0;
        qtr_reset_asserted();
        repeat (32) @(posedge clk_core);
        #(period_ns / 4.0);
        qtr_reset_released();
      end
      begin
        rst_core_n = 1'b0;
        core_reset_asserted();
        repeat (64) @(posedge clk_core);
        #(period_ns / 4.0);
        rst_core_n = 1'b1;
        core_reset_released();
      end
      begin
        ring_reset_asserted();
        repeat (4) @(posedge clk_ring);
        #3.0;
        ring_reset_released();
      end
    join
    first_ns = first_cycle_after($realtime, CORE_RELEASE);
    fork
      begin
        repeat (CORE_RELEASE) @(posedge clk_core);
        if (design_asserts) $asserton;
      end
    join_none
    ack_delay = FAST_ACK;
    ready_pct = 100;
    set_duty(1, 1, 10);
    check_after("minimum resets from power-up", 1'b1, first_ns);

    for (int phase = 0; phase < 4; phase++) begin
      background(LIB_RAW8_60);
      wait_ns(700.0 + 53.0 * phase);
      for (int s = 0; s < 4; s++) traffic_stop[s] = 1'b1;
      pulse_core_reset(64, phase);
      first_ns = first_cycle_after($realtime, CORE_RELEASE);
      stop_traffic();
      check_after($sformatf("core reset at phase %0d", phase), 1'b1, first_ns);

      background(LIB_RAW8_60);
      wait_ns(700.0 + 53.0 * phase);
      for (int s = 0; s < 4; s++) traffic_stop[s] = 1'b1;
      pulse_half_reset(16, phase);
      first_ns = first_cycle_after($realtime, HALF_RELEASE);
      stop_traffic();
      check_after($sformatf("half reset at phase %0d", phase), 1'b0, first_ns);

      background(LIB_RAW8_60);
      wait_ns(700.0 + 53.0 * phase);
      for (int s = 0; s < 4; s++) traffic_stop[s] = 1'b1;
      pulse_qtr_reset(32, phase);
      first_ns = first_cycle_after($realtime, QTR_RELEASE);
      stop_traffic();
      check_after($sformatf("quarter reset at phase %0d", phase), 1'b1, first_ns);
    end

    // all four together at minimum length in mid-traffic
    background(LIB_RAW8_60);
    wait_ns(900.0);
    for (int s = 0; s < 4; s++) traffic_stop[s] = 1'b1;
    fork
      pulse_core_reset(64, 2);
      pulse_half_reset(16, 2);
      pulse_qtr_reset(32, 2);
      pulse_ring_reset(4);
    join
    first_ns = first_cycle_after($realtime, CORE_RELEASE);
    stop_traffic();
    config_changed();
    check_after("all resets together", 1'b1, first_ns);
    settle_lines();
    check_counters();
  endtask

  // RING REGISTERS

  task automatic check_register(int address, int expected, string name);
    expect_register(address, expected, expected, name);
  endtask

  task automatic tiles_after_reset(int which, int size, string label);
    real first_ns;
    case (which)
      0: begin
        pulse_core_reset(64);
        first_ns = first_cycle_after($realtime, CORE_RELEASE);
      end
      1: begin
        pulse_half_reset(16);
        first_ns = first_cycle_after($realtime, HALF_RELEASE);
      end
      default: begin
        pulse_qtr_reset(32);
        first_ns = first_cycle_after($realtime, QTR_RELEASE);
      end
    endcase
    clear_stats();
    burst(LIB_RAW8_24, size * 2, first_ns);
    drain(500);
    expect_tiles_of(size, label);
    for (int s = 0; s < 4; s++)
      if (!stream_on[s] && tiles_seen[s] != 0) fail($sformatf("%s: disabled stream %0d sent tiles", label, s));
  endtask

  // WRITE TIMING

  // A STREAM_ENABLE write reaches the receivers within 16 clk_ring cycles of the clk_ring edge
  // that stores it, and never before its update has passed the two-flop synchronizer, so a
  // header that csi_clk samples less than 2 clk_qtr cycles after that edge sees the old setting.
  localparam real WRITE_LATEST_NS = 160.0;
  localparam int  WRITE_STEPS     = 8;

  real csi_last_rise = 0.0;

  always @(posedge csi_clk) csi_last_rise = $realtime;

  function automatic real csi_rise_after(real at);
    return csi_last_rise + ($floor((at - csi_last_rise) / csi_period_ns) + 1.0) * csi_period_ns;
  endfunction

  // Byte 0 is driven 2 ns after the edge at which the frame is queued, so byte 2 is stored
  // 30 ns after it. The frame waits for an edge that puts the store the given lead before a
  // csi_clk rise.
  task automatic timed_enable_write(int value, real lead_low, real lead_high, output real stored);
    real lead;
    ring_idle();
    for (int i = 0; i < 64; i++) begin
      @(posedge clk_ring);
      stored = $realtime + 30.0;
      lead = csi_rise_after(stored) - stored;
      if (lead >= lead_low && lead < lead_high) begin
        ring_frame(1'b1, 0, REG_STREAM_ENABLE, value);
        return;
      end
    end
    fail($sformatf("no clk_ring edge gives a lead of %0.3f to %0.3f ns before csi_clk", lead_low, lead_high));
  endtask

  // Streams 1 to 3 start a line at the first three csi_clk rises after the store, stream 0 at
  // the first rise past the latest bound. Each line is judged here, not by the scoreboard.
  task automatic timed_enable_case(int value, real lead_low, real lead_high);
    real stored;
    real sampled;
    real offset;
    int ids [4];
    logic enabled_before;
    logic enabled_after;
    logic taken;
    string results;
    timed_enable_write(value, lead_low, lead_high, stored);
    for (int s = 0; s < 4; s++) begin
      if (s == 0) sampled = csi_rise_after(stored + WRITE_LATEST_NS);
      else sampled = csi_rise_after(stored) + real'(s - 1) * csi_period_ns;
      ids[s] = send_line(s, pattern(LIB_RAW8_24, s), FAULT_NONE, sampled - csi_period_ns + 0.5);
      line_state[ids[s]] = LINE_MAYBE;
    end
    drain(1000);

    results = "";
    for (int s = 0; s < 4; s++) begin
      offset = line_first[ids[s]] - 1.0 + csi_period_ns - stored;
      enabled_before = !value[s];
      enabled_after = value[s];
      taken = line_state[ids[s]] == LINE_DELIVERED;
      results = {results, $sformatf(" %0.3f ns %s", offset, taken ? "taken" : "refused")};
      if ((offset < 2.0 * csi_period_ns && taken != enabled_before) || (offset > WRITE_LATEST_NS && taken != enabled_after))
        fail($sformatf("STREAM_ENABLE write of %02h: stream %0d line sampled %0.3f ns after the storing clk_ring edge was %s",
                       value, s, offset, taken ? "taken" : "refused"));

      // a refused line leaves the scoreboard and the receiver's line count
      if (!taken) begin
        line_state[ids[s]] = LINE_BAD;
        for (int i = 0; i < sb_lines[s].size(); i++)
          if (sb_lines[s][i] == ids[s]) begin
            sb_lines[s].delete(i);
            break;
          end
        next_line[s]--;
      end
    end
    note($sformatf("STREAM_ENABLE %02h stored at %0.3f ns, lines at%s", value, stored, results));
  endtask

  // The lead of the store before the next csi_clk rise is swept in eighths of a clk_qtr cycle,
  // keeping 50 ps clear of a rise, where the synchronizer's first flop may take either value.
  task automatic ring_write_timing();
    real lead_low;
    real lead_high;
    set_duty(1, 1, 0);
    for (int step = 0; step < WRITE_STEPS; step++) begin
      lead_low  = real'(step) * csi_period_ns / real'(WRITE_STEPS);
      lead_high = real'(step + 1) * csi_period_ns / real'(WRITE_STEPS);
      if (step == 0) lead_low = 0.05;
      if (step == WRITE_STEPS - 1) lead_high = csi_period_ns - 0.05;
      for (int s = 0; s < 4; s++) send_frame_start(s, $realtime);
      while (!cameras_idle()) @(posedge clk_core);
      timed_enable_case(8'h00, lead_low, lead_high);
      timed_enable_case(8'h0F, lead_low, lead_high);
      for (int s = 0; s < 4; s++) send_frame_end(s, $realtime);
    end
    drain(1000);
    config_changed();
  endtask

  task automatic test_ring();
    int value;
    power_up();
    ack_delay = FAST_ACK;
    ready_pct = 100;
    set_duty(1, 1, 10);

    // reset values and the read-only map
    check_register(REG_ID, 8'h56, "ID");
    check_register(REG_VERSION, 8'h01, "VERSION");
    check_register(REG_STREAM_ENABLE, 8'h0F, "STREAM_ENABLE");
    check_register(REG_LINES, 8'h01, "LINES_PER_TILE");
    for (int a = 8'h10; a <= 8'h21; a++) check_register(a, 0, $sformatf("counter %02h", a));
    check_register(8'h04, 0, "unused address 04");
    check_register(8'h22, 0, "unused address 22");
    check_register(8'h7F, 0, "unused address 7F");
    check_register(8'hFF, 0, "unused address FF");
    ring_write(REG_ID, 8'h12);
    ring_write(REG_RETRIES, 8'h34);
    ring_write(8'h40, 8'h55);
    check_register(REG_ID, 8'h56, "ID after a write");
    check_register(REG_RETRIES, 0, "RETRIES after a write");
    ring_write(REG_LINES, 8'h0C);
    check_register(REG_LINES, 8'h0C, "LINES_PER_TILE read back as written");
    ring_write(REG_LINES, 8'h01);

    // hop counts and partial frames
    ring_write(REG_LINES, 5, 3);
    ring_write(REG_LINES, 6, 126);
    ring_write(REG_LINES, 7, 127);
    check_register(REG_LINES, 1, "LINES_PER_TILE after frames for other nodes");
    ring_read(REG_ID, value, 1);
    ring_queue.push_back({1'b1, 1'b1, 7'd0});
    ring_queue.push_back(9'h000);
    ring_queue.push_back({1'b1, 1'b1, 7'd0});
    ring_queue.push_back({1'b1, 8'(REG_LINES)});
    ring_queue.push_back(9'h000);
    ring_idle();
    check_register(REG_LINES, 1, "LINES_PER_TILE after partial frames");
    ring_queue.push_back({1'b1, 1'b1, 7'd0});
    ring_queue.push_back({1'b1, 8'(REG_LINES)});
    ring_queue.push_back({1'b1, 8'd2});
    ring_queue.push_back({1'b1, 1'b0, 7'd0});
    ring_queue.push_back({1'b1, 8'(REG_LINES)});
    ring_queue.push_back({1'b1, 8'd0});
    ring_queue.push_back(9'h000);
    value = ring_reads;
    ring_idle();
    if (ring_reads != value + 1 || ring_read_value != 2) fail("back-to-back frames: write then read of LINES_PER_TILE");
    ring_write(REG_LINES, 1);
    config_changed();

    // each destination reloads the configuration after its own reset
    set_lines_per_tile(2);
    tiles_after_reset(1, 2, "half reset after an odd number of writes");
    set_stream_enable(8'h0F);
    tiles_after_reset(1, 2, "half reset after an even number of writes");
    set_lines_per_tile(3);
    tiles_after_reset(0, 3, "core reset after an odd number of writes");
    set_stream_enable(8'h0B);
    tiles_after_reset(2, 3, "quarter reset after an even number of writes");
    set_lines_per_tile(2);
    tiles_after_reset(2, 2, "quarter reset after an odd number of writes");
    set_stream_enable(8'h0F);
    tiles_after_reset(0, 2, "core reset after an even number of writes");
    note($sformatf("%0d configuration writes", ring_writes));

    // the largest LINES_PER_TILE with the reference lines
    set_lines_per_tile(8);
    clear_stats();
    set_duty(5, 7);
    for (int s = 0; s < 4; s++) start_traffic(s, LIB_REF, 1, 3, $realtime + 700.0 * s, 2200.0);
    while (traffic_running != 0) @(posedge clk_core);
    drain(1500);
    for (int s = 0; s < 4; s++)
      if (delivered_lines[s] != 3) fail($sformatf("LINES_PER_TILE 8: stream %0d delivered %0d of 3 lines", s, delivered_lines[s]));
    expect_tiles_of(1, "LINES_PER_TILE 8 with 1,600-byte lines");

    // a stream disabled in mid-line finishes that line and sends no more
    set_lines_per_tile(1);
    clear_stats();
    send_frame_start(1, $realtime);
    void'(send_line(1, pattern(LIB_REF, 0), FAULT_NONE, $realtime));
    wait_ns(500.0);
    ring_write(REG_STREAM_ENABLE, 8'h0D);
    repeat (20) @(posedge clk_ring);
    config_changed();
    while (cam_queue[1].size() != 0 || cam_busy[1]) @(posedge clk_core);
    send_frame_end(1, $realtime);
    send_frame_start(1, $realtime);
    void'(send_line(1, pattern(LIB_REF, 1), FAULT_NONE, $realtime));
    send_frame_end(1, $realtime);
    drain(1500);
    if (delivered_lines[1] != 1) fail($sformatf("stream 1 delivered %0d lines around its disable, expected 1", delivered_lines[1]));
    set_stream_enable(8'h0F);
    set_duty(1, 1, 10);
    clear_stats();
    burst(LIB_RAW8_60, 2, $realtime);
    drain(500);
    if (delivered_lines[1] != 2) fail("stream 1 is not enabled again");

    // write timing at the receivers
    ring_write_timing();
    settle_lines();
    check_counters();
  endtask

  // DIRECTED CASES

  // FRAME END AND LINE HEADER

  // Line C follows a waiting frame end, its header driven offset csi_clk cycles after the round's
  // reference edge and the egress released FE_RELEASE_CSI cycles after that edge. The waiting
  // frame end leaves 22 to 31 cycles after the edge, depending on the pool's state, and C finds
  // room from about offset 34 on. Steps of one cycle land some headers in the cycle in which the
  // frame end leaves and one entry is free.
  localparam int FE_RELEASE_CSI  = 4;
  localparam int FE_FIRST_OFFSET = 16;
  localparam int FE_LAST_OFFSET  = 39;

  int fe_dropped_read;

  // The egress stands still while filler tiles of streams 1 to 3 fill the tile queue, and stream 0
  // fills its receiver queue so that its frame end waits. C comes after a frame start, or continues
  // the frame so that it would join the closed tile if the frame end were lost.
  task automatic frame_end_round(int offset, logic new_frame, inout int counted, output logic delivered);
    int ahead [2];
    int behind;
    int earlier;
    string outcome;
    logic read_done;
    real reference;

    clear_stats();
    ready_pct = 0;
    for (int s = 1; s < 4; s++)
      for (int f = 0; f < 6; f++) begin
        send_frame_start(s, $realtime);
        void'(send_line(s, pattern(LIB_RAW8_24, f + s), FAULT_NONE, $realtime));
        send_frame_end(s, $realtime);
      end
    while (!cameras_idle()) @(posedge clk_core);
    wait_ns(100.0);

    // an empty frame and two lines fill the queue ahead of the frame end
    send_frame_start(0, $realtime);
    send_frame_end(0, $realtime);
    send_frame_start(0, $realtime);
    ahead[0] = send_line(0, pattern(LIB_RAW8_24, 0), FAULT_NONE, $realtime);
    ahead[1] = send_line(0, pattern(LIB_RAW8_24, 1), FAULT_NONE, $realtime);
    send_frame_end(0, $realtime);
    while (!cameras_idle()) @(posedge clk_core);
    wait_ns(100.0);

    // line C, then the release
    @(posedge csi_clk);
    reference = $realtime;
    if (new_frame) send_frame_start(0, $realtime);
    behind = send_line(0, pattern(LIB_RAW8_24, 2), FAULT_NONE, reference + offset * csi_period_ns + 0.5);
    repeat (FE_RELEASE_CSI) @(posedge csi_clk);
    ready_pct = 100;
    drain(300);

    // The closed tile must leave before the stream sends anything more, whole and alone. C is lost
    // by now or waits in an open tile, which the next frame end closes.
    if (line_state[ahead[0]] != LINE_DELIVERED || line_state[ahead[1]] != LINE_DELIVERED)
      fail($sformatf("offset %0d: the tile that the waiting frame end closes was not sent (lines %0d and %0d of frame %0d)",
                     offset, line_number[ahead[0]], line_number[ahead[1]], line_frame[ahead[0]]));
    else if (line_out[ahead[0]] != line_out[ahead[1]])
      fail($sformatf("offset %0d: lines %0d and %0d ahead of the frame end were sent in two tiles", offset,
                     line_number[ahead[0]], line_number[ahead[1]]));
    if (line_state[behind] == LINE_DELIVERED)
      fail($sformatf("offset %0d: line %0d of frame %0d left before a frame end closed its tile", offset,
                     line_number[behind], line_frame[behind]));

    // the count is read while the last frame end closes C's tile
    earlier = counted;
    read_done = 1'b0;
    fork
      begin
        repeat (70) @(posedge clk_ring);
        ring_read(REG_DROPPED, fe_dropped_read);
        read_done = 1'b1;
      end
    join_none
    send_frame_end(0, $realtime);
    drain(300);
    while (!read_done) @(posedge clk_core);
    counted = fe_dropped_read;

    delivered = line_state[behind] == LINE_DELIVERED;
    if (tiles_seen[0] != (delivered ? 2 : 1))
      fail($sformatf("offset %0d: stream 0 sent %0d tiles, expected %0d", offset, tiles_seen[0], delivered ? 2 : 1));
    if (delivered && line_out[behind] == line_out[ahead[1]])
      fail($sformatf("offset %0d: line %0d of frame %0d joined the tile that the frame end closed", offset,
                     line_number[behind], line_frame[behind]));
    if (!delivered) settle_lines();
    outcome = "delivered";
    if (!delivered) outcome = "lost";
    if (debug) note($sformatf("offset %0d: line C %s, reference edge at %0.1f ns", offset, outcome, reference));
    if (counted != sat(earlier + !delivered))
      fail($sformatf("offset %0d: DROPPED_LINES[0] went from %0d to %0d with line C %s", offset, earlier, counted, outcome));
  endtask

  task automatic test_directed();
    int ids [4];
    int drop;
    int closed;
    int lost_before [4];
    power_up();
    ack_delay = FAST_ACK;
    ready_pct = 100;
    // The room-loss rounds and the pool cases steer by the pool's write points and free count.
    if (probes_bound) begin
      room_drops(ROOM_ROUNDS);
    end else begin
      room_drops(1);
      note("no probes in this build, so room-loss rounds after the first and the pool cases were not run (make bench-probes runs them)");
    end
    set_duty(1, 1, 10);

    // four lines to a tile with line 1 dropped
    set_lines_per_tile(4);
    clear_stats();
    for (int s = 0; s < 4; s++) begin
      send_frame_start(s, $realtime);
      for (int l = 0; l < 8; l++)
        void'(send_line(s, pattern(LIB_RAW8_60, l), l == 1 ? FAULT_CRC : FAULT_NONE, $realtime));
      send_frame_end(s, $realtime);
    end
    drain(600);
    for (int s = 0; s < 4; s++)
      if (tile_sizes[s][1] != 1 || tile_sizes[s][4] != 1 || tile_sizes[s][2] != 1 || tiles_seen[s] != 3)
        fail($sformatf("line 1 dropped: stream %0d tiles of 1, 2 and 4 lines: %0d %0d %0d", s,
                       tile_sizes[s][1], tile_sizes[s][2], tile_sizes[s][4]));

    // short RAW10 and RAW12 lines whose last word completes two pool words, and word counts
    // of 0 and 8,192, on every receiver
    set_lines_per_tile(1);
    clear_stats();
    for (int s = 0; s < 4; s++) begin
      send_frame_start(s, $realtime);
      void'(send_line(s, pattern(LIB_RAW10_100, s), FAULT_NONE, $realtime));
      send_bad_count(s, 0, $realtime);
      void'(send_line(s, pattern(LIB_RAW12_90, s), FAULT_NONE, $realtime));
      send_bad_count(s, 8192, $realtime);
      void'(send_line(s, pattern(LIB_RAW10_100, s + 1), FAULT_NONE, $realtime));
      send_frame_end(s, $realtime);
    end
    drain(600);
    for (int s = 0; s < 4; s++)
      if (delivered_lines[s] != 3) fail($sformatf("stream %0d delivered %0d of 3 short RAW10 and RAW12 lines", s, delivered_lines[s]));
    check_counters();

    // lines lost at their header behind a full tile queue, a frame end that finds its
    // receiver full, and the lost lines reported while no line is open
    note("lines against a full tile queue");
    set_duty(1, 1);
    for (int s = 0; s < 4; s++) lost_before[s] = dropped_high[s];
    ack_delay = -1;
    clear_stats();
    for (int s = 0; s < 4; s++) begin
      send_frame_start(s, $realtime);
      for (int l = 0; l < 10; l++)
        void'(send_line(s, pattern(LIB_RAW8_24, l + s), FAULT_NONE, $realtime + 100.0 * l));
      send_frame_end(s, $realtime + 1600.0);
    end
    while (!cameras_idle()) @(posedge clk_core);
    wait_ns(1000.0);
    ack_delay = FAST_ACK;
    ack_now(sent, 1'b0, 1'b1);
    drain(1000);
    settle_lines();
    for (int s = 0; s < 4; s++)
      if (dropped_high[s] == lost_before[s] || delivered_lines[s] == 0)
        fail($sformatf("full tile queue: stream %0d delivered %0d lines and lost %0d, expected some of each",
                       s, delivered_lines[s], dropped_high[s] - lost_before[s]));
      else note($sformatf("full tile queue: stream %0d delivered %0d lines and lost %0d", s, delivered_lines[s],
                          dropped_high[s] - lost_before[s]));
    check_counters();
    set_duty(1, 1, 10);

    if (probes_bound) begin
      // a 161-word line that needs five new segments after the 12 words left in stream 0's segment
      note("a 161-word line against a pool with four free segments");
      set_lines_per_tile(8);
      fill_pool(4);
      send_frame_start(0, $realtime);
      drop = send_line(0, pattern(LIB_RAW8_161, 0), FAULT_NONE, $realtime);
      send_frame_end(0, $realtime);
      while (!cameras_idle()) @(posedge clk_core);
      line_state[drop] = LINE_BAD;
      dropped_low[0]++;
      dropped_high[0]++;
      repeat (80) @(posedge clk_ring);
      for (int s = 0; s < 4; s++)
        expect_register(REG_DROPPED + s, dropped_low[s], dropped_high[s], $sformatf("DROPPED_LINES[%0d] after the 161-word line", s));
      if (pool_free != 4 || pool_offset[0] != 20)
        fail($sformatf("the dropped 161-word line left %0d segments free and stream 0 at word %0d, expected 4 and 20",
                       pool_free, pool_offset[0]));
      release_pool();
      clear_stats();
      for (int s = 0; s < 4; s++) begin
        send_frame_start(s, $realtime);
        void'(send_line(s, pattern(LIB_RAW8_161, s), FAULT_NONE, $realtime));
        send_frame_end(s, $realtime);
      end
      drain(1000);
      for (int s = 0; s < 4; s++)
        if (delivered_lines[s] != 1) fail($sformatf("after the pool ran out, stream %0d delivered %0d of 1 lines", s, delivered_lines[s]));
    end

    // rst_half_n while a payload packet is at the egress
    set_lines_per_tile(1);
    set_duty(5, 7);
    clear_stats();
    start_traffic(0, LIB_REF, 1, 3, $realtime, 2200.0);
    forever begin
      next_cycle();
      if (rx_in_packet && rx_class == 0 && rx_words.size() >= 60 && rx_words[0][27:26] == KIND_PAYLOAD
          && rx_words[0][10:0] == 1024) break;
    end
    aborted_tiles = 0;
    cut_seen = 1'b0;
    pulse_half_reset(16);
    while (traffic_running != 0) @(posedge clk_core);
    drain(1500);
    if (aborted_tiles != 1) fail($sformatf("%0d tiles ended with status 1 after the half reset, expected 1", aborted_tiles));
    if (!cut_seen) fail("the payload packet in progress was not finished with zero words");
    if (delivered_lines[0] < 2) fail("lines after the half reset did not arrive");

    // A frame end right behind a line that fills its receiver's queue, while the window, the tile
    // queue and the pool stand still, must wait there and still close the line's tile. The frame
    // end of an empty frame ahead takes the entry that a 60-byte line leaves free.
    note("a frame end behind a line that fills its receiver's queue");
    set_lines_per_tile(8);
    set_duty(1, 1);
    clear_stats();
    ready_pct = 0;
    ack_delay = -1;
    for (int s = 1; s < 4; s++) begin
      send_frame_start(s, $realtime);
      for (int l = 0; l < 30; l++) void'(send_line(s, pattern(LIB_RAW10_800, l + s), FAULT_NONE, $realtime));
      send_frame_end(s, $realtime);
    end
    while (!cameras_idle()) @(posedge clk_core);
    send_frame_start(0, $realtime);
    send_frame_end(0, $realtime);
    send_frame_start(0, $realtime);
    closed = send_line(0, pattern(LIB_RAW8_60, 0), FAULT_NONE, $realtime);
    send_frame_end(0, $realtime);
    while (!cameras_idle()) @(posedge clk_core);
    repeat (500) @(posedge clk_core);
    ready_pct = 100;
    ack_delay = FAST_ACK;
    ack_now(sent, 1'b0, 1'b1);
    drain(1000);
    if (line_state[closed] != LINE_DELIVERED)
      fail($sformatf("stream 0 line %0d, sent right before a frame end that found its receiver full, was not delivered once the queues moved",
                     line_number[closed]));
    settle_lines();
    check_counters();

    // A line header right behind a waiting frame end, swept across the egress release. Headers that
    // meet the waiting frame end, or the one entry that it leaves, lose their line, and later ones
    // open a new tile. Line C follows a frame start, or continues the frame and would join the
    // closed tile if the frame end were lost.
    note("line headers behind a waiting frame end");
    set_lines_per_tile(8);
    set_duty(1, 1);
    ack_delay = FAST_ACK;
    begin
      int outcomes [2][2];
      int counted;
      logic delivered;
      string name;
      repeat (70) @(posedge clk_ring);
      ring_read(REG_DROPPED, counted);
      outcomes = '{'{0, 0}, '{0, 0}};
      for (int offset = FE_FIRST_OFFSET; offset <= FE_LAST_OFFSET; offset++) begin
        frame_end_round(offset, offset % 2 == 0, counted, delivered);
        outcomes[offset % 2][delivered]++;
      end
      for (int variant = 0; variant < 2; variant++) begin
        name = "after a frame start";
        if (variant == 1) name = "in the same frame";
        note($sformatf("line C %s: %0d lost and %0d delivered", name, outcomes[variant][0], outcomes[variant][1]));
        if (outcomes[variant][0] == 0 || outcomes[variant][1] == 0)
          fail($sformatf("line C %s: the sweep did not reach both a lost and a delivered line", name));
      end
    end
    set_duty(1, 1, 10);

    if (probes_bound) begin
      // every segment is back on the free list: six free take a line that needs six new segments
      // and no more
      note("pool capacity after the run");
      set_lines_per_tile(8);
      set_duty(1, 1);
      fill_pool(6);
      send_frame_start(0, $realtime);
      void'(send_line(0, pattern(LIB_REF, 1), FAULT_NONE, $realtime));
      drop = send_line(0, pattern(LIB_RAW8_248, 0), FAULT_NONE, $realtime);
      send_frame_end(0, $realtime);
      while (!cameras_idle()) @(posedge clk_core);
      line_state[drop] = LINE_BAD;
      dropped_low[0]++;
      dropped_high[0]++;
      release_pool();
      settle_lines();
      check_counters();
      check_pool_free("after the directed run");
    end else begin
      settle_lines();
      check_counters();
    end
  endtask

  // POOL STATE

  // The cases read the write word of each stream (32 while it holds no segment with room) and the
  // free segments from the pool, so that each starts from a known layout. The counts of segment
  // refusals, room losses and delayed links tell whether a case met the condition it aims at.
  int pool_offset [4];
  int pool_free = POOL_SEGMENTS;
  int pool_drops [4] = '{0, 0, 0, 0};
  int room_losses [4] = '{0, 0, 0, 0};
  int header_losses [4] = '{0, 0, 0, 0};
  int link_waits = 0;
  int align_lines [4];
  int pool_writes [4] = '{0, 0, 0, 0};

  int tiles_queued = 0;

  always @(negedge probe_clk_half) begin
    pool_free = probe_free_segments;
    tiles_queued = probe_tiles_queued;
  end

  for (genvar n = 0; n < 4; n++) begin : g_pool_state
    always @(negedge probe_clk_half) begin
      pool_offset[n] = int'(probe_seg_words[n]);
      if (probe_pool_drop[n]) pool_drops[n]++;
      if (probe_xbar_grant[n]) pool_writes[n]++;
      if (probe_list_request[n] && !probe_list_grant[n] && probe_list_op[n] == 2'd2)
        link_waits++;
    end

    always @(negedge csi_clk) begin
      if (probe_rx_room_drop[n]) room_losses[n]++;
      if (probe_rx_header_lost[n]) header_losses[n]++;
    end
  end

  // RECEIVER LINK

  // The pool's probe writes these by their path, so they stay unknown in a build without it.
  logic [3:0] probe_link_start;         // the pool takes a LINE_START
  logic [3:0] probe_link_end;           // the pool takes a LINE_END
  logic [3:0] probe_link_cut;           // a receiver reset closes the open line
  logic [3:0] probe_link_tag [4];
  logic [3:0] probe_room_lost;          // a room loss reaches the pool
  logic [3:0] probe_room_tag [4];

  // The tag of the line that the pool holds open from each receiver, and of the last line that a
  // receiver reset cut, with the times at which the pool took their LINE_START.
  int  open_tag [4] = '{-1, -1, -1, -1};
  real open_time [4];
  int  cut_tag [4] = '{-1, -1, -1, -1};
  real cut_start_time [4];
  int  link_cuts [4] = '{0, 0, 0, 0};
  int  room_tag [4];
  real room_time [4];

  for (genvar n = 0; n < 4; n++) begin : g_link_state
    always @(negedge probe_clk_half) begin
      if (probe_room_lost[n]) begin
        room_tag[n] = int'(probe_room_tag[n]);
        room_time[n] = $realtime;
      end
      if (probe_link_start[n]) begin
        open_tag[n] = int'(probe_link_tag[n]);
        open_time[n] = $realtime;
      end
      if (probe_link_end[n]) open_tag[n] = -1;
      if (probe_link_cut[n]) begin
        cut_tag[n] = open_tag[n];
        cut_start_time[n] = open_time[n];
        open_tag[n] = -1;
        link_cuts[n]++;
      end
    end
  end

  // Every segment is free except the one that holds each stream's next write word.
  task automatic check_pool_free(string label);
    int expected;
    drain(400);
    expected = POOL_SEGMENTS;
    for (int s = 0; s < 4; s++)
      if (pool_offset[s] > 0 && pool_offset[s] < 32) expected--;
    if (pool_free != expected)
      fail($sformatf("%s: %0d segments free, expected %0d", label, pool_free, expected));
  endtask

  // Moves the write point of each stream to the given word of a segment (0 for a segment's
  // start, -1 to leave the stream alone) with kept lines of 31 and 8 words. Lines of 31 words
  // step the word back by one, so at most seven of them and three of 8 words are needed.
  task automatic align_streams(int target [4]);
    int step;
    int longs;
    int shorts;
    drain(400);
    for (int s = 0; s < 4; s++) begin
      align_lines[s] = 0;
      if (target[s] < 0) continue;
      step = (target[s] - pool_offset[s] % 32 + 64) % 32;
      longs = (32 - step) % 8;
      shorts = ((step + longs) % 32) / 8;
      align_lines[s] = longs + shorts;
      if (align_lines[s] == 0) continue;
      send_frame_start(s, $realtime);
      for (int l = 0; l < longs; l++) void'(send_line(s, pattern(LIB_RAW8_248, l), FAULT_NONE, $realtime));
      for (int l = 0; l < shorts; l++) void'(send_line(s, pattern(LIB_RAW8_60, l), FAULT_NONE, $realtime));
      send_frame_end(s, $realtime);
    end
    drain(400);
    for (int s = 0; s < 4; s++)
      if (target[s] >= 0 && pool_offset[s] % 32 != target[s])
        fail($sformatf("stream %0d write point at word %0d after alignment, expected %0d", s, pool_offset[s], target[s]));
  endtask

  // With acknowledges stopped, leaves exactly 1, 4, 5 or 6 pool segments free. Every stream
  // first ends its kept lines at a segment's end. Three small tiles of stream 0 then fill the
  // retry window, and a tile of 24 bytes and one of 60 bytes wait for the packer, which leaves
  // stream 0 at word 20 of its segment. The 60-byte tile takes more link credits than the packer
  // has, so the read engine takes no later tile before the release. Four 4,096-byte lines (16
  // segments each) and two lines in open tiles of streams 1 and 2, both ending at a segment's
  // end, hold the rest. Without stream0_long the 4,096-byte line of stream 0 goes to stream 3,
  // and stream 0 keeps the segment of its last read tiles alone.
  int fill_dropped [4];

  task automatic fill_pool(int free_left, logic stream0_long = 1'b1);
    int first_kind;
    int second_kind;
    case (free_left)
      6: begin first_kind = LIB_RAW8_1280; second_kind = LIB_RAW10_800; end
      5: begin first_kind = LIB_RAW8_1536; second_kind = LIB_RAW10_800; end
      4: begin first_kind = LIB_RAW8_1536; second_kind = LIB_RAW8_1280; end
      1: begin first_kind = LIB_RAW8_1536; second_kind = LIB_RAW8_2048; end
      default: begin
        fail($sformatf("no pool layout leaves %0d segments free", free_left));
        first_kind = LIB_RAW8_1280;
        second_kind = LIB_RAW10_800;
      end
    endcase
    align_streams('{0, 0, 0, 0});
    settle_lines();
    for (int s = 0; s < 4; s++) fill_dropped[s] = dropped_high[s];
    ack_delay = -1;
    set_duty(1, 1);
    watch_window = 1'b1;
    window_full_time = 0.0;
    for (int k = 0; k < 3; k++) begin
      send_frame_start(0, $realtime);
      void'(send_line(0, pattern(LIB_RAW8_24, k), FAULT_NONE, $realtime));
      send_frame_end(0, $realtime);
    end
    while (window_full_time == 0.0) @(negedge clk_core);
    send_frame_start(0, $realtime);
    void'(send_line(0, pattern(LIB_RAW8_24, 3), FAULT_NONE, $realtime));
    send_frame_end(0, $realtime);
    send_frame_start(0, $realtime);
    void'(send_line(0, pattern(LIB_RAW8_60, 3), FAULT_NONE, $realtime));
    send_frame_end(0, $realtime);
    for (int s = 1; s < 4; s++) begin
      send_frame_start(s, $realtime);
      void'(send_line(s, pattern(LIB_RAW8_4096, 0), FAULT_NONE, $realtime));
      send_frame_end(s, $realtime);
    end
    send_frame_start(stream0_long ? 0 : 3, $realtime);
    void'(send_line(stream0_long ? 0 : 3, pattern(LIB_RAW8_4096, 0), FAULT_NONE, $realtime));
    send_frame_end(stream0_long ? 0 : 3, $realtime);
    send_frame_start(1, $realtime);
    void'(send_line(1, pattern(first_kind, 0), FAULT_NONE, $realtime));
    send_frame_start(2, $realtime);
    void'(send_line(2, pattern(second_kind, 0), FAULT_NONE, $realtime));
    while (!cameras_idle()) @(posedge clk_core);
    wait_ns(200.0);
    if (!probes_bound) return;
    if (pool_free != free_left)
      fail($sformatf("pool filled to %0d free segments, expected %0d", pool_free, free_left));
    note($sformatf("pool filled to %0d free segments", pool_free));
  endtask

  // Closes the open lines, lets acknowledges resume and checks that only the expected lines were
  // lost: one on lost_stream, none elsewhere.
  task automatic release_pool(int lost_stream = 0);
    send_frame_end(1, $realtime);
    send_frame_end(2, $realtime);
    ack_delay = FAST_ACK;
    ack_now(sent, 1'b0, 1'b1);
    watch_window = 1'b0;
    drain(1000);
    settle_lines();
    for (int s = 0; s < 4; s++)
      if (dropped_high[s] - fill_dropped[s] != (s == lost_stream))
        fail($sformatf("stream %0d lost %0d lines while the pool was full, expected %0d", s,
                       dropped_high[s] - fill_dropped[s], s == lost_stream));
  endtask

  // ROOM LOSSES IN A FULL POOL

  // A line that overflows its receiver's queue while its LINE_START still waits there, and
  // that the pool later drops for want of a segment, counts once. Each round leaves six free
  // segments, stream 0 then takes all six with six tiles of one 256-byte line, and tiles of one
  // 24-byte line in the same segments fill the tile queue. Camera 1, whose write point is at a
  // segment's start, then sends lines A and B of 24 bytes and C of 60 bytes. The pool refuses A
  // a segment, but its line start waits for the tiler, so B and C back up behind it and C
  // overflows. No tile read before the release ends at a segment's last word, so once
  // acknowledges resume, A, B and C find no free segment at their starts until the first tile
  // of 4,096 bytes has sent 12 words. The receiver tags its lines modulo 16 and camera 1 starts
  // an odd number of lines a round, so C falls on a new tag in each of sixteen rounds.
  localparam int ROOM_ROUNDS = 16;

  // A build without probes runs the first round alone, right after power-up, where every write
  // point is known from reset. It cannot see the tile queue, so it sends the number of 24-byte
  // tiles that the first round of the probe build needs to fill it (none, since the tiles of the
  // fill and the six 256-byte tiles already take all eleven places).
  localparam int FIRST_ROUND_TILES = 0;

  function automatic string fate(int id);
    return line_state[id] == LINE_DELIVERED ? "delivered" : "lost";
  endfunction

  task automatic room_drops(int rounds);
    int started;
    int first_id;
    int a;
    int b;
    int c;
    int room_before;
    int header_before;
    int drops_before;
    int both;
    int short_tiles;
    logic [15:0] tags;
    set_lines_per_tile(8);
    started = 0;
    both = 0;
    tags = '0;
    for (int round = 0; round < rounds; round++) begin
      first_id = line_total;
      fill_pool(6);
      started += align_lines[1] + 2;

      // six tiles that take the six free segments
      for (int k = 0; k < 6; k++) begin
        send_frame_start(0, $realtime);
        void'(send_line(0, pattern(LIB_RAW8_256, round + k), FAULT_NONE, $realtime));
        send_frame_end(0, $realtime);
      end
      while (!cameras_idle()) @(posedge clk_core);
      wait_ns(300.0);

      // tiles of one 24-byte line, in the room left in stream 0's segment, until the queue is full
      for (short_tiles = 0; short_tiles < 6; short_tiles++) begin
        if (probes_bound ? tiles_queued >= 11 : short_tiles == FIRST_ROUND_TILES) break;
        send_frame_start(0, $realtime);
        void'(send_line(0, pattern(LIB_RAW8_24, round + short_tiles), FAULT_NONE, $realtime));
        send_frame_end(0, $realtime);
        while (!cameras_idle()) @(posedge clk_core);
        wait_ns(300.0);
      end
      if (probes_bound && tiles_queued != 11)
        fail($sformatf("round %0d: %0d tiles queued before line A, expected 11", round, tiles_queued));
      if (probes_bound && (pool_free != 0 || pool_offset[1] != 32))
        fail($sformatf("round %0d: %0d segments free and stream 1 at word %0d before line A, expected 0 and 32",
                       round, pool_free, pool_offset[1]));

      room_before = room_losses[1];
      header_before = header_losses[1];
      drops_before = pool_drops[1];
      a = send_line(1, pattern(LIB_RAW8_24, round), FAULT_NONE, $realtime);
      b = send_line(1, pattern(LIB_RAW8_24, round + 1), FAULT_NONE, $realtime);
      c = send_line(1, pattern(LIB_RAW8_60, round), FAULT_NONE, $realtime);
      started += 3;
      tags[started % 16] = 1'b1;
      while (!cameras_idle()) @(posedge clk_core);
      wait_ns(300.0);

      // The frame ends follow the release, since a full receiver would drop them.
      ack_delay = FAST_ACK;
      ack_now(sent, 1'b0, 1'b1);
      watch_window = 1'b0;
      wait_ns(2000.0);
      send_frame_end(1, $realtime);
      send_frame_end(2, $realtime);
      drain(1000);
      settle_lines();

      if (probes_bound)
        note($sformatf("round %0d: %0d tiles of 24 bytes, line C at tag %0d, lines A, B and C %s, %s and %s, %0d room and %0d header losses, %0d segment refusals",
                       round, short_tiles, started % 16, fate(a), fate(b), fate(c), room_losses[1] - room_before,
                       header_losses[1] - header_before, pool_drops[1] - drops_before));
      else
        note($sformatf("round %0d: %0d tiles of 24 bytes, line C at tag %0d, lines A, B and C %s, %s and %s",
                       round, short_tiles, started % 16, fate(a), fate(b), fate(c)));
      if (line_state[a] == LINE_DELIVERED || line_state[c] == LINE_DELIVERED)
        fail($sformatf("round %0d: line A or C reached the host, so the pool was not full", round));
      if (probes_bound && room_losses[1] - room_before != 1)
        fail($sformatf("round %0d: %0d lines of stream 1 overflowed the receiver, expected line C alone",
                       round, room_losses[1] - room_before));
      if (pool_drops[1] - drops_before == 3) both++;
      if (probes_bound && round == 0 && (short_tiles != FIRST_ROUND_TILES || pool_drops[1] - drops_before != 3))
        fail($sformatf("round 0: %0d tiles of 24 bytes and %0d segment refusals, expected %0d and 3, which the run without probes relies on",
                       short_tiles, pool_drops[1] - drops_before, FIRST_ROUND_TILES));
      for (int id = first_id; id < line_total; id++)
        if (line_stream[id] != 1 && line_state[id] != LINE_DELIVERED)
          fail($sformatf("round %0d: stream %0d line %0d was lost", round, line_stream[id], line_number[id]));
      repeat (70) @(posedge clk_ring);
      for (int s = 0; s < 4; s++)
        check_register(REG_DROPPED + s, sat(dropped_high[s]), $sformatf("DROPPED_LINES[%0d] after round %0d", s, round));
    end
    if (probes_bound) begin
      note($sformatf("line C lost both for room and for want of a segment in %0d of %0d rounds, on %0d tags",
                     both, rounds, $countones(tags)));
      if (both == 0) fail("line C never found the pool full after its room loss");
    end
    set_lines_per_tile(1);
    set_duty(1, 1, 10);
  endtask

  task automatic test_room_drops();
    int rounds;
    rounds = ROOM_ROUNDS;
    void'($value$plusargs("rounds=%d", rounds));
    power_up();
    ack_delay = FAST_ACK;
    ready_pct = 100;
    room_drops(rounds);
    check_counters();
  endtask

  // LINES THAT SHARE SEGMENTS

  // A line dropped right after a line whose tile has been read, in the segment they share. The
  // segment holds the stream's next write word, so it must stay off the free list, and the next
  // line writes over the dropped words.
  task automatic dropped_after_read();
    int kept;
    int bad;
    int next;
    note("a line dropped for a bad CRC after a read line in one segment");
    set_lines_per_tile(1);
    align_streams('{0, 0, 0, 0});
    send_frame_start(0, $realtime);
    kept = send_line(0, pattern(LIB_RAW8_24, 0), FAULT_NONE, $realtime);
    send_frame_end(0, $realtime);
    drain(600);
    if (line_state[kept] != LINE_DELIVERED || pool_offset[0] != 3)
      fail($sformatf("the first line of the shared segment is %s and stream 0 at word %0d, expected delivered and 3",
                     fate(kept), pool_offset[0]));
    send_frame_start(0, $realtime);
    bad = send_line(0, pattern(LIB_REF, 0), FAULT_CRC, $realtime);
    next = send_line(0, pattern(LIB_RAW8_24, 1), FAULT_NONE, $realtime);
    send_frame_end(0, $realtime);
    drain(600);
    settle_lines();
    if (line_state[next] != LINE_DELIVERED || pool_offset[0] != 6)
      fail($sformatf("the line after the bad one is %s and stream 0 at word %0d, expected delivered and 6",
                     fate(next), pool_offset[0]));
    check_pool_free("after the line dropped for a bad CRC");

    note("a line dropped for want of a segment after a read line in one segment");
    set_lines_per_tile(8);
    fill_pool(4, 1'b0);
    if (pool_offset[0] != 20) fail($sformatf("stream 0 at word %0d after the fill, expected 20", pool_offset[0]));
    send_frame_start(0, $realtime);
    bad = send_line(0, pattern(LIB_REF, 1), FAULT_NONE, $realtime);
    send_frame_end(0, $realtime);
    while (!cameras_idle()) @(posedge clk_core);
    wait_ns(200.0);
    line_state[bad] = LINE_BAD;
    dropped_low[0]++;
    dropped_high[0]++;
    if (pool_free != 4 || pool_offset[0] != 20)
      fail($sformatf("the dropped line left %0d segments free and stream 0 at word %0d, expected 4 and 20",
                     pool_free, pool_offset[0]));
    release_pool();
    send_frame_start(0, $realtime);
    next = send_line(0, pattern(LIB_RAW8_24, 2), FAULT_NONE, $realtime);
    send_frame_end(0, $realtime);
    drain(600);
    settle_lines();
    if (line_state[next] != LINE_DELIVERED || pool_offset[0] != 23)
      fail($sformatf("the line after the refused one is %s and stream 0 at word %0d, expected delivered and 23",
                     fate(next), pool_offset[0]));
    check_pool_free("after the line dropped for want of a segment");
    check_counters();
  endtask

  // Lines of 31 words from a segment's start: the second starts at word 31, and the 32nd ends
  // at word 31, so the 33rd starts in a new segment. At LINES_PER_TILE 8 the 32nd line also
  // closes a tile, whose read returns the segment before the 33rd line ends. A 247-byte line
  // takes the same 31 words with a pad byte in its last one, and the next line must start at
  // the following word, since the macros have no write mask. The 247-byte runs end with lines
  // of 247 and 248 bytes in turn, which streams 1 and 3 start with 248.
  task automatic word_boundaries(int kind);
    int    runs;
    int    even_kind [3];
    int    odd_kind [3];
    int    lpt [3];
    string lines;
    even_kind = '{kind, kind, LIB_RAW8_247};
    odd_kind = '{kind, kind, LIB_RAW8_248};
    lpt = '{8, 1, 8};
    runs = kind == LIB_RAW8_247 ? 3 : 2;
    for (int run = 0; run < runs; run++) begin
      if (even_kind[run] == odd_kind[run])
        lines = $sformatf("%0d-byte lines", pat_wc[pattern(even_kind[run], 0)]);
      else
        lines = $sformatf("%0d- and %0d-byte lines in turn", pat_wc[pattern(even_kind[run], 0)],
                          pat_wc[pattern(odd_kind[run], 0)]);
      note($sformatf("%s meeting at word boundaries, LINES_PER_TILE %0d", lines, lpt[run]));
      set_lines_per_tile(lpt[run]);
      align_streams('{0, 0, 0, 0});
      clear_stats();
      for (int s = 0; s < 4; s++) begin
        send_frame_start(s, $realtime);
        for (int l = 0; l < 33; l++)
          void'(send_line(s, pattern((l + s) % 2 == 0 ? even_kind[run] : odd_kind[run], l + s), FAULT_NONE,
                          $realtime + 700.0 * l));
        send_frame_end(s, $realtime + 700.0 * 33);
      end
      drain(600);
      for (int s = 0; s < 4; s++) begin
        if (delivered_lines[s] != 33)
          fail($sformatf("stream %0d delivered %0d of 33 %s", s, delivered_lines[s], lines));
        if (pool_offset[s] != 31)
          fail($sformatf("stream %0d at word %0d after 33 %s, expected 31", s, pool_offset[s], lines));
      end
    end
    check_pool_free($sformatf("after the %0d-byte lines", pat_wc[pattern(kind, 0)]));
  endtask

  // Every stream sends a tile of three 24-byte lines at words 26 to 31 of one segment and 0 to 2
  // of the next, which the third line's start takes. Stream 0 starts up to eleven core cycles
  // after streams 1 to 3, so that the segment requests and links of the four streams meet in the
  // list manager's round robin, in the same cycle or a few cycles apart.
  task automatic tile_across_segments();
    int waits;
    int first;
    note("tiles of three 24-byte lines across a segment's end");
    set_lines_per_tile(3);
    waits = link_waits;
    first = line_total;
    for (int round = 0; round < 12; round++) begin
      align_streams('{26, 26, 26, 26});
      for (int s = 0; s < 4; s++) begin
        real start;
        start = $realtime + 60.0 + (s == 0 ? real'(round) * period_ns : 0.0);
        send_frame_start(s, start);
        for (int l = 0; l < 3; l++) void'(send_line(s, pattern(LIB_RAW8_24, round + l + s), FAULT_NONE, start));
        send_frame_end(s, start);
      end
      drain(600);
      for (int s = 0; s < 4; s++)
        if (pool_offset[s] != 3) fail($sformatf("round %0d: stream %0d at word %0d, expected 3", round, s, pool_offset[s]));
    end
    note($sformatf("line ends waited %0d cycles in all behind other list operations", link_waits - waits));
    if (link_waits == waits) fail("no line end waited behind another list operation");
    for (int id = first; id < line_total; id++)
      if (line_state[id] != LINE_DELIVERED)
        fail($sformatf("stream %0d frame %0d line %0d was lost", line_stream[id], line_frame[id], line_number[id]));
    check_pool_free("after the tiles across segments");
  endtask

  // With one segment free, streams 1 and 2 start a line in the same cycle and both need a new
  // segment. Exactly one line is dropped, and it counts on its own stream.
  task automatic last_segment();
    int first;
    int second;
    int refusals [4];
    int lost;
    note("two streams after the last free segment");
    set_lines_per_tile(8);
    fill_pool(1);
    if (pool_offset[1] != 32 || pool_offset[2] != 32)
      fail($sformatf("streams 1 and 2 at words %0d and %0d, expected 32", pool_offset[1], pool_offset[2]));
    for (int s = 0; s < 4; s++) refusals[s] = pool_drops[s];
    first = send_line(1, pattern(LIB_RAW8_24, 0), FAULT_NONE, $realtime);
    second = send_line(2, pattern(LIB_RAW8_24, 0), FAULT_NONE, $realtime);
    while (!cameras_idle()) @(posedge clk_core);
    wait_ns(200.0);
    lost = pool_drops[1] - refusals[1] == 1 ? 1 : 2;
    if (pool_drops[1] - refusals[1] + pool_drops[2] - refusals[2] != 1 || pool_drops[0] != refusals[0] || pool_drops[3] != refusals[3])
      fail($sformatf("segment refusals on streams 1 and 2: %0d and %0d, expected one in all",
                     pool_drops[1] - refusals[1], pool_drops[2] - refusals[2]));
    line_state[lost == 1 ? first : second] = LINE_BAD;
    dropped_low[lost]++;
    dropped_high[lost]++;
    repeat (80) @(posedge clk_ring);
    for (int s = 0; s < 4; s++)
      expect_register(REG_DROPPED + s, dropped_low[s], dropped_high[s], $sformatf("DROPPED_LINES[%0d] after the last segment", s));
    release_pool(lost);
    if (line_state[lost == 1 ? second : first] != LINE_DELIVERED)
      fail("the line that took the last segment did not reach the host");
    note($sformatf("stream %0d took the last segment", lost == 1 ? 2 : 1));
    check_pool_free("after the last segment");
  endtask

  // A receiver reset after the pool has dropped its open line for want of a segment
  task automatic refused_then_reset();
    int line;
    int refusals;
    int counts [4];
    int value;
    note("a receiver reset after its line was refused a segment");
    set_lines_per_tile(8);
    fill_pool(1);
    repeat (70) @(posedge clk_ring);
    for (int s = 0; s < 4; s++) ring_read(REG_DROPPED + s, counts[s]);
    refusals = pool_drops[0];
    send_frame_start(0, $realtime);
    line = send_line(0, pattern(LIB_RAW8_4096, 0), FAULT_NONE, $realtime);
    for (int cycle = 0; cycle < 4000 && pool_drops[0] == refusals; cycle++) @(posedge clk_core);
    if (pool_drops[0] == refusals) fail("the 4,096-byte line was not refused a segment");
    repeat (40) @(posedge clk_core);
    if (!cam_busy[0]) fail("the refused line had left the camera before the receiver reset");
    line_state[line] = LINE_BAD;
    pulse_qtr_reset(32);
    repeat (RING_RELEASE + 70) @(posedge clk_ring);
    for (int s = 0; s < 4; s++) begin
      ring_read(REG_DROPPED + s, value);
      if (value != counts[s] + (s == 0))
        fail($sformatf("DROPPED_LINES[%0d] reads %0d after the refused line and the receiver reset, expected %0d",
                       s, value, counts[s] + (s == 0)));
      dropped_low[s] = value;
      dropped_high[s] = value;
    end
    for (int s = 0; s < 4; s++) fill_dropped[s] = dropped_high[s];
    ack_delay = FAST_ACK;
    ack_now(sent, 1'b0, 1'b1);
    watch_window = 1'b0;
    drain(1000);
    settle_lines();
    for (int s = 0; s < 4; s++)
      if (dropped_high[s] != fill_dropped[s])
        fail($sformatf("stream %0d lost %0d lines after the receiver reset", s, dropped_high[s] - fill_dropped[s]));
    check_pool_free("after the refused line and the receiver reset");
  endtask

  // A line that overflows its receiver's queue while its LINE_START still waits there is counted
  // for room at once. When the pool has then taken that LINE_START and a receiver reset cuts the
  // line before its LINE_END leaves the receiver, the line end that the pool adds must not count
  // it again. With acknowledges stopped and the tile queue full, stream 1's line A ends at the
  // head of the pool's write queue, waiting for the tiler. Line B fills the rest of that queue,
  // and line C of 60 bytes overflows the receiver with some of its data entries queued ahead of
  // its LINE_END. Once acknowledges resume, the reset follows the pool's take of C's LINE_START
  // within a few clk_qtr cycles, while those entries still hold C's LINE_END in the receiver.
  task automatic room_loss_then_reset();
    int  counts [4];
    int  value;
    int  first;
    int  c;
    int  rooms;
    int  cuts;
    int  tag;
    real loss_time;
    note("a receiver reset after the pool took the LINE_START of a line lost for room");
    set_lines_per_tile(8);
    drain(400);
    settle_lines();
    repeat (70) @(posedge clk_ring);
    for (int s = 0; s < 4; s++) ring_read(REG_DROPPED + s, counts[s]);
    first = line_total;

    // retry window, then the tile queue
    ack_delay = -1;
    set_duty(1, 1);
    watch_window = 1'b1;
    window_full_time = 0.0;
    for (int k = 0; k < 3; k++) begin
      send_frame_start(0, $realtime);
      void'(send_line(0, pattern(LIB_RAW8_24, k), FAULT_NONE, $realtime));
      send_frame_end(0, $realtime);
    end
    while (window_full_time == 0.0) @(negedge clk_core);
    for (int k = 0; k < 16 && tiles_queued < 11; k++) begin
      send_frame_start(0, $realtime);
      void'(send_line(0, pattern(LIB_RAW8_24, k + 3), FAULT_NONE, $realtime));
      send_frame_end(0, $realtime);
      while (!cameras_idle()) @(posedge clk_core);
      wait_ns(300.0);
    end
    if (tiles_queued != 11) fail($sformatf("%0d tiles queued before stream 1's lines, expected 11", tiles_queued));

    // lines A, B and C back to back
    rooms = room_losses[1];
    cuts = link_cuts[1];
    send_frame_start(1, $realtime);
    void'(send_line(1, pattern(LIB_RAW8_24, 0), FAULT_NONE, $realtime));
    void'(send_line(1, pattern(LIB_RAW8_24, 1), FAULT_NONE, $realtime));
    c = send_line(1, pattern(LIB_RAW8_60, 0), FAULT_NONE, $realtime);
    while (!cameras_idle()) @(posedge clk_core);
    wait_ns(300.0);
    if (room_losses[1] - rooms != 1)
      fail($sformatf("%0d lines of stream 1 overflowed the receiver, expected line C alone", room_losses[1] - rooms));
    tag = room_tag[1];
    loss_time = room_time[1];
    if (open_tag[1] == tag && open_time[1] > loss_time) fail("the pool took line C's LINE_START before the release");
    line_state[c] = LINE_BAD;

    // release, and the receiver reset once the pool takes C's LINE_START
    ack_delay = FAST_ACK;
    ack_now(sent, 1'b0, 1'b1);
    watch_window = 1'b0;
    for (int cycle = 0; cycle < 20000 && !(open_tag[1] == tag && open_time[1] > loss_time); cycle++)
      @(posedge clk_core);
    if (!(open_tag[1] == tag && open_time[1] > loss_time))
      fail($sformatf("the pool did not take the LINE_START of line C (tag %0d) after its room loss", tag));
    pulse_qtr_reset(32);
    if (link_cuts[1] - cuts != 1 || cut_tag[1] != tag || cut_start_time[1] <= loss_time)
      fail($sformatf("the receiver reset missed line C: %0d cuts on stream 1, the last of tag %0d, expected one of tag %0d",
                     link_cuts[1] - cuts, cut_tag[1], tag));
    else note($sformatf("rst_qtr_n cut line C (tag %0d), whose LINE_START the pool took %0.1f ns after its room loss",
                        tag, cut_start_time[1] - loss_time));

    // counters and the other lines
    drain(1000);
    settle_lines();
    repeat (RING_RELEASE + 70) @(posedge clk_ring);
    for (int s = 0; s < 4; s++) begin
      ring_read(REG_DROPPED + s, value);
      if (value != counts[s] + (s == 1))
        fail($sformatf("DROPPED_LINES[%0d] reads %0d after line C's room loss and the receiver reset, expected %0d",
                       s, value, counts[s] + (s == 1)));
      dropped_low[s] = value;
      dropped_high[s] = value;
    end
    for (int id = first; id < line_total; id++)
      if (id != c && line_state[id] != LINE_DELIVERED)
        fail($sformatf("stream %0d line %0d was lost with line C", line_stream[id], line_number[id]));

    clear_stats();
    for (int s = 0; s < 4; s++) begin
      send_frame_start(s, $realtime);
      void'(send_line(s, pattern(LIB_RAW8_60, s + 1), FAULT_NONE, $realtime));
      send_frame_end(s, $realtime);
    end
    drain(600);
    for (int s = 0; s < 4; s++)
      if (delivered_lines[s] != 1)
        fail($sformatf("stream %0d delivered %0d of 1 lines after line C and the receiver reset", s, delivered_lines[s]));
    check_counters();
    check_pool_free("after line C and the receiver reset");
    set_duty(1, 1, 10);
  endtask

  // A reset of one divided domain alone while lines share segments, and the counters after it
  task automatic shared_resets();
    int counts [4];
    int crc [4];
    int value;
    int first [4];
    int writes [4];
    note("rst_half_n with shared segments open");
    set_lines_per_tile(1);
    raise_counters();
    align_streams('{3, 3, 3, 3});
    repeat (70) @(posedge clk_ring);
    for (int s = 0; s < 4; s++) begin
      ring_read(REG_DROPPED + s, counts[s]);
      ring_read(REG_CRC + s, crc[s]);
      if (counts[s] == 0) fail($sformatf("DROPPED_LINES[%0d] reads 0 before the half reset", s));
    end
    pulse_half_reset(16);
    repeat (RING_RELEASE + 70) @(posedge clk_ring);
    for (int s = 0; s < 4; s++) begin
      check_register(REG_DROPPED + s, 0, $sformatf("DROPPED_LINES[%0d] after rst_half_n", s));
      check_register(REG_CRC + s, crc[s], $sformatf("CRC_ERRORS[%0d] after rst_half_n", s));
      if (pool_offset[s] != 32) fail($sformatf("stream %0d at word %0d after rst_half_n, expected 32", s, pool_offset[s]));
    end
    if (pool_free != POOL_SEGMENTS) fail($sformatf("%0d segments free after rst_half_n", pool_free));
    clear_stats();
    for (int s = 0; s < 4; s++) begin
      send_frame_start(s, $realtime);
      void'(send_line(s, pattern(LIB_RAW8_248, s), FAULT_NONE, $realtime));
      send_frame_end(s, $realtime);
    end
    drain(600);
    for (int s = 0; s < 4; s++)
      if (delivered_lines[s] != 1) fail($sformatf("stream %0d delivered %0d of 1 lines after rst_half_n", s, delivered_lines[s]));
    check_counters();

    note("rst_qtr_n with a line open in a shared segment");
    raise_counters();
    align_streams('{3, 3, 3, 3});
    repeat (70) @(posedge clk_ring);
    for (int s = 0; s < 4; s++) begin
      ring_read(REG_DROPPED + s, counts[s]);
      writes[s] = pool_writes[s];
      send_frame_start(s, $realtime);
      first[s] = send_line(s, pattern(LIB_REF, s), FAULT_NONE, $realtime);
    end
    wait_ns(600.0);

    // The write word alone can't tell, since it is back at word 3 after 96 words.
    for (int s = 0; s < 4; s++)
      if (pool_writes[s] == writes[s]) fail($sformatf("stream %0d had written nothing of its line before rst_qtr_n", s));
    pulse_qtr_reset(32);
    repeat (RING_RELEASE + 70) @(posedge clk_ring);
    for (int s = 0; s < 4; s++) begin
      ring_read(REG_DROPPED + s, value);
      if (value != counts[s] + 1)
        fail($sformatf("DROPPED_LINES[%0d] reads %0d after rst_qtr_n with a line open, expected %0d",
                       s, value, counts[s] + 1));
      check_register(REG_CRC + s, 0, $sformatf("CRC_ERRORS[%0d] after rst_qtr_n", s));
      if (pool_offset[s] != 3) fail($sformatf("stream %0d at word %0d after rst_qtr_n, expected 3", s, pool_offset[s]));
      line_state[first[s]] = LINE_BAD;
      dropped_low[s] = value;
      dropped_high[s] = value;
    end
    clear_stats();
    for (int s = 0; s < 4; s++) begin
      send_frame_start(s, $realtime);
      void'(send_line(s, pattern(LIB_RAW8_248, s + 1), FAULT_NONE, $realtime));
      send_frame_end(s, $realtime);
    end
    drain(600);
    for (int s = 0; s < 4; s++) begin
      if (delivered_lines[s] != 1) fail($sformatf("stream %0d delivered %0d of 1 lines after rst_qtr_n", s, delivered_lines[s]));
      if (pool_offset[s] != 2) fail($sformatf("stream %0d at word %0d after the line that follows rst_qtr_n, expected 2", s, pool_offset[s]));
    end
    check_counters();
    check_pool_free("after the divided-domain resets");
  endtask

  // +shared_case=NAME runs one case alone.
  string shared_only = "";
  int    shared_runs = 0;

  function automatic logic shared_case(string name);
    if (shared_only != "" && shared_only != name) return 1'b0;
    shared_runs++;
    return 1'b1;
  endfunction

  task automatic test_shared();
    power_up();
    if (!probes_bound) begin
      note("no probes in this build, so the shared-segment cases were not run (make bench-probes runs them)");
      return;
    end
    ack_delay = FAST_ACK;
    ready_pct = 100;
    set_duty(1, 1, 10);
    void'($value$plusargs("shared_case=%s", shared_only));
    if (shared_case("dropped_after_read")) dropped_after_read();
    if (shared_case("word_boundaries")) word_boundaries(LIB_RAW8_248);
    if (shared_case("word_boundaries_247")) word_boundaries(LIB_RAW8_247);
    if (shared_case("tile_across_segments")) tile_across_segments();
    if (shared_case("last_segment")) last_segment();
    if (shared_case("refused_then_reset")) refused_then_reset();
    if (shared_case("room_loss_then_reset")) room_loss_then_reset();
    if (shared_case("shared_resets")) shared_resets();
    if (shared_runs == 0) fail($sformatf("no shared-segment case is named %s", shared_only));
  endtask

  // DISPATCH

  // The probes set their flag at time 0, so it is read a little later.
  initial begin
    #10;
    if (probes_bound) note("probes bound into the receivers, the pool and the tiler");
  end

  // TEST PROCESSES

  // Each test runs in an initial block of its own. Verilator compiles a process
  // into one C++ function with every task that it calls inlined, and a single
  // process that held every test took the compiler most of an hour.
  logic run_started = 1'b0;
  logic run_done = 1'b0;

  initial begin wait (run_started); if (test == "formats") begin test_formats(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test == "workload") begin test_workload(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test == "absorption") begin test_absorption(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test == "absorption_lines") begin test_absorption_lines(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test == "absorption_supported") begin test_absorption_supported(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test == "absorption_phase") begin test_absorption_phase(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test == "drop_count") begin test_drop_count(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test == "retry") begin test_retry(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test == "retry_stress") begin test_retry_stress(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test == "ready") begin test_ready(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test == "resets") begin test_resets(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test == "reset_phase") begin test_reset_phase(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test == "ring") begin test_ring(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test == "directed") begin test_directed(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test == "room_drops") begin test_room_drops(); run_done = 1'b1; end end
  initial begin wait (run_started); if (test == "shared") begin test_shared(); run_done = 1'b1; end end

  initial begin
    wait (run_started);
    if (test != "formats" &&
        test != "workload" &&
        test != "absorption" &&
        test != "absorption_lines" &&
        test != "absorption_supported" &&
        test != "absorption_phase" &&
        test != "drop_count" &&
        test != "retry" &&
        test != "retry_stress" &&
        test != "ready" &&
        test != "resets" &&
        test != "reset_phase" &&
        test != "ring" &&
        test != "directed" &&
        test != "room_drops" &&
        test != "shared") begin
      fail($sformatf("unknown test %s", test));
      run_done = 1'b1;
    end
  end

  // MAIN

  function automatic real run_budget_ns();
    case (test)
      "retry":            return 150000.0;
      "workload":         return 250000.0;
      "absorption":       return 800000.0;
      "absorption_lines": return 600000.0;
      "absorption_supported": return 600000.0;
      "absorption_phase": return 400000.0;
      "drop_count":       return 150000.0;
      "resets":           return 200000.0;
      "reset_phase":      return 120000.0;
      "directed":         return 600000.0;
      "room_drops":       return 300000.0;
      "shared":           return 400000.0;
      default:            return 100000.0;
    endcase
  endfunction

  initial begin
    test = "smoke";
    period_ns = 0.9412;
    ring_phase_ns = 2.7;
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("quota_words=%d", quota_words));
    debug = $test$plusargs("debug");
    design_asserts = !$test$plusargs("no_design_asserts");
    void'($urandom(seed));
    csi_period_ns = 4.0 * period_ns;
    for (int s = 0; s < 4; s++) traffic_stop[s] = 1'b0;

    // Design assertions judge state only once the power-up reset has reached every domain.
    $assertoff;
    clear_stats();
    load_cases();

    fork
      // Each edge is placed from time zero, since a fixed half period would be rounded to the 1 ps
      // precision (0.4706 ns to 0.471 ns) and the clock would lose 22 ns in 26 us.
      begin
        longint edges;
        edges = 0;
        forever begin
          edges++;
          #(real'(edges) * period_ns / 2.0 - $realtime);
          clk_core = ~clk_core;
        end
      end
      begin
        #(ring_phase_ns);
        forever #5.0 clk_ring = ~clk_ring;
      end
      begin
        real budget;
        budget = run_budget_ns();
        void'($value$plusargs("watchdog_ns=%f", budget));
        #(budget);
        fail("watchdog: the run did not finish in time");
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    run_started = 1'b1;
    wait (run_done);

    note($sformatf("%0d lines sent, %0d new packets, %0d replayed", line_total, new_packets, replay_packets));
    if (csi_stop_worst > 0 || valid_after_reset > 0)
      note($sformatf("after rst_core_n fell, csi_clk rose up to %0d and usb_tx_valid stayed high up to %0d core cycles",
                     csi_stop_worst, valid_after_reset));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
