# Lint, unit testbenches and Python tests

lint:
	@mkdir -p $(BUILD)/lint
	verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ns/1ps -Wno-DECLFILENAME -Wno-MULTITOP \
	  --top-module gmd_top $(RTL_FILES) $(SIM_MODELS) 2>&1 | tee $(BUILD)/lint/verilator.txt
	@! grep -q '%Error' $(BUILD)/lint/verilator.txt || { echo "lint: errors"; exit 1; }
	@echo "lint: $$(grep -c '%Warning' $(BUILD)/lint/verilator.txt || true) Verilator warnings, no errors"
	yosys -q -l $(BUILD)/lint/slang.txt -p "read_verilog -lib +/ecp5/cells_sim.v; read_slang $$(yosys-config --datdir)/ecp5/cells_bb.v $(RTL_FILES) --top gmd_top"
	@echo "lint: slang elaborates gmd_top"

unit:
	scripts/run_units.sh

pytest:
	$(PYTHON) -m pytest -q tests
