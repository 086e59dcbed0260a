package lsd_pkg;

  // settings of one frame
  typedef struct packed {
    logic [10:0] t_low;
    logic [10:0] t_high;
    logic [7:0]  width16;
    logic [11:0] height;
    logic [12:0] min_length;
    logic [7:0]  merge_dx;
    logic [7:0]  merge_dy;
    logic [3:0]  tag;
  } settings_t;

  // t_low, t_high, width16, height, min_length, merge_dx, merge_dy, tag
  localparam settings_t SETTINGS_RESET = {
    11'd64,
    11'd128,
    8'd120,
    12'd1080,
    13'd16,
    8'd2,
    8'd2,
    4'd0
  };

  // run queue tokens
  typedef enum logic [1:0] {
    TOKEN_RUN = 2'd0,
    TOKEN_EOL = 2'd1,
    TOKEN_SOF = 2'd2,
    TOKEN_EOF = 2'd3
  } token_kind_t;

  typedef struct packed {
    logic [11:0] xs;
    logic [11:0] xe;
    logic [11:0] y;
    logic [2:0]  class_id;
  } run_t;

  typedef struct packed {
    logic [12:0] min_length;
    logic [7:0]  merge_dx;
    logic [7:0]  merge_dy;
    logic [5:0]  unused;
    logic [3:0]  tag;
  } frame_start_t;

  typedef struct packed {
    token_kind_t kind;
    logic [38:0] payload;
  } token_t;

  // chain table to merge
  typedef struct packed {
    logic [11:0] x0;
    logic [11:0] y0;
    logic [11:0] x1;
    logic [11:0] y1;
    logic [2:0]  class_id;
  } segment_t;

  typedef struct packed {
    token_kind_t kind;
    logic [50:0] payload;
  } item_t;

  // merge to output
  typedef struct packed {
    logic        trailer;
    logic [63:0] data;
  } out_item_t;

endpackage
