LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/$(TOP).v

LAYOUT_COMMON = flow/setup.tcl build/tech/tech.tcl

# The threads are pinned for these runs, so results repeat from run to run.
$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_DIR)/3_scan.odb $(LAYOUT_DIR)/4_place.odb \
$(LAYOUT_DIR)/place.png check-floorplan: private LAYOUT_THREADS = 4

# $(call layout_stage,NAME,SCRIPT): one layout run and its log
define layout_stage
mkdir -p $(LAYOUT_DIR)
LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	$(PNR_RUN) $(2) > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/$(1).log; exit 1; }
endef

# floorplan
$(LAYOUT_DIR)/1_floorplan.sha256: $(LAYOUT_NETLIST) FORCE
	@$(call update_stamp,$(LAYOUT_NETLIST) $(FUNC_SDC) flow/floorplan.tcl $(LAYOUT_COMMON),$(TOOL_VERSIONS))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256 $(LAYOUT_NETLIST)
	$(call layout_stage,1_floorplan,flow/floorplan.tcl)
	grep -E '^(outline|pins):' $(LAYOUT_DIR)/1_floorplan.log

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

# power grid
$(LAYOUT_DIR)/2_pdn.sha256: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	@$(call update_stamp,$(LAYOUT_DIR)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON),$(TOOL_VERSIONS))

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.sha256 $(LAYOUT_DIR)/1_floorplan.odb
	$(call layout_stage,2_pdn,flow/pdn.tcl)

pdn: $(LAYOUT_DIR)/2_pdn.odb

# scan flip-flops
$(LAYOUT_DIR)/3_scan.sha256: $(LAYOUT_DIR)/2_pdn.odb FORCE
	@$(call update_stamp,$(LAYOUT_DIR)/2_pdn.odb flow/scan_swap.tcl $(LAYOUT_COMMON),$(TOOL_VERSIONS))

$(LAYOUT_DIR)/3_scan.odb: $(LAYOUT_DIR)/3_scan.sha256 $(LAYOUT_DIR)/2_pdn.odb
	$(call layout_stage,3_scan,flow/scan_swap.tcl)
	grep '^scan:' $(LAYOUT_DIR)/3_scan.log

scan: $(LAYOUT_DIR)/3_scan.odb

# placement, scan chains and repair
$(LAYOUT_DIR)/4_place.sha256: $(LAYOUT_DIR)/3_scan.odb FORCE
	@$(call update_stamp,$(LAYOUT_DIR)/3_scan.odb $(FUNC_SDC) flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl \
		$(LAYOUT_COMMON),$(TOOL_VERSIONS))

$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/4_place.sha256 $(LAYOUT_DIR)/3_scan.odb
	$(call layout_stage,4_place,flow/place.tcl)
	grep -E '^(scan:|wns|tns|Design area)' $(LAYOUT_DIR)/4_place.log

$(LAYOUT_DIR)/4_place.def $(LAYOUT_DIR)/placed.v $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/4_place.odb

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/4_place.def flow/place_image.tcl
	LAYOUT_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(LAYOUT_THREADS) \
		-exit flow/place_image.tcl > $(LAYOUT_DIR)/place_image.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/place_image.log; exit 1; }

place: $(LAYOUT_DIR)/4_place.odb $(LAYOUT_DIR)/place.png

# floorplan and scan targets on the placed design
check-floorplan: $(LAYOUT_DIR)/4_place.odb
	CHECK_DEF=$(LAYOUT_DIR)/1_floorplan.def CHECK_STAGE=floorplan \
		$(PNR_RUN) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_floorplan.log 2>&1; \
		status=$$?; grep '^check_floorplan:' $(LAYOUT_DIR)/check_floorplan.log; test $$status -eq 0
	CHECK_DEF=$(LAYOUT_DIR)/4_place.def CHECK_STAGE=place \
		$(PNR_RUN) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/check_place.log 2>&1; \
		status=$$?; grep '^check_floorplan:' $(LAYOUT_DIR)/check_place.log; test $$status -eq 0

ci-flow: place check-floorplan

.PHONY: pdn scan check-floorplan

# Spare groups against the record of their placement: mix, ties, clocks and chains,
# places, reach and area share. The record lies beside the DEF unless named, and
# the pins that a metal change names (SPARE_CHANGE) are left to that change. The
# DEF is not a prerequisite, so that the check never starts a rebuild.
SPARE_DEF ?= $(LAYOUT_DIR)/4_place.def

spare-check:
	@test -f $(SPARE_DEF) || { echo "$@: FAIL $(SPARE_DEF) is missing"; exit 1; }
	SPARE_DEF=$(SPARE_DEF) $(if $(SPARE_RECORD),SPARE_RECORD=$(SPARE_RECORD)) \
		$(if $(SPARE_CHANGE),SPARE_CHANGE=$(SPARE_CHANGE)) $(PNR_RUN) scripts/spare_check.tcl \
		> $(basename $(SPARE_DEF))_spares.log 2>&1; \
		status=$$?; grep '^spare_check:' $(basename $(SPARE_DEF))_spares.log; test $$status -eq 0

.PHONY: spare-check
