// Four-camera CSI-2 to USB3 bulk bridge.
module vsb #(
  parameter int NUM_BANKS = 10
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_half_n,
  input  logic        rst_qtr_n,
  input  logic        rst_ring_n,

  output logic        csi_clk,
  input  logic        csi0_valid,
  input  logic        csi0_sop,
  input  logic        csi0_eop,
  input  logic [31:0] csi0_data,
  input  logic        csi1_valid,
  input  logic        csi1_sop,
  input  logic        csi1_eop,
  input  logic [31:0] csi1_data,
  input  logic        csi2_valid,
  input  logic        csi2_sop,
  input  logic        csi2_eop,
  input  logic [31:0] csi2_data,
  input  logic        csi3_valid,
  input  logic        csi3_sop,
  input  logic        csi3_eop,
  input  logic [31:0] csi3_data,

  output logic        usb_tx_valid,
  output logic        usb_tx_sop,
  output logic        usb_tx_eop,
  output logic [31:0] usb_tx_data,
  input  logic        usb_tx_ready,
  input  logic        usb_ack_valid,
  input  logic [4:0]  usb_ack_seq,
  input  logic        usb_ack_retry,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS

  logic clk_half;
  logic clk_qtr;
  logic clk_ring_tree;
  logic half_phase;
  logic qtr_state;
  logic qtr_phase;
  logic div_hold;
  logic rst_core;
  logic rst_half;
  logic rst_qtr;
  logic rst_ring;

  vsb_clkgen u_clkgen (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .test_mode     (test_mode),
    .div_hold      (div_hold),
    .clk_half      (clk_half),
    .clk_qtr       (clk_qtr),
    .clk_ring_tree (clk_ring_tree),
    .csi_clk       (csi_clk),
    .half_phase    (half_phase),
    .qtr_state     (qtr_state),
    .qtr_phase     (qtr_phase)
  );

  vsb_rstgen u_rstgen (
    .clk_core      (clk_core),
    .clk_ring_tree (clk_ring_tree),
    .rst_core_n    (rst_core_n),
    .rst_half_n    (rst_half_n),
    .rst_qtr_n     (rst_qtr_n),
    .rst_ring_n    (rst_ring_n),
    .half_phase    (half_phase),
    .qtr_state     (qtr_state),
    .div_hold      (div_hold),
    .rst_core      (rst_core),
    .rst_half      (rst_half),
    .rst_qtr       (rst_qtr),
    .rst_ring      (rst_ring)
  );

  // CONFIGURATION AND STATUS

  logic [3:0]  cfg_stream_enable;
  logic [3:0]  cfg_lines_per_tile;
  logic [31:0] stat_crc_errors;
  logic [31:0] stat_ecc_corrected;
  logic [31:0] stat_ecc_errors;
  logic [31:0] stat_dropped;
  logic [7:0]  stat_retries;
  logic [7:0]  stat_ack_errors;

  vsb_ring u_ring (
    .clk_ring_tree      (clk_ring_tree),
    .rst_ring           (rst_ring),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_data      (ring_out_data),
    .clk_qtr            (clk_qtr),
    .rst_qtr            (rst_qtr),
    .clk_half           (clk_half),
    .rst_half           (rst_half),
    .clk_core           (clk_core),
    .rst_core           (rst_core),
    .cfg_stream_enable  (cfg_stream_enable),
    .cfg_lines_per_tile (cfg_lines_per_tile),
    .stat_crc_errors    (stat_crc_errors),
    .stat_ecc_corrected (stat_ecc_corrected),
    .stat_ecc_errors    (stat_ecc_errors),
    .stat_dropped       (stat_dropped),
    .stat_retries       (stat_retries),
    .stat_ack_errors    (stat_ack_errors)
  );

  // RECEIVERS

  logic [3:0]   csi_valid;
  logic [3:0]   csi_sop;
  logic [3:0]   csi_eop;
  logic [127:0] csi_data;
  logic [3:0]   rx_valid;
  logic [7:0]   rx_kind;
  logic [255:0] rx_data;
  logic [3:0]   rx_ready;
  logic [3:0]   rx_lost;
  logic [3:0]   rx_lost_room;
  logic [15:0]  rx_lost_tag;

  assign csi_valid = {csi3_valid, csi2_valid, csi1_valid, csi0_valid};
  assign csi_sop   = {csi3_sop, csi2_sop, csi1_sop, csi0_sop};
  assign csi_eop   = {csi3_eop, csi2_eop, csi1_eop, csi0_eop};
  assign csi_data  = {csi3_data, csi2_data, csi1_data, csi0_data};

  for (genvar n = 0; n < 4; n++) begin : g_rx
    vsb_csi_rx u_rx (
      .clk           (clk_qtr),
      .rst           (rst_qtr),
      .pool_rst      (rst_half),
      .enable        (cfg_stream_enable[n]),
      .in_valid      (csi_valid[n]),
      .in_sop        (csi_sop[n]),
      .in_eop        (csi_eop[n]),
      .in_data       (csi_data[32*n +: 32]),
      .ent_valid     (rx_valid[n]),
      .ent_kind      (rx_kind[2*n +: 2]),
      .ent_data      (rx_data[64*n +: 64]),
      .ent_ready     (rx_ready[n]),
      .line_lost     (rx_lost[n]),
      .lost_room     (rx_lost_room[n]),
      .lost_tag      (rx_lost_tag[4*n +: 4]),
      .crc_errors    (stat_crc_errors[8*n +: 8]),
      .ecc_corrected (stat_ecc_corrected[8*n +: 8]),
      .ecc_errors    (stat_ecc_errors[8*n +: 8])
    );
  end

  // POOL AND TILER

  logic        ev_valid;
  logic [1:0]  ev_stream;
  logic [1:0]  ev_kind;
  logic [63:0] ev_data;
  logic [23:0] ev_head;   // segment, word, bank and row
  logic        ev_ready;
  logic        tile_valid;
  logic        tile_ready;
  logic [1:0]  tile_stream;
  logic [15:0] tile_frame;
  logic [15:0] tile_line;
  logic [3:0]  tile_count;
  logic [12:0] tile_wc;
  logic [1:0]  tile_dt;
  logic [13:0] tile_pixels;
  logic [63:0] tile_ts;
  logic [23:0] tile_head;
  logic        lk_valid;
  logic [1:0]  lk_kind;
  logic [63:0] lk_data;
  logic [6:0]  lk_seg;
  logic        lk_seg_last;
  logic [1:0]  rt_credit;
  logic        rt_free_valid;
  logic [6:0]  rt_free_seg;

  vsb_pool #(
    .NUM_BANKS (NUM_BANKS)
  ) u_pool (
    .clk           (clk_half),
    .rst           (rst_half),
    .rx_rst        (rst_qtr),
    .qtr_phase     (qtr_phase),
    .ent_valid     (rx_valid),
    .ent_kind      (rx_kind),
    .ent_data      (rx_data),
    .ent_ready     (rx_ready),
    .rx_lost       (rx_lost),
    .rx_lost_room  (rx_lost_room),
    .rx_lost_tag   (rx_lost_tag),
    .ev_valid      (ev_valid),
    .ev_stream     (ev_stream),
    .ev_kind       (ev_kind),
    .ev_data       (ev_data),
    .ev_head       (ev_head),
    .ev_ready      (ev_ready),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_stream   (tile_stream),
    .tile_frame    (tile_frame),
    .tile_line     (tile_line),
    .tile_count    (tile_count),
    .tile_wc       (tile_wc),
    .tile_dt       (tile_dt),
    .tile_pixels   (tile_pixels),
    .tile_ts       (tile_ts),
    .tile_head     (tile_head),
    .lk_valid      (lk_valid),
    .lk_kind       (lk_kind),
    .lk_data       (lk_data),
    .lk_seg        (lk_seg),
    .lk_seg_last   (lk_seg_last),
    .rt_credit     (rt_credit),
    .rt_free_valid (rt_free_valid),
    .rt_free_seg   (rt_free_seg),
    .dropped       (stat_dropped)
  );

  vsb_tiler #(
    .NUM_BANKS (NUM_BANKS)
  ) u_tiler (
    .clk            (clk_half),
    .rst            (rst_half),
    .rx_rst         (rst_qtr),
    .lines_per_tile (cfg_lines_per_tile),
    .ev_valid       (ev_valid),
    .ev_stream      (ev_stream),
    .ev_kind        (ev_kind),
    .ev_data        (ev_data),
    .ev_head        (ev_head),
    .ev_ready       (ev_ready),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_stream    (tile_stream),
    .tile_frame     (tile_frame),
    .tile_line      (tile_line),
    .tile_count     (tile_count),
    .tile_wc        (tile_wc),
    .tile_dt        (tile_dt),
    .tile_pixels    (tile_pixels),
    .tile_ts        (tile_ts),
    .tile_head      (tile_head)
  );

  // PACKER, RETRY BUFFER AND EGRESS

  logic        pk_valid;
  logic        pk_ready;
  logic [31:0] pk_data;
  logic        pk_sop;
  logic        pk_eop;
  logic [1:0]  pk_kind;
  logic [1:0]  pk_stream;
  logic [10:0] pk_len;
  logic [31:0] pk_block;
  logic        eg_valid;
  logic        eg_ready;
  logic [31:0] eg_data;
  logic        eg_sop;
  logic        eg_eop;

  vsb_packer u_packer (
    .clk           (clk_core),
    .rst           (rst_core),
    .half_rst      (rst_half),
    .half_phase    (half_phase),
    .lk_valid      (lk_valid),
    .lk_kind       (lk_kind),
    .lk_data       (lk_data),
    .lk_seg        (lk_seg),
    .lk_seg_last   (lk_seg_last),
    .rt_credit     (rt_credit),
    .rt_free_valid (rt_free_valid),
    .rt_free_seg   (rt_free_seg),
    .pk_valid      (pk_valid),
    .pk_ready      (pk_ready),
    .pk_data       (pk_data),
    .pk_sop        (pk_sop),
    .pk_eop        (pk_eop),
    .pk_kind       (pk_kind),
    .pk_stream     (pk_stream),
    .pk_len        (pk_len),
    .pk_block      (pk_block)
  );

  vsb_retry u_retry (
    .clk        (clk_core),
    .rst        (rst_core),
    .pk_valid   (pk_valid),
    .pk_ready   (pk_ready),
    .pk_data    (pk_data),
    .pk_sop     (pk_sop),
    .pk_eop     (pk_eop),
    .pk_kind    (pk_kind),
    .pk_stream  (pk_stream),
    .pk_len     (pk_len),
    .pk_block   (pk_block),
    .ack_valid  (usb_ack_valid),
    .ack_seq    (usb_ack_seq),
    .ack_retry  (usb_ack_retry),
    .eg_valid   (eg_valid),
    .eg_ready   (eg_ready),
    .eg_data    (eg_data),
    .eg_sop     (eg_sop),
    .eg_eop     (eg_eop),
    .retries    (stat_retries),
    .ack_errors (stat_ack_errors)
  );

  vsb_egress u_egress (
    .clk          (clk_core),
    .rst          (rst_core),
    .eg_valid     (eg_valid),
    .eg_ready     (eg_ready),
    .eg_data      (eg_data),
    .eg_sop       (eg_sop),
    .eg_eop       (eg_eop),
    .usb_tx_valid (usb_tx_valid),
    .usb_tx_ready (usb_tx_ready),
    .usb_tx_data  (usb_tx_data),
    .usb_tx_sop   (usb_tx_sop),
    .usb_tx_eop   (usb_tx_eop)
  );

  // SCAN

  // Chains are stitched after placement; the outputs stay low until then.
  assign scan_out = 8'd0;

endmodule
