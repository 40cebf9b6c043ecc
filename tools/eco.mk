# Synthesis and layout of the ECO, on the same fixed thread count as the 1.0 stages.

# synthesis of the ECO's RTL copy
ECO_SYNTH_COMMAND = env TOP=$(TOP) "RTL_FILES=$(ECO_RTL_FILES)" "MACROS=$(MACROS)" "RESETS=$(RESETS)" \
  SDC=$(FUNC_SDC) RESULTS=$(ECO_SYNTH_DIR) REPORTS=$(ECO_SYNTH_REPORTS) THREADS=$(STAGE_THREADS) \
  gatesyn --run-record $(ECO_SYNTH_REPORTS)/synth.run.json tools/synth.tcl

# the ECO's layout steps on the final 1.0 database
ECO_LAYOUT_ENV = env NETLIST=$(ECO_NETLIST) SDC=$(FUNC_SDC) RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) \
  THREADS=$(STAGE_THREADS)
ECO_APPLY_COMMAND = $(ECO_LAYOUT_ENV) BASE_DB=$(RESULTS)/5_final.odb PATCH=$(ECO_PATCH) \
  $(LAYOUT_TOOL) -log $(ECO_REPORTS)/1_apply.log flow/eco_apply.tcl
ECO_REPAIR_COMMAND = $(ECO_LAYOUT_ENV) REPAIR_HOOK=tools/eco_repair_hook.tcl $(LAYOUT_TOOL) \
  -log $(ECO_REPORTS)/2_repair.log flow/eco_repair.tcl
ECO_FINAL_COMMAND = $(ECO_LAYOUT_ENV) ROUTED_DB=$(ECO_RESULTS)/2_repair.odb $(LAYOUT_TOOL) \
  -log $(ECO_REPORTS)/6_final.log flow/final.tcl
