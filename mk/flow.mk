.PHONY: views stack synth floorplan macros pins taps pdn scan place resize cts repair grt route eco fill final gds views \
	check-floorplan grid-share placed-picture routed-picture FORCE

FLOW_DIR ?= $(BUILD)/flow
FLOW_RESULTS := $(FLOW_DIR)/results/asap7/abg_tile/base
FLOW_LOGS := $(FLOW_DIR)/logs/asap7/abg_tile/base
FLOW_REPORTS := $(FLOW_DIR)/reports/asap7/abg_tile/base
STACK_DIR := $(abspath $(BUILD)/stack/asap7)

FLOW_RTL ?= $(abspath $(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= $(abspath constraints/abg_tile.func.sdc)

# the platform overwrites DONT_USE_CELLS, so the full list goes on the command line
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_ENV = FLOW_RESULTS=$(abspath $(FLOW_RESULTS)) FLOW_REPORTS=$(abspath $(FLOW_REPORTS)) \
	STACK_DIR=$(STACK_DIR) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) FLOW_DONT_USE='$(FLOW_DONT_USE)'

# A stage reruns only when the hash of its inputs changes: the hash file is rewritten
# on every call but keeps its date while its content stays the same.
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1) | sed 's|  .*/|  |'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run one openroad stage: $(1) stage name, with its log, run time and peak memory
define run_stage
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS)
	set -o pipefail; $(FLOW_ENV) /usr/bin/time -f '$(1): %e s, %M kB peak' -a -o $(FLOW_LOGS)/times.txt \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/$(1).tcl 2>&1 | tee $(FLOW_LOGS)/$(1).log
	@tail -1 $(FLOW_LOGS)/times.txt
endef

# seven-layer stack
stack: $(STACK_DIR)/config.mk

$(BUILD)/stack/inputs.hash: flow/make_stack.py FORCE
	$(call input_hash,flow/make_stack.py,$(FLOW_HOME))

# Every stage reads the technology LEF with V1's corner rule.
$(STACK_DIR)/config.mk: $(BUILD)/stack/inputs.hash
	python3 flow/make_stack.py --out $(BUILD)/stack

$(STACK_DIR)/lef/asap7_tech_7m.lef: $(STACK_DIR)/config.mk

# synthesis (ORFS)
synth: $(FLOW_RESULTS)/1_synth.v

# The SDC is left out: synthesis takes its clock from ABC_CLOCK_PERIOD_IN_PS, and the floorplan
# stage reads the SDC again.
$(FLOW_DIR)/synth.hash: $(STACK_DIR)/config.mk FORCE
	$(call input_hash,$(FLOW_RTL) flow/config.mk flow/synth.tcl flow/abc.script $(STACK_DIR)/config.mk,$(FLOW_DONT_USE))

$(FLOW_RESULTS)/1_synth.v: $(FLOW_DIR)/synth.hash
	@mkdir -p $(FLOW_LOGS)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_DIR)) \
		STACK_DIR=$(STACK_DIR) FLOW_RTL='$(FLOW_RTL)' FLOW_SDC=$(FLOW_SDC) NUM_CORES=$(THREADS) \
		clean_synth
	set -o pipefail; /usr/bin/time -f 'synth: %e s, %M kB peak' -a -o $(FLOW_LOGS)/times.txt \
		$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_DIR)) \
		STACK_DIR=$(STACK_DIR) FLOW_RTL='$(FLOW_RTL)' FLOW_SDC=$(FLOW_SDC) NUM_CORES=$(THREADS) \
		DONT_USE_CELLS='$(FLOW_DONT_USE)' synth 2>&1 | tail -20
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

# own stages, each reading the database of the stage before
FLOW_STAGES := 2_1_floorplan 2_2_macros 2_3_pins 2_4_taps 2_5_pdn 3_1_scan_swap 3_place 3_resized \
	4_1_cts 4_2_repair 5_1_grt 5_2_route 5_3_eco 5_4_fill
FLOW_INPUT_2_1_floorplan := $(FLOW_RESULTS)/1_synth.v $(FLOW_SDC) $(STACK_DIR)/lef/asap7_tech_7m.lef
FLOW_INPUT_2_2_macros := $(FLOW_RESULTS)/2_1_floorplan.odb
FLOW_INPUT_2_3_pins := $(FLOW_RESULTS)/2_2_macros.odb
FLOW_INPUT_2_4_taps := $(FLOW_RESULTS)/2_3_pins.odb
FLOW_INPUT_2_5_pdn := $(FLOW_RESULTS)/2_4_taps.odb
FLOW_INPUT_3_1_scan_swap := $(FLOW_RESULTS)/2_5_pdn.odb flow/scan_swap.tcl
FLOW_INPUT_3_place := $(FLOW_RESULTS)/3_1_scan_swap.odb $(FLOW_SDC) flow/scan_stitch.tcl
FLOW_INPUT_3_resized := $(FLOW_RESULTS)/3_place.odb $(FLOW_SDC)
FLOW_INPUT_4_1_cts := $(FLOW_RESULTS)/3_resized.odb
FLOW_INPUT_4_2_repair := $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_SDC)
FLOW_INPUT_5_1_grt := $(FLOW_RESULTS)/4_2_repair.odb $(FLOW_SDC)
FLOW_INPUT_5_2_route := $(FLOW_RESULTS)/5_1_grt.odb
FLOW_INPUT_5_3_eco := $(FLOW_RESULTS)/5_2_route.odb $(FLOW_SDC) flow/extract.tcl
FLOW_INPUT_5_4_fill := $(FLOW_RESULTS)/5_3_eco.odb

define stage_rules
$(FLOW_DIR)/$(1).hash: $(FLOW_INPUT_$(1)) FORCE
	$$(call input_hash,$(FLOW_INPUT_$(1)) flow/common.tcl flow/settings.tcl flow/$(1).tcl,$(THREADS))

$(FLOW_RESULTS)/$(1).odb: $(FLOW_DIR)/$(1).hash
	$$(call run_stage,$(1))
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call stage_rules,$(stage))))

floorplan: $(FLOW_RESULTS)/2_1_floorplan.odb
macros: $(FLOW_RESULTS)/2_2_macros.odb
pins: $(FLOW_RESULTS)/2_3_pins.odb
taps: $(FLOW_RESULTS)/2_4_taps.odb
pdn: $(FLOW_RESULTS)/2_5_pdn.odb grid-share
scan: $(FLOW_RESULTS)/3_1_scan_swap.odb
place: $(FLOW_RESULTS)/3_place.odb check-floorplan
resize: $(FLOW_RESULTS)/3_resized.odb
cts: $(FLOW_RESULTS)/4_1_cts.odb
repair: $(FLOW_RESULTS)/4_2_repair.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_2_route.odb
eco: $(FLOW_RESULTS)/5_3_eco.odb
fill: $(FLOW_RESULTS)/5_4_fill.odb

# final database, netlist, SPEF, SDC and abstract LEF
final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_DIR)/6_final.hash: $(FLOW_RESULTS)/5_4_fill.odb $(FLOW_SDC) FORCE
	$(call input_hash,$(FLOW_RESULTS)/5_4_fill.odb $(FLOW_SDC) flow/common.tcl flow/settings.tcl flow/6_final.tcl,$(THREADS))

$(FLOW_RESULTS)/6_final.odb: $(FLOW_DIR)/6_final.hash
	$(call run_stage,6_final)

# GDS, streamed by KLayout with the seven-layer layer map of the stack's technology file. The
# separate map file is not given, since KLayout then writes no pin labels. The macros have no
# layout and stay empty cells.
FLOW_LEFS := $(STACK_DIR)/lef/asap7_tech_7m.lef $(foreach vt,L R SL,$(STACK_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram_256x64 fakeram7_128x64 fakeregfile_64x64,$(STACK_DIR)/lef/$(macro).lef)
FLOW_CELL_GDS := $(foreach vt,L R SL,$(STACK_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(STACK_DIR)/KLayout/asap7.lyt \
		--output $(FLOW_RESULTS)/klayout.lyt --lef-files $(FLOW_LEFS) --reference-dir $(abspath $(FLOW_RESULTS))
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' /usr/bin/time -f 'gds: %e s, %M kB peak' -a -o $(FLOW_LOGS)/times.txt \
		klayout -zz -rd design_name=abg_tile -rd in_def=$(FLOW_RESULTS)/6_final.def \
		-rd in_files='$(FLOW_CELL_GDS)' -rd seal_file= -rd out_file=$(FLOW_RESULTS)/6_final.part.gds \
		-rd tech_file=$(FLOW_RESULTS)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/6_gds.log
	mv $(FLOW_RESULTS)/6_final.part.gds $@
	$(PYTHON_EXE) scripts/gds_layers.py $@ --top abg_tile

# views for hand-off: GDS, abstract LEF, Liberty and SPEF at each corner, netlist, SDC of each mode
FLOW_VIEW_CORNERS := slow typical fast
FLOW_VIEW_MODES := func shift
FLOW_VIEWS := $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/abg_tile.lef $(FLOW_RESULTS)/6_final.v \
	$(foreach corner,$(FLOW_VIEW_CORNERS),$(FLOW_RESULTS)/abg_tile_$(corner).lib $(FLOW_RESULTS)/abg_tile_$(corner).spef) \
	$(foreach mode,$(FLOW_VIEW_MODES),$(FLOW_RESULTS)/abg_tile.$(mode).sdc)

views: $(FLOW_VIEWS)

$(FLOW_RESULTS)/abg_tile.lef $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef $(FLOW_RESULTS)/6_final.sdc: \
		$(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/abg_tile_%.lib: $(FLOW_RESULTS)/6_final.odb flow/6_liberty.tcl
	set -o pipefail; $(FLOW_ENV) VIEW_CORNER=$* /usr/bin/time -f '6_liberty $*: %e s, %M kB peak' -a -o $(FLOW_LOGS)/times.txt \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/6_liberty.tcl 2>&1 | tee $(FLOW_LOGS)/6_liberty_$*.log

# The kit has one set of extraction rules, so every corner's SPEF is the final stage's extraction.
$(FLOW_RESULTS)/abg_tile_%.spef: $(FLOW_RESULTS)/6_final.spef
	cp $< $@

$(FLOW_RESULTS)/abg_tile.%.sdc: $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef constraints/abg_tile.%.sdc \
		flow/6_sdc.tcl
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(FLOW_ENV) VIEW_MODE=$* /usr/bin/time -f '6_sdc $*: %e s, %M kB peak' -a -o $(FLOW_LOGS)/times.txt \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/6_sdc.tcl 2>&1 | tee $(FLOW_LOGS)/6_sdc_$*.log

# own checks on the placed database
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_ENV) openroad -no_init -no_splash -threads $(THREADS) -exit -python \
		scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb

GRID_SHARE_INPUT ?= $(FLOW_RESULTS)/2_5_pdn.odb
grid-share: $(GRID_SHARE_INPUT)
	$(FLOW_ENV) openroad -no_init -no_splash -threads $(THREADS) -exit -python \
		scripts/grid_share.py $(GRID_SHARE_INPUT)

placed-picture: $(FLOW_RESULTS)/3_resized.odb
	$(FLOW_ENV) openroad -no_init -no_splash -threads $(THREADS) -exit flow/write_def.tcl
	$(PYTHON_EXE) flow/picture.py $(FLOW_RESULTS)/3_resized.def runs/placed.png 800 $(FLOW_LEFS)

routed-picture: $(FLOW_RESULTS)/6_final.odb
	$(PYTHON_EXE) flow/picture.py $(FLOW_RESULTS)/6_final.def runs/routed.png 800 $(FLOW_LEFS)
