# equivalence of the base configuration with release 2.2
# Release 2.2's RTL is that of its commit with the patch of its metal-only change
# applied. The base configuration of today's RTL (fce_top with the default
# LOG_BITS) is synthesized once, and its netlist is proved equal to both RTLs,
# which makes the two RTLs equal.
RELEASE_2_2_COMMIT := 8d1493f
RELEASE_2_2_DIR := build/eq/release_2_2
BASE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The configuration's generate branch puts the log memory one scope deeper, so
# release 2.2's instance names of it are moved there before the boxes are paired.
RELEASE_2_2_RENAME := s/\(u_log\.u_ram\.\)u_macro /\1g_base.u_macro /

# $(call prove_base,FOLDER,WORK[,SED]): reference of fce_top from the RTL that
# the design.json of FOLDER lists, with SED applied, proved against the base
# netlist with its hints
define prove_base
mkdir -p $(2)/reference $(2)/netlist
cd $(1) && gatesyn ref --top fce_top $(foreach lib,$(LIBS_SS),--lib $(lib)) --threads $(EQUIV_THREADS) \
	-o $(abspath $(2))/reference/fce_top.v --findings $(abspath $(2))/reference/findings.txt \
	$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	> $(abspath $(2))/reference.log 2>&1
$(if $(3),sed -i -e '$(3)' $(2)/reference/fce_top.v)
cp $(RELEASE_2_2_DIR)/synth/fce_top.v $(2)/netlist/fce_top.v
cp -r $(RELEASE_2_2_DIR)/synth/stages $(2)/stages
sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(LIBS_SS),'$(lib)'))|" \
	-e "s|@HINTS@|'stages'|" tools/equiv_release.yaml > $(2)/job.yaml
cd $$(realpath $(2)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
tail -1 $(2)/run.log
endef

.PHONY: equiv-2.2

equiv-2.2: build/tech/tech.mk
	rm -rf $(RELEASE_2_2_DIR)
	mkdir -p $(RELEASE_2_2_DIR)/release $(RELEASE_2_2_DIR)/synth
	git archive $(RELEASE_2_2_COMMIT) design.json rtl eco/stop_exclusion/rtl.patch | tar -x -C $(RELEASE_2_2_DIR)/release
	cd $(RELEASE_2_2_DIR)/release && patch -s -p1 < eco/stop_exclusion/rtl.patch
	$(SYNTH) $(RELEASE_2_2_DIR)/synth fce_top constraints/fce_func.sdc $(BASE_RTL_FILES) \
		> $(RELEASE_2_2_DIR)/synth/synth.log 2>&1 || { tail -20 $(RELEASE_2_2_DIR)/synth/synth.log; exit 1; }
	$(call prove_base,$(RELEASE_2_2_DIR)/release,$(RELEASE_2_2_DIR)/against_2_2,$(RELEASE_2_2_RENAME))
	$(call prove_base,.,$(RELEASE_2_2_DIR)/against_rtl)
	@echo "equiv-2.2: the base configuration is equal to release 2.2's RTL"
