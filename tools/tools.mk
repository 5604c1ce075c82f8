# Tools of the flow and their command lines

SYNTH  := gatesyn
PNR    := laypnr
EQUIV  := eqcheck
VIEWER := openroad

THREADS ?= 8

# Synthesis
# tools/synth.tcl reads its inputs from these variables, which the Makefile
# sets for each level.
SYNTH_EFFORT        ?= medium
SYNTH_GATE_MIN_BITS ?= 8
SYNTH_SCAN_MARGIN   ?= 0.18

define synth_run
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(RTL_$(1))' SYNTH_MACROS='$(MACROS_$(1))' \
	SYNTH_BLACKBOX='$(BLOCKS_$(1))' SYNTH_BLOCK_LIBS='$(foreach block,$(BLOCKS_$(1)),$(call block_lib,$(block)))' \
	SYNTH_SDC='constraints/$(1).func.sdc' SYNTH_THREADS='$(THREADS)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	SYNTH_GATE_MIN_BITS='$(SYNTH_GATE_MIN_BITS)' SYNTH_SCAN_MARGIN='$(SYNTH_SCAN_MARGIN)' \
	$(SYNTH) tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	grep -h "FLOW-040" $(2)/synth.log
endef

# Layout stages
# Each stage script finds its level, its input and its folder in the
# environment.
pnr_run = $(PNR) -threads $(THREADS) -no_splash -exit

# Pictures
view_run = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_splash -exit

# Extraction of routed checkpoints
# The open extractor in OpenROAD, as sign-off runs it: the router's own
# extraction reads wires lighter and faster (see tools/README.rst).
EXTRACTOR   := openroad
extract_run  = $(EXTRACTOR) -no_splash -threads 1 -exit

# Stream
# KLayout's Python merges the routed DEF with the cells' layouts: level,
# DEF, GDS out, layouts to merge, LEF of macros and blocks.
STREAM := $(PYTHON_EXE)

define gds_run
	$(STREAM) flow/scripts/gds.py --top $(1) --def $(2) --out $(3) \
	    --tech $(KIT)/sg13g2.lyt --map $(KIT)/sg13g2.map \
	    --lef $(KIT)/lef/sg13g2_tech.lef --lef $(KIT)/lef/sg13g2_stdcell.lef $(foreach lef,$(5),--lef $(lef)) \
	    $(foreach gds,$(4),--gds $(gds))
endef

# Equivalence
# The reference is the RTL as word-level cells, without the scan outputs that
# only the layout drives. The job holds scan_en at 0, and at the top test_mode
# too, their functional values: the shift muxes stay shut, the clock gates,
# whose test enables the scan stage ties to scan_en, follow their enables, and
# the resets go through their synchronizers.
# Where the reference's findings name an x of the RTL, the netlist may take
# any value there, as the reference writer asks.
EQUIV_BUDGET_S ?= 1800

define equiv_reference
	$(SYNTH) ref --top $(1) $(foreach lib,$(3),--lib $(lib)) --remove-port scan_out \
	    --findings $(2)/ref.findings -o $(2)/ref.v $(RTL_$(1)) > $(2)/ref.log 2>&1
endef

define equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(3),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: $$(grep -q '^x ' $(2)/in/ref.findings && echo dont_care || echo free)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "constants: {scan_en: 0$(if $(filter ncc_matcher,$(1)),$(comma) test_mode: 0)}"; \
	  echo "hints: ['in/hints']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	} > $(2)/job.yaml
endef

equiv_run = $(EQUIV) --config job.yaml

# Simulation
# Four-state runs of a bench, which end with a non-zero status on $error.
# Gate-level runs read the kit's cell models without their specify blocks,
# and take their plusargs from a file. Arguments: top, files, defines, log,
# and for gate level the plusargs file.
SIM := poppy

define sim_rtl_run
	$(SIM) sim --top $(1) $(foreach define,$(3),+define+$(define)) $(2) > $(4) 2>&1
endef

define sim_gates_run
	$(SIM) sim -nospecify --top $(1) $(foreach define,$(3),+define+$(define)) -f $(5) $(2) > $(4) 2>&1
endef
