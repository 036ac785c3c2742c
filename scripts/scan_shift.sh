#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh    Scan shift of every chain on the gate netlist
# ============================================================================
set -u

usage="usage: scan_shift.sh NETLIST CHAINS"
if [ $# -ne 2 ]; then
  echo "$usage"
  echo "FAIL scan_shift: wrong arguments"
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "$1")
chains=$(realpath -m "$2")
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=${GATECHECK_WORK:-$root/build/gatecheck}/scan_shift_$(basename "$netlist" .v)
compile_limit=${SCAN_SHIFT_COMPILE_TIMEOUT:-600}
run_limit=${SCAN_SHIFT_TIMEOUT:-900}

fail() {
  echo "FAIL scan_shift: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$chains" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  [ -s "$file" ] || fail "missing or empty $file"
done
memories=("$root"/tb/models/RM_IHPSG13_*.v)
[ ${#memories[@]} -eq 3 ] && [ -s "${memories[0]}" ] || fail "SRAM models missing in tb/models"

rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# ----------------------------------------------------------------------------
# Netlist, cell wrappers and testbench
# ----------------------------------------------------------------------------
python3 - "$netlist" "$chains" "$cells/sg13g2_stdcell.v" "$work" <<'PYTHON' || fail "testbench generation"
import random
import re
import sys

netlist_path, chains_path, cells_path, work = sys.argv[1:]

# Chain lengths from the chain file, one "index instance" line a flop
lengths = [0] * 8
for number, line in enumerate(open(chains_path), 1):
    fields = line.split()
    if not fields:
        continue
    if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) > 7:
        sys.exit(f"{chains_path}:{number}: not an 'index instance' line")
    lengths[int(fields[0])] += 1
if 0 in lengths:
    sys.exit(f"chain file lists no flop for chain {lengths.index(0)}")

# Flop outputs are delayed by 0.1 ns in a wrapper. With zero-delay flops, a
# flop behind a deeper clock buffer tree would take the data its neighbour
# has just launched in the same time step.
cell_text = open(cells_path).read()
flops = {}
for match in re.finditer(r"module (sg13g2_\w+) \((.*?)\);(.*?)endmodule", cell_text, re.S):
    name, ports, body = match.groups()
    if re.search(r"\bihp_dff", body):
        outputs = re.search(r"output ([\w, ]+);", body).group(1).replace(" ", "").split(",")
        inputs = re.search(r"input ([\w, ]+);", body).group(1).replace(" ", "").split(",")
        flops[name] = (outputs, inputs)

with open(f"{work}/flop_wrappers.v", "w") as out:
    out.write("`timescale 1ns/10ps\n")
    for name, (outputs, inputs) in sorted(flops.items()):
        pins = outputs + inputs
        out.write(f"module gatecheck_{name} ({', '.join(pins)});\n")
        out.write(f"  output {', '.join(outputs)};\n  input {', '.join(inputs)};\n")
        out.write(f"  wire {', '.join(p + '_cell' for p in outputs)};\n")
        connections = [f".{p}({p}_cell)" for p in outputs] + [f".{p}({p})" for p in inputs]
        out.write(f"  {name} kit_cell ({', '.join(connections)});\n")
        for p in outputs:
            out.write(f"  assign #0.1 {p} = {p}_cell;\n")
        out.write("endmodule\n")

text = open(netlist_path).read()
pattern = re.compile(r"^(\s*)(" + "|".join(sorted(flops)) + r")(\s)", re.M)
text, swapped = pattern.subn(r"\1gatecheck_\2\3", text)
open(f"{work}/netlist.v", "w").write(text)

top = re.search(r"^module hakeon_iqc\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
if top is None:
    sys.exit("netlist has no module hakeon_iqc")
ports = []
for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", top.group(1), re.M):
    for name in names.split(","):
        ports.append((direction, width, name.strip()))
names = {name for _, _, name in ports}
for needed in ["clk_core", "clk_conv", "rst_core_n", "rst_conv_n", "test_mode", "scan_en", "scan_in", "scan_out"]:
    if needed not in names:
        sys.exit(f"netlist top has no port {needed}")

# Eight ones, eight zeros and alternating bits lead, and pseudo-random bits
# follow. A seed of its own for every chain lets crossed chains show.
checked = 320
cycles = max(lengths) + checked
patterns = []
for chain in range(8):
    generator = random.Random(0x5CA9 + chain)
    bits = [1] * 8 + [0] * 8 + [1, 0] * 4
    bits += [generator.randint(0, 1) for _ in range(cycles - len(bits))]
    patterns.append("".join(str(b) for b in reversed(bits)))
with open(f"{work}/chains.txt", "w") as out:
    for chain in range(8):
        out.write(f"{chain} {lengths[chain]} {patterns[chain][::-1]}\n")

# In test_mode the reset pins reach the flops past their synchronizers, so
# both are held high for the shift.
connections = []
driven = {"clk_core", "clk_conv", "scan_in", "scan_out"}
for direction, width, name in ports:
    if name in driven:
        connections.append(f".{name}({name})")
    elif direction == "input":
        level = "1'b1" if name in ("rst_core_n", "rst_conv_n", "test_mode", "scan_en") else "'0"
        connections.append(f".{name}({level})")
    else:
        connections.append(f".{name}()")

# Chains 0 and 1 shift on clk_conv and 2 to 7 on clk_core. Both clocks run at
# the shift period, with rising edges half a period apart, so that a flop on
# the wrong clock passes its bit on within the cycle and shortens the chain.
with open(f"{work}/scan_tb.v", "w") as out:
    out.write(f"""`timescale 1ns/10ps
module scan_tb;
  localparam integer CYCLES = {cycles};

  reg        clk_core = 1'b0;
  reg        clk_conv = 1'b0;
  reg  [7:0] scan_in  = 8'h00;
  wire [7:0] scan_out;
  reg  [CYCLES-1:0] pattern [0:7];

  hakeon_iqc dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  initial begin
""")
    for chain in range(8):
        out.write(f"    pattern[{chain}] = {cycles}'b{patterns[chain]};\n")
    out.write("""  end

  always #20 clk_conv = ~clk_conv;

  initial begin
    #20;
    forever #20 clk_core = ~clk_core;
  end

  // Sample, then drive, 5 ns after each rising edge of the chain's clock
  task automatic shift(input integer first, input integer last, input integer start);
    integer cycle;
    integer chain;
    begin
      #(start);
      for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
        for (chain = first; chain <= last; chain = chain + 1)
          $display("SAMPLE %0d %0d %b", chain, cycle, scan_out[chain]);
        for (chain = first; chain <= last; chain = chain + 1)
          scan_in[chain] = pattern[chain][cycle];
        #40;
      end
    end
  endtask

  integer finished = 0;

  initial begin
    shift(0, 1, 25);
    finished = finished + 1;
  end

  initial begin
    shift(2, 7, 45);
    finished = finished + 1;
  end

  initial begin
    wait (finished == 2);
    $display("DONE");
    $finish;
  end
endmodule
""")
print(f"{swapped} flops wrapped, {cycles} shift cycles")
PYTHON

# ----------------------------------------------------------------------------
# Compile and simulate
# ----------------------------------------------------------------------------
# The kit's specify blocks are left out, as Icarus cannot read every path in
# them and the check is functional.
timeout "$compile_limit" iverilog -g2012 -gno-specify -o "$work/scan_tb.vvp" -s scan_tb \
  "$work/scan_tb.v" "$work/flop_wrappers.v" "$work/netlist.v" "${memories[@]}" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$work/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out after $compile_limit s"
[ $status -ne 0 ] && { tail -n 20 "$work/compile.log"; fail "compile error (see $work/compile.log)"; }

# Icarus before version 13 leaves the delayed signals of the kit's timing
# checks undriven, and every flop then holds X.
if grep -q "will not be driven" "$work/compile.log"; then
  fail "$(iverilog -V 2>&1 | head -n 1) cannot run the cell models, version 13 or later is needed"
fi

timeout "$run_limit" "$(dirname "$(command -v iverilog)")/vvp" -n "$work/scan_tb.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $run_limit s"
[ $status -ne 0 ] && { tail -n 20 "$work/sim.log"; fail "simulation error (see $work/sim.log)"; }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
python3 - "$work/chains.txt" "$work/sim.log" "$(( $(date +%s) - start ))" <<'PYTHON'
import sys

chains_path, log_path, seconds = sys.argv[1:]
expected = {}
for line in open(chains_path):
    chain, length, bits = line.split()
    expected[int(chain)] = (int(length), bits)

observed = {chain: {} for chain in expected}
done = False
for line in open(log_path):
    fields = line.split()
    if fields[:1] == ["SAMPLE"] and len(fields) == 4:
        observed[int(fields[1])][int(fields[2])] = fields[3].lower()
    elif fields == ["DONE"]:
        done = True
if not done:
    print("FAIL scan_shift: simulation ended without its DONE line")
    sys.exit(1)

# The bit driven in cycle n leaves the chain in cycle n + length. Every delay
# is tried, so a chain of the wrong length is measured and not only refused.
failed = 0
flops = 0
for chain, (length, bits) in sorted(expected.items()):
    cycles = len(bits)
    samples = [observed[chain].get(cycle, "?") for cycle in range(cycles)]
    matches = [delay for delay in range(1, cycles - 16)
               if all(samples[cycle] == bits[cycle - delay] for cycle in range(delay, cycles))]
    flops += length
    if matches == [length]:
        print(f"PASS chain {chain}: length {length}, {cycles - length} bits checked")
        continue
    failed += 1
    if length < cycles:
        wrong = [cycle for cycle in range(length, cycles) if samples[cycle] != bits[cycle - length]]
        unknown = sum(samples[cycle] not in "01" for cycle in range(length, cycles))
        detail = f"{len(wrong)} of {cycles - length} bits wrong at length {length}, {unknown} X or Z"
    if wrong:
        detail += f", first in cycle {wrong[0]} ({samples[wrong[0]]} for {bits[wrong[0] - length]})"
    else:
        detail = f"chain longer than the {cycles} cycles shifted"
    found = f"length {matches[0]}" if len(matches) == 1 else "no length" if not matches else "several lengths"
    print(f"FAIL chain {chain}: {found} (chain file {length}), {detail}")

if failed:
    print(f"FAIL scan_shift: {failed} of 8 chains failed ({seconds} s)")
    sys.exit(1)
print(f"PASS scan_shift: 8 chains, {flops} flops shifted without loss ({seconds} s)")
PYTHON
