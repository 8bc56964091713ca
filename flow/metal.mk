# Release 2.2: the lane stop exclusion as a metal-only change on the routed
# layout of release 2.1. The RTL, model and bench changes are patches applied to
# copies in build/metal, and the wiring change is a change file for the
# metal-only stage.
METAL_DIR := build/metal
METAL_START := $(METAL_DIR)/start
METAL_LAYOUT := $(METAL_DIR)/layout
METAL_ECO := eco/stop_exclusion
METAL_DESIGN := $(METAL_ECO)/design.json
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("$(METAL_DESIGN)"))["files"]))' 2>/dev/null)
METAL_START_FILES := final.odb final.def final.v final_SS.spef final_FF.spef final.gds spares.txt scan_chains_cts.txt
METAL_PATCHES := $(METAL_ECO)/rtl.patch $(METAL_ECO)/model.patch $(METAL_ECO)/tb.patch

.PHONY: metal-copy metal-start metal-synth metal-layout metal-gds metal-equiv metal-handoff metal-image

# RTL, model and bench as released, with the change patched in
$(METAL_DIR)/copy.sha256: FORCE
	@$(call update_stamp,$(METAL_PATCHES) $(wildcard rtl/*.sv model/*.sv model/*.v tb/*.sv tb/*.svh),)

$(METAL_DIR)/copy.ok: $(METAL_DIR)/copy.sha256
	rm -rf $(METAL_DIR)/rtl $(METAL_DIR)/model $(METAL_DIR)/tb
	cp -r rtl model tb $(METAL_DIR)/
	for patch in $(METAL_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -s -d $(METAL_DIR) < $$patch \
			|| { echo "metal: FAIL $$patch does not apply"; exit 1; }; \
	done
	touch $@

metal-copy: $(METAL_DIR)/copy.ok

# The start is a copy of the release 2.1 layout, since build/layout may be built
# again. The change names nets of that one layout, so the copy must have the
# recorded digest.
metal-start:
	@test -f $(LAYOUT_DIR)/final.gds || { echo "metal-start: FAIL $(LAYOUT_DIR) holds no finished layout"; exit 1; }
	mkdir -p $(METAL_START)
	cp $(addprefix $(LAYOUT_DIR)/,$(METAL_START_FILES)) $(METAL_START)/
	sha256sum $(METAL_START)/final.def

$(METAL_DIR)/start.ok: $(METAL_START)/final.def $(METAL_ECO)/start.sha256
	@expected=$$(awk '/^[0-9a-f]+ / {print $$1}' $(METAL_ECO)/start.sha256); \
	actual=$$(sha256sum $< | cut -d' ' -f1); \
	if [ -z "$$expected" ] || [ "$$expected" != "$$actual" ]; then \
		echo "metal: FAIL $< is not the release 2.1 layout that the change was written for (sha256 $$actual, expected $${expected:-none})"; \
		exit 1; \
	fi; \
	echo "metal: start $< has the recorded digest"
	touch $@

# synthesis of the patched RTL, as for the release
$(METAL_DIR)/synth.sha256: $(METAL_DIR)/copy.ok build/tech/tech.mk FORCE
	@$(call update_stamp,$(METAL_DESIGN) $(METAL_RTL_FILES) constraints/fce_func.sdc tools/synth.tcl /opt/signoff/sdc.tcl \
		build/tech/tech.tcl $(SETRC) $(LIBS_SS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(TOOL_VERSIONS))

$(METAL_DIR)/synth/$(TOP).v: $(METAL_DIR)/synth.sha256
	rm -rf $(METAL_DIR)/synth
	mkdir -p $(METAL_DIR)/synth
	$(SYNTH) $(METAL_DIR)/synth constraints/fce_func.sdc $(METAL_RTL_FILES) > $(METAL_DIR)/synth/synth.log 2>&1 \
		|| { tail -20 $(METAL_DIR)/synth/synth.log; exit 1; }

metal-synth: $(METAL_DIR)/synth/$(TOP).v

# the change on the routed start, metal and via only
$(METAL_LAYOUT)/metal_eco.sha256: $(METAL_DIR)/start.ok FORCE
	@$(call update_stamp,$(METAL_START)/final.odb $(METAL_START)/final.def $(METAL_ECO)/change.txt \
		flow/metal_eco.tcl $(STAGE_INPUTS),$(TOOL_VERSIONS))

$(METAL_LAYOUT)/final.odb: private LAYOUT_DIR = $(METAL_LAYOUT)
$(METAL_LAYOUT)/final.odb: private BACKEND_THREADS = 4
$(METAL_LAYOUT)/final.odb: export METAL_START = $(METAL_DIR)/start
$(METAL_LAYOUT)/final.odb: export METAL_CHANGE = $(METAL_ECO)/change.txt

$(METAL_LAYOUT)/final.odb: $(METAL_LAYOUT)/metal_eco.sha256
	$(call backend_run,metal_eco,flow/metal_eco.tcl)
	grep -E '^metal_eco: ([0-9]|routed)' $(METAL_LAYOUT)/metal_eco.log
	sed -n '/^scene .*setup_slack/,/^$$/p' $(METAL_LAYOUT)/metal_eco.log

$(METAL_LAYOUT)/final.def $(METAL_LAYOUT)/final.v $(METAL_LAYOUT)/final_SS.spef $(METAL_LAYOUT)/final_FF.spef: $(METAL_LAYOUT)/final.odb

metal-layout: $(METAL_LAYOUT)/final.odb

$(METAL_LAYOUT)/final.gds: $(METAL_LAYOUT)/final.odb scripts/gds_merge.py
	$(MAKE) --no-print-directory frame-check FRAME_DEF=$(METAL_LAYOUT)/final.def
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(METAL_LAYOUT)/final.def \
		-rd gds_files="$(CELL_GDS)" -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
		-rd tech_file=$(GDS_TECH_FILE) -rd top=$(TOP) -rd out_file=$@ \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(METAL_LAYOUT)/final_gds.log 2>&1 \
		|| { cat $(METAL_LAYOUT)/final_gds.log; exit 1; }
	grep gds_merge: $(METAL_LAYOUT)/final_gds.log

metal-gds: $(METAL_LAYOUT)/final.gds

# equivalence of the 2.2 netlist with the patched RTL, with the synthesis
# stages as hints in which each new register sits in its spare flip-flop
$(METAL_DIR)/hints/ladder.txt: $(METAL_DIR)/synth/$(TOP).v $(METAL_ECO)/registers.txt tools/spare_hints.tcl
	tclsh tools/spare_hints.tcl $(METAL_DIR)/synth/stages $(METAL_ECO)/registers.txt $(METAL_DIR)/hints

$(METAL_DIR)/eq/run.log: $(METAL_LAYOUT)/final.v $(METAL_DIR)/hints/ladder.txt tools/equiv.yaml tools/drop_port.tcl
	$(call prove_equal,$(METAL_LAYOUT)/final.v,$(METAL_DIR)/eq,$(METAL_DIR)/hints,$(METAL_RTL_FILES))

metal-equiv: $(METAL_DIR)/eq/run.log

# Hand-off of release 2.2: the views of the changed layout, the spare list with
# the used spares marked, the registers whose capture changed and the masks.
METAL_HANDOFF_DIR := build/handoff_2_2
METAL_HANDOFF_WORK := build/handoff_2_2_work
METAL_HANDOFF_ARGS = HANDOFF_LAYOUT=$(METAL_LAYOUT) HANDOFF_DIR=$(METAL_HANDOFF_DIR) HANDOFF_WORK=$(METAL_HANDOFF_WORK) \
	HANDOFF_CHAINS=$(METAL_START)/scan_chains_cts.txt HANDOFF_SIGNOFF=build/signoff/fce_metal/report.json \
	SPARE_CHANGE=$(METAL_ECO)/change.txt SPARE_REGISTERS=$(METAL_ECO)/registers.txt

$(METAL_LAYOUT)/spares.txt: $(METAL_START)/spares.txt
	cp $< $@

$(METAL_HANDOFF_DIR)/$(TOP)_capture_changes.csv: $(METAL_LAYOUT)/final.odb $(METAL_ECO)/change.txt $(METAL_ECO)/registers.txt \
		$(METAL_START)/scan_chains_cts.txt scripts/capture_changes.tcl
	mkdir -p $(@D) $(METAL_HANDOFF_WORK)
	CAPTURE_DB=$(METAL_LAYOUT)/final.odb CAPTURE_CHANGE=$(METAL_ECO)/change.txt CAPTURE_REGISTERS=$(METAL_ECO)/registers.txt \
		CAPTURE_CHAINS=$(METAL_START)/scan_chains_cts.txt CAPTURE_LIST=$@ LAYOUT_DIR=$(METAL_LAYOUT) \
		$(PNR_RUN) scripts/capture_changes.tcl > $(METAL_HANDOFF_WORK)/capture_changes.log 2>&1 \
		|| { tail -n 20 $(METAL_HANDOFF_WORK)/capture_changes.log; exit 1; }
	grep '^capture_changes:' $(METAL_HANDOFF_WORK)/capture_changes.log

# The abstract of a metal-only change must equal release 2.1's, or the chip
# team must be told what moved.
$(METAL_HANDOFF_WORK)/lef_compare.log: $(METAL_HANDOFF_DIR)/MANIFEST build/handoff/MANIFEST
	mkdir -p $(@D)
	{ sha256sum build/handoff/$(TOP).lef $(METAL_HANDOFF_DIR)/$(TOP).lef; \
	  if cmp -s build/handoff/$(TOP).lef $(METAL_HANDOFF_DIR)/$(TOP).lef; then \
		echo "lef_compare: PASS the abstract of release 2.2 equals release 2.1's"; \
	  else \
		diff build/handoff/$(TOP).lef $(METAL_HANDOFF_DIR)/$(TOP).lef | head -40; \
		echo "lef_compare: FAIL the abstract of release 2.2 differs from release 2.1's"; exit 1; \
	  fi; } > $@.new 2>&1; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

metal-handoff: $(METAL_LAYOUT)/spares.txt $(METAL_HANDOFF_DIR)/$(TOP)_capture_changes.csv
	$(MAKE) --no-print-directory -j 4 handoff $(METAL_HANDOFF_ARGS)
	$(MAKE) --no-print-directory mask-check MASK_LIST=$(METAL_HANDOFF_DIR)/$(TOP)_masks.txt
	$(MAKE) --no-print-directory $(METAL_HANDOFF_WORK)/lef_compare.log
	cd $(METAL_HANDOFF_DIR) && { grep -v -e '_capture_changes.csv$$' -e '_masks.txt$$' MANIFEST; \
		sha256sum $(TOP)_capture_changes.csv $(TOP)_masks.txt; } > MANIFEST.new && mv MANIFEST.new MANIFEST
	cat $(METAL_HANDOFF_DIR)/MANIFEST

# picture of the used spares and the rerouted nets over the changed layout
metal-image: $(METAL_LAYOUT)/final.def
	LAYOUT_DIR=$(METAL_LAYOUT) openroad -no_splash -threads 4 \
		-exit flow/spares_image.tcl > $(METAL_LAYOUT)/spares_image.log 2>&1 || { tail -n 20 $(METAL_LAYOUT)/spares_image.log; exit 1; }
	QT_QPA_PLATFORM=offscreen $(or $(PYTHON_EXE),python3) scripts/spares_image.py $(METAL_LAYOUT)/spares_boxes.txt \
		$(METAL_LAYOUT)/metal_change.png $(METAL_ECO)/change.txt $(METAL_LAYOUT)/final.def \
		>> $(METAL_LAYOUT)/spares_image.log 2>&1 || { tail -n 20 $(METAL_LAYOUT)/spares_image.log; exit 1; }
	QT_QPA_PLATFORM=offscreen $(or $(PYTHON_EXE),python3) scripts/spares_image.py $(METAL_LAYOUT)/spares_boxes.txt \
		$(METAL_LAYOUT)/metal_change_zoom.png $(METAL_ECO)/change.txt $(METAL_LAYOUT)/final.def 110,5,160,55 \
		>> $(METAL_LAYOUT)/spares_image.log 2>&1 || { tail -n 20 $(METAL_LAYOUT)/spares_image.log; exit 1; }
	grep '^spares_image:' $(METAL_LAYOUT)/spares_image.log
