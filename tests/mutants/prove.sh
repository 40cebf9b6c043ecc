#!/usr/bin/env bash
set -euo pipefail

# usage: prove.sh [--expect equivalent|different] [--work DIR] [--seconds N] MUTANT...
# each MUTANT names MUTANT.patch beside this script

here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../.." && pwd)
expect=equivalent
work=$repo/build/mutants
seconds=1800

while [ $# -gt 0 ]; do
  case $1 in
    --expect) expect=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --seconds) seconds=$2; shift 2 ;;
    -*) echo "prove: unknown option $1"; exit 2 ;;
    *) break ;;
  esac
done
[ $# -gt 0 ] || { echo "prove: no mutant named"; exit 2; }
case $expect in
  equivalent|different) ;;
  *) echo "prove: --expect takes equivalent or different"; exit 2 ;;
esac

for tool in yosys yosys-abc patch python3; do
  command -v $tool > /dev/null || { echo "prove: $tool is not installed"; exit 1; }
done

mkdir -p "$work"
work=$(cd "$work" && pwd)
files=$(cd "$repo" && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# one flat copy of a design, with the macros turned into ports and undriven bits at 0
flatten() {
  local tree=$1 name=$2 sources=()
  for file in $files; do
    sources+=("$tree/$file")
  done
  cat > "$tree/$name.ys" <<YOSYS
read_verilog -sv $here/cells.v
read_slang --top linsang_ceq --ignore-timing --ignore-assertions --compat vcs ${sources[*]}
hierarchy -top linsang_ceq
setattr -unset keep_hierarchy -unset keep
setattr -mod -unset keep_hierarchy -unset keep
proc
flatten
opt_clean
expose -evert t:RM_IHPSG13*
setundef -undriven -zero
setundef -zero
opt_clean
rename linsang_ceq $name
write_rtlil $tree/$name.il
YOSYS
  yosys -q -l "$tree/$name.log" "$tree/$name.ys" > /dev/null 2>&1
}

# reference design, rebuilt when the RTL changes
gold=$work/gold
stamp=$(cd "$repo" && cat $files "$here/cells.v" | sha256sum | cut -d' ' -f1)
if [ ! -f "$gold/gold.il" ] || [ "$(cat "$gold/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$gold"
  mkdir -p "$gold/rtl"
  cp "$repo"/rtl/*.sv "$gold/rtl/"
  (cd "$repo" && flatten "$gold" gold) || { echo "prove: the reference could not be read, see $gold/gold.log"; exit 1; }
  echo "$stamp" > "$gold/stamp"
fi

failed=0
for mutant in "$@"; do
  patch_file=$here/$mutant.patch
  folder=$work/$mutant
  [ -f "$patch_file" ] || { echo "prove: no $patch_file"; failed=$((failed + 1)); continue; }
  rm -rf "$folder"
  mkdir -p "$folder/rtl"
  cp "$repo"/rtl/*.sv "$folder/rtl/"
  if ! (cd "$folder" && patch -s -p1 < "$patch_file"); then
    echo "FAIL  $mutant: the patch does not apply"
    failed=$((failed + 1))
    continue
  fi
  if ! (cd "$repo" && flatten "$folder" gate); then
    echo "FAIL  $mutant: the mutant could not be read, see $folder/gate.log"
    failed=$((failed + 1))
    continue
  fi

  # both copies share every input and every macro output and start with every register at 0;
  # scan_en is held at 0 as in func, and all three clocks are free inputs sampled on one global step
  cat > "$folder/miter.ys" <<YOSYS
read_rtlil $gold/gold.il
read_rtlil $folder/gate.il
miter -equiv -flatten gold gate miter
hierarchy -top miter
delete -input w:in_scan_en
connect -set in_scan_en 1'b0
clk2fflogic
opt_clean
memory_map
opt -fast
techmap
opt -fast
dffunmap
aigmap
setundef -init -zero
opt_clean
write_aiger -zinit -map $folder/miter.map $folder/miter.aig
YOSYS
  if ! yosys -q -l "$folder/miter.log" "$folder/miter.ys" > /dev/null 2>&1; then
    echo "FAIL  $mutant: the miter could not be built, see $folder/miter.log"
    failed=$((failed + 1))
    continue
  fi

  # register correspondence first, then property-directed reachability on what is left
  status=0
  timeout $((seconds + 300)) yosys-abc -c "read_aiger $folder/miter.aig; print_stats; &get -n; &scl; &scorr; &put; print_stats; pdr -T $seconds" \
    > "$folder/abc.log" 2>&1 || status=$?
  if grep -q "Property proved" "$folder/abc.log"; then
    verdict=equivalent
  elif grep -q "was asserted in frame" "$folder/abc.log"; then
    verdict=different
  else
    verdict=undecided
  fi
  detail=$(grep -E "Property proved|was asserted in frame|timeout|Reached" "$folder/abc.log" | tail -n 1 || true)
  if [ "$verdict" = "$expect" ]; then
    echo "pass  $mutant: $verdict as expected ($detail)"
  else
    echo "FAIL  $mutant: $verdict, expected $expect (exit $status; ${detail:-no verdict}), see $folder/abc.log"
    failed=$((failed + 1))
  fi
done

echo "mutant proofs: $failed of $# failed"
[ $failed -eq 0 ]
