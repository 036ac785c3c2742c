#!/usr/bin/env bash
# ============================================================================
# reset_xsim.sh    Four-state reset simulation of the gate netlist
# ============================================================================
set -u

if [ $# -ne 1 ]; then
  echo "usage: reset_xsim.sh NETLIST"
  echo "FAIL reset_xsim: wrong arguments"
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -m "$1")
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
work=${GATECHECK_WORK:-$root/build/gatecheck}/reset_xsim_$(basename "$netlist" .v)
compile_limit=${RESET_XSIM_COMPILE_TIMEOUT:-600}
run_limit=${RESET_XSIM_TIMEOUT:-600}

fail() {
  echo "FAIL reset_xsim: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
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
python3 - "$netlist" "$cells/sg13g2_stdcell.v" "$work" <<'PYTHON' || fail "testbench generation"
import re
import sys

netlist_path, cells_path, work = sys.argv[1:]

# Control outputs, each checked for X and Z. The data outputs (dac<c>_i,
# dac<c>_q, rsp_data) are qualified by their valid and may come from
# registers without reset, and scan_out shows the last flop of a chain, so
# none of them is checked.
controls = {
    "clk_conv": ["dac0_valid", "dac1_valid", "orx_sel"],
    "clk_core": ["cmd_ready", "rsp_valid", "rsp_last", "mbist_done", "mbist_fail"],
}

# Flop outputs are delayed by 0.1 ns in a wrapper, to avoid a race between a
# zero-delay flop and a neighbour behind a deeper clock buffer tree.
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
for needed in ["clk_core", "clk_conv", "rst_core_n", "rst_conv_n", "test_mode", "scan_en", "rsp_ready"]:
    if needed not in names:
        sys.exit(f"netlist top has no port {needed}")
for output in sum(controls.values(), []):
    if output not in names:
        sys.exit(f"netlist top has no port {output}")

# Inputs idle in the func mode: no samples, no command, the return link
# ready and BIST not started.
connections = []
declarations = []
for direction, width, name in ports:
    if name in ("clk_core", "clk_conv", "rst_core_n", "rst_conv_n"):
        connections.append(f".{name}({name})")
    elif direction == "input":
        level = "1'b1" if name == "rsp_ready" else "'0"
        connections.append(f".{name}({level})")
    else:
        declarations.append(f"  wire {width} {name};")
        connections.append(f".{name}({name})")

checks = []
for clock, outputs in controls.items():
    for output in outputs:
        checks.append(f"""
  integer bad_{output} = 0;
  real    first_{output} = -1.0;
  always @(negedge {clock})
    if (checking && (^{output} === 1'bx)) begin
      if (bad_{output} == 0)
        first_{output} = $realtime;
      bad_{output} = bad_{output} + 1;
    end""")
reports = "\n".join(
    f'    $display("CHECK {output} {clock} %0d %0.1f %b", bad_{output}, first_{output}, {output});'
    for clock, outputs in controls.items() for output in outputs)

# Both resets fall together with the clocks running and are held for 64
# converter cycles, twice the specification's minimum. Checking starts once
# both synchronizers have passed the reset on, and goes on through the
# release and 512 core cycles after it.
with open(f"{work}/reset_tb.v", "w") as out:
    out.write(f"""`timescale 1ns/1ps
module reset_tb;
  reg clk_core   = 1'b0;
  reg clk_conv   = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_conv_n = 1'b0;
  reg checking   = 1'b0;
{chr(10).join(declarations)}

  hakeon_iqc dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  always #3.6364 clk_core = ~clk_core;
  always #4.0690 clk_conv = ~clk_conv;
{''.join(checks)}

  initial begin
    #80;
    checking = 1'b1;
    #441.3;
    rst_conv_n = 1'b1;
    rst_core_n = 1'b1;
    #3723.6;
{reports}
    $display("DONE %0.1f", $realtime);
    $finish;
  end
endmodule
""")
print(f"{swapped} flops wrapped")
PYTHON

# ----------------------------------------------------------------------------
# Compile and simulate
# ----------------------------------------------------------------------------
# The kit's specify blocks are left out, as Icarus cannot read every path in
# them and the check is functional. No flop is initialized.
timeout "$compile_limit" iverilog -g2012 -gno-specify -o "$work/reset_tb.vvp" -s reset_tb \
  "$work/reset_tb.v" "$work/flop_wrappers.v" "$work/netlist.v" "${memories[@]}" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$work/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out after $compile_limit s"
[ $status -ne 0 ] && { tail -n 20 "$work/compile.log"; fail "compile error (see $work/compile.log)"; }

# Icarus before version 13 leaves the delayed signals of the kit's timing
# checks undriven, and every flop then holds X.
if grep -q "will not be driven" "$work/compile.log"; then
  fail "$(iverilog -V 2>&1 | head -n 1) cannot run the cell models, version 13 or later is needed"
fi

timeout "$run_limit" "$(dirname "$(command -v iverilog)")/vvp" -n "$work/reset_tb.vvp" > "$work/sim.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after $run_limit s"
[ $status -ne 0 ] && { tail -n 20 "$work/sim.log"; fail "simulation error (see $work/sim.log)"; }

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
python3 - "$work/sim.log" "$(( $(date +%s) - start ))" <<'PYTHON'
import sys

log_path, seconds = sys.argv[1:]
results = []
done = None
for line in open(log_path):
    fields = line.split()
    if fields[:1] == ["CHECK"] and len(fields) == 6:
        results.append(fields[1:])
    elif fields[:1] == ["DONE"]:
        done = fields[1]
if done is None or len(results) != 8:
    print("FAIL reset_xsim: simulation ended without its results")
    sys.exit(1)

failed = 0
for output, clock, bad, first, final in results:
    if int(bad) == 0:
        print(f"PASS {output}: never X or Z at {clock} edges from 80 ns to {done} ns, ends at {final}")
    else:
        failed += 1
        print(f"FAIL {output}: X or Z at {bad} {clock} edges, first at {first} ns, ends at {final}")

if failed:
    print(f"FAIL reset_xsim: {failed} of {len(results)} control outputs X or Z ({seconds} s)")
    sys.exit(1)
print(f"PASS reset_xsim: {len(results)} control outputs known through reset and release ({seconds} s)")
PYTHON
