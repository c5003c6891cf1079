# Tool commands

# Tools
SYNTH = gatesyn
EQCHECK = eqcheck
SIM = poppy
PNR = laypnr

# Synthesis settings
# Synthesis maps at the slow corner, with LVT and RVT cells only, at high effort on 7 threads.
SYNTH_CORNER ?= SS
SYNTH_VTS ?= LVT RVT
# Pinned with the layout's threads (see the Makefile)
override SYNTH_THREADS := 7
SYNTH_EFFORT ?= high

# Libraries of the synthesis corner
# The SRAMs' typical views come last, because the first library sets the units.
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS), \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(SYNTH_CORNER)_nldm_220123.lib \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(SYNTH_CORNER)_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(SYNTH_CORNER)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(SYNTH_CORNER)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(SYNTH_CORNER)_nldm_211120.lib.gz) \
  $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Libraries of the layout proofs
# The clock-tree stage gives the divided clocks' cells SLVT masters, so the routed netlists need those too.
LAYOUT_VTS ?= LVT RVT SLVT
LAYOUT_LIBS = $(foreach vt,$(LAYOUT_VTS), \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(SYNTH_CORNER)_nldm_220123.lib \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(SYNTH_CORNER)_nldm_220122.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(SYNTH_CORNER)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(SYNTH_CORNER)_nldm_211120.lib.gz \
  $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(SYNTH_CORNER)_nldm_211120.lib.gz) \
  $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib \
  $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Settings that the stamps record
SYNTH_SETTINGS = $(shell $(SYNTH) --version 2>/dev/null | head -1) $(SYNTH_CORNER) $(SYNTH_VTS) $(SYNTH_EFFORT)

# Synthesize a level
# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,BLACK_BOXES,EXTRA_LIBS)
define synthesize
	mkdir -p $(4)
	$(SYNTH) tools/synth.tcl top=$(1) files=$(2) sdc=$(3) out=$(4) 'libs=$(strip $(SYNTH_LIBS))' \
	  'vts=$(SYNTH_VTS)' threads=$(SYNTH_THREADS) effort=$(SYNTH_EFFORT) 'blackbox=$(5)' 'extra_libs=$(6)' \
	  2>&1 | tee $(4)/$(1).log
endef

# Prove a synthesized netlist equal to the RTL
# The checker refuses paths through the build link and inputs in its own folder, so it runs in the real folder
# with the netlist, the reference and the synthesis stages one folder below.
# $(call prove,TOP,FILE_LIST,NETLIST,STAGES,WORK_DIR,CLOCKS,BLACK_BOXES)
EQUIVALENCE_SCRIPTS = tools/eqcheck_job.tcl tools/tools.mk
EQCHECK_WALL_S ?= 3600
EQCHECK_GOLDEN_X ?= free
EQUIVALENCE_SETTINGS = $(shell $(SYNTH) --version 2>/dev/null | head -1) $(shell $(EQCHECK) --version 2>/dev/null | head -1) \
  $(SYNTH_VTS) $(EQCHECK_GOLDEN_X)
define prove
	rm -rf $(5)
	mkdir -p $(5)/in
	cp $(3) $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	$(SYNTH) ref --top $(1) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) \
	  --findings $(5)/in/ref.findings -o $(5)/in/ref.v -f $(2) 2>&1 | tee $(5)/reference.log
	tclsh tools/eqcheck_job.tcl top=$(1) 'clocks=$(6)' 'libs=$(SYNTH_LIBS)' findings=$(5)/in/ref.findings \
	  golden_x=$(EQCHECK_GOLDEN_X) wall=$(EQCHECK_WALL_S) threads=$(SYNTH_THREADS) > $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQCHECK) --config job.yaml 2>&1 | tee verdict.txt
endef

# Run a layout stage
# The flow sources LAYOUT_HOOKS for the router's own options; without it the flow keeps to OpenROAD's.
# $(call place_and_route,SCRIPT,LOG)
LAYOUT_HOOKS = tools/layout_hooks.tcl
place_and_route = LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(PNR) -no_init -no_splash -threads $(THREADS) -log $(2) -exit $(1)

# Settings that a layout stamp records
LAYOUT_SETTINGS = $(shell $(PNR) --version 2>/dev/null | head -1)

# Simulate one testbench run
# $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG)
SIM_SEED ?= 1
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED) $(3) 2>&1 | tee $(4)

# Versions for the build record
tool-versions:
	@for tool in $(SYNTH) $(EQCHECK) $(SIM) $(PNR); do $$tool --version 2>&1 | head -1; done

.PHONY: tool-versions

# Simulator options of the project's checks
# Checks build with their own thread count; netlists run without specify blocks.
CHECK_THREADS ?= 4
CHECK_SIM_OPTIONS = --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
GATE_SIM_OPTIONS = -nospecify -D GATE_LEVEL

# Prove a layout's netlist equal to the RTL
# The netlist is written from the stage's database. Its chains are stitched, so scan_en is held low and the
# scan outputs, which the RTL ties low, are taken off both designs.
# $(call prove_layout,TOP,FILE_LIST,DATABASE,STAGES,WORK_DIR,CLOCKS,BLACK_BOXES)
define prove_layout
	rm -rf $(5)
	mkdir -p $(5)/in
	LAYOUT_DB=$(3) NETLIST_OUT=$(5)/layout.v $(call place_and_route,scripts/write_netlist.tcl,$(5)/write_netlist.log) > /dev/null
	python3 tools/drop_ports.py $(5)/layout.v scan_out > $(5)/in/net.v
	cp -r $(4) $(5)/in/stages
	$(SYNTH) ref --top $(1) $(foreach lib,$(LAYOUT_LIBS),--lib $(lib)) $(foreach box,$(7),--blackbox $(box)) \
	  --remove-port scan_out --findings $(5)/in/ref.findings -o $(5)/in/ref.v -f $(2) 2>&1 | tee $(5)/reference.log
	tclsh tools/eqcheck_job.tcl top=$(1) 'clocks=$(6)' 'libs=$(LAYOUT_LIBS)' findings=$(5)/in/ref.findings \
	  golden_x=$(EQCHECK_GOLDEN_X) wall=$(EQCHECK_WALL_S) threads=$(SYNTH_THREADS) scan=1 > $(5)/job.yaml
	cd $$(realpath $(5)) && $(EQCHECK) --config job.yaml 2>&1 | tee verdict.txt
endef
