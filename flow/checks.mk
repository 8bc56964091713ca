DFT_DIR := build/dft
SIM_SEED ?= 1

SCAN_NETLIST ?= build/layout/placed.v
SCAN_CHAINS ?= build/layout/scan_chains.txt
XPROP_NETLIST ?= build/layout/placed.v

# cell models
CELL_MODEL_DIR := $(PLATFORM)/verilog/stdcell
CELL_MODELS_RVT := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS := $(CELL_MODELS_RVT) $(CELL_MODEL_DIR)/empty.v
MACRO_MODELS := model/fakeregfile_64x64.v model/fakeram_256x128.v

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
	$(call simulate_netlist,$(SCAN_RUN)/files.f,fce_scan_tb,$(SCAN_RUN)/sim.log,$(SIM_SEED),$(BENCH_DEFINES:%=-D%) +chains=$(SCAN_CHAINS)); \
	$(call sim_verdict,scan,$(SCAN_RUN)/sim.log,$(SCAN_NETLIST),SCAN PASS)

# four-state run through both resets
# The bench is kept as released, with clk at 1.111 ns. The run takes a copy with
# the period of design.json, so that the netlist sees the clocks' ratio of the
# speed grade, and the copy must differ from the bench in that one line.
XPROP_RUN = $(DFT_DIR)/xprop/$(notdir $(basename $(XPROP_NETLIST)))
XPROP_BENCH = $(XPROP_RUN)/fce_xprop_tb.sv

xprop-sim: $(DFT_DIR)/cells/asap7_lvt.v
	@test -n "$(CORE_PERIOD_NS)" || { echo "$@: FAIL $(DESIGN_JSON) gives no core clock period"; exit 1; }
	@mkdir -p $(XPROP_RUN)
	@sed 's/^\(  localparam realtime CLK_PERIOD = \)1\.111;$$/\1$(CORE_PERIOD_NS);/' tb/fce_xprop_tb.sv > $(XPROP_BENCH)
	@test "$$(diff tb/fce_xprop_tb.sv $(XPROP_BENCH) | grep -c '^>')" -eq 1 \
		|| { echo "$@: FAIL the bench's clock period line was not changed once"; exit 1; }
	@$(call netlist_files,$(XPROP_NETLIST),$(XPROP_BENCH),$(XPROP_RUN)/files.f)
	@start=$$(date +%s); \
	$(call simulate_netlist,$(XPROP_RUN)/files.f,fce_xprop_tb,$(XPROP_RUN)/sim.log,$(SIM_SEED),$(BENCH_DEFINES:%=-D%)); \
	$(call sim_verdict,xprop,$(XPROP_RUN)/sim.log,$(XPROP_NETLIST) with clk at $(CORE_PERIOD_NS) ns,XPROP PASS)

# workload on a netlist: stop latency against the limit, and the traffic window
# as a VCD for power
GATE_NETLIST ?= build/layout/final.v
GATE_RUN = $(DFT_DIR)/gate/$(notdir $(basename $(GATE_NETLIST)))
GATE_VCD = $(GATE_RUN)/workload.vcd
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
BENCH_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["inc"]))' 2>/dev/null)
BENCH_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"].get("defines", [])))' 2>/dev/null)
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])' 2>/dev/null)
STOP_LATENCY_LIMIT ?= $(shell awk '/"bench_stop_latency_cycles"/ {goal = 1} goal && $$1 == "max" {print $$3; exit}' signoff/fce_wide.limits.toml)

# $(call figure,NAME,LOG): the last value of a FIGURE line
figure = $$(sed -n 's/^FIGURE $(1) //p' $(2) | tail -n 1)

# The first run is the whole bench and gives the latency and the window. The
# second repeats it with the dump and stops at the end of the window, since the
# simulator runs many times slower once a dump is open. Both runs must
# agree on the window and the latency. A bind of the bench to a module that the
# flat netlist lacks is dropped with a warning, so its checks run on RTL alone.
gate-sim: $(DFT_DIR)/cells/asap7_lvt.v
	@test -n "$(BENCH_FILES)" || { echo "$@: FAIL $(DESIGN_JSON) lists no bench files"; exit 1; }
	@test -n "$(STOP_LATENCY_LIMIT)" || { echo "$@: FAIL no stop latency limit in signoff/fce_wide.limits.toml"; exit 1; }
	@test -n "$(CORE_PERIOD_NS)" || { echo "$@: FAIL $(DESIGN_JSON) gives no core clock period"; exit 1; }
	@$(call netlist_files,$(GATE_NETLIST),$(filter-out $(MACRO_MODELS),$(BENCH_FILES)) tb/fce_gate_tb.sv,$(GATE_RUN)/files.f)
	@printf '+incdir+%s\n' $(BENCH_INCLUDES) >> $(GATE_RUN)/files.f
	@rm -f $(GATE_VCD) $(GATE_RUN)/vcd.log
	@start=$$(date +%s); \
	$(call simulate_netlist,$(GATE_RUN)/files.f,fce_gate_tb,$(GATE_RUN)/sim.log,$(SIM_SEED),$(BENCH_DEFINES:%=-D%) +test=workload +period_ns=$(CORE_PERIOD_NS)); \
	status=$$?; \
	latency=$(call figure,stop_latency_cycles,$(GATE_RUN)/sim.log); \
	from=$(call figure,traffic_start_ns,$(GATE_RUN)/sim.log); \
	to=$(call figure,traffic_end_ns,$(GATE_RUN)/sim.log); \
	[ "$$latency" -ge 0 ] 2>/dev/null || latency=; \
	bench=FAIL; \
	[ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(GATE_RUN)/sim.log && bench=PASS; \
	verdict=FAIL; \
	if [ $$bench = PASS ] && [ -n "$$from" ] && [ -n "$$to" ] \
		&& [ -n "$$latency" ] && [ "$$latency" -le $(STOP_LATENCY_LIMIT) ]; then \
		$(call simulate_netlist,$(GATE_RUN)/files.f,fce_gate_tb,$(GATE_RUN)/vcd.log,$(SIM_SEED),$(BENCH_DEFINES:%=-D%) +test=workload +period_ns=$(CORE_PERIOD_NS) +vcd=$(GATE_VCD) +vcd_from_ns=$$from +vcd_to_ns=$$to) \
		&& test "$(call figure,traffic_start_ns,$(GATE_RUN)/vcd.log)" = "$$from" \
		&& test "$(call figure,traffic_end_ns,$(GATE_RUN)/vcd.log)" = "$$to" \
		&& test "$(call figure,stop_latency_cycles,$(GATE_RUN)/vcd.log)" = "$$latency" \
		&& ! grep -q '^ERROR' $(GATE_RUN)/vcd.log \
		&& test "$$(tail -n 1 $(GATE_VCD))" = "#$$(awk "BEGIN {printf \"%.0f\", $$to * 1000}")" \
		&& verdict=PASS; \
	fi; \
	if [ $$verdict = PASS ]; then \
		vcd="$(GATE_VCD) $$(($$(stat -c %s $(GATE_VCD)) / 1000000)) MB, $$from to $$to ns"; \
	else \
		vcd="no VCD, see $(GATE_RUN)/sim.log"; \
	fi; \
	echo "gate-sim: $$verdict $(GATE_NETLIST), clk $(CORE_PERIOD_NS) ns, bench $$bench, stop latency $${latency:-not measured}$${latency:+ cycles}, limit $(STOP_LATENCY_LIMIT), $$vcd, $$(($$(date +%s) - start)) s"; \
	test $$verdict = PASS

.PHONY: scan-sim xprop-sim gate-sim
