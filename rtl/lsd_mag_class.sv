module lsd_mag_class (
  input  logic        clk,
  input  logic        reset,

  input  logic        in_valid,
  input  logic [10:0] in_gx,
  input  logic [10:0] in_gy,
  input  logic [11:0] in_x,
  input  logic [11:0] in_y,
  input  logic        in_sof,
  input  logic        in_eof,
  input  logic        in_last,
  input  logic        in_malformed,

  output logic        out_valid,
  output logic [10:0] out_magnitude,
  output logic [2:0]  out_class,
  output logic [11:0] out_x,
  output logic [11:0] out_y,
  output logic        out_sof,
  output logic        out_eof,
  output logic        out_last,
  output logic        out_malformed
);

  // absolute values and magnitude
  logic [10:0] gx_negated;
  logic [10:0] gy_negated;
  logic [9:0]  ax;
  logic [9:0]  ay;
  logic        opposite;
  logic [10:0] magnitude;
  logic        stage_valid;
  logic [11:0] stage_x;
  logic [11:0] stage_y;
  logic        stage_sof;
  logic        stage_eof;
  logic        stage_last;
  logic        stage_malformed;

  assign gx_negated = 11'd0 - in_gx;
  assign gy_negated = 11'd0 - in_gy;

  always_ff @(posedge clk) begin
    ax <= in_gx[10] ? gx_negated[9:0] : in_gx[9:0];
    ay <= in_gy[10] ? gy_negated[9:0] : in_gy[9:0];
    opposite <= in_gx[10] ^ in_gy[10];
    stage_x <= in_x;
    stage_y <= in_y;
    stage_sof <= in_sof;
    stage_eof <= in_eof;
    stage_last <= in_last;
    stage_malformed <= in_malformed;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  assign magnitude = {1'b0, ax} + {1'b0, ay};

  // tangent tests by the sign of 256 ay - f ax, f = 51, 171, 383 and 1287
  logic [21:0] ay_scaled;
  logic [21:0] ax_wide;
  logic [21:0] margin_51;
  logic [21:0] margin_171;
  logic [21:0] margin_383;
  logic [21:0] margin_1287;
  logic [3:0]  tests;
  logic [2:0]  sector;

  assign ay_scaled = {4'd0, ay, 8'd0};
  assign ax_wide = {12'd0, ax};
  assign margin_51 = ay_scaled - (ax_wide << 5) - (ax_wide << 4) - (ax_wide << 1) - ax_wide;
  assign margin_171 = ay_scaled - (ax_wide << 7) - (ax_wide << 5) - (ax_wide << 3) - (ax_wide << 1) - ax_wide;
  assign margin_383 = ay_scaled - (ax_wide << 8) - (ax_wide << 7) + ax_wide;
  assign margin_1287 = ay_scaled - (ax_wide << 10) - (ax_wide << 8) - (ax_wide << 2) - (ax_wide << 1) - ax_wide;

  assign tests[0] = ~margin_51[21];
  assign tests[1] = ~margin_171[21];
  assign tests[2] = ~margin_383[21];
  assign tests[3] = ~margin_1287[21];
  assign sector = {2'b00, tests[0]} + {2'b00, tests[1]} + {2'b00, tests[2]} + {2'b00, tests[3]};

  // output
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_magnitude <= magnitude;
    out_class <= opposite ? 3'd0 - sector : sector;
    out_x <= stage_x;
    out_y <= stage_y;
    out_sof <= stage_sof;
    out_eof <= stage_eof;
    out_last <= stage_last;
    out_malformed <= stage_malformed;
  end

endmodule
