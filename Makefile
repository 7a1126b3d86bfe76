SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

PDK_ROOT ?= /opt/pdk
export PDK_ROOT
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG = signoff/windward.toml
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref

design_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES := $(call design_field,d["files"])
SDC_FUNC = constraints/windward_func.sdc
SDC_FILES = constraints/windward_common.sdc constraints/windward_func.sdc constraints/windward_shift.sdc

# Results of the layout flow. flow/flow.mk may name others.
FLOW_PLACED_DEF ?= build/flow/place/windward.def
FLOW_FINAL_DEF ?= build/flow/final/windward.def
FLOW_FINAL_GDS ?= build/flow/final/windward.gds
FLOW_FINAL_NETLIST ?= build/flow/final/windward.v
CI_FLOW_TARGET ?= $(FLOW_FINAL_DEF)


.PHONY: layout-picture
.PHONY: all rtl-lint sim synth equiv views signoff signoff-drc-extra ci ci-bench ci-flow ci-layout ci-early ci-checks ci-model model FORCE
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
	@mkdir -p build/lint
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDSIGNAL --timescale 1ns/1ps --top-module windward \
	    $(addprefix -v ,$(KIT_MODELS)) $(RTL_FILES) > build/lint/verilator.log 2>&1 || { cat build/lint/verilator.log; exit 1; }
	@! grep -E '^%(Warning|Error)[^ ]*: rtl/' build/lint/verilator.log

# SIMULATION
sim:
	$(SIM) build/sim

# SYNTHESIS
SYNTH_DIR ?= build/synth

$(SYNTH_DIR)/inputs.sum: FORCE
	$(call content_stamp,$(SYNTH) $(SYNTH_VERSION) $(RTL_FILES),$(RTL_FILES) $(SDC_FILES) tools/synth.tcl)

$(SYNTH_DIR)/windward.v: $(SYNTH_DIR)/inputs.sum
	$(SYNTH) $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/windward.v

# LAYOUT
-include flow/flow.mk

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
build/equiv/inputs.sum: $(SYNTH_DIR)/windward.v FORCE
	$(call content_stamp,$(EQUIV) $(EQUIV_VERSION) $(RTL_FILES),$(SYNTH_DIR)/windward.v $(RTL_FILES) \
	    $(SYNTH_DIR)/stages/ladder.txt tools/equiv.sh tools/drop_output.py)

build/equiv/passed: build/equiv/inputs.sum
	rm -f $@
	$(EQUIV) $(SYNTH_DIR)/windward.v $(SYNTH_DIR)/stages build/equiv $(RTL_FILES)
	touch $@

build/equiv_final/inputs.sum: $(FLOW_FINAL_NETLIST) $(SYNTH_DIR)/windward.v FORCE
	$(call content_stamp,$(EQUIV_NETLISTS) $(EQUIV_VERSION),$(FLOW_FINAL_NETLIST) $(SYNTH_DIR)/windward.v \
	    tools/equiv_netlists.sh tools/drop_output.py)

build/equiv_final/passed: build/equiv_final/inputs.sum
	rm -f $@
	$(EQUIV_NETLISTS) $(SYNTH_DIR)/windward.v $(FLOW_FINAL_NETLIST) build/equiv_final
	touch $@

equiv: build/equiv/passed build/equiv_final/passed

# HAND-OFF VIEWS
# GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC by mode, from the final database into build/views.
views: flow-views

# README PICTURE
# The layout picture of the final stage, scaled down for the README.
layout-picture: build/flow/final/windward.png
	convert $< -resize 1000x -colors 128 -strip doc/windward_layout.png

# REFERENCE MODEL
# Writes the testbench vectors into tests/cases. MODEL_ARGS=--check compares them instead.
model:
	$(PYTHON) model/gen_vectors.py $(MODEL_ARGS)

# SIGN-OFF
# The whole sign-off on the final layout, then the project's own checks, the hand-off views and the timing under
# both cell Liberty revisions.
SIGNOFF_WHOLE_JOBS ?= 12
signoff: synth flow
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_WHOLE_JOBS); status=$$?; \
	    $(MAKE) checks check-floorplan equiv views timing-revisions && exit $$status

# The kit's extra DRC rule sets, which the whole run leaves out, on the final layout in a run of their own. Each set
# runs on one core for up to two hours, so the copy of the configuration raises the patience.
DRC_EXTRA = build/signoff/drc_extra
signoff-drc-extra: flow
	mkdir -p build/drc_extra
	sed -e 's/^extra_rules = false/extra_rules = true/' -e 's/^patience = .*/patience = 12/' $(CONFIG) | \
	    sed '1i name = "windward"' > build/drc_extra/windward.toml
	grep -q '^extra_rules = true' build/drc_extra/windward.toml
	$(SIGNOFF) run build/drc_extra/windward.toml -j $(SIGNOFF_WHOLE_JOBS) --only drc --out $(DRC_EXTRA)

# CONTINUOUS INTEGRATION
# Run as make -k ci, so that the bench is judged even where the flow stops. The layout checks are the sign-off's own,
# on the routed database: an unconstrained endpoint, an unmatched constraint, an illegal macro, an unconnected supply,
# an unrouted net, a router violation or negative slack fails them unless signoff/pending lists it.
SIGNOFF_JOBS ?= 8
CI_LAYOUT_CHECKS = sdc,constrained,exceptions,placement,macros,grid,routing,antenna,parasitics,slack

ci: tool-versions rtl-lint ci-model ci-bench ci-flow ci-layout check-floorplan check-floorplan-bad ci-early ci-checks equiv

ci-model:
	$(PYTHON) -m pytest -q model/test_model.py
	$(PYTHON) model/gen_vectors.py --check

ci-bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

ci-flow: synth $(CI_FLOW_TARGET)

ci-layout: ci-flow
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_LAYOUT_CHECKS) --out build/signoff/ci_layout

ci-early: ci-flow
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_PLACED_DEF) --out build/signoff/ci_early

ci-checks: check-reset-x check-scan check-utilization check-clock-tree
