#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
root=$repo
netlist=
seed=1
work=$repo/build/four_state
threads=4

# --root takes design.json and the RTL from another tree, such as a scratch copy with a fault in it;
# --design takes another design description, whose files are named from the root
while [ $# -gt 0 ]; do
  case $1 in
    --root) root=$(cd "$2" && pwd); shift 2 ;;
    --design) design_file=$(realpath "$2"); shift 2 ;;
    --netlist) netlist=$(realpath "$2"); shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) echo "four-state: unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "four-state: $1"
  echo "FOUR-STATE FAIL"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not installed"
design_file=${design_file:-$root/design.json}
[ -f "$design_file" ] || fail "no design description $design_file"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "missing netlist $netlist"

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rm -rf "$work"
mkdir -p "$work"

# file list: kit models, then the design, then the bench
python3 - "$root" "$design_file" "$kit" "$netlist" "$repo/tb/four_state_tb.sv" > "$work/files.f" <<'EOF' || fail "cannot build the file list"
import json, os, sys
root, design_file, kit, netlist, bench = sys.argv[1:]
design = json.load(open(design_file))
files = [f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v", f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
         f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
files += [f"{kit}/sg13g2_sram/verilog/{macro}.v" for macro in design["macros"]]
files += [netlist] if netlist else [os.path.join(root, name) for name in design["files"]]
files.append(bench)
for name in files:
    if not os.path.isfile(name):
        sys.exit(f"four-state: missing file {name}")
    print(name)
EOF

echo "four-state: $( [ -n "$netlist" ] && echo "netlist $netlist" || echo "RTL of $root" ), seed $seed"
start=$(date +%s)
status=0
timeout 1700 poppy sim --timescale 1ns/1ps -nospecify -DFUNCTIONAL --threads $threads \
  -f "$work/files.f" --top four_state_tb --seed "$seed" > "$work/sim.log" 2>&1 || status=$?
echo "four-state: simulation exited with $status after $(( $(date +%s) - start )) s, log $work/sim.log"

grep -E '^FOUR-STATE' "$work/sim.log" | head -30 || true
[ $status -eq 124 ] && fail "the simulation ran out of time"
grep -q '^FOUR-STATE BENCH FAIL\|^FOUR-STATE UNKNOWN' "$work/sim.log" && fail "an unknown control output or a stall"
assertions=$(grep -c 'assertion failed' "$work/sim.log" || true)
if [ "$assertions" -gt 0 ]; then
  grep -m 1 -A 1 'assertion failed' "$work/sim.log"
  fail "$assertions assertion failures in the design"
fi
[ $status -eq 0 ] || fail "the simulation exited with $status"
grep -q '^FOUR-STATE BENCH PASS' "$work/sim.log" || fail "the bench did not reach its verdict"
echo "FOUR-STATE PASS"
