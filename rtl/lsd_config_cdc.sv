module lsd_config_cdc
  import lsd_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_reset,
  input  logic       clk,
  input  logic       reset,
  input  logic       scan_en,

  input  settings_t  staged,
  input  logic       commit_request,
  output logic       busy,
  output logic       deferred,
  output logic [3:0] held_tag,

  output logic       settings_valid,
  output settings_t  settings_next,
  input  logic       frame_start
);

  settings_t held;
  logic      request;
  logic      acknowledge;
  logic      reload;

  // ring side
  logic acknowledge_seen;
  logic reload_seen;
  logic idle;
  logic commit_now;
  logic reload_now;
  logic held_clk;

  lsd_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  lsd_sync u_reload_sync (
    .clk      (ring_clk),
    .data_in  (reload),
    .data_out (reload_seen)
  );

  // A set is offered only after the last acknowledge has fallen, so a stale
  // acknowledge left by a ring reset is never taken for the new request.
  assign idle = ~request & ~acknowledge_seen;
  assign commit_now = idle & (commit_request | deferred);
  assign reload_now = idle & reload_seen & ~commit_request & ~deferred;

  assign busy = request | acknowledge_seen | deferred;
  assign held_tag = held.tag;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      request <= 1'b0;
    end
    else if (request & acknowledge_seen) begin
      request <= 1'b0;
    end
    else if (commit_now | reload_now) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      deferred <= 1'b0;
    end
    else if (idle) begin
      deferred <= 1'b0;
    end
    else if (commit_request) begin
      deferred <= 1'b1;
    end
  end

  lsd_clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (commit_now | ring_reset),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (ring_reset) begin
      held <= SETTINGS_RESET;
    end
    else begin
      held.t_low <= staged.t_low;
      held.t_high <= staged.t_high;
      held.width16 <= staged.width16;
      held.height <= staged.height;
      held.min_length <= staged.min_length;
      held.merge_dx <= staged.merge_dx;
      held.merge_dy <= staged.merge_dy;
      held.tag <= held.tag + 4'd1;
    end
  end

  // main side
  logic request_seen;
  logic request_seen_last;
  logic take;
  logic next_clk;

  lsd_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  always_ff @(posedge clk) begin
    request_seen_last <= request_seen;
  end

  // Copy on the rising request only, while the held set is certainly stable.
  // A request that is already high when the main reset ends is acknowledged
  // without a copy, and the reload that follows fetches the set again.
  assign take = request_seen & ~request_seen_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
      settings_valid <= 1'b0;
      reload <= 1'b0;
    end
    else begin
      acknowledge <= request_seen;
      if (take) begin
        settings_valid <= 1'b1;
      end
      reload <= ~settings_valid & ~take;
    end
  end

  lsd_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    settings_next <= held;
  end

  // handshake checks
  logic      request_last;
  logic      acknowledge_seen_last;
  settings_t held_last;

  always_ff @(posedge ring_clk) begin
    request_last <= request;
    acknowledge_seen_last <= acknowledge_seen;
    held_last <= held;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset) begin
      held_stable: assert (!(request && request_last) || held == held_last);
      request_after_acknowledge: assert (!(request && !request_last && acknowledge_seen_last));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      frame_after_settings: assert (!frame_start || settings_valid);
    end
  end

endmodule
