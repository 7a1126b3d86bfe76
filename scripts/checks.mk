include tools/checks.mk

CHECKS_BUILD ?= $(BUILD)/checks
FLOW_BUILD ?= build/flow
SYNTH_DIR ?= build/synth
CHECK_PYTHON ?= python3
CHECK_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MODELS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
CHECK_LEFS = $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(CHECK_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
    $(CHECK_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
CHECK_RTL_FILES = $(shell $(CHECK_PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
CHECK_DEFINES = $(addprefix +define+,$(RTL_DEFINES))

# check_sim FILES,TOP,WORK,PLUSARGS
check_sim = $(subst {files},$(1),$(subst {top},$(2),$(subst {work},$(3),$(subst {plusargs},$(4),$(CHECK_SIM)))))

# expect_failure LOG,PATTERN,COMMAND
define expect_failure
@mkdir -p $(dir $(1))
@if $(3) > $(1) 2>&1; then tail -n 5 $(1); echo "$@: the check passed on a broken input" >&2; exit 1; fi
@tail -n 5 $(1)
@grep -q -E '$(2)' $(1) || { echo "$@: the check failed, but not with '$(2)'" >&2; exit 1; }
@echo "$@: the check failed on the broken input, as it must"
endef

.PHONY: checks checks-bad check-reset-x check-reset-x-netlist check-reset-x-bad check-scan check-scan-bad \
    check-utilization check-utilization-bad check-clock-tree check-clock-tree-bad
checks: check-reset-x check-reset-x-netlist check-scan check-utilization check-clock-tree

# Each -bad target feeds its check a broken input and passes only when the check fails on it as expected.
checks-bad: check-reset-x-bad check-scan-bad check-utilization-bad check-clock-tree-bad

# RESET X CHECK
RESET_X_BENCH = tests/xcheck/reset_x_sram_fill.sv tests/xcheck/reset_x_tb.sv
RESET_X_PLUSARGS ?= +seed=1
RESET_X_NETLIST ?= $(SYNTH_DIR)/windward.v

check-reset-x:
	@mkdir -p $(CHECKS_BUILD)/reset_x_rtl
	printf '%s\n' $(CHECK_DEFINES) $(CHECK_MODELS) $(CHECK_RTL_FILES) $(RESET_X_BENCH) > $(CHECKS_BUILD)/reset_x_rtl/files.f
	$(call check_sim,$(CHECKS_BUILD)/reset_x_rtl/files.f,reset_x_tb,$(CHECKS_BUILD)/reset_x_rtl,$(RESET_X_PLUSARGS)) \
	    2>&1 | tee $(CHECKS_BUILD)/reset_x_rtl/simulation.log
	grep -q '^XCHECK PASS' $(CHECKS_BUILD)/reset_x_rtl/simulation.log

check-reset-x-netlist: $(RESET_X_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/reset_x_netlist
	printf '%s\n' $(CHECK_MODELS) $< $(RESET_X_BENCH) > $(CHECKS_BUILD)/reset_x_netlist/files.f
	$(call check_sim,$(CHECKS_BUILD)/reset_x_netlist/files.f,reset_x_tb,$(CHECKS_BUILD)/reset_x_netlist,$(RESET_X_PLUSARGS)) \
	    2>&1 | tee $(CHECKS_BUILD)/reset_x_netlist/simulation.log
	grep -q '^XCHECK PASS' $(CHECKS_BUILD)/reset_x_netlist/simulation.log

# The plane output's read state loses its reset, which leaves plane_valid unknown after reset.
check-reset-x-bad:
	@mkdir -p $(CHECKS_BUILD)/reset_x_bad
	sed '/reading_q <= 1.b0;/d' rtl/plane_out.sv > $(CHECKS_BUILD)/reset_x_bad/plane_out.sv
	! cmp -s rtl/plane_out.sv $(CHECKS_BUILD)/reset_x_bad/plane_out.sv
	printf '%s\n' $(CHECK_DEFINES) $(CHECK_MODELS) $(subst rtl/plane_out.sv,$(CHECKS_BUILD)/reset_x_bad/plane_out.sv,$(CHECK_RTL_FILES)) \
	    $(RESET_X_BENCH) > $(CHECKS_BUILD)/reset_x_bad/files.f
	$(call expect_failure,$(CHECKS_BUILD)/reset_x_bad/simulation.log,^XCHECK FAIL,\
	    $(call check_sim,$(CHECKS_BUILD)/reset_x_bad/files.f,reset_x_tb,$(CHECKS_BUILD)/reset_x_bad,$(RESET_X_PLUSARGS)))

# SCAN SHIFT
SCAN_CHECK_DEF ?= $(FLOW_BUILD)/place/windward.def
SCAN_CHAIN_REPORT ?= $(FLOW_BUILD)/place/scan_chains.rpt
SCAN_RING_CHAINS = 15
scan_check = $(CHECK_PYTHON) scripts/check_scan.py --def $(1) --work $(2) --lef $(CHECK_LEFS) --models $(CHECK_MODELS) \
    --bench tests/xcheck/scan_shift_tb.sv --simulator '$(CHECK_SIM)' --chain-report $(SCAN_CHAIN_REPORT) \
    --ring-chains $(SCAN_RING_CHAINS)

check-scan: $(SCAN_CHECK_DEF)
	$(call scan_check,$<,$(CHECKS_BUILD)/scan)

# One scan flop loses its scan enable, which the stitching report and a trace of the DEF cannot see.
check-scan-bad: $(SCAN_CHECK_DEF)
	@mkdir -p $(CHECKS_BUILD)/scan_bad
	sed '0,/ ( [^ ]* SCE )/s/ ( [^ ]* SCE )//' $< > $(CHECKS_BUILD)/scan_bad/windward.def
	! cmp -s $< $(CHECKS_BUILD)/scan_bad/windward.def
	$(call expect_failure,$(CHECKS_BUILD)/scan_bad/check.log,never arrives|unknown bits,\
	    $(call scan_check,$(CHECKS_BUILD)/scan_bad/windward.def,$(CHECKS_BUILD)/scan_bad))

# UTILIZATION
# The routed design against the specification's 62%. The outline is rounded up to whole sites and rows, and
# repair varies a little from run to run, so half a point is allowed.
UTILIZATION_DEF ?= $(FLOW_BUILD)/final/windward.def
UTILIZATION_LIMIT ?= 62.5

check-utilization: $(UTILIZATION_DEF)
	$(CHECK_PYTHON) scripts/check_utilization.py --def $< --lef $(CHECK_LEFS) $(if $(UTILIZATION_LIMIT),--limit $(UTILIZATION_LIMIT))

check-utilization-bad: $(UTILIZATION_DEF)
	@mkdir -p $(CHECKS_BUILD)/utilization_bad
	sed '/^COMPONENTS/,$$d' $< > $(CHECKS_BUILD)/utilization_bad/windward.def
	$(call expect_failure,$(CHECKS_BUILD)/utilization_bad/cut.log,cannot read the layout,\
	    $(CHECK_PYTHON) scripts/check_utilization.py --def $(CHECKS_BUILD)/utilization_bad/windward.def --lef $(CHECK_LEFS))
	$(call expect_failure,$(CHECKS_BUILD)/utilization_bad/limit.log,above the limit,\
	    $(CHECK_PYTHON) scripts/check_utilization.py --def $< --lef $(CHECK_LEFS) --limit 10)

# CLOCK TREES
# The clock tree stage writes clock_tree.rpt beside its database.
CLOCK_TREE_DB ?= $(FLOW_BUILD)/cts/windward.odb
CLOCK_TREE_REPORT ?= $(dir $(CLOCK_TREE_DB))clock_tree.rpt
CLOCK_TREE_CLOCKS = clk ring_clk

check-clock-tree: $(CLOCK_TREE_DB)
	$(CHECK_PYTHON) scripts/check_clock_tree.py --report $(CLOCK_TREE_REPORT) --clocks $(CLOCK_TREE_CLOCKS)

check-clock-tree-bad: $(CLOCK_TREE_DB)
	@mkdir -p $(CHECKS_BUILD)/clock_tree_bad
	grep -v '^clock ring_clk arrival early ' $(CLOCK_TREE_REPORT) > $(CHECKS_BUILD)/clock_tree_bad/clock_tree.rpt
	! cmp -s $(CLOCK_TREE_REPORT) $(CHECKS_BUILD)/clock_tree_bad/clock_tree.rpt
	$(call expect_failure,$(CHECKS_BUILD)/clock_tree_bad/check.log,no early arrivals,\
	    $(CHECK_PYTHON) scripts/check_clock_tree.py --report $(CHECKS_BUILD)/clock_tree_bad/clock_tree.rpt \
	    --clocks $(CLOCK_TREE_CLOCKS))
