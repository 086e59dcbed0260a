#!/usr/bin/env python3
"""usage: reset_sim.py   (from the project's root, RTL as design.json lists it)"""
import json
import re
import subprocess
import sys
from pathlib import Path

MODELS = ["tb/models/fakeram_256x128.v", "tb/models/fakeram7_256x32.v", "tb/models/ICGx1_ASAP7_75t_L.v"]
WORK = Path("build/checks/reset")
TIMEOUT_S = 600

BENCH = r"""
`timescale 1ps/1ps
module reset_tb;

  localparam int CLK_HALF = 588;
  localparam int RING_HALF = 5000;
  localparam int RUN = 400_000;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  s_axis_pix_tdata = '0;
  logic        s_axis_pix_tvalid = 1'b0;
  logic        s_axis_pix_tready;
  logic        s_axis_pix_tuser = 1'b0;
  logic        s_axis_pix_tlast = 1'b0;
  logic [63:0] m_axis_seg_tdata;
  logic        m_axis_seg_tvalid;
  logic        m_axis_seg_tready = 1'b1;
  logic        m_axis_seg_tlast;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_ready;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  dorab_lsd dut (.*);

  always #CLK_HALF clk = ~clk;

  initial begin
    #3333;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  int errors = 0;
  int main_samples = 0;
  int ring_samples = 0;
  int main_data_samples = 0;
  int ring_data_samples = 0;

  task automatic known(input string name, input logic [63:0] value);
    if (^value === 1'bx) begin
      errors++;
      $display("FAIL %0t ps %s unknown", $time, name);
    end
  endtask

  task automatic low(input string name, input logic value);
    if (value !== 1'b0) begin
      errors++;
      $display("FAIL %0t ps %s active in reset", $time, name);
    end
  endtask

  // Valid and ready are gated by the synchronizer from the second edge with
  // the pin low. Other registers clear synchronously one edge later.
  int main_low_edges = 0;
  int ring_low_edges = 0;
  bit main_gated = 1'b0;
  bit main_cleared = 1'b0;
  bit ring_gated = 1'b0;
  bit ring_cleared = 1'b0;

  always @(posedge clk) begin
    main_low_edges = rst_n ? 0 : main_low_edges + 1;
    main_gated |= main_low_edges >= 2;
    main_cleared |= main_low_edges >= 3;
  end

  always @(posedge ring_clk) begin
    ring_low_edges = ring_rst_n ? 0 : ring_low_edges + 1;
    ring_gated |= ring_low_edges >= 2;
    ring_cleared |= ring_low_edges >= 3;
  end

  // sampled mid-cycle
  always @(negedge clk) if (main_gated) begin
    main_samples++;
    known("s_axis_pix_tready", s_axis_pix_tready);
    known("m_axis_seg_tvalid", m_axis_seg_tvalid);
    if (main_low_edges >= 2) begin
      low("s_axis_pix_tready", s_axis_pix_tready);
      low("m_axis_seg_tvalid", m_axis_seg_tvalid);
    end
    if (main_cleared) begin
      known("m_axis_seg_tlast", m_axis_seg_tlast);
      known("scan_out[7:0]", scan_out[7:0]);
    end
    if (m_axis_seg_tvalid === 1'b1) begin
      main_data_samples++;
      known("m_axis_seg_tdata", m_axis_seg_tdata);
    end
  end

  always @(negedge ring_clk) if (ring_gated) begin
    ring_samples++;
    known("ring_in_ready", ring_in_ready);
    known("ring_out_valid", ring_out_valid);
    if (ring_low_edges >= 2) begin
      low("ring_in_ready", ring_in_ready);
      low("ring_out_valid", ring_out_valid);
    end
    if (ring_cleared)
      known("scan_out[8]", scan_out[8]);
    if (ring_out_valid === 1'b1) begin
      ring_data_samples++;
      known("ring_out_data", ring_out_data);
    end
  end

  // one read of the ID register, so that ring_out_data is seen valid
  logic [7:0] packet [4] = '{8'h00, 8'h02, 8'h00, 8'h00};

  task automatic ring_read_id();
    foreach (packet[index]) begin
      ring_in_data <= packet[index];
      ring_in_valid <= 1'b1;
      do @(posedge ring_clk); while (ring_in_ready !== 1'b1);
    end
    ring_in_valid <= 1'b0;
  endtask

  // power-up, then each reset alone; pins move away from clock edges
  initial begin
    #60_123;
    rst_n = 1'b1;
    #1_517;
    ring_rst_n = 1'b1;
    #20_000;
    ring_read_id();
    #RUN;
    $display("phase power-up done at %0t ps", $time);

    rst_n = 1'b0;
    #11_807;
    rst_n = 1'b1;
    #20_000;
    ring_read_id();
    #RUN;
    $display("phase main reset done at %0t ps", $time);

    ring_rst_n = 1'b0;
    #60_071;
    ring_rst_n = 1'b1;
    #20_000;
    ring_read_id();
    #RUN;
    $display("phase ring reset done at %0t ps", $time);

    $display("samples main %0d ring %0d data main %0d ring %0d errors %0d",
             main_samples, ring_samples, main_data_samples, ring_data_samples, errors);
    $finish;
  end

endmodule
"""


def fail(message):
    print(f"reset_sim: FAIL {message}")
    sys.exit(1)


def run(command, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {TIMEOUT_S} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{command[0]} exit {result.returncode}, see {log}")
    return result.stdout


def main():
    design = json.loads(Path("design.json").read_text())
    sources = design["files"] + MODELS
    for source in sources:
        if not Path(source).is_file():
            fail(f"missing {source}")
    WORK.mkdir(parents=True, exist_ok=True)
    bench = WORK / "reset_tb.sv"
    bench.write_text(BENCH.lstrip())
    image = WORK / "reset_tb.vvp"

    # Assertions are left to the bench, because Icarus 13 has no $past or
    # $stable, which the configuration crossing's assertions use.
    run(["iverilog", "-g2012", "-gno-assertions", "-o", str(image), "-s", "reset_tb", str(bench), *sources],
        WORK / "iverilog.log")
    output = run(["vvp", "-n", str(image)], WORK / "vvp.log")

    faults = {}
    for time, name, kind in re.findall(r"^FAIL (\d+) ps (\S+) (unknown|active in reset)$", output, re.M):
        first, last, count = faults.get((name, kind), (int(time), 0, 0))
        faults[(name, kind)] = (first, int(time), count + 1)
    for (name, kind), (first, last, count) in sorted(faults.items(), key=lambda item: item[1][0]):
        print(f"{name:<18} {kind:<16} {count:>5} samples, {first / 1000:.3f} to {last / 1000:.3f} ns")
    summary = re.search(r"^samples main (\d+) ring (\d+) data main (\d+) ring (\d+) errors (\d+)$", output, re.M)
    if not summary or output.count("phase ") != 3:
        fail(f"the bench did not finish, see {WORK / 'vvp.log'}")
    main_samples, ring_samples, main_data, ring_data, errors = (int(value) for value in summary.groups())
    if not (main_samples and ring_samples and main_data and ring_data):
        fail(f"too few samples: {summary.group(0)}")
    if errors != sum(count for _, _, count in faults.values()):
        fail(f"unparsed failure lines, see {WORK / 'vvp.log'}")
    if errors:
        fail(f"{errors} unknown or active outputs during or after reset")
    print(f"reset_sim: PASS {main_samples} main and {ring_samples} ring samples, "
          f"data with valid {main_data} main and {ring_data} ring")


if __name__ == "__main__":
    main()
