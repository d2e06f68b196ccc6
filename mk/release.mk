# Full-size release checks, run outside CI

RELEASE_ITEMS = ci model pnr-seeds timing crossings sram-budget fourstate netlist-smoke coverage rates bitstream flash
RELEASE_ITEM = scripts/release/item.sh

# Run every item even after a miss, then print the table. Synthesis runs
# first, because several items read its netlist and must not build it at
# once. The items that do not depend on each other then run side by side, and
# the checks of the routed design follow pnr-seeds.
release:
	@mkdir -p $(BUILD)/release
	@rm -f $(BUILD)/release/results
	@echo "release: started $$(date -u +%H:%M:%S) on commit $$(git rev-parse --short HEAD)"
	@$(RELEASE_ITEM) synth $(MAKE) synth
	@$(RELEASE_ITEM) ci $(MAKE) -k -j3 ci & \
	$(RELEASE_ITEM) model $(MAKE) model & \
	{ $(RELEASE_ITEM) pnr-seeds $(MAKE) pnr-seeds; \
	  $(RELEASE_ITEM) timing scripts/release/seeds.sh $(PNR_SEED) $(PNR_OTHER_SEEDS); \
	  $(RELEASE_ITEM) crossings $(PYTHON) scripts/release/crossings.py \
	    --log $(BUILD)/pnr/seed$(PNR_SEED)/nextpnr.log --netlist $(SYNTH_JSON); \
	  $(RELEASE_ITEM) sram-budget $(PYTHON) scripts/release/sram_budget.py \
	    --log $(BUILD)/pnr-seed$(PNR_SEED).out; \
	  $(RELEASE_ITEM) bitstream scripts/release/bitstream.sh $(PNR_SEED); \
	  $(RELEASE_ITEM) flash $(PYTHON) scripts/release/flash_map.py \
	    --bitstream $(BUILD)/pnr/seed$(PNR_SEED)/gmd_top.bit --out $(BUILD)/release/flash; } & \
	$(RELEASE_ITEM) fourstate scripts/release/fourstate.sh & \
	$(RELEASE_ITEM) netlist-smoke scripts/release/netlist_smoke.sh & \
	$(RELEASE_ITEM) coverage scripts/release/coverage.sh & \
	$(RELEASE_ITEM) rates scripts/release/rates.sh & \
	wait
	@scripts/release/summary.sh synth $(RELEASE_ITEMS)

# Single items, for rerunning one check
release-fourstate:
	scripts/release/fourstate.sh

release-netlist:
	scripts/release/netlist_smoke.sh

release-coverage:
	scripts/release/coverage.sh

release-rates:
	scripts/release/rates.sh

release-sram-budget:
	$(PYTHON) scripts/release/sram_budget.py --log $(BUILD)/pnr-seed$(PNR_SEED).out

release-crossings:
	$(PYTHON) scripts/release/crossings.py --log $(BUILD)/pnr/seed$(PNR_SEED)/nextpnr.log --netlist $(SYNTH_JSON)

# Flash map of the committed seed's bitstream, which make pnr leaves
FLASH_BITSTREAM = $(BUILD)/pnr/seed$(PNR_SEED)/gmd_top.bit

flash:
	$(PYTHON) scripts/release/flash_map.py --bitstream $(FLASH_BITSTREAM) --out $(BUILD)/flash

release-flash: flash

.PHONY: release-fourstate release-netlist release-coverage release-rates release-crossings release-sram-budget flash release-flash
