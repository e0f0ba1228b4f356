.PHONY: ci ci-function ci-layout bumps

CI_FUNCTION_THREADS ?= 4
BUMPS_DB = $(FLOW_RESULTS)/2_5_pdn.odb

# the flow runs beside the model, unit and bench checks and the V1 corner case; each prints when it ends
ci:
	$(MAKE) -j 3 --output-sync=target ci-function ci-layout v1-corner-cases

ci-function:
	$(MAKE) model
	$(MAKE) unit
	$(MAKE) directed
	signoff run signoff/abg_tile_1ghz.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_THREADS) --out $(BUILD)/signoff/ci

ci-layout:
	$(MAKE) place
	signoff run signoff/abg_tile_1ghz.toml --early $(FLOW_RESULTS)/3_place.odb -j $(THREADS) --out $(BUILD)/signoff/early
	$(MAKE) check-floorplan
	$(MAKE) views-check-cases
	$(MAKE) clock-net-table-cases
	openroad -python -no_splash -exit signoff/bump_sources.py $(BUMPS_DB) $(BUILD)/signoff/abg_tile_1ghz.bumps.toml
	@cmp -s signoff/abg_tile_1ghz.bumps.toml $(BUILD)/signoff/abg_tile_1ghz.bumps.toml || \
		{ echo "signoff/abg_tile_1ghz.bumps.toml does not match the grid of $(BUMPS_DB): run make bumps"; exit 1; }

# bump feed points for IR analysis, from the grid of the placed design
bumps:
	$(MAKE) $(BUMPS_DB)
	openroad -python -no_splash -exit signoff/bump_sources.py $(BUMPS_DB) signoff/abg_tile_1ghz.bumps.toml
