module lsd_sobel (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [7:0]  in_top,
  input  logic [7:0]  in_middle,
  input  logic [7:0]  in_bottom,
  input  logic [11:0] in_x,
  input  logic [11:0] in_y,
  input  logic        in_sof,
  input  logic        in_eof,
  input  logic        in_last,
  input  logic        in_malformed,

  output logic        out_valid,
  output logic [10:0] out_gx,
  output logic [10:0] out_gy,
  output logic [11:0] out_x,
  output logic [11:0] out_y,
  output logic        out_sof,
  output logic        out_eof,
  output logic        out_last,
  output logic        out_malformed
);

  // weighted column sum and vertical difference of the new column
  logic [9:0]  column_sum;
  logic [8:0]  column_difference;
  logic [9:0]  left_sum;
  logic [9:0]  centre_sum;
  logic [8:0]  left_difference;
  logic [8:0]  centre_difference;

  assign column_sum = {2'b00, in_top} + {1'b0, in_middle, 1'b0} + {2'b00, in_bottom};
  assign column_difference = {1'b0, in_bottom} - {1'b0, in_top};

  // window of the two previous columns
  logic window_clk;

  lsd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    left_sum <= centre_sum;
    centre_sum <= column_sum;
    left_difference <= centre_difference;
    centre_difference <= column_difference;
  end

  // gradients in two's complement, each written as one sum of the window terms
  logic [10:0] gx;
  logic [10:0] gy;

  assign gx = {3'd0, in_top} + {2'd0, in_middle, 1'b0} + {3'd0, in_bottom} - {1'b0, left_sum};
  assign gy = {{2{left_difference[8]}}, left_difference}
            + {centre_difference[8], centre_difference, 1'b0}
            + {3'd0, in_bottom}
            - {3'd0, in_top};

  // output
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_gx <= gx;
    out_gy <= gy;
    out_x <= in_x;
    out_y <= in_y;
    out_sof <= in_sof;
    out_eof <= in_eof;
    out_last <= in_last;
    out_malformed <= in_malformed;
  end

endmodule
