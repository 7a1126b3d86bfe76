SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

PDK_ROOT ?= /opt/pdk
export PDK_ROOT
PYTHON ?= python3
SIGNOFF ?= signoff
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# LEVELS
# Two hard macros come from the one RTL: windward, the four-lane block, and windward_x8, the eight-lane derivative,
# whose design file sets the lane count. Both keep the cell name windward. A target works on LEVEL, so
# make LEVEL=windward_x8 flow lays out the derivative, and so does make windward_x8-flow.
LEVELS = windward windward_x8
LEVEL ?= windward
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
LEVEL_BUILD_windward = build
LEVEL_BUILD_windward_x8 = build/windward_x8
LEVEL_DESIGN_windward = design.json
LEVEL_DESIGN_windward_x8 = designs/windward_x8.json
BUILD = $(LEVEL_BUILD_$(LEVEL))
DESIGN = $(LEVEL_DESIGN_$(LEVEL))
CONFIG = signoff/$(LEVEL).toml
FLOW_LEVEL_DIR = flow/$(LEVEL)
SIGNOFF_OUT = build/signoff/$(LEVEL)

design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); print(" ".join($(1)))')
RTL_FILES := $(call design_field,d["files"])
RTL_DEFINES := $(call design_field,d.get("defines") or [])
export DESIGN RTL_DEFINES
SDC_FUNC = constraints/windward_func.sdc
SDC_FILES = constraints/windward_common.sdc constraints/windward_func.sdc constraints/windward_shift.sdc

# Results of the layout flow. flow/flow.mk may name others.
FLOW_BUILD = $(BUILD)/flow
FLOW_PLACED_DEF ?= $(FLOW_BUILD)/place/windward.def
FLOW_FINAL_DEF ?= $(FLOW_BUILD)/final/windward.def
FLOW_FINAL_GDS ?= $(FLOW_BUILD)/final/windward.gds
FLOW_FINAL_NETLIST ?= $(FLOW_BUILD)/final/windward.v
CI_FLOW_TARGET ?= $(FLOW_FINAL_DEF)


.PHONY: layout-picture
.PHONY: all rtl-lint sim synth equiv views signoff signoff-drc-extra ci formal ci-bench ci-flow ci-layout ci-early ci-checks ci-model \
    model FORCE $(addprefix ci-,$(LEVELS))
all: rtl-lint sim synth flow equiv views

# CONTENT STAMPS
# A stamp holds the command and the sums of its inputs, and is rewritten only when they change, so a step that
# depends on it reruns on content, never on dates.
define content_stamp
@mkdir -p $(@D)
@{ echo '$(1)'; sha256sum $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# LINT
KIT_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v

# The kit's cell and SRAM models draw warnings of their own, so only messages on the project's RTL fail the lint.
# Unused bits are allowed: the low bits of rounded products and the ignored record bits are unused by design.
rtl-lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDSIGNAL --timescale 1ns/1ps --top-module windward \
	    $(addprefix -D,$(RTL_DEFINES)) $(addprefix -v ,$(KIT_MODELS)) $(RTL_FILES) > $(BUILD)/lint/verilator.log 2>&1 \
	    || { cat $(BUILD)/lint/verilator.log; exit 1; }
	@! grep -E '^%(Warning|Error)[^ ]*: rtl/' $(BUILD)/lint/verilator.log

# SIMULATION
sim:
	$(SIM) $(BUILD)/sim

# SYNTHESIS
SYNTH_DIR = $(BUILD)/synth

$(SYNTH_DIR)/inputs.sum: FORCE
	$(call content_stamp,$(SYNTH) $(SYNTH_VERSION) $(RTL_DEFINES) $(RTL_FILES),$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)

$(SYNTH_DIR)/windward.v: $(SYNTH_DIR)/inputs.sum
	$(SYNTH) $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/windward.v

# LAYOUT
# The derivative's floorplan check must also name the east strip bank that leaves the east edge.
FLOORPLAN_BAD_LEVEL_MESSAGES = $(if $(filter windward_x8,$(LEVEL)),'u_strip_mem3 is not flush with the east edge')
FLOW_SYNTH_NETLIST = $(SYNTH_DIR)/windward.v
FLOW_SIGNOFF_REPORT = $(SIGNOFF_OUT)/report.json
TIMING_PARASITICS = $(SIGNOFF_OUT)_timing_parasitics
TIMING_CONFIG = $(CONFIG)
-include flow/flow.mk
-include flow/metal.mk

# OWN CHECKS
include scripts/checks.mk

# The last stage writes its netlist beside its DEF.
$(FLOW_FINAL_NETLIST): $(FLOW_FINAL_DEF) ;

ifeq ($(wildcard flow/flow.mk),)
.PHONY: flow floorplan place cts route final eco check-floorplan
flow floorplan place cts route final eco check-floorplan:
	@echo "$@: flow/flow.mk is not in this checkout" >&2
	@exit 1
endif

# EQUIVALENCE
# Two proofs make the last netlist of the flow equal to the RTL: the synthesized netlist against the RTL, then the
# final netlist against the synthesized one, register by register. A direct proof of the final netlist against the
# RTL gave no answer within an hour, since repair rebuilds hundreds of cones that the synthesis hints no longer name.
$(BUILD)/equiv/inputs.sum: $(SYNTH_DIR)/windward.v FORCE
	$(call content_stamp,$(EQUIV) $(EQUIV_VERSION) $(RTL_DEFINES) $(RTL_FILES),$(SYNTH_DIR)/windward.v $(RTL_FILES) \
	    $(SYNTH_DIR)/stages/ladder.txt tools/equiv.sh tools/drop_output.py)

$(BUILD)/equiv/passed: $(BUILD)/equiv/inputs.sum
	rm -f $@
	$(EQUIV) $(SYNTH_DIR)/windward.v $(SYNTH_DIR)/stages $(BUILD)/equiv $(RTL_FILES)
	touch $@

$(BUILD)/equiv_final/inputs.sum: $(FLOW_FINAL_NETLIST) $(SYNTH_DIR)/windward.v FORCE
	$(call content_stamp,$(EQUIV_NETLISTS) $(EQUIV_VERSION),$(FLOW_FINAL_NETLIST) $(SYNTH_DIR)/windward.v \
	    tools/equiv_netlists.sh tools/drop_output.py tools/drop_spares.py)

$(BUILD)/equiv_final/passed: $(BUILD)/equiv_final/inputs.sum
	rm -f $@
	$(EQUIV_NETLISTS) $(SYNTH_DIR)/windward.v $(FLOW_FINAL_NETLIST) $(BUILD)/equiv_final
	touch $@

equiv: $(BUILD)/equiv/passed $(BUILD)/equiv_final/passed

# The final netlist's spare cells leave the second proof, which must refuse a spare whose output reaches logic:
# a copy of the netlist in which the first data pin reads a spare flop.
.PHONY: equiv-spares-bad
equiv-spares-bad: $(FLOW_FINAL_NETLIST)
	@mkdir -p $(BUILD)/equiv_spares_bad
	sed '0,/\.D([^)]*)/s//.D(spare_r0c0_flop_0_scan)/' $< > $(BUILD)/equiv_spares_bad/windward.v
	! cmp -s $< $(BUILD)/equiv_spares_bad/windward.v
	! $(PYTHON) tools/drop_spares.py $(BUILD)/equiv_spares_bad/windward.v $(BUILD)/equiv_spares_bad/cut.v \
	    > $(BUILD)/equiv_spares_bad/cut.log 2>&1
	grep -E '^drop_spares: spare_r0c0_flop_0/Q reaches ' $(BUILD)/equiv_spares_bad/cut.log

# RELEASE 1.1 UNCHANGED
# The four-lane block is synthesized again from the commit of release 1.1, in its own folder and with its own
# synthesis script, and the netlist of this checkout is proved equal to it.
RELEASE_COMMIT = 694f505
RELEASE_BUILD = build/release_1_1
.PHONY: equiv-release
equiv-release: build/synth/windward.v
	rm -rf $(RELEASE_BUILD)
	mkdir -p $(RELEASE_BUILD)/source
	git archive $(RELEASE_COMMIT) rtl constraints tools design.json | tar -x -C $(RELEASE_BUILD)/source
	cd $(RELEASE_BUILD)/source && $(SYNTH) $(abspath $(RELEASE_BUILD))/synth constraints/windward_func.sdc \
	    $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	    > $(abspath $(RELEASE_BUILD))/synth.log 2>&1
	$(EQUIV_NETLISTS) $(RELEASE_BUILD)/synth/windward.v build/synth/windward.v $(RELEASE_BUILD)/equiv
	@if cmp -s $(RELEASE_BUILD)/synth/windward.v build/synth/windward.v; then \
	    echo "equiv-release: the netlist is also byte for byte release 1.1's"; fi

# HAND-OFF VIEWS
# GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC by mode, from the final database into the
# level's views folder (build/views for windward, build/windward_x8/views for the derivative).
views: flow-views

# README PICTURE
# The layout picture of the final stage with the spare clusters ringed, scaled down for the README.
layout-picture: $(FLOW_BUILD)/final/windward.png
	$(PYTHON) scripts/mark_spares.py --def $(FLOW_FINAL_DEF) --image $< --out $(FLOW_BUILD)/final/windward_spares.png
	convert $(FLOW_BUILD)/final/windward_spares.png -resize 1000x -colors 128 -strip doc/$(LEVEL)_layout.png

# MUTANT PROOFS
# Module-level proofs that the surviving mutants of both levels change no output in the functional mode, each
# beside a control that changes an output and must fail. formal/run.sh --all adds the runs without the
# strengthening invariants, which do not close.
.PHONY: formal
formal:
	formal/run.sh

# REFERENCE MODEL
# Writes the testbench vectors into tests/cases. MODEL_ARGS=--check compares them instead.
model:
	$(PYTHON) model/gen_vectors.py $(MODEL_ARGS)

# SIGN-OFF
# The whole sign-off on the final layout, then the project's own checks, the hand-off views and the timing under
# both cell Liberty revisions, which run whatever the verdict. Without a LEVEL on the command line, make signoff
# runs every level in turn. SIGNOFF_FLAGS=--record renews the level's row of runs/signoff.csv.
SIGNOFF_WHOLE_JOBS ?= 12
SIGNOFF_FLAGS ?=
.PHONY: level-signoff
level-signoff: synth flow
	status=0; $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_WHOLE_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=$$?; \
	    $(MAKE) checks check-floorplan equiv equiv-spares-bad views check-pins check-pins-bad timing-revisions \
	    && exit $$status

ifeq ($(origin LEVEL),command line)
signoff: level-signoff
else
signoff:
	status=0; for level in $(LEVELS); do $(MAKE) LEVEL=$$level level-signoff || status=1; done; exit $$status
endif

# The kit's extra DRC rule sets, which the whole run leaves out, on the final layout in a run of their own. Each set
# runs on one core for up to two hours, so the copy of the configuration raises the patience.
DRC_EXTRA = build/signoff/$(LEVEL)_drc_extra
signoff-drc-extra: flow
	mkdir -p $(BUILD)/drc_extra
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = .*/patience = 12/' $(CONFIG) | \
	    sed '1i name = "$(LEVEL)"' > $(BUILD)/drc_extra/$(LEVEL).toml
	grep -q '^extra_rules = true' $(BUILD)/drc_extra/$(LEVEL).toml
	$(SIGNOFF) run $(BUILD)/drc_extra/$(LEVEL).toml -j $(SIGNOFF_WHOLE_JOBS) --only drc --out $(DRC_EXTRA)

# TARGETS BY LEVEL
# LEVEL-TARGET runs TARGET on that level, for example windward_x8-synth.
LEVEL_TARGETS = rtl-lint sim synth flow floorplan place cts route eco final views views-readback views-readback-bad \
    equiv checks checks-bad check-floorplan check-floorplan-bad check-pins check-pins-bad timing-revisions signoff \
    signoff-drc-extra layout-picture trial-metal trial-metal-bad ci-level ci-bench ci-flow ci-layout ci-early ci-checks
define level_target
.PHONY: $(1)-$(2)
$(1)-$(2):
	$$(MAKE) LEVEL=$(1) $(2)
endef
$(foreach level,$(LEVELS),$(foreach target,$(LEVEL_TARGETS),$(eval $(call level_target,$(level),$(target)))))

# CONTINUOUS INTEGRATION
# Run as make -k ci, so that the bench is judged even where the flow stops. The layout checks are the sign-off's own,
# on the routed database: an unconstrained endpoint, an unmatched constraint, an illegal macro, an unconnected supply,
# an unrouted net, a router violation or negative slack fails them unless signoff/pending lists it. Each level runs
# the targets that its CI_TARGETS_ list names.
SIGNOFF_JOBS ?= 8
CI_LAYOUT_CHECKS = sdc,constrained,exceptions,placement,macros,grid,routing,antenna,parasitics,slack
CI_TARGETS_windward = rtl-lint ci-bench ci-flow ci-layout check-floorplan check-floorplan-bad ci-early ci-checks equiv
CI_TARGETS_windward_x8 = $(CI_TARGETS_windward)

.PHONY: ci-level
ci: tool-versions ci-model formal $(addprefix ci-,$(LEVELS))

$(addprefix ci-,$(LEVELS)): ci-%:
	$(MAKE) LEVEL=$* ci-level

ci-level: $(CI_TARGETS_$(LEVEL))

ci-model:
	$(PYTHON) -m pytest -q model/test_model.py
	$(PYTHON) model/gen_vectors.py --check

ci-bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)_ci_bench

ci-flow: synth $(CI_FLOW_TARGET)

ci-layout: ci-flow
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_LAYOUT_CHECKS) --out $(SIGNOFF_OUT)_ci_layout

# The early check takes the placed DEF where the level's CI lays it out, and else its synthesized netlist.
CI_EARLY_INPUT = $(if $(filter ci-flow,$(CI_TARGETS_$(LEVEL))),$(FLOW_PLACED_DEF),$(SYNTH_DIR)/windward.v)
ci-early: $(CI_EARLY_INPUT)
	$(SIGNOFF) run $(CONFIG) --early $(CI_EARLY_INPUT) --out $(SIGNOFF_OUT)_ci_early

ci-checks: check-reset-x check-scan check-utilization check-clock-tree
