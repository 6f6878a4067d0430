// Configuration ring node against its copy with one mutation, on the same inputs.
module ring_miter (
  input  logic        clk_ring_tree,
  input  logic        rst_ring,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  input  logic        clk_qtr,
  input  logic        rst_qtr,
  input  logic        clk_half,
  input  logic        rst_half,
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic [31:0] stat_crc_errors,
  input  logic [31:0] stat_ecc_corrected,
  input  logic [31:0] stat_ecc_errors,
  input  logic [31:0] stat_dropped,
  input  logic [7:0]  stat_retries,
  input  logic [7:0]  stat_ack_errors
);

  // BOTH COPIES

  logic       gold_ring_out_valid;
  logic [7:0] gold_ring_out_data;
  logic [3:0] gold_cfg_stream_enable;
  logic [3:0] gold_cfg_lines_per_tile;
  logic       mutant_ring_out_valid;
  logic [7:0] mutant_ring_out_data;
  logic [3:0] mutant_cfg_stream_enable;
  logic [3:0] mutant_cfg_lines_per_tile;

  vsb_ring gold (
    .clk_ring_tree      (clk_ring_tree),
    .rst_ring           (rst_ring),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (gold_ring_out_valid),
    .ring_out_data      (gold_ring_out_data),
    .clk_qtr            (clk_qtr),
    .rst_qtr            (rst_qtr),
    .clk_half           (clk_half),
    .rst_half           (rst_half),
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .cfg_stream_enable  (gold_cfg_stream_enable),
    .cfg_lines_per_tile (gold_cfg_lines_per_tile),
    .stat_crc_errors    (stat_crc_errors),
    .stat_ecc_corrected (stat_ecc_corrected),
    .stat_ecc_errors    (stat_ecc_errors),
    .stat_dropped       (stat_dropped),
    .stat_retries       (stat_retries),
    .stat_ack_errors    (stat_ack_errors)
  );

  vsb_ring_mutant mutant (
    .clk_ring_tree      (clk_ring_tree),
    .rst_ring           (rst_ring),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (mutant_ring_out_valid),
    .ring_out_data      (mutant_ring_out_data),
    .clk_qtr            (clk_qtr),
    .rst_qtr            (rst_qtr),
    .clk_half           (clk_half),
    .rst_half           (rst_half),
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .cfg_stream_enable  (mutant_cfg_stream_enable),
    .cfg_lines_per_tile (mutant_cfg_lines_per_tile),
    .stat_crc_errors    (stat_crc_errors),
    .stat_ecc_corrected (stat_ecc_corrected),
    .stat_ecc_errors    (stat_ecc_errors),
    .stat_dropped       (stat_dropped),
    .stat_retries       (stat_retries),
    .stat_ack_errors    (stat_ack_errors)
  );


  // SOLVER STEPS

  // The state that moves in every solver step sits in step_delay, since read_slang
  // has no global clock. It powers up at 0.
  typedef struct packed {
    logic [14:0] spare;
    logic        core_reset_seen;   // rst_core high since the last clk_ring edge
    logic [2:0]  ring_rises;
    logic [7:0]  ring_steps;        // steps since clk_ring last changed
    logic        ring;
    logic        qtr;
    logic        half;
    logic        core;
    logic        started;
  } steps_t;

  steps_t past;
  steps_t next;
  logic   ring_rise;

  step_delay u_steps (
    .d (next),
    .q (past)
  );

  assign ring_rise = clk_ring_tree && !past.ring;

  always_comb begin
    next = '0;
    next.started = 1'b1;
    next.core = clk_core;
    next.half = clk_half;
    next.qtr = clk_qtr;
    next.ring = clk_ring_tree;
    next.ring_steps = clk_ring_tree != past.ring ? 8'd1 : past.ring_steps + 8'(past.ring_steps != 8'hff);
    next.ring_rises = past.ring_rises + 3'(ring_rise && past.ring_rises != 3'd7);
    next.core_reset_seen = (past.started && rst_core) || (past.core_reset_seen && !ring_rise);
  end

  // FIRST STEP

  // Every flop of both copies powers up at 0, and every reset is asserted in the
  // first solver step.
  always_comb begin
    if (!past.started) begin
      assume (rst_ring && rst_qtr && rst_half && rst_core);
    end
  end

`ifdef SETTLED
`define BLOCK_CLOCKS
`endif
`ifdef ALLOWANCE
`define BLOCK_CLOCKS
`endif

`ifdef BLOCK_CLOCKS
  // CLOCKS OF THE BLOCK

  // One solver step is half a clk_core cycle. The divided clocks rise together with
  // clk_core, and clk_ring keeps each level for at least 10 steps (5 clk_core cycles).
  always_comb begin
    assume (clk_core == !past.core);
    assume (clk_half == (clk_core && !past.core ? !past.half : past.half));
    assume (clk_qtr == (clk_half && !past.half ? !past.qtr : past.qtr));
    if (clk_ring_tree != past.ring) begin
      assume (past.ring_steps >= 8'd10);
    end
  end
`endif

`ifdef SETTLED
  // RESETS HELD ONCE

  // Every reset is held for the first four clk_ring cycles, the specification's
  // minimum for rst_ring_n, and never asserted again.
  always_comb begin
    assume (rst_ring == (past.ring_rises < 3'd4));
    assume (rst_qtr == rst_ring && rst_half == rst_ring && rst_core == rst_ring);
  end
`endif

`ifdef ALLOWANCE
  // READ ALLOWANCE AFTER A RESET

  // Every reset is free after the first step. A status read may return an old copy
  // until 64 clk_ring cycles after the ring's release and after the core domain's,
  // so the read data is compared only for a read whose first byte comes later. The
  // byte reaches ring_out_data 3 cycles after the first byte of its frame.
  //
  // The reset of the first step is not counted, since both copies leave it in the
  // same state. Reads after power-up are therefore compared at once, which is
  // stricter than the interface.
  logic [6:0] ring_run = 7'd127;   // clk_ring cycles since rst_ring was high
  logic [6:0] core_run = 7'd127;   // clk_ring cycles since rst_core was high
  logic       ring_reset;
  logic       core_reset;
  logic       loaded = 1'b1;       // the original took a copy after the last ring reset

  assign ring_reset = past.started && rst_ring;
  assign core_reset = (past.started && rst_core) || past.core_reset_seen;

  always_ff @(posedge clk_ring_tree) begin
    ring_run <= ring_reset ? 7'd0 : ring_run + 7'(ring_run != 7'd127);
    core_run <= core_reset ? 7'd0 : core_run + 7'(core_run != 7'd127);
    loaded <= !ring_reset && (loaded || gold.core_ack_sync == gold.core_request);
  end
`endif

  // PORTS

  logic checked;
  logic data_checked;

`ifdef SETTLED
  // Ports are compared once every reset has ended, so a difference left over from
  // the power-up state does not count.
  assign checked = !rst_ring;
`else
  assign checked = 1'b1;
`endif

`ifdef ALLOWANCE
  assign data_checked = ring_run >= 7'd67 && core_run >= 7'd67;
`else
  assign data_checked = checked;
`endif

  always_comb begin
    if (checked) begin
      assert (gold_ring_out_valid == mutant_ring_out_valid);
      assert (gold_cfg_stream_enable == mutant_cfg_stream_enable);
      assert (gold_cfg_lines_per_tile == mutant_cfg_lines_per_tile);
    end
    if (data_checked) begin
      assert (gold_ring_out_data == mutant_ring_out_data);
    end
  end

`ifdef INVARIANTS
  // SAME STATE

  // The mutation changes core_snapshot alone, and only ring_out_data reads it.
`define SAME(name) assert (gold.name == mutant.name);

  always_comb begin
    `SAME(position)
    `SAME(execute)
    `SAME(write)
    `SAME(address)
    `SAME(stream_enable)
    `SAME(lines_per_tile)
    `SAME(ring_reset_q)
    `SAME(update)
    `SAME(u_enable_sync.stage1)
    `SAME(u_enable_sync.stage2)
    `SAME(enable_update_q)
    `SAME(cfg_stream_enable)
    `SAME(u_tile_sync.stage1)
    `SAME(u_tile_sync.stage2)
    `SAME(tile_update_q)
    `SAME(cfg_lines_per_tile)
    `SAME(u_qtr_request_sync.stage1)
    `SAME(u_qtr_request_sync.stage2)
    `SAME(qtr_held)
    `SAME(qtr_ack)
    `SAME(u_qtr_ack_sync.stage1)
    `SAME(u_qtr_ack_sync.stage2)
    `SAME(qtr_request)
    `SAME(qtr_snapshot)
    `SAME(u_half_request_sync.stage1)
    `SAME(u_half_request_sync.stage2)
    `SAME(half_held)
    `SAME(half_ack)
    `SAME(u_half_ack_sync.stage1)
    `SAME(u_half_ack_sync.stage2)
    `SAME(half_request)
    `SAME(half_snapshot)
    `SAME(u_core_request_sync.stage1)
    `SAME(u_core_request_sync.stage2)
    `SAME(core_held)
    `SAME(core_ack)
    `SAME(u_core_ack_sync.stage1)
    `SAME(u_core_ack_sync.stage2)
    `SAME(core_request)
    `SAME(out_valid)
  end

  // CORE HANDSHAKE AFTER A RESET

  // Until the original takes its first copy after a ring reset, its request stays
  // low. Once both domains have run for a clk_ring cycle, at least 5 clk_core
  // edges have passed, so the low request has reached the acknowledge, and it is
  // back at the ring node two clk_ring edges later. Both copies take the same
  // copy from then on.
  always_comb begin
    if (!loaded) begin
      assert (gold.core_request == 1'b0);
    end
    if (!loaded && ring_run >= 7'd1 && core_run >= 7'd1) begin
      assert (gold.u_core_request_sync.stage1 == 1'b0);
      assert (gold.u_core_request_sync.stage2 == 1'b0);
      assert (gold.core_ack == 1'b0);
    end
    if (!loaded && ring_run >= 7'd2 && core_run >= 7'd2) begin
      assert (gold.u_core_ack_sync.stage1 == 1'b0);
    end
    if (!loaded && ring_run >= 7'd3 && core_run >= 7'd3) begin
      assert (gold.u_core_ack_sync.stage2 == 1'b0);
    end
    if (ring_run >= 7'd4 && core_run >= 7'd4) begin
      assert (loaded);
    end
    if (loaded) begin
      assert (gold.core_snapshot == mutant.core_snapshot);
    end
  end
`endif

`ifdef CORE_RESET
  // CORE RESET AFTER THE RING'S RELEASE

  // The ring node is out of reset and the core domain is held in reset, with its
  // acknowledge raised to a request that the ring reset withdrew, and the copies
  // differ. Neither takes a new copy until the core domain leaves reset, so a longer
  // core reset keeps the difference for any number of clk_ring cycles.
  always_comb begin
    cover (ring_run >= 7'd1 && rst_core && gold.core_ack && gold.core_ack_sync && !gold.core_request
           && gold.core_snapshot != mutant.core_snapshot);
  end
`endif

endmodule
