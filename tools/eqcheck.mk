# EQUIVALENCE
EQCHECK      ?= eqcheck
EQ_THREADS   ?= 4
EQ_BUDGET_S  ?= 900
EQ_DIR       ?= build/equivalence
EQ_REFERENCE  = $(EQ_DIR)/reference.v
EQ_PLACED     = $(EQ_DIR)/placed.v
EQ_CANDIDATE ?= $(EQ_PLACED)
EQ_RUN       ?= $(EQ_DIR)/run
EQ_STAGES     = $(SYNTH_DIR)/stages

# scan_en and test_mode are held at 0. scan_out is left out of both designs,
# because the RTL ties it low and the stitched chains drive it.
EQ_CLOCKS          = $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')
EQ_CONSTANTS       = scan_en=0 test_mode=0
EQ_REMOVED_OUTPUTS = scan_out
EQ_LIBS            = $(call orfs_value,LIB_FILES)

# The memories are black boxes, compared at their pins.
STAMP_INPUTS_eq_reference = $(RTL_FILES) design.json tools/eqcheck.mk flow/config.mk

$(EQ_REFERENCE): $(call stamp,eq_reference)
	mkdir -p $(@D)
	$(GATESYN) ref --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) \
		$(addprefix --remove-port ,$(EQ_REMOVED_OUTPUTS)) --threads $(EQ_THREADS) \
		--findings $@.findings -o $@ $(RTL_FILES) > $(EQ_DIR)/reference.log 2>&1 \
		|| (tail -20 $(EQ_DIR)/reference.log; exit 1)

STAMP_INPUTS_eq_placed = tools/write_netlist.tcl

$(EQ_PLACED): $(FLOW_WORK)/place.done $(call stamp,eq_placed)
	mkdir -p $(@D)
	PLACED_DB=$(FLOW_RESULTS)/3_place.odb PLACED_NETLIST=$@ \
		$(LAYPNR) -threads 1 -exit tools/write_netlist.tcl > $(EQ_DIR)/placed.log 2>&1 \
		|| (tail -20 $(EQ_DIR)/placed.log; exit 1)

.PHONY: equivalence equivalence-synth equivalence-netlist equivalence-test clean-equivalence

equivalence-netlist: $(EQ_REFERENCE) $(EQ_PLACED)

equivalence: $(EQ_REFERENCE) $(EQ_CANDIDATE) $(NETLIST)
	EQCHECK=$(EQCHECK) EQ_TOP=$(DESIGN) EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) \
	EQ_CLOCKS="$(EQ_CLOCKS)" EQ_CONSTANTS="$(EQ_CONSTANTS)" \
	EQ_REMOVED_OUTPUTS="$(EQ_REMOVED_OUTPUTS)" EQ_LIBS="$(EQ_LIBS)" \
		tools/eqcheck_run.sh $(EQ_RUN) $(EQ_REFERENCE) $(EQ_CANDIDATE) $(EQ_STAGES)

# The synthesized netlist against the RTL. Sign-off's equiv check proves the
# final netlist equal to this netlist, so the two proofs cover the final one.
equivalence-synth: $(EQ_REFERENCE) $(NETLIST)
	$(MAKE) --no-print-directory equivalence EQ_CANDIDATE=$(NETLIST) EQ_RUN=$(EQ_DIR)/synth_run

equivalence-test: equivalence-netlist
	tests/equivalence/run.sh

clean: clean-equivalence

clean-equivalence:
	rm -rf $(EQ_DIR)
