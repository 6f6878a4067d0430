// Reset synchronizers and the core reset sequence.
module vsb_rstgen (
  input  logic clk_core,
  input  logic clk_ring_tree,
  input  logic rst_core_n,
  input  logic rst_half_n,
  input  logic rst_qtr_n,
  input  logic rst_ring_n,
  input  logic half_phase,
  input  logic qtr_state,
  output logic div_hold,
  output logic rst_core,
  output logic rst_half,
  output logic rst_qtr,
  output logic rst_ring
);

  // SYNCHRONIZERS

  logic core_pin;
  logic half_pin;
  logic qtr_pin;
  logic ring_pin;

  vsb_sync u_core_sync (
    .clk (clk_core),
    .d   (rst_core_n),
    .q   (core_pin)
  );

  vsb_sync u_half_sync (
    .clk (clk_core),
    .d   (rst_half_n),
    .q   (half_pin)
  );

  vsb_sync u_qtr_sync (
    .clk (clk_core),
    .d   (rst_qtr_n),
    .q   (qtr_pin)
  );

  vsb_sync u_ring_sync (
    .clk (clk_ring_tree),
    .d   (rst_ring_n),
    .q   (ring_pin)
  );

  // CORE SEQUENCE

  // The request history needs no reset, since every bit is a delayed copy of the synchronized pin.
  logic [13:0] core_history;
  logic        core_request;
  logic        core_busy;

  assign core_request = !core_pin;

  always_ff @(posedge clk_core) begin
    core_history <= {core_history[12:0], core_request};
  end

  // Hold the divider once the request is 12 cycles old. The resets wait up to
  // 3 cycles for a clk_qtr edge, so the quarter domain still sees two live edges under reset.
  always_ff @(posedge clk_core) begin
    div_hold <= core_request && (&core_history[10:0]);
  end

  // Busy until the request has been gone 18 cycles, which is 16 cycles after the divider restarts.
  assign core_busy = core_request || (|core_history);

  // DOMAIN RESETS

  logic half_load;
  logic qtr_load;
  logic rst_core_next;
  logic rst_half_next;
  logic rst_qtr_next;

  // Registers read by a divided domain change only on the clk_core edge in the middle of a clk_half
  // cycle, so that domain takes the new value one clk_core cycle later, on its own next edge. On a
  // shared edge the hold path would need delay, and zero-delay simulation would take the new value
  // there, a clk_half cycle earlier than silicon does.
  assign half_load = half_phase;
  assign qtr_load  = half_phase && !qtr_state;

  always_comb begin
    rst_core_next = rst_core;
    rst_half_next = rst_half;
    rst_qtr_next  = rst_qtr;
    if (qtr_load) begin
      rst_core_next = core_busy;
    end
    if (half_load) begin
      rst_half_next = rst_core_next || !half_pin;
    end
    if (qtr_load) begin
      rst_qtr_next = core_busy || !qtr_pin;
    end
    // The divider is stopped while held, so the resets can be set then without a phase. At power-on
    // this is what makes them known before the divided clocks first run.
    if (div_hold) begin
      rst_core_next = 1'b1;
      rst_half_next = 1'b1;
      rst_qtr_next  = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    rst_core <= rst_core_next;
    rst_half <= rst_half_next;
    rst_qtr  <= rst_qtr_next;
  end

  // phase rule
  always_ff @(posedge clk_core) begin
    if (!div_hold) begin
      assert (half_load || rst_half_next == rst_half);
      assert (qtr_load || rst_qtr_next == rst_qtr);
    end
  end

  // RING RESET

  always_ff @(posedge clk_ring_tree) begin
    rst_ring <= !ring_pin;
  end

endmodule
