DFT_DIR := build/dft
SIM_SEED ?= 1

SCAN_NETLIST ?= build/layout/placed.v
SCAN_CHAINS ?= build/layout/scan_chains.txt
XPROP_NETLIST ?= build/layout/placed.v

# cell models
CELL_MODEL_DIR := $(PLATFORM)/verilog/stdcell
CELL_MODELS_RVT := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS := $(CELL_MODELS_RVT) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := model/fakeregfile_64x64.v model/fakeram_256x64.v

# The kit models only the RVT cells. The LVT cells have the same functions, so
# the models are copied under their names for each run.
$(DFT_DIR)/cells/asap7_lvt.v: $(CELL_MODELS_RVT)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $^ > $@

# $(call netlist_files,NETLIST,TESTBENCH,LIST)
# The netlist is not a prerequisite, so that a check never starts a rebuild of
# synthesis or layout. A netlist that is missing fails the check.
define netlist_files
test -f $(1) || { echo "$@: FAIL $(1) is missing"; exit 1; }
mkdir -p $(dir $(3))
printf '%s\n' $(CELL_MODELS) $(DFT_DIR)/cells/asap7_lvt.v $(MACRO_MODELS) $(1) $(2) > $(3)
endef

# $(call sim_verdict,NAME,LOG,NETLIST,PASS_LINE): one line, and the status
define sim_verdict
status=$$?; \
seconds=$$(($$(date +%s) - start)); \
summary=$$(grep -E '^$(1): [0-9]' $(2) | tail -n 1 | cut -d' ' -f2-); \
if [ $$status -eq 0 ] && grep -qx '$(4)' $(2); then verdict=PASS; else verdict=FAIL; fi; \
echo "$(1)-sim: $$verdict $(3), $${summary:-no summary, see $(2)}, $$seconds s"; \
test $$verdict = PASS
endef

# scan shift through every chain
SCAN_RUN = $(DFT_DIR)/scan/$(notdir $(basename $(SCAN_NETLIST)))

scan-sim: $(DFT_DIR)/cells/asap7_lvt.v
	@test -f $(SCAN_CHAINS) || { echo "$@: FAIL $(SCAN_CHAINS) is missing"; exit 1; }
	@$(call netlist_files,$(SCAN_NETLIST),tb/fce_scan_tb.sv,$(SCAN_RUN)/files.f)
	@start=$$(date +%s); \
	$(call simulate_netlist,$(SCAN_RUN)/files.f,fce_scan_tb,$(SCAN_RUN)/sim.log,$(SIM_SEED),+chains=$(SCAN_CHAINS)); \
	$(call sim_verdict,scan,$(SCAN_RUN)/sim.log,$(SCAN_NETLIST),SCAN PASS)

# four-state run through both resets
XPROP_RUN = $(DFT_DIR)/xprop/$(notdir $(basename $(XPROP_NETLIST)))

xprop-sim: $(DFT_DIR)/cells/asap7_lvt.v
	@$(call netlist_files,$(XPROP_NETLIST),tb/fce_xprop_tb.sv,$(XPROP_RUN)/files.f)
	@start=$$(date +%s); \
	$(call simulate_netlist,$(XPROP_RUN)/files.f,fce_xprop_tb,$(XPROP_RUN)/sim.log,$(SIM_SEED)); \
	$(call sim_verdict,xprop,$(XPROP_RUN)/sim.log,$(XPROP_NETLIST),XPROP PASS)

.PHONY: scan-sim xprop-sim
