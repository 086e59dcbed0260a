module dorab_lsd_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int COMMAND_DEPTH = 4096;
  localparam int BEAT_DEPTH = 262144;
  localparam int ITEM_DEPTH = 16384;
  localparam int STALL_LIMIT = 60000;
  localparam int CYCLE_LIMIT = 4000000;
  localparam int IDLE_TAIL = 3000;
  localparam real RING_PERIOD_NS = 10.0;

  // command codes of tests/cases/*.cmd.hex
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_PIXELS = 8'h01;
  localparam logic [7:0] OP_IDLE = 8'h02;
  localparam logic [7:0] OP_PIXEL_WAIT = 8'h03;
  localparam logic [7:0] OP_PIXEL_GAPS = 8'h04;
  localparam logic [7:0] OP_SEG_READY = 8'h05;
  localparam logic [7:0] OP_RING_READY = 8'h06;
  localparam logic [7:0] OP_RING_GAPS = 8'h07;
  localparam logic [7:0] OP_FULL_RATE = 8'h08;
  localparam logic [7:0] OP_RING_WRITE = 8'h10;
  localparam logic [7:0] OP_RING_READ = 8'h11;
  localparam logic [7:0] OP_RING_WAIT_IDLE = 8'h13;
  localparam logic [7:0] OP_RING_PASS = 8'h14;
  localparam logic [7:0] OP_RING_RESET = 8'h15;
  localparam logic [7:0] OP_RING_SYNC = 8'h16;
  localparam logic [7:0] OP_DRAIN = 8'h20;
  localparam logic [7:0] OP_CHECK = 8'h21;
  localparam logic [7:0] OP_ARM_RESET = 8'h22;
  localparam logic [7:0] OP_PHASE = 8'h23;
  localparam logic [7:0] OP_RESET_RELEASE = 8'h24;
  localparam logic [7:0] OP_HEADER = 8'h7F;

  localparam logic [7:0] REG_CONTROL = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;

  // clocks and resets
  real period_ns = 1.176;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [7:0] s_axis_pix_tdata = '0;
  logic s_axis_pix_tvalid = 1'b0;
  logic s_axis_pix_tready;
  logic s_axis_pix_tuser = 1'b0;
  logic s_axis_pix_tlast = 1'b0;
  logic [63:0] m_axis_seg_tdata;
  logic m_axis_seg_tvalid;
  logic m_axis_seg_tready = 1'b0;
  logic m_axis_seg_tlast;
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic ring_out_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  dorab_lsd dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .s_axis_pix_tdata(s_axis_pix_tdata),
    .s_axis_pix_tvalid(s_axis_pix_tvalid),
    .s_axis_pix_tready(s_axis_pix_tready),
    .s_axis_pix_tuser(s_axis_pix_tuser),
    .s_axis_pix_tlast(s_axis_pix_tlast),
    .m_axis_seg_tdata(m_axis_seg_tdata),
    .m_axis_seg_tvalid(m_axis_seg_tvalid),
    .m_axis_seg_tready(m_axis_seg_tready),
    .m_axis_seg_tlast(m_axis_seg_tlast),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  string test_name = "workload";
  int unsigned seed = 1;
  bit verbose = 1'b0;
  logic [63:0] command_memory [COMMAND_DEPTH];
  logic [11:0] beat_memory [BEAT_DEPTH];
  logic [67:0] item_memory [ITEM_DEPTH];
  int beat_count = 0;
  int item_count = 0;

  function automatic logic [31:0] shuffle(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  logic [31:0] pixel_random = 32'h1;
  logic [31:0] segment_random = 32'h2;
  logic [31:0] ring_random = 32'h3;
  logic [31:0] reset_random = 32'h4;

  function automatic string describe(input logic [67:0] item);
    if (item[64])
      return $sformatf("trailer %h (count %0d tag %0d evicted %0d malformed %0d abort %0d)", item[63:0],
                       item[63:32], item[31:28], item[18], item[17], item[16]);
    return $sformatf("descriptor %h (%0d,%0d)-(%0d,%0d) length %0d class %0d", item[63:0],
                     item[63:52], item[51:40], item[39:28], item[27:16], item[15:3], item[2:0]);
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL %s at %0.3f ns", message, $realtime);
    $finish;
  endtask

  // state between processes
  int beat_next = 0;
  int pixel_queue [$];
  int pixel_beats_left = 0;
  int pixel_idle_left = 0;
  int pixel_gap_mode = 0;
  int pixel_gap_left = 0;
  bit full_rate = 1'b0;
  longint pixels_accepted = 0;
  realtime first_accept_ns = -1.0;
  realtime last_accept_ns = -1.0;

  int seg_ptr = 0;
  int phase_end = 0;
  int armed_item = -1;
  int seg_ready_mode = 0;
  int seg_ready_param = 0;

  logic [63:0] ring_operations [$];
  logic [15:0] ring_expected [$];
  logic [7:0] ring_transmit [$];
  int ring_ready_mode = 0;
  int ring_gap_mode = 0;
  logic [7:0] ring_last_packet [4];
  int ring_packets_received = 0;
  int ring_packets_sent = 0;
  logic [7:0] staged [16];
  logic [3:0] tag = 4'd0;

  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_in_reset = 1'b0;

  bit reset_request = 1'b0;
  int reset_window = 0;
  bit reset_both = 1'b0;
  bit reset_hold = 1'b0;
  bit reset_release = 1'b0;
  bit main_reset_seen = 1'b0;
  bit main_reset_done = 1'b0;
  int main_resets = 0;

  longint cycle = 0;
  longint last_activity = 0;
  bit ring_activity = 1'b0;

  // ring register model
  function automatic logic [7:0] register_mask(input logic [7:0] address);
    case (address)
      8'h05, 8'h07: return 8'h07;
      8'h0A: return 8'h0F;
      8'h0C: return 8'h1F;
      default: return 8'hFF;
    endcase
  endfunction

  function automatic void reset_registers();
    staged[4] = 8'h40;
    staged[5] = 8'h00;
    staged[6] = 8'h80;
    staged[7] = 8'h00;
    staged[8] = 8'h78;
    staged[9] = 8'h38;
    staged[10] = 8'h04;
    staged[11] = 8'h10;
    staged[12] = 8'h00;
    staged[13] = 8'h02;
    staged[14] = 8'h02;
    tag = 4'd0;
  endfunction

  // returns {mask, value} of a read
  function automatic logic [15:0] read_register(input logic [7:0] address);
    case (address)
      8'h00: return {8'hFF, 8'h4C};
      8'h01: return {8'hFF, 8'h01};
      8'h02: return {8'hFF, 8'h00};
      8'h03: return {8'hFC, tag, 4'h0};
      8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E:
        return {8'hFF, staged[address[3:0]]};
      default: return {8'hFF, 8'h00};
    endcase
  endfunction

  function automatic void write_register(input logic [7:0] address, input logic [7:0] data);
    if (address >= 8'h04 && address <= 8'h0E)
      staged[address[3:0]] = data & register_mask(address);
    else if (address == REG_CONTROL && data[0])
      tag = tag + 4'd1;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(RING_PERIOD_NS * 0.37);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // load the case
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    pixel_random = 32'h9E3779B9 ^ (seed * 32'd2654435761);
    segment_random = shuffle(pixel_random ^ 32'h51ED270B);
    ring_random = shuffle(segment_random ^ 32'h2545F491);
    reset_random = shuffle(ring_random ^ 32'h68E31DA4);
    reset_registers();
    for (int i = 0; i < COMMAND_DEPTH; i++)
      command_memory[i] = '0;
    $readmemh({"tests/cases/", test_name, ".cmd.hex"}, command_memory);
    $readmemh({"tests/cases/", test_name, ".pix.hex"}, beat_memory);
    $readmemh({"tests/cases/", test_name, ".seg.hex"}, item_memory);
    if (command_memory[0][63:56] != OP_HEADER)
      fail({"no case header in tests/cases/", test_name, ".cmd.hex"});
    beat_count = int'(command_memory[0][55:32]);
    item_count = int'(command_memory[0][31:0]);
    if (beat_count >= BEAT_DEPTH || item_count >= ITEM_DEPTH)
      fail("case too large for the bench memories");
    if (beat_memory[beat_count] != 12'hFFF)
      fail("pixel file does not end where the header says");
    if (item_memory[item_count] != {4'hF, 64'h0})
      fail("expected-item file does not end where the header says");
    phase_end = item_count;
    $display("test %s seed %0d: %0d beats, %0d expected items, clk %0.3f ns", test_name, seed,
             beat_count, item_count, period_ns);
  end

  // power-up, then main resets on request
  initial begin
    // the ring pin is held for at least these four edges too, so the ring domain is in reset
    // before the main domain asks it for settings
    repeat (4) @(posedge ring_clk);
    reset_random = shuffle(reset_random);
    repeat (reset_random % 6) @(posedge clk);
    reset_random = shuffle(reset_random);
    #(period_ns * (0.05 + 0.9 * real'(reset_random % 1000) / 1000.0));
    rst_n = 1'b1;
    forever begin
      while (!reset_request)
        @(posedge clk);
      reset_request = 1'b0;
      reset_random = shuffle(reset_random);
      repeat (reset_random % (reset_window + 1)) @(posedge clk);
      reset_random = shuffle(reset_random);
      #(period_ns * (0.05 + 0.9 * real'(reset_random % 1000) / 1000.0));
      rst_n = 1'b0;
      main_reset_seen = 1'b1;
      main_resets++;
      if (reset_both) begin
        ring_rst_n = 1'b0;
        reset_registers();
        $display("main and ring reset at %0.3f ns, %0d items received", $realtime, seg_ptr);
      end else begin
        $display("main reset at %0.3f ns, %0d items received", $realtime, seg_ptr);
      end
      reset_random = shuffle(reset_random);
      if (reset_both) begin
        repeat (56 + reset_random % 16) @(posedge clk);
      end else if (reset_hold) begin
        repeat (4) @(posedge clk);
        while (!reset_release)
          @(posedge clk);
        reset_release = 1'b0;
      end else begin
        repeat (4 + reset_random % 12) @(posedge clk);
      end
      reset_random = shuffle(reset_random);
      #(period_ns * (0.05 + 0.9 * real'(reset_random % 1000) / 1000.0));
      rst_n = 1'b1;

      // the ring pin follows later, so the main domain must wait for its reload
      if (reset_both) begin
        reset_random = shuffle(reset_random);
        repeat (60 + reset_random % 60) @(posedge clk);
        #(period_ns * 0.5);
        ring_rst_n = 1'b1;
      end
      main_reset_done = 1'b1;
    end
  end

  // main-domain monitor and watchdog
  int main_low_edges = 0;
  int main_high_edges = 0;
  bit main_in_reset = 1'b0;
  bit reload_due = 1'b1;
  bit seg_stalled = 1'b0;
  logic [64:0] seg_held = '0;

  always @(posedge clk) begin
    bit guarded;
    bit power_up;
    logic [67:0] seen;
    cycle++;
    power_up = cycle <= 2;

    if (!rst_n) begin
      main_low_edges++;
      main_high_edges = 0;
      if (main_low_edges == 2)
        main_in_reset = 1'b1;
    end else begin
      main_low_edges = 0;
      if (main_in_reset)
        main_high_edges++;
    end
    // transfers at the first two edges with the pin low are allowed, so outputs are judged
    // from the third edge until the second edge with the pin high
    guarded = (!rst_n && main_low_edges >= 3) || (rst_n && main_in_reset);
    if (guarded && s_axis_pix_tready !== 1'b0)
      fail("s_axis_pix_tready high while the main domain is in reset");
    if (guarded && m_axis_seg_tvalid !== 1'b0)
      fail("m_axis_seg_tvalid high while the main domain is in reset");
    if (rst_n && main_in_reset && main_high_edges == 2)
      main_in_reset = 1'b0;

    if (!rst_n)
      reload_due = 1'b1;
    else if (!main_in_reset && ring_rst_n && !ring_in_reset)
      reload_due = 1'b0;
    if (reload_due && rst_n && !main_in_reset && s_axis_pix_tready === 1'b1)
      fail("s_axis_pix_tready high before the ring domain could answer the reload");

    // a cut frame may stop anywhere, so the stream resumes at the next phase's abort trailer
    if (!rst_n && main_low_edges == 3 && armed_item >= 0) begin
      seg_ptr = armed_item;
      phase_end = item_count;
      armed_item = -1;
    end

    if (seg_stalled && rst_n && !guarded) begin
      if (m_axis_seg_tvalid !== 1'b1)
        fail($sformatf("m_axis_seg_tvalid fell while stalled, item %0d", seg_ptr));
      if ({m_axis_seg_tlast, m_axis_seg_tdata} !== seg_held)
        fail($sformatf("segment item changed while stalled: held %h now %h", seg_held,
                       {m_axis_seg_tlast, m_axis_seg_tdata}));
    end

    // whatever is taken at the first two edges after power-up is meaningless
    if (m_axis_seg_tvalid && m_axis_seg_tready && !guarded && !power_up) begin
      seen = {3'b000, m_axis_seg_tlast, m_axis_seg_tdata};
      if (seg_ptr >= phase_end)
        fail($sformatf("extra item %0d: %s", seg_ptr, describe(seen)));
      if (seen !== item_memory[seg_ptr])
        fail($sformatf("item %0d: expected %s, seen %s", seg_ptr, describe(item_memory[seg_ptr]),
                       describe(seen)));
      if (verbose)
        $display("%0.3f ns: item %0d %s", $realtime, seg_ptr, describe(seen));
      seg_ptr++;
      last_activity = cycle;
    end
    seg_stalled = rst_n && !guarded && m_axis_seg_tvalid && !m_axis_seg_tready;
    seg_held = {m_axis_seg_tlast, m_axis_seg_tdata};

    if (s_axis_pix_tvalid && s_axis_pix_tready)
      last_activity = cycle;
    if (ring_activity) begin
      ring_activity = 1'b0;
      last_activity = cycle;
    end
    if (cycle - last_activity > STALL_LIMIT)
      fail($sformatf("no transfer for %0d cycles: item %0d of %0d, beat %0d of %0d", STALL_LIMIT,
                     seg_ptr, item_count, beat_next, beat_count));
    if (cycle > CYCLE_LIMIT)
      fail("cycle limit reached");
  end

  // pixel master
  always @(posedge clk) begin
    bit holding;
    int work;
    holding = s_axis_pix_tvalid;
    if (full_rate && rst_n && s_axis_pix_tvalid && !s_axis_pix_tready)
      fail($sformatf("s_axis_pix_tready low at beat %0d with the segment stream always ready", beat_next));
    if (s_axis_pix_tvalid && s_axis_pix_tready) begin
      holding = 1'b0;
      beat_next++;
      pixel_beats_left--;
      pixels_accepted++;
      if (first_accept_ns < 0.0)
        first_accept_ns = $realtime;
      last_accept_ns = $realtime;
    end

    if (!rst_n) begin
      s_axis_pix_tvalid <= 1'b0;
      pixel_queue.delete();
      pixel_beats_left = 0;
      pixel_idle_left = 0;
      pixel_gap_left = 0;
    end else if (!holding) begin
      if (pixel_beats_left == 0 && pixel_idle_left == 0 && pixel_queue.size() > 0) begin
        work = pixel_queue.pop_front();
        if (work > 0)
          pixel_beats_left = work;
        else
          pixel_idle_left = -work;
      end
      pixel_random = shuffle(pixel_random);
      if (pixel_gap_mode == 1 && pixel_random[1:0] == 2'b00)
        pixel_gap_left = 1;
      else if (pixel_gap_mode == 2 && pixel_random[7:0] == 8'h00)
        pixel_gap_left = 20 + int'(pixel_random[15:8]);
      else if (pixel_gap_mode == 2 && pixel_random[3:0] == 4'h0)
        pixel_gap_left = 1;
      if (pixel_idle_left > 0) begin
        pixel_idle_left--;
        s_axis_pix_tvalid <= 1'b0;
      end else if (pixel_beats_left > 0 && pixel_gap_left == 0) begin
        s_axis_pix_tvalid <= 1'b1;
        s_axis_pix_tuser <= beat_memory[beat_next][9];
        s_axis_pix_tlast <= beat_memory[beat_next][8];
        s_axis_pix_tdata <= beat_memory[beat_next][7:0];
      end else begin
        s_axis_pix_tvalid <= 1'b0;
      end
      if (pixel_gap_left > 0)
        pixel_gap_left--;
    end
  end

  // segment ready patterns (READY_* in tests/gen_cases.py)
  int seg_level_left = 0;
  bit seg_level = 1'b1;
  bit seg_after_pulse = 1'b0;

  always @(posedge clk) begin
    int draw;
    segment_random = shuffle(segment_random);
    case (seg_ready_mode)
      1: m_axis_seg_tready <= segment_random[0];
      2: begin
        if (seg_level_left == 0) begin
          draw = int'(segment_random[6:0]) % 100;
          if (seg_after_pulse) begin
            seg_level = 1'b0;
            seg_level_left = 1 + int'(segment_random[9:8]);
            seg_after_pulse = 1'b0;
          end else if (draw < 45) begin
            seg_level = 1'b1;
            seg_level_left = 1;
            seg_after_pulse = 1'b1;
          end else if (draw < 60) begin
            seg_level = 1'b0;
            seg_level_left = 100 + int'(segment_random[17:9]);
          end else if (draw < 85) begin
            seg_level = 1'b1;
            seg_level_left = 5 + int'(segment_random[13:8]);
          end else begin
            seg_level = 1'b0;
            seg_level_left = 1 + int'(segment_random[12:8]);
          end
        end
        seg_level_left--;
        m_axis_seg_tready <= seg_level;
      end
      3: begin
        if (seg_ready_param > 0) begin
          seg_ready_param--;
          m_axis_seg_tready <= 1'b0;
        end else begin
          m_axis_seg_tready <= 1'b1;
        end
      end
      4: m_axis_seg_tready <= segment_random[2:0] == 3'b000;
      default: m_axis_seg_tready <= 1'b1;
    endcase
  end

  // ring-domain monitor
  longint ring_cycle = 0;
  int ring_byte_index = 0;
  int ring_ready_run = 0;
  bit ring_stalled = 1'b0;
  logic [7:0] ring_held = '0;

  always @(posedge ring_clk) begin
    bit guarded;
    bit power_up;
    logic [15:0] expected;
    ring_cycle++;
    power_up = ring_cycle <= 2;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges == 2)
        ring_in_reset = 1'b1;
    end else begin
      ring_low_edges = 0;
      if (ring_in_reset)
        ring_high_edges++;
    end
    guarded = (!ring_rst_n && ring_low_edges >= 3) || (ring_rst_n && ring_in_reset);
    if (guarded && ring_in_ready !== 1'b0)
      fail("ring_in_ready high while the ring domain is in reset");
    if (guarded && ring_out_valid !== 1'b0)
      fail("ring_out_valid high while the ring domain is in reset");
    if (ring_rst_n && ring_in_reset && ring_high_edges == 2)
      ring_in_reset = 1'b0;
    if (!ring_rst_n)
      ring_byte_index = 0;

    // one byte per cycle while the downstream node keeps up
    if (ring_rst_n && !ring_in_reset && ring_out_ready)
      ring_ready_run++;
    else
      ring_ready_run = 0;
    if (ring_ready_run > 8 && ring_in_ready !== 1'b1)
      fail("ring_in_ready low while ring_out_ready has been high for eight cycles");

    if (ring_stalled && ring_rst_n && !guarded) begin
      if (ring_out_valid !== 1'b1)
        fail("ring_out_valid fell while stalled");
      if (ring_out_data !== ring_held)
        fail($sformatf("ring_out_data changed while stalled: held %h now %h", ring_held, ring_out_data));
    end

    if (ring_out_valid && ring_out_ready && !guarded && !power_up) begin
      if (ring_expected.size() == 0)
        fail($sformatf("unexpected ring byte %h", ring_out_data));
      expected = ring_expected.pop_front();
      if ((ring_out_data & expected[15:8]) !== (expected[7:0] & expected[15:8]))
        fail($sformatf("ring byte %0d of packet %0d: expected %h (mask %h), seen %h", ring_byte_index,
                       ring_packets_received, expected[7:0], expected[15:8], ring_out_data));
      ring_last_packet[ring_byte_index] = ring_out_data;
      ring_byte_index = (ring_byte_index + 1) % 4;
      if (ring_byte_index == 0)
        ring_packets_received++;
      ring_activity = 1'b1;
    end
    ring_stalled = ring_rst_n && !guarded && ring_out_valid && !ring_out_ready;
    ring_held = ring_out_data;
  end

  // ring master
  always @(posedge ring_clk) begin
    bit holding;
    holding = ring_in_valid;
    if (ring_in_valid && ring_in_ready) begin
      holding = 1'b0;
      ring_activity = 1'b1;
    end
    ring_random = shuffle(ring_random);
    // nothing is offered while the pin is low, so the first byte after a reset starts a packet
    if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
    end else if (!holding) begin
      if (ring_transmit.size() > 0 && !(ring_gap_mode == 1 && ring_random[1:0] == 2'b00)) begin
        ring_in_data <= ring_transmit.pop_front();
        ring_in_valid <= 1'b1;
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
  end

  // ring ready patterns
  int ring_level_left = 0;
  bit ring_level = 1'b1;

  always @(posedge ring_clk) begin
    ring_random = shuffle(ring_random);
    case (ring_ready_mode)
      1: begin
        if (ring_level_left == 0) begin
          if (ring_level) begin
            ring_level = 1'b0;
            ring_level_left = ring_random[3] ? 1 + int'(ring_random[5:4]) : 8 + int'(ring_random[10:6]);
          end else begin
            ring_level = 1'b1;
            ring_level_left = ring_random[12] ? 1 : 2 + int'(ring_random[15:13]);
          end
        end
        ring_level_left--;
        ring_out_ready <= ring_level;
      end
      2: ring_out_ready <= ring_random[20];
      default: ring_out_ready <= 1'b1;
    endcase
  end

  // ring packets
  function automatic void ring_packet(input logic [7:0] hop, input logic [7:0] command,
                                      input logic [7:0] address, input logic [7:0] data,
                                      input logic [15:0] reply_data);
    logic [7:0] reply_hop;
    logic [7:0] reply_command;
    reply_hop = hop - 8'd1;
    reply_command = command;
    if (hop == 8'd0 && command == 8'h01)
      reply_command = 8'h81;
    if (hop == 8'd0 && command == 8'h02)
      reply_command = 8'h82;
    ring_expected.push_back({8'hFF, reply_hop});
    ring_expected.push_back({8'hFF, reply_command});
    ring_expected.push_back({8'hFF, address});
    ring_expected.push_back(reply_data);
    ring_transmit.push_back(hop);
    ring_transmit.push_back(command);
    ring_transmit.push_back(address);
    ring_transmit.push_back(data);
    ring_packets_sent++;
  endfunction

  function automatic bit ring_idle();
    return ring_transmit.size() == 0 && !ring_in_valid && ring_expected.size() == 0;
  endfunction

  initial begin
    logic [63:0] operation;
    logic [7:0] address;
    logic [7:0] data;
    logic [7:0] command;
    logic [7:0] hop;
    int polls;
    repeat (4) @(posedge ring_clk);
    ring_random = shuffle(ring_random);
    repeat (ring_random % 4) @(posedge ring_clk);
    ring_random = shuffle(ring_random);
    #(RING_PERIOD_NS * (0.05 + 0.9 * real'(ring_random % 1000) / 1000.0));
    ring_rst_n = 1'b1;
    forever begin
      while (ring_operations.size() == 0)
        @(negedge ring_clk);
      operation = ring_operations[0];
      address = operation[39:32];
      data = operation[7:0];
      case (operation[63:56])
        OP_RING_WRITE: begin
          ring_packet(8'd0, 8'h01, address, data, {8'hFF, data});
          write_register(address, data);
        end
        OP_RING_READ: begin
          ring_packet(8'd0, 8'h02, address, 8'h00, read_register(address));
        end
        OP_RING_WAIT_IDLE: begin
          polls = 0;
          forever begin
            ring_packet(8'd0, 8'h02, REG_STATUS, 8'h00, {8'h0C, 8'h00});
            while (!ring_idle())
              @(negedge ring_clk);
            if (ring_last_packet[3][1:0] == 2'b00) begin
              if (ring_last_packet[3][7:4] != tag)
                fail($sformatf("STATUS.TAG %0d after a commit, expected %0d", ring_last_packet[3][7:4], tag));
              break;
            end
            polls++;
            if (polls > 1000)
              fail($sformatf("STATUS stays busy: %h", ring_last_packet[3]));
            ring_random = shuffle(ring_random);
            repeat (1 + ring_random % 4) @(negedge ring_clk);
          end
        end
        OP_RING_PASS: begin
          for (int i = 0; i < int'(operation[31:0]); i++) begin
            ring_random = shuffle(ring_random);
            hop = ring_random[7:0];
            command = ring_random[15:8];
            address = ring_random[23:16];
            data = ring_random[31:24];
            if (hop == 8'd0 && (command == 8'h01 || command == 8'h02))
              command = 8'h40 | command;
            ring_packet(hop, command, address, data, {8'hFF, data});
          end
        end
        OP_RING_RESET: begin
          while (!ring_idle())
            @(negedge ring_clk);
          ring_random = shuffle(ring_random);
          repeat (ring_random % 4) @(posedge ring_clk);
          ring_random = shuffle(ring_random);
          #(RING_PERIOD_NS * (0.05 + 0.9 * real'(ring_random % 1000) / 1000.0));
          ring_rst_n = 1'b0;
          reset_registers();
          $display("ring reset at %0.3f ns", $realtime);
          ring_random = shuffle(ring_random);
          repeat (4 + ring_random % 6) @(posedge ring_clk);
          ring_random = shuffle(ring_random);
          #(RING_PERIOD_NS * (0.05 + 0.9 * real'(ring_random % 1000) / 1000.0));
          ring_rst_n = 1'b1;
        end
        default: fail($sformatf("bad ring command %h", operation));
      endcase
      void'(ring_operations.pop_front());
    end
  end

  // case sequencer
  initial begin
    logic [63:0] command;
    logic [7:0] code;
    logic [23:0] argument;
    logic [31:0] value;
    int pc;
    @(negedge clk);
    pc = 1;
    forever begin
      command = command_memory[pc];
      code = command[63:56];
      argument = command[55:32];
      value = command[31:0];
      pc++;
      if (pc >= COMMAND_DEPTH)
        fail("command file has no end");
      if (main_reset_seen && (code == OP_PIXELS || code == OP_IDLE || code == OP_PIXEL_WAIT ||
                              code == OP_DRAIN || code == OP_CHECK))
        continue;
      case (code)
        OP_PIXELS: pixel_queue.push_back(int'(value));
        OP_IDLE: pixel_queue.push_back(-int'(value));
        OP_PIXEL_WAIT: begin
          while (!main_reset_seen && (pixel_queue.size() > 0 || pixel_beats_left > 0 || pixel_idle_left > 0))
            @(negedge clk);
        end
        OP_PIXEL_GAPS: pixel_gap_mode = int'(argument);
        OP_SEG_READY: begin
          seg_ready_param = int'(value);
          seg_ready_mode = int'(argument);
        end
        OP_RING_READY: ring_ready_mode = int'(argument);
        OP_RING_GAPS: ring_gap_mode = int'(argument);
        OP_FULL_RATE: full_rate = argument[0];
        OP_RING_WRITE, OP_RING_READ, OP_RING_WAIT_IDLE, OP_RING_PASS, OP_RING_RESET:
          ring_operations.push_back(command);
        OP_RING_SYNC: begin
          while (ring_operations.size() > 0 || !ring_idle())
            @(negedge clk);
        end
        OP_DRAIN: begin
          while (!main_reset_seen && seg_ptr < int'(value))
            @(negedge clk);
        end
        OP_CHECK: begin
          if (seg_ptr != int'(value))
            fail($sformatf("%0d items received where %0d were due", seg_ptr, value));
        end
        OP_ARM_RESET: begin
          armed_item = int'(value);
          phase_end = int'(value);
          reset_window = int'(argument[19:0]);
          reset_both = argument[20];
          reset_hold = argument[21];
          main_reset_done = 1'b0;
          reset_request = 1'b1;

          // a held reset lets the case act while the main domain is in reset
          if (reset_hold)
            while (main_low_edges < 3)
              @(negedge clk);
        end
        OP_RESET_RELEASE: reset_release = 1'b1;
        OP_PHASE: begin
          while (!main_reset_done)
            @(negedge clk);
          main_reset_done = 1'b0;
          main_reset_seen = 1'b0;
          beat_next = int'(value);
        end
        OP_END: break;
        default: fail($sformatf("bad command %h at line %0d", command, pc - 1));
      endcase
    end

    while (seg_ptr < item_count)
      @(negedge clk);
    while (ring_operations.size() > 0 || !ring_idle())
      @(negedge clk);
    while (pixel_queue.size() > 0 || pixel_beats_left > 0 || pixel_idle_left > 0)
      @(negedge clk);
    seg_ready_mode = 0;
    repeat (IDLE_TAIL) @(negedge clk);
    if (beat_next != beat_count)
      fail($sformatf("%0d of %0d beats were sent", beat_next, beat_count));
    if (ring_byte_index != 0)
      fail("ring output stopped inside a packet");
    if (s_axis_pix_tready !== 1'b1)
      fail("s_axis_pix_tready low with the block idle");
    if (ring_in_ready !== 1'b1)
      fail("ring_in_ready low with the ring idle");
    if (test_name == "workload") begin
      $display("FIGURE throughput_mpixel_s %0.1f",
               real'(pixels_accepted) * 1000.0 / (last_accept_ns - first_accept_ns + period_ns));
      $display("FIGURE workload_start_ns %0.1f", first_accept_ns);
      $display("FIGURE workload_end_ns %0.1f", last_accept_ns);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("%0d items, %0d pixels accepted, %0d ring packets, %0d main resets", seg_ptr, pixels_accepted,
             ring_packets_received, main_resets);
    $display("BENCH PASS");
    $finish;
  end

endmodule
