# LAYOUT FLOW
# Every stage starts from the database of the stage before and writes its own database and DEF. A stage runs again
# when the sums of its inputs change, never on dates alone.
include tools/flow_options.mk

FLOW_BUILD ?= build/flow
FLOW_LEVEL_DIR ?= flow/windward
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_SYNTH_NETLIST ?= build/synth/windward.v
FLOW_SDC ?= constraints/windward_func.sdc
FLOW_SDC_FILES ?= constraints/windward_common.sdc $(FLOW_SDC)
FLOW_PYTHON ?= python3
FLOW_KLAYOUT ?= klayout
FLOW_VIEWER ?= openroad -exit -no_init

# Each level has its own settings, setup, floorplan, clock and ECO files in FLOW_LEVEL_DIR, and the other stages
# come from the shared library in flow/lib.
FLOW_COMMON = flow/lib/stage.tcl flow/lib/setup.tcl $(FLOW_LEVEL_DIR)/settings.tcl $(FLOW_LEVEL_DIR)/setup.tcl \
    $(FLOW_SDC_FILES)
FLOW_STAGES = floorplan place cts route eco final
FLOW_PREVIOUS_place = floorplan
FLOW_PREVIOUS_cts = place
FLOW_PREVIOUS_route = cts
FLOW_PREVIOUS_eco = route
FLOW_PREVIOUS_final = eco
FLOW_SCRIPTS_floorplan = $(FLOW_LEVEL_DIR)/pin_order.txt $(FLOW_LEVEL_DIR)/floorplan.tcl flow/lib/floorplan.tcl \
    flow/lib/pdn.tcl flow/lib/scan.tcl flow/lib/spares.tcl
FLOW_SCRIPTS_place = flow/lib/place.tcl flow/lib/scan.tcl
FLOW_SCRIPTS_cts = $(FLOW_LEVEL_DIR)/clock.tcl flow/lib/clock.tcl
FLOW_SCRIPTS_route = flow/lib/route.tcl
FLOW_SCRIPTS_final = flow/lib/finish.tcl
FLOW_SCRIPTS_eco = $(FLOW_LEVEL_DIR)/eco.tcl
FLOW_INPUT_floorplan = $(FLOW_SYNTH_NETLIST)
FLOW_TREE_BUILT = route final eco
FLOW_SCRIPT_floorplan = $(FLOW_LEVEL_DIR)/floorplan.tcl
FLOW_SCRIPT_place = flow/lib/place.tcl
FLOW_SCRIPT_cts = $(FLOW_LEVEL_DIR)/clock.tcl
FLOW_SCRIPT_route = flow/lib/route.tcl
FLOW_SCRIPT_eco = $(FLOW_LEVEL_DIR)/eco.tcl
FLOW_SCRIPT_final = flow/lib/finish.tcl

flow_database = $(FLOW_BUILD)/$(1)/windward.odb
flow_input = $(if $(FLOW_PREVIOUS_$(1)),$(call flow_database,$(FLOW_PREVIOUS_$(1))),$(FLOW_INPUT_$(1)))
flow_script = $(FLOW_SCRIPT_$(1))
FLOW_OPTIONS_cts = $(PNR_CTS_OPTIONS)
flow_environment = FLOW_LEVEL_DIR=$(FLOW_LEVEL_DIR) FLOW_STAGE_DIR=$(FLOW_BUILD)/$(1) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) \
    $(if $(FLOW_PREVIOUS_$(1)),FLOW_INPUT_DB=$(call flow_input,$(1)),FLOW_NETLIST=$(FLOW_INPUT_$(1))) \
    $(if $(filter $(1),$(FLOW_TREE_BUILT)),FLOW_CLOCK_TREE_BUILT=1) \
    $(if $(filter cts,$(1)),PNR_CTS_OPTIONS="$(PNR_CTS_OPTIONS)")

# STAMPS
# A stamp holds the command and the sums of the inputs, and is rewritten only when they differ.
define flow_stamp
@mkdir -p $(@D)
@{ echo '$(1)'; sha256sum $(2); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# STAGES
define flow_stage
$(FLOW_BUILD)/$(1)/inputs.sum: $(call flow_input,$(1)) FORCE
	$$(call flow_stamp,$(PNR) $(PNR_VERSION) $(FLOW_THREADS) $(FLOW_OPTIONS_$(1)) $(1),$(call flow_input,$(1)) $(FLOW_COMMON) $(FLOW_SCRIPTS_$(1)))

$(FLOW_BUILD)/$(1)/windward.odb $(FLOW_BUILD)/$(1)/windward.def &: $(FLOW_BUILD)/$(1)/inputs.sum
	rm -f $(FLOW_BUILD)/$(1)/windward.odb $(FLOW_BUILD)/$(1)/windward.def
	$(call flow_environment,$(1)) $(PNR) $(call flow_script,$(1)) 2>&1 | tee $(FLOW_BUILD)/$(1)/$(1).log
	test -s $(FLOW_BUILD)/$(1)/windward.odb -a -s $(FLOW_BUILD)/$(1)/windward.def

.PHONY: $(1)
$(1): $(FLOW_BUILD)/$(1)/windward.odb
endef

$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

# FINAL VIEWS
# The router's DEF is merged with the cells' and macros' GDS, and a picture of the layout is drawn from the DEF.
$(FLOW_BUILD)/final/windward.gds: $(FLOW_BUILD)/final/windward.def flow/lib/merge_gds.py
	$(FLOW_KLAYOUT) -zz -rd layout_def=$< -rd layout_gds=$@ -r flow/lib/merge_gds.py 2>&1 | tee $(FLOW_BUILD)/final/merge_gds.log
	test -s $@

$(FLOW_BUILD)/final/windward.png: $(FLOW_BUILD)/final/windward.def flow/lib/picture.tcl $(FLOW_LEVEL_DIR)/settings.tcl
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL_DIR=$(FLOW_LEVEL_DIR) FLOW_DEF=$< FLOW_IMAGE=$@ $(FLOW_VIEWER) flow/lib/picture.tcl 2>&1 \
	    | tee $(FLOW_BUILD)/final/picture.log
	test -s $@

final: $(FLOW_BUILD)/final/windward.gds $(FLOW_BUILD)/final/windward.png

.PHONY: flow flow-picture check-floorplan check-floorplan-bad
flow: final

# HAND-OFF VIEWS
# The views are written from one final database: FLOW_VIEW_FINAL may name a copy of the final stage's folder, and
# FLOW_VIEW_DIR then a work folder beside it. Each timing model comes from a session with one corner and one mode,
# under constraints without driving cells, which the model would otherwise count into every arc. The parasitics come
# from OpenROAD on the final DEF, as sign-off's do, and each mode's constraints are written from a session of their own.
FLOW_VIEWS ?= $(dir $(FLOW_BUILD))views
FLOW_VIEW_FINAL ?= $(FLOW_BUILD)/final
FLOW_VIEW_DIR ?= $(FLOW_BUILD)/views
FLOW_VIEW_CORNERS = slow fast
FLOW_VIEW_MODES = func shift
FLOW_VIEW_SDC = $(FLOW_VIEW_DIR)/model_sdc
FLOW_VIEW_SCRIPTS = flow/lib/stage.tcl flow/lib/setup.tcl $(FLOW_LEVEL_DIR)/settings.tcl $(FLOW_LEVEL_DIR)/setup.tcl \
    flow/lib/views.tcl
FLOW_PIN_ORDER = $(FLOW_LEVEL_DIR)/pin_order.txt
FLOW_SIGNOFF_REPORT ?= build/signoff/windward/report.json
FLOW_VIEW_SPEF = $(foreach corner,$(FLOW_VIEW_CORNERS),$(FLOW_VIEWS)/windward_$(corner).spef)
FLOW_VIEW_LIB = $(foreach mode,$(FLOW_VIEW_MODES),$(foreach corner,$(FLOW_VIEW_CORNERS),\
    $(FLOW_VIEWS)/windward_$(mode)_$(corner).lib))
FLOW_VIEW_SDC_FILES = $(foreach mode,$(FLOW_VIEW_MODES),$(FLOW_VIEWS)/windward_$(mode).sdc)
FLOW_VIEW_FILES = $(FLOW_VIEWS)/windward.gds $(FLOW_VIEWS)/windward.v $(FLOW_VIEWS)/windward.lef $(FLOW_VIEW_SPEF) \
    $(FLOW_VIEW_LIB) $(FLOW_VIEW_SDC_FILES) $(FLOW_VIEWS)/windward_pins.txt
flow_view_environment = FLOW_LEVEL_DIR=$(FLOW_LEVEL_DIR) FLOW_STAGE_DIR=$(FLOW_VIEW_DIR) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_THREADS=$(FLOW_THREADS) \
    FLOW_INPUT_DB=$(FLOW_VIEW_FINAL)/windward.odb FLOW_CLOCK_TREE_BUILT=1
FLOW_EXTRACTOR ?= openroad -exit -no_init
FLOW_EXTRACTOR_VERSION := $(shell $(firstword $(FLOW_EXTRACTOR)) -version 2>/dev/null)

$(FLOW_VIEW_DIR)/inputs.sum: $(FLOW_VIEW_FINAL)/windward.odb FORCE
	$(call flow_stamp,$(PNR) $(PNR_VERSION) views,$(FLOW_VIEW_FINAL)/windward.odb $(FLOW_VIEW_SCRIPTS) $(SDC_FILES))

$(FLOW_VIEW_SDC)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^ *set_driving_cell /d' $< > $@

$(FLOW_VIEWS)/windward.lef: $(FLOW_VIEW_DIR)/inputs.sum
	@mkdir -p $(FLOW_VIEWS)
	rm -f $@
	$(flow_view_environment) FLOW_VIEW_STEP=layout $(PNR) flow/lib/views.tcl 2>&1 | tee $(FLOW_VIEW_DIR)/layout.log
	@test -s $@ || { echo "views: $@ was not written" >&2; exit 1; }

$(FLOW_VIEW_DIR)/parasitics.sum: $(FLOW_VIEW_FINAL)/windward.def FORCE
	$(call flow_stamp,$(FLOW_EXTRACTOR) $(FLOW_EXTRACTOR_VERSION) parasitics,$(FLOW_VIEW_FINAL)/windward.def $(FLOW_VIEW_SCRIPTS))

$(FLOW_VIEW_SPEF) &: $(FLOW_VIEW_DIR)/parasitics.sum
	@mkdir -p $(FLOW_VIEWS)
	rm -f $(FLOW_VIEW_SPEF)
	FLOW_LEVEL_DIR=$(FLOW_LEVEL_DIR) FLOW_STAGE_DIR=$(FLOW_VIEW_DIR) FLOW_VIEWS=$(FLOW_VIEWS) FLOW_THREADS=$(FLOW_THREADS) \
	    FLOW_VIEW_STEP=parasitics FLOW_VIEW_DEF=$(FLOW_VIEW_FINAL)/windward.def $(FLOW_EXTRACTOR) flow/lib/views.tcl 2>&1 \
	    | tee $(FLOW_VIEW_DIR)/parasitics.log
	@for view in $(FLOW_VIEW_SPEF); do \
	    test -s $$view || { echo "views: $$view was not written" >&2; exit 1; }; done

define flow_view_model
$(FLOW_VIEWS)/windward_$(1)_$(2).lib: $(FLOW_VIEWS)/windward_$(2).spef $(FLOW_VIEW_SDC)/windward_$(1).sdc \
    $(FLOW_VIEW_SDC)/windward_common.sdc constraints/windward_models.sdc
	$(flow_view_environment) FLOW_VIEW_STEP=model FLOW_VIEW_MODE=$(1) FLOW_CORNER=$(2) \
	    FLOW_SDC=$(FLOW_VIEW_SDC)/windward_$(1).sdc $(PNR) flow/lib/views.tcl 2>&1 \
	    | tee $(FLOW_VIEW_DIR)/model_$(1)_$(2).log
	@test -s $$@ || { echo "views: $$@ was not written" >&2; exit 1; }
endef

define flow_view_constraints
$(FLOW_VIEWS)/windward_$(1).sdc: $(FLOW_VIEW_SPEF) constraints/windward_$(1).sdc constraints/windward_common.sdc
	$(flow_view_environment) FLOW_VIEW_STEP=constraints FLOW_VIEW_MODE=$(1) FLOW_SDC=constraints/windward_$(1).sdc \
	    $(PNR) flow/lib/views.tcl 2>&1 | tee $(FLOW_VIEW_DIR)/constraints_$(1).log
	@test -s $$@ || { echo "views: $$@ was not written" >&2; exit 1; }
endef

$(foreach mode,$(FLOW_VIEW_MODES),$(foreach corner,$(FLOW_VIEW_CORNERS),\
    $(eval $(call flow_view_model,$(mode),$(corner)))))
$(foreach mode,$(FLOW_VIEW_MODES),$(eval $(call flow_view_constraints,$(mode))))

$(FLOW_VIEWS)/windward.gds: $(FLOW_VIEW_FINAL)/windward.gds
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_VIEWS)/windward.v: $(FLOW_VIEW_FINAL)/windward.v
	@mkdir -p $(@D)
	cp $< $@

$(FLOW_VIEWS)/windward_pins.txt: $(FLOW_PIN_ORDER)
	@mkdir -p $(@D)
	cp $< $@

# The excerpt is written on every call, so a report that has gone stops the views. It names the layout that the
# report judged, and a report of another layout stops it too.
.PHONY: views-report
views-report: $(FLOW_VIEWS)/windward_signoff.txt

$(FLOW_VIEWS)/windward_signoff.txt: $(FLOW_VIEWS)/windward.gds $(FLOW_VIEW_FINAL)/windward.def FORCE
	@rm -f $@
	@test -f $(FLOW_SIGNOFF_REPORT) || { echo "views: the sign-off report $(FLOW_SIGNOFF_REPORT) is missing" >&2; exit 1; }
	$(FLOW_PYTHON) scripts/signoff_excerpt.py --report $(FLOW_SIGNOFF_REPORT) --gds $(FLOW_VIEWS)/windward.gds \
	    --def $(FLOW_VIEW_FINAL)/windward.def --out $@

.PHONY: flow-views
flow-views: $(FLOW_VIEW_FILES) views-report

# READ-BACK
# Every view is read by another tool than the one that wrote it, and each corner's SPEF is compared with sign-off's.
# The bad cases, which the read-back must refuse, are a copy of the LEF without one pin, one with a gate area
# changed, and a copy of sign-off's slow SPEF with the capacitance unit of another corner.
FLOW_READBACK_DIR ?= $(FLOW_VIEW_DIR)/readback
FLOW_READBACK_JOBS ?= 4
FLOW_SIGNOFF_SPEF_DIR ?= $(dir $(FLOW_SIGNOFF_REPORT))parasitics
FLOW_READBACK = $(FLOW_PYTHON) scripts/readback_views.py --def $(FLOW_VIEW_FINAL)/windward.def \
    --constraints constraints --jobs $(FLOW_READBACK_JOBS) --signoff-spef-dir $(FLOW_SIGNOFF_SPEF_DIR)

.PHONY: views-readback views-readback-bad
views-readback: $(FLOW_VIEW_FILES)
	$(FLOW_READBACK) --views $(FLOW_VIEWS) --work $(FLOW_READBACK_DIR)

views-readback-bad: $(FLOW_VIEW_FILES)
	rm -rf $(FLOW_READBACK_DIR)_bad
	mkdir -p $(FLOW_READBACK_DIR)_bad/views
	ln -s $(abspath $(FLOW_VIEW_FILES)) $(FLOW_READBACK_DIR)_bad/views/
	rm $(FLOW_READBACK_DIR)_bad/views/windward.lef
	awk '/^  PIN s_axis_tvalid$$/ { skip = 1 } !skip { print } /^  END s_axis_tvalid$$/ { skip = 0 }' \
	    $(FLOW_VIEWS)/windward.lef > $(FLOW_READBACK_DIR)_bad/views/windward.lef
	! $(FLOW_READBACK) --views $(FLOW_READBACK_DIR)_bad/views --work $(FLOW_READBACK_DIR)_bad --only lef,gds
	mkdir -p $(FLOW_READBACK_DIR)_bad/antenna $(FLOW_READBACK_DIR)_bad/parasitics
	awk '/^  PIN s_axis_tvalid$$/ { pin = 1 } pin && sub(/ANTENNAGATEAREA [0-9.]+/, "ANTENNAGATEAREA 0.999") { pin = 0 } 1' \
	    $(FLOW_VIEWS)/windward.lef > $(FLOW_READBACK_DIR)_bad/antenna/windward.lef
	! $(FLOW_READBACK) --views $(FLOW_READBACK_DIR)_bad/antenna --work $(FLOW_READBACK_DIR)_bad --only antenna \
	    > $(FLOW_READBACK_DIR)_bad/antenna.log 2>&1
	grep -E '^FAIL antenna: .*differ: s_axis_tvalid ANTENNAGATEAREA' $(FLOW_READBACK_DIR)_bad/antenna.log
	sed '1,20s/^\*C_UNIT .*/*C_UNIT 1 PF/' $(FLOW_SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef \
	    > $(FLOW_READBACK_DIR)_bad/parasitics/slow_1p08V_125C.spef
	ln -s $(abspath $(FLOW_SIGNOFF_SPEF_DIR))/fast_1p32V_m40C.spef $(FLOW_READBACK_DIR)_bad/parasitics/
	! $(FLOW_READBACK) --views $(FLOW_VIEWS) --work $(FLOW_READBACK_DIR)_bad --only spef \
	    --signoff-spef-dir $(FLOW_READBACK_DIR)_bad/parasitics > $(FLOW_READBACK_DIR)_bad/parasitics.log 2>&1
	grep -E "^FAIL spef slow: header .* not this corner's scale" $(FLOW_READBACK_DIR)_bad/parasitics.log

# Worst path of each class that the lane count stretches, on any stage, for example
# make paths FLOW_PATHS_STAGE=place
FLOW_PATHS_STAGE ?= place
.PHONY: paths
paths: $(FLOW_BUILD)/$(FLOW_PATHS_STAGE)/windward.odb
	FLOW_LEVEL_DIR=$(FLOW_LEVEL_DIR) FLOW_STAGE_DIR=$(FLOW_BUILD)/$(FLOW_PATHS_STAGE) FLOW_SDC=$(FLOW_SDC) \
	    FLOW_THREADS=$(FLOW_THREADS) FLOW_INPUT_DB=$< \
	    $(if $(filter $(FLOW_PATHS_STAGE),$(FLOW_TREE_BUILT)),FLOW_CLOCK_TREE_BUILT=1) \
	    $(PNR) flow/lib/paths.tcl 2>&1 | tee $(FLOW_BUILD)/$(FLOW_PATHS_STAGE)/paths.log
	test -s $(FLOW_BUILD)/$(FLOW_PATHS_STAGE)/paths.rpt

# Picture of any stage, for example make flow-picture FLOW_PICTURE_STAGE=floorplan
FLOW_PICTURE_STAGE ?= place
flow-picture: $(FLOW_BUILD)/$(FLOW_PICTURE_STAGE)/windward.def
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL_DIR=$(FLOW_LEVEL_DIR) FLOW_DEF=$< \
	    FLOW_IMAGE=$(FLOW_BUILD)/$(FLOW_PICTURE_STAGE)/windward.png $(FLOW_VIEWER) flow/lib/picture.tcl 2>&1 | tee $(FLOW_BUILD)/$(FLOW_PICTURE_STAGE)/picture.log

# FLOORPLAN CHECK
FLOORPLAN_CHECK_DEF ?= $(FLOW_BUILD)/place/windward.def
check-floorplan: $(FLOORPLAN_CHECK_DEF)
	$(FLOW_PYTHON) scripts/check_floorplan.py --def $< --settings $(FLOW_LEVEL_DIR)/settings.tcl

# The check must fail on a layout that breaks the floorplan, generated from the placed DEF, and on settings whose
# macro halo is under the well rule's keep-out. Each break must be named.
FLOORPLAN_BAD = $(FLOW_BUILD)/floorplan_bad
FLOORPLAN_BAD_MESSAGES = 'u_strip_mem2 in the south row is R0' 'plane_data\[0\] .* is not in the south window' \
    'u_edge_mem0.read_data_q.* lies in the keep-out' 's_axis_tdata\[1\] is not east of' 'ring_clk is on Metal2' \
    'leaves 1.7[0-9]* um of PWell to the NWell of u_grid_mem' 'u_strip_mem3 is -?[0-9.]* um from its west neighbour' \
    'clk at .* is not in the south window' 'spares: cluster r1c2 is missing' \
    'spare_r0c1_nand2_0 output Y is not open' $(FLOORPLAN_BAD_LEVEL_MESSAGES)
check-floorplan-bad: $(FLOORPLAN_CHECK_DEF)
	mkdir -p $(FLOORPLAN_BAD)
	$(FLOW_PYTHON) tests/cases/floorplan_bad/make_bad_def.py $< $(FLOORPLAN_BAD)/windward.def
	! $(FLOW_PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_BAD)/windward.def \
	    --settings $(FLOW_LEVEL_DIR)/settings.tcl > $(FLOORPLAN_BAD)/layout.log 2>&1
	tail -n 12 $(FLOORPLAN_BAD)/layout.log
	for message in $(FLOORPLAN_BAD_MESSAGES); do grep -q -E "FAIL .*$$message" $(FLOORPLAN_BAD)/layout.log || \
	    { echo "check-floorplan-bad: no failure matches '$$message'" >&2; exit 1; }; done
	sed 's/^set macro_halo_y .*/set macro_halo_y 2.0/' $(FLOW_LEVEL_DIR)/settings.tcl > $(FLOORPLAN_BAD)/settings.tcl
	! cmp -s $(FLOW_LEVEL_DIR)/settings.tcl $(FLOORPLAN_BAD)/settings.tcl
	cp $(FLOW_LEVEL_DIR)/pin_order.txt $(FLOORPLAN_BAD)/pin_order.txt
	! $(FLOW_PYTHON) scripts/check_floorplan.py --def $< --settings $(FLOORPLAN_BAD)/settings.tcl \
	    > $(FLOORPLAN_BAD)/settings.log 2>&1
	grep -E 'FAIL wells: macro_halo_y 2.0 um is under' $(FLOORPLAN_BAD)/settings.log
	@echo "check-floorplan-bad: the check failed on each broken input, as it must"

# PINS AGAINST RELEASE 1.2
# Release 1.3 keeps the pins of release 1.2, whose LEF views gave the reference lists.
PINS_REFERENCE = tests/fixtures/release_1_2/$(notdir $(FLOW_LEVEL_DIR))_pins.txt
PINS_BAD = $(FLOW_BUILD)/pins_bad
.PHONY: check-pins check-pins-bad
check-pins: $(FLOW_VIEWS)/windward.lef
	$(FLOW_PYTHON) scripts/compare_pins.py --lef $< --reference $(PINS_REFERENCE)

# The comparison must fail on a view with the clock pin moved one site east, and on one without it.
check-pins-bad: $(FLOW_VIEWS)/windward.lef
	mkdir -p $(PINS_BAD)
	awk '/^  PIN clk$$/ {inside = 1} inside && $$1 == "RECT" {$$2 += 0.48; $$4 += 0.48; inside = 0} {print}' $< \
	    > $(PINS_BAD)/moved.lef
	! $(FLOW_PYTHON) scripts/compare_pins.py --lef $(PINS_BAD)/moved.lef --reference $(PINS_REFERENCE) \
	    > $(PINS_BAD)/moved.log
	grep -q 'FAIL shape lost: clk ' $(PINS_BAD)/moved.log
	awk '/^  PIN clk$$/ {skip = 1} !skip {print} /^  END clk$$/ {skip = 0}' $< > $(PINS_BAD)/missing.lef
	! $(FLOW_PYTHON) scripts/compare_pins.py --lef $(PINS_BAD)/missing.lef --reference $(PINS_REFERENCE) \
	    > $(PINS_BAD)/missing.log
	grep -q 'FAIL pin clk is missing' $(PINS_BAD)/missing.log
	@echo "check-pins-bad: the comparison failed on a moved and on a missing pin, as it must"

# TIMING UNDER BOTH CELL LIBERTY REVISIONS
# Sign-off times the cells with the platform's Liberty (revision 0.1.3), and the flow closes with the kit's (0.1.4).
# The final layout is timed under both, in each mode and corner, with sign-off's own parasitics: a sign-off run of
# the parasitics check alone extracts them from the final layout. Any negative slack fails the target.
TIMING_DIR ?= $(FLOW_BUILD)/timing
TIMING_PARASITICS ?= build/signoff/windward_timing_parasitics
TIMING_CONFIG ?= signoff/windward.toml
# The sessions are the modes and corners that sign-off times: both modes at the slow, typical and fast corners.
TIMING_SESSIONS = func_slow func_typ func_fast shift_slow shift_typ shift_fast
TIMING_REVISIONS = kit platform
TIMING_SIGNOFF_CORNER_slow = slow_1p08V_125C
TIMING_SIGNOFF_CORNER_typ = typ_1p20V_25C
TIMING_SIGNOFF_CORNER_fast = fast_1p32V_m40C
TIMING_SCRIPTS = flow/lib/stage.tcl flow/lib/setup.tcl $(FLOW_LEVEL_DIR)/settings.tcl $(FLOW_LEVEL_DIR)/setup.tcl \
    flow/lib/timing.tcl

# Sign-off refuses an out folder that holds files of its own, so the stamps stand beside it.
$(TIMING_PARASITICS).sum: $(FLOW_FINAL_DEF) FORCE
	$(call flow_stamp,signoff parasitics,$(FLOW_FINAL_DEF) $(TIMING_CONFIG))

$(TIMING_PARASITICS).passed: $(TIMING_PARASITICS).sum
	rm -f $@
	$(SIGNOFF) run $(TIMING_CONFIG) --only parasitics --out $(TIMING_PARASITICS)
	touch $@

define timing_session
$(TIMING_DIR)/$(1)_$(2)_$(3).rpt: $(TIMING_PARASITICS).passed $(FLOW_BUILD)/final/windward.odb $(TIMING_SCRIPTS) \
    constraints/windward_$(1).sdc constraints/windward_common.sdc
	@mkdir -p $(TIMING_DIR)
	FLOW_LEVEL_DIR=$(FLOW_LEVEL_DIR) FLOW_STAGE_DIR=$(TIMING_DIR) FLOW_THREADS=1 FLOW_INPUT_DB=$(FLOW_BUILD)/final/windward.odb FLOW_CLOCK_TREE_BUILT=1 \
	    FLOW_CORNER=$(2) FLOW_MODE=$(1) FLOW_LIBERTY=$(3) FLOW_SDC=constraints/windward_$(1).sdc \
	    FLOW_SPEF=$(TIMING_PARASITICS)/parasitics/$(TIMING_SIGNOFF_CORNER_$(2)).spef \
	    $(PNR) flow/lib/timing.tcl > $(TIMING_DIR)/$(1)_$(2)_$(3).log 2>&1 || { tail -n 20 $(TIMING_DIR)/$(1)_$(2)_$(3).log; exit 1; }
	@test -s $$@ || { echo "timing: $$@ was not written" >&2; exit 1; }
endef

session_mode = $(word 1,$(subst _, ,$(1)))
session_corner = $(word 2,$(subst _, ,$(1)))
$(foreach session,$(TIMING_SESSIONS),$(foreach revision,$(TIMING_REVISIONS),\
    $(eval $(call timing_session,$(call session_mode,$(session)),$(call session_corner,$(session)),$(revision)))))

TIMING_REPORTS = $(foreach session,$(TIMING_SESSIONS),$(foreach revision,$(TIMING_REVISIONS),\
    $(TIMING_DIR)/$(session)_$(revision).rpt))

.PHONY: timing-revisions
timing-revisions: $(TIMING_REPORTS)
	$(FLOW_PYTHON) scripts/timing_table.py $(TIMING_REPORTS)

# METAL CHANGE
# A change in metal alone, on a copy of a final stage's folder (FLOW_METAL_START), from a change file of named
# connections (FLOW_METAL_CHANGE), into a stage folder of its own (FLOW_METAL_DIR), for example
# make metal-change FLOW_METAL_START=build/metal/start FLOW_METAL_CHANGE=flow/windward/metal/trial_revision.txt \
#     FLOW_METAL_DIR=build/metal/layout
# Other make files can instantiate the rules for folders of their own with flow_metal_change (start, change, folder).
FLOW_METAL_START ?= $(FLOW_BUILD)/final
FLOW_METAL_DIR ?= $(FLOW_BUILD)/metal_change
FLOW_METAL_CHANGE ?=
FLOW_METAL_SCRIPTS = $(FLOW_COMMON) flow/lib/metal_change.tcl

define flow_metal_change
$(3)/inputs.sum: $(1)/windward.odb FORCE
	@test -f "$(2)" || { echo "metal-change: FLOW_METAL_CHANGE must name a change file" >&2; exit 1; }
	$$(call flow_stamp,$(PNR) $(PNR_VERSION) $(FLOW_THREADS) metal_change,$(1)/windward.odb $(2) $(FLOW_METAL_SCRIPTS))

$(3)/windward.odb $(3)/windward.def $(3)/windward.v &: $(3)/inputs.sum
	rm -f $(3)/windward.odb $(3)/windward.def $(3)/windward.v
	FLOW_LEVEL_DIR=$(FLOW_LEVEL_DIR) FLOW_STAGE_DIR=$(3) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) \
	    FLOW_INPUT_DB=$(1)/windward.odb FLOW_CLOCK_TREE_BUILT=1 FLOW_METAL_CHANGE=$(2) \
	    $(PNR) flow/lib/metal_change.tcl 2>&1 | tee $(3)/metal_change.log
	test -s $(3)/windward.odb -a -s $(3)/windward.def -a -s $(3)/windward.v

$(3)/windward.gds: $(3)/windward.def flow/lib/merge_gds.py
	$(FLOW_KLAYOUT) -zz -rd layout_def=$$< -rd layout_gds=$$@ -r flow/lib/merge_gds.py 2>&1 | tee $(3)/merge_gds.log
	test -s $$@
endef

$(eval $(call flow_metal_change,$(FLOW_METAL_START),$(FLOW_METAL_CHANGE),$(FLOW_METAL_DIR)))

.PHONY: metal-change
metal-change: $(FLOW_METAL_DIR)/windward.gds

# ENVIRONMENT
# The scripts read these from the environment, and each recipe sets the ones it needs. Make would otherwise pass a
# value given on its command line to every stage, so that make views FLOW_VIEWS=... rebuilt the layout as a view.
# This stands after every assignment, because unexport defines a variable that is not set yet, and ?= then leaves
# it empty.
unexport FLOW_CLOCK_TREE_BUILT FLOW_CORNER FLOW_DEF FLOW_IMAGE FLOW_INPUT_DB FLOW_LEVEL_DIR FLOW_LIBERTY FLOW_MODE FLOW_NETLIST \
    FLOW_SDC FLOW_SPEF FLOW_STAGE_DIR FLOW_THREADS FLOW_VIEWS FLOW_VIEW_DEF FLOW_VIEW_MODE FLOW_VIEW_STEP PNR_CTS_OPTIONS
