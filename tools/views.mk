# HAND-OFF VIEWS
# laypnr reads the final DEF, extracts it and writes the views, one session a
# corner, since with several corners loaded every model would get the slow
# clock-to-output times. ASAP7 has one set of extraction rules, so the three
# SPEF files hold the same extraction, named by corner for the integration
# flow.

VIEWS_DIR     ?= build/views/handoff
VIEWS_WORK    ?= build/views/work
VIEWS_DEF     ?= $(FLOW_WORK)/eco/$(DESIGN).def
VIEWS_GDS     ?= $(FLOW_WORK)/eco/$(DESIGN).gds
VIEWS_THREADS ?= 3
VIEWS_CORNERS  = ss tt ff
VIEWS_SDC      = constraints/kangaroo_csi_views.sdc
FUNC_SDC       = constraints/kangaroo_csi_func.sdc
ABUTMENT_WORK ?= build/abutment

views_corner_libs_ss = WC_NLDM_LIB_FILES
views_corner_libs_tt = TC_NLDM_LIB_FILES
views_corner_libs_ff = BC_NLDM_LIB_FILES
views_lefs = $(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)
views_libs = $(call orfs_value,$(views_corner_libs_$(1))) $(call orfs_value,ADDITIONAL_LIBS)

.PHONY: views views-abstract views-ss views-tt views-ff abutment abutment-test clean-views

views: views-abstract $(addprefix views-,$(VIEWS_CORNERS)) $(VIEWS_DIR)/$(DESIGN).gds

views-abstract: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).sdc

views-ss: $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ss.spef

views-tt: $(VIEWS_DIR)/$(DESIGN)_tt.lib $(VIEWS_DIR)/$(DESIGN)_tt.spef

views-ff: $(VIEWS_DIR)/$(DESIGN)_ff.lib $(VIEWS_DIR)/$(DESIGN)_ff.spef

# The ECO folder holds the final layout, repaired or as routed.
$(FLOW_WORK)/eco/$(DESIGN).def $(FLOW_WORK)/eco/$(DESIGN).gds: $(FLOW_WORK)/eco.done

# The views SDC repeats the functional one without set_driving_cell. Stop
# where the two have drifted apart.
$(VIEWS_WORK)/views_sdc.diff: $(FUNC_SDC) $(VIEWS_SDC)
	mkdir -p $(@D)
	grep -v -e '^ *#' -e '^ *$$' -e set_driving_cell $(FUNC_SDC) > $@.func
	grep -v -e '^ *#' -e '^ *$$' $(VIEWS_SDC) > $@.views
	diff $@.func $@.views > $@ || (cat $@; echo "$(VIEWS_SDC) no longer matches $(FUNC_SDC)"; exit 1)

# TIMING MODEL AND PARASITICS OF ONE CORNER
# The model writer leaves the derates out of the clock-to-output arcs, so
# tools/derate_model_outputs.py puts them in from the views SDC.
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DEF) $(VIEWS_WORK)/views_sdc.diff \
		scripts/views/write_timing.tcl tools/derate_model_outputs.py flow/config.mk
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_LEFS="$(views_lefs)" \
	VIEWS_LIBS="$(call views_libs,$*)" \
	VIEWS_DEF=$(VIEWS_DEF) \
	VIEWS_RC=$(call orfs_value,PLATFORM_DIR)/setRC.tcl \
	VIEWS_RULES=$(call orfs_value,RCX_RULES) \
	VIEWS_SDC=$(VIEWS_SDC) \
	VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN)_$*.spef \
	VIEWS_LIBRARY=$(DESIGN)_$* \
	VIEWS_LIB=$(VIEWS_WORK)/$(DESIGN)_$*.lib \
		$(LAYPNR) -threads $(VIEWS_THREADS) -no_init -exit scripts/views/write_timing.tcl \
		> $(VIEWS_WORK)/timing_$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1)
	python3 tools/derate_model_outputs.py --sdc $(VIEWS_SDC) \
		$(VIEWS_WORK)/$(DESIGN)_$*.lib $(VIEWS_DIR)/$(DESIGN)_$*.lib

# ABSTRACT, NETLIST AND SDC
$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).sdc &: $(VIEWS_DEF) \
		$(VIEWS_DIR)/$(DESIGN)_ss.spef $(FUNC_SDC) scripts/views/write_abstract.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_LEFS="$(views_lefs)" \
	VIEWS_LIBS="$(call views_libs,ss)" \
	VIEWS_DEF=$(VIEWS_DEF) \
	VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN)_ss.spef \
	VIEWS_FUNC_SDC=$(FUNC_SDC) \
	VIEWS_OUT_LEF=$(VIEWS_DIR)/$(DESIGN).lef \
	VIEWS_OUT_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
	VIEWS_OUT_SDC=$(VIEWS_DIR)/$(DESIGN).sdc \
		$(LAYPNR) -threads $(VIEWS_THREADS) -no_init -exit scripts/views/write_abstract.tcl \
		> $(VIEWS_WORK)/abstract.log 2>&1 || (tail -20 $(VIEWS_WORK)/abstract.log; exit 1)

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# ABUTMENT CHECK
# Two instances side by side, timed on the chain paths from the models and
# flat, at every corner.
abutment: views-abstract $(addprefix views-,$(VIEWS_CORNERS))
	ABUTMENT_WORK=$(ABUTMENT_WORK) LAYPNR=$(LAYPNR) TIMER_THREADS=$(VIEWS_THREADS) \
		scripts/abutment/check.sh $(VIEWS_DIR) $(VIEWS_CORNERS)

abutment-test: views-abstract views-ff
	LAYPNR=$(LAYPNR) TIMER_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) tests/abutment/run.sh

clean: clean-views

clean-views:
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK) $(ABUTMENT_WORK)
