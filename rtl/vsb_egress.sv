// Egress output register with a skid entry for usb_tx_ready.
module vsb_egress (
  input  logic        clk,
  input  logic        rst,
  input  logic        eg_valid,
  output logic        eg_ready,
  input  logic [31:0] eg_data,
  input  logic        eg_sop,
  input  logic        eg_eop,
  output logic        usb_tx_valid,
  input  logic        usb_tx_ready,
  output logic [31:0] usb_tx_data,
  output logic        usb_tx_sop,
  output logic        usb_tx_eop
);

  logic        out_valid;
  logic [1:0]  out_flags;  // eop, sop
  logic [31:0] out_data;
  logic        skid_valid;
  logic [33:0] skid_word;
  logic        take;
  logic        out_load;
  logic        skid_load;

  // HANDSHAKES
  // usb_tx_ready reaches only out_load and skid_load, because its port path
  // has about 500 ps after the input delay.

  assign eg_ready  = !skid_valid;
  assign take      = eg_valid && !skid_valid;
  assign out_load  = usb_tx_ready || !out_valid;
  assign skid_load = take && out_valid && !usb_tx_ready;

  // VALID BITS

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid  <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
    end
  end

  // WORDS
  // The sop and eop flags are reset so that no framing output is unknown
  // after reset.

  always_ff @(posedge clk) begin
    if (rst) begin
      out_flags <= 2'b00;
    end else if (out_load) begin
      out_flags <= skid_valid ? skid_word[33:32] : {eg_eop, eg_sop};
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_word[31:0] : eg_data;
    end
    if (skid_load) begin
      skid_word <= {eg_eop, eg_sop, eg_data};
    end
  end

  assign usb_tx_valid = out_valid;
  assign usb_tx_eop   = out_flags[1];
  assign usb_tx_sop   = out_flags[0];
  assign usb_tx_data  = out_data;

  // CHECKS

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!skid_valid || out_valid);
    end
  end

endmodule
