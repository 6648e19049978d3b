# CLOCK TREE, ROUTING, FINISHING AND ECO
.PHONY: cts route final picture-final eco

CTS_STAGES   = 4_1_cts
ROUTE_STAGES = 5_1_grt 5_2_route 5_3_fillcell
FINAL_DIR    = $(FLOW_WORK)/final

cts: $(FLOW_WORK)/cts.done

route: $(FLOW_WORK)/route.done

final: $(FLOW_WORK)/final.done

picture-final: $(FLOW_WORK)/final.png

eco: $(FLOW_WORK)/eco.done

STAMP_INPUTS_cts = flow/config.mk flow/clock_trunk.tcl flow/clock_post.tcl \
	flow/chain_reference.tcl $(wildcard lp/chain_reference.tsv)

$(FLOW_WORK)/cts.done: $(FLOW_WORK)/place.done $(call stamp,cts)
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_DEFS)/4_* $(FLOW_WORK)/route.done
	$(ORFS) cts
	$(call write_defs,$(CTS_STAGES))
	touch $@

STAMP_INPUTS_route = tools/route_settings.tcl

$(FLOW_WORK)/route.done: $(FLOW_WORK)/cts.done $(call stamp,route)
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_DEFS)/5_* $(FLOW_WORK)/final.done
	$(ORFS) PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/route_settings.tcl route
	$(call write_defs,$(ROUTE_STAGES))
	touch $@

# The flow writes 6_final.def before extraction and merges the GDS with
# KLayout. The pin shapes are then copied onto the drawn datatype.
STAMP_INPUTS_final = flow/gds_pins.py

$(FLOW_WORK)/final.done: $(FLOW_WORK)/route.done $(call stamp,final)
	rm -f $(FLOW_RESULTS)/6_* $(FLOW_WORK)/eco.done
	$(ORFS) finish
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FLOW_DEFS)/6_final.def
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN).def
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN).v
	klayout -zz -rd input=$(FLOW_RESULTS)/6_final.gds -rd output=$(FINAL_DIR)/$(DESIGN).gds \
		-r flow/gds_pins.py > $(FLOW_LOGS)/6_gds_pins.log 2>&1 || (tail -5 $(FLOW_LOGS)/6_gds_pins.log; exit 1)
	touch $@

$(FLOW_WORK)/final.png: $(FLOW_WORK)/final.done $(call stamp,picture)
	PICTURE_LEFS="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	PICTURE_DEF=$(FINAL_DIR)/$(DESIGN).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(FLOW_WORK)/picture_final.log 2>&1

# ECO
# flow/eco.tcl times the final database with extracted parasitics at both
# corners and repairs what fails. With nothing to repair it writes nothing,
# and the final layout is the ECO's result as it stands. Otherwise its DEF
# goes through the flow's GDS merge as the variant eco.
FLOW_ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/eco
FLOW_ECO_DIR     = $(FLOW_WORK)/eco
ECO_SETUP_TARGET ?= 0
ECO_HOLD_TARGET  ?= 0

STAMP_INPUTS_eco = flow/eco.tcl flow/gds_pins.py flow/rc.tcl constraints/kangaroo_csi_flow.sdc constraints/kangaroo_csi_func.sdc

$(FLOW_WORK)/eco.done: $(FLOW_WORK)/final.done $(call stamp,eco)
	rm -rf $(FLOW_ECO_RESULTS) $(FLOW_ECO_DIR) $(FLOW_DEFS)/7_eco.def
	mkdir -p $(FLOW_ECO_RESULTS) $(FLOW_ECO_DIR) $(FLOW_WORK)/logs/asap7/$(DESIGN)/eco
	ECO_SLOW_LIBS="$(call orfs_value,SLOW_LIB_FILES)" \
	ECO_FAST_LIBS="$(call orfs_value,FAST_LIB_FILES)" \
	PLATFORM_DIR=$(call orfs_value,PLATFORM_DIR) \
	RCX_RULES=$(call orfs_value,RCX_RULES) \
	FILL_CELLS="$(call orfs_value,FILL_CELLS)" \
	TAP_CELL_NAME=$(call orfs_value,TAP_CELL_NAME) \
	DONT_USE_CELLS="$(call orfs_value,DONT_USE_CELLS)" \
	MIN_ROUTING_LAYER=$(call orfs_value,MIN_ROUTING_LAYER) \
	MAX_ROUTING_LAYER=$(call orfs_value,MAX_ROUTING_LAYER) \
	MIN_CLK_ROUTING_LAYER=$(call orfs_value,MIN_CLK_ROUTING_LAYER) \
	HOLD_SLACK_MARGIN=$(call orfs_value,HOLD_SLACK_MARGIN) \
	SETUP_SLACK_MARGIN=$(call orfs_value,SETUP_SLACK_MARGIN) \
	FLOW_SDC=$(call orfs_value,FLOW_SDC) \
	FLOW_DIR=$(CURDIR)/flow \
	ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) \
	ECO_INPUT_DB=$(FLOW_RESULTS)/6_final.odb \
	ECO_SPEF=$(FLOW_ECO_DIR)/$(DESIGN).spef \
	ECO_DRC_REPORT=$(FLOW_ECO_DIR)/route_drc.rpt \
	ECO_OUTPUT_DB=$(FLOW_ECO_RESULTS)/6_final.odb \
	ECO_OUTPUT_DEF=$(FLOW_ECO_RESULTS)/6_final.def \
	ECO_OUTPUT_NETLIST=$(FLOW_ECO_RESULTS)/6_final.v \
		$(LAYPNR) -threads $(THREADS) -exit flow/eco.tcl > $(FLOW_ECO_DIR)/eco.log 2>&1 || (tail -20 $(FLOW_ECO_DIR)/eco.log; exit 1)
	grep -E "FLW-096" $(FLOW_ECO_DIR)/eco.log
	if [ -f $(FLOW_ECO_RESULTS)/6_final.def ]; then \
		$(ORFS) FLOW_VARIANT=eco do-gds && \
		klayout -zz -rd input=$(FLOW_ECO_RESULTS)/6_final.gds -rd output=$(FLOW_ECO_DIR)/$(DESIGN).gds \
			-r flow/gds_pins.py > $(FLOW_ECO_DIR)/gds_pins.log 2>&1 && \
		cp $(FLOW_ECO_RESULTS)/6_final.def $(FLOW_ECO_DIR)/$(DESIGN).def && \
		cp $(FLOW_ECO_RESULTS)/6_final.v $(FLOW_ECO_DIR)/$(DESIGN).v && \
		cp $(FLOW_ECO_RESULTS)/6_final.def $(FLOW_DEFS)/7_eco.def; \
	else \
		cp $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).v $(FLOW_ECO_DIR)/; \
	fi
	touch $@
