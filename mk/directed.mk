.PHONY: directed directed-build

DIRECTED_DIR := $(BUILD)/directed
DIRECTED_BIN := $(DIRECTED_DIR)/obj/reset_beat_tb
DIRECTED_THREADS ?= 2

# another folder with the full set of RTL files can be given on the command line
DIRECTED_RTL_DIR ?= rtl
DIRECTED_RTL := $(DIRECTED_RTL_DIR)/abg_pkg.sv \
	$(filter-out $(DIRECTED_RTL_DIR)/abg_pkg.sv,$(sort $(wildcard $(DIRECTED_RTL_DIR)/*.sv))) \
	$(sort $(wildcard $(DIRECTED_RTL_DIR)/models/*.sv)) tests/models/ICGx2_ASAP7_75t_L.v

# one entry per run: run A is stopped by the reset, run B follows it. The last two runs repeat
# the first two with the engine idle during the bias of run A, so that the load port is tested
# without a dP beat held through the reset.
DIRECTED_RUNS := \
	"+test=load_core +case=two,single" \
	"+test=load_reg +case=single,two" \
	"+test=dp_core +case=two,single" \
	"+test=load_core +case=two,single +dp_after_loads" \
	"+test=load_reg +case=single,two +dp_after_loads"

# the hash follows the contents of the RTL, so that a change of DIRECTED_RTL_DIR rebuilds
$(DIRECTED_DIR)/rtl.hash: FORCE
	$(call input_hash,$(DIRECTED_RTL),$(DIRECTED_RTL_DIR))

directed-build: $(DIRECTED_BIN)

$(DIRECTED_BIN): tests/directed/reset_beat_tb.sv $(DIRECTED_DIR)/rtl.hash
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module reset_beat_tb \
		-j $(DIRECTED_THREADS) -Mdir $(DIRECTED_DIR)/obj -o reset_beat_tb \
		tests/directed/reset_beat_tb.sv $(DIRECTED_RTL) > $(DIRECTED_DIR)/build.log 2>&1 || \
		{ tail -n 20 $(DIRECTED_DIR)/build.log; exit 1; }

# a run passes when it exits with 0 and its last line, Verilator's own closing lines aside, is
# DIRECTED PASS
directed: $(DIRECTED_BIN)
	@failed=0; index=0; \
	for args in $(DIRECTED_RUNS); do \
		index=$$((index + 1)); \
		log=$(DIRECTED_DIR)/run$$index.log; \
		$(DIRECTED_BIN) $$args > $$log 2>&1; \
		status=$$?; \
		last=$$(grep -v "^- " $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "DIRECTED PASS" ] && ! grep -q "ERROR\|%Error\|%Fatal" $$log; then \
			verdict=PASS; \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
		fi; \
		printf "run %d  %-50s %s\n" $$index "$$args" $$verdict; \
	done; \
	if [ $$failed -ne 0 ]; then echo "directed: $$failed run(s) failed, logs in $(DIRECTED_DIR)"; exit 1; fi
