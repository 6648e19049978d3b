# HAND-OFF VIEWS
VIEWS_DIR     ?= build/views/handoff
VIEWS_WORK    ?= build/views/work
VIEWS_DEF     ?= $(ECO_LAYOUT)/$(DESIGN).def
VIEWS_GDS     ?= $(ECO_LAYOUT)/$(DESIGN).gds
VIEWS_SDC_DIR ?= $(ECO_SRC)/constraints
VIEWS_THREADS ?= 3
VIEWS_CORNERS  = ss tt ff
VIEWS_MODES    = func shift
FUNC_SDC       = $(VIEWS_SDC_DIR)/kangaroo_csi_func.sdc
MODEL_SDC      = $(VIEWS_WORK)/model.sdc
ABUTMENT_WORK ?= build/abutment

views_corner_libs_ss = WC_NLDM_LIB_FILES
views_corner_libs_tt = TC_NLDM_LIB_FILES
views_corner_libs_ff = BC_NLDM_LIB_FILES
views_lefs = $(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)
views_libs = $(call orfs_value,$(views_corner_libs_$(1))) $(call orfs_value,ADDITIONAL_LIBS)

VIEWS_SDC_FILES = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
VIEWS_FILES = $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).gds \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
	$(VIEWS_SDC_FILES)

.PHONY: views views-abstract views-ss views-tt views-ff views-sdc abutment abutment-test context-hold reset-arc \
	reset-arc-test clean-views

views: $(VIEWS_FILES)
	@cat $(VIEWS_WORK)/abstract_check.log $(VIEWS_WORK)/output_memory.log
	@ls -l $(VIEWS_FILES)

views-abstract: $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v

views-ss: $(VIEWS_DIR)/$(DESIGN)_ss.lib $(VIEWS_DIR)/$(DESIGN)_ss.spef

views-tt: $(VIEWS_DIR)/$(DESIGN)_tt.lib $(VIEWS_DIR)/$(DESIGN)_tt.spef

views-ff: $(VIEWS_DIR)/$(DESIGN)_ff.lib $(VIEWS_DIR)/$(DESIGN)_ff.spef

views-sdc: $(VIEWS_SDC_FILES)

# The hand-off is release 1.1, the ECO's layout and constraints. Release
# 1.0's views come from VIEWS_DEF, VIEWS_GDS and VIEWS_SDC_DIR set to its
# final folder and constraints/.
$(FLOW_WORK)/eco/$(DESIGN).def $(FLOW_WORK)/eco/$(DESIGN).gds: $(FLOW_WORK)/eco.done
$(ECO_LAYOUT)/$(DESIGN).def $(ECO_LAYOUT)/$(DESIGN).gds: $(ECO_LAYOUT)/eco.done

# The reset arc check only reads the views, so a change to it rebuilds none.
STAMP_INPUTS_views = $(filter-out scripts/views/check_reset_arc.%,$(wildcard scripts/views/*.py scripts/views/*.tcl)) \
	tools/derate_model_outputs.py flow/config.mk

# MODEL CONSTRAINTS
# The functional SDC without set_driving_cell. The model writer counts a
# driving cell on clk into every arc of the model, and no SDC command removes
# one once it is set.
$(MODEL_SDC): $(FUNC_SDC) $(call stamp,views)
	mkdir -p $(@D)
	python3 scripts/views/handoff_sdc.py model $(FUNC_SDC) $@

# OUTPUTS BEHIND MEMORIES
# The derates of the clock-to-output arcs below hold only where no path to
# an output passes a memory, whose own derate is larger.
$(VIEWS_WORK)/output_memory.log: $(VIEWS_DEF) $(call stamp,views)
	mkdir -p $(@D)
	CONES_LEFS="$(views_lefs)" \
	CONES_LIBS="$(call views_libs,ss)" \
	CONES_DEF=$(VIEWS_DEF) \
		$(LAYPNR) -threads $(VIEWS_THREADS) -no_init -exit scripts/views/check_output_cones.tcl > $@.tmp 2>&1 \
		|| (grep -E "^miss|^CHECK|Error" $@.tmp; exit 1)
	grep -E "^miss|^CHECK" $@.tmp > $@
	grep -q "^CHECK output_memory PASS" $@ || (cat $@; rm $@; exit 1)

# TIMING MODEL, PARASITICS AND INSERTION OF ONE CORNER
# Each corner runs in a session of its own, since with several corners loaded
# every model would get the slow clock-to-output times. ASAP7 has one set of
# extraction rules, so the three SPEF files hold the same extraction, named by
# corner for the integration flow.
# The model writer leaves the derates out of the clock-to-output arcs, so
# tools/derate_model_outputs.py puts them in from the model SDC.
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_WORK)/insertion_%.txt: $(VIEWS_DEF) $(MODEL_SDC) \
		$(VIEWS_WORK)/output_memory.log $(call stamp,views)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_LEFS="$(views_lefs)" \
	VIEWS_LIBS="$(call views_libs,$*)" \
	VIEWS_DEF=$(VIEWS_DEF) \
	VIEWS_RC=$(call orfs_value,PLATFORM_DIR)/setRC.tcl \
	VIEWS_RULES=$(call orfs_value,RCX_RULES) \
	VIEWS_SDC=$(MODEL_SDC) \
	VIEWS_SPEF=$(VIEWS_DIR)/$(DESIGN)_$*.spef \
	VIEWS_LIBRARY=$(DESIGN)_$* \
	VIEWS_LIB=$(VIEWS_WORK)/$(DESIGN)_$*.lib \
	VIEWS_INSERTION=$(VIEWS_WORK)/insertion_$*.txt \
		$(LAYPNR) -threads $(VIEWS_THREADS) -no_init -exit scripts/views/write_timing.tcl \
		> $(VIEWS_WORK)/timing_$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/timing_$*.log; exit 1)
	python3 tools/derate_model_outputs.py --sdc $(MODEL_SDC) \
		$(VIEWS_WORK)/$(DESIGN)_$*.lib $(VIEWS_DIR)/$(DESIGN)_$*.lib

# HAND-OFF SDC OF EACH MODE AND CORNER
# Written from the mode SDC as it stands, with the port budgets moved to the
# clk pin by the insertion of that corner alone.
define views_sdc_rule
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).sdc: $(VIEWS_SDC_DIR)/$(DESIGN)_$(1).sdc $(call stamp,views) \
		$(VIEWS_WORK)/insertion_$(2).txt
	mkdir -p $$(@D)
	python3 scripts/views/handoff_sdc.py handoff --mode $(1) --corner $(2) \
		--insertion $(VIEWS_WORK)/insertion_$(2).txt $$< $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_sdc_rule,$(mode),$(corner)))))

# ABSTRACT AND NETLIST
# scripts/views/finish_abstract.py keeps the obstructions on M1 to M7 and
# checks every pin's edge and layer against the die.
$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(VIEWS_DEF) $(call stamp,views)
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEWS_LEFS="$(views_lefs)" \
	VIEWS_DEF=$(VIEWS_DEF) \
	VIEWS_OUT_LEF=$(VIEWS_WORK)/$(DESIGN)_written.lef \
	VIEWS_OUT_NETLIST=$(VIEWS_DIR)/$(DESIGN).v \
		$(LAYPNR) -threads $(VIEWS_THREADS) -no_init -exit scripts/views/write_abstract.tcl \
		> $(VIEWS_WORK)/abstract.log 2>&1 || (tail -20 $(VIEWS_WORK)/abstract.log; exit 1)
	python3 scripts/views/finish_abstract.py --def $(VIEWS_DEF) $(VIEWS_WORK)/$(DESIGN)_written.lef $(VIEWS_DIR)/$(DESIGN).lef \
		> $(VIEWS_WORK)/abstract_check.log || (cat $(VIEWS_WORK)/abstract_check.log; exit 1)

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# ABUTMENT CHECK
# Two instances side by side: the pins and straps across the join, then the
# chain paths timed from the models and flat at every corner.
abutment: $(VIEWS_FILES)
	status=0; \
	python3 scripts/abutment/check_join.py $(VIEWS_DIR)/$(DESIGN).lef || status=1; \
	ABUTMENT_WORK=$(ABUTMENT_WORK) ABUTMENT_SDC_DIR=$(VIEWS_SDC_DIR) LAYPNR=$(LAYPNR) TIMER_THREADS=$(VIEWS_THREADS) \
		scripts/abutment/check.sh $(VIEWS_DIR) $(VIEWS_CORNERS) || status=1; \
	exit $$status

# HOLD IN CONTEXT
# Every endpoint's hold slack alone and in the pair, in each mode, with the
# port nets read whole, since the pair's reading in halves drops their
# resistance.
context-hold: $(VIEWS_FILES)
	status=0; \
	for mode in $(VIEWS_MODES); do \
		CONTEXT_WORK=$(ABUTMENT_WORK)/context/$$mode CONTEXT_MODE=$$mode \
		CONTEXT_MODE_SDC=$(VIEWS_SDC_DIR)/$(DESIGN)_$$mode.sdc CONTEXT_PORT_NETS=whole \
		LAYPNR=$(LAYPNR) TIMER_THREADS=$(VIEWS_THREADS) \
			scripts/abutment/context_hold.sh $(VIEWS_DIR) $(VIEWS_CORNERS) || status=1; \
	done; \
	exit $$status

# RESET ARC IN THE MODELS
# The rst_n to rpt_tvalid arc of each corner's model, read at the input
# transition and load of the functional SDC, against the same arc timed flat
# on the hand-off netlist and that corner's SPEF.
RESET_ARC_VIEWS = $(VIEWS_DIR)/$(DESIGN).v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
reset_arc_libs = $(foreach corner,$(VIEWS_CORNERS),--libs $(corner) "$(call views_libs,$(corner))")

reset-arc: $(RESET_ARC_VIEWS)
	LAYPNR=$(LAYPNR) TIMER_THREADS=$(VIEWS_THREADS) \
		python3 scripts/views/check_reset_arc.py --views $(VIEWS_DIR) --sdc $(FUNC_SDC) --work $(VIEWS_WORK)/reset_arc \
		--arc rst_n rpt_tvalid --corners $(VIEWS_CORNERS) $(reset_arc_libs)

reset-arc-test: $(RESET_ARC_VIEWS)
	LAYPNR=$(LAYPNR) TIMER_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) RESET_ARC_WORK=$(VIEWS_WORK)/reset_arc_test \
	RESET_ARC_SDC=$(FUNC_SDC) RESET_ARC_LIBS="$(call views_libs,ss)" \
		tests/views_arc/run.sh

abutment-test: $(VIEWS_FILES)
	LAYPNR=$(LAYPNR) TIMER_THREADS=$(VIEWS_THREADS) VIEWS_DIR=$(VIEWS_DIR) ABUTMENT_WORK=$(ABUTMENT_WORK) \
	ABUTMENT_SDC_DIR=$(VIEWS_SDC_DIR) \
	CONES_LIBS="$(call orfs_value,WC_NLDM_LIB_FILES) $(call orfs_value,ADDITIONAL_LIBS)" \
		tests/abutment/run.sh

# RELEASE AGAINST THE REFERENCE
# A candidate release's abstract, pair timing and chain-bank clock against
# the reference release's, from views and layouts that are already built.
REFERENCE_VIEWS   ?= $(VIEWS_DIR)
REFERENCE_SDC_DIR ?= $(VIEWS_SDC_DIR)
REFERENCE_LAYOUT  ?= $(ECO_LAYOUT)/$(DESIGN)
CANDIDATE_VIEWS   ?=
CANDIDATE_SDC_DIR ?=
CANDIDATE_LAYOUT  ?=
COMPARE_WORK      ?= build/compare

.PHONY: lef-compare abutment-mixed chain-clock chain-clock-test

lef-compare:
	python3 scripts/compare_lef.py $(REFERENCE_VIEWS)/$(DESIGN).lef $(CANDIDATE_VIEWS)/$(DESIGN).lef

abutment-mixed:
	status=0; \
	for order in "$(CANDIDATE_VIEWS) $(REFERENCE_VIEWS) $(CANDIDATE_SDC_DIR) candidate_west" \
			"$(REFERENCE_VIEWS) $(CANDIDATE_VIEWS) $(REFERENCE_SDC_DIR) reference_west"; do \
		set -- $$order; \
		python3 scripts/abutment/check_join.py $$1/$(DESIGN).lef $$2/$(DESIGN).lef || status=1; \
		ABUTMENT_WORK=$(COMPARE_WORK)/abutment_$$4 ABUTMENT_EAST_VIEWS=$$2 ABUTMENT_SDC_DIR=$$3 \
		LAYPNR=$(LAYPNR) TIMER_THREADS=$(VIEWS_THREADS) \
			scripts/abutment/check.sh $$1 $(VIEWS_CORNERS) || status=1; \
	done; \
	exit $$status

chain-clock:
	python3 scripts/compare_chain_clock.py --work $(COMPARE_WORK)/chain_clock \
		--reference $(REFERENCE_LAYOUT).def $(REFERENCE_LAYOUT).spef $(REFERENCE_SDC_DIR)/$(DESIGN)_func.sdc \
		--candidate $(CANDIDATE_LAYOUT).def $(CANDIDATE_LAYOUT).spef $(CANDIDATE_SDC_DIR)/$(DESIGN)_func.sdc

chain-clock-test:
	CHAIN_CLOCK_WORK=$(COMPARE_WORK)/chain_clock_test \
		tests/own_checks/chain_clock/layouts.sh $(REFERENCE_LAYOUT) $(REFERENCE_SDC_DIR)/$(DESIGN)_func.sdc

clean: clean-views

clean-views:
	rm -rf $(VIEWS_DIR) $(VIEWS_WORK) $(ABUTMENT_WORK)
