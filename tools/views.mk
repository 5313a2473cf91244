# scan flush in the simulator
# -nospecify leaves the cells' timing out, which the flush doesn't need.
FLUSH_SIM = $(SIM) sim --top rcp_scan_flush_tb --timescale 1ns/1ps -nospecify \
	--threads 4 --build-threads 4 --cache $(FLUSH_DIR)/cache
