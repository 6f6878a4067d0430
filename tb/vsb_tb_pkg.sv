// Constants and checksums of the bridge testbench.
package vsb_tb_pkg;

  // PROTOCOL CONSTANTS

  localparam int QUOTA_SEGMENTS = 8;
  localparam int QUOTA_WORDS    = (QUOTA_SEGMENTS - 1) * 32;   // tile quota in 64-bit pool words
  localparam int POOL_SEGMENTS  = 80;
  localparam int PAYLOAD_MAX    = 1024;
  localparam int WINDOW         = 8;

  localparam logic [31:0] LEADER_MAGIC  = 32'h4C563355;
  localparam logic [31:0] TRAILER_MAGIC = 32'h54563355;

  localparam logic [7:0] DT_FRAME_START = 8'h00;
  localparam logic [7:0] DT_FRAME_END   = 8'h01;

  localparam int KIND_LEADER  = 0;
  localparam int KIND_PAYLOAD = 1;
  localparam int KIND_TRAILER = 2;

  // line kinds of the case library
  localparam int LIB_REF      = 0;   // RAW10, 1,600 bytes
  localparam int LIB_RAW8_161 = 1;   // RAW8, 1,288 bytes
  localparam int LIB_RAW10_800 = 2;  // RAW10, 800 bytes
  localparam int LIB_RAW8_1864 = 3;  // RAW8, 1,864 bytes
  localparam int LIB_RAW8_60  = 4;
  localparam int LIB_RAW10_100 = 5;
  localparam int LIB_RAW12_90 = 6;
  localparam int LIB_RAW8_24  = 7;
  localparam int LIB_RAW8_256 = 8;
  localparam int LIB_RAW8_2048 = 9;
  localparam int LIB_RAW8_1536 = 10;
  localparam int LIB_RAW8_4096 = 11;
  localparam int LIB_RAW8_1280 = 12;
  localparam int LIB_RAW8_224 = 13;
  localparam int LIB_RAW8_1376 = 14;
  localparam int LIB_RAW8_248 = 15;
  localparam int LIB_RAW8_247 = 16;
  localparam int LIB_RAW8_505 = 17;
  localparam int LIB_KINDS    = 18;

  // worst lines of the supported set
  localparam int SUSTAINED_KIND = LIB_RAW8_1376;
  localparam int SUSTAINED_LPT  = 1;
  localparam int ABSORB_KIND    = LIB_RAW8_248;
  localparam int ABSORB_LPT     = 8;

  // line states on the scoreboard
  localparam int LINE_GOOD      = 0;   // must reach the host unless dropped for room
  localparam int LINE_BAD       = 1;   // corrupted, must never reach the host
  localparam int LINE_MAYBE     = 2;   // crossed a reset, may be lost
  localparam int LINE_DELIVERED = 3;
  localparam int LINE_DROPPED   = 4;

  // CSI-2 HEADER

  function automatic logic [5:0] csi_ecc(logic [23:0] d);
    logic [5:0] p;
    p[0] = ^(d & 24'hF1_2CB7);
    p[1] = ^(d & 24'hF2_555B);
    p[2] = ^(d & 24'h74_9A6D);
    p[3] = ^(d & 24'hB8_E38E);
    p[4] = ^(d & 24'hDF_03F0);
    p[5] = ^(d & 24'hEF_FC00);
    return p;
  endfunction

  function automatic logic [31:0] csi_header(logic [7:0] data_id, logic [15:0] field);
    logic [23:0] d;
    d = {field, data_id};
    return {2'b00, csi_ecc(d), d};
  endfunction

  // CRC-32 OF THE EGRESS PAYLOAD

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    crc = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [31:0] word);
    for (int i = 0; i < 4; i++)
      crc = crc32_byte(crc, word[8*i +: 8]);
    return crc;
  endfunction

  // PIXEL FORMATS

  function automatic logic [31:0] pixel_format(logic [7:0] data_type);
    case (data_type)
      8'h2A:   return 32'h01080001;
      8'h2B:   return 32'h010A0046;
      8'h2C:   return 32'h010C0047;
      default: return 32'h0;
    endcase
  endfunction

  // 64-bit pool words of a line, since lines follow one another word by word
  function automatic int line_words(int word_count);
    return (word_count + 7) / 8;
  endfunction

  function automatic int padded(int word_count);
    return (word_count + 7) / 8 * 8;
  endfunction

  // WHITE-BOX PROBES
  // Set by the probe modules bound into the receivers, the pool and the tiler. A
  // netlist has none of those modules, so the probes stay unbound there and the
  // bench leaves out the checks that need them.
  logic       probes_bound = 1'b0;
  logic       probe_clk_half = 1'b0;   // the pool's clock
  logic [3:0] probe_rx_start;
  logic [3:0] probe_rx_header_lost;
  logic [3:0] probe_rx_room_drop;
  logic [3:0] probe_list_request;
  logic [3:0] probe_list_grant;
  logic [1:0] probe_list_op [4];
  logic [3:0] probe_pool_drop;
  logic [3:0] probe_xbar_grant;
  logic [5:0] probe_seg_words [4];
  int         probe_free_segments = POOL_SEGMENTS;
  int         probe_tiles_queued = 0;

endpackage
