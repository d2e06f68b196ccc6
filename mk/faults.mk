# Planted faults from the committed table

mutants:
	$(PYTHON) scripts/faults.py run
