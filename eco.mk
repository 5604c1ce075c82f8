# Release 1.3: a metal-only revision of release 1.2
#
# The frozen design's sources stay as they are. The RTL, bench and document
# changes stand as patches in eco/, which are applied to a copy in the build
# folder, and the layout change is a scripted stage on 1.2's routed top.

ECO_SRC     := build/eco/src
ECO_BUILD   := build/ncc_matcher_eco
ECO_PATCHES := eco/rtl.patch eco/tests.patch eco/doc.patch eco/model.patch
ECO_COPIED  := $(wildcard rtl/*.sv) $(wildcard tests/tb/*) $(wildcard doc/*.rst) $(wildcard model/*.py) \
               $(wildcard tests/model/*.py) $(wildcard tests/cases/*)

# Patched copy of the sources
build/eco/src.stamp: $(ECO_COPIED) $(wildcard $(ECO_PATCHES)) FORCE
	$(call stamp,eco sources)

$(ECO_SRC)/patched: build/eco/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests $(ECO_SRC)/model $(ECO_SRC)/tests/model
	cp -r rtl doc $(ECO_SRC)/
	cp -r tests/tb tests/cases $(ECO_SRC)/tests/
	cp model/*.py $(ECO_SRC)/model/
	cp tests/model/*.py $(ECO_SRC)/tests/model/
	for patch in $(wildcard $(ECO_PATCHES)); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/patched

# Synthesis of the patched RTL
# The reference of the changed top's equivalence checks; the layout is not
# made from it.
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_ncc_matcher))

$(ECO_BUILD)/synth.stamp: build/eco/src.stamp tools/synth.tcl tools/tools.mk $(call constraints,ncc_matcher) \
                                   $(call block_lib,ncc_correlator) FORCE
	$(call stamp,$(SYNTH_EFFORT) $(SYNTH_GATE_MIN_BITS) $(SYNTH_SCAN_MARGIN))

# The frozen level's synthesis command, with the patched copy as its RTL
$(ECO_BUILD)/synth.v: RTL_ncc_matcher = $(ECO_RTL)
$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth.stamp $(ECO_SRC)/patched
	rm -rf $(ECO_BUILD)/hints
	$(call synth_run,ncc_matcher,$(ECO_BUILD))

.PHONY: synth-ncc_matcher_eco
synth-ncc_matcher_eco: $(ECO_BUILD)/synth.v

# Metal-only change on 1.2's routed top
# patch: the spare gates connected on 1.2's database, the changed nets' wires
# removed; route: the changed nets routed with every other wire held;
# splice: their wiring put into the patched DEF, which is the new layout.
ECO_START   := build/ncc_matcher
ECO_SCRIPTS := flow/ncc_matcher_eco.tcl flow/ncc_matcher.tcl flow/scripts/kit.tcl flow/scripts/open.tcl \
               flow/scripts/report.tcl flow/scripts/classes.tcl $(call constraints,ncc_matcher) \
               $(call views_in,$(FINAL_VIEWS_DIR))
eco_env      = FLOW_LEVEL=ncc_matcher FLOW_VIEWS=$(FINAL_VIEWS_DIR) FLOW_BUILD=$(ECO_BUILD)
eco_log      = > $(ECO_BUILD)/$(1).log 2>&1 || { tail -20 $(ECO_BUILD)/$(1).log; exit 1; }

$(ECO_BUILD)/patch.stamp: $(ECO_START)/final.odb $(ECO_START)/final.spef \
                          flow/scripts/eco_patch.tcl $(ECO_SCRIPTS) FORCE
	$(call stamp,eco patch)

$(ECO_BUILD)/patch.odb: $(ECO_BUILD)/patch.stamp
	$(eco_env) FLOW_STAGE=patch FLOW_INPUT=$(ECO_START)/final.odb FLOW_SPEF=$(ECO_START)/final.spef \
	    $(pnr_run) flow/scripts/eco_patch.tcl $(call eco_log,patch)
	grep "^eco" $(ECO_BUILD)/patch.log

$(ECO_BUILD)/patch.def $(ECO_BUILD)/patch.nets.txt $(ECO_BUILD)/patch.spares.txt: $(ECO_BUILD)/patch.odb ;

$(ECO_BUILD)/route.stamp: $(ECO_BUILD)/patch.odb $(ECO_BUILD)/patch.nets.txt flow/scripts/eco_route.tcl $(ECO_SCRIPTS) FORCE
	$(call stamp,eco route)

$(ECO_BUILD)/route.def: $(ECO_BUILD)/route.stamp
	$(eco_env) FLOW_INPUT=$(ECO_BUILD)/patch.odb $(pnr_run) flow/scripts/eco_route.tcl $(call eco_log,route)
	grep "^eco" $(ECO_BUILD)/route.log

$(ECO_BUILD)/final.def: $(ECO_BUILD)/route.def $(ECO_BUILD)/patch.def $(ECO_START)/final.def flow/scripts/eco_splice.py
	python3 flow/scripts/eco_splice.py --start $(ECO_START)/final.def --patch $(ECO_BUILD)/patch.def \
	    --route $(ECO_BUILD)/route.def --nets $(ECO_BUILD)/patch.nets.txt --out $@

# Final database and reports
$(ECO_BUILD)/spliced.odb: $(ECO_BUILD)/final.def flow/scripts/eco_load.tcl
	$(eco_env) FLOW_INPUT=$< FLOW_OUTPUT=$@ $(pnr_run) flow/scripts/eco_load.tcl $(call eco_log,load)

# Parasitics: the nominal file, then one a corner beside it
$(ECO_BUILD)/final.spef: $(ECO_BUILD)/final.def flow/scripts/extract.tcl flow/scripts/kit.tcl flow/ncc_matcher.tcl \
                         $(FINAL_VIEWS_DIR)/ncc_correlator.lef
	FLOW_LEVEL=ncc_matcher FLOW_INPUT=$< FLOW_OUTPUT=$@ FLOW_VIEWS=$(FINAL_VIEWS_DIR) \
	    $(extract_run) flow/scripts/extract.tcl > $(ECO_BUILD)/final_extract.log 2>&1 \
	    || { tail -20 $(ECO_BUILD)/final_extract.log; exit 1; }

$(foreach corner,$(CORNERS),$(ECO_BUILD)/final_$(corner).spef): $(ECO_BUILD)/final.spef ;

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/spliced.odb $(ECO_BUILD)/final.spef \
                        flow/scripts/eco_final.tcl $(ECO_SCRIPTS)
	$(eco_env) FLOW_STAGE=final FLOW_INPUT=$(ECO_BUILD)/spliced.odb FLOW_SPEF=$(ECO_BUILD)/final.spef \
	    $(pnr_run) flow/scripts/eco_final.tcl $(call eco_log,final)
	grep "^final" $(ECO_BUILD)/final.log

$(ECO_BUILD)/final.v $(ECO_BUILD)/final.func.sdc $(ECO_BUILD)/final.shift.sdc $(ECO_BUILD)/final.spares.txt: $(ECO_BUILD)/final.odb ;

# Stream
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/scripts/gds.py $(call gds_inputs,ncc_matcher) \
                        $(FINAL_VIEWS_DIR)/ncc_correlator.lef
	$(call gds_run,ncc_matcher,$<,$@,$(call gds_inputs,ncc_matcher),\
	    $(foreach macro,$(MACROS_ncc_matcher),$(KIT)/lef/$(macro).lef) $(FINAL_VIEWS_DIR)/ncc_correlator.lef) \
	    > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }

.PHONY: eco eco-layout
eco-layout: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds
eco: eco-layout $(ECO_BUILD)/synth.v

# Views and hand-off of release 1.3
# The changed top's views come from its own database and parasitics; the
# partition's are release 1.2's.
$(eval $(call view_rules,ncc_matcher,$(ECO_BUILD),$(ECO_BUILD)/final.odb,$(ECO_BUILD)/final.spef,$(FINAL_VIEWS_DIR)))

ECO_HANDOFF_DIR := build/handoff_eco
eco_handoff_sources = $(subst build/ncc_matcher/,$(ECO_BUILD)/,$(call handoff_sources,ncc_matcher))

.PHONY: handoff-eco
handoff-eco: handoff-ncc_correlator $(eco_handoff_sources)
	rm -rf $(ECO_HANDOFF_DIR) && mkdir -p $(ECO_HANDOFF_DIR)/ncc_matcher
	cp -r $(HANDOFF_DIR)/ncc_correlator $(ECO_HANDOFF_DIR)/
	cp $(ECO_BUILD)/final.gds $(ECO_HANDOFF_DIR)/ncc_matcher/ncc_matcher.gds
	cp $(ECO_BUILD)/ncc_matcher.lef $(ECO_BUILD)/ncc_matcher.pg.v $(foreach corner,$(CORNERS),$(ECO_BUILD)/ncc_matcher_$(corner).lib) \
	    $(ECO_HANDOFF_DIR)/ncc_matcher/
	cp $(ECO_BUILD)/final.v $(ECO_HANDOFF_DIR)/ncc_matcher/ncc_matcher.v
	$(foreach corner,$(CORNERS),cp $(ECO_BUILD)/final_$(corner).spef $(ECO_HANDOFF_DIR)/ncc_matcher/ncc_matcher_$(corner).spef;)
	$(foreach mode,func shift,cp $(ECO_BUILD)/final.$(mode).sdc $(ECO_HANDOFF_DIR)/ncc_matcher/ncc_matcher.$(mode).sdc;)
	cp $(ECO_BUILD)/final.spares.txt $(ECO_HANDOFF_DIR)/ncc_matcher/ncc_matcher.spares.txt
	python3 scripts/check_handoff.py $(ECO_HANDOFF_DIR) $(LEVELS) > $(ECO_HANDOFF_DIR)/check.txt; status=$$?; \
	    cat $(ECO_HANDOFF_DIR)/check.txt; exit $$status

handoff: handoff-eco

# Own checks of the changed top
# Each reads the changed top's netlist, and flat timing the parasitics of
# the changed top's sign-off run beside the partition's.
ECO_OWN_DIR := $(OWN_DIR)/eco
ECO_XCHECK_RTL := $(ECO_RTL) $(addprefix $(ECO_SRC)/,$(filter-out $(RTL_ncc_matcher),$(RTL_ncc_correlator)))

.PHONY: eco-start-digest eco-layers eco-flat-timing eco-scan-shift eco-xcheck eco-withdrawn

# Base layers of release 1.2
# This check held the change's start to release 1.2's base layers and fill,
# as eco/ncc_matcher_1_2.base.txt records them. The top has been laid out
# again since, with scan-testable clock gates and resets, so it runs only at
# 82fa964 and its parent commits, and neither the sign-off nor own-faults
# call it. The GDS is not a prerequisite, so that it never rebuilds a layout.
ECO_START_GDS ?= $(ECO_START)/final.gds
ECO_DIGEST    ?= eco/ncc_matcher_1_2.base.txt

eco-start-digest:
	$(PYTHON_EXE) scripts/base_digest.py --check $(ECO_DIGEST) $(ECO_START_GDS) --top ncc_matcher

# Layers of the change
# The top's own wiring and vias, start against change, may differ only on
# Metal1 to Metal4 and Via1 to Via3.
ECO_LAYERS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4

eco-layers:
	mkdir -p $(ECO_OWN_DIR)
	$(PYTHON_EXE) scripts/layer_diff.py $(ECO_START_GDS) $(ECO_BUILD)/final.gds --top ncc_matcher \
	    --allow $(ECO_LAYERS) > $(ECO_OWN_DIR)/layers.txt; status=$$?; cat $(ECO_OWN_DIR)/layers.txt; exit $$status
eco-flat-timing:
	rm -rf $(ECO_OWN_DIR)/spef && mkdir -p $(ECO_OWN_DIR)/spef
	ln -s ../../../signoff/ncc_matcher_eco $(ECO_OWN_DIR)/spef/ncc_matcher
	ln -s ../../../signoff/ncc_correlator $(ECO_OWN_DIR)/spef/ncc_correlator
	$(MAKE) -f $(MAIN_MAKEFILE) --no-print-directory -k flat-timing FLAT_SPEF=$(ECO_OWN_DIR)/spef \
	    FLAT_TOP_NETLIST=$(ECO_BUILD)/final.v FLAT_DIR=$(ECO_OWN_DIR)/flat

eco-scan-shift:
	$(MAKE) -f $(MAIN_MAKEFILE) --no-print-directory scan-shift-ncc_matcher SCAN_TOP_NETLIST=$(ECO_BUILD)/final.v \
	    SCAN_DIR=$(ECO_OWN_DIR)/scan

eco-xcheck: $(ECO_SRC)/patched
	$(MAKE) -f $(MAIN_MAKEFILE) --no-print-directory xcheck XCHECK_RTL="$(ECO_XCHECK_RTL)" \
	    XCHECK_NETLISTS="build/ncc_correlator/final.v $(ECO_BUILD)/final.v" XCHECK_DIR=$(ECO_OWN_DIR)/xcheck

eco-withdrawn:
	scripts/check_withdrawn.sh $(ECO_BUILD)

# Sign-off of the changed top
# Its layout, references and hand-off join the build, and its sign-off run
# and own checks follow those of the two levels.
SIGNOFF_BUILD += eco-layout $(ECO_BUILD)/synth.v handoff-eco
SIGNOFF_STEPS += signoff-run-ncc_matcher_eco eco-layers errors-proof eco-model-test \
                 eco-flat-timing eco-scan-shift eco-xcheck eco-withdrawn

.PHONY: signoff-run-ncc_matcher_eco
signoff-run-ncc_matcher_eco:
	signoff run signoff/ncc_matcher_eco.toml $(SIGNOFF_FLAGS)

# Picture of the change: used spares, the counter's registers and the new
# wiring by layer (scripts/eco_picture.py), for the run records
$(ECO_BUILD)/change.png: $(ECO_BUILD)/final.def $(ECO_BUILD)/patch.nets.txt $(ECO_BUILD)/patch.spares.txt scripts/eco_picture.py
	python3 scripts/eco_picture.py $< $(ECO_BUILD)/patch.nets.txt $(ECO_BUILD)/patch.spares.txt $(@:.png=.ppm) \
	    $(KIT)/lef/sg13g2_stdcell.lef $(KIT)/lef/RM_IHPSG13_1P_*.lef $(FINAL_VIEWS_DIR)/ncc_correlator.lef
	convert $(@:.png=.ppm) $@

pictures: $(ECO_BUILD)/change.png $(ECO_BUILD)/final.png

$(ECO_BUILD)/final.png: $(ECO_BUILD)/final.def flow/scripts/image.tcl
	FLOW_LEVEL=ncc_matcher FLOW_INPUT=$< FLOW_VIEWS=$(FINAL_VIEWS_DIR) FLOW_OUTPUT=$@ \
	    $(view_run) flow/scripts/image.tcl > $(ECO_BUILD)/final_image.log 2>&1

# Error counter
# scripts/errors_proof.py evaluates the next state of the ring node's
# error_count, behind its clock gate, for every count and every pair of
# error events, against min(count + events, 0xFFFF).
ERRORS_PROOF_RTL ?= $(addprefix $(ECO_SRC)/rtl/,ncc_ring_node.sv ncc_sync.sv ncc_clock_gate.sv)
ERRORS_PROOF_DIR ?= $(ECO_OWN_DIR)/errors

.PHONY: errors-proof
errors-proof: $(if $(filter $(ECO_SRC)/%,$(ERRORS_PROOF_RTL)),$(ECO_SRC)/patched)
	mkdir -p $(ERRORS_PROOF_DIR)
	python3 scripts/errors_proof.py $(ERRORS_PROOF_RTL) --liberty $(CELL_LIB) --out $(ERRORS_PROOF_DIR) \
	    > $(ERRORS_PROOF_DIR)/proof.txt; status=$$?; cat $(ERRORS_PROOF_DIR)/proof.txt; \
	[ $$status -eq 0 ] && tail -n 1 $(ERRORS_PROOF_DIR)/proof.txt | grep -q "^errors-proof: PASS" \
	    || { echo "errors-proof: FAIL (exit $$status)"; exit 1; }

# Model at the error limit
# The model's unit tests on the patched copy, where its error count stops at
# 0xFFFF as the ring node's does. We look for the limit test first, because
# Python 3.11's unittest passes a folder in which it finds no tests.
ECO_MODEL_TESTS ?= $(ECO_SRC)/tests/model

.PHONY: eco-model-test
eco-model-test: $(if $(filter $(ECO_SRC)/%,$(ECO_MODEL_TESTS)),$(ECO_SRC)/patched)
	@[ -f $(ECO_MODEL_TESTS)/test_errors_limit.py ] \
	    || { echo "eco-model-test: FAIL (no test_errors_limit.py in $(ECO_MODEL_TESTS))"; exit 1; }
	PYTHONDONTWRITEBYTECODE=1 python3 -m unittest discover -s $(ECO_MODEL_TESTS); status=$$?; \
	[ $$status -eq 0 ] && echo "eco-model-test: PASS" || { echo "eco-model-test: FAIL (exit $$status)"; exit 1; }

# Planted faults of the change's own checks
# 1.2's wrapping counter must fail the proof of the error counter, and 1.2's
# model the model's limit test, which runs alone beside it.
ECO_FAULT_DIR := $(ECO_OWN_DIR)/faults
ERRORS_WRAPPING_RTL := rtl/ncc_ring_node.sv rtl/ncc_sync.sv rtl/ncc_clock_gate.sv
UNLIMITED_ERRORS_DIR := $(ECO_FAULT_DIR)/unlimited_errors

.PHONY: eco-faults
eco-faults: FAULT_DIR = $(ECO_FAULT_DIR)
eco-faults: $(ECO_SRC)/patched
	rm -rf $(ECO_FAULT_DIR) && mkdir -p $(ECO_FAULT_DIR)
	$(call expect_failure,wrapping_errors,errors-proof ERRORS_PROOF_DIR=$(ECO_FAULT_DIR)/wrapping_errors \
	    ERRORS_PROOF_RTL="$(ERRORS_WRAPPING_RTL)",'^errors-proof: FAIL.* count 0xFFFE .* gives 0x0000')
	mkdir -p $(UNLIMITED_ERRORS_DIR)/model $(UNLIMITED_ERRORS_DIR)/tests/model
	cp model/ncc_model.py $(UNLIMITED_ERRORS_DIR)/model/
	cp $(ECO_SRC)/tests/model/test_errors_limit.py $(UNLIMITED_ERRORS_DIR)/tests/model/
	$(call expect_failure,unlimited_errors,eco-model-test ECO_MODEL_TESTS=$(UNLIMITED_ERRORS_DIR)/tests/model,\
	    '^AssertionError: .*errors limit: after .* expected 0xFFFF')
	python3 scripts/check_handoff_faults.py $(ECO_HANDOFF_DIR) $(ECO_FAULT_DIR)/handoff

own-faults: eco-faults
