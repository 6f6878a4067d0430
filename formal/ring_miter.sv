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

  // FIRST STEP

  // Every flop of both copies powers up at 0, and every reset is asserted in the
  // first step of the solver's global clock.
  reg started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (rst_ring && rst_qtr && rst_half && rst_core);
    end
  end

`ifdef SETTLED
  // CLOCKS AND RESETS OF THE BLOCK

  // One solver step is half a clk_core cycle. The divided clocks rise together with
  // clk_core, and clk_ring keeps each level for at least 10 steps (5 clk_core cycles).
  // Every reset is held for the first four clk_ring cycles, the specification's
  // minimum for rst_ring_n, and never asserted again.
  reg       core_q = 1'b0;
  reg       half_q = 1'b0;
  reg       qtr_q = 1'b0;
  reg       ring_q = 1'b0;
  reg [7:0] ring_steps = 8'd0;
  reg [2:0] ring_rises = 3'd0;

  always @($global_clock) begin
    core_q <= clk_core;
    half_q <= clk_half;
    qtr_q <= clk_qtr;
    ring_q <= clk_ring_tree;
    ring_steps <= clk_ring_tree != ring_q ? 8'd1 : ring_steps + (ring_steps != 8'hff);
    ring_rises <= ring_rises + (clk_ring_tree && !ring_q && ring_rises != 3'd7);
  end

  always @* begin
    assume (clk_core == !core_q);
    assume (clk_half == (clk_core && !core_q ? !half_q : half_q));
    assume (clk_qtr == (clk_half && !half_q ? !qtr_q : qtr_q));
    if (clk_ring_tree != ring_q) begin
      assume (ring_steps >= 8'd10);
    end
    assume (rst_ring == (ring_rises < 3'd4));
    assume (rst_qtr == rst_ring && rst_half == rst_ring && rst_core == rst_ring);
  end
`endif

  // PORTS

  logic checked;

`ifdef SETTLED
  // Ports are compared once every reset has ended, so a difference left over from
  // the power-up state does not count.
  assign checked = !rst_ring;
`else
  assign checked = 1'b1;
`endif

  always @* begin
    if (checked) begin
      assert (gold_ring_out_valid == mutant_ring_out_valid);
      assert (gold_ring_out_data == mutant_ring_out_data);
      assert (gold_cfg_stream_enable == mutant_cfg_stream_enable);
      assert (gold_cfg_lines_per_tile == mutant_cfg_lines_per_tile);
    end
  end

endmodule
