TOP := fce_wide_top
DESIGN_JSON ?= design_wide.json
FUNC_SDC := constraints/fce_wide_func.sdc
SHIFT_SDC := constraints/fce_wide_shift.sdc
SIGNOFF_CONFIG := signoff/fce_wide.toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
PLATFORM := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

.PHONY: all tech synth equiv equiv-synth equiv-final slvt early floorplan place ci-flow ci signoff lane-hold-sim clean FORCE
all: synth

# Each stage hangs on a stamp that holds the hash of its inputs. The stamp is
# rewritten only when that hash changes, so dates alone never start a stage. A
# stamp waits for the stage before it, so that it hashes that stage's new output.
update_stamp = mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# technology set-up
KIT_FILES := $(wildcard $(PLATFORM)/lef/*.lef $(PLATFORM)/lib/NLDM/*.lib* $(PLATFORM)/gds/*.gds \
	$(PLATFORM)/KLayout/* $(PLATFORM)/rcx_patterns.rules)

build/stamps/tech.sha256: FORCE
	@$(call update_stamp,scripts/techsetup.tcl $(KIT_FILES),$(FLOW_HOME))

build/tech/tech.mk: build/stamps/tech.sha256
	tclsh scripts/techsetup.tcl build/tech

-include build/tech/tech.mk

tech: build/tech/tech.mk

# synthesis
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl /opt/signoff/sdc.tcl \
	build/tech/tech.tcl $(SETRC) $(LIBS_SS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

build/stamps/synth.sha256: build/tech/tech.mk FORCE
	@$(call update_stamp,$(SYNTH_INPUTS),$(TOOL_VERSIONS))

build/synth/$(TOP).v: build/stamps/synth.sha256 build/tech/tech.mk
	@test -n "$(RTL_FILES)" || { echo "$(DESIGN_JSON) lists no RTL files"; exit 1; }
	rm -rf build/synth
	mkdir -p build/synth
	$(SYNTH) build/synth $(TOP) $(FUNC_SDC) $(RTL_FILES) > build/synth/synth.log 2>&1 \
		|| { tail -20 build/synth/synth.log; exit 1; }
	tclsh scripts/cell_counts.tcl build/synth/$(TOP).v > build/synth/cell_counts.txt

synth: build/synth/$(TOP).v

# equivalence of the placed and the synthesized netlist with the RTL
PLACED_NETLIST ?= build/layout/placed.v

build/stamps/equiv-placed.sha256: $(PLACED_NETLIST) FORCE
	@$(call update_stamp,$(PLACED_NETLIST) $(DESIGN_JSON) $(RTL_FILES) tools/equiv.yaml tools/drop_port.tcl,$(TOOL_VERSIONS))

build/eq/placed/run.log: build/stamps/equiv-placed.sha256 $(PLACED_NETLIST)
	$(call prove_equal,$(PLACED_NETLIST),build/eq/placed,build/synth/stages)

build/stamps/equiv-synth.sha256: build/synth/$(TOP).v FORCE
	@$(call update_stamp,build/synth/$(TOP).v $(DESIGN_JSON) $(RTL_FILES) tools/equiv.yaml tools/drop_port.tcl,$(TOOL_VERSIONS))

build/eq/synth/run.log: build/stamps/equiv-synth.sha256 build/synth/$(TOP).v
	$(call prove_equal,build/synth/$(TOP).v,build/eq/synth,build/synth/stages)

equiv: build/eq/placed/run.log
equiv-synth: build/eq/synth/run.log

# equivalence of the final netlist with the RTL
FINAL_NETLIST ?= build/layout/final.v

equiv-final:
	@test -f $(FINAL_NETLIST) || { echo "$@: FAIL $(FINAL_NETLIST) is missing"; exit 1; }
	$(call prove_equal,$(FINAL_NETLIST),build/eq/final,build/synth/stages)

# no SLVT instance in any netlist or layout given
SLVT_INPUTS ?= build/synth/$(TOP).v

slvt: $(SLVT_INPUTS)
	@for design in $(SLVT_INPUTS); do tclsh scripts/count_slvt.tcl $$design || exit 1; done

# constraints against the specification's limits, before routing
EARLY_INPUT ?= build/synth/$(TOP).v

early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out build/early -j 4

# layout
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
else
floorplan place ci-flow:
	@echo "$@: flow/layout.mk is missing"; exit 1
endif

# clock tree, routing, ECO and finishing
include flow/backend.mk

# scan shift and four-state reset simulations of a netlist
include flow/checks.mk
include flow/handoff.mk

# A disabled lane's pipeline registers must hold under traffic. The check looks
# inside the design, which sign-off's bench runs may not, so it runs on its own.
LANE_HOLD_RUN := build/lane_hold

lane-hold-sim:
	@mkdir -p $(LANE_HOLD_RUN)
	@printf '%s\n' $(addprefix -I ,$(BENCH_INCLUDES)) $(addprefix -v ,$(CELL_MODELS_RVT)) $(RTL_FILES) $(BENCH_FILES) > $(LANE_HOLD_RUN)/files.f
	@$(call simulate_netlist,$(LANE_HOLD_RUN)/files.f,fce_tb,$(LANE_HOLD_RUN)/sim.log,1,$(BENCH_DEFINES:%=-D%) -DFCE_LANE_HOLD +test=lanes +period_ns=$(CORE_PERIOD_NS)); \
		status=$$?; tail -n 1 $(LANE_HOLD_RUN)/sim.log; \
		test $$status -eq 0 && test $$(grep -c '^lane hold: lane' $(LANE_HOLD_RUN)/sim.log) -eq 4 && grep -qx 'BENCH PASS' $(LANE_HOLD_RUN)/sim.log

# the checks of every landing
ci:
	bash scripts/ci.sh

# the whole build and sign-off
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/tech build/synth build/eq build/stamps
