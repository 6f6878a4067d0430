// Scan shift bench: drives the eight chains from a stimulus file and prints what leaves them.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SCAN_NS = 10.0;         // 100 MHz test clock
  localparam int  MAX_CYCLES = 65536;

  // STIMULUS

  // One line a cycle, the eight scan_in bits in hex
  string      stimulus;
  int         cycles;
  logic [7:0] pattern [0:MAX_CYCLES-1];

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("cycles=%d", cycles)
        || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("scan: FAIL, needs +stimulus=FILE and +cycles=N, N from 1 to %0d", MAX_CYCLES);
      $finish;
    end
    $readmemh(stimulus, pattern, 0, cycles - 1);
  end

  // DUT

  logic       clk_core = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  always #(SCAN_NS / 2.0) clk_core = !clk_core;

  vsb dut (
    .clk_core       (clk_core),
    .clk_ring       (1'b0),
    .rst_core_n     (1'b1),
    .rst_half_n     (1'b1),
    .rst_qtr_n      (1'b1),
    .rst_ring_n     (1'b1),
    .csi_clk        (),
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
    .usb_tx_valid   (),
    .usb_tx_sop     (),
    .usb_tx_eop     (),
    .usb_tx_data    (),
    .usb_tx_ready   (1'b0),
    .usb_ack_valid  (1'b0),
    .usb_ack_seq    (5'd0),
    .usb_ack_retry  (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // SHIFT

  // Each falling edge first samples scan_out, which shows the chains after
  // the last rising edge, and then puts the next bits on scan_in.
  initial begin
    #1;
    for (int k = 0; k < cycles; k++) begin
      @(negedge clk_core);
      $display("scan %b", scan_out);
      scan_in = pattern[k];
    end
    @(negedge clk_core);
    $display("scan %b", scan_out);
    $display("scan: done, %0d cycles", cycles);
    $finish;
  end

endmodule
