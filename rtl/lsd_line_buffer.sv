module lsd_line_buffer #(
  parameter int PIXEL_BITS = 8,
  parameter int SLOT_BITS = 8,
  localparam int HALF_BITS = 8 * SLOT_BITS,
  localparam int WORD_BITS = 16 * SLOT_BITS
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [PIXEL_BITS-1:0] in_pixel,
  input  logic [11:0]           in_x,
  input  logic [11:0]           in_y,
  input  logic                  in_sof,
  input  logic                  in_eof,
  input  logic                  in_last,
  input  logic                  in_malformed,

  output logic                  out_valid,
  output logic [PIXEL_BITS-1:0] out_top,
  output logic [PIXEL_BITS-1:0] out_middle,
  output logic [PIXEL_BITS-1:0] out_bottom,
  output logic [11:0]           out_x,
  output logic [11:0]           out_y,
  output logic                  out_sof,
  output logic                  out_eof,
  output logic                  out_last,
  output logic                  out_malformed,

  output logic [1:0]            ram_ce,
  output logic                  ram_we,
  output logic [7:0]            ram_addr,
  output logic [WORD_BITS-1:0]  ram_wdata,
  input  logic [WORD_BITS-1:0]  ram_rdata0,
  input  logic [WORD_BITS-1:0]  ram_rdata1
);

  // word access
  // the next word is read with the last pixel of a group, because the first pixel of the next group can follow in the
  // very next cycle. the word just finished is written back one cycle later, with the current line over the older one
  logic       read_now;
  logic [8:0] read_word;
  logic       write_pending;
  logic [8:0] write_word;
  logic [8:0] access_word;
  logic       load_pending;
  logic       load_bank;

  assign read_now = in_valid & (in_x[2:0] == 3'd7);
  assign read_word = in_last ? 9'd0 : in_x[11:3] + 9'd1;
  assign access_word = write_pending ? write_word : read_word;

  assign ram_ce[0] = (read_now | write_pending) & ~access_word[8];
  assign ram_ce[1] = (read_now | write_pending) & access_word[8];
  assign ram_we = write_pending;
  assign ram_addr = access_word[7:0];

  // the word read with a group's last pixel arrives in the cycle of the write-back
  assign load_pending = write_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      write_word <= in_x[11:3];
      load_bank <= read_word[8];
    end
  end

  // stored lines, shifted by one pixel per slot
  logic                  capture_clk;
  logic [WORD_BITS-1:0]  read_data;
  logic [7:0][PIXEL_BITS-1:0] read_newer;
  logic [7:0][PIXEL_BITS-1:0] read_older;
  logic [7:0][PIXEL_BITS-1:0] source_newer;
  logic [7:0][PIXEL_BITS-1:0] source_older;
  logic [7:0][PIXEL_BITS-1:0] stored_newer;
  logic [7:0][PIXEL_BITS-1:0] stored_older;

  lsd_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (in_valid | load_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  assign read_data = load_bank ? ram_rdata1 : ram_rdata0;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      read_newer[i] = read_data[i * SLOT_BITS +: PIXEL_BITS];
      read_older[i] = read_data[HALF_BITS + i * SLOT_BITS +: PIXEL_BITS];
      source_newer[i] = load_pending ? read_newer[i] : stored_newer[i];
      source_older[i] = load_pending ? read_older[i] : stored_older[i];
    end
  end

  always_ff @(posedge capture_clk) begin
    for (int i = 0; i < 7; i++) begin
      stored_newer[i] <= in_valid ? source_newer[i + 1] : source_newer[i];
      stored_older[i] <= in_valid ? source_older[i + 1] : source_older[i];
    end
    stored_newer[7] <= source_newer[7];
    stored_older[7] <= source_older[7];
  end

  // write word with the current line and the line above it
  // the last slot of the word is the column output register, which takes the same pixels
  logic                  window_clk;
  logic [6:0][PIXEL_BITS-1:0] write_newer;
  logic [6:0][PIXEL_BITS-1:0] write_older;

  lsd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < 6; i++) begin
      write_newer[i] <= write_newer[i + 1];
      write_older[i] <= write_older[i + 1];
    end
    write_newer[6] <= out_bottom;
    write_older[6] <= out_middle;
  end

  always_comb begin
    ram_wdata = '0;
    for (int i = 0; i < 7; i++) begin
      ram_wdata[i * SLOT_BITS +: PIXEL_BITS] = write_newer[i];
      ram_wdata[HALF_BITS + i * SLOT_BITS +: PIXEL_BITS] = write_older[i];
    end
    ram_wdata[7 * SLOT_BITS +: PIXEL_BITS] = out_bottom;
    ram_wdata[HALF_BITS + 7 * SLOT_BITS +: PIXEL_BITS] = out_middle;
  end

  // column output
  always_ff @(posedge window_clk) begin
    out_top <= source_older[0];
    out_middle <= source_newer[0];
    out_bottom <= in_pixel;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_x <= in_x;
    out_y <= in_y;
    out_sof <= in_sof;
    out_eof <= in_eof;
    out_last <= in_last;
    out_malformed <= in_malformed;
  end

  // checks
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(read_now && write_pending));
    end
  end

endmodule
