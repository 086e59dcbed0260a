module lsd_segment_out
  import lsd_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  out_item_t   in_item,
  output logic        in_ready,

  output logic [63:0] m_axis_seg_tdata,
  output logic        m_axis_seg_tvalid,
  input  logic        m_axis_seg_tready,
  output logic        m_axis_seg_tlast
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [63:0] ABORT_TRAILER = 64'h0000_0000_0001_0000;

  typedef struct packed {
    logic        last;
    logic [63:0] data;
  } word_t;

  // descriptor count and trailer
  logic        abort_pending_q;
  logic        full_q;
  logic [31:0] descriptors_q;
  logic        accept;
  logic        push;
  word_t       push_word;

  assign in_ready = ~full_q & ~abort_pending_q;
  assign accept = in_valid & in_ready;
  assign push = accept | (abort_pending_q & ~full_q);

  always_comb begin
    if (abort_pending_q) begin
      push_word.last = 1'b1;
      push_word.data = ABORT_TRAILER;
    end else if (in_item.trailer) begin
      push_word.last = 1'b1;
      push_word.data = {descriptors_q, in_item.data[3:0], 9'd0, in_item.data[5], in_item.data[4], 17'd0};
    end else begin
      push_word.last = 1'b0;
      push_word.data = in_item.data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      abort_pending_q <= 1'b1;
      descriptors_q <= '0;
    end else begin
      if (~full_q) begin
        abort_pending_q <= 1'b0;
      end
      if (accept & ~in_item.trailer) begin
        descriptors_q <= descriptors_q + 32'd1;
      end else if (accept) begin
        descriptors_q <= '0;
      end
    end
  end

  // output queue
  wire [$bits(word_t)-1:0]  stored [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic                     queued_q;
  logic                     pop;

  for (genvar word = 0; word < DEPTH; word++) begin : g_word
    logic word_clock;

    lsd_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (push & (write_pointer_q == POINTER_WIDTH'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    word_t stored_q;

    always_ff @(posedge word_clock) begin
      stored_q <= push_word;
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
      queued_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_next;
      full_q <= count_next == COUNT_WIDTH'(DEPTH);
      queued_q <= count_next != '0;
    end
  end

  // two-entry output stage
  // the queue is popped on registered state only. the port's ready input
  // only selects what the port register loads, to act in the cycle in which
  // it is sampled through a single mux level.
  word_t queue_head;
  word_t port_q;
  word_t spare_q;
  logic  port_valid_q;
  logic  spare_valid_q;
  logic  port_load;
  logic  spare_clock;

  assign queue_head = word_t'(stored[read_pointer_q]);
  assign pop = queued_q & ~spare_valid_q;
  assign port_load = m_axis_seg_tready | ~port_valid_q;

  lsd_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_q <= queue_head;
  end

  word_t port_next;

  assign port_next = spare_valid_q ? spare_q : queue_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      port_q.last <= 1'b0;
    end else if (port_load) begin
      port_valid_q <= spare_valid_q | pop;
      spare_valid_q <= 1'b0;
      port_q.last <= port_next.last;
    end else begin
      spare_valid_q <= spare_valid_q | pop;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      port_q.data <= port_next.data;
    end
  end

  assign m_axis_seg_tdata = port_q.data;
  assign m_axis_seg_tlast = port_q.last;
  assign m_axis_seg_tvalid = port_valid_q & ~reset;

endmodule
