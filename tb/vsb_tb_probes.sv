// Probes bound into the receivers, the pool and the tiler for the bench's white-box checks.
import vsb_tb_pkg::*;

module vsb_csi_rx_probe (
  input logic start_line,
  input logic header_lost,
  input logic room_drop
);

  // The receiver's stream comes from its instance path, g_rx[n].
  int    stream;
  string path;

  initial begin
    path = $sformatf("%m");
    stream = -1;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 4) == "g_rx[") begin
        stream = path.getc(i + 5) - "0";
      end
    end
    if (stream < 0 || stream > 3) begin
      $fatal(1, "receiver probe at %s has no stream", path);
    end
    probes_bound = 1'b1;
  end

  always_comb begin
    probe_rx_start[stream] = start_line;
    probe_rx_header_lost[stream] = header_lost;
    probe_rx_room_drop[stream] = room_drop;
  end

endmodule

module vsb_pool_probe (
  input logic        clk,
  input logic [4:0]  list_request,
  input logic [4:0]  list_grant,
  input logic [7:0]  list_op,
  input logic [3:0]  pool_drop,
  input logic [4:0]  xbar_grant,
  input logic [79:0] seg_free,
  input logic [23:0] seg_words,
  input logic [3:0]  take,
  input logic [3:0]  cut,
  input logic [7:0]  ent_kind,
  input logic [15:0] ent_tag,
  input logic [3:0]  lost,
  input logic [3:0]  lost_room,
  input logic [15:0] lost_tag
);

  always_comb begin
    probe_clk_half = clk;
    probe_list_request = list_request[3:0];
    probe_list_grant = list_grant[3:0];
    probe_pool_drop = pool_drop;
    probe_xbar_grant = xbar_grant[3:0];
    probe_free_segments = $countones(seg_free);
    for (int n = 0; n < 4; n++) begin
      probe_list_op[n] = list_op[2*n +: 2];
      probe_seg_words[n] = seg_words[6*n +: 6];
    end
  end

  // Receiver link, written into the bench by its path
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      vsb_tb.probe_link_start[n] = take[n] && ent_kind[2*n +: 2] == 2'd1;
      vsb_tb.probe_link_end[n] = take[n] && ent_kind[2*n +: 2] == 2'd2;
      vsb_tb.probe_link_cut[n] = cut[n];
      vsb_tb.probe_link_tag[n] = ent_tag[4*n +: 4];
      vsb_tb.probe_room_lost[n] = lost[n] && lost_room[n];
      vsb_tb.probe_room_tag[n] = lost_tag[4*n +: 4];
    end
  end

endmodule

module vsb_tiler_probe (
  input logic [3:0] count
);

  always_comb begin
    probe_tiles_queued = int'(count);
  end

endmodule

bind vsb_csi_rx vsb_csi_rx_probe u_probe (
  .start_line  (start_line),
  .header_lost (header_lost),
  .room_drop   (room_drop)
);

bind vsb_pool vsb_pool_probe u_probe (
  .clk          (clk),
  .list_request (list_request),
  .list_grant   (list_grant),
  .list_op      ({list_op[3], list_op[2], list_op[1], list_op[0]}),
  .pool_drop    ({g_stream[3].pool_drop, g_stream[2].pool_drop, g_stream[1].pool_drop, g_stream[0].pool_drop}),
  .xbar_grant   (xbar_grant),
  .seg_free     (seg_free),
  .seg_words    ({g_stream[3].seg_words, g_stream[2].seg_words, g_stream[1].seg_words, g_stream[0].seg_words}),
  .take         ({g_stream[3].take, g_stream[2].take, g_stream[1].take, g_stream[0].take}),
  .cut          ({g_stream[3].cut, g_stream[2].cut, g_stream[1].cut, g_stream[0].cut}),
  .ent_kind     (ent_kind),
  .ent_tag      ({ent_data[64*3 + 47 +: 4], ent_data[64*2 + 47 +: 4], ent_data[64 + 47 +: 4], ent_data[47 +: 4]}),
  .lost         ({g_stream[3].lost, g_stream[2].lost, g_stream[1].lost, g_stream[0].lost}),
  .lost_room    (rx_lost_room),
  .lost_tag     (rx_lost_tag)
);

bind vsb_tiler vsb_tiler_probe u_probe (
  .count (count)
);
