module lsd_find_first #(
  parameter int WIDTH = 64,
  parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       request,
  output logic [WIDTH-1:0]       grant,
  output logic [INDEX_WIDTH-1:0] index,
  output logic                   found
);

  localparam int GROUPS = (WIDTH + 7) / 8;
  localparam int PADDED = GROUPS * 8;
  localparam int WIDE = INDEX_WIDTH + 3;

  logic [PADDED-1:0] padded;
  logic [PADDED-1:0] local_first;
  logic [GROUPS-1:0] group_any;
  logic [GROUPS-1:0] group_before;
  logic [GROUPS-1:0] group_first;
  logic [2:0]        local_index [GROUPS];
  logic [PADDED-1:0] padded_grant;
  logic [WIDE-1:0]   wide_index;

  always_comb begin
    padded = '0;
    padded[WIDTH-1:0] = request;
  end

  // first level, inside each group of eight
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic [7:0] bits;
      logic [7:0] lower;
      bits = padded[group * 8 +: 8];
      lower = bits << 1;
      for (int level = 0; level < 3; level++) begin
        lower = lower | (lower << (1 << level));
      end
      local_first[group * 8 +: 8] = bits & ~lower;
      group_any[group] = |bits;
      local_index[group] = 3'd0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        local_index[group] = local_index[group] | (local_first[group * 8 + bit_index] ? 3'(bit_index) : 3'd0);
      end
    end
  end

  // second level, across groups
  always_comb begin
    group_before = group_any << 1;
    for (int level = 0; level < $clog2(GROUPS); level++) begin
      group_before = group_before | (group_before << (1 << level));
    end
    group_first = group_any & ~group_before;
    found = |group_any;
  end

  always_comb begin
    for (int position = 0; position < PADDED; position++) begin
      padded_grant[position] = local_first[position] & group_first[position / 8];
    end
    grant = padded_grant[WIDTH-1:0];
  end

  always_comb begin
    wide_index = '0;
    for (int group = 0; group < GROUPS; group++) begin
      wide_index = wide_index | (group_first[group] ? WIDE'(group * 8 + int'(local_index[group])) : '0);
    end
    index = wide_index[INDEX_WIDTH-1:0];
  end

endmodule
