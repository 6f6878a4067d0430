// Configuration ring node with its register crossings.
module vsb_ring (
  input  logic        clk_ring_tree,
  input  logic        rst_ring,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        clk_qtr,
  input  logic        rst_qtr,
  input  logic        clk_half,
  input  logic        rst_half,
  input  logic        clk_core,
  input  logic        rst_core,

  output logic [3:0]  cfg_stream_enable,
  output logic [3:0]  cfg_lines_per_tile,
  input  logic [31:0] stat_crc_errors,
  input  logic [31:0] stat_ecc_corrected,
  input  logic [31:0] stat_ecc_errors,
  input  logic [31:0] stat_dropped,
  input  logic [7:0]  stat_retries,
  input  logic [7:0]  stat_ack_errors
);

  localparam logic [7:0] ADDR_ID             = 8'h00;
  localparam logic [7:0] ADDR_VERSION        = 8'h01;
  localparam logic [7:0] ADDR_STREAM_ENABLE  = 8'h02;
  localparam logic [7:0] ADDR_LINES_PER_TILE = 8'h03;
  localparam logic [7:0] ADDR_STATUS_FIRST   = 8'h10;
  localparam logic [7:0] ADDR_STATUS_LAST    = 8'h21;
  localparam logic [7:0] BLOCK_ID            = 8'h56;
  localparam logic [7:0] MAP_VERSION         = 8'h01;
  localparam logic [6:0] HOP_DONE            = 7'd127;

  // FRAME TRACKING

  logic [1:0] position;   // byte index within the frame
  logic       execute;    // hop count was 0
  logic       write;
  logic [7:0] address;
  logic       execute_byte;

  always_ff @(posedge clk_ring_tree) begin
    if (rst_ring || !ring_in_valid || position == 2'd2) begin
      position <= 2'd0;
    end else begin
      position <= position + 2'd1;
    end
  end

  always_ff @(posedge clk_ring_tree) begin
    if (ring_in_valid && position == 2'd0) begin
      execute <= ring_in_data[6:0] == 7'd0;
      write   <= ring_in_data[7];
    end
    if (ring_in_valid && position == 2'd1) begin
      address <= ring_in_data;
    end
  end

  // Only a frame whose third byte arrives is executed, so a partial frame changes nothing.
  assign execute_byte = ring_in_valid && position == 2'd2 && execute;

  // CONFIGURATION REGISTERS

  logic [3:0] stream_enable;
  logic [3:0] lines_per_tile;
  logic       config_write;
  logic       update;
  logic       ring_reset_q;

  assign config_write = execute_byte && write && (address == ADDR_STREAM_ENABLE || address == ADDR_LINES_PER_TILE);

  always_ff @(posedge clk_ring_tree) begin
    if (rst_ring) begin
      stream_enable  <= 4'hf;
      lines_per_tile <= 4'h1;
    end else if (config_write) begin
      if (address == ADDR_STREAM_ENABLE) begin
        stream_enable <= ring_in_data[3:0];
      end
      if (address == ADDR_LINES_PER_TILE) begin
        lines_per_tile <= ring_in_data[3:0];
      end
    end
  end

  // The update flag moves once more in the first cycle after a ring reset, so
  // every domain reloads the defaults whatever the flag's state was before.
  always_ff @(posedge clk_ring_tree) begin
    ring_reset_q <= rst_ring;
  end

  always_ff @(posedge clk_ring_tree) begin
    if (rst_ring) begin
      update <= 1'b0;
    end else if (ring_reset_q || config_write) begin
      update <= !update;
    end
  end

  // STREAM ENABLE COPY

  logic enable_update;
  logic enable_update_q;

  vsb_sync u_enable_sync (
    .clk (clk_qtr),
    .d   (update),
    .q   (enable_update)
  );

  // In reset the detector sees a change in every cycle, so the copy follows the
  // ring register and the domain never starts from a stale default.
  always_ff @(posedge clk_qtr) begin
    if (rst_qtr) begin
      enable_update_q <= !enable_update;
    end else begin
      enable_update_q <= enable_update;
    end
  end

  always_ff @(posedge clk_qtr) begin
    if (enable_update != enable_update_q) begin
      cfg_stream_enable <= stream_enable;
    end
  end

  // LINES PER TILE COPY

  logic tile_update;
  logic tile_update_q;

  vsb_sync u_tile_sync (
    .clk (clk_half),
    .d   (update),
    .q   (tile_update)
  );

  always_ff @(posedge clk_half) begin
    if (rst_half) begin
      tile_update_q <= !tile_update;
    end else begin
      tile_update_q <= tile_update;
    end
  end

  always_ff @(posedge clk_half) begin
    if (tile_update != tile_update_q) begin
      cfg_lines_per_tile <= lines_per_tile;
    end
  end

  // STATUS SAMPLING

  // A domain in reset neither copies nor answers a request. Clearing its
  // acknowledge there would move it without a fresh held copy behind it.

  logic        qtr_request;
  logic        qtr_request_sync;
  logic        qtr_ack;
  logic        qtr_ack_sync;
  logic [95:0] qtr_held;
  logic [95:0] qtr_snapshot;

  vsb_sync u_qtr_request_sync (
    .clk (clk_qtr),
    .d   (qtr_request),
    .q   (qtr_request_sync)
  );

  always_ff @(posedge clk_qtr) begin
    if (!rst_qtr) begin
      if (qtr_request_sync != qtr_ack) begin
        qtr_held <= {stat_ecc_errors, stat_ecc_corrected, stat_crc_errors};
      end
      qtr_ack <= qtr_request_sync;
    end
  end

  vsb_sync u_qtr_ack_sync (
    .clk (clk_ring_tree),
    .d   (qtr_ack),
    .q   (qtr_ack_sync)
  );

  always_ff @(posedge clk_ring_tree) begin
    if (rst_ring) begin
      qtr_request <= 1'b0;
    end else if (qtr_ack_sync == qtr_request) begin
      qtr_snapshot <= qtr_held;
      qtr_request  <= !qtr_request;
    end
  end

  logic        half_request;
  logic        half_request_sync;
  logic        half_ack;
  logic        half_ack_sync;
  logic [31:0] half_held;
  logic [31:0] half_snapshot;

  vsb_sync u_half_request_sync (
    .clk (clk_half),
    .d   (half_request),
    .q   (half_request_sync)
  );

  always_ff @(posedge clk_half) begin
    if (!rst_half) begin
      if (half_request_sync != half_ack) begin
        half_held <= stat_dropped;
      end
      half_ack <= half_request_sync;
    end
  end

  vsb_sync u_half_ack_sync (
    .clk (clk_ring_tree),
    .d   (half_ack),
    .q   (half_ack_sync)
  );

  always_ff @(posedge clk_ring_tree) begin
    if (rst_ring) begin
      half_request <= 1'b0;
    end else if (half_ack_sync == half_request) begin
      half_snapshot <= half_held;
      half_request  <= !half_request;
    end
  end

  logic        core_request;
  logic        core_request_sync;
  logic        core_ack;
  logic        core_ack_sync;
  logic [15:0] core_held;
  logic [15:0] core_snapshot;

  vsb_sync u_core_request_sync (
    .clk (clk_core),
    .d   (core_request),
    .q   (core_request_sync)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_core) begin
      if (core_request_sync != core_ack) begin
        core_held <= {stat_ack_errors, stat_retries};
      end
      core_ack <= core_request_sync;
    end
  end

  vsb_sync u_core_ack_sync (
    .clk (clk_ring_tree),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  always_ff @(posedge clk_ring_tree) begin
    if (rst_ring) begin
      core_request <= 1'b0;
    end else if (core_ack_sync == core_request) begin
      core_snapshot <= core_held;
      core_request  <= !core_request;
    end
  end

  // READ DATA

  logic [143:0] status;
  logic [4:0]   status_index;
  logic [7:0]   read_data;

  // One byte per status address, from DROPPED_LINES[0] at 0x10 to ACK_ERRORS at 0x21
  assign status       = {core_snapshot, qtr_snapshot, half_snapshot};
  assign status_index = address[4:0] - ADDR_STATUS_FIRST[4:0];

  always_comb begin
    read_data = 8'h00;
    if (address == ADDR_ID) begin
      read_data = BLOCK_ID;
    end
    if (address == ADDR_VERSION) begin
      read_data = MAP_VERSION;
    end
    if (address == ADDR_STREAM_ENABLE) begin
      read_data = {4'h0, stream_enable};
    end
    if (address == ADDR_LINES_PER_TILE) begin
      read_data = {4'h0, lines_per_tile};
    end
    if (address >= ADDR_STATUS_FIRST && address <= ADDR_STATUS_LAST) begin
      read_data = status[8*status_index +: 8];
    end
  end

  // RING OUTPUT

  logic       out_valid;
  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    if (position == 2'd0) begin
      if (ring_in_data[6:0] == 7'd0) begin
        out_byte[6:0] = HOP_DONE;
      end else if (ring_in_data[6:0] != HOP_DONE) begin
        out_byte[6:0] = ring_in_data[6:0] - 7'd1;
      end
    end
    if (execute_byte && !write) begin
      out_byte = read_data;
    end
  end

  always_ff @(posedge clk_ring_tree) begin
    out_valid     <= ring_in_valid && !rst_ring;
    ring_out_data <= out_byte;
  end

  assign ring_out_valid = out_valid && !rst_ring;

endmodule
