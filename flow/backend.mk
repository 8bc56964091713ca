LAYOUT_DIR ?= build/layout
BACKEND_THREADS := 8
GDS_ALLOW_EMPTY := fake.*
GDS_TECH_FILE ?= build/tech/klayout/asap7.lyt

-include build/tech/tech.mk
-include tools/backend.mk

.PHONY: cts route eco final gds frame-check clock-report hold-report hold-check sync-check

STAGE_INPUTS = flow/stage.tcl build/tech/tech.tcl $(FUNC_SDC) $(SHIFT_SDC)

# $(call backend_run,NAME,SCRIPT): one layout run, its log and its time and memory
define backend_run
mkdir -p $(LAYOUT_DIR)
LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(BACKEND_THREADS) \
	/usr/bin/time -o $(LAYOUT_DIR)/$(1).time -f "$(1): %e s wall, %M kB peak" \
	$(PNR_RUN) $(2) > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/$(1).log; exit 1; }
cat $(LAYOUT_DIR)/$(1).time
endef

# The threads are pinned for these runs alone, not for the placement behind them.
$(LAYOUT_DIR)/5_cts.odb $(LAYOUT_DIR)/6_groute.odb $(LAYOUT_DIR)/6_route.odb $(LAYOUT_DIR)/7_eco.odb $(LAYOUT_DIR)/final.odb: \
	private LAYOUT_THREADS = $(BACKEND_THREADS)

# clock tree
$(LAYOUT_DIR)/5_cts.sha256: $(LAYOUT_DIR)/4_place.odb FORCE
	@$(call update_stamp,$(LAYOUT_DIR)/4_place.odb $(LAYOUT_DIR)/scan_chains.txt flow/cts.tcl flow/scan_order.tcl $(STAGE_INPUTS),$(TOOL_VERSIONS) $(CTS_ARGS) $(HOLD_REPAIR_ARGS))

$(LAYOUT_DIR)/5_cts.odb: $(LAYOUT_DIR)/5_cts.sha256 $(LAYOUT_DIR)/4_place.odb
	$(call backend_run,5_cts,flow/cts.tcl)
	-CLOCK_DB=$@ CLOCK_SPEF=none $(PNR_RUN) scripts/clock_report.tcl > $(LAYOUT_DIR)/5_cts_clock.log 2>&1; \
		grep -E '^(clock |corner|SS |TT |FF )|clock_report:' $(LAYOUT_DIR)/5_cts_clock.log

# The clock tree stage orders the chains anew, by the tree's leaves.
$(LAYOUT_DIR)/scan_chains_cts.txt: $(LAYOUT_DIR)/5_cts.odb

cts: $(LAYOUT_DIR)/5_cts.odb

# routing
$(LAYOUT_DIR)/6_route.sha256: $(LAYOUT_DIR)/5_cts.odb FORCE
	@$(call update_stamp,$(LAYOUT_DIR)/5_cts.odb flow/route.tcl $(STAGE_INPUTS),$(TOOL_VERSIONS) $(HOLD_REPAIR_ARGS))

$(LAYOUT_DIR)/6_route.odb: $(LAYOUT_DIR)/6_route.sha256 $(LAYOUT_DIR)/5_cts.odb
	$(call backend_run,6_route,flow/route.tcl)

route: $(LAYOUT_DIR)/6_route.odb

# engineering change on the routed design
$(LAYOUT_DIR)/7_eco.sha256: $(LAYOUT_DIR)/6_route.odb FORCE
	@$(call update_stamp,$(LAYOUT_DIR)/6_route.odb flow/eco.tcl $(STAGE_INPUTS),$(TOOL_VERSIONS) $(HOLD_REPAIR_ARGS))

$(LAYOUT_DIR)/7_eco.odb: $(LAYOUT_DIR)/7_eco.sha256 $(LAYOUT_DIR)/6_route.odb
	$(call backend_run,7_eco,flow/eco.tcl)

eco: $(LAYOUT_DIR)/7_eco.odb

# fill, hand-off views, reports and pictures
$(LAYOUT_DIR)/final.sha256: $(LAYOUT_DIR)/7_eco.odb FORCE
	@$(call update_stamp,$(LAYOUT_DIR)/7_eco.odb flow/final.tcl flow/image.tcl $(STAGE_INPUTS),$(TOOL_VERSIONS))

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.sha256 $(LAYOUT_DIR)/7_eco.odb
	$(call backend_run,final,flow/final.tcl)
	LAYOUT_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -threads $(BACKEND_THREADS) \
		-exit flow/image.tcl > $(LAYOUT_DIR)/final_image.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/final_image.log; exit 1; }

final: $(LAYOUT_DIR)/final.odb

# The outline and the pins are frozen, so the GDS is written only from a layout
# whose DIEAREA line and PINS section have the digest recorded on the first full
# layout of the frozen RTL.
FRAME_DEF ?= $(LAYOUT_DIR)/final.def

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/final.odb

frame-check: $(FRAME_DEF) flow/frame.sha256
	@expected=$$(awk '/^[0-9a-f]+ / {print $$1}' flow/frame.sha256); \
	actual=$$(awk '/^DIEAREA/ {print; next} /^PINS / {inside = 1} inside {print} /^END PINS/ {inside = 0}' $< \
		| sha256sum | cut -d' ' -f1); \
	pins=$$(grep -c '^PINS ' $<); \
	if [ -n "$$expected" ] && [ "$$pins" -eq 1 ] && [ "$$expected" = "$$actual" ]; then \
		echo "frame-check: PASS $< has the recorded outline and pins"; \
	else \
		echo "frame-check: FAIL $< differs from the recorded frame in DIEAREA or PINS (sha256 $$actual, expected $${expected:-none})"; \
		exit 1; \
	fi

# The macros have no layout of their own and stay empty cells in the GDS.
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.odb scripts/gds_merge.py
	$(MAKE) --no-print-directory frame-check FRAME_DEF=$(LAYOUT_DIR)/final.def
	klayout -zz -r scripts/gds_merge.py -rd def_file=$(LAYOUT_DIR)/final.def \
		-rd gds_files="$(CELL_GDS)" -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
		-rd tech_file=$(GDS_TECH_FILE) -rd top=$(TOP) -rd out_file=$@ \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' > $(LAYOUT_DIR)/final_gds.log 2>&1 \
		|| { cat $(LAYOUT_DIR)/final_gds.log; exit 1; }
	grep gds_merge: $(LAYOUT_DIR)/final_gds.log

gds: $(LAYOUT_DIR)/final.gds

# insertion delay and skew of one clock on the extracted layout
CLOCK_LAYOUT ?= $(LAYOUT_DIR)
CLOCK_NAME ?= clk

clock-report: $(CLOCK_LAYOUT)/final.odb
	LAYOUT_DIR=$(CLOCK_LAYOUT) CLOCK_NAME=$(CLOCK_NAME) CLOCK_DB=$(CLOCK_LAYOUT)/final.odb \
		CLOCK_SPEF=$(CLOCK_LAYOUT)/final_SS.spef $(PNR_RUN) scripts/clock_report.tcl \
		> $(CLOCK_LAYOUT)/final_clock_report_$(CLOCK_NAME).log 2>&1; \
		status=$$?; grep -E '^(clock |corner|SS |TT |FF )|clock_report:' $(CLOCK_LAYOUT)/final_clock_report_$(CLOCK_NAME).log; \
		exit $$status

# hold cells by the endpoints they feed, and the placed instances by kind
HOLD_DB ?= $(LAYOUT_DIR)/final.odb

hold-report:
	HOLD_DB=$(HOLD_DB) HOLD_REPORT=$(HOLD_DB:.odb=_hold.txt) $(PNR_RUN) scripts/hold_report.tcl \
		> $(HOLD_DB:.odb=_hold.log) 2>&1 || { tail -n 5 $(HOLD_DB:.odb=_hold.log); exit 1; }
	cat $(HOLD_DB:.odb=_hold.txt)

# The project's own targets for the hold cells that repair adds and for the
# placed instances without taps and macros, which sign-off does not bound.
HOLD_MAX_ADDED := 2000
HOLD_MAX_PLACED := 60500

hold-check:
	HOLD_DB=$(HOLD_DB) HOLD_REPORT=$(HOLD_DB:.odb=_hold.txt) HOLD_MAX_ADDED=$(HOLD_MAX_ADDED) \
		HOLD_MAX_PLACED=$(HOLD_MAX_PLACED) $(PNR_RUN) scripts/hold_report.tcl > $(HOLD_DB:.odb=_hold.log) 2>&1; \
		status=$$?; grep '^hold_report:' $(HOLD_DB:.odb=_hold.log); test $$status -eq 0

# The constraints take hold off the first stage of each synchronizer, meant for the
# crossing alone: every register that launches into such a stage must run on the
# other clock.
SYNC_DB ?= $(LAYOUT_DIR)/final.odb

sync-check:
	SYNC_DB=$(SYNC_DB) $(PNR_RUN) scripts/sync_sources.tcl > $(SYNC_DB:.odb=_sync.log) 2>&1; \
		status=$$?; grep '^sync_sources:' $(SYNC_DB:.odb=_sync.log); test $$status -eq 0

# static drop of one stage on the bump sites, with the workload's activity from a
# gate-level run (IR_VCD, IR_VCD_SCOPE) or, for a quick comparison, one global rate
# (IR_ACTIVITY); the stage is not a prerequisite, so that the map never starts a run
IR_STAGE ?= 5_cts

# IR_BUMP_SHIFT moves the bump map east by that many um.
IR_WORK = $(LAYOUT_DIR)/ir_$(IR_STAGE)$(if $(IR_BUMP_SHIFT),_shift$(IR_BUMP_SHIFT))

ir-map:
	@test -f $(LAYOUT_DIR)/$(IR_STAGE).odb || { echo "ir-map: FAIL $(LAYOUT_DIR)/$(IR_STAGE).odb is missing"; exit 1; }
	LAYOUT_DIR=$(LAYOUT_DIR) IR_STAGE=$(IR_STAGE) $(if $(IR_VCD),IR_VCD=$(IR_VCD) IR_VCD_SCOPE=$(IR_VCD_SCOPE)) \
		$(if $(IR_ACTIVITY),IR_ACTIVITY=$(IR_ACTIVITY)) $(if $(IR_BUMP_SHIFT),IR_BUMP_SHIFT=$(IR_BUMP_SHIFT)) \
		$(PNR_RUN) flow/ir_map.tcl > $(IR_WORK).log 2>&1 || { tail -n 20 $(IR_WORK).log; exit 1; }
	python3 scripts/ir_summary.py $(IR_WORK) $(IR_WORK)/map.png

.PHONY: ir-map

# the spare cells highlighted over the final layout
spares-image:
	@test -f $(LAYOUT_DIR)/final.def || { echo "$@: FAIL $(LAYOUT_DIR)/final.def is missing"; exit 1; }
	LAYOUT_DIR=$(LAYOUT_DIR) openroad -no_splash -threads 4 \
		-exit flow/spares_image.tcl > $(LAYOUT_DIR)/spares_image.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/spares_image.log; exit 1; }
	QT_QPA_PLATFORM=offscreen $(or $(PYTHON_EXE),python3) scripts/spares_image.py $(LAYOUT_DIR)/spares_boxes.txt $(LAYOUT_DIR)/spares.png \
		>> $(LAYOUT_DIR)/spares_image.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/spares_image.log; exit 1; }
	grep '^spares_image:' $(LAYOUT_DIR)/spares_image.log

.PHONY: spares-image

# A floorplan trial stops the routing stage on its global routes (6_groute.odb).
$(LAYOUT_DIR)/6_groute.odb: $(LAYOUT_DIR)/5_cts.odb
	mkdir -p $(LAYOUT_DIR)
	ROUTE_STOP=global LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_THREADS=$(BACKEND_THREADS) \
		$(PNR_RUN) flow/route.tcl > $(LAYOUT_DIR)/6_groute.log 2>&1 || { tail -n 30 $(LAYOUT_DIR)/6_groute.log; exit 1; }
	grep '^route:' $(LAYOUT_DIR)/6_groute.log

groute: $(LAYOUT_DIR)/6_groute.odb

# the global routes' congestion, routed again by the open global router from the
# placement that the routing stage wrote after its repair
$(LAYOUT_DIR)/groute_congestion.png: $(LAYOUT_DIR)/6_groute.def flow/congestion_image.tcl
	LAYOUT_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -threads $(BACKEND_THREADS) \
		flow/congestion_image.tcl > $(LAYOUT_DIR)/congestion_image.log 2>&1 \
		|| { tail -n 20 $(LAYOUT_DIR)/congestion_image.log; exit 1; }
	grep '^congestion_image:' $(LAYOUT_DIR)/congestion_image.log

congestion-image: $(LAYOUT_DIR)/groute_congestion.png

.PHONY: groute congestion-image
