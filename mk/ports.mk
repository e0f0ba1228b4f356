.PHONY: port-figures port-figures-func port-figures-shift port-figures-cases

PORT_FIGURES_DIR := $(BUILD)/checks/port_figures

# inputs, each a path or name that can be given on the command line
PORT_FIGURES_DB ?= $(FLOW_RESULTS)/6_final.odb
PORT_FIGURES_SPEF ?= $(FLOW_RESULTS)/6_final.spef
PORT_FIGURES_RESETS ?= rst_n:ld_ready rst_n:dp_ready reg_rst_n:reg_ack
PORT_FIGURES_SCAN_ENABLE ?= scan_en
PORT_FIGURES_FUNC_SDC ?= constraints/abg_tile.func.sdc
PORT_FIGURES_SHIFT_SDC ?= constraints/abg_tile.shift.sdc
PORT_FIGURES_THREADS ?= 4

# Reset to ready delays and scan_en are reported in the functional mode, then scan_en in the shift
# mode, with SS for the latest figures and FF for the earliest. An empty PORT_FIGURES_SPEF gives
# placement parasitics.
port-figures: port-figures-func port-figures-shift

port-figures-func port-figures-shift: port-figures-%:
	@mkdir -p $(PORT_FIGURES_DIR)
	set -o pipefail; STACK_DIR=$(STACK_DIR) PORT_FIGURES_DB=$(PORT_FIGURES_DB) PORT_FIGURES_SPEF=$(PORT_FIGURES_SPEF) \
		PORT_FIGURES_MODE=$* PORT_FIGURES_SDC=$(if $(filter func,$*),$(PORT_FIGURES_FUNC_SDC),$(PORT_FIGURES_SHIFT_SDC)) PORT_FIGURES_RESETS='$(PORT_FIGURES_RESETS)' \
		PORT_FIGURES_SCAN_ENABLE='$(PORT_FIGURES_SCAN_ENABLE)' \
		openroad -no_init -no_splash -threads $(PORT_FIGURES_THREADS) -exit scripts/port_figures.tcl 2>&1 \
		| tee $(PORT_FIGURES_DIR)/$*.log
	@grep -q '^port_figures: PASS$$' $(PORT_FIGURES_DIR)/$*.log || { echo "port-figures-$*: FAIL: no PASS line"; exit 1; }

# Each bad input must fail with its own message: a missing database, a ready that the block does
# not have, a reset with no path to the ready, a ready reached without a clear arc (the small block
# of tests/cases/port_figures), a scan enable that the functional mode leaves free, and a shift SDC
# that leaves one macro enable without a setup check.
PORT_FIGURES_CASES := tests/cases/port_figures
PORT_FIGURES_CASE_DIR := $(BUILD)/checks/port_figures_cases
define port_figures_case
	@if $(MAKE) --no-print-directory port-figures-$(2) PORT_FIGURES_DIR=$(PORT_FIGURES_CASE_DIR)/$(1) $(3) \
		> $(PORT_FIGURES_CASE_DIR)/$(1).log 2>&1; then \
		cat $(PORT_FIGURES_CASE_DIR)/$(1).log; echo "port-figures-cases: FAIL: $(1) passed"; exit 1; fi
	@grep -F 'port_figures: FAIL: $(4)' $(PORT_FIGURES_CASE_DIR)/$(1).log || \
		{ cat $(PORT_FIGURES_CASE_DIR)/$(1).log; echo "port-figures-cases: FAIL: $(1) failed without '$(4)'"; exit 1; }
	@echo "port-figures-cases: $(1) fails as expected"
endef

port-figures-cases:
	@mkdir -p $(PORT_FIGURES_CASE_DIR)
	CASE_DIR=$(abspath $(PORT_FIGURES_CASE_DIR)) STACK_DIR=$(STACK_DIR) openroad -no_init -no_splash -exit \
		$(PORT_FIGURES_CASES)/make_case.tcl > $(PORT_FIGURES_CASE_DIR)/make_case.log 2>&1
	{ cat $(PORT_FIGURES_SHIFT_SDC); echo 'set_false_path -setup -from [get_ports scan_en] -to [get_pins lsed_file/ram/wen_in]'; } \
		> $(PORT_FIGURES_CASE_DIR)/false_macro_enable.sdc
	$(call port_figures_case,missing_db,func,PORT_FIGURES_DB=$(PORT_FIGURES_CASE_DIR)/missing.odb,PORT_FIGURES_DB does not name a file)
	$(call port_figures_case,unknown_ready,func,PORT_FIGURES_RESETS=rst_n:ld_ready_n,the block has no port ld_ready_n)
	$(call port_figures_case,no_reset_path,func,PORT_FIGURES_RESETS=reg_rst_n:ld_ready,no path from the fall of reg_rst_n to the fall of ld_ready)
	$(call port_figures_case,bypass,func,PORT_FIGURES_DB=$(PORT_FIGURES_CASE_DIR)/bypass.odb PORT_FIGURES_SPEF= PORT_FIGURES_FUNC_SDC=$(PORT_FIGURES_CASES)/bypass.sdc PORT_FIGURES_RESETS=rst_n:ld_ready PORT_FIGURES_SCAN_ENABLE=rst_n,the path from rst_n to ld_ready above crosses no preset or clear arc)
	$(call port_figures_case,free_scan_enable,func,'PORT_FIGURES_SCAN_ENABLE=scan_in[0]',scan_in[0] starts timed paths in the functional mode)
	$(call port_figures_case,false_macro_enable,shift,PORT_FIGURES_SHIFT_SDC=$(PORT_FIGURES_CASE_DIR)/false_macro_enable.sdc,1 endpoints of scan_en have no setup path in the shift mode)
	@echo "port-figures-cases: PASS"
