// Top level of the sheet-generator complex: lanes, result crossbar, DMA streams and register file.
module shg_top #(
  parameter int LANES = 8
) (
  // CLOCKS, RESETS AND TEST
  input  logic core_clk,
  input  logic fab_clk,
  input  logic core_rst_n,
  input  logic fab_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [36:0] scan_in,
  output logic [36:0] scan_out,

  // PROCESSOR 0
  input  logic sp0_ld_req_valid,
  output logic sp0_ld_req_ready,
  output logic sp0_ld_beat_valid,
  output logic [255:0] sp0_ld_beat_data,
  output logic sp0_ld_beat_last,
  output logic sp0_kn_start,
  output logic [7:0] sp0_kn_band,
  output logic [1:0] sp0_kn_seg,
  output logic [3:0] sp0_kn_border,
  input  logic sp0_kn_done,
  input  logic sp0_dr_valid,
  output logic sp0_dr_ready,
  input  logic [127:0] sp0_dr_data,
  input  logic sp0_dr_last,

  // PROCESSOR 1
  input  logic sp1_ld_req_valid,
  output logic sp1_ld_req_ready,
  output logic sp1_ld_beat_valid,
  output logic [255:0] sp1_ld_beat_data,
  output logic sp1_ld_beat_last,
  output logic sp1_kn_start,
  output logic [7:0] sp1_kn_band,
  output logic [1:0] sp1_kn_seg,
  output logic [3:0] sp1_kn_border,
  input  logic sp1_kn_done,
  input  logic sp1_dr_valid,
  output logic sp1_dr_ready,
  input  logic [127:0] sp1_dr_data,
  input  logic sp1_dr_last,

  // PROCESSOR 2
  input  logic sp2_ld_req_valid,
  output logic sp2_ld_req_ready,
  output logic sp2_ld_beat_valid,
  output logic [255:0] sp2_ld_beat_data,
  output logic sp2_ld_beat_last,
  output logic sp2_kn_start,
  output logic [7:0] sp2_kn_band,
  output logic [1:0] sp2_kn_seg,
  output logic [3:0] sp2_kn_border,
  input  logic sp2_kn_done,
  input  logic sp2_dr_valid,
  output logic sp2_dr_ready,
  input  logic [127:0] sp2_dr_data,
  input  logic sp2_dr_last,

  // PROCESSOR 3
  input  logic sp3_ld_req_valid,
  output logic sp3_ld_req_ready,
  output logic sp3_ld_beat_valid,
  output logic [255:0] sp3_ld_beat_data,
  output logic sp3_ld_beat_last,
  output logic sp3_kn_start,
  output logic [7:0] sp3_kn_band,
  output logic [1:0] sp3_kn_seg,
  output logic [3:0] sp3_kn_border,
  input  logic sp3_kn_done,
  input  logic sp3_dr_valid,
  output logic sp3_dr_ready,
  input  logic [127:0] sp3_dr_data,
  input  logic sp3_dr_last,

  // PROCESSOR 4
  input  logic sp4_ld_req_valid,
  output logic sp4_ld_req_ready,
  output logic sp4_ld_beat_valid,
  output logic [255:0] sp4_ld_beat_data,
  output logic sp4_ld_beat_last,
  output logic sp4_kn_start,
  output logic [7:0] sp4_kn_band,
  output logic [1:0] sp4_kn_seg,
  output logic [3:0] sp4_kn_border,
  input  logic sp4_kn_done,
  input  logic sp4_dr_valid,
  output logic sp4_dr_ready,
  input  logic [127:0] sp4_dr_data,
  input  logic sp4_dr_last,

  // PROCESSOR 5
  input  logic sp5_ld_req_valid,
  output logic sp5_ld_req_ready,
  output logic sp5_ld_beat_valid,
  output logic [255:0] sp5_ld_beat_data,
  output logic sp5_ld_beat_last,
  output logic sp5_kn_start,
  output logic [7:0] sp5_kn_band,
  output logic [1:0] sp5_kn_seg,
  output logic [3:0] sp5_kn_border,
  input  logic sp5_kn_done,
  input  logic sp5_dr_valid,
  output logic sp5_dr_ready,
  input  logic [127:0] sp5_dr_data,
  input  logic sp5_dr_last,

  // PROCESSOR 6
  input  logic sp6_ld_req_valid,
  output logic sp6_ld_req_ready,
  output logic sp6_ld_beat_valid,
  output logic [255:0] sp6_ld_beat_data,
  output logic sp6_ld_beat_last,
  output logic sp6_kn_start,
  output logic [7:0] sp6_kn_band,
  output logic [1:0] sp6_kn_seg,
  output logic [3:0] sp6_kn_border,
  input  logic sp6_kn_done,
  input  logic sp6_dr_valid,
  output logic sp6_dr_ready,
  input  logic [127:0] sp6_dr_data,
  input  logic sp6_dr_last,

  // PROCESSOR 7
  input  logic sp7_ld_req_valid,
  output logic sp7_ld_req_ready,
  output logic sp7_ld_beat_valid,
  output logic [255:0] sp7_ld_beat_data,
  output logic sp7_ld_beat_last,
  output logic sp7_kn_start,
  output logic [7:0] sp7_kn_band,
  output logic [1:0] sp7_kn_seg,
  output logic [3:0] sp7_kn_border,
  input  logic sp7_kn_done,
  input  logic sp7_dr_valid,
  output logic sp7_dr_ready,
  input  logic [127:0] sp7_dr_data,
  input  logic sp7_dr_last,

  // DMA STREAMS
  input  logic dma_in_valid,
  output logic dma_in_ready,
  input  logic [127:0] dma_in_data,
  input  logic dma_in_last,
  output logic dma_out_valid,
  input  logic dma_out_ready,
  output logic [127:0] dma_out_data,
  output logic dma_out_last,

  // AHB-LITE SLAVE
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic irq
);

  // CORE RESET
  logic core_rst_sync_n;
  logic fab_rst_seen_n;
  logic fab_rst_sync_n;
  logic [7:0] lane_rst_n;
  logic [8:0] strip_rst_n;

  // LANE PORTS INSIDE THE TOP
  logic [7:0] xin_valid;
  logic [7:0][127:0] xin_data;
  logic [7:0] xin_last;
  logic [7:0] xin_credit;
  logic [7:0] xout_valid;
  logic [7:0][127:0] xout_data;
  logic [7:0] xout_last;
  logic [7:0] xout_credit;
  logic [7:0] cfg_enable;
  logic [7:0][11:0] cfg_height;
  logic [7:0][15:0] cfg_fill;
  logic [7:0] sts_idle;
  logic [7:0] sts_error;
  logic [7:0][15:0] sts_sheets;
  logic [7:0] sts_xin_empty;
  logic [7:0] sts_xout_full;

  // WEST END OF THE LANE LINKS
  logic [7:0] applied_enable;
  logic [7:0][11:0] applied_height;
  logic [7:0][15:0] applied_fill;
  logic [7:0] link_idle;
  logic [7:0] link_error;
  logic [7:0][15:0] link_sheets;
  logic [7:0] link_xin_empty;
  logic [7:0] link_xout_full;

  // CROSSBAR PORTS, DMA AT 8
  logic [8:0] src_valid;
  logic [8:0][127:0] src_data;
  logic [8:0] src_last;
  logic [8:0] src_credit;
  // Every slice reports whether its source is routed, and only the DMA
  // input uses it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] src_routed;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0] dst_valid;
  logic [8:0][127:0] dst_data;
  logic [8:0] dst_last;
  logic [8:0] dst_credit;
  logic [8:0] source_full;
  logic [8:0] sink_empty;
  logic [8:0][8:0] route_select;
  logic [8:0][3:0] route_request;
  logic route_load;
  logic route_pending;
  logic dma_hold;
  logic src_full_dma;
  logic dst_empty_dma;

  // STAGED CONFIGURATION AND APPLY STATE
  logic [8:0][3:0] route_staged;
  logic [7:0] enable_staged;
  logic [7:0][11:0] height_staged;
  logic [7:0][15:0] fill_staged;
  logic route_legal;
  logic apply_write;
  logic apply_blocked;
  logic core_ready;
  logic apply_busy;
  logic config_differs;
  logic apply_done;
  logic apply_error;
  logic core_reset;
  logic frame_error;
  logic fab_route_pending;
  logic [7:0] fab_lane_idle;
  logic [7:0] fab_lane_error;
  logic [7:0][15:0] fab_lane_sheets;

  // CLOCK DOMAIN CROSSING
  logic cdc_cfg_req;
  logic cdc_reset_seen;
  logic [8:0][3:0] cdc_hold_route;
  logic [7:0] cdc_hold_enable;
  logic [7:0][11:0] cdc_hold_height;
  logic [7:0][15:0] cdc_hold_fill;
  logic cdc_cfg_ack;
  logic cdc_core_ready;
  logic cdc_sts_req;
  logic cdc_sts_ack;
  logic cdc_sts_hold_pending;
  logic [7:0] cdc_sts_hold_idle;
  logic [7:0] cdc_sts_hold_error;
  logic [7:0][15:0] cdc_sts_hold_sheets;

  // The top's own scan chains and htrans[0] are not used in the RTL. The
  // chains are stitched after synthesis, and BUSY is treated as IDLE.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] scan_in_top;
  logic htrans_seq;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_top = scan_in[36:32];
  assign htrans_seq = ahb_htrans[0];
  assign scan_out[36:32] = '0;

  // CORE RESET
  shg_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  shg_reset_tree u_core_reset_tree (
    .clk         (core_clk),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_sync_n),
    .lane_rst_n  (lane_rst_n),
    .strip_rst_n (strip_rst_n)
  );

  // FABRIC RESET
  // fab_rst_n may fall at any time, as the AHB-Lite reset may, and rises
  // synchronously to fab_clk. Its fall reaches the register file and the
  // fabric side of the crossings through a two-flop synchronizer, so all
  // their registers enter reset at the same edge, two edges after the first
  // that samples it low. Its rise acts at once, so an address phase is still
  // taken in the first cycle after it.
  shg_sync2 u_fab_reset_sync (
    .clk (fab_clk),
    .d   (fab_rst_n),
    .q   (fab_rst_seen_n)
  );

  assign fab_rst_sync_n = fab_rst_n | fab_rst_seen_n;

  // REGISTER FILE
  shg_ahb_regs #(
    .LANES (LANES)
  ) u_regs (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_sync_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans_active (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .irq               (irq),
    .route_staged      (route_staged),
    .enable_staged     (enable_staged),
    .height_staged     (height_staged),
    .fill_staged       (fill_staged),
    .route_legal       (route_legal),
    .apply_write       (apply_write),
    .apply_blocked     (apply_blocked),
    .core_ready        (core_ready),
    .apply_busy        (apply_busy),
    .config_differs    (config_differs),
    .route_pending     (fab_route_pending),
    .apply_done        (apply_done),
    .apply_error       (apply_error),
    .core_reset        (core_reset),
    .frame_error       (frame_error),
    .lane_idle         (fab_lane_idle),
    .lane_error        (fab_lane_error),
    .lane_sheets       (fab_lane_sheets)
  );

  // CONFIGURATION CROSSING, FABRIC SIDE
  shg_cfg_fab u_cfg_fab (
    .fab_clk          (fab_clk),
    .fab_rst_n        (fab_rst_sync_n),
    .route_staged     (route_staged),
    .enable_staged    (enable_staged),
    .height_staged    (height_staged),
    .fill_staged      (fill_staged),
    .route_legal      (route_legal),
    .apply_write      (apply_write),
    .apply_blocked    (apply_blocked),
    .core_ready       (core_ready),
    .apply_busy       (apply_busy),
    .config_differs   (config_differs),
    .apply_done       (apply_done),
    .apply_error      (apply_error),
    .core_reset       (core_reset),
    .frame_error      (frame_error),
    .route_pending    (fab_route_pending),
    .lane_idle        (fab_lane_idle),
    .lane_error       (fab_lane_error),
    .lane_sheets      (fab_lane_sheets),
    .cfg_req          (cdc_cfg_req),
    .reset_seen       (cdc_reset_seen),
    .hold_route       (cdc_hold_route),
    .hold_enable      (cdc_hold_enable),
    .hold_height      (cdc_hold_height),
    .hold_fill        (cdc_hold_fill),
    .cfg_ack          (cdc_cfg_ack),
    .core_ready_core  (cdc_core_ready),
    .sts_req          (cdc_sts_req),
    .sts_ack          (cdc_sts_ack),
    .sts_hold_pending (cdc_sts_hold_pending),
    .sts_hold_idle    (cdc_sts_hold_idle),
    .sts_hold_error   (cdc_sts_hold_error),
    .sts_hold_sheets  (cdc_sts_hold_sheets)
  );

  // CONFIGURATION CROSSING, CORE SIDE
  shg_cfg_core u_cfg_core (
    .clk              (core_clk),
    .rst_n            (strip_rst_n[8]),
    .cfg_req          (cdc_cfg_req),
    .reset_seen       (cdc_reset_seen),
    .hold_route       (cdc_hold_route),
    .hold_enable      (cdc_hold_enable),
    .hold_height      (cdc_hold_height),
    .hold_fill        (cdc_hold_fill),
    .cfg_ack          (cdc_cfg_ack),
    .core_ready       (cdc_core_ready),
    .sts_req          (cdc_sts_req),
    .sts_ack          (cdc_sts_ack),
    .sts_hold_pending (cdc_sts_hold_pending),
    .sts_hold_idle    (cdc_sts_hold_idle),
    .sts_hold_error   (cdc_sts_hold_error),
    .sts_hold_sheets  (cdc_sts_hold_sheets),
    .route_pending    (route_pending),
    .lane_idle        (link_idle),
    .lane_error       (link_error),
    .lane_sheets      (link_sheets),
    .lane_enable      (applied_enable),
    .lane_height      (applied_height),
    .lane_fill        (applied_fill),
    .route_request    (route_request),
    .route_load       (route_load)
  );

  // ROUTING
  assign source_full = {src_full_dma, link_xout_full};
  assign sink_empty = {dst_empty_dma, link_xin_empty};

  shg_route_ctrl u_route (
    .clk           (core_clk),
    .rst_n         (strip_rst_n[8]),
    .route_load    (route_load),
    .route_request (route_request),
    .source_full   (source_full),
    .sink_empty    (sink_empty),
    .route_select  (route_select),
    .route_pending (route_pending),
    .dma_hold      (dma_hold)
  );

  // CROSSBAR
  assign src_valid[7:0] = xout_valid;
  assign src_data[7:0] = xout_data;
  assign src_last[7:0] = xout_last;
  assign xout_credit = src_credit[7:0];
  assign xin_valid = dst_valid[7:0];
  assign xin_data = dst_data[7:0];
  assign xin_last = dst_last[7:0];
  assign dst_credit[7:0] = xin_credit;

  shg_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk          (core_clk),
    .rst_n        (strip_rst_n),
    .route_select (route_select),
    .src_valid    (src_valid),
    .src_data     (src_data),
    .src_last     (src_last),
    .src_credit   (src_credit),
    .src_routed   (src_routed),
    .dst_valid    (dst_valid),
    .dst_data     (dst_data),
    .dst_last     (dst_last),
    .dst_credit   (dst_credit)
  );

  // DMA STREAMS
  shg_dma u_dma (
    .clk           (core_clk),
    .rst_n         (strip_rst_n[8]),
    .live          (core_rst_sync_n | test_mode),
    .dma_in_valid  (dma_in_valid),
    .dma_in_ready  (dma_in_ready),
    .dma_in_data   (dma_in_data),
    .dma_in_last   (dma_in_last),
    .dma_out_valid (dma_out_valid),
    .dma_out_ready (dma_out_ready),
    .dma_out_data  (dma_out_data),
    .dma_out_last  (dma_out_last),
    .src_valid     (src_valid[8]),
    .src_data      (src_data[8]),
    .src_last      (src_last[8]),
    .src_credit    (src_credit[8]),
    .src_routed    (src_routed[8]),
    .src_hold      (dma_hold),
    .src_full      (src_full_dma),
    .dst_valid     (dst_valid[8]),
    .dst_data      (dst_data[8]),
    .dst_last      (dst_last[8]),
    .dst_credit    (dst_credit[8]),
    .dst_empty     (dst_empty_dma)
  );

  // LANE LINKS
  for (genvar i = 0; i < 8; i++) begin : g_link
    if (i < LANES) begin : g_on
      shg_lane_link u_link (
        .clk           (core_clk),
        .rst_n         (strip_rst_n[i]),
        .enable        (applied_enable[i]),
        .height        (applied_height[i]),
        .fill          (applied_fill[i]),
        .cfg_enable    (cfg_enable[i]),
        .cfg_height    (cfg_height[i]),
        .cfg_fill      (cfg_fill[i]),
        .sts_idle      (sts_idle[i]),
        .sts_error     (sts_error[i]),
        .sts_sheets    (sts_sheets[i]),
        .sts_xin_empty (sts_xin_empty[i]),
        .sts_xout_full (sts_xout_full[i]),
        .idle          (link_idle[i]),
        .error         (link_error[i]),
        .sheets        (link_sheets[i]),
        .xin_empty     (link_xin_empty[i]),
        .xout_full     (link_xout_full[i])
      );
    end else begin : g_off
      assign link_idle[i] = 1'b0;
      assign link_error[i] = 1'b0;
      assign link_sheets[i] = '0;
      assign link_xin_empty[i] = 1'b1;
      assign link_xout_full[i] = 1'b1;
    end
  end

  // LANES
  shg_lane u_lane0 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .ld_req_valid  (sp0_ld_req_valid),
    .ld_req_ready  (sp0_ld_req_ready),
    .ld_beat_valid (sp0_ld_beat_valid),
    .ld_beat_data  (sp0_ld_beat_data),
    .ld_beat_last  (sp0_ld_beat_last),
    .kn_start      (sp0_kn_start),
    .kn_band       (sp0_kn_band),
    .kn_seg        (sp0_kn_seg),
    .kn_border     (sp0_kn_border),
    .kn_done       (sp0_kn_done),
    .dr_valid      (sp0_dr_valid),
    .dr_ready      (sp0_dr_ready),
    .dr_data       (sp0_dr_data),
    .dr_last       (sp0_dr_last),
    .xin_valid     (xin_valid[0]),
    .xin_data      (xin_data[0]),
    .xin_last      (xin_last[0]),
    .xin_credit    (xin_credit[0]),
    .xout_valid    (xout_valid[0]),
    .xout_data     (xout_data[0]),
    .xout_last     (xout_last[0]),
    .xout_credit   (xout_credit[0]),
    .cfg_enable    (cfg_enable[0]),
    .cfg_height    (cfg_height[0]),
    .cfg_fill      (cfg_fill[0]),
    .sts_idle      (sts_idle[0]),
    .sts_error     (sts_error[0]),
    .sts_sheets    (sts_sheets[0]),
    .sts_xin_empty (sts_xin_empty[0]),
    .sts_xout_full (sts_xout_full[0])
  );

  shg_lane u_lane1 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .ld_req_valid  (sp1_ld_req_valid),
    .ld_req_ready  (sp1_ld_req_ready),
    .ld_beat_valid (sp1_ld_beat_valid),
    .ld_beat_data  (sp1_ld_beat_data),
    .ld_beat_last  (sp1_ld_beat_last),
    .kn_start      (sp1_kn_start),
    .kn_band       (sp1_kn_band),
    .kn_seg        (sp1_kn_seg),
    .kn_border     (sp1_kn_border),
    .kn_done       (sp1_kn_done),
    .dr_valid      (sp1_dr_valid),
    .dr_ready      (sp1_dr_ready),
    .dr_data       (sp1_dr_data),
    .dr_last       (sp1_dr_last),
    .xin_valid     (xin_valid[1]),
    .xin_data      (xin_data[1]),
    .xin_last      (xin_last[1]),
    .xin_credit    (xin_credit[1]),
    .xout_valid    (xout_valid[1]),
    .xout_data     (xout_data[1]),
    .xout_last     (xout_last[1]),
    .xout_credit   (xout_credit[1]),
    .cfg_enable    (cfg_enable[1]),
    .cfg_height    (cfg_height[1]),
    .cfg_fill      (cfg_fill[1]),
    .sts_idle      (sts_idle[1]),
    .sts_error     (sts_error[1]),
    .sts_sheets    (sts_sheets[1]),
    .sts_xin_empty (sts_xin_empty[1]),
    .sts_xout_full (sts_xout_full[1])
  );

  shg_lane u_lane2 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .ld_req_valid  (sp2_ld_req_valid),
    .ld_req_ready  (sp2_ld_req_ready),
    .ld_beat_valid (sp2_ld_beat_valid),
    .ld_beat_data  (sp2_ld_beat_data),
    .ld_beat_last  (sp2_ld_beat_last),
    .kn_start      (sp2_kn_start),
    .kn_band       (sp2_kn_band),
    .kn_seg        (sp2_kn_seg),
    .kn_border     (sp2_kn_border),
    .kn_done       (sp2_kn_done),
    .dr_valid      (sp2_dr_valid),
    .dr_ready      (sp2_dr_ready),
    .dr_data       (sp2_dr_data),
    .dr_last       (sp2_dr_last),
    .xin_valid     (xin_valid[2]),
    .xin_data      (xin_data[2]),
    .xin_last      (xin_last[2]),
    .xin_credit    (xin_credit[2]),
    .xout_valid    (xout_valid[2]),
    .xout_data     (xout_data[2]),
    .xout_last     (xout_last[2]),
    .xout_credit   (xout_credit[2]),
    .cfg_enable    (cfg_enable[2]),
    .cfg_height    (cfg_height[2]),
    .cfg_fill      (cfg_fill[2]),
    .sts_idle      (sts_idle[2]),
    .sts_error     (sts_error[2]),
    .sts_sheets    (sts_sheets[2]),
    .sts_xin_empty (sts_xin_empty[2]),
    .sts_xout_full (sts_xout_full[2])
  );

  shg_lane u_lane3 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .ld_req_valid  (sp3_ld_req_valid),
    .ld_req_ready  (sp3_ld_req_ready),
    .ld_beat_valid (sp3_ld_beat_valid),
    .ld_beat_data  (sp3_ld_beat_data),
    .ld_beat_last  (sp3_ld_beat_last),
    .kn_start      (sp3_kn_start),
    .kn_band       (sp3_kn_band),
    .kn_seg        (sp3_kn_seg),
    .kn_border     (sp3_kn_border),
    .kn_done       (sp3_kn_done),
    .dr_valid      (sp3_dr_valid),
    .dr_ready      (sp3_dr_ready),
    .dr_data       (sp3_dr_data),
    .dr_last       (sp3_dr_last),
    .xin_valid     (xin_valid[3]),
    .xin_data      (xin_data[3]),
    .xin_last      (xin_last[3]),
    .xin_credit    (xin_credit[3]),
    .xout_valid    (xout_valid[3]),
    .xout_data     (xout_data[3]),
    .xout_last     (xout_last[3]),
    .xout_credit   (xout_credit[3]),
    .cfg_enable    (cfg_enable[3]),
    .cfg_height    (cfg_height[3]),
    .cfg_fill      (cfg_fill[3]),
    .sts_idle      (sts_idle[3]),
    .sts_error     (sts_error[3]),
    .sts_sheets    (sts_sheets[3]),
    .sts_xin_empty (sts_xin_empty[3]),
    .sts_xout_full (sts_xout_full[3])
  );

  shg_lane u_lane4 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[4]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .ld_req_valid  (sp4_ld_req_valid),
    .ld_req_ready  (sp4_ld_req_ready),
    .ld_beat_valid (sp4_ld_beat_valid),
    .ld_beat_data  (sp4_ld_beat_data),
    .ld_beat_last  (sp4_ld_beat_last),
    .kn_start      (sp4_kn_start),
    .kn_band       (sp4_kn_band),
    .kn_seg        (sp4_kn_seg),
    .kn_border     (sp4_kn_border),
    .kn_done       (sp4_kn_done),
    .dr_valid      (sp4_dr_valid),
    .dr_ready      (sp4_dr_ready),
    .dr_data       (sp4_dr_data),
    .dr_last       (sp4_dr_last),
    .xin_valid     (xin_valid[4]),
    .xin_data      (xin_data[4]),
    .xin_last      (xin_last[4]),
    .xin_credit    (xin_credit[4]),
    .xout_valid    (xout_valid[4]),
    .xout_data     (xout_data[4]),
    .xout_last     (xout_last[4]),
    .xout_credit   (xout_credit[4]),
    .cfg_enable    (cfg_enable[4]),
    .cfg_height    (cfg_height[4]),
    .cfg_fill      (cfg_fill[4]),
    .sts_idle      (sts_idle[4]),
    .sts_error     (sts_error[4]),
    .sts_sheets    (sts_sheets[4]),
    .sts_xin_empty (sts_xin_empty[4]),
    .sts_xout_full (sts_xout_full[4])
  );

  shg_lane u_lane5 (
    .core_clk      (core_clk),
    .core_rst_n    (lane_rst_n[5]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:20]),
    .scan_out      (scan_out[23:20]),
    .ld_req_valid  (sp5_ld_req_valid),
    .ld_req_ready  (sp5_ld_req_ready),
    .ld_beat_valid (sp5_ld_beat_valid),
    .ld_beat_data  (sp5_ld_beat_data),
    .ld_beat_last  (sp5_ld_beat_last),
    .kn_start      (sp5_kn_start),
    .kn_band       (sp5_kn_band),
    .kn_seg        (sp5_kn_seg),
    .kn_border     (sp5_kn_border),
    .kn_done       (sp5_kn_done),
    .dr_valid      (sp5_dr_valid),
    .dr_ready      (sp5_dr_ready),
    .dr_data       (sp5_dr_data),
    .dr_last       (sp5_dr_last),
    .xin_valid     (xin_valid[5]),
    .xin_data      (xin_data[5]),
    .xin_last      (xin_last[5]),
    .xin_credit    (xin_credit[5]),
    .xout_valid    (xout_valid[5]),
    .xout_data     (xout_data[5]),
    .xout_last     (xout_last[5]),
    .xout_credit   (xout_credit[5]),
    .cfg_enable    (cfg_enable[5]),
    .cfg_height    (cfg_height[5]),
    .cfg_fill      (cfg_fill[5]),
    .sts_idle      (sts_idle[5]),
    .sts_error     (sts_error[5]),
    .sts_sheets    (sts_sheets[5]),
    .sts_xin_empty (sts_xin_empty[5]),
    .sts_xout_full (sts_xout_full[5])
  );
  // Lanes 6 and 7 exist only at 8 lanes. Their processor ports are tied off
  // at 6 lanes.
  if (LANES > 6) begin : g_upper
    shg_lane u_lane6 (
      .core_clk      (core_clk),
      .core_rst_n    (lane_rst_n[6]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[27:24]),
      .scan_out      (scan_out[27:24]),
      .ld_req_valid  (sp6_ld_req_valid),
      .ld_req_ready  (sp6_ld_req_ready),
      .ld_beat_valid (sp6_ld_beat_valid),
      .ld_beat_data  (sp6_ld_beat_data),
      .ld_beat_last  (sp6_ld_beat_last),
      .kn_start      (sp6_kn_start),
      .kn_band       (sp6_kn_band),
      .kn_seg        (sp6_kn_seg),
      .kn_border     (sp6_kn_border),
      .kn_done       (sp6_kn_done),
      .dr_valid      (sp6_dr_valid),
      .dr_ready      (sp6_dr_ready),
      .dr_data       (sp6_dr_data),
      .dr_last       (sp6_dr_last),
      .xin_valid     (xin_valid[6]),
      .xin_data      (xin_data[6]),
      .xin_last      (xin_last[6]),
      .xin_credit    (xin_credit[6]),
      .xout_valid    (xout_valid[6]),
      .xout_data     (xout_data[6]),
      .xout_last     (xout_last[6]),
      .xout_credit   (xout_credit[6]),
      .cfg_enable    (cfg_enable[6]),
      .cfg_height    (cfg_height[6]),
      .cfg_fill      (cfg_fill[6]),
      .sts_idle      (sts_idle[6]),
      .sts_error     (sts_error[6]),
      .sts_sheets    (sts_sheets[6]),
      .sts_xin_empty (sts_xin_empty[6]),
      .sts_xout_full (sts_xout_full[6])
    );

    shg_lane u_lane7 (
      .core_clk      (core_clk),
      .core_rst_n    (lane_rst_n[7]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (scan_in[31:28]),
      .scan_out      (scan_out[31:28]),
      .ld_req_valid  (sp7_ld_req_valid),
      .ld_req_ready  (sp7_ld_req_ready),
      .ld_beat_valid (sp7_ld_beat_valid),
      .ld_beat_data  (sp7_ld_beat_data),
      .ld_beat_last  (sp7_ld_beat_last),
      .kn_start      (sp7_kn_start),
      .kn_band       (sp7_kn_band),
      .kn_seg        (sp7_kn_seg),
      .kn_border     (sp7_kn_border),
      .kn_done       (sp7_kn_done),
      .dr_valid      (sp7_dr_valid),
      .dr_ready      (sp7_dr_ready),
      .dr_data       (sp7_dr_data),
      .dr_last       (sp7_dr_last),
      .xin_valid     (xin_valid[7]),
      .xin_data      (xin_data[7]),
      .xin_last      (xin_last[7]),
      .xin_credit    (xin_credit[7]),
      .xout_valid    (xout_valid[7]),
      .xout_data     (xout_data[7]),
      .xout_last     (xout_last[7]),
      .xout_credit   (xout_credit[7]),
      .cfg_enable    (cfg_enable[7]),
      .cfg_height    (cfg_height[7]),
      .cfg_fill      (cfg_fill[7]),
      .sts_idle      (sts_idle[7]),
      .sts_error     (sts_error[7]),
      .sts_sheets    (sts_sheets[7]),
      .sts_xin_empty (sts_xin_empty[7]),
      .sts_xout_full (sts_xout_full[7])
    );
  end else begin : g_upper_off
    assign sp6_ld_req_ready = 1'b0;
    assign sp6_ld_beat_valid = 1'b0;
    assign sp6_ld_beat_data = '0;
    assign sp6_ld_beat_last = 1'b0;
    assign sp6_kn_start = 1'b0;
    assign sp6_kn_band = '0;
    assign sp6_kn_seg = '0;
    assign sp6_kn_border = '0;
    assign sp6_dr_ready = 1'b0;
    assign scan_out[27:24] = '0;
    assign sp7_ld_req_ready = 1'b0;
    assign sp7_ld_beat_valid = 1'b0;
    assign sp7_ld_beat_data = '0;
    assign sp7_ld_beat_last = 1'b0;
    assign sp7_kn_start = 1'b0;
    assign sp7_kn_band = '0;
    assign sp7_kn_seg = '0;
    assign sp7_kn_border = '0;
    assign sp7_dr_ready = 1'b0;
    assign scan_out[31:28] = '0;
    assign xout_valid[7:6] = '0;
    assign xout_data[7:6] = '0;
    assign xout_last[7:6] = '0;
    assign xin_credit[7:6] = '0;
    assign sts_idle[7:6] = '0;
    assign sts_error[7:6] = '0;
    assign sts_sheets[7:6] = '0;
    assign sts_xin_empty[7:6] = '0;
    assign sts_xout_full[7:6] = '0;
  end

endmodule
