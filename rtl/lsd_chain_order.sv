module lsd_chain_order #(
  parameter int ENTRIES = 64,
  parameter int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   remove_valid,
  input  logic [INDEX_WIDTH-1:0] remove_index,
  input  logic                   run_pending,
  input  logic                   append,
  input  logic [INDEX_WIDTH-1:0] append_index,

  output logic [INDEX_WIDTH-1:0] head
);

  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);

  wire [INDEX_WIDTH-1:0]  slot_q [ENTRIES];
  logic [COUNT_WIDTH-1:0] count_q;

  // position of the index being removed, and every place behind it
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] behind;

  always_comb begin
    for (int position = 0; position < ENTRIES; position++) begin
      match[position] = remove_valid & (slot_q[position] == remove_index) & (COUNT_WIDTH'(position) < count_q);
    end
  end

  always_comb begin
    behind = match;
    for (int level = 0; level < $clog2(ENTRIES); level++) begin
      behind = behind | (behind << (1 << level));
    end
  end

  logic [COUNT_WIDTH-1:0] tail;

  assign tail = remove_valid ? count_q - 1'b1 : count_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_q <= '0;
    end else if (append & ~remove_valid) begin
      count_q <= count_q + 1'b1;
    end else if (remove_valid & ~append) begin
      count_q <= count_q - 1'b1;
    end
  end

  for (genvar position = 0; position < ENTRIES; position++) begin : g_slot
    logic [INDEX_WIDTH-1:0] next_slot;
    logic shift;
    logic slot_enable;
    logic slot_clock;

    if (position == ENTRIES - 1) begin : g_last
      assign next_slot = '0;
    end else begin : g_inner
      assign next_slot = slot_q[position + 1];
    end

    assign shift = remove_valid & behind[position];
    assign slot_enable = shift | (run_pending & ((count_q == COUNT_WIDTH'(position)) | (count_q == COUNT_WIDTH'(position + 1))));

    lsd_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    logic [INDEX_WIDTH-1:0] stored_q;

    always_ff @(posedge slot_clock) begin
      if (append & (tail == COUNT_WIDTH'(position))) begin
        stored_q <= append_index;
      end else if (shift) begin
        stored_q <= next_slot;
      end
    end

    assign slot_q[position] = stored_q;
  end

  assign head = slot_q[0];

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(append & ~remove_valid & (count_q == COUNT_WIDTH'(ENTRIES))));
      assert (!(remove_valid & ~|match));
    end
  end

endmodule
