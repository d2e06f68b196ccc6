# Synthesis, packing and the pin check

SYNTH_JSON = $(BUILD)/synth/gmd_top.json

synth:
	scripts/stage.py synth --inputs $(RTL_FILES) scripts/synth.sh scripts/rtl_files.sh \
	  --outputs $(SYNTH_JSON) -- scripts/synth.sh $(BUILD)/synth

pack: synth pincheck
	@mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE_FLAGS) --json $(SYNTH_JSON) --lpf $(LPF) --pack-only \
	  --report $(BUILD)/pack/report.json --write $(BUILD)/pack/packed.json -l $(BUILD)/pack/nextpnr.log -q
	$(PYTHON) scripts/utilization.py $(BUILD)/pack/report.json
	$(PYTHON) scripts/check_tristate.py $(BUILD)/pack/packed.json

pincheck: synth
	$(PYTHON) scripts/pinplan.py --out $(BUILD)/pinplan/gmd_top.lpf
	diff -u $(LPF) $(BUILD)/pinplan/gmd_top.lpf || { echo "pincheck: $(LPF) differs from its generator's output"; exit 1; }
	$(PYTHON) scripts/check_pins.py --json $(SYNTH_JSON) --lpf $(LPF)
