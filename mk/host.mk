# Host interface testbench at the top level

HOST_SOURCES = $(RTL_FILES) tb/sim/ecp5_models.sv tb/sim/gmd_sram_model.sv tb/sim/phy_mdio_model.sv \
  tb/top/tb_host_top.sv tb/top/host_run.sh tb/top/host_plan.py doc/interface.rst scripts/rtl_files.sh

# Short second in the time base, planted faults included
host:
	scripts/stage.py host --inputs $(HOST_SOURCES) -- env HOST_BUILD=$(BUILD)/host tb/top/host_run.sh

# Full second over the load and 1.6 s without PPS, outside CI because it runs for hours
host-second:
	HOST_BUILD=$(BUILD)/host-second HOST_SECOND_NS=1000000000 HOST_GROUPS=time \
	  HOST_TIME_FLAGS=+silence_only HOST_PLANT=no HOST_TIMEOUT=43200 tb/top/host_run.sh

.PHONY: host host-second
