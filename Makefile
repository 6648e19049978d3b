DESIGN = kangaroo_csi

# The RTL in the order of the design description, else every file in rtl/.
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))

# CONTENT STAMPS
# A stage depends on the checksums of its committed inputs. The stamp file is
# rewritten only when one of them changes, so a fresh checkout or a touched
# file redoes nothing whose content is the same.
STAMPS = build/stamps
stamp  = $(STAMPS)/$(1).sha

.PHONY: FORCE
FORCE:

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(STAMP_INPUTS_$*)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

include tools/tools.mk
-include tools/views.mk

.PHONY: synth floorplan place picture check-place check-floorplan macro-views ci signoff own-checks clean

synth: $(NETLIST)

floorplan: $(FLOW_WORK)/floorplan.done

place: $(FLOW_WORK)/place.done

picture: $(FLOW_WORK)/placed.png

check-place: $(FLOW_WORK)/check_place.log

check-floorplan: $(FLOW_WORK)/place.done
	python3 scripts/check_floorplan.py --config flow/config.mk \
		--floorplan $(FLOW_DEFS)/2_4_floorplan_pdn.def --placed $(FLOW_DEFS)/3_5_place_dp.def
	FLOW_WORK=$(FLOW_WORK) FLOW_DEFS=$(FLOW_DEFS) tests/check_floorplan/run.sh

# MEMORY VIEWS FOR SIGN-OFF
# Power and IR count each memory at a fixed figure per instance, so sign-off
# reads copies of the memory Liberty files without their energy tables.
MACRO_VIEWS = build/views/fakeram_256x64.lib build/views/fakeram7_128x64.lib

STAMP_INPUTS_macro_views = scripts/strip_macro_power.py

build/views/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib $(call stamp,macro_views)
	mkdir -p build/views
	python3 scripts/strip_macro_power.py $< $@

macro-views: $(MACRO_VIEWS)

# CONTINUOUS INTEGRATION
# The reference model, the bench with its mutants, the lane-count
# regression, the flow through placement with its checks, the equivalence
# proof of the placed netlist, and the sign-off constraints on the placed DEF.
ci: $(MACRO_VIEWS)
	python3 -m pytest -q model
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
	scripts/regress_lanes.sh
	tools/bench_sim.sh 1
	$(MAKE) check-place check-floorplan
	$(MAKE) equivalence
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DEFS)/3_5_place_dp.def

# SIGN-OFF
# Rebuilds every stage to the final layout and the hand-off views, then runs
# the sign-off command and the project's own checks. Every check runs, and
# the target fails at the end if any of them failed.
FINAL = $(FLOW_WORK)/eco/$(DESIGN)

signoff: $(MACRO_VIEWS) eco views
	status=0; \
	signoff run signoff/$(DESIGN).toml -j 4 --out build/signoff/full || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks: eco
	status=0; \
	python3 scripts/check_vt_share.py $(FINAL).def || status=1; \
	for corner in ss tt ff; do scripts/check_clock.sh $$corner $(FINAL).def $(FINAL).spef || status=1; done; \
	scripts/memory_slack.sh $(FINAL).def $(FINAL).spef || status=1; \
	python3 scripts/bump_sources.py $(FINAL).def --toml signoff/$(DESIGN).toml --check || status=1; \
	tools/scan_shift.sh $(FINAL).v || status=1; \
	tools/reset_xprop.sh rtl || status=1; \
	tools/reset_xprop.sh netlist $(FINAL).v || status=1; \
	$(MAKE) abutment abutment-test || status=1; \
	for test in tests/own_checks/*/run.sh; do $$test || status=1; done; \
	exit $$status

clean:
	rm -rf $(FLOW_WORK) $(SYNTH_DIR)
