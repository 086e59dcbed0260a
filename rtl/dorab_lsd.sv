module dorab_lsd #(
  parameter int ENTRIES = 66
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [7:0]  s_axis_pix_tdata,
  input  logic        s_axis_pix_tvalid,
  output logic        s_axis_pix_tready,
  input  logic        s_axis_pix_tuser,
  input  logic        s_axis_pix_tlast,

  output logic [63:0] m_axis_seg_tdata,
  output logic        m_axis_seg_tvalid,
  input  logic        m_axis_seg_tready,
  output logic        m_axis_seg_tlast,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,

  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  import lsd_pkg::*;

  // reset synchronizers
  logic rst_n_seen;
  logic ring_rst_n_seen;
  logic reset;
  logic ring_reset;

  lsd_sync u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_seen)
  );

  lsd_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .data_in  (ring_rst_n),
    .data_out (ring_rst_n_seen)
  );

  assign reset = ~rst_n_seen;
  assign ring_reset = ~ring_rst_n_seen;

  // register ring
  settings_t  staged;
  logic       commit_request;
  logic       busy;
  logic       deferred;
  logic [3:0] held_tag;

  lsd_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .staged         (staged),
    .commit_request (commit_request),
    .busy           (busy),
    .deferred       (deferred),
    .held_tag       (held_tag)
  );

  // settings crossing
  logic      settings_valid;
  settings_t settings_next;
  logic      frame_start;

  lsd_config_cdc u_config_cdc (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .staged         (staged),
    .commit_request (commit_request),
    .busy           (busy),
    .deferred       (deferred),
    .held_tag       (held_tag),
    .settings_valid (settings_valid),
    .settings_next  (settings_next),
    .frame_start    (frame_start)
  );

  // pixels to run tokens
  logic   room;
  logic   token_valid;
  token_t token;
  logic   token_ready;

  lsd_front_end u_front_end (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .settings_valid    (settings_valid),
    .settings_next     (settings_next),
    .frame_start       (frame_start),
    .room              (room),
    .token_valid       (token_valid),
    .token             (token),
    .token_ready       (token_ready)
  );

  // run queue
  logic   queued_valid;
  token_t queued_token;
  logic   queued_ready;

  lsd_run_fifo #(
    .DEPTH     (32),
    .THRESHOLD (13)
  ) u_run_fifo (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .token_valid (token_valid),
    .token       (token),
    .token_ready (token_ready),
    .out_valid   (queued_valid),
    .out_token   (queued_token),
    .out_ready   (queued_ready),
    .room        (room)
  );

  // chains
  logic  item_valid;
  item_t item;
  logic  item_ready;

  lsd_chain_table #(
    .ENTRIES (ENTRIES)
  ) u_chain_table (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .token_valid (queued_valid),
    .token       (queued_token),
    .token_ready (queued_ready),
    .item_valid  (item_valid),
    .item        (item),
    .item_ready  (item_ready)
  );

  // merge window
  logic      merged_valid;
  out_item_t merged_item;
  logic      merged_ready;

  lsd_segment_merge u_merge (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .item_valid (item_valid),
    .item       (item),
    .item_ready (item_ready),
    .out_valid  (merged_valid),
    .out_item   (merged_item),
    .out_ready  (merged_ready)
  );

  // segment stream
  lsd_segment_out u_segment_out (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .in_valid          (merged_valid),
    .in_item           (merged_item),
    .in_ready          (merged_ready),
    .m_axis_seg_tdata  (m_axis_seg_tdata),
    .m_axis_seg_tvalid (m_axis_seg_tvalid),
    .m_axis_seg_tready (m_axis_seg_tready),
    .m_axis_seg_tlast  (m_axis_seg_tlast)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
