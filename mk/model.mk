# Murphi models, run outside CI

MODEL_BUILD = $(BUILD)/model
MODEL_DIR = model/murphi

.PHONY: model model-planted

# Check the pipeline first, the engine RTL waits on its line
model:
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for name in pipeline protocol; do \
	  $(MODEL_DIR)/check.sh $(MODEL_DIR)/$$name.m $(MODEL_BUILD) $(MODEL_DIR)/RESULTS || status=1; \
	done; \
	cat $(MODEL_DIR)/RESULTS; \
	exit $$status

# Show that every planted bug is caught
model-planted:
	@mkdir -p $(MODEL_BUILD)/planted
	$(PYTHON) $(MODEL_DIR)/plant.py $(MODEL_DIR) $(MODEL_BUILD)/planted
