HANDOFF_LAYOUT ?= $(LAYOUT_DIR)
HANDOFF_CHAINS ?= $(HANDOFF_LAYOUT)/scan_chains_cts.txt
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_SHIFT_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_SIGNOFF ?= build/signoff/fce_wide/report.json

HANDOFF_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.lib) \
	$(HANDOFF_SHIFT_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_shift_%.lib)
HANDOFF_SPEF := $(HANDOFF_DIR)/$(TOP).spef
HANDOFF_SCENES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
HANDOFF_SDCS := $(HANDOFF_SCENES:%=$(HANDOFF_DIR)/$(TOP)_%.sdc)
HANDOFF_FILES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v \
	$(HANDOFF_LIBS) $(HANDOFF_SPEF) $(HANDOFF_SDCS) $(HANDOFF_DIR)/techsetup.tcl \
	$(HANDOFF_DIR)/$(TOP)_scan_chains.txt $(HANDOFF_DIR)/$(TOP)_spares.csv
HANDOFF_SLOW_PERIOD ?= 1111
HANDOFF_CHECKS := $(HANDOFF_WORK)/slvt.log $(HANDOFF_WORK)/handoff_check.log $(HANDOFF_WORK)/handoff_gds.log \
	$(HANDOFF_SCENES:%=$(HANDOFF_WORK)/timing_%.log) $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/slow_clock_%.log)

.PHONY: handoff

# netlist and layout come out of the final stage
$(HANDOFF_LAYOUT)/final.v $(HANDOFF_LAYOUT)/final.def: $(HANDOFF_LAYOUT)/final.odb

# The delivered parasitics come from OpenROAD's extractor on the routed DEF. The
# router's own extraction read 9% more capacitance and took 11 ps from setup at
# SS against sign-off. ASAP7 has one set of extraction rules, so one file serves
# every corner.
$(HANDOFF_SPEF): $(HANDOFF_LAYOUT)/final.def flow/handoff_spef.tcl build/tech/tech.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_SPEF=$@ LAYOUT_DIR=$(HANDOFF_LAYOUT) openroad -no_init -no_splash -threads 4 -exit flow/handoff_spef.tcl \
		> $(HANDOFF_WORK)/handoff_spef.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/handoff_spef.log; exit 1; }
	grep '^handoff:' $(HANDOFF_WORK)/handoff_spef.log

# scan chains in the order of the final netlist
$(HANDOFF_DIR)/$(TOP)_scan_chains.txt: $(HANDOFF_CHAINS)
	mkdir -p $(@D)
	cp $< $@

# spare cells: instance, cell, group, place, clock and chain
$(HANDOFF_DIR)/$(TOP)_spares.csv: $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/spares.txt $(HANDOFF_CHAINS) \
		scripts/spare_list.tcl build/tech/tech.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	SPARE_DEF=$(HANDOFF_LAYOUT)/final.def SPARE_RECORD=$(HANDOFF_LAYOUT)/spares.txt SPARE_CHAINS=$(HANDOFF_CHAINS) \
		SPARE_LIST=$@ openroad -no_init -no_splash -exit scripts/spare_list.tcl \
		> $(HANDOFF_WORK)/spare_list.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/spare_list.log; exit 1; }
	grep '^spare_list:' $(HANDOFF_WORK)/spare_list.log

# timing views and abstract
HANDOFF_SESSION_INPUTS = $(HANDOFF_LAYOUT)/final.odb $(HANDOFF_SPEF) flow/handoff.tcl flow/stage.tcl \
	build/tech/tech.tcl $(FUNC_SDC) $(SHIFT_SDC)

$(HANDOFF_LIBS) $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_SDCS): private LAYOUT_THREADS = 4

# $(call handoff_session,SCRIPT,MODE,CORNER[,RUNNER]): one mode and corner in a session and its log
define handoff_session
mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_DIR)/$(TOP)_$(2)_$(3).sdc \
	LAYOUT_DIR=$(HANDOFF_LAYOUT) LAYOUT_THREADS=$(LAYOUT_THREADS) $(or $(4),$(PNR_RUN)) flow/$(1).tcl \
	> $(HANDOFF_WORK)/$(1)_$(2)_$(3).log 2>&1 || { tail -n 30 $(HANDOFF_WORK)/$(1)_$(2)_$(3).log; exit 1; }
grep '^handoff:' $(HANDOFF_WORK)/$(1)_$(2)_$(3).log
endef

# The abstract does not depend on the corner and is written in the functional SS session.
$(HANDOFF_DIR)/$(TOP)_SS.lib $(HANDOFF_DIR)/$(TOP).lef &: $(HANDOFF_SESSION_INPUTS)
	$(call handoff_session,handoff,func,SS)

$(HANDOFF_DIR)/$(TOP)_shift_%.lib: $(HANDOFF_SESSION_INPUTS)
	$(call handoff_session,handoff,shift,$*)

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_SESSION_INPUTS)
	$(call handoff_session,handoff,func,$*)

# constraints
# Each mode and corner gets its own file, generated from the committed SDC on the
# final layout. Every port delay names the register nearest the mean clock
# arrival at that corner as its reference pin.
# The reference registers are chosen by OpenROAD's timer from the routed DEF, as
# sign-off chooses them.
$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_LAYOUT)/final.def $(HANDOFF_SPEF) flow/handoff_sdc.tcl flow/stage.tcl \
		build/tech/tech.tcl $(FUNC_SDC) $(SHIFT_SDC)
	$(call handoff_session,handoff_sdc,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),openroad -no_init -no_splash -exit)

# copies
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_LAYOUT)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_LAYOUT)/final.v
	mkdir -p $(@D)
	cp $< $@

# The script's default output folder is the repository's own build folder, so
# the delivered copy defaults to a tech folder beside the caller.
$(HANDOFF_DIR)/techsetup.tcl: scripts/techsetup.tcl
	mkdir -p $(@D)
	sed -e 's|"build/tech"|"tech"|' -e 's|scripts/techsetup.tcl|techsetup.tcl|' $< > $@

# $(call handoff_verdict,COMMAND): runs a check into $@.new, prints its
# verdict lines, and keeps the log only when the check passes
define handoff_verdict
mkdir -p $(@D)
$(1) > $@.new 2>&1; status=$$?; grep -E '^(handoff_check|handoff_timing|handoff_slow_clock|count_slvt|instances|slvt_instances)' $@.new; \
	if [ $$status -eq 0 ]; then mv $@.new $@; else echo "$@: FAIL, the log is $@.new"; exit 1; fi
endef

# no SLVT cell in the delivered netlist or in the layout that the GDS is streamed from
$(HANDOFF_WORK)/slvt.log: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_LAYOUT)/final.def scripts/count_slvt.tcl
	$(call handoff_verdict,( for design in $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_LAYOUT)/final.def; do \
		echo "count_slvt: $$design"; tclsh scripts/count_slvt.tcl $$design || exit 1; done ))

# read-back of every view against the netlist and the routed DEF
$(HANDOFF_WORK)/handoff_check.log: $(HANDOFF_FILES) $(HANDOFF_LAYOUT)/final.def flow/handoff_check.tcl build/tech/tech.tcl
	$(call handoff_verdict,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP=$(TOP) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
		HANDOFF_SHIFT_CORNERS="$(HANDOFF_SHIFT_CORNERS)" HANDOFF_FILES="$(notdir $(HANDOFF_FILES))" \
		HANDOFF_DEF=$(HANDOFF_LAYOUT)/final.def openroad -no_init -no_splash -exit flow/handoff_check.tcl)

# Each delivered SDC is read with the delivered netlist and SPEF alone, in a fresh
# timer, and its worst setup and hold must be sign-off's, within 1 ps. The sign-off
# report must be of the same routed DEF.
$(HANDOFF_WORK)/timing_%.log: $(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEF) $(wildcard $(HANDOFF_SIGNOFF)) \
		$(HANDOFF_LAYOUT)/final.def flow/handoff_timing.tcl build/tech/tech.tcl
	$(call handoff_verdict,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP=$(TOP) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
		HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) \
		HANDOFF_DEF=$(HANDOFF_LAYOUT)/final.def sta -no_init -exit flow/handoff_timing.tcl)

# The derivative is signed off at 1.0 ns, but a chip that serves HBM3 at 6.4 Gb/s
# may clock it at 1.111 ns, the base block's first grade. Each delivered
# functional SDC is timed with its core clock slowed to that period and must meet
# setup and hold, since the port delays stay where they are.
$(HANDOFF_WORK)/slow_clock_%.log: $(HANDOFF_DIR)/$(TOP)_func_%.sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEF) \
		flow/handoff_slow_clock.tcl build/tech/tech.tcl
	$(call handoff_verdict,HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP=$(TOP) HANDOFF_CORNER=$* \
		HANDOFF_PERIOD=$(HANDOFF_SLOW_PERIOD) HANDOFF_WORK=$(HANDOFF_WORK) sta -no_init -exit flow/handoff_slow_clock.tcl)

$(HANDOFF_WORK)/handoff_gds.log: $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LAYOUT)/final.def \
		scripts/handoff_gds.py
	$(call handoff_verdict,klayout -zz -r scripts/handoff_gds.py -rd gds_file=$(HANDOFF_DIR)/$(TOP).gds \
		-rd lef_file=$(HANDOFF_DIR)/$(TOP).lef -rd def_file=$(HANDOFF_LAYOUT)/final.def -rd top=$(TOP))

# list of the delivered files
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_CHECKS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > MANIFEST
	cat $@

handoff: $(HANDOFF_DIR)/MANIFEST
