# hard-macro views of the final layout
# The router's database gives the abstract, the netlist, the hand-off constraints and the timing models.
# The parasitics come from OpenROAD's extraction of the final DEF, which sign-off runs too: the router's
# own extraction reads 2.6% more capacitance than sign-off's from the same rules.
VIEW_TOOL = laypnr -no_init -no_splash -threads 1 -exit
VIEWS_ENV = env RESULTS=$(LAYOUT_RESULTS) VIEWS=$(VIEWS_DIR)
VIEWS_COMMAND = $(VIEWS_ENV) $(VIEW_TOOL) -log $(VIEWS_DIR)/work/views.log flow/views.tcl
VIEWS_SPEF_COMMAND = $(VIEWS_ENV) openroad -no_init -no_splash -threads 1 -exit -log $(VIEWS_DIR)/work/spef.log \
  flow/views_spef.tcl
VIEWS_SDC_COMMAND = $(VIEWS_ENV) MODE=$(1) MODE_SDC=constraints/$(1).sdc LAYOUT=$(LAYOUT_RESULTS)/5_final.odb \
  LAYOUT_DIGEST=$$(sha256sum $(LAYOUT_RESULTS)/6_final.def | cut -d' ' -f1) \
  $(VIEW_TOOL) -log $(VIEWS_DIR)/work/sdc_$(1).log flow/views_sdc.tcl
VIEWS_MODEL_COMMAND = $(VIEWS_ENV) MODE=$(1) CORNER=$(2) $(VIEW_TOOL) -log $(VIEWS_DIR)/work/model_$(1)_$(2).log \
  flow/views_model.tcl
