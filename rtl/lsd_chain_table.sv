module lsd_chain_table
  import lsd_pkg::*;
#(
  parameter int ENTRIES = 64
) (
  input  logic   clk,
  input  logic   reset,
  input  logic   scan_en,

  input  logic   token_valid,
  input  token_t token,
  output logic   token_ready,

  output logic   item_valid,
  output item_t  item,
  input  logic   item_ready
);

  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int ITEM_DEPTH = 4;
  localparam int CREDIT_WIDTH = $clog2(ITEM_DEPTH + 1);

  typedef struct packed {
    logic        cur;
    logic [2:0]  class_id;
    logic [11:0] fxs;
    logic [11:0] fxe;
    logic [11:0] y0;
    logic [11:0] lxs;
    logic [11:0] lxe;
  } chain_t;

  // input skid
  // token_ready comes from a register, which keeps the late consume decision
  // inside the table
  token_t skid_head;
  logic   skid_write_q;
  logic   skid_read_q;
  logic   skid_full_q;
  logic   skid_valid_q;
  logic   skid_push;
  logic   skid_take;
  logic   token_load;
  logic   consume;
  logic   token_valid_q;
  wire [$bits(token_t)-1:0] skid_word [2];

  assign token_ready = ~skid_full_q;
  assign skid_push = token_valid & ~skid_full_q;
  assign token_load = ~token_valid_q | consume;
  assign skid_take = skid_valid_q & token_load;

  for (genvar word = 0; word < 2; word++) begin : g_skid_word
    logic word_clock;

    lsd_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write_q == 1'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    token_t stored_q;

    always_ff @(posedge word_clock) begin
      stored_q <= token;
    end

    assign skid_word[word] = stored_q;
  end

  assign skid_head = token_t'(skid_word[skid_read_q]);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      skid_full_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_write_q <= ~skid_write_q;
      end
      if (skid_take) begin
        skid_read_q <= ~skid_read_q;
      end
      if (skid_push & ~skid_take) begin
        skid_full_q <= skid_valid_q;
        skid_valid_q <= 1'b1;
      end else if (skid_take & ~skid_push) begin
        skid_full_q <= 1'b0;
        skid_valid_q <= skid_full_q;
      end
    end
  end

  // token register, broadcast to every entry
  logic        is_run_q;
  logic        is_eol_q;
  logic        is_eof_q;
  logic        is_sof_q;
  logic [38:0] payload_q;
  logic [11:0] line_next_q;

  run_t        token_run;
  logic [7:0]  token_class_mask;

  assign token_run = run_t'(skid_head.payload);

  always_comb begin
    token_class_mask = '0;
    token_class_mask[token_run.class_id] = 1'b1;
    token_class_mask[token_run.class_id + 3'd1] = 1'b1;
    token_class_mask[token_run.class_id - 3'd1] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid_q <= 1'b0;
    end else if (token_load) begin
      token_valid_q <= skid_valid_q;
    end
  end

  // keep stops synthesis from merging the kind flags into a compare copy
  (* keep *)
  always_ff @(posedge clk) begin
    if (skid_take) begin
      is_run_q <= skid_head.kind == TOKEN_RUN;
      is_eol_q <= skid_head.kind == TOKEN_EOL;
      is_eof_q <= skid_head.kind == TOKEN_EOF;
      is_sof_q <= skid_head.kind == TOKEN_SOF;
      payload_q <= skid_head.payload;
      line_next_q <= token_run.y + 12'd1;
    end
  end

  run_t run_q;

  assign run_q = run_t'(payload_q);

  // compare copies of the token register
  // the entries' compare with the token closes the table's loop (token register, compare,
  // first pass and reach, consume, token load) in one cycle. each group of COPY_SPAN entries
  // reads its own copy of the compare fields, so that no net of that loop fans out to more
  // than COPY_SPAN entries. keep stops synthesis from merging the equal copies.
  localparam int COPY_SPAN = 8;
  localparam int COPIES = (ENTRIES + COPY_SPAN - 1) / COPY_SPAN;

  typedef struct packed {
    logic        is_run;
    logic        is_eol;
    logic        is_eof;
    logic [11:0] xs_low;
    logic        xs_nonzero;
    logic [12:0] xe_high;
    logic [7:0]  class_mask;
  } compare_t;

  compare_t compare_next;
  wire [$bits(compare_t)-1:0] compare_copy [COPIES];

  assign compare_next.is_run = skid_head.kind == TOKEN_RUN;
  assign compare_next.is_eol = skid_head.kind == TOKEN_EOL;
  assign compare_next.is_eof = skid_head.kind == TOKEN_EOF;
  assign compare_next.xs_low = token_run.xs - 12'd1;
  assign compare_next.xs_nonzero = token_run.xs != 12'd0;
  assign compare_next.xe_high = {1'b0, token_run.xe} + 13'd1;
  assign compare_next.class_mask = token_class_mask;

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_compare
    compare_t copy_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (skid_take) begin
        copy_q <= compare_next;
      end
    end

    assign compare_copy[copy] = copy_q;
  end

  // table state outside the entries
  logic [11:0] line_q;
  logic        evicted_q;
  logic        credit_ok_q;

  logic advance;

  assign advance = token_valid_q & credit_ok_q;

  // entries
  logic [ENTRIES-1:0] passed;
  logic [ENTRIES-1:0] reach;
  logic [ENTRIES-1:0] open;
  logic [ENTRIES-1:0] open_target;
  logic [ENTRIES-1:0] close_now;
  logic [ENTRIES-1:0] extend_now;
  logic [ENTRIES-1:0] open_now;
  wire [$bits(chain_t)-1:0] chain [ENTRIES];

  logic swap;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    chain_t   data;
    compare_t compare;

    assign compare = compare_t'(compare_copy[entry / COPY_SPAN]);

    lsd_chain_entry u_entry (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .run_xs      (run_q.xs),
      .run_xe      (run_q.xe),
      .run_class   (run_q.class_id),
      .xs_low      (compare.xs_low),
      .xs_nonzero  (compare.xs_nonzero),
      .xe_high     (compare.xe_high),
      .class_mask  (compare.class_mask),
      .line        (line_q),
      .is_run      (compare.is_run),
      .is_eol      (compare.is_eol),
      .is_eof      (compare.is_eof),
      .open_target (open_target[entry]),
      .close_now   (close_now[entry]),
      .extend_now  (extend_now[entry]),
      .open_now    (open_now[entry]),
      .swap        (swap),
      .passed      (passed[entry]),
      .reach       (reach[entry]),
      .open        (open[entry]),
      .cur         (data.cur),
      .fxs         (data.fxs),
      .fxe         (data.fxe),
      .y0          (data.y0),
      .lxs         (data.lxs),
      .lxe         (data.lxe),
      .class_id    (data.class_id)
    );

    assign chain[entry] = data;
  end

  // closes ahead of the run, and the run's own winner
  logic [ENTRIES-1:0]     pass_grant;
  logic [INDEX_WIDTH-1:0] pass_index;
  logic                   any_pass;
  logic [ENTRIES-1:0]     reach_grant;
  logic                   any_reach;

  lsd_find_first #(
    .WIDTH (ENTRIES)
  ) u_pass_first (
    .request (passed),
    .grant   (pass_grant),
    .index   (pass_index),
    .found   (any_pass)
  );

  lsd_find_first #(
    .WIDTH (ENTRIES)
  ) u_reach_first (
    .request (reach),
    .grant   (reach_grant),
    .index   (),
    .found   (any_reach)
  );

  // open target and victim, from registers only
  logic [ENTRIES-1:0]     free_grant;
  logic [INDEX_WIDTH-1:0] free_index;
  logic                   full;
  logic [INDEX_WIDTH-1:0] head;
  logic [ENTRIES-1:0]     head_select;

  lsd_find_first #(
    .WIDTH (ENTRIES)
  ) u_free_first (
    .request (~open),
    .grant   (free_grant),
    .index   (free_index),
    .found   ()
  );

  assign full = &open;

  always_comb begin
    head_select = '0;
    head_select[head] = 1'b1;
  end

  assign open_target = free_grant & {ENTRIES{token_valid_q & is_run_q}};

  // steps of the current token
  // an eviction is a close of its own. the run stays in the token register
  // and opens in the freed entry in the next cycle.
  logic unmatched;
  logic pass_step;
  logic run_step;
  logic open_step;
  logic evict_step;

  assign unmatched = is_run_q & ~any_pass & ~any_reach;
  assign pass_step = advance & any_pass;
  assign run_step = advance & is_run_q & ~any_pass;
  assign open_step = advance & unmatched & ~full;
  assign evict_step = advance & unmatched & full;
  assign swap = advance & is_eol_q & ~any_pass;
  assign consume = advance & ~any_pass & ~(unmatched & full);

  assign close_now = (pass_grant & {ENTRIES{pass_step}}) | (head_select & {ENTRIES{evict_step}});
  assign extend_now = reach_grant & {ENTRIES{run_step}};
  assign open_now = free_grant & {ENTRIES{open_step}};

  logic issue_close;
  logic issue_sof;
  logic issue_eof;
  logic issue;

  assign issue_close = pass_step | evict_step;
  assign issue_sof = advance & is_sof_q;
  assign issue_eof = advance & is_eof_q & ~any_pass;
  assign issue = issue_close | issue_sof | issue_eof;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_q <= 12'd3;
      evicted_q <= 1'b0;
    end else begin
      if (swap) begin
        line_q <= line_next_q;
      end else if (issue_sof | issue_eof) begin
        line_q <= 12'd3;
      end

      if (evict_step) begin
        evicted_q <= 1'b1;
      end else if (issue_sof | issue_eof) begin
        evicted_q <= 1'b0;
      end
    end
  end

  // opening order of the open chains
  logic                   record_select_q;
  logic [INDEX_WIDTH-1:0] record_index_q;

  lsd_chain_order #(
    .ENTRIES (ENTRIES)
  ) u_order (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .remove_valid (record_select_q),
    .remove_index (record_index_q),
    .run_pending  (token_valid_q & is_run_q),
    .append       (open_step),
    .append_index (free_index),
    .head         (head)
  );

  // closed chain readout
  // a closed entry is read in the cycle after its close, before it can be reused
  logic               record_valid_q;
  token_kind_t        record_kind_q;
  logic [ENTRIES-1:0] record_grant_q;
  logic [38:0]        record_data_q;
  logic [11:0]        record_line_q;
  chain_t             readout;
  logic [38:0]        issue_data;
  token_kind_t        issue_kind;
  wire [$bits(chain_t)-1:0] readout_bits;

  for (genvar field_bit = 0; field_bit < $bits(chain_t); field_bit++) begin : g_readout
    wire [ENTRIES-1:0] column;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_column
      assign column[entry] = chain[entry][field_bit];
    end

    assign readout_bits[field_bit] = |(column & record_grant_q);
  end

  assign readout = chain_t'(readout_bits);

  always_comb begin
    issue_data = '0;
    issue_kind = TOKEN_RUN;
    if (issue_sof) begin
      issue_data = payload_q;
      issue_kind = TOKEN_SOF;
    end else if (issue_eof) begin
      issue_data[1] = evicted_q;
      issue_data[0] = payload_q[0];
      issue_kind = TOKEN_EOF;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid_q <= 1'b0;
      record_select_q <= 1'b0;
    end else begin
      record_valid_q <= issue;
      record_select_q <= issue_close;
    end
  end

  always_ff @(posedge clk) begin
    record_kind_q <= issue_kind;
    record_grant_q <= any_pass ? pass_grant : head_select;
    record_index_q <= any_pass ? pass_index : head;
    record_data_q <= issue_data;
    record_line_q <= line_q;
  end

  logic        closed_valid_q;
  token_kind_t closed_kind_q;
  chain_t      closed_q;
  logic [11:0] closed_line_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      closed_valid_q <= 1'b0;
    end else begin
      closed_valid_q <= record_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    closed_kind_q <= record_kind_q;
    closed_q <= record_select_q ? readout : chain_t'({{($bits(chain_t) - 39){1'b0}}, record_data_q});
    closed_line_q <= record_line_q;
  end

  // segment endpoints
  segment_t    segment;
  item_t       closed_item;
  logic [12:0] first_sum;
  logic [12:0] last_sum;
  logic        lean_right;

  assign first_sum = {1'b0, closed_q.fxs} + {1'b0, closed_q.fxe};
  assign last_sum = {1'b0, closed_q.lxs} + {1'b0, closed_q.lxe};
  assign lean_right = last_sum >= first_sum;

  always_comb begin
    segment.x0 = lean_right ? closed_q.fxs : closed_q.fxe;
    segment.y0 = closed_q.y0;
    segment.x1 = lean_right ? closed_q.lxe : closed_q.lxs;
    segment.y1 = closed_q.cur ? closed_line_q : closed_line_q - 12'd1;
    segment.class_id = closed_q.class_id;
  end

  always_comb begin
    closed_item.kind = closed_kind_q;
    if (closed_kind_q == TOKEN_RUN) begin
      closed_item.payload = segment;
    end else begin
      closed_item.payload = closed_q[50:0];
    end
  end

  // item queue
  // a credit is taken at issue to keep the items in flight from overflowing the queue
  localparam int POINTER_WIDTH = $clog2(ITEM_DEPTH);

  wire [$bits(item_t)-1:0]  item_word [ITEM_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic                     item_valid_q;
  logic [CREDIT_WIDTH-1:0]  credit_q;
  logic [CREDIT_WIDTH-1:0]  held_q;
  logic                     pop;

  assign pop = item_valid_q & item_ready;

  for (genvar word = 0; word < ITEM_DEPTH; word++) begin : g_item_word
    logic word_clock;

    lsd_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (closed_valid_q & (write_pointer_q == POINTER_WIDTH'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    item_t stored_q;

    always_ff @(posedge word_clock) begin
      stored_q <= closed_item;
    end

    assign item_word[word] = stored_q;
  end

  logic [CREDIT_WIDTH-1:0] credit_next;
  logic [CREDIT_WIDTH-1:0] held_next;

  assign credit_next = credit_q - CREDIT_WIDTH'(issue) + CREDIT_WIDTH'(pop);
  assign held_next = held_q + CREDIT_WIDTH'(closed_valid_q) - CREDIT_WIDTH'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      held_q <= '0;
      item_valid_q <= 1'b0;
      credit_q <= CREDIT_WIDTH'(ITEM_DEPTH);
      credit_ok_q <= 1'b1;
    end else begin
      if (closed_valid_q) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      held_q <= held_next;
      item_valid_q <= held_next != '0;
      credit_q <= credit_next;
      credit_ok_q <= credit_next != '0;
    end
  end

  assign item_valid = item_valid_q;
  assign item = item_t'(item_word[read_pointer_q]);

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(evict_step & record_select_q));
      assert (!(issue & (credit_q == '0)));
      assert (!(closed_valid_q & (held_q == CREDIT_WIDTH'(ITEM_DEPTH))));
      assert ((open_now & open) == '0);
      assert (!(advance & is_run_q & (run_q.y != line_q)));
    end
  end

endmodule
