# RELEASE 1.1 FUNCTIONAL ECO
# The patches in eco/ go onto a copy of the RTL, bench and constraints. The
# copy is synthesized for the sign-off's equivalence check, and eco/layout.tcl
# edits the release 1.0 routed database in a build folder of its own.
ECO_WORK     ?= build/eco
ECO_SRC       = $(ECO_WORK)/src
ECO_SYNTH     = $(ECO_WORK)/synth
ECO_LAYOUT    = $(ECO_WORK)/layout
ECO_ORFS      = $(ECO_WORK)/orfs
ECO_LAYOUT_RESULTS = $(ECO_ORFS)/results/asap7/$(DESIGN)/base
ECO_NETLIST   = $(ECO_SYNTH)/$(DESIGN).v
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

# Hold target at FF for the repair, in ps; the specification derives it.
ECO_HOLD_TARGET_PS ?= 12
ECO_GATE_CELL      ?= AND2x2_ASAP7_75t_R
ECO_BRANCH_CELL    ?= BUFx4_ASAP7_75t_R

.PHONY: eco-src eco-synth eco-layout

eco-src: $(ECO_SRC)/design.json

eco-synth: $(ECO_NETLIST)

eco-layout: $(ECO_LAYOUT)/eco.done

STAMP_INPUTS_eco_src = $(RTL_FILES) design.json $(wildcard tb/*.sv tb/*.txt tb/models/*) \
	$(wildcard constraints/*.sdc) $(wildcard eco/*.patch) scripts/eco_source.sh

# The copy replaces only files whose content changed, so each stage below
# depends on the copied files that it reads.
ECO_SDC = $(ECO_SRC)/constraints/kangaroo_csi_flow.sdc $(ECO_SRC)/constraints/kangaroo_csi_func.sdc \
	$(ECO_SRC)/constraints/kangaroo_csi_shift.sdc

$(ECO_SRC)/design.json $(ECO_RTL_FILES) $(ECO_SDC) &: $(call stamp,eco_src)
	scripts/eco_source.sh $(ECO_SRC)

STAMP_INPUTS_eco_synth = tools/synth.tcl tools/eco.mk flow/config.mk

$(ECO_NETLIST): $(ECO_RTL_FILES) $(ECO_SDC) $(call stamp,eco_synth)
	mkdir -p $(ECO_SYNTH)
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(call orfs_value,LIB_FILES)" \
	SYNTH_DONT_USE="$(call orfs_value,DONT_USE_CELLS)" \
	SYNTH_TOP=$(DESIGN) \
	SYNTH_RTL_FILES="$(ECO_RTL_FILES)" \
	SYNTH_SDC=$(ECO_SRC)/constraints/kangaroo_csi_flow.sdc \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_PERIOD=$(SYNTH_PERIOD) \
	SYNTH_OUT=$(ECO_SYNTH) \
	$(GATESYN) tools/synth.tcl > $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)
	grep -E "FLOW-040|OUT-01|ERROR" $(ECO_SYNTH)/synth.log || true

# The start is the release 1.0 database as its own ECO stage left it: the
# routed one, or that stage's repair where it made one.
STAMP_INPUTS_eco_layout = eco/layout.tcl tools/eco_hold_repair.tcl flow/rc.tcl flow/gds_pins.py tools/eco.mk

$(ECO_LAYOUT)/eco.done: $(FLOW_WORK)/eco.done $(ECO_SDC) $(call stamp,eco_layout)
	rm -rf $(ECO_LAYOUT) $(ECO_ORFS)
	mkdir -p $(ECO_LAYOUT) $(ECO_LAYOUT_RESULTS) $(ECO_ORFS)/logs/asap7/$(DESIGN)/base
	start=$(FLOW_RESULTS)/6_final.odb; \
	if [ -f $(FLOW_ECO_RESULTS)/6_final.odb ]; then start=$(FLOW_ECO_RESULTS)/6_final.odb; fi; \
	ECO_SLOW_LIBS="$(call orfs_value,SLOW_LIB_FILES)" \
	ECO_FAST_LIBS="$(call orfs_value,FAST_LIB_FILES)" \
	PLATFORM_DIR=$(call orfs_value,PLATFORM_DIR) \
	PROJECT_DIR=$(CURDIR) \
	RCX_RULES=$(call orfs_value,RCX_RULES) \
	FILL_CELLS="$(call orfs_value,FILL_CELLS)" \
	TAP_CELL_NAME=$(call orfs_value,TAP_CELL_NAME) \
	DONT_USE_CELLS="$(call orfs_value,DONT_USE_CELLS)" \
	MIN_ROUTING_LAYER=$(call orfs_value,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call orfs_value,MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call orfs_value,MIN_CLK_ROUTING_LAYER) \
	ECO_FUNC_SDC=$(ECO_SRC)/constraints/kangaroo_csi_func.sdc \
	ECO_HOLD_TARGET=$(ECO_HOLD_TARGET_PS) \
	ECO_HOLD_REPAIR_TCL=$(CURDIR)/tools/eco_hold_repair.tcl \
	ECO_GATE_CELL=$(ECO_GATE_CELL) \
	ECO_BRANCH_CELL=$(ECO_BRANCH_CELL) \
	ECO_START_DB=$$start \
	ECO_SPEF=$(ECO_LAYOUT)/$(DESIGN).spef \
	ECO_DRC_REPORT=$(ECO_LAYOUT)/route_drc.rpt \
	ECO_OUTPUT_DB=$(ECO_LAYOUT_RESULTS)/6_final.odb \
	ECO_OUTPUT_DEF=$(ECO_LAYOUT_RESULTS)/6_final.def \
	ECO_OUTPUT_NETLIST=$(ECO_LAYOUT_RESULTS)/6_final.v \
		$(LAYPNR) -threads $(THREADS) -exit eco/layout.tcl > $(ECO_LAYOUT)/eco.log 2>&1 || (tail -20 $(ECO_LAYOUT)/eco.log; exit 1)
	grep -E "FLW-097" $(ECO_LAYOUT)/eco.log
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(ECO_ORFS) FLOW_VARIANT=base do-gds > $(ECO_LAYOUT)/gds_merge.log 2>&1 \
		|| (tail -20 $(ECO_LAYOUT)/gds_merge.log; exit 1)
	klayout -zz -rd input=$(ECO_LAYOUT_RESULTS)/6_final.gds -rd output=$(ECO_LAYOUT)/$(DESIGN).gds \
		-r flow/gds_pins.py > $(ECO_LAYOUT)/gds_pins.log 2>&1 || (tail -5 $(ECO_LAYOUT)/gds_pins.log; exit 1)
	cp $(ECO_LAYOUT_RESULTS)/6_final.def $(ECO_LAYOUT)/$(DESIGN).def
	cp $(ECO_LAYOUT_RESULTS)/6_final.v $(ECO_LAYOUT)/$(DESIGN).v
	touch $@

# EQUIVALENCE OF THE ECO
# eqcheck proves the ECO's final netlist equal to the patched RTL, with the
# settings of tools/eqcheck.mk. The reference has its own checksum file, so
# that the release 1.0 reference is left as it is.
ECO_EQ_DIR = $(ECO_WORK)/equivalence

STAMP_INPUTS_eco_eq_reference = tools/eqcheck.mk tools/eco.mk flow/config.mk

$(ECO_EQ_DIR)/reference.v: $(ECO_RTL_FILES) $(call stamp,eco_eq_reference)
	mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) \
		$(addprefix --remove-port ,$(EQ_REMOVED_OUTPUTS)) --threads $(EQ_THREADS) \
		--findings $@.findings -o $@ $(ECO_RTL_FILES) > $(ECO_EQ_DIR)/reference.log 2>&1 \
		|| (tail -20 $(ECO_EQ_DIR)/reference.log; exit 1)

.PHONY: eco-equivalence

eco-equivalence: $(ECO_EQ_DIR)/reference.v $(ECO_LAYOUT)/eco.done $(ECO_NETLIST)
	EQCHECK=$(EQCHECK) EQ_TOP=$(DESIGN) EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) \
	EQ_CLOCKS="$(EQ_CLOCKS)" EQ_CONSTANTS="$(EQ_CONSTANTS)" \
	EQ_REMOVED_OUTPUTS="$(EQ_REMOVED_OUTPUTS)" EQ_LIBS="$(EQ_LIBS)" \
		tools/eqcheck_run.sh $(ECO_EQ_DIR)/run $(ECO_EQ_DIR)/reference.v $(ECO_LAYOUT)/$(DESIGN).v $(ECO_SYNTH)/stages
