# A trial of the metal-only stage on the spares of release 2.1: one register bit
# that masks lane 2's fail_link. It is not released, stays outside make signoff
# and CI, and writes only into build/trial.
TRIAL_DIR := build/trial
TRIAL_START := $(TRIAL_DIR)/start
TRIAL_LAYOUT := $(TRIAL_DIR)/layout
TRIAL_ECO := eco/spare_trial
TRIAL_DESIGN := $(TRIAL_ECO)/design.json
TRIAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TRIAL_DESIGN)"))["files"]))' 2>/dev/null)
TRIAL_START_FILES := final.odb final.def final.v final_SS.spef final_FF.spef final.gds spares.txt scan_chains_cts.txt

.PHONY: trial-start trial-rtl trial-synth trial-layout trial-gds trial-equiv trial-slack metal-trial

# The start is a copy of a finished release layout, since build/layout may be
# built again. The change names nets of that one layout, so the copy must have
# the recorded digest.
trial-start:
	@test -f $(LAYOUT_DIR)/final.gds || { echo "trial-start: FAIL $(LAYOUT_DIR) holds no finished layout"; exit 1; }
	mkdir -p $(TRIAL_START)
	cp $(addprefix $(LAYOUT_DIR)/,$(TRIAL_START_FILES)) $(TRIAL_START)/
	sha256sum $(TRIAL_START)/final.def

$(TRIAL_DIR)/start.ok: $(TRIAL_START)/final.def $(TRIAL_ECO)/start.sha256
	@expected=$$(awk '/^[0-9a-f]+ / {print $$1}' $(TRIAL_ECO)/start.sha256); \
	actual=$$(sha256sum $< | cut -d' ' -f1); \
	if [ -z "$$expected" ] || [ "$$expected" != "$$actual" ]; then \
		echo "metal-trial: FAIL $< is not the layout that the change was written for (sha256 $$actual, expected $${expected:-none})"; \
		exit 1; \
	fi; \
	echo "metal-trial: start $< has the recorded digest"
	touch $@

# changed RTL, as a patch on a copy
$(TRIAL_DIR)/rtl.sha256: FORCE
	@$(call update_stamp,$(TRIAL_ECO)/rtl.patch $(wildcard rtl/*.sv),)

$(TRIAL_DIR)/rtl.ok: $(TRIAL_DIR)/rtl.sha256
	rm -rf $(TRIAL_DIR)/rtl
	cp -r rtl $(TRIAL_DIR)/rtl
	patch -p1 --no-backup-if-mismatch -s -d $(TRIAL_DIR) < $(TRIAL_ECO)/rtl.patch \
		|| { echo "metal-trial: FAIL $(TRIAL_ECO)/rtl.patch does not apply"; exit 1; }
	touch $@

trial-rtl: $(TRIAL_DIR)/rtl.ok

# synthesis of the changed RTL, as for the release
$(TRIAL_DIR)/synth.sha256: $(TRIAL_DIR)/rtl.ok build/tech/tech.mk FORCE
	@$(call update_stamp,$(TRIAL_DESIGN) $(TRIAL_RTL_FILES) constraints/fce_func.sdc tools/synth.tcl /opt/signoff/sdc.tcl \
		build/tech/tech.tcl $(SETRC) $(LIBS_SS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(TOOL_VERSIONS))

$(TRIAL_DIR)/synth/$(TOP).v: $(TRIAL_DIR)/synth.sha256
	rm -rf $(TRIAL_DIR)/synth
	mkdir -p $(TRIAL_DIR)/synth
	$(SYNTH) $(TRIAL_DIR)/synth constraints/fce_func.sdc $(TRIAL_RTL_FILES) > $(TRIAL_DIR)/synth/synth.log 2>&1 \
		|| { tail -20 $(TRIAL_DIR)/synth/synth.log; exit 1; }

trial-synth: $(TRIAL_DIR)/synth/$(TOP).v

# the change on the routed start, metal and via only
$(TRIAL_LAYOUT)/metal_eco.sha256: $(TRIAL_DIR)/start.ok FORCE
	@$(call update_stamp,$(TRIAL_START)/final.odb $(TRIAL_START)/final.def $(TRIAL_ECO)/change.txt \
		flow/metal_eco.tcl $(STAGE_INPUTS),$(TOOL_VERSIONS))

$(TRIAL_LAYOUT)/final.odb: private LAYOUT_DIR = $(TRIAL_LAYOUT)
$(TRIAL_LAYOUT)/final.odb: private BACKEND_THREADS = 4
$(TRIAL_LAYOUT)/final.odb: export METAL_START = $(TRIAL_START)
$(TRIAL_LAYOUT)/final.odb: export METAL_CHANGE = $(TRIAL_ECO)/change.txt

$(TRIAL_LAYOUT)/final.odb: $(TRIAL_LAYOUT)/metal_eco.sha256
	$(call backend_run,metal_eco,flow/metal_eco.tcl)
	grep -E '^metal_eco: ([0-9]|routed)' $(TRIAL_LAYOUT)/metal_eco.log
	sed -n '/^scene .*setup_slack/,/^$$/p' $(TRIAL_LAYOUT)/metal_eco.log

$(TRIAL_LAYOUT)/final.def $(TRIAL_LAYOUT)/final.v: $(TRIAL_LAYOUT)/final.odb

trial-layout: $(TRIAL_LAYOUT)/final.odb

$(TRIAL_LAYOUT)/final.gds: $(TRIAL_LAYOUT)/final.odb scripts/gds_merge.py
	$(MAKE) --no-print-directory frame-check FRAME_DEF=$(TRIAL_LAYOUT)/final.def
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(TRIAL_LAYOUT)/final.def \
		-rd gds_files="$(CELL_GDS)" -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
		-rd tech_file=$(GDS_TECH_FILE) -rd top=$(TOP) -rd out_file=$@ \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(TRIAL_LAYOUT)/final_gds.log 2>&1 \
		|| { cat $(TRIAL_LAYOUT)/final_gds.log; exit 1; }
	grep gds_merge: $(TRIAL_LAYOUT)/final_gds.log

trial-gds: $(TRIAL_LAYOUT)/final.gds

# equivalence of the changed netlist with the changed RTL, with the synthesis
# stages as hints in which each new register sits in its spare flip-flop
$(TRIAL_DIR)/hints/ladder.txt: $(TRIAL_DIR)/synth/$(TOP).v $(TRIAL_ECO)/registers.txt tools/spare_hints.tcl
	tclsh tools/spare_hints.tcl $(TRIAL_DIR)/synth/stages $(TRIAL_ECO)/registers.txt $(TRIAL_DIR)/hints

$(TRIAL_DIR)/eq/run.log: $(TRIAL_LAYOUT)/final.v $(TRIAL_DIR)/hints/ladder.txt tools/equiv.yaml tools/drop_port.tcl
	$(call prove_equal,$(TRIAL_LAYOUT)/final.v,$(TRIAL_DIR)/eq,$(TRIAL_DIR)/hints,$(TRIAL_RTL_FILES))

trial-equiv: $(TRIAL_DIR)/eq/run.log

# The spares against their record, with the changed pins left to the change,
# then the frozen layers and sign-off's equivalence with the changed synthesis.
metal-trial: $(TRIAL_LAYOUT)/final.gds $(TRIAL_DIR)/synth/$(TOP).v $(TRIAL_DIR)/eq/run.log
	$(MAKE) --no-print-directory spare-check SPARE_DEF=$(TRIAL_LAYOUT)/final.def \
		SPARE_RECORD=$(TRIAL_START)/spares.txt SPARE_CHANGE=$(TRIAL_ECO)/change.txt; spares=$$?; \
	signoff run signoff/fce_trial.toml --only frozen,equiv --out $(TRIAL_DIR)/signoff -j 4; signoff=$$?; \
	test $$spares -eq 0 && test $$signoff -eq 0

trial-slack: $(TRIAL_LAYOUT)/final.gds $(TRIAL_DIR)/synth/$(TOP).v
	signoff run signoff/fce_trial.toml --only slack --out $(TRIAL_DIR)/signoff_slack -j 4
