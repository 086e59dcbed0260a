module lsd_ring_node
  import lsd_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_reset,

  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic       ring_in_ready,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  input  logic       ring_out_ready,

  output settings_t  staged,
  output logic       commit_request,
  input  logic       busy,
  input  logic       deferred,
  input  logic [3:0] held_tag
);

  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_REVISION  = 8'h01;
  localparam logic [7:0] ADDR_CONTROL   = 8'h02;
  localparam logic [7:0] ADDR_STATUS    = 8'h03;
  localparam logic [7:0] ADDR_T_LOW_L   = 8'h04;
  localparam logic [7:0] ADDR_T_LOW_H   = 8'h05;
  localparam logic [7:0] ADDR_T_HIGH_L  = 8'h06;
  localparam logic [7:0] ADDR_T_HIGH_H  = 8'h07;
  localparam logic [7:0] ADDR_WIDTH     = 8'h08;
  localparam logic [7:0] ADDR_HEIGHT_L  = 8'h09;
  localparam logic [7:0] ADDR_HEIGHT_H  = 8'h0A;
  localparam logic [7:0] ADDR_MIN_LEN_L = 8'h0B;
  localparam logic [7:0] ADDR_MIN_LEN_H = 8'h0C;
  localparam logic [7:0] ADDR_MERGE_DX  = 8'h0D;
  localparam logic [7:0] ADDR_MERGE_DY  = 8'h0E;

  localparam logic [7:0] BLOCK_ID       = 8'h4C;
  localparam logic [7:0] BLOCK_REVISION = 8'h01;

  localparam logic [7:0] CMD_WRITE      = 8'h01;
  localparam logic [7:0] CMD_READ       = 8'h02;
  localparam logic [7:0] RESPONSE_FLAG  = 8'h80;

  // input register
  logic       in_ready;
  logic       in_valid;
  logic [7:0] in_data;
  logic       take;
  logic       in_valid_next;

  // output stage
  logic       out_valid;
  logic [7:0] out_data;
  logic       skid_valid;
  logic [7:0] skid_data;
  logic       out_load;
  logic       skid_valid_next;

  // packet state
  logic       move;
  logic [1:0] byte_index;
  logic       addressed;
  logic       is_write;
  logic       is_read;
  logic [7:0] address;
  logic [7:0] push_data;
  logic [7:0] read_data;
  logic       write_strobe;

  // staged settings
  logic [10:0] t_low;
  logic [10:0] t_high;
  logic [7:0]  width16;
  logic [11:0] height;
  logic [12:0] min_length;
  logic [7:0]  merge_dx;
  logic [7:0]  merge_dy;
  settings_t   reset_values;

  // ports
  assign ring_in_ready = in_ready & ~ring_reset;
  assign ring_out_valid = out_valid & ~ring_reset;
  assign ring_out_data = out_data;

  assign take = ring_in_valid & ring_in_ready;
  assign move = in_valid & ~skid_valid;
  assign out_load = ring_out_ready | ~out_valid;
  assign in_valid_next = take | (in_valid & ~move);
  assign skid_valid_next = ~out_load & (skid_valid | move);

  // byte taken at the pin
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= in_valid_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take) begin
      in_data <= ring_in_data;
    end
  end

  // Ready comes from a register, so it is raised only when the input register
  // will be empty or passing its byte on at the next edge.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_ready <= 1'b1;
    end
    else begin
      in_ready <= ~in_valid_next | ~skid_valid_next;
    end
  end

  // two-entry output stage, loaded by ring_out_ready directly
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      if (out_load) begin
        out_valid <= skid_valid | move;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : push_data;
    end
    if (~out_load & move) begin
      skid_data <= push_data;
    end
  end

  // packet fields
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      byte_index <= 2'd0;
    end
    else if (move) begin
      byte_index <= byte_index + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (move) begin
      case (byte_index)
        2'd0: begin
          addressed <= in_data == 8'd0;
        end
        2'd1: begin
          is_write <= in_data == CMD_WRITE;
          is_read <= in_data == CMD_READ;
        end
        2'd2: begin
          address <= in_data;
        end
        default: begin
        end
      endcase
    end
  end

  // byte sent on
  always_comb begin
    push_data = in_data;
    case (byte_index)
      2'd0: begin
        push_data = in_data - 8'd1;
      end
      2'd1: begin
        if (addressed && (in_data == CMD_WRITE || in_data == CMD_READ)) begin
          push_data = in_data | RESPONSE_FLAG;
        end
      end
      2'd3: begin
        if (addressed && is_read) begin
          push_data = read_data;
        end
      end
      default: begin
      end
    endcase
  end

  // register read
  always_comb begin
    read_data = 8'd0;
    case (address)
      ADDR_ID: read_data = BLOCK_ID;
      ADDR_REVISION: read_data = BLOCK_REVISION;
      ADDR_STATUS: read_data = {held_tag, 2'b00, deferred, busy};
      ADDR_T_LOW_L: read_data = t_low[7:0];
      ADDR_T_LOW_H: read_data = {5'd0, t_low[10:8]};
      ADDR_T_HIGH_L: read_data = t_high[7:0];
      ADDR_T_HIGH_H: read_data = {5'd0, t_high[10:8]};
      ADDR_WIDTH: read_data = width16;
      ADDR_HEIGHT_L: read_data = height[7:0];
      ADDR_HEIGHT_H: read_data = {4'd0, height[11:8]};
      ADDR_MIN_LEN_L: read_data = min_length[7:0];
      ADDR_MIN_LEN_H: read_data = {3'd0, min_length[12:8]};
      ADDR_MERGE_DX: read_data = merge_dx;
      ADDR_MERGE_DY: read_data = merge_dy;
      default: read_data = 8'd0;
    endcase
  end

  // register write
  assign reset_values = SETTINGS_RESET;

  assign write_strobe = move & (byte_index == 2'd3) & addressed & is_write;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      t_low <= reset_values.t_low;
      t_high <= reset_values.t_high;
      width16 <= reset_values.width16;
      height <= reset_values.height;
      min_length <= reset_values.min_length;
      merge_dx <= reset_values.merge_dx;
      merge_dy <= reset_values.merge_dy;
    end
    else if (write_strobe) begin
      case (address)
        ADDR_T_LOW_L: t_low[7:0] <= in_data;
        ADDR_T_LOW_H: t_low[10:8] <= in_data[2:0];
        ADDR_T_HIGH_L: t_high[7:0] <= in_data;
        ADDR_T_HIGH_H: t_high[10:8] <= in_data[2:0];
        ADDR_WIDTH: width16 <= in_data;
        ADDR_HEIGHT_L: height[7:0] <= in_data;
        ADDR_HEIGHT_H: height[11:8] <= in_data[3:0];
        ADDR_MIN_LEN_L: min_length[7:0] <= in_data;
        ADDR_MIN_LEN_H: min_length[12:8] <= in_data[4:0];
        ADDR_MERGE_DX: merge_dx <= in_data;
        ADDR_MERGE_DY: merge_dy <= in_data;
        default: begin
        end
      endcase
    end
  end

  assign staged.t_low = t_low;
  assign staged.t_high = t_high;
  assign staged.width16 = width16;
  assign staged.height = height;
  assign staged.min_length = min_length;
  assign staged.merge_dx = merge_dx;
  assign staged.merge_dy = merge_dy;
  assign staged.tag = 4'd0;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      commit_request <= 1'b0;
    end
    else begin
      commit_request <= write_strobe & (address == ADDR_CONTROL) & in_data[0];
    end
  end

endmodule
