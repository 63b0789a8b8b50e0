#!/bin/sh
# Idle DRS cycle counts of the sustained read workload, with tb/read_return_monitor.sv bound in
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${READ_COUNTS_OUT:-$root/build/read_counts}
jobs=${READ_COUNTS_JOBS:-3}
mkdir -p "$out"
cd "$root"

fail() {
  echo "READ COUNTS FAIL: $*"
  exit 1
}

# The bench's clock gate cell has no Verilator model in the kit, so a behavioral one
# is written for this build only.
cat > "$out/clock_gate_cell.sv" <<'EOF'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF

# design and bench sources in the order of design.json
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

# build
rm -rf "$out/obj"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
  --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module foggia_brg_tb -o bench \
  --x-initial unique --x-assign unique --output-groups 2 --output-split-cfuncs 1000 \
  -Itb -Irtl -Isram -I. "$out/clock_gate_cell.sv" $sources tb/read_return_monitor.sv \
  > "$out/build.log" 2>&1 || fail "Verilator failed, see $out/build.log"
make -s -C "$out/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
  > "$out/compile.log" 2>&1 || fail "C++ build failed, see $out/compile.log"

# the workload without and with the monitor
"$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=1.111 > "$out/workload.log" 2>&1 || true
"$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=1.111 +count_idle "$@" > "$out/counts.log" 2>&1 || true

# checks
for log in workload counts; do
  grep -q '^BENCH PASS' "$out/$log.log" || fail "no BENCH PASS in $out/$log.log"
done
figure=$(sed -n 's/^FIGURE read_lines_per_kcycle \([0-9]*\)$/\1/p' "$out/workload.log")
[ -n "$figure" ] || fail "no read_lines_per_kcycle figure in $out/workload.log"
grep '^FIGURE' "$out/workload.log" > "$out/figures_plain.txt"
grep '^FIGURE' "$out/counts.log" > "$out/figures_counted.txt"
cmp -s "$out/figures_plain.txt" "$out/figures_counted.txt" || fail "the monitor changed the bench's figures"

python3 - "$out/counts.log" "$figure" <<'EOF' || exit 1
import re
import sys

log, figure = sys.argv[1], int(sys.argv[2])
text = open(log).read()
problems = []

window = re.search(r"^COUNTS window cycles (\d+) to (\d+)", text, re.M)
lines = {int(port): int(count) for port, count in re.findall(r"^LINES port(\d) (\d+)$", text, re.M)}
idle = {int(port): int(count) for port, count in re.findall(r"^IDLE port(\d) total (\d+)$", text, re.M)}
busy = {int(port): int(count) for port, count in re.findall(r"^BUSY port(\d) total (\d+)$", text, re.M)}
unexplained = re.findall(r"^IDLE port\d unexplained (\d+)$", text, re.M)
faults = re.search(r"^SHADOW faults (\d+)$", text, re.M)
if not window or sorted(lines) != [0, 1] or sorted(idle) != [0, 1] or sorted(busy) != [0, 1] \
        or len(unexplained) != 2 or not faults:
    problems.append("the monitor's report is missing or incomplete")
else:
    length = int(window.group(2)) - int(window.group(1)) + 1
    total = lines[0] + lines[1]
    # The bench's figure is the window's lines times 1000 over the length, rounded down.
    if total * 1000 // length != figure:
        problems.append(f"the monitor saw {total} lines in {length} cycles, which does not give the bench's {figure}")
    for port in (0, 1):
        if idle[port] + busy[port] != length:
            problems.append(f"port {port}: {idle[port]} idle and {busy[port]} busy cycles in a {length}-cycle window")
    if any(int(count) != 0 for count in unexplained):
        problems.append("some idle cycles have no reason")
    if int(faults.group(1)) != 0:
        problems.append(f"{faults.group(1)} shadow state faults")
for problem in problems:
    print(f"READ COUNTS FAIL: {problem}")
sys.exit(1 if problems else 0)
EOF

sed -n '/^COUNTS/,$p' "$out/counts.log" | grep -v '^- \|^$\|^SIGNOFF'
echo "READ COUNTS PASS: read_lines_per_kcycle $figure, logs in $out"
