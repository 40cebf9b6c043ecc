# release 1.2: synthesis of its copy, and the metal-only change on the final 1.1 database
ECO12_SYNTH_COMMAND = env TOP=$(TOP) "RTL_FILES=$(ECO12_RTL_FILES)" "MACROS=$(MACROS)" "RESETS=$(RESETS)" \
  SDC=$(FUNC_SDC) RESULTS=$(ECO12_SYNTH_DIR) REPORTS=$(ECO12_SYNTH_REPORTS) THREADS=$(STAGE_THREADS) \
  gatesyn --run-record $(ECO12_SYNTH_REPORTS)/synth.run.json tools/synth.tcl
ECO12_LAYOUT_ENV = env NETLIST=$(ECO12_NETLIST) SDC=$(FUNC_SDC) RESULTS=$(ECO12_RESULTS) REPORTS=$(ECO12_REPORTS) \
  THREADS=$(STAGE_THREADS)
ECO12_METAL_COMMAND = $(ECO12_LAYOUT_ENV) BASE_DB=$(ECO_RESULTS)/5_final.odb PATCH=$(ECO12_PATCH) \
  CHAINS=$(ECO_REPORTS)/scan_chains.rpt $(LAYOUT_TOOL) -log $(ECO12_REPORTS)/1_metal.log flow/eco_metal.tcl
ECO12_FINAL_COMMAND = $(ECO12_LAYOUT_ENV) ROUTED_DB=$(ECO12_RESULTS)/1_metal.odb $(LAYOUT_TOOL) \
  -log $(ECO12_REPORTS)/6_final.log flow/final.tcl
