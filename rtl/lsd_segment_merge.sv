module lsd_segment_merge
  import lsd_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  logic      scan_en,

  input  logic      item_valid,
  input  item_t     item,
  output logic      item_ready,

  output logic      out_valid,
  output out_item_t out_item,
  input  logic      out_ready
);

  localparam int WINDOW = 8;

  // input register
  logic  input_valid_q;
  item_t input_q;
  logic  check_free;

  assign item_ready = ~input_valid_q | check_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid_q <= 1'b0;
    end else if (item_ready) begin
      input_valid_q <= item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (item_ready & item_valid) begin
      input_q <= item;
    end
  end

  // frame settings, taken from the start-of-frame item
  frame_start_t frame_start;
  logic [12:0]  min_length_q;
  logic [7:0]   merge_dx_q;
  logic [7:0]   merge_dy_q;
  logic [3:0]   tag_q;
  logic         input_move;

  assign frame_start = frame_start_t'(input_q.payload[38:0]);
  assign input_move = input_valid_q & check_free;

  settings_t    reset_settings;

  assign reset_settings = SETTINGS_RESET;

  always_ff @(posedge clk) begin
    if (reset) begin
      min_length_q <= reset_settings.min_length;
      merge_dx_q <= reset_settings.merge_dx;
      merge_dy_q <= reset_settings.merge_dy;
      tag_q <= reset_settings.tag;
    end else if (input_move & (input_q.kind == TOKEN_SOF)) begin
      min_length_q <= frame_start.min_length;
      merge_dx_q <= frame_start.merge_dx;
      merge_dy_q <= frame_start.merge_dy;
      tag_q <= frame_start.tag;
    end
  end

  // length filter and merge bounds
  segment_t           incoming;
  logic [11:0]        incoming_width;
  logic [12:0]        incoming_length;
  logic signed [13:0] incoming_x0;
  logic signed [13:0] incoming_y0;
  logic [7:0]         incoming_mask;

  assign incoming = segment_t'(input_q.payload);
  assign incoming_width = (incoming.x1 >= incoming.x0) ? incoming.x1 - incoming.x0 : incoming.x0 - incoming.x1;
  assign incoming_length = {1'b0, incoming_width} + {1'b0, incoming.y1 - incoming.y0};
  assign incoming_x0 = $signed({2'b00, incoming.x0});
  assign incoming_y0 = $signed({2'b00, incoming.y0});

  always_comb begin
    incoming_mask = '0;
    incoming_mask[incoming.class_id] = 1'b1;
    incoming_mask[incoming.class_id + 3'd1] = 1'b1;
    incoming_mask[incoming.class_id - 3'd1] = 1'b1;
  end

  logic               check_valid_q;
  logic               check_eof_q;
  logic               check_short_q;
  segment_t           check_segment_q;
  // the low bounds lie in -255..4095 and fit 13 bits with their sign
  logic signed [12:0] check_x_low_q;
  logic [12:0]        check_x_high_q;
  logic signed [12:0] check_y_low_q;
  logic [12:0]        check_y_high_q;
  logic [7:0]         check_mask_q;
  // a trailer's two flags are the low payload bits, which the segment register holds
  logic [3:0]         check_tag_q;
  logic               window_free;

  assign check_free = ~check_valid_q | check_short_q | window_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid_q <= 1'b0;
    end else if (check_free) begin
      check_valid_q <= input_valid_q & (input_q.kind != TOKEN_SOF);
    end
  end

  always_ff @(posedge clk) begin
    if (input_move) begin
      check_eof_q <= input_q.kind == TOKEN_EOF;
      check_short_q <= (input_q.kind == TOKEN_RUN) & (incoming_length < min_length_q);
      check_segment_q <= incoming;
      check_x_low_q <= 13'(incoming_x0 - $signed({6'd0, merge_dx_q}));
      check_x_high_q <= {1'b0, incoming.x0} + {5'd0, merge_dx_q};
      check_y_low_q <= 13'(incoming_y0 - $signed({6'd0, merge_dy_q}));
      check_y_high_q <= {1'b0, incoming.y0} + {5'd0, merge_dy_q};
      check_mask_q <= incoming_mask;
      check_tag_q <= tag_q;
    end
  end

  // window state
  wire [11:0] window_x0_q [WINDOW];
  wire [11:0] window_y0_q [WINDOW];
  wire [11:0] window_x1_q [WINDOW];
  wire [11:0] window_y1_q [WINDOW];
  wire [2:0]  window_class_q [WINDOW];
  logic [2:0]  head_q;
  logic [3:0]  count_q;

  // segment or end-of-frame under work
  logic               work_valid_q;
  logic               work_eof_q;
  logic               work_compared_q;
  segment_t           work_segment_q;
  logic signed [12:0] work_x_low_q;
  logic [12:0]        work_x_high_q;
  logic signed [12:0] work_y_low_q;
  logic [12:0]        work_y_high_q;
  logic [7:0]         work_mask_q;
  logic [3:0]         work_tag_q;
  logic [WINDOW-1:0]  match_q;
  logic               work_done;
  logic               check_move;

  assign window_free = ~work_valid_q | work_done;
  assign check_move = check_valid_q & ~check_short_q & window_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      work_valid_q <= 1'b0;
      work_compared_q <= 1'b0;
    end else if (window_free) begin
      work_valid_q <= check_valid_q & ~check_short_q;
      work_compared_q <= 1'b0;
    end else begin
      work_compared_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (check_move) begin
      work_eof_q <= check_eof_q;
      work_segment_q <= check_segment_q;
      work_x_low_q <= check_x_low_q;
      work_x_high_q <= check_x_high_q;
      work_y_low_q <= check_y_low_q;
      work_y_high_q <= check_y_high_q;
      work_mask_q <= check_mask_q;
      work_tag_q <= check_tag_q;
    end
  end

  // first cycle: compare with every window segment
  logic [WINDOW-1:0] match;

  always_comb begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      logic [2:0]         age;
      logic signed [13:0] end_x;
      logic signed [13:0] end_y;
      age = 3'(slot) - head_q;
      end_x = $signed({2'b00, window_x1_q[slot]});
      end_y = $signed({2'b00, window_y1_q[slot]});
      match[slot] = ({1'b0, age} < count_q)
                  & work_mask_q[window_class_q[slot]]
                  & (end_x >= work_x_low_q) & (end_x <= $signed({1'b0, work_x_high_q}))
                  & (end_y >= work_y_low_q) & (end_y <= $signed({1'b0, work_y_high_q}));
    end
  end

  always_ff @(posedge clk) begin
    match_q <= match;
  end

  // second cycle: join the oldest match, else append
  logic [WINDOW-1:0] match_by_age;
  logic [WINDOW-1:0] first_by_age;
  logic [WINDOW-1:0] join_slot;
  logic              any_match;

  always_comb begin
    logic seen;
    for (int age = 0; age < WINDOW; age++) begin
      match_by_age[age] = match_q[3'(age) + head_q];
    end
    seen = 1'b0;
    for (int age = 0; age < WINDOW; age++) begin
      first_by_age[age] = match_by_age[age] & ~seen;
      seen = seen | match_by_age[age];
    end
    any_match = seen;
    for (int slot = 0; slot < WINDOW; slot++) begin
      join_slot[slot] = first_by_age[3'(slot) - head_q];
    end
  end

  logic       send_free;
  logic       segment_step;
  logic       window_full;
  logic       join_step;
  logic       append_step;
  logic       evict_step;
  logic       flush_step;
  logic       trailer_step;
  logic [2:0] tail;

  assign window_full = count_q == 4'(WINDOW);
  assign tail = head_q + count_q[2:0];
  assign segment_step = work_valid_q & ~work_eof_q & work_compared_q;
  assign join_step = segment_step & any_match;
  assign append_step = segment_step & ~any_match & (~window_full | send_free);
  assign evict_step = append_step & window_full;
  assign flush_step = work_valid_q & work_eof_q & (count_q != '0) & send_free;
  assign trailer_step = work_valid_q & work_eof_q & (count_q == '0) & send_free;
  assign work_done = join_step | append_step | trailer_step;

  for (genvar slot = 0; slot < WINDOW; slot++) begin : g_window
    logic append_here;
    logic start_clock;
    logic end_clock;

    assign append_here = append_step & (tail == 3'(slot));

    lsd_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (append_here),
      .test_enable (scan_en),
      .gated_clk   (start_clock)
    );

    lsd_clock_gate u_end_gate (
      .clk         (clk),
      .enable      (append_here | (join_step & join_slot[slot])),
      .test_enable (scan_en),
      .gated_clk   (end_clock)
    );

    logic [11:0] x0_q;
    logic [11:0] y0_q;
    logic [2:0]  class_q;
    logic [11:0] x1_q;
    logic [11:0] y1_q;

    always_ff @(posedge start_clock) begin
      x0_q <= work_segment_q.x0;
      y0_q <= work_segment_q.y0;
      class_q <= work_segment_q.class_id;
    end

    always_ff @(posedge end_clock) begin
      x1_q <= work_segment_q.x1;
      y1_q <= work_segment_q.y1;
    end

    assign window_x0_q[slot] = x0_q;
    assign window_y0_q[slot] = y0_q;
    assign window_class_q[slot] = class_q;
    assign window_x1_q[slot] = x1_q;
    assign window_y1_q[slot] = y1_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q <= '0;
      count_q <= '0;
    end else begin
      if (evict_step | flush_step) begin
        head_q <= head_q + 3'd1;
      end
      if (append_step & ~window_full) begin
        count_q <= count_q + 4'd1;
      end else if (flush_step) begin
        count_q <= count_q - 4'd1;
      end
    end
  end

  // send stage: oldest window segment or trailer, then the length
  logic        send_valid_q;
  logic        send_trailer_q;
  segment_t    send_segment_q;
  logic [5:0]  send_info_q;
  logic        send;
  logic        out_valid_q;
  out_item_t   out_item_q;
  logic        out_free;

  assign send = evict_step | flush_step | trailer_step;
  assign out_free = ~out_valid_q | out_ready;
  assign send_free = ~send_valid_q | out_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_valid_q <= 1'b0;
    end else if (send_free) begin
      send_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      send_trailer_q <= trailer_step;
      send_segment_q.x0 <= window_x0_q[head_q];
      send_segment_q.y0 <= window_y0_q[head_q];
      send_segment_q.x1 <= window_x1_q[head_q];
      send_segment_q.y1 <= window_y1_q[head_q];
      send_segment_q.class_id <= window_class_q[head_q];
      send_info_q <= {work_segment_q.class_id[1:0], work_tag_q};
    end
  end

  logic [11:0] send_width;
  logic [11:0] send_height;
  logic [63:0] send_data;

  assign send_width = (send_segment_q.x1 >= send_segment_q.x0) ? send_segment_q.x1 - send_segment_q.x0 : send_segment_q.x0 - send_segment_q.x1;
  assign send_height = (send_segment_q.y1 >= send_segment_q.y0) ? send_segment_q.y1 - send_segment_q.y0 : send_segment_q.y0 - send_segment_q.y1;

  always_comb begin
    if (send_trailer_q) begin
      send_data = {58'd0, send_info_q};
    end else begin
      send_data = {send_segment_q.x0, send_segment_q.y0, send_segment_q.x1, send_segment_q.y1, {1'b0, send_width} + {1'b0, send_height}, send_segment_q.class_id};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= send_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free & send_valid_q) begin
      out_item_q.trailer <= send_trailer_q;
      out_item_q.data <= send_data;
    end
  end

  assign out_valid = out_valid_q;
  assign out_item = out_item_q;

endmodule
