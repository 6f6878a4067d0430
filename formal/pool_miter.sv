// Line pool against its copy with one mutation, on the same inputs and the same macros.
module pool_miter #(
  parameter string MUTATION = "push"   // in_line, push or room_clear, selects the assumptions
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rx_rst,
  input  logic         qtr_phase,
  input  logic [3:0]   ent_valid,
  input  logic [7:0]   ent_kind,
  input  logic [255:0] ent_data,
  input  logic [3:0]   rx_lost,
  input  logic [3:0]   rx_lost_room,
  input  logic [15:0]  rx_lost_tag,
  input  logic         ev_ready,
  input  logic         tile_valid,
  input  logic [1:0]   tile_stream,
  input  logic [15:0]  tile_frame,
  input  logic [15:0]  tile_line,
  input  logic [3:0]   tile_count,
  input  logic [12:0]  tile_wc,
  input  logic [1:0]   tile_dt,
  input  logic [13:0]  tile_pixels,
  input  logic [63:0]  tile_ts,
  input  logic [6:0]   tile_head,
  input  logic [1:0]   rt_credit,
  input  logic         rt_free_valid,
  input  logic [6:0]   rt_free_seg
);

  localparam int NUM_BANKS = 10;
  localparam logic [1:0] DATA       = 2'd0;
  localparam logic [1:0] LINE_START = 2'd1;
  localparam logic [1:0] LINE_END   = 2'd2;

  // BOTH COPIES

  logic [3:0]  ent_ready [2];
  logic        ev_valid [2];
  logic [1:0]  ev_stream [2];
  logic [1:0]  ev_kind [2];
  logic [63:0] ev_data [2];
  logic [6:0]  ev_head [2];
  logic        tile_ready [2];
  logic        lk_valid [2];
  logic [1:0]  lk_kind [2];
  logic [63:0] lk_data [2];
  logic [6:0]  lk_seg [2];
  logic        lk_seg_last [2];
  logic [31:0] dropped [2];

  vsb_pool #(
    .NUM_BANKS (NUM_BANKS)
  ) gold (
    .clk          (clk),
    .rst          (rst),
    .rx_rst       (rx_rst),
    .qtr_phase    (qtr_phase),
    .ent_valid    (ent_valid),
    .ent_kind     (ent_kind),
    .ent_data     (ent_data),
    .ent_ready    (ent_ready[0]),
    .rx_lost      (rx_lost),
    .rx_lost_room (rx_lost_room),
    .rx_lost_tag  (rx_lost_tag),
    .ev_valid     (ev_valid[0]),
    .ev_stream    (ev_stream[0]),
    .ev_kind      (ev_kind[0]),
    .ev_data      (ev_data[0]),
    .ev_head      (ev_head[0]),
    .ev_ready     (ev_ready),
    .tile_valid   (tile_valid),
    .tile_ready   (tile_ready[0]),
    .tile_stream  (tile_stream),
    .tile_frame   (tile_frame),
    .tile_line    (tile_line),
    .tile_count   (tile_count),
    .tile_wc      (tile_wc),
    .tile_dt      (tile_dt),
    .tile_pixels  (tile_pixels),
    .tile_ts      (tile_ts),
    .tile_head    (tile_head),
    .lk_valid     (lk_valid[0]),
    .lk_kind      (lk_kind[0]),
    .lk_data      (lk_data[0]),
    .lk_seg       (lk_seg[0]),
    .lk_seg_last  (lk_seg_last[0]),
    .rt_credit    (rt_credit),
    .rt_free_valid(rt_free_valid),
    .rt_free_seg  (rt_free_seg),
    .dropped      (dropped[0])
  );

  vsb_pool_mutant #(
    .NUM_BANKS (NUM_BANKS)
  ) mutant (
    .clk          (clk),
    .rst          (rst),
    .rx_rst       (rx_rst),
    .qtr_phase    (qtr_phase),
    .ent_valid    (ent_valid),
    .ent_kind     (ent_kind),
    .ent_data     (ent_data),
    .ent_ready    (ent_ready[1]),
    .rx_lost      (rx_lost),
    .rx_lost_room (rx_lost_room),
    .rx_lost_tag  (rx_lost_tag),
    .ev_valid     (ev_valid[1]),
    .ev_stream    (ev_stream[1]),
    .ev_kind      (ev_kind[1]),
    .ev_data      (ev_data[1]),
    .ev_head      (ev_head[1]),
    .ev_ready     (ev_ready),
    .tile_valid   (tile_valid),
    .tile_ready   (tile_ready[1]),
    .tile_stream  (tile_stream),
    .tile_frame   (tile_frame),
    .tile_line    (tile_line),
    .tile_count   (tile_count),
    .tile_wc      (tile_wc),
    .tile_dt      (tile_dt),
    .tile_pixels  (tile_pixels),
    .tile_ts      (tile_ts),
    .tile_head    (tile_head),
    .lk_valid     (lk_valid[1]),
    .lk_kind      (lk_kind[1]),
    .lk_data      (lk_data[1]),
    .lk_seg       (lk_seg[1]),
    .lk_seg_last  (lk_seg_last[1]),
    .rt_credit    (rt_credit),
    .rt_free_valid(rt_free_valid),
    .rt_free_seg  (rt_free_seg),
    .dropped      (dropped[1])
  );

  // FIRST CYCLE

  // Both copies power up in the same arbitrary state, and reset is asserted in the
  // first cycle. Every state equality below is assumed there and asserted after it.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

`define SAME(name) \
    if (started) begin \
      assert (gold.name == mutant.name); \
    end else begin \
      assume (gold.name == mutant.name); \
    end

  // PORTS

  always_comb begin
    assert (ent_ready[0] == ent_ready[1]);
    assert (ev_valid[0] == ev_valid[1]);
    assert (ev_stream[0] == ev_stream[1]);
    assert (ev_kind[0] == ev_kind[1]);
    assert (ev_data[0] == ev_data[1]);
    assert (ev_head[0] == ev_head[1]);
    assert (tile_ready[0] == tile_ready[1]);
    assert (lk_valid[0] == lk_valid[1]);
    assert (lk_kind[0] == lk_kind[1]);
    assert (lk_data[0] == lk_data[1]);
    assert (lk_seg[0] == lk_seg[1]);
    assert (lk_seg_last[0] == lk_seg_last[1]);
    assert (dropped[0] == dropped[1]);
  end

  // POOL MACROS

  // The macros are black boxes. Both copies read the same data, which is sound
  // because they are also held to drive every macro pin the same.
  for (genvar i = 0; i < NUM_BANKS; i++) begin : g_bank
    always_comb begin
      assume (gold.u_xbar.g_bank[i].u_bank.rdata == mutant.u_xbar.g_bank[i].u_bank.rdata);
      assert (gold.u_xbar.g_bank[i].ce == mutant.u_xbar.g_bank[i].ce);
      if (gold.u_xbar.g_bank[i].ce) begin
        assert (gold.u_xbar.g_bank[i].we == mutant.u_xbar.g_bank[i].we);
        assert (gold.u_xbar.g_bank[i].addr == mutant.u_xbar.g_bank[i].addr);
      end
      if (gold.u_xbar.g_bank[i].ce && gold.u_xbar.g_bank[i].we) begin
        assert (gold.u_xbar.g_bank[i].wdata == mutant.u_xbar.g_bank[i].wdata);
      end
      `SAME(u_xbar.g_bank[i].after_last)
    end
  end

  // SAME STATE

  always_comb begin
    `SAME(ent_ready)
    `SAME(ev_valid)
    `SAME(ev_stream)
    `SAME(ev_kind)
    `SAME(ev_data)
    `SAME(ev_head)
    `SAME(lk_valid)
    `SAME(lk_kind)
    `SAME(lk_data)
    `SAME(lk_seg)
    `SAME(lk_seg_last)
    `SAME(phase_q)
    `SAME(rx_rst_q)
    `SAME(credit_in)
    `SAME(return_valid)
    `SAME(return_seg)
    `SAME(event_last)
    `SAME(return_wr)
    `SAME(return_rd)
    `SAME(return_count)
    `SAME(held)
    `SAME(list_after)
    `SAME(next_seg)
    `SAME(free_head)
    `SAME(free_tail)
    `SAME(free_empty)
    `SAME(read_state)
    `SAME(desc_index)
    `SAME(credits)
    `SAME(read_seg)
    `SAME(read_offset)
    `SAME(read_bank)
    `SAME(read_row)
    `SAME(line_words)
    `SAME(words_left)
    `SAME(lines_left)
    `SAME(d_valid)
    `SAME(d_seg)
    `SAME(d_last)
    `SAME(u_xbar.read_sel)
    `SAME(line_shared)
    `SAME(own_any)
    for (int k = 0; k < 4; k++) begin
      `SAME(return_fifo[k])
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_stream
    always_comb begin
      `SAME(g_stream[n].write_ptr)
      `SAME(g_stream[n].read_ptr)
      `SAME(g_stream[n].count)
      `SAME(g_stream[n].rx_open)
      `SAME(g_stream[n].drop)
      `SAME(g_stream[n].op_done)
      `SAME(g_stream[n].seg_words)
      `SAME(g_stream[n].bank)
      `SAME(g_stream[n].row)
      `SAME(g_stream[n].drops)
      `SAME(g_stream[n].head_tag)
      `SAME(g_stream[n].keep_words)
      `SAME(g_stream[n].keep_bank)
      `SAME(g_stream[n].keep_row)
      `SAME(link_valid[n])
      `SAME(line_head[n])
      `SAME(line_start[n])
      `SAME(own_head[n])
      `SAME(line_cur[n])
      `SAME(last_good[n])
      for (int k = 0; k < 4; k++) begin
        `SAME(g_stream[n].entry[k])
      end
      if (MUTATION != "in_line" || n != 1) begin
        `SAME(g_stream[n].in_line)
      end
      if (MUTATION != "room_clear" || n != 1) begin
        `SAME(g_stream[n].room_mask)
      end
    end
  end

  // LINE END OUTSIDE A LINE

  // The pool asserts that no line end arrives outside a line (!report), and the bench
  // checks that assertion in every run.
  if (MUTATION == "push") begin : g_push
    always_comb begin
      if (started && !rst) begin
        assume (!gold.g_stream[1].report);
      end
    end
  end

  // RECEIVER RULES FOR THE ROOM MARKS

  // The receiver opens a line only outside one, sends data and line ends only inside
  // one, and qtr_phase toggles in every cycle. The pool asserts each of these, and
  // the bench checks them in every run.
  if (MUTATION == "room_clear") begin : g_room_clear
    always_comb begin
      if (started && !rst) begin
        assume (!gold.g_stream[1].take || ent_kind[3:2] != DATA || gold.g_stream[1].rx_open);
        assume (!gold.g_stream[1].take || ent_kind[3:2] != LINE_START || !gold.g_stream[1].rx_open);
        assume (!gold.g_stream[1].report);
      end
      if (started) begin
        assume (qtr_phase != gold.phase_q);
      end
    end

    // No segment comes back from the packer, so the free list stays as the reset
    // built it. Otherwise the search returns segments that were never handed out and
    // empties the free list within a few cycles, which the block cannot do.
    always_comb begin
      assume (!rt_free_valid);
    end
  end

  // DATA OUTSIDE A LINE

  // The pool asserts that the receiver sends no data word outside a line, and the bench
  // checks that assertion in every run.
  if (MUTATION == "in_line") begin : g_in_line
    logic       walk_ok;
    logic       walk_open;
    logic [1:0] walk_kind;

    always_comb begin
      if (started && !rst) begin
        assume (!gold.g_stream[1].take || ent_kind[3:2] != DATA || gold.g_stream[1].rx_open);
      end
    end

    // The clock divider toggles qtr_phase in every clk_half cycle, which the pool
    // asserts (phase == qtr_phase). Without it the ready flag goes stale and the
    // write queue can overflow, in both copies alike.
    always_comb begin
      if (started) begin
        assume (qtr_phase != gold.phase_q);
      end
    end

    // Walk the queue from its head. A data word is only ever queued inside a line, and
    // the receiver side's view of the line is where the walk ends.
    always_comb begin
      walk_open = gold.g_stream[1].in_line;
      walk_ok = 1'b1;
      walk_kind = DATA;
      for (int j = 0; j < 4; j++) begin
        if (3'(j) < gold.g_stream[1].count) begin
          walk_kind = gold.g_stream[1].entry[gold.g_stream[1].read_ptr + 2'(j)][65:64];
          if (walk_kind == DATA && !walk_open) begin
            walk_ok = 1'b0;
          end
          if (walk_kind == LINE_START) begin
            walk_open = 1'b1;
          end else if (walk_kind == LINE_END) begin
            walk_open = 1'b0;
          end
        end
      end
    end

    // The mutant raises in_line only where the original's is low, and then only while
    // no data word is at the head and no line is being dropped.
    always_comb begin
      if (started) begin
        assert (!gold.g_stream[1].in_line || mutant.g_stream[1].in_line);
        assert (!gold.g_stream[1].drop || gold.g_stream[1].in_line);
        assert (gold.g_stream[1].count <= 3'd4);
        assert (!gold.phase || !gold.ent_ready[1] || gold.g_stream[1].count <= 3'd2);
        assert (gold.g_stream[1].count != 3'd4 || !gold.g_stream[1].rx_open);
        assert (gold.g_stream[1].write_ptr == gold.g_stream[1].read_ptr + gold.g_stream[1].count[1:0]);
        assert (!gold.g_stream[1].op_done || gold.g_stream[1].is_start || gold.g_stream[1].is_end);
        assert (!gold.g_stream[1].op_done || !gold.g_stream[1].is_start || gold.g_stream[1].in_line);
        assert (walk_ok);
        assert (gold.g_stream[1].rx_open == walk_open);
      end else begin
        assume (gold.g_stream[1].in_line == mutant.g_stream[1].in_line);
      end
    end
  end

endmodule
