DESIGN = kangaroo_csi

# The RTL in the order of the design description, else every file in rtl/.
RTL_FILES ?= $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))

# CONTENT STAMPS
# A stage depends on the checksums of its committed inputs. The stamp file is
# rewritten only when one of them changes, so a fresh checkout or a touched
# file redoes nothing whose content is the same. Each make writes its own
# temporary file, so that two makes side by side can check the same stamp.
STAMPS = build/stamps
stamp  = $(STAMPS)/$(1).sha

.PHONY: FORCE
FORCE:

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $(sort $(STAMP_INPUTS_$*)) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

include tools/tools.mk
include tools/area_units.mk
include tools/eco.mk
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

# LAYOUT PICTURES
# The README's picture of the 1.0 GHz hand-off layout, and those of releases
# 3.0 and 4.0: memories, cell density, pins, the clock trunk and the M8 and M9 straps.
.PHONY: picture-layout picture-test

picture-layout: lp-layout g1200-layout area-layout scripts/picture_layout.py
	python3 scripts/picture_layout.py --def $(LP_LAYOUT).def --output doc/images/layout.png --lef $(views_lefs)
	python3 scripts/picture_layout.py --def $(G3_LAYOUT).def --output doc/images/layout_1200.png --lef $(views_lefs)
	python3 scripts/picture_layout.py --def $(AREA_LAYOUT).def --output doc/images/layout_area.png --lef $(views_lefs)

picture-test: $(ECO_LAYOUT)/eco.done
	tests/picture/run.sh $(ECO_LAYOUT)/$(DESIGN).def $(views_lefs)

# CONTINUOUS INTEGRATION
# The reference model, the generated case of the choice bench, both benches
# with their mutants, the release 1.1 bench on the patched copy, the
# lane-count regression, the flow through placement with its checks, the
# equivalence proofs of the synthesized and placed netlists, the sign-off
# constraints on the placed DEF, and the same for releases 2.0, 3.0 and 4.0,
# side by side.
ci: $(MACRO_VIEWS)
	python3 -m pytest -q model
	python3 tests/choice_bench/make_cases.py --check
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_function
	$(MAKE) eco-src
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench --out build/signoff/ci_eco_function
	scripts/regress_lanes.sh
	tools/bench_sim.sh 1
	$(MAKE) check-place check-floorplan
	$(MAKE) equivalence equivalence-synth
	signoff run signoff/$(DESIGN).toml --early $(FLOW_DEFS)/3_5_place_dp.def
	status=0; \
	$(MAKE) --no-print-directory lp-ci THREADS=$(CI_THREADS) > build/ci_lp.log 2>&1 & lp=$$!; \
	$(MAKE) --no-print-directory g1200-ci THREADS=$(CI_THREADS) > build/ci_g1200.log 2>&1 & g1200=$$!; \
	$(MAKE) --no-print-directory area-ci THREADS=$(CI_THREADS) > build/ci_area.log 2>&1 & area=$$!; \
	wait $$lp || status=1; wait $$g1200 || status=1; wait $$area || status=1; \
	cat build/ci_lp.log build/ci_g1200.log build/ci_area.log; \
	exit $$status

# The three releases' flows share the machine in CI. They run as three makes
# side by side, not under make -j, since the flow's own makefile runs its
# stages one at a time.
CI_THREADS ?= 5

# SIGN-OFF
# Rebuilds every stage of release 1.0 to its final layout, the release 1.1
# ECO on that layout, releases 2.0, 3.0 and 4.0 in their copies and the
# hand-off views, then runs the sign-off command on the five configurations
# and the project's own checks. Three lanes run side by side: 1.0, 1.1 then
# 4.0; 3.0 then 2.0; and the own checks. Two sign-off lanes side by side
# peaked at 37.0 GB of 47 (run r39), so 4.0 joins a lane. SIGNOFF_JOBS sets each sign-off's parallel checks,
# and SIGNOFF_ARGS=--release applies the release bars. Every check runs, and
# the target fails at the end if any of them failed.
FINAL = $(FLOW_WORK)/eco/$(DESIGN)
SIGNOFF_JOBS ?= 3
SIGNOFF_ARGS ?=
SIGNOFF_LOGS  = build/signoff/logs

signoff_run = signoff run signoff/$(DESIGN)$(1).toml $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) --out build/signoff/$(2) \
	> $(SIGNOFF_LOGS)/$(2).log 2>&1 || echo $(2) >> $(SIGNOFF_LOGS)/failed

signoff: $(MACRO_VIEWS) eco eco-synth eco-layout views lp-views g1200-views area-views
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	{ $(call signoff_run,,full); $(call signoff_run,_eco,eco); $(call signoff_run,_area,area); } & \
	{ $(call signoff_run,_1200,g1200); $(call signoff_run,_lp,lp); } & \
	{ for target in own-checks lp-checks g1200-checks area-checks; do \
		$(MAKE) --no-print-directory $$target > $(SIGNOFF_LOGS)/$$target.log 2>&1 || echo $$target >> $(SIGNOFF_LOGS)/failed; \
	  done; } & \
	wait
	for log in full eco area g1200 lp; do grep -E '^(SIGNOFF|FAIL|figures)' $(SIGNOFF_LOGS)/$$log.log || echo "no verdict in $$log.log"; done
	grep -hE '^(CHECK|PASS|FAIL|ok|wrong)' $(SIGNOFF_LOGS)/own-checks.log $(SIGNOFF_LOGS)/lp-checks.log \
		$(SIGNOFF_LOGS)/g1200-checks.log $(SIGNOFF_LOGS)/area-checks.log | grep -v '^ok' || true
	if [ -s $(SIGNOFF_LOGS)/failed ]; then echo "failed: $$(cat $(SIGNOFF_LOGS)/failed)"; exit 1; fi

# RELEASE 2.0
# The low-power revision is built by the same rules and flow scripts in a
# copy of the project with the patches of eco/ and lp/, in build/lp/tree.
# Its flow repairs hold at FF to the same target as the release 1.1 ECO.
LP_TREE      = build/lp/tree
LP_LAYOUT    = $(LP_TREE)/build/flow/eco/$(DESIGN)
LP_VIEWS     = $(LP_TREE)/build/views/handoff
LP_SDC_DIR   = $(LP_TREE)/constraints
LP_HOLD_TARGET_PS ?= 12
LP_VIEWS_ARGS = VIEWS_DEF=build/flow/eco/$(DESIGN).def VIEWS_GDS=build/flow/eco/$(DESIGN).gds VIEWS_SDC_DIR=constraints
LP_SIGNOFF_VARS = -D tree=$(LP_TREE) -D layout=$(LP_TREE)/build/flow/eco

.PHONY: lp-tree lp-place lp-layout lp-views lp-checks lp-gate-reset lp-ci

lp-tree:
	scripts/lp_tree.sh $(LP_TREE)

lp-place: lp-tree
	$(MAKE) -C $(LP_TREE) --no-print-directory place check-place check-floorplan THREADS=$(THREADS)

lp-layout: lp-tree
	$(MAKE) -C $(LP_TREE) --no-print-directory eco ECO_HOLD_TARGET=$(LP_HOLD_TARGET_PS) THREADS=$(THREADS)

lp-views: lp-layout
	$(MAKE) -C $(LP_TREE) --no-print-directory views $(LP_VIEWS_ARGS)

# Release 2.0 in CI: both benches on its RTL, the proofs of its gates, the flow
# through placement with the placement and floorplan checks, the proofs of
# its synthesized and placed netlists and the early sign-off checks.
lp-ci: $(MACRO_VIEWS) lp-tree
	signoff run signoff/$(DESIGN)_lp.toml $(LP_SIGNOFF_VARS) --only lock,design,bench,coverage --out build/signoff/ci_lp_function
	tests/lp_formal/run.sh
	$(MAKE) -C $(LP_TREE) --no-print-directory check-place check-floorplan equivalence equivalence-synth THREADS=$(THREADS)
	signoff run signoff/$(DESIGN)_lp.toml $(LP_SIGNOFF_VARS) --early $(LP_TREE)/build/flow/def/3_5_place_dp.def \
		--out build/signoff/ci_lp_early

# The own checks of release 1.1 on release 2.0, then 2.0 against 1.1: the
# chain banks' clock, the abstract, the abutment of 2.0 beside 2.0 and
# beside 1.1 in both orders, and the proof of the synthesized netlist.
lp-checks: $(MACRO_VIEWS) lp-views views
	status=0; \
	$(MAKE) --no-print-directory layout-checks LAYOUT=$(LP_LAYOUT) CONFIG=signoff/$(DESIGN)_lp.toml \
		SDC=$(LP_SDC_DIR)/$(DESIGN)_func.sdc CHECKS=build/lp/checks \
		CHECK_RTL="$(addprefix $(LP_TREE)/,$(RTL_FILES))" || status=1; \
	$(MAKE) -C $(LP_TREE) --no-print-directory abutment context-hold reset-arc $(LP_VIEWS_ARGS) || status=1; \
	$(MAKE) --no-print-directory lef-compare chain-clock abutment-mixed CANDIDATE_VIEWS=$(LP_VIEWS) \
		CANDIDATE_SDC_DIR=$(LP_SDC_DIR) CANDIDATE_LAYOUT=$(LP_LAYOUT) COMPARE_WORK=build/lp/compare || status=1; \
	tests/chain_reference/run.sh || status=1; \
	$(MAKE) --no-print-directory lp-gate-reset || status=1; \
	$(MAKE) -C $(LP_TREE) --no-print-directory equivalence-synth || status=1; \
	exit $$status

# The gate-level reset case on the release 2.0 netlist, in a folder of its own.
lp-gate-reset: $(MACRO_VIEWS) lp-layout
	GATE_RESET_WORK=build/lp/gate_reset tests/gate_reset/run.sh $(LP_LAYOUT).v $(LP_LAYOUT).spef \
		$(LP_SDC_DIR)/$(DESIGN)_func.sdc

# RELEASE 3.0
# The 1.2 GHz speed grade of release 2.0, built in a copy with the patches of
# eco/, lp/ and g1200/ in build/g1200/tree. Its RTL and flow scripts are
# those of 2.0, and its constraints set the 833 ps period.
G3_TREE      = build/g1200/tree
G3_LAYOUT    = $(G3_TREE)/build/flow/eco/$(DESIGN)
G3_VIEWS     = $(G3_TREE)/build/views/handoff
G3_SDC_DIR   = $(G3_TREE)/constraints
G3_VIEWS_ARGS = $(LP_VIEWS_ARGS)
G3_SIGNOFF_VARS = -D tree=$(G3_TREE) -D layout=$(G3_TREE)/build/flow/eco

# Release 3.0 in an array at 1.0 GHz: its layout with the constraints of 2.0.
G3_VIEWS_1000 = $(G3_TREE)/build/views/handoff_1000
G3_VIEWS_1000_ARGS = VIEWS_DEF=build/flow/eco/$(DESIGN).def VIEWS_GDS=build/flow/eco/$(DESIGN).gds \
	VIEWS_SDC_DIR=$(CURDIR)/$(LP_SDC_DIR) VIEWS_DIR=build/views/handoff_1000 VIEWS_WORK=build/views/work_1000

.PHONY: g1200-tree g1200-place g1200-layout g1200-views g1200-checks g1200-gate-reset g1200-ci

g1200-tree:
	scripts/lp_tree.sh $(G3_TREE) eco lp g1200

g1200-place: g1200-tree
	$(MAKE) -C $(G3_TREE) --no-print-directory place check-place check-floorplan THREADS=$(THREADS)

g1200-layout: g1200-tree
	$(MAKE) -C $(G3_TREE) --no-print-directory eco ECO_HOLD_TARGET=$(LP_HOLD_TARGET_PS) THREADS=$(THREADS)

g1200-views: g1200-layout lp-tree
	$(MAKE) -C $(G3_TREE) --no-print-directory views $(G3_VIEWS_ARGS)
	$(MAKE) -C $(G3_TREE) --no-print-directory views $(G3_VIEWS_1000_ARGS)

# Release 3.0 in CI: its limits against the release limits, its RTL against
# 2.0's (so 2.0's gate proofs cover it), both benches, the flow through
# placement with its checks, the proofs of the synthesized and placed
# netlists and the early sign-off checks. The 2.0 RTL comes from a copy of
# its own, so that this target can run beside lp-ci.
g1200-ci: $(MACRO_VIEWS) g1200-tree
	tests/limits_1200/run.sh
	scripts/lp_source.sh build/g1200/rtl_2v0
	diff -r build/g1200/rtl_2v0/rtl $(G3_TREE)/rtl
	signoff run signoff/$(DESIGN)_1200.toml $(G3_SIGNOFF_VARS) --only lock,design,bench,coverage --out build/signoff/ci_g1200_function
	$(MAKE) -C $(G3_TREE) --no-print-directory check-place check-floorplan equivalence equivalence-synth THREADS=$(THREADS)
	signoff run signoff/$(DESIGN)_1200.toml $(G3_SIGNOFF_VARS) --early $(G3_TREE)/build/flow/def/3_5_place_dp.def \
		--out build/signoff/ci_g1200_early

# The own checks of 2.0 on release 3.0, then 3.0 against 2.0: the chain
# banks' clock, the abstract, and the abutment of 3.0 beside 2.0 in both
# orders at 1.0 GHz. The pair of 3.0 beside 3.0 at 833 ps is the abutment
# check of its own views. Last, the proof of the synthesized netlist.
g1200-checks: $(MACRO_VIEWS) g1200-views lp-views
	status=0; \
	$(MAKE) --no-print-directory layout-checks LAYOUT=$(G3_LAYOUT) CONFIG=signoff/$(DESIGN)_1200.toml \
		SDC=$(G3_SDC_DIR)/$(DESIGN)_func.sdc CHECKS=build/g1200/checks \
		CHECK_RTL="$(addprefix $(G3_TREE)/,$(RTL_FILES))" || status=1; \
	$(MAKE) -C $(G3_TREE) --no-print-directory abutment context-hold reset-arc $(G3_VIEWS_ARGS) || status=1; \
	$(MAKE) --no-print-directory lef-compare chain-clock abutment-mixed \
		REFERENCE_VIEWS=$(LP_VIEWS) REFERENCE_SDC_DIR=$(LP_SDC_DIR) REFERENCE_LAYOUT=$(LP_LAYOUT) \
		CANDIDATE_VIEWS=$(G3_VIEWS_1000) CANDIDATE_SDC_DIR=$(LP_SDC_DIR) CANDIDATE_LAYOUT=$(G3_LAYOUT) \
		COMPARE_WORK=build/g1200/compare || status=1; \
	$(MAKE) --no-print-directory g1200-gate-reset || status=1; \
	$(MAKE) -C $(G3_TREE) --no-print-directory equivalence-synth || status=1; \
	exit $$status

# The gate-level reset case on the release 3.0 netlist at 833 ps.
g1200-gate-reset: $(MACRO_VIEWS) g1200-layout
	GATE_RESET_WORK=build/g1200/gate_reset tests/gate_reset/run.sh $(G3_LAYOUT).v $(G3_LAYOUT).spef \
		$(G3_SDC_DIR)/$(DESIGN)_func.sdc

# RELEASE 4.0
# The area-recovered derivative of release 2.0, built in a copy with the
# patches of eco/, lp/ and area/ in build/area/tree. Its outline comes from
# its own netlist, and its chain banks and trunk taps are placed on its own
# edges, without release 1.1's chain reference.
AREA_TREE    = build/area/tree
AREA_WORK    = build/area
AREA_LAYOUT  = $(AREA_TREE)/build/flow/eco/$(DESIGN)
AREA_SDC_DIR = $(AREA_TREE)/constraints
AREA_VIEWS_ARGS = $(LP_VIEWS_ARGS)
AREA_SIGNOFF_VARS = -D tree=$(AREA_TREE) -D layout=$(AREA_TREE)/build/flow/eco

# The copy's own list of sources, read once it exists, since the area
# patches may add modules.
AREA_RTL_FILES = $(addprefix $(AREA_TREE)/,$(shell python3 -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(AREA_TREE)/design.json))

.PHONY: area-tree area-outline area-place area-layout area-views area-checks area-gate-reset area-ci

area-tree:
	scripts/lp_tree.sh $(AREA_TREE) eco lp area

# The outline in area/flow.patch must be the one derived from the copy's
# synthesized netlist.
area-outline: area-tree
	$(MAKE) -C $(AREA_TREE) --no-print-directory synth THREADS=$(THREADS)
	python3 scripts/area/outline.py --netlist $(AREA_TREE)/$(NETLIST) --check $(AREA_TREE)/flow/config.mk

area-place: area-outline
	$(MAKE) -C $(AREA_TREE) --no-print-directory place check-place check-floorplan THREADS=$(THREADS)

area-layout: area-outline
	$(MAKE) -C $(AREA_TREE) --no-print-directory eco ECO_HOLD_TARGET=$(LP_HOLD_TARGET_PS) THREADS=$(THREADS)

area-views: area-layout
	$(MAKE) -C $(AREA_TREE) --no-print-directory views $(AREA_VIEWS_ARGS)

# Release 4.0 in CI: its limits against the release limits, the outline
# script, both benches on its RTL, the proofs of its changed modules, the
# flow through placement after the outline check with the placement and
# floorplan checks, the proofs of its synthesized and placed netlists and
# the early sign-off checks.
area-ci: $(MACRO_VIEWS) area-tree
	tests/limits_area/run.sh
	tests/area_outline/run.sh
	signoff run signoff/$(DESIGN)_area.toml $(AREA_SIGNOFF_VARS) --only lock,design,bench,coverage --out build/signoff/ci_area_function
	tests/area_bench/run.sh $(AREA_TREE)/rtl $(AREA_WORK)/bench_test
	tests/area_formal/run.sh
	$(MAKE) --no-print-directory area-place THREADS=$(THREADS)
	$(MAKE) -C $(AREA_TREE) --no-print-directory equivalence equivalence-synth THREADS=$(THREADS)
	signoff run signoff/$(DESIGN)_area.toml $(AREA_SIGNOFF_VARS) --early $(AREA_TREE)/build/flow/def/3_5_place_dp.def \
		--out build/signoff/ci_area_early

# The own checks of release 2.0 on release 4.0, the abutment of 4.0 beside
# 4.0, and the proofs of the shared products at N = 4 and 8. An array is
# all 4.0, so nothing is compared with 2.0: neither the abstract nor the
# chain banks' clock, which the 30 ps rule bounds. Last, the proof of the
# synthesized netlist.
area-checks: $(MACRO_VIEWS) area-views
	status=0; \
	$(MAKE) --no-print-directory layout-checks LAYOUT=$(AREA_LAYOUT) CONFIG=signoff/$(DESIGN)_area.toml \
		SDC=$(AREA_SDC_DIR)/$(DESIGN)_func.sdc CHECKS=$(AREA_WORK)/checks CHECK_RTL="$(AREA_RTL_FILES)" || status=1; \
	$(MAKE) -C $(AREA_TREE) --no-print-directory abutment context-hold reset-arc $(AREA_VIEWS_ARGS) || status=1; \
	$(area_gate_reset) || status=1; \
	tests/area_formal/run.sh || status=1; \
	tests/area_formal/group_n8.sh || status=1; \
	$(MAKE) -C $(AREA_TREE) --no-print-directory equivalence-synth || status=1; \
	exit $$status

# The gate-level reset case on the release 4.0 netlist at 1.0 GHz.
area_gate_reset = GATE_RESET_WORK=$(AREA_WORK)/gate_reset tests/gate_reset/run.sh $(AREA_LAYOUT).v $(AREA_LAYOUT).spef \
	$(AREA_SDC_DIR)/$(DESIGN)_func.sdc

area-gate-reset: $(MACRO_VIEWS) area-layout
	$(area_gate_reset)

# OWN CHECKS
# Those of one layout first, for each release, then the hand-off views with
# the reset arc of the models, and the tests of the checks themselves.
own-checks: eco eco-layout
	status=0; \
	$(MAKE) --no-print-directory layout-checks LAYOUT=$(FINAL) CONFIG=signoff/$(DESIGN).toml \
		SDC=constraints/$(DESIGN)_func.sdc CHECKS=build/checks CHECK_RTL="$(RTL_FILES)" || status=1; \
	$(MAKE) --no-print-directory layout-checks LAYOUT=$(ECO_LAYOUT)/$(DESIGN) CONFIG=signoff/$(DESIGN)_eco.toml \
		SDC=$(ECO_SRC)/constraints/$(DESIGN)_func.sdc CHECKS=$(ECO_WORK)/checks CHECK_RTL="$(ECO_RTL_FILES)" || status=1; \
	$(MAKE) abutment abutment-test context-hold reset-arc reset-arc-test || status=1; \
	$(MAKE) gate-reset || status=1; \
	$(MAKE) picture-test || status=1; \
	for test in tests/own_checks/*/run.sh; do $$test || status=1; done; \
	exit $$status

# RESET AT THE REPORT PORT
# rst_n falls while a beat waits, on the release 1.1 netlist with SDF at SS
# and FF, against the condition of the interface's reset promise. The same
# cases must fail on a copy without the gate.
.PHONY: gate-reset
gate-reset: $(MACRO_VIEWS) eco-layout
	tests/gate_reset/run.sh $(ECO_LAYOUT)/$(DESIGN).v $(ECO_LAYOUT)/$(DESIGN).spef $(ECO_SRC)/constraints/kangaroo_csi_func.sdc

.PHONY: layout-checks
layout-checks:
	status=0; \
	python3 scripts/check_vt_share.py $(LAYOUT).def || status=1; \
	for corner in ss tt ff; do \
		CHECK_LOG_DIR=$(CHECKS) scripts/check_clock.sh $$corner $(LAYOUT).def $(LAYOUT).spef $(SDC) || status=1; \
	done; \
	CHECK_LOG_DIR=$(CHECKS) scripts/memory_slack.sh $(LAYOUT).def $(LAYOUT).spef $(SDC) || status=1; \
	python3 scripts/bump_sources.py $(LAYOUT).def --toml $(CONFIG) --check || status=1; \
	tools/scan_shift.sh $(LAYOUT).v $(CHECKS)/scan_shift || status=1; \
	CHECK_WORK_DIR=$(CHECKS)/reset_xprop_rtl tools/reset_xprop.sh rtl $(CHECK_RTL) || status=1; \
	CHECK_WORK_DIR=$(CHECKS)/reset_xprop_netlist tools/reset_xprop.sh netlist $(LAYOUT).v || status=1; \
	exit $$status

clean:
	rm -rf $(FLOW_WORK) $(SYNTH_DIR)
