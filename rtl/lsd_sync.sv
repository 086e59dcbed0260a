module lsd_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // no reset, so the pair keeps sampling through either domain's reset
  logic stage0;
  logic stage1;

  always_ff @(posedge clk) begin
    stage0 <= data_in;
    stage1 <= stage0;
  end

  assign data_out = stage1;

endmodule
