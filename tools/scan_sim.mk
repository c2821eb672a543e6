# Simulator options of the scan flush

# The cell models run without their specify blocks, so every flop shifts on
# the ideal clock edge and no timing check fires. The file list goes last.
SCAN_SIM_THREADS ?= 4
SCAN_SIM_RUN = $(SIM_RUN) -nospecify --threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) \
  --top scan_flush_tb -f
