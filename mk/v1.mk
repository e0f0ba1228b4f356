.PHONY: v1-pairs v1-corner-cases

# V1 pairs under the corner rule on the whole die, router cuts against cell, grid and router cuts
V1_PAIRS_DB ?= $(FLOW_RESULTS)/6_final.odb
V1_PAIRS_REPORT ?= $(CHECKS_DIR)/v1_pairs.tsv
v1-pairs:
	@mkdir -p $(CHECKS_DIR)
	openroad -python -no_splash -exit scripts/v1_pairs.py $(V1_PAIRS_DB) --report $(V1_PAIRS_REPORT)

# The V1 corner case: a few placed cells routed with each stack and measured by v1_pairs. With the
# kit's rule it must fail with its pairs, with the corner rule it must pass. It writes both stacks
# in its own folder, so that it can run beside the flow.
V1_CORNER_DIR := $(CHECKS_DIR)/v1_corner
v1-corner-cases:
	@mkdir -p $(V1_CORNER_DIR)
	python3 flow/make_stack.py --out $(V1_CORNER_DIR)/stack_kit --v1-rule kit
	python3 flow/make_stack.py --out $(V1_CORNER_DIR)/stack_corner --v1-rule corner
	@if tests/cases/v1_corner/run.sh $(V1_CORNER_DIR)/stack_kit/asap7 $(V1_CORNER_DIR)/kit > $(V1_CORNER_DIR)/kit.log 2>&1; then \
		cat $(V1_CORNER_DIR)/kit.log; echo "v1-corner-cases: FAIL: the kit's rule passed"; exit 1; fi
	@grep -E '^v1_pairs: FAIL \([0-9]+ V1 pairs under 23 nm\)' $(V1_CORNER_DIR)/kit.log || \
		{ cat $(V1_CORNER_DIR)/kit.log; echo "v1-corner-cases: FAIL: the kit's rule failed without pairs"; exit 1; }
	@echo "v1-corner-cases: the kit's rule fails as expected"
	set -o pipefail; tests/cases/v1_corner/run.sh $(V1_CORNER_DIR)/stack_corner/asap7 $(V1_CORNER_DIR)/corner 2>&1 \
		| tee $(V1_CORNER_DIR)/corner.log
	@grep -q '^v1_pairs: PASS' $(V1_CORNER_DIR)/corner.log || { echo "v1-corner-cases: FAIL: the corner rule"; exit 1; }
	@echo "v1-corner-cases: PASS"
