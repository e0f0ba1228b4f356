.PHONY: signoff

SIGNOFF_OUT := $(BUILD)/signoff/full
SIGNOFF_CHECKS_OUT := $(BUILD)/signoff/own_checks
# Extra arguments of the sign-off command, such as --record (figures to runs/signoff.csv) or -j.
SIGNOFF_ARGS ?=

# The sign-off command and the project's own checks all run, each on the final views, and the
# target fails at the end if any of them failed. The V1 pair check reads the final database,
# which is routed with V1's corner rule from the start.
signoff: $(FLOW_VIEWS)
	@mkdir -p $(SIGNOFF_CHECKS_OUT)
	@failed=""; \
	signoff run signoff/abg_tile_1ghz.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	for check in directed scan-shift reset-xcheck clock-report vt-share check-floorplan grid-share gds-layers views-check \
			v1-pairs; do \
		case $$check in \
			scan-shift) arguments="SCAN_NETLIST=$(FLOW_RESULTS)/6_final.v" ;; \
			clock-report) arguments="CLOCK_REPORT_DB=$(FLOW_RESULTS)/6_final.odb CLOCK_REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef" ;; \
			vt-share) arguments="VT_SHARE_INPUT=$(FLOW_RESULTS)/6_final.odb" ;; \
			grid-share) arguments="GRID_SHARE_INPUT=$(FLOW_RESULTS)/6_final.odb" ;; \
			gds-layers) arguments="GDS_LAYERS_INPUT=$(FLOW_RESULTS)/6_final.gds" ;; \
			*) arguments="" ;; \
		esac; \
		$(MAKE) --no-print-directory $$check $$arguments 2>&1 | tee $(SIGNOFF_CHECKS_OUT)/$$check.log; \
		test $${PIPESTATUS[0]} -eq 0 || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS"
