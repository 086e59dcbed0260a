module lsd_run_extract
  import lsd_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  settings_t   frame_settings,

  input  logic        in_valid,
  input  logic        in_edge,
  input  logic [2:0]  in_class,
  input  logic [11:0] in_x,
  input  logic [11:0] in_y,
  input  logic        in_sof,
  input  logic        in_eof,
  input  logic        in_last,
  input  logic        in_malformed,

  output logic        token_valid,
  output token_t      token,
  input  logic        token_ready
);

  // run tracking
  logic        edge_here;
  logic        previous_edge;
  logic        run_begins;
  logic        run_ends;
  logic [11:0] run_start;
  logic [7:0][11:0] class_count;

  assign edge_here = in_valid & in_edge;
  assign run_begins = edge_here & ~previous_edge;
  // a run that reaches the last slot of a line ends there, because the next slot belongs to the next line
  assign run_ends = (in_valid & previous_edge & ~in_edge) | (edge_here & in_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_edge <= 1'b0;
    end else if (in_valid) begin
      previous_edge <= in_edge & ~in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (run_begins) begin
      run_start <= in_x;
    end
  end

  // class counts of the open run, read by the vote in the cycle after the run ends and before the next run can start
  always_ff @(posedge clk) begin
    if (edge_here) begin
      for (int k = 0; k < 8; k++) begin
        if (run_begins) begin
          class_count[k] <= (in_class == 3'(k)) ? 12'd1 : 12'd0;
        end else if (in_class == 3'(k)) begin
          class_count[k] <= class_count[k] + 12'd1;
        end
      end
    end
  end

  // line events
  logic        ended;
  logic        end_of_line;
  logic        end_of_frame;
  logic        start_of_frame;
  logic        ended_malformed;
  logic [11:0] ended_x;
  logic [11:0] ended_y;

  always_ff @(posedge clk) begin
    if (reset) begin
      ended <= 1'b0;
      end_of_line <= 1'b0;
      end_of_frame <= 1'b0;
      start_of_frame <= 1'b0;
    end else begin
      ended <= run_ends;
      end_of_line <= in_valid & in_last & (in_y >= 12'd6);
      end_of_frame <= in_valid & in_eof;
      start_of_frame <= in_valid & in_sof;
    end
  end

  always_ff @(posedge clk) begin
    ended_x <= in_edge ? in_x : in_x - 12'd1;
    ended_y <= in_y;
    ended_malformed <= in_malformed;
  end

  // majority vote, first two levels, ties to the lower class
  logic [11:0] pair_count [4];
  logic [2:0]  pair_class [4];
  logic [11:0] quad_count [2];
  logic [2:0]  quad_class [2];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (class_count[2 * p + 1] > class_count[2 * p]) begin
        pair_count[p] = class_count[2 * p + 1];
        pair_class[p] = 3'(2 * p + 1);
      end else begin
        pair_count[p] = class_count[2 * p];
        pair_class[p] = 3'(2 * p);
      end
    end
    for (int q = 0; q < 2; q++) begin
      if (pair_count[2 * q + 1] > pair_count[2 * q]) begin
        quad_count[q] = pair_count[2 * q + 1];
        quad_class[q] = pair_class[2 * q + 1];
      end else begin
        quad_count[q] = pair_count[2 * q];
        quad_class[q] = pair_class[2 * q];
      end
    end
  end

  logic        vote_run;
  logic        vote_line;
  logic        vote_frame;
  logic        vote_start;
  logic        vote_malformed;
  logic [11:0] vote_start_x;
  logic [11:0] vote_end_x;
  logic [11:0] vote_y;
  // the upper class bit of each half is known: 0 for classes 0 to 3, 1 for 4 to 7
  logic [1:0][11:0] vote_count;
  logic [1:0][1:0]  vote_class_low;

  always_ff @(posedge clk) begin
    if (reset) begin
      vote_run <= 1'b0;
      vote_line <= 1'b0;
      vote_frame <= 1'b0;
      vote_start <= 1'b0;
    end else begin
      vote_run <= ended;
      vote_line <= end_of_line;
      vote_frame <= end_of_frame;
      vote_start <= start_of_frame;
    end
  end

  always_ff @(posedge clk) begin
    vote_malformed <= ended_malformed;
    vote_start_x <= run_start - 12'd3;
    vote_end_x <= ended_x - 12'd3;
    vote_y <= ended_y - 12'd3;
    for (int q = 0; q < 2; q++) begin
      vote_count[q] <= quad_count[q];
      vote_class_low[q] <= quad_class[q][1:0];
    end
  end

  // final vote
  // the line, frame end and frame start tokens of a slot follow its run one, two and three cycles later, which keeps
  // every token of a line end and frame change apart at the token register
  logic [2:0]  majority;
  run_t        run;
  logic        line_pending;
  logic [11:0] line_y;
  logic        frame_pending;
  logic        frame_pending_late;
  logic        frame_malformed;
  logic        frame_malformed_late;
  logic [2:0]  start_pending;

  assign majority = (vote_count[1] > vote_count[0]) ? {1'b1, vote_class_low[1]} : {1'b0, vote_class_low[0]};
  assign run.xs = vote_start_x;
  assign run.xe = vote_end_x;
  assign run.y = vote_y;
  assign run.class_id = majority;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_pending <= 1'b0;
      frame_pending <= 1'b0;
      frame_pending_late <= 1'b0;
      start_pending <= 3'd0;
    end else begin
      line_pending <= vote_line;
      frame_pending <= vote_frame;
      frame_pending_late <= frame_pending;
      start_pending <= {start_pending[1:0], vote_start};
    end
  end

  always_ff @(posedge clk) begin
    line_y <= vote_y;
    frame_malformed <= vote_malformed;
    frame_malformed_late <= frame_malformed;
  end

  // token register
  frame_start_t start_payload;

  assign start_payload.min_length = frame_settings.min_length;
  assign start_payload.merge_dx = frame_settings.merge_dx;
  assign start_payload.merge_dy = frame_settings.merge_dy;
  assign start_payload.unused = 6'd0;
  assign start_payload.tag = frame_settings.tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= vote_run | line_pending | frame_pending_late | start_pending[2];
    end
  end

  always_ff @(posedge clk) begin
    if (vote_run) begin
      token.kind <= TOKEN_RUN;
      token.payload <= run;
    end else if (line_pending) begin
      token.kind <= TOKEN_EOL;
      token.payload <= {24'd0, line_y, 3'd0};
    end else if (frame_pending_late) begin
      token.kind <= TOKEN_EOF;
      token.payload <= {38'd0, frame_malformed_late};
    end else begin
      token.kind <= TOKEN_SOF;
      token.payload <= start_payload;
    end
  end

  // checks
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(token_valid && !token_ready));
      assert ({1'b0, vote_run} + {1'b0, line_pending} + {1'b0, frame_pending_late} + {1'b0, start_pending[2]} <= 2'd1);
      assert (!(run_ends && in_sof));
    end
  end

endmodule
