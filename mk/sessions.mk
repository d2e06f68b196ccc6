# Top-level testbench sessions

SESSION_FLAGS ?=

sessions:
	$(PYTHON) scripts/run_sessions.py $(SESSION_FLAGS)

# Planted-fault runs rely on this target, so the known-miss list is ignored
smoke:
	$(PYTHON) scripts/run_sessions.py --strict smoke

.PHONY: smoke
