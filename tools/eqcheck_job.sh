#!/usr/bin/env bash
set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
root=$repo
layout=
netlist=
work=$repo/build/equiv
threads=4
budget=3000

# --root takes design.json and the RTL from another tree, --design another design description
# whose files are named from the root; --def or --netlist names the layout,
# else the newest stage of build/pnr/results
while [ $# -gt 0 ]; do
  case $1 in
    --root) root=$(cd "$2" && pwd); shift 2 ;;
    --design) design_file=$(realpath "$2"); shift 2 ;;
    --def) layout=$(realpath "$2"); shift 2 ;;
    --netlist) netlist=$(realpath "$2"); shift 2 ;;
    --work) work=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --budget) budget=$2; shift 2 ;;
    *) echo "equiv: unknown argument $1"; exit 2 ;;
  esac
done

fail() {
  echo "equiv: $1"
  echo "EQUIV FAIL"
  exit 1
}

for tool in gatesyn eqcheck openroad python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
design_file=${design_file:-$root/design.json}
[ -f "$design_file" ] || fail "no design description $design_file"

if [ -z "$layout" ] && [ -z "$netlist" ]; then
  for stage in 2_place 4_cts 5_route 6_final; do
    candidate=$repo/build/pnr/results/$stage.def
    if [ -f "$candidate" ] && { [ -z "$layout" ] || [ "$candidate" -nt "$layout" ]; }; then
      layout=$(realpath "$candidate")
    fi
  done
  [ -n "$layout" ] || fail "no layout DEF in build/pnr/results"
fi
[ -z "$layout" ] || [ -f "$layout" ] || fail "missing layout $layout"
[ -z "$netlist" ] || [ -f "$netlist" ] || fail "missing netlist $netlist"

# design facts
eval "$(python3 - "$root" "$design_file" <<'EOF'
import json, os, shlex, sys
root, design_file = sys.argv[1:3]
design = json.load(open(design_file))
files = [os.path.realpath(os.path.join(root, name)) for name in design["files"]]
print("top=" + shlex.quote(design["top"]))
print("files=(" + " ".join(shlex.quote(name) for name in files) + ")")
print("macros=(" + " ".join(shlex.quote(name) for name in design["macros"]) + ")")
print("clocks=(" + " ".join(shlex.quote(clock["port"]) for clock in design["clocks"]) + ")")
EOF
)"

kit=$(realpath "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref")
libs=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef
lefs=("$platform/sg13g2_tech.lef" "$platform/sg13g2_stdcell.lef")
for macro in "${macros[@]}"; do
  libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
  lefs+=("$kit/sg13g2_sram/lef/$macro.lef")
done
for file in "${files[@]}" "${libs[@]}" "${lefs[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done

# the checker refuses a path through a symbolic link and inputs in its own folder
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
mkdir -p "$work/ref" "$work/net" "$work/out"
cd "$work"
start=$(date +%s)

# reference without the scan outputs, which the RTL ties low
lib_options=()
for lib in "${libs[@]}"; do
  lib_options+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_options[@]}" --remove-port scan_out \
  --findings ref/findings.txt -o ref/ref.v "${files[@]}" > ref/ref.log 2>&1 \
  || fail "the reference could not be written, see $work/ref/ref.log"
[ -f ref/ref.v.boxes ] || fail "the reference came without its box list"

# layout netlist, with scan_out taken off the ports
if [ -n "$layout" ]; then
  {
    for lef in "${lefs[@]}"; do
      echo "read_lef $lef"
    done
    echo "read_def $layout"
    echo "write_verilog net/layout.v"
  } > net/write_netlist.tcl
  openroad -no_init -no_splash -exit net/write_netlist.tcl > net/write_netlist.log 2>&1 \
    || fail "the layout netlist could not be written, see $work/net/write_netlist.log"
  netlist=$work/net/layout.v
fi
python3 - "$netlist" net/net.v <<'EOF' || fail "scan_out could not be taken off the netlist"
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit("the netlist has no port scan_out")
kept = ",\n    ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"\boutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("scan_out is declared %d times" % count)
open(sys.argv[2], "w").write(text)
EOF

quote() {
  local out=() item
  for item in "$@"; do
    out+=("'$item'")
  done
  local IFS=,
  echo "[${out[*]}]"
}

cat > job.yaml <<EOF
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quote "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quote "${clocks[@]}")
control_rule: off
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $budget
report_json: out/report.json
log_file: out/eqcheck.log
trace_vcd: out/difference.vcd
EOF

echo "equiv: $top, RTL of $root against ${layout:-$netlist}"
status=0
timeout $((budget + 600)) eqcheck --config job.yaml > out/run.log 2>&1 || status=$?
tail -n 15 out/run.log
echo "equiv: eqcheck exited with $status after $(( $(date +%s) - start )) s, folder $work"
case $status in
  0) echo "EQUIV PASS" ;;
  1) fail "not equivalent" ;;
  2) fail "no answer (exit 2): nothing was proved, which a real difference can also give" ;;
  3) fail "the netlist was refused" ;;
  4) fail "the job, a library or the reference was refused" ;;
  124) fail "eqcheck overran its budget by ten minutes and was stopped" ;;
  *) fail "eqcheck could not run" ;;
esac
