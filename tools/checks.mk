# Commands of the checks and reports on the built layout. No layout stage reads this file, so
# a change here leaves the stages as they are.

# clock measurement on the final layout, timed on the extraction that the Makefile makes with
# OpenROAD; this tool's own extraction, with the same rules and scaling, puts the clock arrivals
# 0.09 ns earlier on average (up to 0.13 ns) than sign-off's
CLOCK_REPORT_COMMAND = env DESIGN_DB=$(LAYOUT_RESULTS)/5_final.odb LAYOUT=$(LAYOUT_RESULTS)/6_final.def SDC=$(FUNC_SDC) \
  SPEF=$(CLOCK_SPEF) "MACROS=$(MACROS)" SCHEDULE_TABLE=$(SKEW_SCHEDULE) SINK_LIST=$(CLOCK_DIR)/clock_sinks.tsv \
  THREADS=$(THREADS) laypnr -no_init -no_splash -threads $(THREADS) -exit -log $(LAYOUT_REPORTS)/clock_report.log \
  scripts/clock_report.tcl

# hold report: one instance list per stage database, and the hold paths of each mode at the
# fast corner on the final database
HOLD_TOOL = laypnr -no_init -no_splash -threads $(HOLD_THREADS) -exit
# $(1) is the stage database, $(2) the name of its instance list
HOLD_CELLS_COMMAND = env DESIGN_DB=$(1) INSTANCE_LIST=$(HOLD_DIR)/cells/$(2).txt \
  $(HOLD_TOOL) -log $(HOLD_DIR)/cells/$(2).log scripts/hold_cells.tcl
HOLD_PATHS_COMMAND = env DESIGN_DB=$(LAYOUT_RESULTS)/5_final.odb SPEF=$(HOLD_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
  MODE_SDC=constraints/$(1).sdc MODE=$(1) CORNER=fast_1p32V_m40C "LIBERTY=$(HOLD_FAST_LIBERTY)" \
  PATH_LIST=$(HOLD_DIR)/paths/$(1).tsv THREADS=$(HOLD_THREADS) \
  $(HOLD_TOOL) -log $(HOLD_DIR)/paths/$(1).log scripts/hold_paths.tcl
