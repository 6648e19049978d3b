# SYNTHESIS, PLACE AND ROUTE
FLOW_HOME   ?= /opt/orfs/flow
GATESYN     ?= gatesyn
LAYPNR      ?= /usr/local/bin/laypnr
OPENROAD    ?= openroad
THREADS     ?= 8

FLOW_WORK    ?= build/flow
SYNTH_DIR    ?= build/synth
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/$(DESIGN)/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/$(DESIGN)/base
FLOW_DEFS     = $(FLOW_WORK)/def
NETLIST       = $(SYNTH_DIR)/$(DESIGN).v

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(THREADS) \
	OPENROAD_EXE=$(LAYPNR) \
	SYNTH_NETLIST_FILES=$(NETLIST) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

orfs_value = $(shell $(MAKE) -s --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) print-$(1) | sed 's/^$(1): *//')

FLOORPLAN_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
PLACE_STAGES     = 3_3_place_gp 3_4_place_resized 3_5_place_dp

# The stage databases of laypnr are its own, so every stage is also written
# out as DEF.
define write_defs
	mkdir -p $(FLOW_DEFS)
	for stage in $(1); do \
		STAGE_DB=$(FLOW_RESULTS)/$$stage.odb STAGE_DEF=$(FLOW_DEFS)/$$stage.def \
			$(LAYPNR) -exit flow/stage_def.tcl > $(FLOW_LOGS)/$$stage.def.log 2>&1 || exit 1; \
	done
endef

STAMP_INPUTS_synth = $(RTL_FILES) tools/synth.tcl constraints/kangaroo_csi_flow.sdc constraints/kangaroo_csi_func.sdc flow/config.mk

$(NETLIST): $(call stamp,synth)
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBS="$(call orfs_value,LIB_FILES)" \
	SYNTH_DONT_USE="$(call orfs_value,DONT_USE_CELLS)" \
	SYNTH_TOP=$(DESIGN) \
	SYNTH_RTL_FILES="$(RTL_FILES)" \
	SYNTH_SDC=constraints/kangaroo_csi_flow.sdc \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_PERIOD=$(SYNTH_PERIOD) \
	SYNTH_OUT=$(SYNTH_DIR) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|OUT-01|ERROR" $(SYNTH_DIR)/synth.log || true

# gatesyn's effort comes from the flow settings where they name one (release
# 4.0 builds at high, which gave a smaller and faster netlist at the same
# target), else medium. flow/config.mk is a stamp input of synthesis.
SYNTH_EFFORT ?= $(or $(shell sed -n 's/^export SYNTH_EFFORT *= *//p' flow/config.mk),medium)
SYNTH_PERIOD ?= 780

STAMP_INPUTS_floorplan = constraints/kangaroo_csi_flow.sdc constraints/kangaroo_csi_func.sdc \
	flow/config.mk flow/post_floorplan.tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl \
	flow/chain_banks.tcl flow/tapcell.tcl flow/pdn.tcl flow/stage_def.tcl \
	flow/chain_reference.tcl $(wildcard lp/chain_reference.tsv)

$(FLOW_WORK)/floorplan.done: $(NETLIST) $(call stamp,floorplan)
	rm -rf $(FLOW_RESULTS) $(FLOW_DEFS) $(FLOW_WORK)/place.done
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/kangaroo_csi_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) floorplan
	$(call write_defs,$(FLOORPLAN_STAGES))
	touch $@

STAMP_INPUTS_place = flow/scan_stitch.tcl

$(FLOW_WORK)/place.done: $(FLOW_WORK)/floorplan.done $(call stamp,place)
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_DEFS)/3_*
	$(ORFS) place
	$(call write_defs,$(PLACE_STAGES))
	touch $@

STAMP_INPUTS_picture = flow/picture.tcl

$(FLOW_WORK)/placed.png: $(FLOW_WORK)/place.done $(call stamp,picture)
	PICTURE_LEFS="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	PICTURE_DEF=$(FLOW_DEFS)/3_5_place_dp.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_WORK)/picture.log 2>&1

# PLACEMENT CHECK
# Re-reads the committed constraints on the placed design. laypnr only warns
# where a name in them matches nothing (STA-0366, STA-0471 and the like), so
# those warnings fail the check here.
STAMP_INPUTS_check_place = flow/check_place.tcl constraints/kangaroo_csi_flow.sdc constraints/kangaroo_csi_func.sdc

$(FLOW_WORK)/check_place.log: $(FLOW_WORK)/place.done $(call stamp,check_place)
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb \
	CHECK_LIBS="$(call orfs_value,SLOW_LIB_FILES)" \
	CHECK_SDC=constraints/kangaroo_csi_flow.sdc \
	PLATFORM_DIR=$(call orfs_value,PLATFORM_DIR) \
		$(LAYPNR) -exit flow/check_place.tcl > $@.tmp 2>&1 || (grep -E "FAIL|Error|ERROR" $@.tmp; exit 1)
	! grep -E "STA-0366|STA-0471|STA-0367|STA-0368|not found" $@.tmp
	grep -E "worst slack|tns" $@.tmp
	mv $@.tmp $@

include tools/eqcheck.mk
include tools/backend.mk
