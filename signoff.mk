# Sign-off: every level rebuilt to GDS, the sign-off command on each, and the
# project's own checks of what that command leaves out

ifndef RTL_ncc_matcher
$(error signoff.mk reads the levels' definitions of the Makefile: include it after them)
endif

OWN_DIR := build/own_checks
# Checks that run others call make on the file that included this one.
MAIN_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# Kit models for simulation
# The SRAMs are simulated by the kit's behavioural models; none is on a chain.
KIT_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v
sram_models  = $(foreach macro,$(MACROS_$(1)),$(KIT_MODELS)/sg13g2_sram/verilog/$(macro).v) \
               $(KIT_MODELS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Scan shift, capture and resets
# The chains are traced in the routed netlists, and the bench shifts a lone 1
# and a pseudo-random sequence through each, in shift mode on both clocks.
# Then it captures pseudo-random states, each flop judged by the clock gates
# that the trace finds on its clock path, and pulls each reset pin low in
# test mode. The trace writes the bench's include of peeks into SCAN_DIR.
SCAN_PARTITION_NETLIST ?= build/ncc_correlator/final.v
SCAN_TOP_NETLIST       ?= build/ncc_matcher/final.v
SCAN_DIR               ?= $(OWN_DIR)/scan

scan_netlists_ncc_correlator = $(SCAN_PARTITION_NETLIST)
scan_netlists_ncc_matcher    = $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST)
scan_trace_ncc_correlator    = ncc_correlator $(SCAN_PARTITION_NETLIST)
scan_trace_ncc_matcher       = ncc_matcher $(SCAN_TOP_NETLIST) --block $(SCAN_PARTITION_NETLIST)
scan_defines_ncc_matcher     = SCAN_TOP

define scan_rules
.PHONY: scan-shift-$(1)
scan-shift-$(1):
	rm -rf $(SCAN_DIR)/$(1) && mkdir -p $(SCAN_DIR)/$(1)
	python3 scripts/scan_shift.py trace $$(scan_trace_$(1)) $(SCAN_DIR)/$(1)/chains.args
	$$(call sim_gates_run,ncc_scan_tb,+incdir+$(SCAN_DIR)/$(1) $(CELL_MODELS) $$(call sram_models,$(1)) $$(scan_netlists_$(1)) tests/scan/ncc_scan_tb.sv,\
	    $$(scan_defines_$(1)),$(SCAN_DIR)/$(1)/shift.log,$(SCAN_DIR)/$(1)/chains.args); status=$$$$?; \
	python3 scripts/scan_shift.py check $(1) $(SCAN_DIR)/$(1)/chains.args $(SCAN_DIR)/$(1)/shift.log \
	    && { [ $$$$status -eq 0 ] || { echo "scan-shift $(1): FAIL (the simulator exited with $$$$status)"; exit 1; }; }
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

.PHONY: scan-shift
scan-shift: $(foreach level,$(LEVELS),scan-shift-$(level))

# Control outputs after reset
# The top's RTL, and its routed netlist with the partition's, from an all-X
# start through both resets.
XCHECK_RTL        ?= $(RTL_ncc_matcher) $(filter-out $(RTL_ncc_matcher),$(RTL_ncc_correlator))
XCHECK_NETLISTS   ?= build/ncc_correlator/final.v build/ncc_matcher/final.v
XCHECK_DIR        ?= $(OWN_DIR)/xcheck
xcheck_verdict     = grep "^xcheck" $(1); [ $$status -eq 0 ] && grep -q "^xcheck: PASS" $(1) \
                     || { echo "xcheck $(2): FAIL (exit $$status)"; exit 1; }

.PHONY: xcheck xcheck-rtl xcheck-netlist
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	mkdir -p $(XCHECK_DIR)
	$(call sim_rtl_run,ncc_xcheck_tb,$(CELL_MODELS) $(call sram_models,ncc_matcher) $(XCHECK_RTL) tests/xcheck/ncc_xcheck_tb.sv,,\
	    $(XCHECK_DIR)/rtl.log); status=$$?; $(call xcheck_verdict,$(XCHECK_DIR)/rtl.log,rtl)

xcheck-netlist:
	mkdir -p $(XCHECK_DIR)
	: > $(XCHECK_DIR)/netlist.args
	$(call sim_gates_run,ncc_xcheck_tb,$(CELL_MODELS) $(call sram_models,ncc_matcher) $(XCHECK_NETLISTS) tests/xcheck/ncc_xcheck_tb.sv,,\
	    $(XCHECK_DIR)/netlist.log,$(XCHECK_DIR)/netlist.args); status=$$?; $(call xcheck_verdict,$(XCHECK_DIR)/netlist.log,netlist)

# SRAM read latency
# Each wrapper size on the kit's model, in clk cycles; EXPECTED_LATENCY is
# the specification's figure.
LATENCY_DIR ?= $(OWN_DIR)/latency
SRAM_WRAPPERS := rtl/ncc_sram_512x64.sv rtl/ncc_sram_256x64.sv rtl/ncc_sram_256x48.sv

.PHONY: sram-latency
sram-latency:
	mkdir -p $(LATENCY_DIR)
	$(call sim_rtl_run,ncc_sram_latency_tb,$(call sram_models,ncc_matcher) $(SRAM_WRAPPERS) tests/latency/ncc_sram_latency_tb.sv,\
	    $(LATENCY_DEFINES),$(LATENCY_DIR)/rtl.log); status=$$?; grep "^latency\|^FAIL\|^sram-latency" $(LATENCY_DIR)/rtl.log; \
	[ $$status -eq 0 ] && grep -q "^sram-latency: PASS" $(LATENCY_DIR)/rtl.log || { echo "sram-latency: FAIL (exit $$status)"; exit 1; }

# Normalizer against the model
# The unit bench feeds the normalizer the model's vectors at its full item
# rate and with gaps, and compares every score and its cycle.
NORM_DIR ?= $(OWN_DIR)/normalizer
NORM_RTL ?= rtl/ncc_normalizer.sv

.PHONY: normalizer-test
normalizer-test:
	mkdir -p $(NORM_DIR)
	python3 tests/normalizer/make_vectors.py $(NORM_DIR)/vectors.hex
	$(call sim_rtl_run,ncc_normalizer_tb,$(CELL_MODELS) rtl/ncc_clock_gate.sv $(NORM_RTL) tests/normalizer/ncc_normalizer_tb.sv \
	    +vectors=$(NORM_DIR)/vectors.hex,,$(NORM_DIR)/rtl.log); status=$$?; grep "^normalizer" $(NORM_DIR)/rtl.log | head -5; \
	[ $$status -eq 0 ] && grep -q "^normalizer: PASS" $(NORM_DIR)/rtl.log || { echo "normalizer-test: FAIL (exit $$status)"; exit 1; }

# Paced unload
# The sustained workload with watchers bound inside the sequencer: no pass
# ends before the unload before it and its scores, no lane buffer word is
# overwritten before its lane is fed, and items are two cycles apart.
PACE_RTL ?= $(XCHECK_RTL)
PACE_DIR ?= $(OWN_DIR)/pace
PACE_BENCH := tests/tb/ncc_score_pkg.sv tests/tb/ncc_stream_source.sv tests/tb/ncc_result_sink.sv \
              tests/tb/ncc_ring_host.sv tests/tb/ncc_matcher_tb.sv tests/checks/ncc_watch_count.sv tests/checks/ncc_pace_checks.sv

.PHONY: pace-checks
pace-checks:
	mkdir -p $(PACE_DIR)
	$(call sim_rtl_run,ncc_matcher_tb,+incdir+tests/tb $(CELL_MODELS) $(call sram_models,ncc_matcher) $(PACE_RTL) $(PACE_BENCH) \
	    +test=workload +period_ns=$(CLK_PERIOD),,$(PACE_DIR)/rtl.log); status=$$?; grep "^pace checks\|^FIGURE\|^BENCH\|mismatch: pace" $(PACE_DIR)/rtl.log | head -20; \
	[ $$status -eq 0 ] && grep -q "^pace checks: .* 0 failures" $(PACE_DIR)/rtl.log || { echo "pace-checks: FAIL (exit $$status)"; exit 1; }

# Coarse unload held by the integral build
# The wait_build case with watchers in the sequencer and the normalizer: at
# least one coarse unload must wait for the build, every normalizer score
# and top-4 offer must equal the model's, and the pace watchers must pass.
# The case files are first written again from their generator and must
# equal the committed ones. No input makes the design wait there, so the
# test fails on its first rule, and wait-test-slowed runs it on a copy whose
# integral build is four times slower.
WAIT_RTL   ?= $(XCHECK_RTL)
WAIT_DIR   ?= $(OWN_DIR)/wait
WAIT_CASES ?= tests/cases
WAIT_FILES := wait_build.stream.hex wait_build.expect.hex wait_build.scores.hex
WAIT_BENCH := tests/tb/ncc_score_pkg.sv tests/tb/ncc_stream_source.sv tests/tb/ncc_result_sink.sv \
              tests/tb/ncc_ring_host.sv tests/wait/ncc_wait_pkg.sv tests/checks/ncc_watch_count.sv \
              tests/checks/ncc_pace_checks.sv tests/wait/ncc_wait_watch.sv tests/wait/ncc_wait_tb.sv

.PHONY: wait-test wait-test-slowed
wait-test:
	rm -rf $(WAIT_DIR) && mkdir -p $(WAIT_DIR)/cases
	PYTHONDONTWRITEBYTECODE=1 python3 tests/wait/make_case.py --out $(WAIT_DIR)/cases > $(WAIT_DIR)/make_case.log
	for file in $(WAIT_FILES); do cmp $(WAIT_DIR)/cases/$$file tests/cases/$$file || exit 1; done
	$(call sim_rtl_run,ncc_wait_tb,+incdir+tests/tb $(CELL_MODELS) $(call sram_models,ncc_matcher) $(WAIT_RTL) $(WAIT_BENCH) \
	    +cases_dir=$(WAIT_CASES) +period_ns=$(CLK_PERIOD),,$(WAIT_DIR)/rtl.log); status=$$?; grep "^wait test\|^pace checks\|^BENCH\|mismatch" $(WAIT_DIR)/rtl.log; \
	[ $$status -eq 0 ] && grep -q "^BENCH PASS" $(WAIT_DIR)/rtl.log && ! grep -q "BENCH FAIL" $(WAIT_DIR)/rtl.log \
	    && grep -q "^wait test: [1-9][0-9]* coarse unloads waited" $(WAIT_DIR)/rtl.log \
	    && grep -q "^pace checks: .* 0 failures" $(WAIT_DIR)/rtl.log || { echo "wait-test: FAIL (exit $$status)"; exit 1; }
	@echo "wait-test: PASS"

wait-test-slowed:
	rm -rf $(OWN_DIR)/wait-rtl && mkdir -p $(OWN_DIR)/wait-rtl
	python3 tests/faults/plant_check_fault.py slow_build rtl/ncc_integral.sv $(OWN_DIR)/wait-rtl/ncc_integral.sv
	$(MAKE) -f $(MAIN_MAKEFILE) --no-print-directory wait-test WAIT_DIR=$(OWN_DIR)/wait-slowed \
	    WAIT_RTL="$(subst rtl/ncc_integral.sv,$(OWN_DIR)/wait-rtl/ncc_integral.sv,$(WAIT_RTL))"

# Watchers of the main bench
# The workload with every watcher that the main bench binds, each of which must
# report its count and no failure. The planted faults of own-faults use it.
WATCH_RTL   ?= $(XCHECK_RTL)
WATCH_DIR   ?= $(OWN_DIR)/watch
WATCH_TEST  ?= workload
WATCH_FILES := tests/checks/ncc_watch_count.sv tests/checks/ncc_lane_watch.sv tests/checks/ncc_pace_checks.sv \
               tests/checks/ncc_score_checks.sv tests/units/ncc_unit_checks.sv
WATCH_BENCH := tests/tb/ncc_score_pkg.sv tests/tb/ncc_stream_source.sv tests/tb/ncc_result_sink.sv \
               tests/tb/ncc_ring_host.sv tests/tb/ncc_matcher_tb.sv $(WATCH_FILES)
WATCH_PASS  := 'lane checks: 0 clock phase, 0 lane group, 0 lane set and 0 score word failures' \
               'pace checks: [0-9]* passes ended, [0-9]* normalizer items, 0 failures' \
               'score checks: [1-9][0-9]* scores compared .* 0 failures' \
               'unit checks: [1-9][0-9]* reads .* 0 decimator failures' '^BENCH PASS'

.PHONY: watch-checks
watch-checks:
	mkdir -p $(WATCH_DIR)
	$(call sim_rtl_run,ncc_matcher_tb,+incdir+tests/tb $(CELL_MODELS) $(call sram_models,ncc_matcher) $(WATCH_RTL) $(WATCH_BENCH) \
	    +test=$(WATCH_TEST) +period_ns=$(CLK_PERIOD),,$(WATCH_DIR)/rtl.log); status=$$?; grep "checks: \|^BENCH\|mismatch" $(WATCH_DIR)/rtl.log | head -40; \
	[ $$status -eq 0 ] || { echo "watch-checks: FAIL (exit $$status)"; exit 1; }; \
	for line in $(WATCH_PASS); do grep -q "$$line" $(WATCH_DIR)/rtl.log || { echo "watch-checks: FAIL, no line $$line"; exit 1; }; done; \
	echo "watch-checks: PASS"

# Speed grade
# The designs' clk entries must hold the period of constraints/grade.sdc,
# which scripts/grade.py --write puts there.
GRADE_DESIGNS ?= $(wildcard designs/*.json)

.PHONY: grade-check
grade-check:
	python3 scripts/grade.py --check $(GRADE_DESIGNS)

# A register without its reset
# The sequencer's build_start is the one register whose lost reset survives
# the mutant check in every bench. scripts/unreset_proof.py settles from the
# flattened RTL that taking its reset away changes nothing with test_mode at
# 0: its input is 0 in reset, the reset's synchronizer gives it a clock edge
# in reset, and nothing that it drives looks at it while the reset holds.
UNRESET_RTL ?= $(XCHECK_RTL)
UNRESET_DIR ?= $(OWN_DIR)/unreset
UNRESET_LIBS = $(CELL_LIB) $(foreach macro,$(MACROS_ncc_matcher),$(call sram_lib,$(macro)))

.PHONY: unreset-proof
unreset-proof:
	mkdir -p $(UNRESET_DIR)
	yosys -q -l $(UNRESET_DIR)/yosys.log -p "$(foreach lib,$(UNRESET_LIBS),read_liberty -lib $(lib);) \
	    read_slang $(UNRESET_RTL) --top ncc_matcher; hierarchy -top ncc_matcher; proc; flatten; opt_clean; \
	    write_json $(UNRESET_DIR)/top.json"
	python3 scripts/unreset_proof.py $(UNRESET_DIR)/top.json --register u_sequencer.build_start --reset core_rst_n \
	    --hold test_mode=0 > $(UNRESET_DIR)/proof.txt; status=$$?; cat $(UNRESET_DIR)/proof.txt; \
	[ $$status -eq 0 ] && grep -q "^unreset-proof: PASS" $(UNRESET_DIR)/proof.txt || { echo "unreset-proof: FAIL (exit $$status)"; exit 1; }

# Flat timing
# The top linked with its partitions from the routed netlists, with each
# level's parasitics from the sign-off runs, one corner a session.
FLAT_SPEF              ?= build/signoff
FLAT_PARTITION_NETLIST ?= build/ncc_correlator/final.v
FLAT_TOP_NETLIST       ?= build/ncc_matcher/final.v
FLAT_DIR               ?= $(OWN_DIR)/flat
FLAT_MAX_INSERTION_NS  := 5.1
FLAT_MAX_SKEW_NS       := 0.7

define flat_rules
.PHONY: flat-timing-$(1)
flat-timing-$(1):
	mkdir -p $(FLAT_DIR)
	FLAT_CORNER=$(1) FLAT_SPEF=$$(FLAT_SPEF) FLAT_REPORT=$(FLAT_DIR)/$(1).txt \
	FLAT_PARTITION_NETLIST=$$(FLAT_PARTITION_NETLIST) FLAT_TOP_NETLIST=$$(FLAT_TOP_NETLIST) \
	FLAT_MAX_INSERTION_NS=$(FLAT_MAX_INSERTION_NS) FLAT_MAX_SKEW_NS=$(FLAT_MAX_SKEW_NS) \
	    $$(pnr_run) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1).log 2>&1; status=$$$$?; \
	grep -h "^PASS\|^FAIL\|^flat-timing" $(FLAT_DIR)/$(1).txt; \
	[ $$$$status -eq 0 ] && grep -q "^flat-timing $(1): PASS" $(FLAT_DIR)/$(1).txt \
	    || { tail -5 $(FLAT_DIR)/$(1).log; echo "flat-timing $(1): FAIL (exit $$$$status)"; exit 1; }
endef
$(foreach corner,slow typ fast,$(eval $(call flat_rules,$(corner))))

.PHONY: flat-timing
flat-timing: flat-timing-slow flat-timing-typ flat-timing-fast

# Withdrawn macro in every netlist and DEF built
.PHONY: withdrawn
withdrawn:
	scripts/check_withdrawn.sh $(foreach level,$(LEVELS),build/$(level))

# Planted faults
# Each must turn a passing check into a failing one, with the reason that
# the fault gives.
FAULT_DIR := $(OWN_DIR)/faults

define expect_failure
	@if $(MAKE) -f $(MAIN_MAKEFILE) --no-print-directory $(2) > $(FAULT_DIR)/$(1).txt 2>&1; then \
	    echo "MISSED $(1): the check passed"; exit 1; \
	elif ! grep -q -e $(3) $(FAULT_DIR)/$(1).txt; then \
	    echo "MISSED $(1): the check failed without saying $(3)"; tail -5 $(FAULT_DIR)/$(1).txt; exit 1; \
	else \
	    echo "CAUGHT $(1): $$(grep -m1 -e $(3) $(FAULT_DIR)/$(1).txt | cut -c1-140)"; \
	fi
endef

.PHONY: own-faults
own-faults:
	rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/rtl
	python3 tests/faults/plant_check_fault.py scan_enable_cut build/ncc_correlator/final.v $(FAULT_DIR)/scan_enable_cut.v
	python3 tests/faults/plant_check_fault.py chain_cut build/ncc_correlator/final.v $(FAULT_DIR)/chain_cut.v
	python3 tests/faults/plant_check_fault.py clock_root_delay build/ncc_correlator/final.v $(FAULT_DIR)/clock_root_delay.v
	python3 tests/faults/plant_check_fault.py gate_test_high build/ncc_correlator/final.v $(FAULT_DIR)/gate_test_high.v
	python3 tests/faults/plant_check_fault.py reset_held build/ncc_matcher/final.v $(FAULT_DIR)/reset_held.v
	cp $(XCHECK_RTL) $(FAULT_DIR)/rtl/
	python3 tests/faults/plant_check_fault.py unreset_valid rtl/ncc_result.sv $(FAULT_DIR)/rtl/ncc_result.sv
	$(call expect_failure,scan_enable_cut,scan-shift-ncc_correlator SCAN_PARTITION_NETLIST=$(FAULT_DIR)/scan_enable_cut.v \
	    SCAN_DIR=$(FAULT_DIR)/scan,'^scan chain [0-9]*: .*FAIL$$')
	$(call expect_failure,scan_enable_cut_top,scan-shift-ncc_matcher SCAN_PARTITION_NETLIST=$(FAULT_DIR)/scan_enable_cut.v \
	    SCAN_DIR=$(FAULT_DIR)/scan,'^scan chain [0-9]*: .*FAIL$$')
	$(call expect_failure,gate_test_high,scan-shift-ncc_correlator SCAN_PARTITION_NETLIST=$(FAULT_DIR)/gate_test_high.v \
	    SCAN_DIR=$(FAULT_DIR)/scan,'^scan capture pattern [0-9]* gate [^ ]*: test enable 1 at scan_en 0: FAIL$$')
	$(call expect_failure,reset_held,scan-shift-ncc_matcher SCAN_TOP_NETLIST=$(FAULT_DIR)/reset_held.v \
	    SCAN_DIR=$(FAULT_DIR)/scan,'^scan reset rst_n: [0-9]* of [0-9]* flops at their reset value.*: FAIL$$')
	$(call expect_failure,chain_cut,scan-shift-ncc_correlator SCAN_PARTITION_NETLIST=$(FAULT_DIR)/chain_cut.v \
	    SCAN_DIR=$(FAULT_DIR)/scan,'the chain reaches nothing')
	$(call expect_failure,scan_missing_netlist,scan-shift-ncc_correlator SCAN_PARTITION_NETLIST=$(FAULT_DIR)/none.v \
	    SCAN_DIR=$(FAULT_DIR)/scan,'No such file')
	$(call expect_failure,sram_latency_off,sram-latency LATENCY_DEFINES=EXPECTED_LATENCY=3 LATENCY_DIR=$(FAULT_DIR)/latency,\
	    '^FAIL 512x64: read 0 took 2 cycles')
	$(call expect_failure,unreset_valid,xcheck-rtl XCHECK_RTL="$(addprefix $(FAULT_DIR)/rtl/,$(notdir $(XCHECK_RTL)))" \
	    XCHECK_DIR=$(FAULT_DIR)/xcheck,'^xcheck m_axis_tvalid: unknown')
	$(call expect_failure,clock_root_delay,flat-timing-slow FLAT_PARTITION_NETLIST=$(FAULT_DIR)/clock_root_delay.v \
	    FLAT_DIR=$(FAULT_DIR)/flat,'^FAIL skew/func_slow')
	$(call expect_failure,flat_missing_spef,flat-timing-slow FLAT_SPEF=$(FAULT_DIR)/none FLAT_DIR=$(FAULT_DIR)/flat,'^FAIL spef/')
	python3 tests/faults/plant_check_fault.py positive_saturation rtl/ncc_normalizer.sv $(FAULT_DIR)/rtl/ncc_normalizer.sv
	$(call expect_failure,positive_saturation,normalizer-test NORM_RTL=$(FAULT_DIR)/rtl/ncc_normalizer.sv NORM_DIR=$(FAULT_DIR)/normalizer,\
	    '^normalizer: ')
	python3 tests/faults/plant_check_fault.py items_every_cycle rtl/ncc_sequencer.sv $(FAULT_DIR)/rtl/ncc_sequencer.sv
	$(call expect_failure,items_every_cycle,pace-checks PACE_RTL="$(subst rtl/ncc_sequencer.sv,$(FAULT_DIR)/rtl/ncc_sequencer.sv,$(XCHECK_RTL))" \
	    PACE_DIR=$(FAULT_DIR)/pace,'pace checks: two normalizer items')
	python3 tests/faults/plant_check_fault.py divisor_bit rtl/ncc_normalizer.sv $(FAULT_DIR)/rtl/ncc_normalizer.sv
	$(call expect_failure,divisor_bit,watch-checks WATCH_RTL="$(subst rtl/ncc_normalizer.sv,$(FAULT_DIR)/rtl/ncc_normalizer.sv,$(XCHECK_RTL))" \
	    WATCH_DIR=$(FAULT_DIR)/watch WATCH_TEST=cases,'score checks: cycle')
	python3 tests/faults/plant_check_fault.py decimator_odd_rows rtl/ncc_decimator.sv $(FAULT_DIR)/rtl/ncc_decimator.sv
	$(call expect_failure,decimator_odd_rows,watch-checks WATCH_RTL="$(subst rtl/ncc_decimator.sv,$(FAULT_DIR)/rtl/ncc_decimator.sv,$(XCHECK_RTL))" \
	    WATCH_DIR=$(FAULT_DIR)/watch,'unit checks: 1 decimator line gates open')
	python3 tests/faults/plant_check_fault.py lane_gate_open rtl/ncc_lane.sv $(FAULT_DIR)/rtl/ncc_lane.sv
	$(call expect_failure,lane_gate_open,watch-checks WATCH_RTL="$(subst rtl/ncc_lane.sv,$(FAULT_DIR)/rtl/ncc_lane.sv,$(XCHECK_RTL))" \
	    WATCH_DIR=$(FAULT_DIR)/watch,'partition [0-3]: lanes [0-9a-f]* clocked at the end')
	$(foreach fault,unreset_queued_valid:ncc_sequencer unreset_stage_valid:ncc_integral single_stage_sync:ncc_reset_sync,\
	    mkdir -p $(FAULT_DIR)/$(word 1,$(subst :, ,$(fault))) && python3 tests/faults/plant_check_fault.py $(word 1,$(subst :, ,$(fault))) \
	    rtl/$(word 2,$(subst :, ,$(fault))).sv $(FAULT_DIR)/$(word 1,$(subst :, ,$(fault)))/$(word 2,$(subst :, ,$(fault))).sv &&) true
	$(call expect_failure,unreset_queued_valid,unreset-proof UNRESET_DIR=$(FAULT_DIR)/unreset_queued_valid \
	    UNRESET_RTL="$(subst rtl/ncc_sequencer.sv,$(FAULT_DIR)/unreset_queued_valid/ncc_sequencer.sv,$(XCHECK_RTL))",\
	    'the data input of u_sequencer.build_start is x')
	$(call expect_failure,unreset_stage_valid,unreset-proof UNRESET_DIR=$(FAULT_DIR)/unreset_stage_valid \
	    UNRESET_RTL="$(subst rtl/ncc_integral.sv,$(FAULT_DIR)/unreset_stage_valid/ncc_integral.sv,$(XCHECK_RTL))",\
	    'stage2_valid D reads u_sequencer.build_start while the reset is asserted')
	$(call expect_failure,single_stage_sync,unreset-proof UNRESET_DIR=$(FAULT_DIR)/single_stage_sync \
	    UNRESET_RTL="$(subst rtl/ncc_reset_sync.sv,$(FAULT_DIR)/single_stage_sync/ncc_reset_sync.sv,$(XCHECK_RTL))",\
	    'the input is the constant 1')
	sed 's/"period_ns": [0-9.]*, "target_ns": [0-9.]*}/"period_ns": 8.333, "target_ns": 8.333}/' designs/ncc_matcher.json \
	    > $(FAULT_DIR)/ungraded.json
	$(call expect_failure,ungraded_design,grade-check GRADE_DESIGNS=$(FAULT_DIR)/ungraded.json,'^grade: FAIL .*ungraded.json: clk period 8.333')
	python3 scripts/check_handoff_faults.py $(HANDOFF_DIR) $(FAULT_DIR)/handoff

# Sign-off
# Every level is rebuilt to GDS with its views and hand-off. Then the
# sign-off command runs whole on the partition and on the top, one at a
# time, and the project's checks follow whatever it gave; -k runs every step
# and fails the target if any fails. The command's runs stand in recipes of
# their own, so that make -n only prints them.
SIGNOFF_BUILD := $(foreach level,$(LEVELS),build/$(level)/final.gds) views handoff
SIGNOFF_STEPS := $(foreach level,$(LEVELS),signoff-run-$(level)) grade-check scan-shift xcheck sram-latency normalizer-test pace-checks \
                 unreset-proof flat-timing withdrawn

.PHONY: signoff $(foreach level,$(LEVELS),signoff-run-$(level))
signoff:
	$(MAKE) -f $(MAIN_MAKEFILE) $(SIGNOFF_BUILD)
	$(MAKE) -f $(MAIN_MAKEFILE) -j1 -k $(SIGNOFF_STEPS)

# SIGNOFF_FLAGS=--release holds the release bars.
SIGNOFF_FLAGS ?=

$(foreach level,$(LEVELS),signoff-run-$(level)): signoff-run-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS)
