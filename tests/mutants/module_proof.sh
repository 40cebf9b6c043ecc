#!/usr/bin/env bash
set -euo pipefail

# usage: module_proof.sh [--work DIR] [--table FILE] [--sources DIR] [--jobs N] [PROOF...]
# runs the proofs named in the table (all of them without names) and
# compares each verdict with the one that the table expects; the sources are
# the frozen RTL unless --sources names a copy with its own rtl/

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
work=$repo/build/mutant_proofs
table=$here/proofs.txt
sources=$repo
jobs=1

while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --table) table=$2; shift 2 ;;
    --sources) sources=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    -*) echo "module_proof: unknown option $1"; exit 2 ;;
    *) break ;;
  esac
done

for tool in yosys yosys-abc sby patch python3 timeout; do
  command -v $tool > /dev/null || { echo "module_proof: $tool is not installed"; exit 1; }
done
[ -f "$table" ] || { echo "module_proof: no table $table"; exit 1; }
ls "$sources"/rtl/*.sv > /dev/null 2>&1 || { echo "module_proof: no RTL in $sources/rtl"; exit 1; }
sources=$(cd "$sources" && pwd)

mkdir -p "$work"
work=$(cd "$work" && pwd)
files=$(cd "$repo" && python3 -c "import json, os; print(' '.join('rtl/' + os.path.basename(name) for name in json.load(open('design.json'))['files']))")

# one flat copy of MODULE from the sources in TREE, renamed to MODULE_SUFFIX;
# PORTS is dff:PATTERN for registers that the miter's lemmas name, made into
# outputs (dff:A-B for those named A but not B), watch:PATTERN for registers
# made into outputs that are not compared, lemmas:FILE for text that the miter
# adds, macros cuts every SRAM macro out at its pins and box:A+B cuts out every
# instance of modules A and B (any of them may be given, with commas between);
# a module that tests/mutants holds is a test wrapper around RTL modules
flatten() {
  local tree=$1 module=$2 suffix=$3 ports=$4 parameters=$5 sources=()
  local expose_command="" keep_command="" hierarchy_option="" boxes="" item
  for item in ${ports//,/ }; do
    case $item in
      dff:*) expose_command+="expose -dff $(echo "${item#dff:}" | sed -e "s/^/$module\/w:/" -e "s/-/ $module\/w:/g" -e 's/\( [^ ]*\/w:[^ ]*\)/\1 %d/g')"$'\n' ;;
      macros) expose_command+="expose -evert $module/t:RM_IHPSG13_*"$'\n' ;;
      box:*) boxes+=" ${item#box:}" ;;
      watch:*) expose_command+="expose -dff $module/w:${item#watch:}"$'\n' ;;
      lemmas:*) ;;
    esac
  done
  boxes=${boxes//+/ }
  if [ -n "$boxes" ]; then
    hierarchy_option=--best-effort-hierarchy
    keep_command="setattr -mod -set keep_hierarchy 1$(printf ' %s' $boxes)"
    expose_command+="select -write $tree/boxes.txt$(printf " $module/t:%s" $boxes)"$'\n'
    expose_command+="select -write $tree/box_registers.txt$(for box in $boxes; do printf " $box/t:%s" '$dff' '$dffe' '$sdff' '$sdffe' '$sdffce' '$dffsr' '$dffsre'; done)"$'\n'
    expose_command+="expose -evert$(printf " $module/t:%s" $boxes)"$'\n'
    expose_command+="hierarchy -top $module"$'\n'
  fi
  for file in $files; do
    sources+=("$tree/$file")
  done
  [ -f "$here/$module.sv" ] && sources+=("$here/$module.sv")
  cat > "$tree/$module.ys" <<YOSYS
read_verilog -sv $here/cells.v
read_slang --top $module $parameters $hierarchy_option --ignore-timing --ignore-assertions --compat vcs ${sources[*]}
hierarchy -top $module
setattr -unset keep_hierarchy -unset keep
setattr -mod -unset keep_hierarchy -unset keep
$keep_command
proc
flatten
hierarchy -top $module
opt_clean
$expose_command
rename $module ${module}_$suffix
write_rtlil $tree/${module}_$suffix.il
YOSYS
  yosys -q -l "$tree/$module.log" "$tree/$module.ys" > /dev/null 2>&1
}

# proof table: name, mutant, module, ports, miter, define, mode, expect, depth, seconds
rows=$(grep -v '^#' "$table" | awk 'NF == 10')
bad=$(grep -v '^#' "$table" | awk 'NF != 0 && NF != 10' | head -n 1)
[ -z "$bad" ] || { echo "module_proof: unparsed row in $table: $bad"; exit 1; }
if [ $# -gt 0 ]; then
  selected=""
  for name in "$@"; do
    row=$(echo "$rows" | awk -v name="$name" '$1 == name')
    [ -n "$row" ] || { echo "module_proof: no proof $name in $table"; exit 2; }
    selected+="$row"$'\n'
  done
  rows=$selected
fi
count=$(echo "$rows" | grep -c . || true)
[ "$count" -gt 0 ] || { echo "module_proof: no proofs listed"; exit 1; }

# one proof in its own folder, ending in a result line
prove_one() {
  local name=$1 mutant=$2 module=$3 ports=$4 miter=$5 define=$6 mode=$7 expect=$8 depth=$9 seconds=${10}
  local folder=$work/$name parameters=""

  # MODULE:NAME=VALUE,... sets the module's parameters
  if [[ $module == *:* ]]; then
    parameters=$(echo "${module#*:}" | tr ',' '\n' | sed 's/^/-G /' | tr '\n' ' ')
    module=${module%%:*}
  fi
  rm -rf "$folder"
  mkdir -p "$folder/gold/rtl" "$folder/gate/rtl"
  cp "$sources"/rtl/*.sv "$folder/gold/rtl/"
  cp "$sources"/rtl/*.sv "$folder/gate/rtl/"

  if [ "$mutant" != "-" ]; then
    if ! (cd "$folder/gate" && patch -s -p1 < "$here/$mutant.patch"); then
      echo "FAIL  $name: $mutant.patch does not apply" > "$folder/result"
      return
    fi
  fi
  if ! (cd "$repo" && flatten "$folder/gold" "$module" gold "$ports" "$parameters" && flatten "$folder/gate" "$module" gate "$ports" "$parameters"); then
    echo "FAIL  $name: $module could not be read, see $folder/gold/$module.log and $folder/gate/$module.log" > "$folder/result"
    return
  fi

  # prove runs register correspondence ahead of reachability, induct is
  # k-induction over the given depth with the miter's lemmas, and bmc looks
  # for a trace up to the given depth (steps, two a clock cycle). Register
  # correspondence uses the plain SAT solver, because the default one gives up
  # at its conflict limit and left two unchanged copies of ceq_nlms unmerged.
  defines=""
  [ "$define" = "-" ] || defines=$(echo "$define" | tr ',' '\n' | sed 's/^/-D/' | tr '\n' ' ')
  # an auto miter is written from the gold copy's ports, and both copies'
  # reset registers start at their reset values
  if [ "$miter" = "auto" ]; then
    top=miter_$name
    boxes=""
    [ -f "$folder/gold/boxes.txt" ] && boxes="--boxes $folder/gold/boxes.txt --box-registers $folder/gold/box_registers.txt"
    miter_options=()
    for item in ${ports//,/ }; do
      case $item in
        lemmas:*) miter_options+=(--lemmas "$here/${item#lemmas:}") ;;
        watch:*) miter_options+=(--watch "${item#watch:}") ;;
      esac
    done
    if ! python3 "$here/module_miter.py" --module "$module" --gold "$folder/gold/${module}_gold.il" \
        --top "$top" $boxes "${miter_options[@]}" --reset-init "$folder/gold/${module}_gold.il" "$folder/gate/${module}_gate.il" \
        > "$folder/$top.sv" 2> "$folder/miter.log"; then
      echo "FAIL  $name: no miter for $module, see $folder/miter.log" > "$folder/result"
      return
    fi
    miter_file=$folder/$top.sv
    # the flip-flop that replaces a clock gate's latch starts at 0 in both
    # copies; the clock is low in the first step, so that value is never seen
    latch_init="peepopt -formalclk"$'\n'"setundef -init -zero t:\$dff c:\$auto\$peepopt* %i %co:+[Q] t:\$dff %d"
    # with two clocks the miter loads every register without a reset in the
    # first step and no clock rises then, so no flip-flop's own start value is
    # read; each starts at 0, so that register correspondence can merge the
    # copies
    if grep -q "input  logic tick_" "$miter_file"; then
      latch_init+=$'\n'"clk2fflogic"$'\n'"setundef -init -zero t:\$ff"
    fi
  else
    top=${miter%.sv}
    miter_file=$here/$miter
    latch_init=""
  fi
  case $mode in
    prove) engine="abc &get -n; &scorr -c; &put; pdr" ;;
    induct) engine="smtbmc yices" ;;
    bmc) engine="abc bmc3" ;;
    *) echo "FAIL  $name: unknown mode $mode" > "$folder/result"; return ;;
  esac
  sby_mode=$([ "$mode" = "bmc" ] && echo bmc || echo prove)
  cat > "$folder/$name.sby" <<SBY
[options]
mode $sby_mode
depth $depth
multiclock on
timeout $seconds

[engines]
$engine

[script]
read_rtlil ${module}_gold.il
read_rtlil ${module}_gate.il
read_verilog -formal -sv -noautowire $defines $(basename "$miter_file")
prep -top $top
$latch_init

[files]
$folder/gold/${module}_gold.il
$folder/gate/${module}_gate.il
$miter_file
SBY

  start=$(date +%s)
  status=0
  timeout $((seconds + 120)) sby -f -d "$folder/run" "$folder/$name.sby" > "$folder/sby.log" 2>&1 || status=$?
  elapsed=$(( $(date +%s) - start ))

  # the verdict is taken from the status line alone, so a crash, a time-out
  # or a missing line is undecided
  result=$(grep -oE "DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)" "$folder/sby.log" | tail -n 1 | cut -d'(' -f2 || true)
  case $result in
    PASS) verdict=$([ "$sby_mode" = "prove" ] && echo equal || echo undecided) ;;
    FAIL) verdict=visible ;;
    *) verdict=undecided ;;
  esac
  detail=""
  if [ "$verdict" = "visible" ]; then
    trace=$(find "$folder/run" -name 'trace*.vcd' | head -n 1)
    [ -n "$trace" ] && cp "$trace" "$folder/trace.vcd"
    step=$(grep -oE "failed assertion .* step [0-9]+" "$folder/sby.log" | head -n 1 | grep -oE "[0-9]+$" || true)
    line=$(grep -oE "failed assertion .* at [^ :]+:[0-9]+" "$folder/sby.log" | head -n 1 | grep -oE "[0-9]+$" || true)
    assertion=$([ -n "$line" ] && [ -f "$miter_file" ] && sed -n "${line}p" "$miter_file" || true)
    detail=$(python3 "$here/trace_summary.py" "$folder/trace.vcd" $step "$assertion" 2>&1 | tail -n 1 || true)
  elif [ "$verdict" = "undecided" ]; then
    detail="status ${result:-none}, exit $status"
  fi

  line="$name: $verdict in $elapsed s, expected $expect${detail:+ ($detail)}"
  if [ "$verdict" = "$expect" ]; then
    echo "pass  $line" > "$folder/result"
  else
    echo "FAIL  $line, see $folder/sby.log" > "$folder/result"
  fi
  echo "done  $name"
}

# up to JOBS proofs at once, then their results in table order
names=()
while read -r name mutant module ports miter define mode expect depth seconds; do
  [ -n "$name" ] || continue
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  prove_one "$name" "$mutant" "$module" "$ports" "$miter" "$define" "$mode" "$expect" "$depth" "$seconds" &
  names+=("$name")
done <<< "$rows"
wait

failed=0
summary=$work/summary.txt
: > "$summary"
for name in "${names[@]}"; do
  result=$(cat "$work/$name/result" 2>/dev/null || echo "FAIL  $name: no result")
  echo "$result" | tee -a "$summary"
  case $result in
    pass*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "module proofs: $failed of $count failed" | tee -a "$summary"
[ $failed -eq 0 ]
