// One solver step of delay, for miter state that read_slang cannot clock.
module step_delay (
  input  wire [31:0] d,
  output reg  [31:0] q
);

  initial q = 32'd0;

  always @($global_clock) begin
    q <= d;
  end

endmodule
