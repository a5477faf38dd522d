import argparse
import json
import os
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="glazingbar netlist")
parser.add_argument("--framer", required=True, help="link_framer netlist")
parser.add_argument("--top-chains", required=True)
parser.add_argument("--framer-chains", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()


def fail(message):
    print(f"SCAN SIM FAIL: {message}")
    sys.exit(1)


pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
cell_lib = f"{os.environ.get('PLATFORM_DIR', '')}/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
pad_model = f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v"
sram_models = [f"{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/{name}.v"
               for name in ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist")]
inputs = [arguments.top, arguments.framer, arguments.top_chains, arguments.framer_chains, cell_lib, pad_model,
          "rtl/gb_reset_ctrl.sv"] + sram_models
for path in inputs:
    if not os.path.exists(path):
        fail(f"{path} is missing")
os.makedirs(arguments.out, exist_ok=True)

# chain lengths: each framer chain runs into its top segment, whose first register takes the edge
# that follows the framer's last rising register, so the two lengths add
top_chains = json.load(open(arguments.top_chains))["chains"]
framer_chains = json.load(open(arguments.framer_chains))["chains"]
if len(top_chains) != 16 or len(framer_chains) != 1:
    fail(f"{len(top_chains)} top segments and {len(framer_chains)} framer chains in the chain lists")
lengths = {}
for chain in top_chains:
    lengths[int(chain["chain"])] = int(chain["cycles"]) + int(framer_chains[0]["cycles"])
if sorted(lengths) != list(range(16)):
    fail(f"chain list names segments {sorted(lengths)}")

# domain resets: the reset outputs of gb_reset_ctrl, which keep their names as top-level nets
resets = re.findall(r"output\s+logic\s+(\w+_rst_n)\b", open("rtl/gb_reset_ctrl.sv").read())
netlist = open(arguments.top).read()
missing = [name for name in resets if not re.search(rf"\bwire\s+{name}\s*;", netlist)]
if not resets or missing:
    fail(f"domain reset nets not found in {arguments.top}: {missing or 'no reset outputs in gb_reset_ctrl'}")

# cell models from the Liberty functions; the clock gates are described by a state table, which Yosys skips
cells = f"{arguments.out}/cells.v"
result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cell_lib}; write_verilog -noattr {cells}"],
                        capture_output=True, text=True)
if result.returncode != 0:
    fail(f"yosys could not read {cell_lib}: {result.stderr.strip()[-300:]}")
with open(cells, "a") as out:
    for name in ("sg13g2_slgcp_1", "sg13g2_lgcp_1"):
        test = "SCE" if name == "sg13g2_slgcp_1" else "1'b0"
        ports = "input CLK, input GATE, input SCE, output GCLK" if test == "SCE" else "input CLK, input GATE, output GCLK"
        out.write(f"module {name} ({ports});\n  reg enable;\n  always_latch if (!CLK) enable = GATE | {test};\n"
                  f"  assign GCLK = CLK & enable;\nendmodule\n")
    # the bond pads have a pin and no function
    out.write("module bondpad_70x70 (input pad);\nendmodule\n")

# patterns: a flush of 0011 for every chain, then random bits, each long enough to fill the longest chain
longest = max(lengths.values())
random.seed(arguments.seed)
flush = [0x0000 if cycle % 4 < 2 else 0xFFFF for cycle in range(longest + 8)]
patterns = flush + [random.getrandbits(16) for _ in range(longest + 8)]
cycles = len(patterns) + longest
with open(f"{arguments.out}/pattern.hex", "w") as out:
    for word in patterns + [0] * longest:
        out.write(f"{word:04x}\n")

monitors = "\n".join(f"  always @(dut.{name}) if (shifting) $display(\"R %0t {name} %b\", $time, dut.{name});"
                     for name in resets)
bench = f"""`timescale 1ns/1ps
module scan_tb;
  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] ttc_data = '0;
  logic shifting = 1'b0;
  wire [15:0] link_data;
  wire [1:0] link_clk;
  wire ring_out;
  wire [1:0] status;
  logic [15:0] pattern [0:{cycles - 1}];

  glazingbar dut (
    .core_clk(core_clk), .ttc_clk(1'b0), .ttc_data(ttc_data), .link_data(link_data), .link_clk(link_clk),
    .ring_clk(1'b0), .ring_in(1'b0), .ring_out(ring_out), .status(status), .rst_n(rst_n),
    .test_mode(test_mode), .scan_en(scan_en)
  );

  always #20 core_clk = ~core_clk;

{monitors}

  initial begin
    $readmemh("{arguments.out}/pattern.hex", pattern);
    repeat (4) @(posedge core_clk);
    #5 rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    shifting = 1'b1;
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      #5 ttc_data = pattern[cycle];
      #30 $display("C %0d %h", cycle, link_data);
      @(posedge core_clk);
    end
    shifting = 1'b0;
    $display("DONE");
    $finish;
  end
endmodule
"""
with open(f"{arguments.out}/scan_tb.sv", "w") as out:
    out.write(bench)

# build and run
build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-ASSIGNIN", "-Wno-lint", "-Wno-style", "--top-module", "scan_tb",
         "-O1", "--build-jobs", "4", "-DFUNCTIONAL", "--Mdir", f"{arguments.out}/obj", "-o", "scan_tb",
         f"{arguments.out}/scan_tb.sv", arguments.top, arguments.framer, cells, pad_model] + sram_models
with open(f"{arguments.out}/build.log", "w") as log:
    if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
        fail(f"verilator build failed, log in {arguments.out}/build.log")
run = subprocess.run([f"{arguments.out}/obj/scan_tb"], capture_output=True, text=True, timeout=600)
with open(f"{arguments.out}/run.log", "w") as log:
    log.write(run.stdout + run.stderr)
if run.returncode != 0 or "DONE" not in run.stdout:
    fail(f"simulation stopped (exit {run.returncode}), log in {arguments.out}/run.log")

# compare: link_data[n] in cycle c carries ttc_data[n] of cycle c - length
outputs = {}
moves = []
for line in run.stdout.splitlines():
    fields = line.split()
    if fields and fields[0] == "C":
        outputs[int(fields[1])] = int(fields[2], 16) if re.fullmatch(r"[0-9a-fA-F]+", fields[2]) else None
    elif fields and fields[0] == "R":
        moves.append(" ".join(fields[1:]))
if len(outputs) != cycles:
    fail(f"{len(outputs)} of {cycles} cycles sampled")
misses = {}
for n in range(16):
    length = lengths[n]
    for cycle in range(length, cycles):
        sent = patterns[cycle - length] >> n & 1 if cycle - length < len(patterns) else 0
        word = outputs[cycle]
        if word is None or (word >> n & 1) != sent:
            misses.setdefault(n, []).append(cycle)
for n, where in sorted(misses.items()):
    print(f"chain {n} (length {lengths[n]}): {len(where)} bits differ, first in cycle {where[0]}")
for move in moves[:10]:
    print(f"domain reset moved during shift: {move}")
summary = f"16 chains, lengths {min(lengths.values())} to {longest}, {cycles} shift cycles"
if misses or moves:
    fail(f"{summary}, {len(misses)} chains differ, {len(moves)} domain reset changes during shift")
print(f"SCAN SIM PASS: {summary}, no domain reset moved")
