.PHONY: directed directed-build

DIRECTED_DIR := $(BUILD)/directed
DIRECTED_BIN := $(DIRECTED_DIR)/obj/reset_beat_tb
ORDER_BIN := $(DIRECTED_DIR)/order_obj/run_order_tb
DIRECTED_THREADS ?= 2

# another folder with the full set of RTL files can be given on the command line
DIRECTED_RTL_DIR ?= rtl
DIRECTED_RTL := $(DIRECTED_RTL_DIR)/abg_pkg.sv \
	$(filter-out $(DIRECTED_RTL_DIR)/abg_pkg.sv,$(sort $(wildcard $(DIRECTED_RTL_DIR)/*.sv))) \
	$(sort $(wildcard $(DIRECTED_RTL_DIR)/models/*.sv)) tests/models/ICGx2_ASAP7_75t_L.v

# one entry per run: run A is stopped by the reset, run B follows it. Runs 4 and 5 repeat the
# first two with the engine idle during the bias of run A, so that the load port is tested
# without a dP beat held through the reset. Runs 6 to 9 hold one reset for 30 ns while the sender
# is idle, after bias beat 99 of run A (runs 6 to 8) or K beat 499 of pass 1 (run 9), and the
# sender then offers its next beat before it learns of the abort. Runs 10 and 11 reset both
# domains, reg_rst_n falling 4 ns after rst_n and the two held together for 30 ns, and release
# reg_rst_n first (run 10) or rst_n first (run 11). A load beat is held through the resets, and
# after the notice the sender offers run B at once, while the host waits 200 cycles before it
# sets up and starts run B.
DIRECTED_RUNS := \
	"+test=load_core +case=two,single" \
	"+test=load_reg +case=single,two" \
	"+test=dp_core +case=two,single" \
	"+test=load_core +case=two,single +dp_after_loads" \
	"+test=load_reg +case=single,two +dp_after_loads" \
	"+test=load_core +case=two,single +reset_ns=30 +idle_at=100 +offer_fall_cycles=3" \
	"+test=load_core +case=two,single +reset_ns=30 +idle_at=100 +offer_release_ns=5" \
	"+test=load_reg +case=single,two +reset_ns=30 +idle_at=100 +offer_fall_cycles=25" \
	"+test=load_core +case=two,single +reset_ns=30 +idle_at=1780 +offer_fall_cycles=3" \
	"+test=load_both +case=two,single +reset_ns=30 +lag_ns=4 +release_first=reg" \
	"+test=load_both +case=two,single +reset_ns=30 +lag_ns=4 +release_first=core"

# runs of run_order_tb, numbered on from the runs above. In runs 12 to 14 the sender fills the load
# port with run B while run A ends, the host loads run B's LSE/D halves after run A's done and
# writes run B's start only once the port has been idle for 1,000 cycles. The engine offers run B's
# dP at once (runs 12 and 14) or after the start (run 13). Run 14's run B has a third pass, which
# waits in the port. Runs 15 and 16 start one run with PASSES at 65,535, feed it 7 passes that
# repeat the case's passes, and end it with rst_n.
ORDER_RUNS := \
	"+test=preload +case=three,two" \
	"+test=preload +case=workload,single +dp_after_start" \
	"+test=preload +case=three,three" \
	"+test=long +case=workload +passes=7" \
	"+test=long +case=three +passes=7"

# the hash follows the contents of the RTL, so that a change of DIRECTED_RTL_DIR rebuilds
$(DIRECTED_DIR)/rtl.hash: FORCE
	$(call input_hash,$(DIRECTED_RTL),$(DIRECTED_RTL_DIR))

directed-build: $(DIRECTED_BIN) $(ORDER_BIN)

$(DIRECTED_BIN): tests/directed/reset_beat_tb.sv $(DIRECTED_DIR)/rtl.hash
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module reset_beat_tb \
		-j $(DIRECTED_THREADS) -Mdir $(DIRECTED_DIR)/obj -o reset_beat_tb \
		tests/directed/reset_beat_tb.sv $(DIRECTED_RTL) > $(DIRECTED_DIR)/build.log 2>&1 || \
		{ tail -n 20 $(DIRECTED_DIR)/build.log; exit 1; }

$(ORDER_BIN): tests/directed/run_order_tb.sv $(DIRECTED_DIR)/rtl.hash
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module run_order_tb \
		-j $(DIRECTED_THREADS) -Mdir $(DIRECTED_DIR)/order_obj -o run_order_tb \
		tests/directed/run_order_tb.sv $(DIRECTED_RTL) > $(DIRECTED_DIR)/order_build.log 2>&1 || \
		{ tail -n 20 $(DIRECTED_DIR)/order_build.log; exit 1; }

# a run passes when it exits with 0 and its last line, Verilator's own closing lines aside, is
# DIRECTED PASS
directed: $(DIRECTED_BIN) $(ORDER_BIN)
	@failed=0; index=0; \
	run() { \
		index=$$((index + 1)); \
		log=$(DIRECTED_DIR)/run$$index.log; \
		begin=$$(date +%s.%N); \
		$$1 $$2 > $$log 2>&1; \
		status=$$?; \
		seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$begin }"); \
		last=$$(grep -v "^- " $$log | tail -n 1); \
		if [ $$status -eq 0 ] && [ "$$last" = "DIRECTED PASS" ] && ! grep -q "ERROR\|%Error\|%Fatal" $$log; then \
			verdict=PASS; \
		else \
			verdict=FAIL; failed=$$((failed + 1)); \
		fi; \
		printf "run %2d  %-50s %s  %5.1f s\n" $$index "$$2" $$verdict $$seconds; \
	}; \
	for args in $(DIRECTED_RUNS); do run $(DIRECTED_BIN) "$$args"; done; \
	for args in $(ORDER_RUNS); do run $(ORDER_BIN) "$$args"; done; \
	if [ $$failed -ne 0 ]; then echo "directed: $$failed run(s) failed, logs in $(DIRECTED_DIR)"; exit 1; fi
