# Rotifer-NCC matcher: synthesis and layout of the partition and the top

include tools/tools.mk

empty :=
space := $(empty) $(empty)
comma := ,

KIT      := $(FLOW_HOME)/platforms/ihp-sg13g2

# Speed grade: clk's functional period, set once in constraints/grade.sdc
CLK_PERIOD := $(shell python3 scripts/grade.py --period)
ifeq ($(CLK_PERIOD),)
$(error constraints/grade.sdc gives no clk period)
endif
CELL_LIB  = $(KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram_lib  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib

# Levels
RTL_ncc_correlator := rtl/ncc_correlator.sv rtl/ncc_corr_ctrl.sv rtl/ncc_template_bank.sv \
                      rtl/ncc_window.sv rtl/ncc_lane.sv rtl/ncc_clock_gate.sv rtl/ncc_sram_512x64.sv
RTL_ncc_matcher    := rtl/ncc_matcher.sv rtl/ncc_stream_in.sv rtl/ncc_decimator.sv \
                      rtl/ncc_region_buffer.sv rtl/ncc_integral.sv rtl/ncc_sequencer.sv \
                      rtl/ncc_normalizer.sv rtl/ncc_top4.sv rtl/ncc_result.sv rtl/ncc_ring_node.sv \
                      rtl/ncc_sync.sv rtl/ncc_reset_sync.sv rtl/ncc_clock_gate.sv \
                      rtl/ncc_sram_512x64.sv rtl/ncc_sram_256x64.sv rtl/ncc_sram_256x48.sv \
                      rtl/ncc_correlator.sv
MACROS_ncc_correlator := RM_IHPSG13_1P_512x64_c2_bm_bist
MACROS_ncc_matcher    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist \
                         RM_IHPSG13_1P_256x48_c2_bm_bist
BLOCKS_ncc_correlator :=
BLOCKS_ncc_matcher    := ncc_correlator

LEVELS := ncc_correlator ncc_matcher

COMMON_SCRIPTS := flow/scripts/kit.tcl flow/scripts/open.tcl flow/scripts/save.tcl \
                  flow/scripts/netlist.tcl flow/scripts/report.tcl flow/scripts/classes.tcl \
                  flow/scripts/spares.tcl
# Partition views
# The top is synthesized and placed on views of the placed partition, and
# from its clock tree on, on those of the routed one, whose models carry the
# partition's own clock latency.
views_in  = $(1)/ncc_correlator.lef $(1)/ncc_correlator_slow.lib $(1)/ncc_correlator_fast.lib
PLACED_VIEWS_DIR := build/ncc_correlator/placed
FINAL_VIEWS_DIR  := build/ncc_correlator
block_lib = $(PLACED_VIEWS_DIR)/$(1)_slow.lib

.PHONY: all FORCE
all: $(foreach level,$(LEVELS),build/$(level)/place.png) views handoff ir

# Content stamps
# A stamp lists the hashes of a step's inputs and is rewritten only when one
# of them changes, so a step runs again on new content, never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Constraints of a level: its two modes and what they source
# A level laid out again in another outline names its design in DESIGN_level.
design_of   = $(or $(DESIGN_$(1)),$(1))
constraints = constraints/$(call design_of,$(1)).func.sdc constraints/$(call design_of,$(1)).shift.sdc constraints/ocv.sdc \
              $(wildcard constraints/$(call design_of,$(1)).ports.sdc)

# Synthesis
define synth_rules
build/$(1)/synth.stamp: $(RTL_$(1)) tools/synth.tcl tools/tools.mk $(call constraints,$(1)) \
                        $(foreach block,$(BLOCKS_$(1)),$(call block_lib,$(block))) FORCE
	$$(call stamp,$(SYNTH_EFFORT) $(SYNTH_GATE_MIN_BITS) $(SYNTH_SCAN_MARGIN))

build/$(1)/synth.v: build/$(1)/synth.stamp
	rm -rf build/$(1)/hints
	$$(call synth_run,$(1),build/$(1))

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth.v
endef
$(foreach level,$(LEVELS),$(eval $(call synth_rules,$(level))))

# Layout stages
# Stage n reads the checkpoint of stage n-1 (the netlist for the first) and
# writes its own, as odb, DEF and Verilog. The fourth argument is the folder
# of the partition views that the top's stage reads.
define stage_rules
build/$(1)/$(2).stamp: $(3) $(5) flow/scripts/$(2).tcl flow/$(1).tcl $(SETTINGS_$(1)) $(COMMON_SCRIPTS) \
                       $(call constraints,$(1)) $(if $(BLOCKS_$(1)),$(call views_in,$(4))) FORCE
	$$(call stamp,$(2))

build/$(1)/$(2).odb: build/$(1)/$(2).stamp
	FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_INPUT=$(3) FLOW_BUILD=build/$(1) FLOW_VIEWS=$(4) FLOW_SPEF=$(5) \
	    $$(pnr_run) flow/scripts/$(2).tcl > build/$(1)/$(2).log 2>&1 || { tail -20 build/$(1)/$(2).log; exit 1; }

.PHONY: $(2)-$(1)
$(2)-$(1): build/$(1)/$(2).odb
endef
$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(level),floorplan,build/$(level)/synth.v,$(PLACED_VIEWS_DIR))))
$(foreach level,$(LEVELS),$(foreach pair,scan_swap:floorplan macros:scan_swap pins:macros pdn:pins stitch:pdn place:stitch,\
    $(eval $(call stage_rules,$(level),$(word 1,$(subst :, ,$(pair))),build/$(level)/$(word 2,$(subst :, ,$(pair))).odb,$(PLACED_VIEWS_DIR)))))

# Clock tree to the final database
# The ECO stage edits the routed database only where it still misses, and
# passes it on unchanged otherwise. It and the final report time the routed
# wires on the parasitics of the open extractor, the one that sign-off uses.
$(foreach level,$(LEVELS),$(foreach pair,cts:place global_route:cts route:global_route,\
    $(eval $(call stage_rules,$(level),$(word 1,$(subst :, ,$(pair))),build/$(level)/$(word 2,$(subst :, ,$(pair))).odb,$(FINAL_VIEWS_DIR)))))
routed_stage = $(call stage_rules,$(1),$(2),build/$(1)/$(3).odb,$(FINAL_VIEWS_DIR),build/$(1)/$(3).spef)
$(foreach level,$(LEVELS),$(foreach pair,eco:route final:eco,\
    $(eval $(call routed_stage,$(level),$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair)))))))

# Every stage writes its DEF beside the odb; the final stage its netlist and
# constraints too.
build/%/route.def: build/%/route.odb ;
build/%/eco.def: build/%/eco.odb ;
build/%/final.def build/%/final.v build/%/final.func.sdc build/%/final.shift.sdc build/%/final.spares.txt: build/%/final.odb ;

# Parasitics of a routed checkpoint
define extract_rules
build/$(1)/%.spef build/$(1)/%_slow.spef build/$(1)/%_typ.spef build/$(1)/%_fast.spef: build/$(1)/%.def flow/scripts/extract.tcl flow/scripts/kit.tcl flow/$(1).tcl \
                   $(foreach block,$(BLOCKS_$(1)),$(FINAL_VIEWS_DIR)/$(block).lef)
	FLOW_LEVEL=$(1) FLOW_INPUT=$$< FLOW_OUTPUT=$$@ FLOW_VIEWS=$(FINAL_VIEWS_DIR) \
	    $$(extract_run) flow/scripts/extract.tcl > $$(@:.spef=_extract.log) 2>&1 || { tail -20 $$(@:.spef=_extract.log); exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call extract_rules,$(level))))

# Stream
# The routed DEF merged with the layouts of the cells, the SRAMs and, at the
# top, the partition.
GDS_CELLS := $(KIT)/gds/sg13g2_stdcell.gds
sram_gds   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(1).gds
gds_inputs = $(GDS_CELLS) $(foreach macro,$(MACROS_$(1)),$(call sram_gds,$(macro))) \
             $(foreach block,$(BLOCKS_$(1)),build/$(block)/final.gds)

define gds_rules
build/$(1)/final.gds: build/$(1)/final.def flow/scripts/gds.py $(call gds_inputs,$(1)) \
                      $(foreach block,$(BLOCKS_$(1)),$(FINAL_VIEWS_DIR)/$(block).lef)
	$$(call gds_run,$(1),build/$(1)/final.def,$$@,$(call gds_inputs,$(1)),\
	    $(foreach macro,$(MACROS_$(1)),$(KIT)/lef/$(macro).lef) $(foreach block,$(BLOCKS_$(1)),$(FINAL_VIEWS_DIR)/$(block).lef)) \
	    > build/$(1)/gds.log 2>&1 || { tail -20 build/$(1)/gds.log; exit 1; }

.PHONY: gds-$(1)
gds-$(1): build/$(1)/final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# Static IR drop of the final database, one supply a session
define ir_rules
build/$(1)/ir_$(2).txt: build/$(1)/final.odb flow/scripts/ir.tcl flow/$(1).tcl $(COMMON_SCRIPTS) \
                        $(if $(BLOCKS_$(1)),$(call views_in,$(FINAL_VIEWS_DIR)))
	FLOW_LEVEL=$(1) FLOW_STAGE=ir FLOW_INPUT=build/$(1)/final.odb FLOW_BUILD=build/$(1) FLOW_VIEWS=$(FINAL_VIEWS_DIR) \
	    FLOW_NET=$(2) $$(pnr_run) flow/scripts/ir.tcl > build/$(1)/ir_$(2).log 2>&1 || { tail -20 build/$(1)/ir_$(2).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach net,VDD VSS,$(eval $(call ir_rules,$(level),$(net)))))

.PHONY: ir
ir: $(foreach level,$(LEVELS),build/$(level)/ir_VDD.txt build/$(level)/ir_VSS.txt)

# Pictures
build/%/place.png: build/%/place.odb flow/scripts/image.tcl
	FLOW_LEVEL=$* FLOW_INPUT=build/$*/place.def FLOW_VIEWS=$(PLACED_VIEWS_DIR) FLOW_OUTPUT=$@ \
	    $(view_run) flow/scripts/image.tcl > build/$*/image.log 2>&1

build/%/final.png: build/%/final.odb flow/scripts/image.tcl
	FLOW_LEVEL=$* FLOW_INPUT=build/$*/final.def FLOW_VIEWS=$(FINAL_VIEWS_DIR) FLOW_OUTPUT=$@ \
	    $(view_run) flow/scripts/image.tcl > build/$*/final_image.log 2>&1

# Spare cells over the routed layout: macros and partitions grey, cells
# dim, spares red (scripts/spare_picture.py), for the run records
build/%/spares.png: build/%/final.def scripts/spare_picture.py
	python3 scripts/spare_picture.py $< $(@:.png=.ppm) $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/RM_IHPSG13_1P_*.lef \
	    $(wildcard $(FINAL_VIEWS_DIR)/ncc_correlator.lef)
	convert $(@:.png=.ppm) $@

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),build/$(level)/final.png build/$(level)/spares.png)

# Views of a level
# The abstract and the supply netlist come from the level's database, and
# each timing model from a session of its own with one corner loaded. The
# partition's placed views serve the top's first stages; the final ones of
# both levels are written from the routed databases and handed off.
# Arguments: level, folder, database, parasitics, folder of the blocks' views.
define view_rules
$(2)/views.stamp: $(3) $(4) flow/scripts/views.tcl $(call constraints,$(1)) \
                  $(foreach block,$(BLOCKS_$(1)),$(5)/$(block)_slow.lib $(5)/$(block)_typ.lib $(5)/$(block)_fast.lib) FORCE
	$$(call stamp,views)

$(2)/$(1).lef: $(2)/views.stamp
	mkdir -p $(2)
	FLOW_LEVEL=$(1) FLOW_INPUT=$(3) FLOW_BUILD=$(2) FLOW_VIEWS=$(5) FLOW_VIEW=lef \
	    $$(pnr_run) flow/scripts/views.tcl > $(2)/views_lef.log 2>&1

$(2)/$(1).pg.v: $(2)/views.stamp
	mkdir -p $(2)
	FLOW_LEVEL=$(1) FLOW_INPUT=$(3) FLOW_BUILD=$(2) FLOW_VIEWS=$(5) FLOW_VIEW=pg \
	    $$(pnr_run) flow/scripts/views.tcl > $(2)/views_pg.log 2>&1

$(2)/$(1)_%.lib: $(2)/views.stamp $(if $(4),$(basename $(4))_%.spef)
	mkdir -p $(2)
	FLOW_LEVEL=$(1) FLOW_INPUT=$(3) FLOW_BUILD=$(2) FLOW_VIEWS=$(5) FLOW_VIEW=$$* FLOW_SPEF=$(4) \
	    $$(pnr_run) flow/scripts/views.tcl > $(2)/views_$$*.log 2>&1
endef
$(eval $(call view_rules,ncc_correlator,$(PLACED_VIEWS_DIR),build/ncc_correlator/place.odb))
$(eval $(call view_rules,ncc_correlator,$(FINAL_VIEWS_DIR),build/ncc_correlator/final.odb,build/ncc_correlator/final.spef))
$(eval $(call view_rules,ncc_matcher,build/ncc_matcher,build/ncc_matcher/final.odb,build/ncc_matcher/final.spef,$(FINAL_VIEWS_DIR)))

.PHONY: views
views: $(call views_in,$(PLACED_VIEWS_DIR)) $(PLACED_VIEWS_DIR)/ncc_correlator_typ.lib

# Hand-off
# One folder a level with its GDS (the top's with the partitions merged in),
# abstract, timing models, routed netlists with and without supplies,
# parasitics and constraints of every corner and mode, then checked whole.
CORNERS := slow typ fast
HANDOFF_DIR := build/handoff

handoff_sources = build/$(1)/final.gds build/$(1)/$(1).lef build/$(1)/final.v build/$(1)/$(1).pg.v \
                  $(foreach corner,$(CORNERS),build/$(1)/$(1)_$(corner).lib build/$(1)/final_$(corner).spef) \
                  build/$(1)/final.func.sdc build/$(1)/final.shift.sdc build/$(1)/final.spares.txt

define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): $(call handoff_sources,$(1))
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)
	cp build/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp build/$(1)/$(1).lef build/$(1)/$(1).pg.v $(foreach corner,$(CORNERS),build/$(1)/$(1)_$(corner).lib) $(HANDOFF_DIR)/$(1)/
	cp build/$(1)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	$(foreach corner,$(CORNERS),cp build/$(1)/final_$(corner).spef $(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef;)
	$(foreach mode,func shift,cp build/$(1)/final.$(mode).sdc $(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc;)
	cp build/$(1)/final.spares.txt $(HANDOFF_DIR)/$(1)/$(1).spares.txt
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff
handoff: $(foreach level,$(LEVELS),handoff-$(level) build/$(level)/final.png)
	python3 scripts/check_handoff.py $(HANDOFF_DIR) $(LEVELS) > $(HANDOFF_DIR)/check.txt; status=$$?; \
	    cat $(HANDOFF_DIR)/check.txt; exit $$status
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory model-compare

# The top's timing models against the routed top, at the slow and fast
# corners, on the arcs of each interface
COMPARE_DIR := $(HANDOFF_DIR)/compare

.PHONY: model-compare
model-compare: handoff-ncc_matcher
	rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)
	for corner in slow fast; do for side in routed model; do \
	    FLOW_CORNER=$$corner FLOW_SIDE=$$side FLOW_BUILD=$(COMPARE_DIR) FLOW_VIEWS=$(FINAL_VIEWS_DIR) \
	    FLOW_MODEL=$(HANDOFF_DIR)/ncc_matcher/ncc_matcher_$$corner.lib \
	    $(pnr_run) flow/scripts/model_compare.tcl > $(COMPARE_DIR)/$${side}_$$corner.log 2>&1 \
	    || { tail -5 $(COMPARE_DIR)/$${side}_$$corner.log; exit 1; }; done; done
	python3 scripts/compare_model.py $(foreach corner,slow fast,$(corner) $(COMPARE_DIR)/routed_$(corner).txt \
	    $(COMPARE_DIR)/model_$(corner).txt) > $(HANDOFF_DIR)/model_compare.txt; status=$$?; \
	    cat $(HANDOFF_DIR)/model_compare.txt; exit $$status

# Continuous integration
# The partition through its first placement and stitched chains, held to the
# flow's checks, then proved equal to the RTL.
CI_DIR = build/ncc_correlator/equiv
CI_LIBS = $(CELL_LIB) $(foreach macro,$(MACROS_ncc_correlator),$(call sram_lib,$(macro)))

.PHONY: ci ci-checks ci-equiv
ci: ci-checks ci-equiv

ci-checks: build/ncc_correlator/stitch.odb flow/scripts/checks.tcl
	FLOW_LEVEL=ncc_correlator FLOW_STAGE=checks FLOW_INPUT=build/ncc_correlator/stitch.odb FLOW_BUILD=build/ncc_correlator \
	    FLOW_VIEWS=build/ncc_correlator $(pnr_run) flow/scripts/checks.tcl > build/ncc_correlator/checks.log 2>&1 \
	    || { grep -i "check" build/ncc_correlator/checks.log | tail -20; exit 1; }
	grep "^check" build/ncc_correlator/checks.log

ci-equiv: build/ncc_correlator/stitch.odb build/ncc_correlator/synth.v flow/scripts/equiv_netlist.tcl
	rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)/in
	FLOW_LEVEL=ncc_correlator FLOW_STAGE=equiv FLOW_INPUT=build/ncc_correlator/stitch.odb FLOW_BUILD=build/ncc_correlator \
	    FLOW_VIEWS=build/ncc_correlator FLOW_OUTPUT=$(CI_DIR)/in/net.v \
	    $(pnr_run) flow/scripts/equiv_netlist.tcl > $(CI_DIR)/netlist.log 2>&1
	cp -r build/ncc_correlator/hints $(CI_DIR)/in/hints
	$(call equiv_reference,ncc_correlator,$(CI_DIR)/in,$(CI_LIBS))
	$(call equiv_job,ncc_correlator,$(CI_DIR),$(CI_LIBS))
	cd "$$(realpath $(CI_DIR))" && $(equiv_run) > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

.PHONY: clean
clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

# Sign-off and the project's own checks
include signoff.mk
include eco.mk
include compact.mk
