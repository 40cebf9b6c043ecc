include = "signoff/linsang_ceq.limits.toml"
name = "linsang_ceq-1_3"
# the next release: the RTL and layout of release 1.2, with the testbench and cases of the 1.2 copy
# and the patches of eco/release_1_3 on top, in the copy that make eco13-src writes
design = "build/eco13/src/design.json"
patience = 3

# the build folder; -D build=FOLDER judges a layout built elsewhere
[vars]
build = "build"

# the final layout of release 1.2, unchanged, compared with the 1.2 synthesis
[files]
synth = "$build/eco12/synth/linsang_ceq.v"
def = "$build/eco12/results/6_final.def"
gds = "$build/eco12/results/6_final.gds"

# the change on the final 1.1 layout, which make builds from the frozen files and the 1.1 patches
# Only metal and via shapes may change, and the power grid's layers not at all.
[frozen]
start = "$build/eco/results/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# the change's own targets: no cell is added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched into the placed database; the RTL ties scan_out low"

# scan ports in func take at least the tightest interface budget of the core clock
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]

# the functional ports are held quiet by the tester during shift; they take the scan ports' budget
[[timing.port]]
name = ["smp_*", "chip_*", "pc_*", "cfg_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.xfer_req", "u_regs.core_ack", "u_smp_fifo.write_gray", "u_smp_fifo.read_gray", "u_smp_fifo.overflow"]
reason = "register-port request and acknowledge levels; Gray-coded FIFO pointers; the sticky overflow level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.xfer_addr", "u_regs.xfer_wdata", "u_regs.xfer_write"]
reason = "held by clk_cfg from the request until the acknowledge; the core loads them once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
reason = "held by clk_core while the acknowledge level is high; clk_cfg loads it once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_smp_fifo.g_entry[*].stored"]
reason = "FIFO words, written before the write pointer that covers them crosses and read only behind the synchronized pointer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through a two-stage reset synchronizer in every domain it resets"

# faults for the project's own checks
# planted: the committed bad floorplan case in place of the placed 1.0 DEF and its netlist, which
# both ECOs keep
[[fault]]
name = "floorplan_bad_case"
build = "cp tests/cases/floorplan_bad/bad.def build/pnr/results/2_place.def && cp tests/cases/floorplan_bad/bad.v build/synth/linsang_ceq.v"
command = "make -o place check-floorplan"
needs = ["build/pnr/results/2_place.def", "build/synth/linsang_ceq.v"]
says = "MISS: macros: u_code_c1 is FS, planned N"

# planted: delay cells for the leaf clock buffers of the chip port registers, in the final database
[[fault]]
name = "slow_port_clock"
build = "tools/faults/slow_port_clock.sh build/eco12/results"
command = "make -o eco12-final clock-report RELEASE=1.2 THREADS=4"
says = "not listed as open"
needs = ["build/eco12/results/5_final.odb"]

# planted: scan chains 5 and 6 crossed halfway in the final DEF
[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/cross_scan_chains.py build/eco12/results/6_final.def"
command = "make scan-shift RELEASE=1.2 THREADS=4"
says = "scan_out[5] carries the pattern of scan_in[6]"
needs = ["build/eco12/results/6_final.def"]

# planted: a spare flip-flop put to use and left off its chain in the final DEF
[[fault]]
name = "spare_off_chain"
build = "python3 tests/faults/unstitch_spare.py build/eco12/results/6_final.def"
command = "make scan-shift RELEASE=1.2 THREADS=4"
says = "flip-flops are on no traced chain"
needs = ["build/eco12/results/6_final.def"]

# planted: a CLIP_SEEN clear decoded from the CLIP_COUNT 0 write in place of the STATUS write, in the
# final DEF
[[fault]]
name = "wrong_clear_decode"
build = "python3 tests/faults/wrong_clear_decode.py build/eco12/results/6_final.def"
command = "make equiv RELEASE=1.2 THREADS=4"
says = "EQUIV FAIL"
needs = ["build/eco12/results/6_final.def"]

# planted: the chip FIFO count left out of the core reset, in the 1.0 file that both copies take
[[fault]]
name = "chip_count_no_reset"
patch = "tests/faults/chip_count_no_reset.patch"
command = "make four-state RELEASE=1.2"
says = "chip_valid x"

# planted: the chip clip bound one too high, in the 1.0 file that both copies take
[[fault]]
name = "chip_clip_off_by_one"
patch = "tests/faults/chip_clip_off_by_one.patch"
command = "make equiv RELEASE=1.2 THREADS=4"
says = "EQUIV FAIL"
needs = ["build/eco12/results/6_final.def"]

# Each below is planted in the copy of the RTL that this bench runs and breaks one same-edge rule
# of the register file, which its simulation-only assertion reports.
[[fault]]
name = "seen_clear_loses_set"
build = "make eco13-src && patch -p1 -d build/eco13/src < tests/faults/seen_clear_loses_set.patch"
command = "make -o eco13-src bench-eco13 BENCH_ONLY=+test=clip_count THREADS=4"
says = "STATUS: a clear of CLIP_SEEN meeting a counted chip does not leave 1"

[[fault]]
name = "seen_read_takes_set"
build = "make eco13-src && patch -p1 -d build/eco13/src < tests/faults/seen_read_takes_set.patch"
command = "make -o eco13-src bench-eco13 BENCH_ONLY=+test=clip_count THREADS=4"
says = "STATUS: a read meeting a counted chip does not return CLIP_SEEN before it"

[[fault]]
name = "clip_clear_loses_chip"
build = "make eco13-src && patch -p1 -d build/eco13/src < tests/faults/clip_clear_loses_chip.patch"
command = "make -o eco13-src bench-eco13 BENCH_ONLY=+test=clip_count THREADS=4"
says = "a clear meeting a counted chip does not leave 1"

[[fault]]
name = "clip_read_counts_chip"
build = "make eco13-src && patch -p1 -d build/eco13/src < tests/faults/clip_read_counts_chip.patch"
command = "make -o eco13-src bench-eco13 BENCH_ONLY=+test=clip_count THREADS=4"
says = "a read meeting a counted chip does not return the count before it"

[[fault]]
name = "drop_clear_loses_frame"
build = "make eco13-src && patch -p1 -d build/eco13/src < tests/faults/drop_clear_loses_frame.patch"
command = "make -o eco13-src bench-eco13 BENCH_ONLY=+test=backpressure THREADS=4"
says = "DROP_COUNT: a clear meeting a dropped frame does not leave 1"

# the 1.1 fault with the context of the 1.2 read multiplexer
[[fault]]
name = "drop_read_counts_frame"
build = "make eco13-src && patch -p1 -d build/eco13/src < tests/faults/drop_read_counts_frame_1_2.patch"
command = "make -o eco13-src bench-eco13 BENCH_ONLY=+test=backpressure THREADS=4"
says = "DROP_COUNT: a read meeting a dropped frame does not return the count before it"
