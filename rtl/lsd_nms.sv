module lsd_nms (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [13:0] in_top,
  input  logic [13:0] in_middle,
  input  logic [13:0] in_bottom,
  input  logic [11:0] in_x,
  input  logic [11:0] in_y,
  input  logic        in_sof,
  input  logic        in_eof,
  input  logic        in_last,
  input  logic        in_malformed,

  output logic        out_valid,
  output logic        out_keep,
  output logic [10:0] out_magnitude,
  output logic [2:0]  out_class,
  output logic [11:0] out_x,
  output logic [11:0] out_y,
  output logic        out_sof,
  output logic        out_eof,
  output logic        out_last,
  output logic        out_malformed
);

  // 3 x 3 window, each entry {magnitude, class}, [column][row]
  logic        window_clk;
  logic [2:0][13:0] left_column;
  logic [2:0][13:0] centre_column;
  logic [13:0] window [3][3];

  lsd_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    left_column[0] <= centre_column[0];
    left_column[1] <= centre_column[1];
    left_column[2] <= centre_column[2];
    centre_column[0] <= in_top;
    centre_column[1] <= in_middle;
    centre_column[2] <= in_bottom;
  end

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      window[0][row] = left_column[row];
      window[1][row] = centre_column[row];
    end
    window[2][0] = in_top;
    window[2][1] = in_middle;
    window[2][2] = in_bottom;
  end

  // neighbours along the gradient step d and the edge step e
  logic [10:0] centre_magnitude;
  logic [2:0]  centre_class;
  logic [13:0] plus_d;
  logic [13:0] minus_d;
  logic [13:0] plus_e;
  logic [13:0] minus_e;

  assign centre_magnitude = window[1][1][13:3];
  assign centre_class = window[1][1][2:0];

  always_comb begin
    case (centre_class)
      3'd0, 3'd7: begin
        plus_d = window[2][1];
        minus_d = window[0][1];
        plus_e = window[1][2];
        minus_e = window[1][0];
      end
      3'd1, 3'd2: begin
        plus_d = window[2][2];
        minus_d = window[0][0];
        plus_e = window[2][0];
        minus_e = window[0][2];
      end
      3'd3, 3'd4: begin
        plus_d = window[1][2];
        minus_d = window[1][0];
        plus_e = window[2][1];
        minus_e = window[0][1];
      end
      default: begin
        plus_d = window[0][2];
        minus_d = window[2][0];
        plus_e = window[2][2];
        minus_e = window[0][0];
      end
    endcase
  end

  // peak across the edge, supported by a near class along it
  logic [2:0] plus_step;
  logic [2:0] minus_step;
  logic       peak;
  logic       support;

  assign plus_step = plus_e[2:0] - centre_class;
  assign minus_step = minus_e[2:0] - centre_class;
  assign peak = (centre_magnitude > minus_d[13:3]) & (centre_magnitude >= plus_d[13:3]);
  assign support = ((plus_e[13:3] != 11'd0) & (plus_step == 3'd0 | plus_step == 3'd1 | plus_step == 3'd7))
                 | ((minus_e[13:3] != 11'd0) & (minus_step == 3'd0 | minus_step == 3'd1 | minus_step == 3'd7));

  // output
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_keep <= peak & support;
    out_magnitude <= centre_magnitude;
    out_class <= centre_class;
    out_x <= in_x;
    out_y <= in_y;
    out_sof <= in_sof;
    out_eof <= in_eof;
    out_last <= in_last;
    out_malformed <= in_malformed;
  end

endmodule
