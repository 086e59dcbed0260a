// Stands in for the kit's model, which ORs a write into the old word. A read
// returns the word as it was before the edge, and rd_out is unknown after an
// edge with ce_in low.
module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];
  integer index;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
    else if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end
    else begin
      // unknown control may have written anywhere
      if (we_in !== 1'b0)
        for (index = 0; index < 256; index = index + 1)
          mem[index] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end
  end

endmodule
