// Four-state reset bench: no control output of the bridge is unknown after reset.
`timescale 1ns/1ps

module xprop_tb;

  // SETTINGS

  localparam real CORE_NS = 0.9412;
  localparam real RING_NS = 10.0;
  localparam real RING_PHASE_NS = 1.3;    // keeps ring edges off core edges

  // Minimum low times and release bounds of each reset pin, in cycles of its own clock
  localparam int CORE_LOW     = 64;
  localparam int HALF_LOW     = 16;
  localparam int QTR_LOW      = 32;
  localparam int RING_LOW     = 4;
  localparam int CORE_RELEASE = 24;
  localparam int RING_RELEASE = 3;

  localparam int CORE_WATCH = 512;        // core cycles watched after the core release
  localparam int RING_WATCH = 32;         // ring cycles watched after the ring release

  string held_high;

  // CLOCKS

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;

  always #(CORE_NS / 2.0) clk_core = !clk_core;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_NS / 2.0) clk_ring = !clk_ring;
  end

  // DUT

  logic       rst_core_n;
  logic       rst_half_n;
  logic       rst_qtr_n;
  logic       rst_ring_n;
  logic       csi_clk;
  logic       usb_tx_valid;
  logic       usb_tx_sop;
  logic       usb_tx_eop;
  logic [31:0] usb_tx_data;
  logic       ring_out_valid;
  logic [7:0] ring_out_data;
  logic [7:0] scan_out;

  vsb dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_half_n     (rst_half_n),
    .rst_qtr_n      (rst_qtr_n),
    .rst_ring_n     (rst_ring_n),
    .csi_clk        (csi_clk),
    .csi0_valid     (1'b0),
    .csi0_sop       (1'b0),
    .csi0_eop       (1'b0),
    .csi0_data      (32'd0),
    .csi1_valid     (1'b0),
    .csi1_sop       (1'b0),
    .csi1_eop       (1'b0),
    .csi1_data      (32'd0),
    .csi2_valid     (1'b0),
    .csi2_sop       (1'b0),
    .csi2_eop       (1'b0),
    .csi2_data      (32'd0),
    .csi3_valid     (1'b0),
    .csi3_sop       (1'b0),
    .csi3_eop       (1'b0),
    .csi3_data      (32'd0),
    .usb_tx_valid   (usb_tx_valid),
    .usb_tx_sop     (usb_tx_sop),
    .usb_tx_eop     (usb_tx_eop),
    .usb_tx_data    (usb_tx_data),
    .usb_tx_ready   (1'b1),
    .usb_ack_valid  (1'b0),
    .usb_ack_seq    (5'd0),
    .usb_ack_retry  (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // RESETS

  // Every pin is low from time 0 and rises after its minimum low time. A pin
  // named by +held_high is never asserted.
  real core_release_ns;
  real ring_release_ns;

  initial begin
    if (!$value$plusargs("held_high=%s", held_high)) begin
      held_high = "";
    end
    rst_core_n = held_high == "rst_core_n";
    rst_half_n = held_high == "rst_half_n";
    rst_qtr_n  = held_high == "rst_qtr_n";
    rst_ring_n = held_high == "rst_ring_n";
    core_release_ns = (CORE_LOW + CORE_RELEASE) * CORE_NS;
    ring_release_ns = RING_PHASE_NS + (RING_LOW + RING_RELEASE) * RING_NS;
  end

  initial begin
    #(HALF_LOW * CORE_NS) rst_half_n = 1'b1;
  end

  initial begin
    #(QTR_LOW * CORE_NS) rst_qtr_n = 1'b1;
  end

  initial begin
    #(CORE_LOW * CORE_NS) rst_core_n = 1'b1;
  end

  initial begin
    #(RING_PHASE_NS + RING_LOW * RING_NS) rst_ring_n = 1'b1;
  end

  // CHECKS

  // Outputs are sampled in the middle of their clock's cycle, away from the
  // edges that change them.
  int  core_samples = 0;
  int  ring_samples = 0;
  int  unknown = 0;
  bit [5:0] reported = '0;

  function automatic void check(int index, string name, logic [7:0] value, int width);
    if ($isunknown(value)) begin
      unknown++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        if (width == 1) begin
          $display("xprop: %s is %b at %0.3f ns", name, value[0], $realtime);
        end else begin
          $display("xprop: %s is %b at %0.3f ns", name, value, $realtime);
        end
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if ($realtime >= core_release_ns && core_samples < CORE_WATCH) begin
      core_samples++;
      check(0, "usb_tx_valid", usb_tx_valid, 1);
      check(1, "usb_tx_sop", usb_tx_sop, 1);
      check(2, "usb_tx_eop", usb_tx_eop, 1);
      check(3, "csi_clk", csi_clk, 1);
      check(4, "scan_out", scan_out, 8);
    end
  end

  always @(negedge clk_ring) begin
    if ($realtime >= ring_release_ns && ring_samples < RING_WATCH) begin
      ring_samples++;
      check(5, "ring_out_valid", ring_out_valid, 1);
    end
  end

  // RESULT

  initial begin
    wait (core_samples == CORE_WATCH && ring_samples == RING_WATCH);
    if (unknown > 0) begin
      $display("xprop: FAIL, %0d unknown samples", unknown);
    end else begin
      $display("xprop: PASS, %0d core and %0d ring samples", core_samples, ring_samples);
    end
    $finish;
  end

endmodule
