# Scan flush of the laid-out netlists

include tools/scan_sim.mk

SCAN_DIR ?= build/checks_scan$(SIZE_SUFFIX)
SCAN_NETLIST ?= $(BUILD)/final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.tsv
SCAN_BLOCK_NETLISTS ?= $(foreach block,$(BLOCKS),$(call block_build,$(block))/final.v)
SCAN_BLOCK_CHAINS ?= $(foreach block,$(BLOCKS),$(block)=$(call block_build,$(block))/scan_chains.tsv)
SCAN_CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Shift every chain of the level with scan_en held high
SCAN_FLUSH = python3 checks/scan_flush.py --top $(LEVEL) --design $(DESIGN_JSON) --tie scan_en=1 \
  --chains $(SCAN_CHAINS) $(addprefix --block-netlist ,$(SCAN_BLOCK_NETLISTS)) \
  $(addprefix --block-chains ,$(SCAN_BLOCK_CHAINS)) --cell-models $(SCAN_CELL_MODELS) \
  --sram $(wildcard rtl/models/*.sv) --bench checks/scan_flush_tb.sv --sim "$(SCAN_SIM_RUN)"

.PHONY: scan-flush scan-flush-fails
scan-flush:
	@echo "== scan flush of $(LEVEL)"
	$(SCAN_FLUSH) --netlist $(SCAN_NETLIST) --work $(SCAN_DIR)/$(LEVEL)

# Show that the flush fails on a netlist with two scan inputs swapped
scan-flush-fails:
	@echo "== scan flush of $(LEVEL) with a broken hop"
	python3 tests/cases/scan_break_hop.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)/$(LEVEL)_broken/netlist.v --chain 0
	if $(SCAN_FLUSH) --netlist $(SCAN_DIR)/$(LEVEL)_broken/netlist.v --work $(SCAN_DIR)/$(LEVEL)_broken \
	  > $(SCAN_DIR)/$(LEVEL)_broken/flush.txt 2>&1; then \
	  echo "scan-flush-fails: the flush passed a broken chain"; exit 1; fi
	grep "^scan_out\|^miss" $(SCAN_DIR)/$(LEVEL)_broken/flush.txt
	failed=$$(grep -c "^scan_out.*FAIL" $(SCAN_DIR)/$(LEVEL)_broken/flush.txt || true); \
	  test "$$failed" = 1 || { echo "scan-flush-fails: $$failed chains failed, not one"; exit 1; }
	grep -q "^scan_out.*FAIL.*length" $(SCAN_DIR)/$(LEVEL)_broken/flush.txt || \
	  { echo "scan-flush-fails: the simulation did not measure the shorter chain"; exit 1; }
	@echo "scan-flush-fails: the flush failed on the broken chain, as it must"
