module lsd_hysteresis (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [10:0] frame_t_low,
  input  logic [10:0] frame_t_high,
  input  logic [7:0]  frame_width16,

  input  logic        in_valid,
  input  logic        in_keep,
  input  logic [10:0] in_magnitude,
  input  logic [2:0]  in_class,
  input  logic [11:0] in_x,
  input  logic [11:0] in_y,
  input  logic        in_sof,
  input  logic        in_eof,
  input  logic        in_last,
  input  logic        in_malformed,

  output logic        out_valid,
  output logic        out_edge,
  output logic [2:0]  out_class,
  output logic [11:0] out_x,
  output logic [11:0] out_y,
  output logic        out_sof,
  output logic        out_eof,
  output logic        out_last,
  output logic        out_malformed,

  output logic        ram_ce,
  output logic        ram_we,
  output logic [7:0]  ram_addr,
  output logic [31:0] ram_wdata,
  input  logic [31:0] ram_rdata
);

  // settings of the frame, taken with its first slot
  logic [10:0] t_low;
  logic [10:0] t_high;
  logic [7:0]  words;

  always_ff @(posedge clk) begin
    if (in_valid && in_sof) begin
      t_low <= frame_t_low;
      t_high <= frame_t_high;
      words <= frame_width16;
    end
  end

  // label RAM
  // the previous line's next word is read halfway through the current word. at the end of a line the read wraps to
  // word 0, which by then holds this line's labels for the next line
  logic       read_now;
  logic [7:0] next_word_index;
  logic [7:0] read_word;
  logic       write_pending;
  logic [7:0] write_word;
  logic       load_pending;

  assign read_now = in_valid & (in_x[3:0] == 4'd8);
  assign next_word_index = in_x[11:4] + 8'd1;
  assign read_word = (next_word_index == words) ? 8'd0 : next_word_index;

  assign ram_ce = read_now | write_pending;
  assign ram_we = write_pending;
  assign ram_addr = write_pending ? write_word : read_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
      load_pending <= 1'b0;
    end else begin
      write_pending <= in_valid & (in_x[3:0] == 4'd15);
      load_pending <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_x[3:0] == 4'd15) begin
      write_word <= in_x[11:4];
    end
  end

  // edge bits of the previous line
  logic        load_clk;
  logic [15:0] next_edges;

  lsd_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (load_pending),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    for (int i = 0; i < 16; i++) begin
      next_edges[i] <= ram_rdata[2 * i + 1];
    end
  end

  // above[i] is the previous line at slot x - 1 + i
  logic        window_clk;
  logic [18:0] above;
  logic        left_edge;
  logic [31:0] labels;

  lsd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // labels
  // slot (x, y) carries the centre (x - 3, y - 3), and centres beyond W - 4 or H - 4 have no slot
  logic       interior;
  logic       kept;
  logic       strong_pixel;
  logic       candidate_pixel;
  logic       linked;
  logic       edge_bit;
  logic [1:0] label;

  assign interior = (in_x >= 12'd6) & (in_y >= 12'd6);
  assign kept = interior & in_keep & (in_magnitude != 11'd0);
  assign strong_pixel = kept & (in_magnitude >= t_high);
  assign candidate_pixel = kept & (in_magnitude >= t_low) & ~strong_pixel;
  assign linked = above[0] | above[1] | above[2] | left_edge;
  assign edge_bit = strong_pixel | (candidate_pixel & linked);

  always_comb begin
    if (strong_pixel) begin
      label = 2'd3;
    end else if (candidate_pixel) begin
      label = linked ? 2'd2 : 2'd1;
    end else begin
      label = 2'd0;
    end
  end

  always_ff @(posedge window_clk) begin
    if (in_x[3:0] == 4'd13) begin
      above <= {next_edges, above[3:1]};
    end else begin
      above <= {1'b0, above[18:1]};
    end
    left_edge <= edge_bit;
    labels <= {label, labels[31:2]};
  end

  assign ram_wdata = labels;

  // output
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_edge <= edge_bit;
    out_class <= in_class;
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
      assert (!(in_valid && in_sof && interior));
    end
  end

endmodule
