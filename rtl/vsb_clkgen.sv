// Clock divider, test clock muxes and the forwarded CSI-2 clock.
module vsb_clkgen (
  input  logic clk_core,
  input  logic clk_ring,
  input  logic test_mode,
  input  logic div_hold,
  output logic clk_half,
  output logic clk_qtr,
  output logic clk_ring_tree,
  output logic csi_clk,
  output logic half_phase,
  output logic qtr_state,
  output logic qtr_phase
);

  // DIVIDER

  logic half_q;
  logic qtr_q;
  logic half_next;
  logic qtr_next;

  // The quarter flop toggles only while the half flop is low, so every clk_qtr rise falls on a clk_half rise.
  always_comb begin
    half_next = !half_q;
    qtr_next  = half_q ? qtr_q : !qtr_q;
    if (div_hold) begin
      half_next = 1'b0;
      qtr_next  = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    half_q <= half_next;
    qtr_q  <= qtr_next;
  end

  // every clk_qtr rise on a clk_half rise
  always_ff @(posedge clk_core) begin
    if (!div_hold) begin
      assert (qtr_q || !qtr_next || (!half_q && half_next));
    end
  end

  // PHASE SIGNALS

  logic qtr_mid;

  // The half domain samples this copy, which changes only between clk_half edges. Taking qtr_q
  // directly would race the clk_half edge in zero-delay simulation and show the half domain the
  // next phase, unlike silicon.
  always_ff @(posedge clk_core) begin
    if (div_hold) begin
      qtr_mid <= 1'b0;
    end else if (half_q) begin
      qtr_mid <= qtr_q;
    end
  end

  assign half_phase = half_q;
  assign qtr_state  = qtr_q;
  assign qtr_phase  = qtr_mid;

  // DIVIDED CLOCKS

  logic half_buf;
  logic qtr_buf;

  vsb_clk_buf u_half_buf (
    .clk_in  (half_q),
    .clk_out (half_buf)
  );

  vsb_clk_mux u_half_mux (
    .clk0    (half_buf),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (clk_half)
  );

  vsb_clk_buf u_qtr_buf (
    .clk_in  (qtr_q),
    .clk_out (qtr_buf)
  );

  vsb_clk_mux u_qtr_mux (
    .clk0    (qtr_buf),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (clk_qtr)
  );

  // RING AND CSI-2 CLOCKS

  vsb_clk_mux u_ring_mux (
    .clk0    (clk_ring),
    .clk1    (clk_core),
    .sel     (test_mode),
    .clk_out (clk_ring_tree)
  );

  vsb_clk_buf u_csi_buf (
    .clk_in  (clk_qtr),
    .clk_out (csi_clk)
  );

endmodule
