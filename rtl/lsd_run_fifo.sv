module lsd_run_fifo
  import lsd_pkg::*;
#(
  parameter int DEPTH = 32,
  parameter int THRESHOLD = 16
) (
  input  logic   clk,
  input  logic   reset,
  input  logic   scan_en,

  input  logic   token_valid,
  input  token_t token,
  output logic   token_ready,

  output logic   out_valid,
  output token_t out_token,
  input  logic   out_ready,

  output logic   room
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  wire [$bits(token_t)-1:0] stored [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic                     full_q;
  logic                     valid_q;
  logic                     room_q;

  logic push;
  logic pop;

  assign push = token_valid & ~full_q;
  assign pop = valid_q & out_ready;

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic word_clock;

    lsd_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (push & (write_pointer_q == POINTER_WIDTH'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    token_t stored_q;

    always_ff @(posedge word_clock) begin
      stored_q <= token;
    end

    assign stored[word] = stored_q;
  end

  logic [COUNT_WIDTH-1:0] count_next;

  assign count_next = count_q + COUNT_WIDTH'(push) - COUNT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      full_q <= 1'b0;
      valid_q <= 1'b0;
      room_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_next;
      full_q <= count_next == COUNT_WIDTH'(DEPTH);
      valid_q <= count_next != '0;
      room_q <= count_next <= COUNT_WIDTH'(DEPTH - THRESHOLD);
    end
  end

  assign token_ready = ~full_q;
  assign out_valid = valid_q;
  assign out_token = token_t'(stored[read_pointer_q]);
  assign room = room_q;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(token_valid & full_q));
    end
  end

endmodule
