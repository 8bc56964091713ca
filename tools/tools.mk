SYNTH_THREADS := 8
LAYOUT_THREADS := 4
EQUIV_THREADS := 4

TOOL_VERSIONS := $(shell gatesyn --version; laypnr --version; eqcheck --version; poppy --version)

# synthesis: $(SYNTH) OUT_DIR TOP SDC RTL_FILES..
SYNTH = gatesyn tools/synth.tcl

# layout: $(PNR_RUN) SCRIPT.tcl, in OpenROAD's Tcl
PNR_RUN = laypnr -threads $(LAYOUT_THREADS) -no_init -no_splash -exit

# simulation: $(SIM) -f FILES.f --top TOP --seed N
SIM = poppy sim

# equivalence: $(call prove_equal,NETLIST,WORK_DIR,HINTS_DIR[,RTL_FILES])
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down. Scan outputs are
# taken off both sides, since the chains exist only in the layout.
define prove_equal
rm -rf $(2)
mkdir -p $(2)/reference $(2)/netlist
gatesyn ref --top $(TOP) $(foreach lib,$(LIBS_SS),--lib $(lib)) --remove-port scan_out \
	--threads $(EQUIV_THREADS) -o $(2)/reference/$(TOP).v \
	--findings $(2)/reference/findings.txt $(or $(4),$(RTL_FILES)) > $(2)/reference.log 2>&1
tclsh tools/drop_port.tcl $(1) scan_out $(2)/netlist/$(TOP).v
$(if $(3),cp -r $(3) $(2)/stages)
sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBS_SS),'$(lib)'))|" \
	-e "s|@HINTS@|$(if $(3),'stages')|" -e "s|@TOP@|$(TOP)|g" tools/equiv.yaml > $(2)/job.yaml
cd $$(realpath $(2)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
tail -1 $(2)/run.log
endef

space := $(subst ,, )
comma := ,

.PHONY: eqcheck
eqcheck: equiv

include tools/sim.mk
include tools/release.mk
