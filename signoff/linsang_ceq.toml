include = "signoff/linsang_ceq.limits.toml"
design = "design.json"
patience = 3

# the build folder; -D build=FOLDER judges a layout built elsewhere
[vars]
build = "build"

[files]
synth = "$build/synth/linsang_ceq.v"
def = "$build/pnr/results/6_final.def"
gds = "$build/pnr/results/6_final.gds"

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

# planted: the committed bad floorplan case in place of the placed DEF and its netlist
[[fault]]
name = "floorplan_bad_case"
build = "cp tests/cases/floorplan_bad/bad.def build/pnr/results/2_place.def && cp tests/cases/floorplan_bad/bad.v build/synth/linsang_ceq.v"
command = "make -o place check-floorplan"
needs = ["build/pnr/results/2_place.def", "build/synth/linsang_ceq.v"]
says = "MISS: macros: u_code_c1 is FS, planned N"

# planted: delay cells for the leaf clock buffers of the chip port registers, in the final database
[[fault]]
name = "slow_port_clock"
build = "tools/faults/slow_port_clock.sh build/pnr/results"
command = "make -o final clock-report THREADS=4"
says = "not listed as open"
needs = ["build/pnr/results/5_final.odb"]

# planted: scan chains 5 and 6 crossed halfway in the final DEF
[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/cross_scan_chains.py build/pnr/results/6_final.def"
command = "make scan-shift THREADS=4"
says = "scan_out[5] carries the pattern of scan_in[6]"
needs = ["build/pnr/results/6_final.def"]

# planted: a spare flip-flop put to use and left off its chain in the final DEF
[[fault]]
name = "spare_off_chain"
build = "python3 tests/faults/unstitch_spare.py build/pnr/results/6_final.def"
command = "make scan-shift THREADS=4"
says = "flip-flops are on no traced chain"
needs = ["build/pnr/results/6_final.def"]

# planted: the chip FIFO count left out of the core reset
[[fault]]
name = "chip_count_no_reset"
patch = "tests/faults/chip_count_no_reset.patch"
command = "make four-state"
says = "chip_valid x"

# planted: the chip clip bound one too high
[[fault]]
name = "chip_clip_off_by_one"
patch = "tests/faults/chip_clip_off_by_one.patch"
command = "make equiv THREADS=4"
says = "EQUIV FAIL"
needs = ["build/pnr/results/6_final.def"]

# Each below breaks one same-edge rule of the register file, which its simulation-only assertion
# reports.
[[fault]]
name = "seen_clear_loses_set"
patch = "tests/faults/seen_clear_loses_set.patch"
command = "make bench BENCH_ONLY=+test=clip_count THREADS=4"
says = "STATUS: a clear of CLIP_SEEN meeting a counted chip does not leave 1"

[[fault]]
name = "seen_read_takes_set"
patch = "tests/faults/seen_read_takes_set.patch"
command = "make bench BENCH_ONLY=+test=clip_count THREADS=4"
says = "STATUS: a read meeting a counted chip does not return CLIP_SEEN before it"

[[fault]]
name = "clip_clear_loses_chip"
patch = "tests/faults/clip_clear_loses_chip.patch"
command = "make bench BENCH_ONLY=+test=clip_count THREADS=4"
says = "a clear meeting a counted chip does not leave 1"

[[fault]]
name = "clip_read_counts_chip"
patch = "tests/faults/clip_read_counts_chip.patch"
command = "make bench BENCH_ONLY=+test=clip_count THREADS=4"
says = "a read meeting a counted chip does not return the count before it"

[[fault]]
name = "drop_clear_loses_frame"
patch = "tests/faults/drop_clear_loses_frame.patch"
command = "make bench BENCH_ONLY=+test=backpressure THREADS=4"
says = "DROP_COUNT: a clear meeting a dropped frame does not leave 1"

[[fault]]
name = "drop_read_counts_frame"
patch = "tests/faults/drop_read_counts_frame_1_2.patch"
command = "make bench BENCH_ONLY=+test=backpressure THREADS=4"
says = "DROP_COUNT: a read meeting a dropped frame does not return the count before it"
