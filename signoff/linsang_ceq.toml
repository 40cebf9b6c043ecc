include = "signoff/linsang_ceq.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/linsang_ceq.v"
def = "build/pnr/results/6_final.def"
gds = "build/pnr/results/6_final.gds"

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
