// Properties of the receiver's waiting frame end (Braeburn-VSB interface,
// section "CSI-2 ingress"), bound into vsb_csi_rx for formal/rx.sby, so the
// RTL itself is unchanged:
// - while a frame end waits, the output queue has at most one free entry
//   after a pending line end, so a line header, which needs three, can't be
//   taken then;
// - a frame end and a line start never enter the queue in the same cycle.
// The queue bound and the line state are invariants that the induction needs.
// The RTL's own checks in vsb_csi_rx are proven with them. Like those, the
// properties hold from the receiver's first reset on, outside its reset.
module rx_wait_props (
  input logic       clk,
  input logic       rst,
  input logic       reset_seen,
  input logic       end_waiting,
  input logic [3:0] room_after_end,
  input logic       send_frame_end,
  input logic       start_line,
  input logic [3:0] fifo_count,
  input logic       end_pending,
  input logic       line_open
);

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (rst);
    end
  end

  always_ff @(posedge clk) begin
    if (!first_cycle && reset_seen && !rst) begin
      assert (!end_waiting || room_after_end <= 4'd1);
      assert (!(send_frame_end && start_line));
      assert (fifo_count <= 4'd8);
      assert (!end_pending || !line_open);
      cover (end_waiting && room_after_end == 4'd1);
    end
  end

endmodule

bind vsb_csi_rx rx_wait_props u_wait_props (.*);
