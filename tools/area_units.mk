# AREA BY UNIT
# Synthesis of an RTL file list with every module kept, at the flow's target,
# and the per-unit table from it. Release 2.0 is measured in its built tree
# (AREA_UNITS_TREE=build/lp/tree).
AREA_UNITS_TREE    ?= .
AREA_UNITS_RTL     ?= $(addprefix $(AREA_UNITS_TREE)/,$(RTL_FILES))
AREA_UNITS_DIR     ?= build/area/units
AREA_UNITS_THREADS ?= 4
AREA_UNITS_PERIOD  ?= 780

# The elaboration for the multiplier count reads the clock gate cell and the
# memories as black boxes.
area_units_libs = $(filter %SEQ_RVT_SS_nldm_220123.lib %/fakeram_256x64.lib %/fakeram7_128x64.lib,$(call orfs_value,LIB_FILES))

area-units:
	mkdir -p $(AREA_UNITS_DIR)
	SYNTH_THREADS=$(AREA_UNITS_THREADS) \
	SYNTH_LIBS="$(call orfs_value,LIB_FILES)" \
	SYNTH_DONT_USE="$(call orfs_value,DONT_USE_CELLS)" \
	SYNTH_TOP=$(DESIGN) \
	SYNTH_RTL_FILES="$(AREA_UNITS_RTL)" \
	SYNTH_SDC=constraints/kangaroo_csi_flow.sdc \
	SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_EFFORT=medium \
	SYNTH_PERIOD=$(AREA_UNITS_PERIOD) \
	SYNTH_OUT=$(AREA_UNITS_DIR) \
	$(GATESYN) tools/synth_units.tcl > $(AREA_UNITS_DIR)/synth.log 2>&1 || (tail -20 $(AREA_UNITS_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|ERROR" $(AREA_UNITS_DIR)/synth.log
	python3 scripts/area/unit_table.py --top $(DESIGN) \
		--stat $(AREA_UNITS_DIR)/stat.txt --netlist $(AREA_UNITS_DIR)/$(DESIGN).v \
		--rules scripts/area/register_purpose.tsv \
		$(addprefix --liberty ,$(area_units_libs)) \
		--output $(AREA_UNITS_DIR)/unit_table.rst --registers $(AREA_UNITS_DIR)/registers.tsv \
		$(AREA_UNITS_RTL)

.PHONY: area-units
