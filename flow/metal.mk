# TRIAL METAL CHANGE
# Before the base layers are frozen, a trial change on a copy of the final database moves every metal-revision bit
# from its tie-low to its tie-high cell. The trial netlist must read REVISION as 0x000002FF in the ring test and prove
# equal to the RTL synthesized with metal revision 0xFF, in two proofs as make equiv does: that synthesis against the
# RTL, then the trial netlist against that synthesis. The trial takes the final stage as it stands and never rebuilds
# it, so make flow comes first. This file is included after flow/flow.mk, whose metal stage it instantiates.
TRIAL_METAL = $(BUILD)/trial_metal
TRIAL_METAL_START = $(TRIAL_METAL)/start
TRIAL_METAL_LAYOUT = $(TRIAL_METAL)/layout
TRIAL_METAL_SYNTH = $(TRIAL_METAL)/synth
TRIAL_METAL_CHANGE = $(FLOW_LEVEL_DIR)/metal/trial_revision.txt
TRIAL_METAL_REVISION = FF
# The base-layer revision that REVISION bits 15:8 read, in hex
BASE_REVISION_HEX = 02
TRIAL_METAL_DEFINES = $(strip $(RTL_DEFINES) WINDWARD_METAL_REVISION=8'h$(TRIAL_METAL_REVISION))
TRIAL_METAL_BENCH_FILES := $(call design_field,d["bench"]["files"])

ifeq ($(value flow_metal_change),)
$(TRIAL_METAL_LAYOUT)/windward.gds $(TRIAL_METAL_LAYOUT)/windward.v:
	@echo "trial-metal: the metal stage of flow/flow.mk is missing, or flow/metal.mk is included before it" >&2
	@exit 1
else ifneq ($(abspath $(FLOW_METAL_DIR)),$(abspath $(TRIAL_METAL_LAYOUT)))
$(eval $(call flow_metal_change,$(TRIAL_METAL_START),$(TRIAL_METAL_CHANGE),$(TRIAL_METAL_LAYOUT)))
endif

.PHONY: trial-metal trial-metal-bad
trial-metal: $(TRIAL_METAL_LAYOUT)/windward.gds $(TRIAL_METAL)/bench/passed $(TRIAL_METAL)/equiv_rtl/passed \
    $(TRIAL_METAL)/equiv_layout/passed
	@grep -h '^metal_change: \(rerouted\|unrouted\|the router\|antenna\)' $(TRIAL_METAL_LAYOUT)/metal_change.log
	@cat $(TRIAL_METAL_LAYOUT)/metal_change.rpt
	@echo "trial-metal: the ring test passed on the trial netlist at metal revision 0x$(TRIAL_METAL_REVISION), and both proofs passed"

# COPY OF THE FINAL STAGE
$(TRIAL_METAL_START)/windward.odb: FORCE
	@test -s $(FLOW_BUILD)/final/windward.odb || { echo "trial-metal: no final database in $(FLOW_BUILD)/final" >&2; exit 1; }
	@mkdir -p $(@D)
	for view in odb def v; do cmp -s $(FLOW_BUILD)/final/windward.$$view $(@D)/windward.$$view || \
	    cp $(FLOW_BUILD)/final/windward.$$view $(@D)/; done

# SYNTHESIS AT METAL REVISION 0xFF
# The level's own defines stay, and the metal revision is added to them.
$(TRIAL_METAL_SYNTH)/inputs.sum: FORCE
	$(call content_stamp,$(SYNTH) $(SYNTH_VERSION) $(RTL_DEFINES) metal revision $(TRIAL_METAL_REVISION) $(RTL_FILES),\
	    $(RTL_FILES) $(SDC_FILES) tools/synth.tcl)

$(TRIAL_METAL_SYNTH)/windward.v: $(TRIAL_METAL_SYNTH)/inputs.sum
	RTL_DEFINES="$(TRIAL_METAL_DEFINES)" $(SYNTH) $(TRIAL_METAL_SYNTH) $(SDC_FUNC) $(RTL_FILES) 2>&1 \
	    | tee $(TRIAL_METAL_SYNTH)/synth.log

# EQUIVALENCE
$(TRIAL_METAL)/equiv_rtl/inputs.sum: $(TRIAL_METAL_SYNTH)/windward.v FORCE
	$(call content_stamp,$(EQUIV) $(EQUIV_VERSION) $(RTL_DEFINES) metal revision $(TRIAL_METAL_REVISION) $(RTL_FILES),\
	    $(TRIAL_METAL_SYNTH)/windward.v $(RTL_FILES) $(TRIAL_METAL_SYNTH)/stages/ladder.txt tools/equiv.sh tools/drop_output.py)

$(TRIAL_METAL)/equiv_rtl/passed: $(TRIAL_METAL)/equiv_rtl/inputs.sum
	rm -f $@
	RTL_DEFINES="$(TRIAL_METAL_DEFINES)" $(EQUIV) $(TRIAL_METAL_SYNTH)/windward.v $(TRIAL_METAL_SYNTH)/stages \
	    $(TRIAL_METAL)/equiv_rtl $(RTL_FILES) 2>&1 | tee $(TRIAL_METAL)/equiv_rtl.log
	touch $@

$(TRIAL_METAL)/equiv_layout/inputs.sum: $(TRIAL_METAL_LAYOUT)/windward.v $(TRIAL_METAL_SYNTH)/windward.v FORCE
	$(call content_stamp,$(EQUIV_NETLISTS) $(EQUIV_VERSION),$(TRIAL_METAL_LAYOUT)/windward.v $(TRIAL_METAL_SYNTH)/windward.v \
	    tools/equiv_netlists.sh tools/drop_output.py tools/drop_spares.py)

$(TRIAL_METAL)/equiv_layout/passed: $(TRIAL_METAL)/equiv_layout/inputs.sum
	rm -f $@
	$(EQUIV_NETLISTS) $(TRIAL_METAL_SYNTH)/windward.v $(TRIAL_METAL_LAYOUT)/windward.v $(TRIAL_METAL)/equiv_layout 2>&1 \
	    | tee $(TRIAL_METAL)/equiv_layout.log
	touch $@

# GATE-LEVEL RING TEST
# The ring test reads REVISION and fails unless it holds the metal revision given to the testbench.
$(TRIAL_METAL)/bench/inputs.sum: $(TRIAL_METAL_LAYOUT)/windward.v FORCE
	$(call content_stamp,$(SIM) $(SIM_VERSION) ring metal revision $(TRIAL_METAL_REVISION),\
	    $(TRIAL_METAL_LAYOUT)/windward.v $(DESIGN) $(TRIAL_METAL_BENCH_FILES) tools/bench.sh)

$(TRIAL_METAL)/bench/passed: $(TRIAL_METAL)/bench/inputs.sum
	rm -f $@
	BENCH_NETLIST=$(TRIAL_METAL_LAYOUT)/windward.v BENCH_RUNS=ring \
	    BENCH_PLUSARGS=+metal_revision=$$((16#$(TRIAL_METAL_REVISION))) $(SIM) $(TRIAL_METAL)/bench
	grep -i -h 'REVISION 0x0000$(BASE_REVISION_HEX)$(TRIAL_METAL_REVISION)' $(TRIAL_METAL)/bench/*ring*.log
	touch $@

# BAD CHANGES
# The metal stage must refuse a change file that names a pin the cell lacks, a run in which a cell moves, and a
# layout with DRC violations. For the last two, a hook moves the first revision gate by a site, once as the detailed
# route starts, for the placement guard, and once as the DRC check starts, which then finds the shorts. It cannot be a
# spare cell, because the database refuses to move a locked cell at all. The ring test must fail on the netlist before
# the change when it expects metal revision 0xFF, which shows that it reads the revision nets.
TRIAL_METAL_BAD = $(BUILD)/trial_metal_bad
TRIAL_METAL_MOVED_CELL = u_regs.u_rev_read_0

# Runs the trial's metal stage into the folder $(1), with the hook on the command $(2).
define trial_metal_hooked
	printf '%s\n' 'trace add execution $(2) enter {apply {args {' \
	    '    set inst [[ord::get_db_block] findInst $(TRIAL_METAL_MOVED_CELL)]' \
	    '    lassign [$$inst getLocation] x y' \
	    '    $$inst setLocation [expr {$$x + round($$::site_width * [[ord::get_db_block] getDbUnitsPerMicron])}] $$y' \
	    '}}}' 'source flow/lib/metal_change.tcl' > $(TRIAL_METAL_BAD)/$(1).tcl
	! FLOW_LEVEL_DIR=$(FLOW_LEVEL_DIR) FLOW_STAGE_DIR=$(TRIAL_METAL_BAD)/$(1) FLOW_SDC=$(FLOW_SDC) \
	    FLOW_THREADS=$(FLOW_THREADS) FLOW_INPUT_DB=$(TRIAL_METAL_START)/windward.odb FLOW_CLOCK_TREE_BUILT=1 \
	    FLOW_METAL_CHANGE=$(TRIAL_METAL_CHANGE) $(PNR) $(TRIAL_METAL_BAD)/$(1).tcl > $(TRIAL_METAL_BAD)/$(1).log 2>&1
	test ! -e $(TRIAL_METAL_BAD)/$(1)/windward.odb
endef

trial-metal-bad: $(TRIAL_METAL_START)/windward.odb
	rm -rf $(TRIAL_METAL_BAD)
	mkdir -p $(TRIAL_METAL_BAD)
	sed '0,/\/A2 /s//\/A9 /' $(TRIAL_METAL_CHANGE) > $(TRIAL_METAL_BAD)/missing_pin.txt
	! cmp -s $(TRIAL_METAL_CHANGE) $(TRIAL_METAL_BAD)/missing_pin.txt
	! $(MAKE) metal-change FLOW_METAL_START=$(TRIAL_METAL_START) FLOW_METAL_CHANGE=$(TRIAL_METAL_BAD)/missing_pin.txt \
	    FLOW_METAL_DIR=$(TRIAL_METAL_BAD)/missing_pin > $(TRIAL_METAL_BAD)/missing_pin.log 2>&1
	grep -E 'missing_pin.txt:[0-9]+: u_regs.u_rev_read_0 \(sg13g2_a21o_1\) has no pin A9' $(TRIAL_METAL_BAD)/missing_pin.log
	test ! -e $(TRIAL_METAL_BAD)/missing_pin/windward.odb
	$(call trial_metal_hooked,moved_cell,detailed_route)
	grep -E '^metal_change: moved $(TRIAL_METAL_MOVED_CELL) from ' $(TRIAL_METAL_BAD)/moved_cell.log
	grep -E 'metal_change: the route changed 1 cells' $(TRIAL_METAL_BAD)/moved_cell.log
	$(call trial_metal_hooked,drc,drt::check_drc)
	grep -E 'metal_change: DRC violations, 0 left by the route and [1-9][0-9]* in a check of the whole layout' \
	    $(TRIAL_METAL_BAD)/drc.log
	! BENCH_NETLIST=$(TRIAL_METAL_START)/windward.v BENCH_RUNS=ring \
	    BENCH_PLUSARGS=+metal_revision=$$((16#$(TRIAL_METAL_REVISION))) $(SIM) $(TRIAL_METAL_BAD)/bench \
	    > $(TRIAL_METAL_BAD)/bench.log 2>&1
	grep -i -h 'REVISION reads 0x0000$(BASE_REVISION_HEX)00, expected 0x0000$(BASE_REVISION_HEX)$(TRIAL_METAL_REVISION)' $(TRIAL_METAL_BAD)/bench/*ring*.log
	@echo "trial-metal-bad: the metal stage and the ring test failed on each bad input, as they must"
