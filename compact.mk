# Release 1.4: the matcher top laid out again in a lower outline
#
# The partition is the one that this build makes for 1.2 and 1.3. The top
# starts from the synthesis of the patched sources that the changed top of
# 1.3 takes as its reference, so it carries the saturating ERRORS in its own
# gates, and goes through 1.2's stages with flow/ncc_matcher_compact.tcl.

COMPACT       := ncc_matcher_compact
COMPACT_BUILD := build/$(COMPACT)

DESIGN_$(COMPACT)   := ncc_matcher
MACROS_$(COMPACT)   := $(MACROS_ncc_matcher)
BLOCKS_$(COMPACT)   := $(BLOCKS_ncc_matcher)
SETTINGS_$(COMPACT) := flow/ncc_matcher.tcl

# Layout stages
$(eval $(call stage_rules,$(COMPACT),floorplan,$(ECO_BUILD)/synth.v,$(PLACED_VIEWS_DIR)))
$(foreach pair,scan_swap:floorplan macros:scan_swap pins:macros pdn:pins stitch:pdn place:stitch,\
    $(eval $(call stage_rules,$(COMPACT),$(word 1,$(subst :, ,$(pair))),$(COMPACT_BUILD)/$(word 2,$(subst :, ,$(pair))).odb,$(PLACED_VIEWS_DIR))))
$(foreach pair,cts:place global_route:cts route:global_route,\
    $(eval $(call stage_rules,$(COMPACT),$(word 1,$(subst :, ,$(pair))),$(COMPACT_BUILD)/$(word 2,$(subst :, ,$(pair))).odb,$(FINAL_VIEWS_DIR))))
# The mend stage writes again, in an order that a reader of the DEF can
# follow, the wiring of nets that the extractor reads only in part
# (flow/scripts/mend.tcl); it passes the database on unchanged otherwise.
$(foreach pair,mend:route eco:mend final:eco,\
    $(eval $(call routed_stage,$(COMPACT),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))
$(COMPACT_BUILD)/mend.def: $(COMPACT_BUILD)/mend.odb ;
$(eval $(call extract_rules,$(COMPACT)))
$(foreach net,VDD VSS,$(eval $(call ir_rules,$(COMPACT),$(net))))

# Stream, with the top cell named after the design
$(COMPACT_BUILD)/final.gds: $(COMPACT_BUILD)/final.def flow/scripts/gds.py $(call gds_inputs,ncc_matcher) \
                            $(FINAL_VIEWS_DIR)/ncc_correlator.lef
	$(call gds_run,ncc_matcher,$<,$@,$(call gds_inputs,ncc_matcher),\
	    $(foreach macro,$(MACROS_ncc_matcher),$(KIT)/lef/$(macro).lef) $(FINAL_VIEWS_DIR)/ncc_correlator.lef) \
	    > $(COMPACT_BUILD)/gds.log 2>&1 || { tail -20 $(COMPACT_BUILD)/gds.log; exit 1; }

.PHONY: compact compact-placed compact-routed
compact-placed: $(COMPACT_BUILD)/place.png
compact-routed: $(COMPACT_BUILD)/global_route.odb
compact: $(COMPACT_BUILD)/final.gds $(COMPACT_BUILD)/final.png

# Views and hand-off of release 1.4
$(eval $(call view_rules,ncc_matcher,$(COMPACT_BUILD),$(COMPACT_BUILD)/final.odb,$(COMPACT_BUILD)/final.spef,$(FINAL_VIEWS_DIR)))

COMPACT_HANDOFF_DIR := build/handoff_compact
compact_handoff_sources = $(subst build/ncc_matcher/,$(COMPACT_BUILD)/,$(call handoff_sources,ncc_matcher))

.PHONY: handoff-compact
handoff-compact: handoff-ncc_correlator $(compact_handoff_sources)
	rm -rf $(COMPACT_HANDOFF_DIR) && mkdir -p $(COMPACT_HANDOFF_DIR)/ncc_matcher
	cp -r $(HANDOFF_DIR)/ncc_correlator $(COMPACT_HANDOFF_DIR)/
	cp $(COMPACT_BUILD)/final.gds $(COMPACT_HANDOFF_DIR)/ncc_matcher/ncc_matcher.gds
	cp $(COMPACT_BUILD)/ncc_matcher.lef $(COMPACT_BUILD)/ncc_matcher.pg.v \
	    $(foreach corner,$(CORNERS),$(COMPACT_BUILD)/ncc_matcher_$(corner).lib) $(COMPACT_HANDOFF_DIR)/ncc_matcher/
	cp $(COMPACT_BUILD)/final.v $(COMPACT_HANDOFF_DIR)/ncc_matcher/ncc_matcher.v
	$(foreach corner,$(CORNERS),cp $(COMPACT_BUILD)/final_$(corner).spef $(COMPACT_HANDOFF_DIR)/ncc_matcher/ncc_matcher_$(corner).spef;)
	$(foreach mode,func shift,cp $(COMPACT_BUILD)/final.$(mode).sdc $(COMPACT_HANDOFF_DIR)/ncc_matcher/ncc_matcher.$(mode).sdc;)
	cp $(COMPACT_BUILD)/final.spares.txt $(COMPACT_HANDOFF_DIR)/ncc_matcher/ncc_matcher.spares.txt
	$(MAKE) -f $(MAIN_MAKEFILE) --no-print-directory sram-latency LATENCY_DIR=$(COMPACT_HANDOFF_DIR)/latency
	grep "^latency\|^sram-latency" $(COMPACT_HANDOFF_DIR)/latency/rtl.log > $(COMPACT_HANDOFF_DIR)/ncc_matcher/ncc_matcher.sram_latency.txt
	rm -rf $(COMPACT_HANDOFF_DIR)/latency
	python3 scripts/check_handoff.py $(COMPACT_HANDOFF_DIR) $(LEVELS) > $(COMPACT_HANDOFF_DIR)/check.txt; status=$$?; \
	    cat $(COMPACT_HANDOFF_DIR)/check.txt; exit $$status

handoff: handoff-compact

# Pictures
$(COMPACT_BUILD)/final.png: $(COMPACT_BUILD)/final.odb flow/scripts/image.tcl
$(COMPACT_BUILD)/spares.png: $(COMPACT_BUILD)/final.def scripts/spare_picture.py
pictures: $(COMPACT_BUILD)/final.png $(COMPACT_BUILD)/spares.png

# Own checks of the compact top
# As on 1.2's top: each reads the compact top's netlist, and flat timing the
# parasitics of its sign-off run beside the partition's.
COMPACT_OWN_DIR := $(OWN_DIR)/compact
COMPACT_SIGNOFF ?= build/signoff/$(COMPACT)

.PHONY: compact-flat-timing compact-scan-shift compact-xcheck compact-withdrawn compact-ir compact-floorplan

compact-flat-timing:
	rm -rf $(COMPACT_OWN_DIR)/spef && mkdir -p $(COMPACT_OWN_DIR)/spef
	ln -s $(abspath $(COMPACT_SIGNOFF)) $(COMPACT_OWN_DIR)/spef/ncc_matcher
	ln -s $(abspath build/signoff/ncc_correlator) $(COMPACT_OWN_DIR)/spef/ncc_correlator
	$(MAKE) -f $(MAIN_MAKEFILE) --no-print-directory -k flat-timing FLAT_SPEF=$(COMPACT_OWN_DIR)/spef \
	    FLAT_TOP_NETLIST=$(COMPACT_BUILD)/final.v FLAT_DIR=$(COMPACT_OWN_DIR)/flat

compact-scan-shift:
	$(MAKE) -f $(MAIN_MAKEFILE) --no-print-directory scan-shift-ncc_matcher SCAN_TOP_NETLIST=$(COMPACT_BUILD)/final.v \
	    SCAN_DIR=$(COMPACT_OWN_DIR)/scan

compact-xcheck: $(ECO_SRC)/patched
	$(MAKE) -f $(MAIN_MAKEFILE) --no-print-directory xcheck XCHECK_RTL="$(ECO_XCHECK_RTL)" \
	    XCHECK_NETLISTS="build/ncc_correlator/final.v $(COMPACT_BUILD)/final.v" XCHECK_DIR=$(COMPACT_OWN_DIR)/xcheck

compact-withdrawn:
	scripts/check_withdrawn.sh $(COMPACT_BUILD)

# Static drop of the flow at the slow corner, against the top's share of
# 2.0 %; the partition keeps its 1.0 % in its own sign-off run.
compact-ir: $(COMPACT_BUILD)/ir_VDD.txt $(COMPACT_BUILD)/ir_VSS.txt
	grep -h "^drop" $^

compact-floorplan:
	python3 scripts/check_floorplan.py $(COMPACT) $(COMPACT_BUILD)/stitch.def --floorplan $(COMPACT_BUILD)/floorplan.def \
	    --pending signoff/pending

# Sign-off of the compact top
SIGNOFF_BUILD += compact $(COMPACT_BUILD)/ir_VDD.txt $(COMPACT_BUILD)/ir_VSS.txt handoff-compact
SIGNOFF_STEPS += signoff-run-$(COMPACT) compact-flat-timing compact-scan-shift compact-xcheck compact-withdrawn \
                 compact-ir compact-floorplan

.PHONY: signoff-run-$(COMPACT)
signoff-run-$(COMPACT):
	signoff run signoff/$(COMPACT).toml $(SIGNOFF_FLAGS)

# Planted faults of the compact top's checks
COMPACT_FAULT_DIR := $(COMPACT_OWN_DIR)/faults

.PHONY: compact-faults
compact-faults: FAULT_DIR = $(COMPACT_FAULT_DIR)
compact-faults:
	rm -rf $(COMPACT_FAULT_DIR) && mkdir -p $(COMPACT_FAULT_DIR)
	$(call expect_failure,compact_flat_missing_spef,compact-flat-timing COMPACT_SIGNOFF=$(COMPACT_FAULT_DIR)/none \
	    COMPACT_OWN_DIR=$(COMPACT_FAULT_DIR),'^FAIL spef/')
	scripts/check_faults.sh $(COMPACT) $(COMPACT_BUILD) $(FINAL_VIEWS_DIR) $(ECO_BUILD)/synth.v
	python3 scripts/check_handoff_faults.py $(COMPACT_HANDOFF_DIR) $(COMPACT_FAULT_DIR)/handoff

own-faults: compact-faults
