module lsd_front_end
  import lsd_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  logic [7:0] s_axis_pix_tdata,
  input  logic       s_axis_pix_tvalid,
  output logic       s_axis_pix_tready,
  input  logic       s_axis_pix_tuser,
  input  logic       s_axis_pix_tlast,

  input  logic       settings_valid,
  input  settings_t  settings_next,
  output logic       frame_start,

  input  logic       room,

  output logic       token_valid,
  output token_t     token,
  input  logic       token_ready
);

  // pixel input
  settings_t   frame_settings;
  logic        pixel_valid;
  logic [7:0]  pixel;
  logic [11:0] pixel_x;
  logic [11:0] pixel_y;
  logic        pixel_sof;
  logic        pixel_eof;
  logic        pixel_last;
  logic        pixel_malformed;

  lsd_pixel_in u_pixel_in (
    .clk               (clk),
    .reset             (reset),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tready (s_axis_pix_tready),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .settings_valid    (settings_valid),
    .settings_next     (settings_next),
    .frame_start       (frame_start),
    .room              (room),
    .out_valid         (pixel_valid),
    .out_pixel         (pixel),
    .out_x             (pixel_x),
    .out_y             (pixel_y),
    .out_sof           (pixel_sof),
    .out_eof           (pixel_eof),
    .out_last          (pixel_last),
    .out_malformed     (pixel_malformed),
    .frame_settings    (frame_settings)
  );

  // luma line buffer
  logic         luma_valid;
  logic [7:0]   luma_top;
  logic [7:0]   luma_middle;
  logic [7:0]   luma_bottom;
  logic [11:0]  luma_x;
  logic [11:0]  luma_y;
  logic         luma_sof;
  logic         luma_eof;
  logic         luma_last;
  logic         luma_malformed;
  logic [1:0]   luma_ce;
  logic         luma_we;
  logic [7:0]   luma_addr;
  logic [127:0] luma_wdata;
  logic [127:0] luma_rdata0;
  logic [127:0] luma_rdata1;

  lsd_line_buffer #(
    .PIXEL_BITS (8),
    .SLOT_BITS  (8)
  ) u_luma_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (pixel_valid),
    .in_pixel      (pixel),
    .in_x          (pixel_x),
    .in_y          (pixel_y),
    .in_sof        (pixel_sof),
    .in_eof        (pixel_eof),
    .in_last       (pixel_last),
    .in_malformed  (pixel_malformed),
    .out_valid     (luma_valid),
    .out_top       (luma_top),
    .out_middle    (luma_middle),
    .out_bottom    (luma_bottom),
    .out_x         (luma_x),
    .out_y         (luma_y),
    .out_sof       (luma_sof),
    .out_eof       (luma_eof),
    .out_last      (luma_last),
    .out_malformed (luma_malformed),
    .ram_ce        (luma_ce),
    .ram_we        (luma_we),
    .ram_addr      (luma_addr),
    .ram_wdata     (luma_wdata),
    .ram_rdata0    (luma_rdata0),
    .ram_rdata1    (luma_rdata1)
  );

  lsd_sram_256x128 u_luma_ram0 (
    .clk   (clk),
    .ce    (luma_ce[0]),
    .we    (luma_we),
    .addr  (luma_addr),
    .wdata (luma_wdata),
    .rdata (luma_rdata0)
  );

  lsd_sram_256x128 u_luma_ram1 (
    .clk   (clk),
    .ce    (luma_ce[1]),
    .we    (luma_we),
    .addr  (luma_addr),
    .wdata (luma_wdata),
    .rdata (luma_rdata1)
  );

  // smoothing
  logic        smooth_valid;
  logic [7:0]  smooth;
  logic [11:0] smooth_x;
  logic [11:0] smooth_y;
  logic        smooth_sof;
  logic        smooth_eof;
  logic        smooth_last;
  logic        smooth_malformed;

  lsd_smooth u_smooth (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (luma_valid),
    .in_top        (luma_top),
    .in_middle     (luma_middle),
    .in_bottom     (luma_bottom),
    .in_x          (luma_x),
    .in_y          (luma_y),
    .in_sof        (luma_sof),
    .in_eof        (luma_eof),
    .in_last       (luma_last),
    .in_malformed  (luma_malformed),
    .out_valid     (smooth_valid),
    .out_smooth    (smooth),
    .out_x         (smooth_x),
    .out_y         (smooth_y),
    .out_sof       (smooth_sof),
    .out_eof       (smooth_eof),
    .out_last      (smooth_last),
    .out_malformed (smooth_malformed)
  );

  // smoothed line buffer
  logic         column_valid;
  logic [7:0]   column_top;
  logic [7:0]   column_middle;
  logic [7:0]   column_bottom;
  logic [11:0]  column_x;
  logic [11:0]  column_y;
  logic         column_sof;
  logic         column_eof;
  logic         column_last;
  logic         column_malformed;
  logic [1:0]   smooth_ce;
  logic         smooth_we;
  logic [7:0]   smooth_addr;
  logic [127:0] smooth_wdata;
  logic [127:0] smooth_rdata0;
  logic [127:0] smooth_rdata1;

  lsd_line_buffer #(
    .PIXEL_BITS (8),
    .SLOT_BITS  (8)
  ) u_smooth_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (smooth_valid),
    .in_pixel      (smooth),
    .in_x          (smooth_x),
    .in_y          (smooth_y),
    .in_sof        (smooth_sof),
    .in_eof        (smooth_eof),
    .in_last       (smooth_last),
    .in_malformed  (smooth_malformed),
    .out_valid     (column_valid),
    .out_top       (column_top),
    .out_middle    (column_middle),
    .out_bottom    (column_bottom),
    .out_x         (column_x),
    .out_y         (column_y),
    .out_sof       (column_sof),
    .out_eof       (column_eof),
    .out_last      (column_last),
    .out_malformed (column_malformed),
    .ram_ce        (smooth_ce),
    .ram_we        (smooth_we),
    .ram_addr      (smooth_addr),
    .ram_wdata     (smooth_wdata),
    .ram_rdata0    (smooth_rdata0),
    .ram_rdata1    (smooth_rdata1)
  );

  lsd_sram_256x128 u_smooth_ram0 (
    .clk   (clk),
    .ce    (smooth_ce[0]),
    .we    (smooth_we),
    .addr  (smooth_addr),
    .wdata (smooth_wdata),
    .rdata (smooth_rdata0)
  );

  lsd_sram_256x128 u_smooth_ram1 (
    .clk   (clk),
    .ce    (smooth_ce[1]),
    .we    (smooth_we),
    .addr  (smooth_addr),
    .wdata (smooth_wdata),
    .rdata (smooth_rdata1)
  );

  // gradients
  logic        gradient_valid;
  logic [10:0] gx;
  logic [10:0] gy;
  logic [11:0] gradient_x;
  logic [11:0] gradient_y;
  logic        gradient_sof;
  logic        gradient_eof;
  logic        gradient_last;
  logic        gradient_malformed;

  lsd_sobel u_sobel (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (column_valid),
    .in_top        (column_top),
    .in_middle     (column_middle),
    .in_bottom     (column_bottom),
    .in_x          (column_x),
    .in_y          (column_y),
    .in_sof        (column_sof),
    .in_eof        (column_eof),
    .in_last       (column_last),
    .in_malformed  (column_malformed),
    .out_valid     (gradient_valid),
    .out_gx        (gx),
    .out_gy        (gy),
    .out_x         (gradient_x),
    .out_y         (gradient_y),
    .out_sof       (gradient_sof),
    .out_eof       (gradient_eof),
    .out_last      (gradient_last),
    .out_malformed (gradient_malformed)
  );

  // magnitude and class
  logic        encoded_valid;
  logic [10:0] encoded_magnitude;
  logic [2:0]  encoded_class;
  logic [11:0] encoded_x;
  logic [11:0] encoded_y;
  logic        encoded_sof;
  logic        encoded_eof;
  logic        encoded_last;
  logic        encoded_malformed;

  lsd_mag_class u_mag_class (
    .clk           (clk),
    .reset         (reset),
    .in_valid      (gradient_valid),
    .in_gx         (gx),
    .in_gy         (gy),
    .in_x          (gradient_x),
    .in_y          (gradient_y),
    .in_sof        (gradient_sof),
    .in_eof        (gradient_eof),
    .in_last       (gradient_last),
    .in_malformed  (gradient_malformed),
    .out_valid     (encoded_valid),
    .out_magnitude (encoded_magnitude),
    .out_class     (encoded_class),
    .out_x         (encoded_x),
    .out_y         (encoded_y),
    .out_sof       (encoded_sof),
    .out_eof       (encoded_eof),
    .out_last      (encoded_last),
    .out_malformed (encoded_malformed)
  );

  // magnitude line buffer, newer line in ram0 and ram1, older line in ram2 and ram3
  logic         magnitude_valid;
  logic [13:0]  magnitude_top;
  logic [13:0]  magnitude_middle;
  logic [13:0]  magnitude_bottom;
  logic [11:0]  magnitude_x;
  logic [11:0]  magnitude_y;
  logic         magnitude_sof;
  logic         magnitude_eof;
  logic         magnitude_last;
  logic         magnitude_malformed;
  logic [1:0]   magnitude_ce;
  logic         magnitude_we;
  logic [7:0]   magnitude_addr;
  logic [255:0] magnitude_wdata;
  logic [255:0] magnitude_rdata0;
  logic [255:0] magnitude_rdata1;

  lsd_line_buffer #(
    .PIXEL_BITS (14),
    .SLOT_BITS  (16)
  ) u_magnitude_buffer (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (encoded_valid),
    .in_pixel      ({encoded_magnitude, encoded_class}),
    .in_x          (encoded_x),
    .in_y          (encoded_y),
    .in_sof        (encoded_sof),
    .in_eof        (encoded_eof),
    .in_last       (encoded_last),
    .in_malformed  (encoded_malformed),
    .out_valid     (magnitude_valid),
    .out_top       (magnitude_top),
    .out_middle    (magnitude_middle),
    .out_bottom    (magnitude_bottom),
    .out_x         (magnitude_x),
    .out_y         (magnitude_y),
    .out_sof       (magnitude_sof),
    .out_eof       (magnitude_eof),
    .out_last      (magnitude_last),
    .out_malformed (magnitude_malformed),
    .ram_ce        (magnitude_ce),
    .ram_we        (magnitude_we),
    .ram_addr      (magnitude_addr),
    .ram_wdata     (magnitude_wdata),
    .ram_rdata0    (magnitude_rdata0),
    .ram_rdata1    (magnitude_rdata1)
  );

  lsd_sram_256x128 u_mag_ram0 (
    .clk   (clk),
    .ce    (magnitude_ce[0]),
    .we    (magnitude_we),
    .addr  (magnitude_addr),
    .wdata (magnitude_wdata[127:0]),
    .rdata (magnitude_rdata0[127:0])
  );

  lsd_sram_256x128 u_mag_ram1 (
    .clk   (clk),
    .ce    (magnitude_ce[1]),
    .we    (magnitude_we),
    .addr  (magnitude_addr),
    .wdata (magnitude_wdata[127:0]),
    .rdata (magnitude_rdata1[127:0])
  );

  lsd_sram_256x128 u_mag_ram2 (
    .clk   (clk),
    .ce    (magnitude_ce[0]),
    .we    (magnitude_we),
    .addr  (magnitude_addr),
    .wdata (magnitude_wdata[255:128]),
    .rdata (magnitude_rdata0[255:128])
  );

  lsd_sram_256x128 u_mag_ram3 (
    .clk   (clk),
    .ce    (magnitude_ce[1]),
    .we    (magnitude_we),
    .addr  (magnitude_addr),
    .wdata (magnitude_wdata[255:128]),
    .rdata (magnitude_rdata1[255:128])
  );

  // suppression
  logic        suppressed_valid;
  logic        suppressed_keep;
  logic [10:0] suppressed_magnitude;
  logic [2:0]  suppressed_class;
  logic [11:0] suppressed_x;
  logic [11:0] suppressed_y;
  logic        suppressed_sof;
  logic        suppressed_eof;
  logic        suppressed_last;
  logic        suppressed_malformed;

  lsd_nms u_nms (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (magnitude_valid),
    .in_top        (magnitude_top),
    .in_middle     (magnitude_middle),
    .in_bottom     (magnitude_bottom),
    .in_x          (magnitude_x),
    .in_y          (magnitude_y),
    .in_sof        (magnitude_sof),
    .in_eof        (magnitude_eof),
    .in_last       (magnitude_last),
    .in_malformed  (magnitude_malformed),
    .out_valid     (suppressed_valid),
    .out_keep      (suppressed_keep),
    .out_magnitude (suppressed_magnitude),
    .out_class     (suppressed_class),
    .out_x         (suppressed_x),
    .out_y         (suppressed_y),
    .out_sof       (suppressed_sof),
    .out_eof       (suppressed_eof),
    .out_last      (suppressed_last),
    .out_malformed (suppressed_malformed)
  );

  // hysteresis
  logic        edge_valid;
  logic        edge_bit;
  logic [2:0]  edge_class;
  logic [11:0] edge_x;
  logic [11:0] edge_y;
  logic        edge_sof;
  logic        edge_eof;
  logic        edge_last;
  logic        edge_malformed;
  logic        label_ce;
  logic        label_we;
  logic [7:0]  label_addr;
  logic [31:0] label_wdata;
  logic [31:0] label_rdata;

  lsd_hysteresis u_hysteresis (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .frame_t_low   (frame_settings.t_low),
    .frame_t_high  (frame_settings.t_high),
    .frame_width16 (frame_settings.width16),
    .in_valid      (suppressed_valid),
    .in_keep       (suppressed_keep),
    .in_magnitude  (suppressed_magnitude),
    .in_class      (suppressed_class),
    .in_x          (suppressed_x),
    .in_y          (suppressed_y),
    .in_sof        (suppressed_sof),
    .in_eof        (suppressed_eof),
    .in_last       (suppressed_last),
    .in_malformed  (suppressed_malformed),
    .out_valid     (edge_valid),
    .out_edge      (edge_bit),
    .out_class     (edge_class),
    .out_x         (edge_x),
    .out_y         (edge_y),
    .out_sof       (edge_sof),
    .out_eof       (edge_eof),
    .out_last      (edge_last),
    .out_malformed (edge_malformed),
    .ram_ce        (label_ce),
    .ram_we        (label_we),
    .ram_addr      (label_addr),
    .ram_wdata     (label_wdata),
    .ram_rdata     (label_rdata)
  );

  lsd_sram_256x32 u_label_ram (
    .clk   (clk),
    .ce    (label_ce),
    .we    (label_we),
    .addr  (label_addr),
    .wdata (label_wdata),
    .rdata (label_rdata)
  );

  // runs and frame tokens
  lsd_run_extract u_run_extract (
    .clk            (clk),
    .reset          (reset),
    .frame_settings (frame_settings),
    .in_valid       (edge_valid),
    .in_edge        (edge_bit),
    .in_class       (edge_class),
    .in_x           (edge_x),
    .in_y           (edge_y),
    .in_sof         (edge_sof),
    .in_eof         (edge_eof),
    .in_last        (edge_last),
    .in_malformed   (edge_malformed),
    .token_valid    (token_valid),
    .token          (token),
    .token_ready    (token_ready)
  );

  // checks
  // the frame settings in pixel input must not change while a frame start is on its way to its token
  logic [1:0] starts_in_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      starts_in_flight <= 2'd0;
    end else begin
      starts_in_flight <= starts_in_flight + {1'b0, pixel_valid & pixel_sof} - {1'b0, token_valid & token.kind == TOKEN_SOF};
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (starts_in_flight <= 2'd1);
    end
  end

endmodule
