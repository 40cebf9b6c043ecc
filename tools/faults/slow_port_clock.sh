#!/usr/bin/env bash
# deliberate test bug: see slow_port_clock.tcl; run from the root of a scratch copy
set -euo pipefail

results=${1:-build/pnr/results}
log=$results/fault_slow_port_clock.log
env RESULTS=$results THREADS=4 SDC=constraints/func.sdc \
  laypnr -no_init -no_splash -threads 4 -exit -log $log tools/faults/slow_port_clock.tcl > /dev/null
grep '^slow clock leaf:' $log
grep -q '^\[INFO DRT-0199\] *Number of violations = 0\.' $log || { echo "slow port clock: the reroute left violations"; exit 1; }
