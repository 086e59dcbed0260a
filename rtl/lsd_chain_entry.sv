module lsd_chain_entry (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [11:0] run_xs,
  input  logic [11:0] run_xe,
  input  logic [2:0]  run_class,
  input  logic [11:0] xs_low,
  input  logic        xs_nonzero,
  input  logic [12:0] xe_high,
  input  logic [7:0]  class_mask,
  input  logic [11:0] line,
  input  logic        is_run,
  input  logic        is_eol,
  input  logic        is_eof,

  input  logic        open_target,
  input  logic        close_now,
  input  logic        extend_now,
  input  logic        open_now,
  input  logic        swap,

  output logic        passed,
  output logic        reach,
  output logic        open,
  output logic        cur,
  output logic [11:0] fxs,
  output logic [11:0] fxe,
  output logic [11:0] y0,
  output logic [11:0] lxs,
  output logic [11:0] lxe,
  output logic [2:0]  class_id
);

  logic open_q;
  logic prev_q;
  logic cur_q;
  logic [11:0] fxs_q;
  logic [11:0] fxe_q;
  logic [11:0] y0_q;
  logic [2:0]  class_q;
  logic [11:0] lxs_q;
  logic [11:0] lxe_q;

  // compare with the broadcast token
  logic left_of_run;
  logic right_reaches;
  logic class_ok;

  assign left_of_run = xs_nonzero & (lxe_q < xs_low);
  assign right_reaches = {1'b0, lxs_q} <= xe_high;
  assign class_ok = class_mask[class_q];

  assign passed = open_q & (is_eof | (prev_q & (is_eol | (is_run & left_of_run))));
  assign reach = open_q & prev_q & is_run & ~left_of_run & right_reaches & class_ok;

  // first run
  // the gate opens whenever this free entry is the open target of a pending
  // run, to keep late decisions off the enable. a free entry may therefore
  // take a run that opens nowhere, which is harmless.
  logic first_clock;

  lsd_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (open_target),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    fxs_q <= run_xs;
    fxe_q <= run_xe;
    y0_q <= line;
    class_q <= run_class;
  end

  // last run, loaded only by the winner or the opening run
  logic last_clock;
  logic last_load;

  assign last_load = open_now | extend_now;

  lsd_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (open_target | reach),
    .test_enable (scan_en),
    .gated_clk   (last_clock)
  );

  always_ff @(posedge last_clock) begin
    if (last_load) begin
      lxs_q <= run_xs;
      lxe_q <= run_xe;
    end
  end

  // line flags
  always_ff @(posedge clk) begin
    if (reset) begin
      open_q <= 1'b0;
      prev_q <= 1'b0;
      cur_q <= 1'b0;
    end else begin
      if (open_now) begin
        open_q <= 1'b1;
      end else if (close_now) begin
        open_q <= 1'b0;
      end

      if (last_load) begin
        prev_q <= 1'b0;
        cur_q <= 1'b1;
      end else if (swap) begin
        prev_q <= cur_q;
        cur_q <= 1'b0;
      end
    end
  end

  assign open = open_q;
  assign cur = cur_q;
  assign fxs = fxs_q;
  assign fxe = fxe_q;
  assign y0 = y0_q;
  assign lxs = lxs_q;
  assign lxe = lxe_q;
  assign class_id = class_q;

endmodule
