ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_START := build/layout
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_DESIGN := eco/design.json
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))' 2>/dev/null)
ECO_SOURCES := $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.sv model/*.v)

.PHONY: eco-start eco-sources eco-synth eco-patch eco-layout eco eco-gds eco-equiv

# the frozen start
# The change applies to release 1.1's routed layout and to nothing else, so its
# final DEF must match the digest recorded from the release build.
$(ECO_DIR)/start.ok: $(ECO_START)/final.def eco/start.sha256 FORCE
	mkdir -p $(@D)
	@expected=$$(awk '/^[0-9a-f]+ / {print $$1}' eco/start.sha256); \
	actual=$$(sha256sum $< | cut -d' ' -f1); \
	if [ -z "$$expected" ] || [ "$$expected" != "$$actual" ]; then \
		echo "eco: FAIL $< is not the layout of release 1.1 (sha256 $$actual, expected $${expected:-none})"; \
		exit 1; \
	fi; \
	echo "eco: start $< is release 1.1's (sha256 $$actual)"
	touch $@

eco-start: $(ECO_DIR)/start.ok

# changed sources, as patches on a copy
$(ECO_DIR)/src.sha256: FORCE
	@$(call update_stamp,$(ECO_PATCHES) $(ECO_DESIGN) $(ECO_SOURCES),)

$(ECO_DIR)/src.ok: $(ECO_DIR)/src.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || { echo "eco: FAIL $$patch does not apply"; exit 1; }; \
	done
	touch $@

eco-sources: $(ECO_DIR)/src.ok

# synthesis of the changed RTL, as for the release
$(ECO_DIR)/synth.sha256: $(ECO_DIR)/src.ok FORCE
	@$(call update_stamp,$(ECO_RTL_FILES) constraints/fce_func.sdc tools/synth.tcl /opt/signoff/sdc.tcl \
		build/tech/tech.tcl,$(TOOL_VERSIONS))

$(ECO_DIR)/synth/$(TOP).v: $(ECO_DIR)/synth.sha256 build/tech/tech.mk
	rm -rf $(ECO_DIR)/synth
	mkdir -p $(ECO_DIR)/synth
	$(SYNTH) $(ECO_DIR)/synth constraints/fce_func.sdc $(ECO_RTL_FILES) > $(ECO_DIR)/synth/synth.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
	tclsh scripts/cell_counts.tcl $@ > $(ECO_DIR)/synth/cell_counts.txt

eco-synth: $(ECO_DIR)/synth/$(TOP).v

# gates to add, registers to reconnect and gates to remove
$(ECO_DIR)/patch.sha256: $(ECO_DIR)/start.ok $(ECO_DIR)/synth/$(TOP).v FORCE
	@$(call update_stamp,$(ECO_START)/final.v $(ECO_DIR)/synth/$(TOP).v scripts/eco_patch.py,)

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.sha256
	python3 scripts/eco_patch.py $(ECO_START)/final.v $(ECO_DIR)/synth/$(TOP).v $(ECO_DIR)/patch.json \
		$(LIBS_SS) > $(ECO_DIR)/patch.log 2>&1 || { tail -n 20 $(ECO_DIR)/patch.log; exit 1; }
	cat $(ECO_DIR)/patch.log

eco-patch: $(ECO_DIR)/patch.tcl

# the change on the routed database, with its repair and rerouting
$(ECO_LAYOUT)/7_eco.odb $(ECO_LAYOUT)/final.odb: private LAYOUT_THREADS = $(BACKEND_THREADS)
$(ECO_LAYOUT)/7_eco.odb $(ECO_LAYOUT)/final.odb: private LAYOUT_DIR = $(ECO_LAYOUT)

$(ECO_LAYOUT)/7_eco.sha256: $(ECO_DIR)/patch.tcl FORCE
	@$(call update_stamp,$(ECO_START)/final.odb $(ECO_START)/scan_chains_cts.txt $(ECO_DIR)/patch.tcl \
		flow/eco_change.tcl $(STAGE_INPUTS),$(TOOL_VERSIONS) $(HOLD_REPAIR_ARGS) $(ECO_REPAIR_ARGS))

$(ECO_LAYOUT)/7_eco.odb: export ECO_START_DIR = $(ECO_START)
$(ECO_LAYOUT)/7_eco.odb: export ECO_PATCH = $(ECO_DIR)/patch.tcl

$(ECO_LAYOUT)/7_eco.odb: $(ECO_LAYOUT)/7_eco.sha256
	$(call backend_run,7_eco,flow/eco_change.tcl)
	grep '^eco:' $(ECO_LAYOUT)/7_eco.log

eco-layout: $(ECO_LAYOUT)/7_eco.odb

# fill, netlist, parasitics, reports and pictures, as for the release
$(ECO_LAYOUT)/final.sha256: $(ECO_LAYOUT)/7_eco.odb FORCE
	@$(call update_stamp,$(ECO_LAYOUT)/7_eco.odb flow/final.tcl flow/image.tcl flow/eco_image.tcl $(STAGE_INPUTS),$(TOOL_VERSIONS))

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.sha256
	$(call backend_run,final,flow/final.tcl)
	LAYOUT_DIR=$(ECO_LAYOUT) QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(BACKEND_THREADS) \
		-exit flow/image.tcl > $(ECO_LAYOUT)/final_image.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/final_image.log; exit 1; }
	LAYOUT_DIR=$(ECO_LAYOUT) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -threads $(BACKEND_THREADS) \
		-exit flow/eco_image.tcl > $(ECO_LAYOUT)/eco_image.log 2>&1 || { tail -n 20 $(ECO_LAYOUT)/eco_image.log; exit 1; }

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v: $(ECO_LAYOUT)/final.odb

eco: $(ECO_LAYOUT)/final.odb

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb scripts/gds_merge.py
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(ECO_LAYOUT)/final.def \
		-rd gds_files="$(CELL_GDS)" -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
		-rd tech_file=$(GDS_TECH_FILE) -rd top=$(TOP) -rd out_file=$@ \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(ECO_LAYOUT)/final_gds.log 2>&1 \
		|| { cat $(ECO_LAYOUT)/final_gds.log; exit 1; }
	grep gds_merge: $(ECO_LAYOUT)/final_gds.log

eco-gds: $(ECO_LAYOUT)/final.gds

# equivalence of the ECO's final netlist with the changed RTL
eco-equiv: $(ECO_LAYOUT)/final.v $(ECO_DIR)/synth/$(TOP).v
	$(call prove_equal,$(ECO_LAYOUT)/final.v,$(ECO_DIR)/eq,$(ECO_DIR)/synth/stages,$(ECO_RTL_FILES))

# floorplan and scan targets on the ECO's layout, with its own chain list
check-floorplan-eco: $(ECO_LAYOUT)/final.def
	CHECK_DEF=$(ECO_LAYOUT)/final.def CHECK_STAGE=place CHECK_CHAINS=$(ECO_LAYOUT)/scan_chains_eco.txt \
		$(PNR_RUN) scripts/check_floorplan.tcl > $(ECO_LAYOUT)/check_floorplan.log 2>&1; \
		status=$$?; grep '^check_floorplan:' $(ECO_LAYOUT)/check_floorplan.log; test $$status -eq 0

.PHONY: check-floorplan-eco
