# Murphi models, run outside CI

MODEL_BUILD = $(BUILD)/model
MODEL_DIR = model/murphi

.PHONY: model model-planted rumur

# Install rumur from the Debian archive when it is missing. A failed install
# leaves the tool missing, and check.sh then reports every model FAILED.
rumur:
	@command -v rumur > /dev/null || { \
	  echo "model: rumur not found, installing the Debian package"; \
	  apt-get install -y rumur || { apt-get update && apt-get install -y rumur; } || true; \
	}

# Check the pipeline first, the engine RTL waits on its line
model: rumur
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	for name in pipeline protocol; do \
	  $(MODEL_DIR)/check.sh $(MODEL_DIR)/$$name.m $(MODEL_BUILD) $(MODEL_DIR)/RESULTS || status=1; \
	done; \
	cat $(MODEL_DIR)/RESULTS; \
	exit $$status

# Show that every planted bug is caught and every cover is reached
model-planted: rumur
	@mkdir -p $(MODEL_BUILD)/planted
	$(PYTHON) $(MODEL_DIR)/plant.py $(MODEL_DIR) $(MODEL_BUILD)/planted
