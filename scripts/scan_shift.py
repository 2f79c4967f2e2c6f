#!/usr/bin/env python3
# usage: scan_shift.py CHAIN_VIEW NETLIST OUT_DIR
import glob
import os
import re
import sys

chain_file, netlist, out_dir = sys.argv[1:4]
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
pattern_bits = 64
os.makedirs(out_dir, exist_ok=True)

# CHAINS
# The chain view gives each chain's ports, length and polarity. The flops
# listed under a chain must add up to its length.
chains = []
members = []
with open(chain_file) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            if len(fields) < 7:
                sys.exit(f"scan_shift: unreadable chain line in {chain_file}: {line.strip()}")
            scan_in = re.fullmatch(r"scan_in\[(\d+)\]", fields[4])
            scan_out = re.fullmatch(r"scan_out\[(\d+)\]", fields[5])
            if not scan_in or not scan_out or fields[6] not in ("inverted", "non-inverted"):
                sys.exit(f"scan_shift: unreadable chain line in {chain_file}: {line.strip()}")
            chains.append((int(fields[1]), fields[2], int(fields[3]),
                           int(scan_in.group(1)), int(scan_out.group(1)), int(fields[6] == "inverted")))
            members.append(0)
        elif chains:
            members[-1] += 1
if len(chains) != 16:
    sys.exit(f"scan_shift: {len(chains)} chains in {chain_file}, not 16")
for (index, _, length, *_), count in zip(chains, members):
    if count != length:
        sys.exit(f"scan_shift: chain {index} lists {count} flops, not {length}")
for column, name in ((3, "scan_in"), (4, "scan_out")):
    if sorted(chain[column] for chain in chains) != list(range(16)):
        sys.exit(f"scan_shift: the chains of {chain_file} do not use each {name} port once")

# CELL MODELS
# The kit ships models of its RVT cells only. The LVT and SLVT copies differ
# in the module names alone, and are made at run time. Release 1.3 holds RVT
# cells too: CELL_VTS="L SL R" adds the kit's models as they are.
models = []
flavours = os.environ.get("CELL_VTS", "").split() or ["L", "SL"]
for flavour in flavours:
    for source in sorted(glob.glob(f"{flow_home}/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v")):
        target = os.path.join(out_dir, os.path.basename(source).replace("RVT", f"{flavour}VT"))
        with open(source) as handle:
            text = handle.read()
        with open(target, "w") as handle:
            handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        models.append(target)

# Physical cells without a model (taps, fill, decap) get an empty one.
defined = set()
for model in models:
    with open(model) as handle:
        defined.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
used = set()
with open(netlist) as handle:
    for line in handle:
        match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", line)
        if match:
            used.add(match.group(1))
empty = os.path.join(out_dir, "physical_cells.v")
with open(empty, "w") as handle:
    for name in sorted(used - defined):
        if not re.match(r"(TAPCELL|FILLER|DECAP)", name):
            sys.exit(f"scan_shift: no model for {name}")
        handle.write(f"module {name};\nendmodule\n")

# TESTBENCH
# Every chain shifts a pseudo-random pattern, and scan_out must give it back
# after the chain's length with the polarity of the view.
longest = max(chain[2] for chain in chains)
cycles = longest + pattern_bits + 2
lengths, scan_ins, scan_outs, inverted = (", ".join(str(chain[column]) for chain in chains) for column in (2, 3, 4, 5))
tb = f"""`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int CYCLES = {cycles};
  localparam int PATTERN_BITS = {pattern_bits};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam int SCAN_IN [CHAINS] = '{{{scan_ins}}};
  localparam int SCAN_OUT [CHAINS] = '{{{scan_outs}}};
  localparam bit INVERTED [CHAINS] = '{{{inverted}}};

  reg clk = 0;
  reg pclk = 0;
  reg [15:0] scan_in = 0;
  wire [15:0] scan_out;
  reg [CYCLES-1:0] pattern [CHAINS];
  integer cycle;
  integer chain;
  integer checked = 0;
  integer mismatches = 0;

  always #5 clk = !clk;
  always #5 pclk = !pclk;

  dpd_engine dut (
    .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),
    .fr_valid(1'b0), .fr_left(10'd0), .fr_right(10'd0), .fr_sos(1'b0), .fr_stripe(2'd0), .fr_ready(),
    .hr_valid(1'b0), .hr_left(10'd0), .hr_right(10'd0), .hr_sos(1'b0), .hr_stripe(2'd0), .hr_ready(),
    .out_valid(), .out_ready(1'b1), .out_data(),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),
    .apb_prdata(), .apb_pready(), .apb_pslverr(),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    for (chain = 0; chain < CHAINS; chain++) begin
      for (cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = ((cycle * 7 + chain * 13) % 11) < 5;
      end
    end
    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain++) begin
        scan_in[SCAN_IN[chain]] = pattern[chain][cycle];
      end
      @(posedge clk);
      #1;
      for (chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1 && cycle < LENGTH[chain] - 1 + PATTERN_BITS) begin
          checked++;
          if (scan_out[SCAN_OUT[chain]] !== (pattern[chain][cycle - LENGTH[chain] + 1] ^ INVERTED[chain])) begin
            mismatches++;
            if (mismatches <= 10) begin
              $error("chain %0d, cycle %0d: scan_out %b", chain, cycle, scan_out[SCAN_OUT[chain]]);
            end
          end
        end
      end
    end
    $display("scan shift: %0d chains, %0d bits checked, %0d mismatches", CHAINS, checked, mismatches);
    if (mismatches == 0 && checked == CHAINS * PATTERN_BITS) begin
      $display("%0d passed, 0 failed", CHAINS);
    end else begin
      $error("scan shift failed");
    end
    $finish;
  end
endmodule
"""
with open(os.path.join(out_dir, "scan_shift_tb.sv"), "w") as handle:
    handle.write(tb)

# FILE LIST
macro_models = sorted(glob.glob("tb/models/fakeram*.v"))
with open(os.path.join(out_dir, "files.f"), "w") as handle:
    for path in models + [empty] + macro_models + [netlist, os.path.join(out_dir, "scan_shift_tb.sv")]:
        handle.write(os.path.abspath(path) + "\n")
print(f"scan_shift: {len(chains)} chains, longest {longest}, {cycles} cycles")
