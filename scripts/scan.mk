# Scan shift simulation and four-state reset simulation

SCAN_NETLIST ?= $(RESULTS_DIR)/3_3_detail_place.v
SCAN_CHAINS ?= $(RESULTS_DIR)/scan_chains.txt
SIM_DIR = $(RESULTS_DIR)/sim

# the kit's cell models, and the SRAMs' functional models
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(foreach macro,$(MACROS),$(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v) \
  $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIMULATE_CELLS = $(SIMULATE_GATES) $(addprefix $(SIMULATE_LIBRARY) ,$(CELL_MODELS))

BROKEN_CHAIN := 2

.PHONY: scan-sim scan-sim-fails reset-x-sim reset-x-sim-fails

# $(1) netlist, $(2) log; the chain lengths come from the stitch's list
define shift_chains
test -f $(1) || { echo "no netlist $(1)"; exit 1; }; \
test "$$(grep -c '^chain ' $(SCAN_CHAINS))" = 8 || { echo "$(SCAN_CHAINS) does not list eight chains"; exit 1; }; \
mkdir -p $(SIM_DIR); \
$(SIMULATE_CELLS) $(1) tb/moco_scan_tb.sv \
  $$(awk '$$1 == "chain" { printf "+length%d=%d ", $$2, $$4 }' $(SCAN_CHAINS)) > $(2) 2>&1
endef

# $(1) design files, $(2) log
define reset_from_x
mkdir -p $(SIM_DIR); \
$(SIMULATE_CELLS) $(1) tb/moco_reset_x_tb.sv > $(2) 2>&1
endef

scan-sim:
	@$(call shift_chains,$(SCAN_NETLIST),$(SIM_DIR)/scan_shift.log) \
	  || { tail -n 20 $(SIM_DIR)/scan_shift.log; exit 1; }
	@grep -E '^chain [0-9]+:|^scan shift' $(SIM_DIR)/scan_shift.log

# Neighbours in one chain swap their SCD nets, so the chain is one flop short.
# The shift must fail on that chain and pass on the seven others.
scan-sim-fails:
	@mkdir -p $(SIM_DIR)
	python3 scripts/break_chain.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --chain $(BROKEN_CHAIN) -o $(SIM_DIR)/broken_chain.v
	@if $(call shift_chains,$(SIM_DIR)/broken_chain.v,$(SIM_DIR)/broken_chain.log); then \
	  echo "the scan shift passed a netlist with chain $(BROKEN_CHAIN) broken"; exit 1; \
	fi
	@grep -E '^chain [0-9]+:|FAILED' $(SIM_DIR)/broken_chain.log
	@grep -q '^chain $(BROKEN_CHAIN): .* wrong' $(SIM_DIR)/broken_chain.log \
	  && test "$$(grep -c '^chain [0-9]*: .* as sent' $(SIM_DIR)/broken_chain.log)" = 7 \
	  || { echo "the failure does not single out chain $(BROKEN_CHAIN)"; exit 1; }
	@echo "the scan shift failed on the broken chain $(BROKEN_CHAIN), as it must"

# Reset from all X, on the netlist and on the RTL
reset-x-sim:
	@status=0; \
	test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; exit 1; }; \
	for design in netlist rtl; do \
	  if [ $$design = netlist ]; then files="$(SCAN_NETLIST)"; else files="$(RTL_FILES)"; fi; \
	  if $(call reset_from_x,$$files,$(SIM_DIR)/reset_x_$$design.log); then \
	    echo "$$design: $$(grep 'reset from X' $(SIM_DIR)/reset_x_$$design.log)"; \
	  else \
	    echo "$$design:"; tail -n 14 $(SIM_DIR)/reset_x_$$design.log; status=1; \
	  fi; \
	done; \
	exit $$status

# A copy of the RTL whose out_valid has lost its reset must fail.
RESET_FAULT_DIR = $(SIM_DIR)/reset_x_fault
reset-x-sim-fails:
	@rm -rf $(RESET_FAULT_DIR) && mkdir -p $(RESET_FAULT_DIR)
	@cp -r rtl $(RESET_FAULT_DIR)/
	patch -s -p1 -d $(RESET_FAULT_DIR) < tests/cases/reset_x_fault.patch
	@if $(call reset_from_x,$(addprefix $(RESET_FAULT_DIR)/,$(RTL_FILES)),$(SIM_DIR)/reset_x_fault.log); then \
	  echo "the reset simulation passed the RTL without the out_valid reset"; exit 1; \
	fi
	@grep -E 'is [xz]|FAILED' $(SIM_DIR)/reset_x_fault.log | head -n 4
	@grep -q '^out_valid is x' $(SIM_DIR)/reset_x_fault.log \
	  || { echo "the failure does not name out_valid"; exit 1; }
	@echo "the reset simulation failed on the RTL without the out_valid reset, as it must"
