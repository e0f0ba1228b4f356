.PHONY: views-check lef-check liberty-check gds-check netlist-check views-check-cases

VIEWS_DIR ?= $(FLOW_RESULTS)
VIEWS_CHECK_DIR ?= $(BUILD)/checks/views
VIEWS_CASES := tests/cases/views
VIEWS_CASE_DIR := $(BUILD)/checks/views_cases
VIEWS_MACROS := fakeram_256x64 fakeram7_128x64 fakeregfile_64x64

# inputs, each a path that can be given on the command line
LEF_CHECK_LEF ?= $(VIEWS_DIR)/abg_tile.lef
LEF_CHECK_TECH ?= $(STACK_DIR)/lef/asap7_tech_7m.lef
LEF_CHECK_NETLIST ?= $(VIEWS_DIR)/6_final.v
LEF_CHECK_DEF ?= $(VIEWS_DIR)/6_final.def
LEF_CHECK_MACRO ?= abg_tile
LIBERTY_CHECK_CORNERS ?= $(FLOW_VIEW_CORNERS)
LIBERTY_CHECK_LIB ?= $(VIEWS_DIR)/abg_tile_$*.lib
LIBERTY_CHECK_NETLIST ?= $(VIEWS_DIR)/6_final.v
LIBERTY_CHECK_CELL ?= abg_tile
LIBERTY_CHECK_SDC ?= constraints/abg_tile.func.sdc
LIBERTY_CHECK_EXTRA ?= $(STACK_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$(call view_process,$*)_nldm_220122.lib.gz \
	$(foreach macro,$(VIEWS_MACROS),$(STACK_DIR)/lib/NLDM/$(macro).lib)
GDS_CHECK_INPUT ?= $(VIEWS_DIR)/6_final.gds
GDS_CHECK_TOP ?= abg_tile
NETLIST_CHECK_RUNS ?= slow.func typical.func fast.shift
NETLIST_CHECK_NETLIST ?= $(VIEWS_DIR)/6_final.v
NETLIST_CHECK_TOP ?= abg_tile
NETLIST_CHECK_SPEF ?= $(VIEWS_DIR)/abg_tile_$(basename $*).spef
NETLIST_CHECK_SDC ?= $(VIEWS_DIR)/abg_tile$(suffix $*).sdc
NETLIST_CHECK_LIBS ?= $(call view_libraries,$(call view_process,$(basename $*)))

view_process = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))

# cell and macro Liberty of one process corner, as the flow reads them
view_libraries = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz \
	INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib,$(STACK_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
	$(foreach macro,$(VIEWS_MACROS),$(STACK_DIR)/lib/NLDM/$(macro).lib)

# A read-back fails on any warning or error of its tool and when its PASS line is missing, so
# that a view read only in part is not taken for a good one. $(1) log name, $(2) command
define read_back
	@mkdir -p $(VIEWS_CHECK_DIR)
	set -o pipefail; $(2) 2>&1 | tee $(VIEWS_CHECK_DIR)/$(1).log
	@if grep -E '^\[(WARNING|ERROR)|^(Warning|Error)' $(VIEWS_CHECK_DIR)/$(1).log; then \
		echo "$(1): FAIL: warnings or errors above"; exit 1; fi
	@grep -q ': PASS: ' $(VIEWS_CHECK_DIR)/$(1).log || { echo "$(1): FAIL: no PASS line"; exit 1; }
endef

# every hand-off view read by the tool that consumes it
views-check: lef-check liberty-check gds-check netlist-check

# abstract in a fresh OpenROAD database with the stack's technology
lef-check:
	$(call read_back,lef,openroad -python -no_init -no_splash -exit scripts/lef_check.py \
		--tech $(LEF_CHECK_TECH) --lef $(LEF_CHECK_LEF) --netlist $(LEF_CHECK_NETLIST) \
		--macro $(LEF_CHECK_MACRO) $(if $(LEF_CHECK_DEF),--def $(LEF_CHECK_DEF)))

# each corner's Liberty in OpenSTA, around a wrapper of the netlist's ports, with the mode's SDC
liberty-check: $(addprefix liberty-check-,$(LIBERTY_CHECK_CORNERS))

liberty-check-%:
	@mkdir -p $(VIEWS_CHECK_DIR)
	python3 scripts/netlist_ports.py $(LIBERTY_CHECK_NETLIST) --module $(LIBERTY_CHECK_CELL) \
		--top $(LIBERTY_CHECK_CELL)_wrapper --out $(VIEWS_CHECK_DIR)/liberty_$*_wrapper.v
	$(call read_back,liberty_$*,LIBERTY_CHECK_LIB=$(LIBERTY_CHECK_LIB) LIBERTY_CHECK_CELL=$(LIBERTY_CHECK_CELL) \
		LIBERTY_CHECK_WRAPPER=$(VIEWS_CHECK_DIR)/liberty_$*_wrapper.v LIBERTY_CHECK_SDC=$(LIBERTY_CHECK_SDC) \
		LIBERTY_CHECK_EXTRA='$(LIBERTY_CHECK_EXTRA)' sta -no_init -no_splash -exit scripts/liberty_check.tcl)

# layout in KLayout: one top cell, its layers, nothing above M7
gds-check:
	$(call read_back,gds,$(PYTHON_EXE) scripts/gds_layers.py $(GDS_CHECK_INPUT) --top $(GDS_CHECK_TOP))

# netlist with each corner's SPEF and a mode's SDC in OpenSTA; every SPEF and SDC is read once
netlist-check: $(addprefix netlist-check-,$(NETLIST_CHECK_RUNS))

netlist-check-%:
	$(call read_back,netlist_$*,NETLIST_CHECK_NETLIST=$(NETLIST_CHECK_NETLIST) NETLIST_CHECK_TOP=$(NETLIST_CHECK_TOP) \
		NETLIST_CHECK_SPEF=$(NETLIST_CHECK_SPEF) NETLIST_CHECK_SDC=$(NETLIST_CHECK_SDC) \
		NETLIST_CHECK_LIBS='$(NETLIST_CHECK_LIBS)' sta -no_init -no_splash -exit scripts/netlist_check.tcl)

# Each read-back runs on a good case, which must pass, and on a bad one, which must fail with its
# own message, so that a check failing for another reason (a missing tool, say) is not counted.
# $(1) make arguments, $(2) log name, $(3) expected message
define expect_failure
	@mkdir -p $(VIEWS_CASE_DIR)
	@if $(MAKE) --no-print-directory $(1) > $(VIEWS_CASE_DIR)/$(2).log 2>&1; then \
		cat $(VIEWS_CASE_DIR)/$(2).log; echo "views-check-cases: FAIL: $(2) passed"; exit 1; fi
	@grep -F '$(3)' $(VIEWS_CASE_DIR)/$(2).log || \
		{ cat $(VIEWS_CASE_DIR)/$(2).log; echo "views-check-cases: FAIL: $(2) failed without '$(3)'"; exit 1; }
	@echo "views-check-cases: $(2) fails as expected"
endef

VIEWS_CASE_LEF = lef-check VIEWS_CHECK_DIR=$(VIEWS_CASE_DIR) LEF_CHECK_NETLIST=$(VIEWS_CASES)/view_case.v \
	LEF_CHECK_DEF= LEF_CHECK_MACRO=view_case LEF_CHECK_TECH=$(STACK_DIR)/lef/asap7_tech_7m.lef
VIEWS_CASE_LIBERTY = VIEWS_CHECK_DIR=$(VIEWS_CASE_DIR) LIBERTY_CHECK_NETLIST=$(VIEWS_CASES)/view_case.v \
	LIBERTY_CHECK_CELL=view_case LIBERTY_CHECK_SDC=$(VIEWS_CASES)/view_case.sdc LIBERTY_CHECK_EXTRA=
VIEWS_CASE_GDS = gds-check VIEWS_CHECK_DIR=$(VIEWS_CASE_DIR) GDS_CHECK_TOP=view_case
VIEWS_CASE_NETLIST = VIEWS_CHECK_DIR=$(VIEWS_CASE_DIR) NETLIST_CHECK_NETLIST=$(VIEWS_CASES)/view_case_gates.v \
	NETLIST_CHECK_TOP=view_case NETLIST_CHECK_SDC=$(VIEWS_CASES)/view_case.sdc

views-check-cases:
	$(MAKE) --no-print-directory $(VIEWS_CASE_LEF) LEF_CHECK_LEF=$(VIEWS_CASES)/view_case.lef
	$(call expect_failure,$(VIEWS_CASE_LEF) LEF_CHECK_LEF=$(VIEWS_CASES)/missing_pin.lef,missing_pin_lef,lef_check: FAIL pins)
	$(MAKE) --no-print-directory liberty-check-good $(VIEWS_CASE_LIBERTY) LIBERTY_CHECK_LIB=$(VIEWS_CASES)/view_case.lib
	$(call expect_failure,liberty-check-bad $(VIEWS_CASE_LIBERTY) LIBERTY_CHECK_LIB=$(VIEWS_CASES)/syntax_error.lib,syntax_error_lib,syntax error)
	$(call expect_failure,liberty-check-stale $(VIEWS_CASE_LIBERTY) LIBERTY_CHECK_LIB=$(VIEWS_CASES)/view_case.lib \
		LIBERTY_CHECK_SDC=$(VIEWS_CASES)/stale_port.sdc,stale_port_sdc,warnings or errors above)
	$(MAKE) --no-print-directory $(VIEWS_CASE_GDS) GDS_CHECK_INPUT=$(VIEWS_CASES)/view_case.gds
	$(call expect_failure,$(VIEWS_CASE_GDS) GDS_CHECK_INPUT=$(VIEWS_CASES)/m8_shape.gds,m8_shape_gds,shapes on M8)
	$(MAKE) --no-print-directory netlist-check-slow.good $(VIEWS_CASE_NETLIST) NETLIST_CHECK_SPEF=$(VIEWS_CASES)/view_case.spef
	$(call expect_failure,netlist-check-slow.bad $(VIEWS_CASE_NETLIST) NETLIST_CHECK_SPEF=$(VIEWS_CASES)/missing_net.spef,missing_net_spef,unannotated drivers with a load)
	@echo "views-check-cases: PASS"
