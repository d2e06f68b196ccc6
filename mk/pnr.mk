# Full place and route outside CI: the committed seed and three others

PNR_SEED ?= 2
PNR_OTHER_SEEDS ?= 1 3 4

pnr: synth
	scripts/pnr.sh $(PNR_SEED) $(BUILD)/pnr/seed$(PNR_SEED) $(SYNTH_JSON)
	$(PYTHON) scripts/check_tristate.py $(BUILD)/pnr/seed$(PNR_SEED)/routed.json
	$(PYTHON) scripts/timing_summary.py $(BUILD)/pnr/seed$(PNR_SEED)/nextpnr.log \
	  --report $(BUILD)/pnr/seed$(PNR_SEED)/report.json

pnr-seeds: synth
	@mkdir -p $(BUILD)/pnr
	@for seed in $(PNR_SEED) $(PNR_OTHER_SEEDS); do \
	  scripts/pnr.sh $$seed $(BUILD)/pnr/seed$$seed $(SYNTH_JSON) > $(BUILD)/pnr-seed$$seed.out 2>&1 & \
	done; wait
	scripts/release/seeds.sh --root $(BUILD)/pnr $(PNR_SEED) $(PNR_OTHER_SEEDS)
