module lsd_pixel_in
  import lsd_pkg::*;
(
  input  logic            clk,
  input  logic            reset,

  input  logic [7:0]      s_axis_pix_tdata,
  input  logic            s_axis_pix_tvalid,
  output logic            s_axis_pix_tready,
  input  logic            s_axis_pix_tuser,
  input  logic            s_axis_pix_tlast,

  input  logic            settings_valid,
  input  settings_t       settings_next,
  output logic            frame_start,
  input  logic            room,

  output logic            out_valid,
  output logic [7:0]      out_pixel,
  output logic [11:0]     out_x,
  output logic [11:0]     out_y,
  output logic            out_sof,
  output logic            out_eof,
  output logic            out_last,
  output logic            out_malformed,
  output settings_t       frame_settings
);

  // pin registers
  logic [7:0]  pin_data;
  logic        pin_valid;
  logic        pin_user;
  logic        pin_last;
  logic        ready_q;
  logic        ready_seen;
  logic        pin_accepted;

  always_ff @(posedge clk) begin
    pin_data <= s_axis_pix_tdata;
    pin_valid <= s_axis_pix_tvalid;
    pin_user <= s_axis_pix_tuser;
    pin_last <= s_axis_pix_tlast;
  end

  assign s_axis_pix_tready = ready_q & ~reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= s_axis_pix_tready;
    end
  end

  assign pin_accepted = pin_valid & ready_seen;
  assign frame_start = pin_accepted & pin_user;

  // settings of the next frame, clamped to the supported sizes
  settings_t settings_clamped;

  always_comb begin
    settings_clamped = settings_next;
    if (settings_next.width16 < 8'd2) begin
      settings_clamped.width16 = 8'd2;
    end else if (settings_next.width16 > 8'd240) begin
      settings_clamped.width16 = 8'd240;
    end
    if (settings_next.height < 12'd16) begin
      settings_clamped.height = 12'd16;
    end
  end

  // two frame starts can be accepted before the first is placed, and their sets are held in turn
  settings_t [1:0] settings_held;
  logic      held_write;
  logic      held_read;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      settings_held[held_write] <= settings_clamped;
    end
  end

  // up to two pixels can still arrive after a fill or cut begins, because ready is registered
  logic [1:0]  queue_count;
  logic [9:0]  queue_entry0;
  logic [9:0]  queue_entry1;
  logic [9:0]  pin_entry;
  logic [9:0]  head;
  logic        head_valid;
  logic        head_user;
  logic        head_last;
  logic [7:0]  head_data;

  assign pin_entry = {pin_user, pin_last, pin_data};
  assign head = (queue_count != 2'd0) ? queue_entry0 : pin_entry;
  assign head_valid = (queue_count != 2'd0) | pin_accepted;
  assign head_user = head[9];
  assign head_last = head[8];
  assign head_data = head[7:0];

  // frame state
  logic        frame_active;
  logic        filling;
  logic        cutting;
  logic        discarding;
  logic        malformed;
  logic        stray;
  logic [11:0] x;
  logic [11:0] y;
  logic [7:0]  width16_last;
  logic [11:0] height_last;
  logic        line_end;
  logic        frame_end;

  // widths are whole words of 16 pixels, so the last x of a line ends in 4'hf
  assign line_end = (x == {width16_last, 4'hf});
  assign frame_end = (y == height_last);

  // action for this cycle
  logic fill_step;
  logic cut_begin;
  logic start;
  logic discard_free;
  logic discard_line;
  logic place;
  logic consume;

  always_comb begin
    fill_step = 1'b0;
    cut_begin = 1'b0;
    start = 1'b0;
    discard_free = 1'b0;
    discard_line = 1'b0;
    place = 1'b0;
    if (filling) begin
      // the fill waits for room in the run queue because filled pixels can still make runs
      fill_step = room;
    end else if (head_valid) begin
      if (head_user) begin
        if (frame_active && x != 12'd0) begin
          cut_begin = 1'b1;
        end else begin
          start = 1'b1;
        end
      end else if (!frame_active) begin
        discard_free = 1'b1;
      end else if (discarding) begin
        discard_line = 1'b1;
      end else begin
        place = 1'b1;
      end
    end
  end

  assign consume = start | discard_free | discard_line | place;

  // queue update
  logic       push;
  logic       pop;
  logic [1:0] queue_count_next;

  assign pop = consume & (queue_count != 2'd0);
  assign push = pin_accepted & ~(consume & (queue_count == 2'd0));
  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (queue_count == 2'd2) begin
        queue_entry0 <= queue_entry1;
      end else begin
        queue_entry0 <= pin_entry;
      end
      if (push) begin
        queue_entry1 <= pin_entry;
      end
    end else if (push) begin
      if (queue_count == 2'd0) begin
        queue_entry0 <= pin_entry;
      end else begin
        queue_entry1 <= pin_entry;
      end
    end
  end

  // frame regularization
  logic start_malformed;
  logic place_malformed;

  assign start_malformed = stray | head_last;
  assign place_malformed = malformed | (line_end ? ~head_last : head_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_active <= 1'b0;
      filling <= 1'b0;
      cutting <= 1'b0;
      discarding <= 1'b0;
      malformed <= 1'b0;
      stray <= 1'b0;
      x <= 12'd0;
      y <= 12'd0;
    end else if (fill_step) begin
      if (!line_end) begin
        x <= x + 12'd1;
      end else begin
        filling <= 1'b0;
        cutting <= 1'b0;
        x <= 12'd0;
        y <= y + 12'd1;
        if (cutting || frame_end) begin
          frame_active <= 1'b0;
        end
      end
    end else if (cut_begin) begin
      filling <= 1'b1;
      cutting <= 1'b1;
      malformed <= 1'b1;
    end else if (start) begin
      frame_active <= 1'b1;
      filling <= head_last;
      discarding <= 1'b0;
      malformed <= start_malformed;
      stray <= 1'b0;
      x <= 12'd1;
      y <= 12'd0;
    end else if (discard_free) begin
      stray <= 1'b1;
    end else if (discard_line) begin
      if (head_last) begin
        discarding <= 1'b0;
      end
    end else if (place) begin
      malformed <= place_malformed;
      if (!line_end) begin
        x <= x + 12'd1;
        filling <= head_last;
      end else begin
        x <= 12'd0;
        y <= y + 12'd1;
        if (frame_end) begin
          frame_active <= 1'b0;
        end else begin
          discarding <= ~head_last;
        end
      end
    end
  end

  // frame settings, taken when the first pixel starts the frame
  settings_t start_settings;

  assign start_settings = (queue_count != 2'd0) ? settings_held[held_read] : settings_clamped;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_write <= 1'b0;
      held_read <= 1'b0;
    end else begin
      held_write <= held_write ^ frame_start;
      held_read <= held_read ^ start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      frame_settings <= start_settings;
      width16_last <= start_settings.width16 - 8'd1;
      height_last <= start_settings.height - 12'd1;
    end
  end

  // output slot
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= fill_step | start | place;
    end
  end

  always_ff @(posedge clk) begin
    out_pixel <= fill_step ? 8'd0 : head_data;
    out_x <= start ? 12'd0 : x;
    out_y <= start ? 12'd0 : y;
    out_sof <= start;
    out_last <= ~start & line_end;
    if (start) begin
      // the end of a frame cut at a line boundary rides on the next frame's first slot
      out_eof <= frame_active;
      out_malformed <= 1'b1;
    end else if (fill_step) begin
      out_eof <= line_end & (cutting | frame_end);
      out_malformed <= 1'b1;
    end else begin
      out_eof <= line_end & frame_end;
      out_malformed <= place_malformed;
    end
  end

  // ready for the next cycle
  logic filling_next;

  assign filling_next = cut_begin | (filling & ~(fill_step & line_end)) | (start & head_last) | (place & head_last & ~line_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= settings_valid & room & (queue_count_next == 2'd0) & ~filling_next;
    end
  end

  // checks
  logic [5:0] cycles_since_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycles_since_start <= 6'd63;
    end else if (start) begin
      cycles_since_start <= 6'd0;
    end else if (cycles_since_start != 6'd63) begin
      cycles_since_start <= cycles_since_start + 6'd1;
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(push && queue_count == 2'd2 && !pop));
      assert (!(start && cycles_since_start < 6'd31));
    end
  end

endmodule
