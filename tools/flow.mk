# Synthesis and layout run on a fixed thread count, so that a stage repeats exactly whatever
# THREADS the checks are given.
STAGE_THREADS := 8

# synthesis
SYNTH_COMMAND = env TOP=$(TOP) "RTL_FILES=$(RTL_FILES)" "MACROS=$(MACROS)" "RESETS=$(RESETS)" \
  SDC=$(FUNC_SDC) RESULTS=$(SYNTH_DIR) REPORTS=$(SYNTH_REPORTS) THREADS=$(STAGE_THREADS) \
  gatesyn --run-record $(SYNTH_REPORTS)/synth.run.json tools/synth.tcl

# placement and routing
# each step is one session of the flow's own script, which finds its inputs and writes its
# results through the environment
LAYOUT_ENV = env NETLIST=$(NETLIST) SDC=$(FUNC_SDC) RESULTS=$(RESULTS) REPORTS=$(REPORTS) THREADS=$(STAGE_THREADS)
LAYOUT_TOOL = laypnr -no_init -no_splash -threads $(STAGE_THREADS) -exit
FLOORPLAN_COMMAND = $(LAYOUT_ENV) $(LAYOUT_TOOL) -log $(REPORTS)/1_floorplan.log flow/floorplan.tcl
PLACE_COMMAND = $(LAYOUT_ENV) $(LAYOUT_TOOL) -log $(REPORTS)/2_place.log flow/place.tcl
CTS_COMMAND = $(LAYOUT_ENV) $(LAYOUT_TOOL) -log $(REPORTS)/3_cts.log flow/cts.tcl
ROUTE_COMMAND = $(LAYOUT_ENV) $(LAYOUT_TOOL) -log $(REPORTS)/4_route.log flow/route.tcl
ECO_COMMAND = $(LAYOUT_ENV) $(LAYOUT_TOOL) -log $(REPORTS)/4_eco.log flow/eco.tcl
FINAL_COMMAND = $(LAYOUT_ENV) ROUTED_DB=$(RESULTS)/4_eco.odb $(LAYOUT_TOOL) -log $(REPORTS)/6_final.log flow/final.tcl

# simulation
# the kit's models stand in for the macros and the clock gate cell; their timing checks are left out
KIT_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v)
BENCH_COMMAND = poppy sim --timescale 1ns/1ps -nospecify --threads $(THREADS) --top $(BENCH_TOP) \
  $(KIT_MODELS) $(RTL_FILES) $(BENCH_FILES)
