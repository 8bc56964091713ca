HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CORNERS := SS TT FF

HANDOFF_LIBS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.lib)
HANDOFF_SPEFS := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP)_%.spef)
HANDOFF_SDCS := $(HANDOFF_DIR)/fce_func.sdc $(HANDOFF_DIR)/fce_shift.sdc
HANDOFF_FILES := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).v \
	$(HANDOFF_LIBS) $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_DIR)/techsetup.tcl

.PHONY: handoff

# netlist and parasitics come out of the final stage
$(LAYOUT_DIR)/final.v $(HANDOFF_CORNERS:%=$(LAYOUT_DIR)/final_%.spef): $(LAYOUT_DIR)/final.odb

# timing views and abstract
HANDOFF_SESSION_INPUTS = $(LAYOUT_DIR)/final.odb flow/handoff.tcl flow/stage.tcl build/tech/tech.tcl \
	constraints/fce_func.sdc

$(HANDOFF_LIBS) $(HANDOFF_DIR)/$(TOP).lef: private LAYOUT_THREADS = 4

# $(call handoff_session,CORNER): one corner's session and its log
define handoff_session
mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
HANDOFF_CORNER=$(1) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) LAYOUT_DIR=$(LAYOUT_DIR) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) $(PNR_RUN) flow/handoff.tcl > $(HANDOFF_WORK)/handoff_$(1).log 2>&1 \
	|| { tail -n 30 $(HANDOFF_WORK)/handoff_$(1).log; exit 1; }
grep '^handoff:' $(HANDOFF_WORK)/handoff_$(1).log
endef

# The abstract does not depend on the corner and is written in the SS session.
$(HANDOFF_DIR)/$(TOP)_SS.lib $(HANDOFF_DIR)/$(TOP).lef &: $(HANDOFF_SESSION_INPUTS) $(LAYOUT_DIR)/final_SS.spef
	$(call handoff_session,SS)

$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_SESSION_INPUTS) $(LAYOUT_DIR)/final_%.spef
	$(call handoff_session,$*)

# copies
$(HANDOFF_DIR)/$(TOP).gds: $(LAYOUT_DIR)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(LAYOUT_DIR)/final.v
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP)_%.spef: $(LAYOUT_DIR)/final_%.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/techsetup.tcl: scripts/techsetup.tcl
	mkdir -p $(@D)
	cp $< $@

# read-back of the abstract and the timing views
$(HANDOFF_WORK)/handoff_check.log: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_LIBS) $(HANDOFF_DIR)/$(TOP).v \
		flow/handoff_check.tcl
	mkdir -p $(@D)
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TOP=$(TOP) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
		openroad -no_init -no_splash -exit flow/handoff_check.tcl > $@.new 2>&1; \
		status=$$?; grep '^handoff_check:' $@.new; test $$status -eq 0 && mv $@.new $@

# list of the delivered files
$(HANDOFF_DIR)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF_WORK)/handoff_check.log
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > MANIFEST
	cat $@

handoff: $(HANDOFF_DIR)/MANIFEST
