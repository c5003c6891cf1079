# Project checks

# Settings
# The checks judge what the flow has built and build nothing themselves, so a check whose inputs are missing
# fails. Simulations and router sessions take at most CHECK_THREADS threads.
CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
LAYOUT_STAGES ?= place cts route eco
CHECK_LAYOUT ?= yes
PORT_SYNTH_NETLIST = $(BUILD)/vcarb_port/synth/vcarb_port.v
TOP_SYNTH_NETLIST = $(BUILD)/vcarb/synth/vcarb.v
PORT_CHAINS = $(BUILD)/vcarb_port/scan/chains.txt
TOP_CHAINS = $(BUILD)/vcarb/scan/chains.txt
LAYOUT_NETLISTS = $(CHECKS_DIR)/layout
CHAIN_LENGTHS = python3 scripts/scan_lengths.py --port $(PORT_CHAINS) --top $(TOP_CHAINS)

# Inputs that the self-test replaces with bad ones
DIVIDER_SWAP ?=
RESET_X_SWAP ?=
WORKLOAD_SWAP ?=
SLVT_NETLISTS ?= vcarb_port=$(LAYOUT_NETLISTS)/vcarb_port.v vcarb=$(LAYOUT_NETLISTS)/vcarb.v
SCAN_PORT_NETLIST ?= $(LAYOUT_NETLISTS)/vcarb_port.v
SCAN_TOP_NETLIST ?= $(LAYOUT_NETLISTS)/vcarb.v
UTILIZATION_PORT_FLOORPLAN ?= $(BUILD)/vcarb_port/floorplan/floorplan.def
UTILIZATION_PORT_PLACED ?= $(BUILD)/vcarb_port/place/place.def
UTILIZATION_TOP_PLACED ?= $(BUILD)/vcarb/place/place.def
PINS_PORT_LIST ?= flow/pins_vcarb_port.txt
PINS_TOP_LIST ?= flow/pins_vcarb.txt

# Run a simulation and judge it by the testbench's PASS and FAIL lines
# $(call check_sim,FILE_LIST,TOP,OPTIONS,LOG,WORD,NAME)
check_sim = echo "$(6): simulating $(2), log in $(4)"; \
  if $(call simulate,$(1),$(2),$(CHECK_SIM_OPTIONS) $(3),$(4)) && grep -q '^$(5) PASS' $(4) \
    && ! grep -q '$(5) FAIL' $(4); then echo "PASS $(6)"; else echo "FAIL $(6): see $(4)"; exit 1; fi

# Latest layout stage of a level, or nothing
# The shell looks, because make's own cache of folders misses databases written earlier in the same run.
latest_stage = $(lastword $(foreach stage,$(LAYOUT_STAGES),$(shell test -f $(BUILD)/$(1)/$(stage)/$(stage).odb && echo $(stage))))

# Netlists of the latest layout stages
# $(call layout_netlist,LEVEL)
define layout_netlist
stage="$(call latest_stage,$(1))"; \
if [ -z "$$stage" ]; then echo "FAIL check-layout-netlists: $(1) has no database of the stages $(LAYOUT_STAGES)"; exit 1; fi; \
rm -f $(LAYOUT_NETLISTS)/$(1).v; \
echo "check-layout-netlists: $(1) from $(BUILD)/$(1)/$$stage/$$stage.odb"; \
if ! LAYOUT_DB=$(BUILD)/$(1)/$$stage/$$stage.odb NETLIST_OUT=$(LAYOUT_NETLISTS)/$(1).v \
  $(call place_and_route,scripts/write_netlist.tcl,$(LAYOUT_NETLISTS)/$(1).log) > /dev/null \
  || [ ! -s $(LAYOUT_NETLISTS)/$(1).v ]; then \
  echo "FAIL check-layout-netlists: no netlist from $(BUILD)/$(1)/$$stage/$$stage.odb, see $(LAYOUT_NETLISTS)/$(1).log"; \
  exit 1; \
fi; \
echo "$$stage" > $(LAYOUT_NETLISTS)/$(1).stage;
endef

check-layout-netlists: THREADS = $(CHECK_THREADS)
check-layout-netlists:
	@mkdir -p $(LAYOUT_NETLISTS)
	@$(call layout_netlist,vcarb_port) $(call layout_netlist,vcarb)

# Divider phase
# The RTL always runs. Once both levels have a layout, the same testbench also runs on their netlists, with
# the ones and X shifted through the whole length of every chain.
check-divider-phase:
	@mkdir -p $(CHECKS_DIR)/divider
	@python3 scripts/sim_files.py rtl --output $(CHECKS_DIR)/divider/rtl.f $(foreach swap,$(DIVIDER_SWAP),--swap $(swap)) \
	  --add tests/divider/vcarb_divider_tb.sv
	@$(call check_sim,$(CHECKS_DIR)/divider/rtl.f,vcarb_divider_tb,,$(CHECKS_DIR)/divider/rtl.log,DIVIDER,check-divider-phase on the RTL)
	@if [ -n "$(call latest_stage,vcarb_port)" ] && [ -n "$(call latest_stage,vcarb)" ]; then \
	  $(MAKE) --no-print-directory check-layout-netlists || exit 1; \
	  longest=$$($(CHAIN_LENGTHS) --longest) || { echo "FAIL check-divider-phase: no chain lengths"; exit 1; }; \
	  python3 scripts/sim_files.py netlist --output $(CHECKS_DIR)/divider/netlist.f \
	    --netlist $(LAYOUT_NETLISTS)/vcarb.v --netlist $(LAYOUT_NETLISTS)/vcarb_port.v \
	    --add tests/divider/vcarb_divider_tb.sv || exit 1; \
	  $(call check_sim,$(CHECKS_DIR)/divider/netlist.f,vcarb_divider_tb,$(GATE_SIM_OPTIONS) +shift_cycles=$$((longest + 16)),$(CHECKS_DIR)/divider/netlist.log,DIVIDER,check-divider-phase on the layout netlists); \
	else \
	  echo "check-divider-phase: note: not run on a netlist, because a level has no layout database yet"; \
	fi

# Control outputs after reset
# The RTL always runs; the synthesized netlists run when both exist.
check-reset-x:
	@mkdir -p $(CHECKS_DIR)/reset_x
	@python3 scripts/sim_files.py rtl --output $(CHECKS_DIR)/reset_x/rtl.f $(foreach swap,$(RESET_X_SWAP),--swap $(swap)) \
	  --add tests/reset_x/vcarb_reset_x_tb.sv
	@$(call check_sim,$(CHECKS_DIR)/reset_x/rtl.f,vcarb_reset_x_tb,,$(CHECKS_DIR)/reset_x/rtl.log,RESET_X,check-reset-x on the RTL)
	@if [ -f $(TOP_SYNTH_NETLIST) ] && [ -f $(PORT_SYNTH_NETLIST) ]; then \
	  newer=$$(find rtl -name '*.sv' \( -newer $(TOP_SYNTH_NETLIST) -o -newer $(PORT_SYNTH_NETLIST) \) | wc -l); \
	  if [ "$$newer" -gt 0 ]; then echo "check-reset-x: note: $$newer RTL files are newer than the synthesized netlists"; fi; \
	  python3 scripts/sim_files.py netlist --output $(CHECKS_DIR)/reset_x/netlist.f \
	    --netlist $(TOP_SYNTH_NETLIST) --netlist $(PORT_SYNTH_NETLIST) --add tests/reset_x/vcarb_reset_x_tb.sv || exit 1; \
	  $(call check_sim,$(CHECKS_DIR)/reset_x/netlist.f,vcarb_reset_x_tb,$(GATE_SIM_OPTIONS),$(CHECKS_DIR)/reset_x/netlist.log,RESET_X,check-reset-x on the synthesized netlists); \
	elif [ -f $(TOP_SYNTH_NETLIST) ] || [ -f $(PORT_SYNTH_NETLIST) ]; then \
	  echo "FAIL check-reset-x: only one of $(TOP_SYNTH_NETLIST) and $(PORT_SYNTH_NETLIST) exists"; exit 1; \
	else \
	  echo "check-reset-x: note: no synthesized netlist yet, so only the RTL was simulated"; \
	fi

# SLVT share of the final netlists
check-slvt: $(if $(filter yes,$(CHECK_LAYOUT)),check-layout-netlists)
	@python3 scripts/check_slvt.py $(foreach netlist,$(SLVT_NETLISTS),--netlist $(netlist))

# Throughput at the smallest window
# It runs the testbench copy with the added tests, as the bench does.
check-workload-depth10: bench-sources
	@mkdir -p $(CHECKS_DIR)/depth10
	@python3 scripts/patch_copy.py --file rtl/vcarb_pkg.sv --regex 'WINDOW_DEPTH = \d+;' --replace 'WINDOW_DEPTH = 10;' \
	  --out $(CHECKS_DIR)/depth10/rtl
	@python3 scripts/sim_files.py rtl --bench --design $(BENCH_DESIGN) --output $(CHECKS_DIR)/depth10/files.f \
	  --swap rtl/vcarb_pkg.sv=$(CHECKS_DIR)/depth10/rtl/vcarb_pkg.sv $(foreach swap,$(WORKLOAD_SWAP),--swap $(swap))
	@echo "check-workload-depth10: simulating +test=workload at WINDOW_DEPTH 10, log in $(CHECKS_DIR)/depth10/workload.log"
	@top=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(BENCH_DESIGN)); \
	if ! $(call simulate,$(CHECKS_DIR)/depth10/files.f,$$top,$(CHECK_SIM_OPTIONS) +test=workload,$(CHECKS_DIR)/depth10/workload.log) > /dev/null; then \
	  echo "FAIL check-workload-depth10: the simulation stopped, see $(CHECKS_DIR)/depth10/workload.log"; exit 1; \
	fi
	@python3 scripts/check_workload.py $(CHECKS_DIR)/depth10/workload.log --label check-workload-depth10

# The tests added for release 1.4 at the smallest window
# The committed runs that hold them fill the windows for a depth of 16, so the three tests run alone here, by the
# run names that the last patch of tests/bench adds.
MENDS_SWAP ?=
MENDS_TESTS = tcmap_move weight_credit axil_core_reset

check-mends-depth10: bench-sources
	@mkdir -p $(CHECKS_DIR)/mends10
	@python3 scripts/patch_copy.py --file rtl/vcarb_pkg.sv --regex 'WINDOW_DEPTH = \d+;' --replace 'WINDOW_DEPTH = 10;' \
	  --out $(CHECKS_DIR)/mends10/rtl
	@python3 scripts/sim_files.py rtl --bench --design $(BENCH_DESIGN) --output $(CHECKS_DIR)/mends10/files.f \
	  --swap rtl/vcarb_pkg.sv=$(CHECKS_DIR)/mends10/rtl/vcarb_pkg.sv $(foreach swap,$(MENDS_SWAP),--swap $(swap))
	@top=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(BENCH_DESIGN)); \
	failed=""; \
	for test in $(MENDS_TESTS); do \
	  ( $(call check_sim,$(CHECKS_DIR)/mends10/files.f,$$top,+test=$$test,$(CHECKS_DIR)/mends10/$$test.log,BENCH,check-mends-depth10 $$test) ) \
	    || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL check-mends-depth10:$$failed at WINDOW_DEPTH 10"; exit 1; fi; \
	echo "PASS check-mends-depth10: $(MENDS_TESTS) at WINDOW_DEPTH 10"

# Scan shift through every chain of the layout netlists
check-scan-shift: $(if $(filter yes,$(CHECK_LAYOUT)),check-layout-netlists)
	@mkdir -p $(CHECKS_DIR)/scan
	@python3 scripts/sim_files.py netlist --output $(CHECKS_DIR)/scan/files.f \
	  --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PORT_NETLIST) --add tests/scan_shift/vcarb_scan_tb.sv
	@lengths=$$($(CHAIN_LENGTHS)) || { echo "FAIL check-scan-shift: no chain lengths"; exit 1; }; \
	echo "check-scan-shift: chain lengths $$lengths"; \
	$(call check_sim,$(CHECKS_DIR)/scan/files.f,vcarb_scan_tb,$(GATE_SIM_OPTIONS) $$lengths,$(CHECKS_DIR)/scan/scan.log,SCAN,check-scan-shift)

# Frozen pins
# Every signal pin of each level's routed layout stands, to the nanometre, where its frozen list has it.
check-pins:
	@python3 scripts/check_pins.py --level vcarb_port --def $(BUILD)/vcarb_port/eco/eco.def --pins $(PINS_PORT_LIST)
	@python3 scripts/check_pins.py --level vcarb --def $(BUILD)/vcarb/eco/eco.def --pins $(PINS_TOP_LIST)

# Rails fed by the grid
# Every M1 rail segment of each level's routed layout, with the M2 rail joined to it, takes at least one via up
# to a strap, and runs no further than RAILS_DEAD_END past its last via. The limit is a quarter of the 5.4 um
# M5 strap pitch, the stretch whose resistance equals that of a rail's midpoint between two straps.
RAILS_TECH_LEF ?= $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
RAILS_DEAD_END ?= 1.35
RAILS_PORT_DEF ?= $(BUILD)/vcarb_port/eco/eco.def
RAILS_TOP_DEF ?= $(BUILD)/vcarb/eco/eco.def

check-rails-port:
	@mkdir -p $(CHECKS_DIR)/rails
	@python3 scripts/check_rails.py --level vcarb_port --def $(RAILS_PORT_DEF) --lef $(RAILS_TECH_LEF) \
	  --max-dead-end $(RAILS_DEAD_END) --report $(CHECKS_DIR)/rails/vcarb_port.tsv

check-rails-top:
	@mkdir -p $(CHECKS_DIR)/rails
	@python3 scripts/check_rails.py --level vcarb --def $(RAILS_TOP_DEF) --lef $(RAILS_TECH_LEF) \
	  --max-dead-end $(RAILS_DEAD_END) --report $(CHECKS_DIR)/rails/vcarb.tsv

# Utilization and the notch
# scripts/check_floorplan.py holds the partition to 56% +- 2 at floorplan among its other checks; this check
# reuses its readers, holds the partition to 56% +- 1, reports the placed figures and fails on a cell in the notch.
check-utilization:
	@python3 scripts/check_utilization.py --port-floorplan $(UTILIZATION_PORT_FLOORPLAN) \
	  --port-placed $(UTILIZATION_PORT_PLACED) --top-placed $(UTILIZATION_TOP_PLACED) \
	  --port-lef $(PORT_VIEWS)/vcarb_port.lef

# Spare cells
# Each level's routed layout holds the spare groups of the scan stage. The check reads the cell abstracts for
# sizes and pin directions, and traces clocks up to the roots below, which are where the functional constraints
# create each clock: clk_core at each level's clk_core port, clk_port at the partition's clk_port_in port and
# clk_ctl at the output of the top's control clock mux. The spares' share of the cell area is reported, and
# judged only when SPARE_SHARE_MIN or SPARE_SHARE_MAX is set.
SPARES_PORT_DEF ?= $(BUILD)/vcarb_port/eco/eco.def
SPARES_TOP_DEF ?= $(BUILD)/vcarb/eco/eco.def
SPARE_RADIUS ?= 30
SPARE_SHARE_MIN ?=
SPARE_SHARE_MAX ?=
SPARE_OPTIONS = --radius $(SPARE_RADIUS) $(if $(SPARE_SHARE_MIN),--share-min $(SPARE_SHARE_MIN)) \
  $(if $(SPARE_SHARE_MAX),--share-max $(SPARE_SHARE_MAX)) $(foreach lef,$(CELL_LEFS),--lef $(lef))

check-spares-port:
	@python3 scripts/check_spares.py --level vcarb_port --def $(SPARES_PORT_DEF) $(SPARE_OPTIONS) \
	  --lef $(ASAP7_LEF_DIR)/fakeregfile_64x64.lef --domain clk_core=clk_core --domain clk_port=clk_port_in

check-spares-top:
	@python3 scripts/check_spares.py --level vcarb --def $(SPARES_TOP_DEF) $(SPARE_OPTIONS) \
	  --lef $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef --lef $(PORT_VIEWS)/vcarb_port.lef \
	  --domain clk_core=clk_core --domain clk_ctl=u_ctl_clock_mux.u_mux/Y

# Digests of the base layouts
# The base layouts are frozen from release 1.4. base-digest writes the digests of the current grade's routed
# layouts, and check-base-digest compares them with the committed record; make signoff and CI run it after
# the checks.
BASE_DIGEST_RECORD ?= runs/base_digests.txt
BASE_DIGEST_LEVELS ?= vcarb_port vcarb
BASE_DIGEST_PORT_DEF ?= $(BUILD)/vcarb_port/eco/eco.def
BASE_DIGEST_TOP_DEF ?= $(BUILD)/vcarb/eco/eco.def
base_digest_def = $(if $(filter vcarb_port,$(1)),$(BASE_DIGEST_PORT_DEF),$(BASE_DIGEST_TOP_DEF))

base-digest:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/base_digest.txt
	@$(foreach level,$(BASE_DIGEST_LEVELS),python3 scripts/layout_digest.py --def $(call base_digest_def,$(level)) \
	  --key $(level)_$(GRADE) --output $(CHECKS_DIR)/base_digest.txt || exit 1;)

check-base-digest:
	@status=0; \
	$(foreach level,$(BASE_DIGEST_LEVELS),python3 scripts/layout_digest.py --def $(call base_digest_def,$(level)) \
	  --key $(level)_$(GRADE) --record $(BASE_DIGEST_RECORD) || status=1;) \
	exit $$status

# Design descriptions of the 1.25 GHz grade against the default grade's
GRADE_DESIGN_DIR ?= designs
check-grade-designs:
	@for design in $(GRADE_DESIGNS); do \
	  python3 scripts/grade_design.py --check --grade 1250 --design designs/$$design.json \
	    --output $(GRADE_DESIGN_DIR)/$${design}_1250.json || exit 1; \
	done

# Flat design across the hierarchy
# The clock tree and flat timing checks link the top's routed netlist with the partition's, read each
# level's parasitics (the partition's for every instance) and time both modes of the top's constraints at
# the sign-off corners. A miss fails unless the open items list its key.
FLAT_TOP_NETLIST ?= $(BUILD)/vcarb/eco/eco.v
FLAT_TOP_SPEF ?= $(BUILD)/vcarb/eco/eco.spef
FLAT_PORT_NETLIST ?= $(BUILD)/vcarb_port/eco/eco.v
FLAT_PORT_SPEF ?= $(BUILD)/vcarb_port/eco/eco.spef
FLAT_FUNC_SDC ?= constraints/vcarb_func.sdc
FLAT_SHIFT_SDC ?= constraints/vcarb_shift.sdc
FLAT_CORNERS ?= SS FF
OPEN_ITEMS ?= signoff/pending
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PORT_NETLIST) $(FLAT_PORT_SPEF) $(FLAT_FUNC_SDC) $(FLAT_SHIFT_SDC)
FLAT_ENV = TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) PORT_NETLIST=$(FLAT_PORT_NETLIST) \
  PORT_SPEF=$(FLAT_PORT_SPEF) FUNC_SDC=$(FLAT_FUNC_SDC) SHIFT_SDC=$(FLAT_SHIFT_SDC) FLAT_CORNERS='$(FLAT_CORNERS)'
FLAT_PROGRESS = grep --line-buffered -E '^(flat|clock_tree|flat_timing|port_clock_latency):|^Error'

# $(call flat_session,NAME,SCRIPT,LOG,SETTINGS)
define flat_session
for file in $(FLAT_INPUTS); do \
  if [ ! -s $$file ]; then echo "FAIL $(1): $$file is missing"; exit 1; fi; \
done; \
echo "$(1): timing the flat design, log in $(3)"; \
if ! $(FLAT_ENV) $(4) $(call place_and_route,$(2),$(3)) | $(FLAT_PROGRESS); then \
  echo "FAIL $(1): the router session stopped, see $(3)"; exit 1; \
fi
endef

# Clock tree of the flat design
# The arrivals at every register and SRAM clock pin are measured from the clk_core pin, and the judge holds
# them to the insertion and skew limits. CLOCK_TREE_CASE names a file of arrivals to judge in place of a
# measurement.
CLOCK_TREE_DIR = $(CHECKS_DIR)/clock_tree
CLOCK_TREE_CASE ?=
CLOCK_PAIR_PATHS ?= 16

check-clock-tree: THREADS = $(CHECK_THREADS)
check-clock-tree:
	@mkdir -p $(CLOCK_TREE_DIR)
	@if [ -z "$(CLOCK_TREE_CASE)" ]; then \
	  $(call flat_session,check-clock-tree,scripts/clock_tree.tcl,$(CLOCK_TREE_DIR)/arrivals.log,CLOCK_ARRIVALS=$(CLOCK_TREE_DIR)/arrivals.txt CLOCK_PAIR_PATHS=$(CLOCK_PAIR_PATHS)); \
	fi
	@status=0; \
	tclsh scripts/clock_tree_judge.tcl $(or $(CLOCK_TREE_CASE),$(CLOCK_TREE_DIR)/arrivals.txt) $(OPEN_ITEMS) \
	  > $(CLOCK_TREE_DIR)/clock_tree.txt || status=$$?; \
	cat $(CLOCK_TREE_DIR)/clock_tree.txt; \
	exit $$status

# Clock latency at the partitions' clock pins
# A measurement, not a check: the partition's constraints take clk_port_in's early and late source latency
# from the differences it writes, as the top delivers them with the derates of flat timing.
PORT_LATENCY_DIR = $(CHECKS_DIR)/port_clock_latency

port-clock-latency: THREADS = $(CHECK_THREADS)
port-clock-latency:
	@mkdir -p $(PORT_LATENCY_DIR)
	@$(call flat_session,port-clock-latency,scripts/port_clock_latency.tcl,$(PORT_LATENCY_DIR)/latency.log,PORT_LATENCY_OUT=$(PORT_LATENCY_DIR)/latency.txt)
	@cat $(PORT_LATENCY_DIR)/latency.txt

# Flat timing
# Setup and hold of every scene, and every path between clk_core and the divided clocks, are held to zero
# slack and printed beside the top's own timing on the partition's views and sign-off's last report. The
# partition is also timed alone on its own constraints, and its worst path between clk_core and clk_port in
# each direction may read at most 1 ps more slack than the same registers have in the flat design.
FLAT_TIMING_DIR = $(CHECKS_DIR)/flat_timing
FLAT_VIEW_SUMMARY ?= $(BUILD)/vcarb/eco/summary.txt
FLAT_SIGNOFF_REPORT ?= build/signoff/vcarb$(GRADE_SUFFIX)/report.json
FLAT_PORT_FUNC_SDC ?= constraints/vcarb_port_func.sdc
FLAT_PORT_SHIFT_SDC ?= constraints/vcarb_port_shift.sdc
PORT_PAIR_INPUTS = $(FLAT_PORT_NETLIST) $(FLAT_PORT_SPEF) $(FLAT_PORT_FUNC_SDC) $(FLAT_PORT_SHIFT_SDC)
PORT_PAIR_ENV = PORT_NETLIST=$(FLAT_PORT_NETLIST) PORT_SPEF=$(FLAT_PORT_SPEF) PORT_FUNC_SDC=$(FLAT_PORT_FUNC_SDC) \
  PORT_SHIFT_SDC=$(FLAT_PORT_SHIFT_SDC) FLAT_CORNERS='$(FLAT_CORNERS)' PORT_PAIRS_OUT=$(FLAT_TIMING_DIR)/port_pairs.txt

check-flat-timing: THREADS = $(CHECK_THREADS)
check-flat-timing:
	@mkdir -p $(FLAT_TIMING_DIR)
	@rm -f $(FLAT_TIMING_DIR)/flat_pairs.txt $(FLAT_TIMING_DIR)/port_pairs.txt
	@$(call flat_session,check-flat-timing,scripts/flat_timing.tcl,$(FLAT_TIMING_DIR)/flat_timing.log,FLAT_TIMING_DIR=$(FLAT_TIMING_DIR))
	@for file in $(PORT_PAIR_INPUTS); do \
	  if [ ! -s $$file ]; then echo "FAIL check-flat-timing: $$file is missing"; exit 1; fi; \
	done; \
	echo "check-flat-timing: timing the partition alone on its own constraints, log in $(FLAT_TIMING_DIR)/port_pairs.log"; \
	if ! $(PORT_PAIR_ENV) $(call place_and_route,scripts/port_pair_timing.tcl,$(FLAT_TIMING_DIR)/port_pairs.log) \
	  | grep --line-buffered -E '^port_pairs:|^Error'; then \
	  echo "FAIL check-flat-timing: the partition's router session stopped, see $(FLAT_TIMING_DIR)/port_pairs.log"; exit 1; \
	fi
	@status=0; \
	tclsh scripts/flat_timing_judge.tcl $(FLAT_TIMING_DIR) '$(FLAT_CORNERS)' $(OPEN_ITEMS) $(FLAT_VIEW_SUMMARY) \
	  $(FLAT_SIGNOFF_REPORT) > $(FLAT_TIMING_DIR)/flat_timing.txt || status=$$?; \
	cat $(FLAT_TIMING_DIR)/flat_timing.txt; \
	exit $$status

# All checks
# Each check runs even when one before it fails, and the summary names every failed check.
CHECKS = check-grade-designs check-divider-phase check-reset-x check-slvt check-workload-depth10 check-mends-depth10 \
  check-scan-shift check-utilization \
  check-pins check-spares-port check-spares-top check-rails-port check-rails-top check-clock-tree check-flat-timing

# make -n runs this recipe, because it calls make, and the checks then only list their commands.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  echo "checks: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks:$$failed"; exit 1; fi; \
	echo "$(if $(DRY_RUN),checks: commands listed only (make -n),PASS checks: $(CHECKS))"

# Self-test of the checks on bad inputs
# Each case runs a check on a bad input from tests/cases and passes only when that check fails with its own
# FAIL line.
SELFTEST_DIR = $(CHECKS_DIR)/selftest

# $(call expect_failure,CASE,TARGET,SETTINGS,PATTERN)
define expect_failure
echo "checks-selftest: $(1): $(2) on a bad input, log in $(SELFTEST_DIR)/$(1).log"; \
if $(MAKE) --no-print-directory $(2) CHECKS_DIR=$(SELFTEST_DIR)/$(1) $(3) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
  echo "FAIL checks-selftest: $(2) passed the bad input $(1)"; exit 1; \
elif grep -q -- '$(4)' $(SELFTEST_DIR)/$(1).log; then \
  echo "PASS checks-selftest: $(2) failed on $(1): $$(grep -m1 -- '$(4)' $(SELFTEST_DIR)/$(1).log)"; \
else \
  echo "FAIL checks-selftest: $(2) stopped on $(1) without the line '$(4)', see $(SELFTEST_DIR)/$(1).log"; exit 1; \
fi
endef

# $(call rtl_case,CASE) copies the file of tests/cases/CASE.json with its change
rtl_case = mkdir -p $(SELFTEST_DIR)/$(1) && \
  python3 scripts/patch_copy.py --case tests/cases/$(1).json --out $(SELFTEST_DIR)/$(1)/rtl --swap-file $(SELFTEST_DIR)/$(1)/swap.txt

selftest-divider_ports_early selftest-divider_ctl_late:
	@$(call rtl_case,$(@:selftest-%=%))
	@$(call expect_failure,$(@:selftest-%=%),check-divider-phase,DIVIDER_SWAP=$$(cat $(SELFTEST_DIR)/$(@:selftest-%=%)/swap.txt),DIVIDER FAIL: after div_sync)

selftest-reset_x_bvalid:
	@$(call rtl_case,reset_x_bvalid)
	@$(call expect_failure,reset_x_bvalid,check-reset-x,RESET_X_SWAP=$$(cat $(SELFTEST_DIR)/reset_x_bvalid/swap.txt),RESET_X FAIL: axi_bvalid)

selftest-workload_posted_credit:
	@$(call rtl_case,workload_posted_credit)
	@$(call expect_failure,workload_posted_credit,check-workload-depth10,WORKLOAD_SWAP=$$(cat $(SELFTEST_DIR)/workload_posted_credit/swap.txt),FAIL check-workload-depth10: link_holdoff_cycles)

selftest-mends_credit_spare:
	@$(call rtl_case,mends_credit_spare)
	@$(call expect_failure,mends_credit_spare,check-mends-depth10,MENDS_SWAP=$$(cat $(SELFTEST_DIR)/mends_credit_spare/swap.txt),FAIL check-mends-depth10: weight_credit)

selftest-workload_logs:
	@for log in slow holdoff crashed; do \
	  echo "checks-selftest: workload_$$log: the throughput judge on tests/cases/workload_$$log.txt"; \
	  if python3 scripts/check_workload.py tests/cases/workload_$$log.txt --label workload_$$log; then \
	    echo "FAIL checks-selftest: the throughput judge passed tests/cases/workload_$$log.txt"; exit 1; \
	  fi; \
	  echo "PASS checks-selftest: the throughput judge failed on workload_$$log"; \
	done

selftest-slvt_over:
	@mkdir -p $(SELFTEST_DIR)
	@$(call expect_failure,slvt_over,check-slvt,CHECK_LAYOUT=no SLVT_NETLISTS=case=tests/cases/slvt_over.v,FAIL check-slvt: case: SLVT share)

selftest-slvt_missing:
	@mkdir -p $(SELFTEST_DIR)
	@$(call expect_failure,slvt_missing,check-slvt,LAYOUT_STAGES=absent,FAIL check-layout-netlists: vcarb_port has no database)

selftest-scan_si_tied:
	@$(MAKE) --no-print-directory check-layout-netlists
	@mkdir -p $(SELFTEST_DIR)/scan_si_tied
	@python3 scripts/patch_copy.py --case tests/cases/scan_si_tied.json --file $(LAYOUT_NETLISTS)/vcarb_port.v \
	  --out $(SELFTEST_DIR)/scan_si_tied/netlist
	@$(call expect_failure,scan_si_tied,check-scan-shift,CHECK_LAYOUT=no SCAN_TOP_NETLIST=$(LAYOUT_NETLISTS)/vcarb.v SCAN_PORT_NETLIST=$(SELFTEST_DIR)/scan_si_tied/netlist/vcarb_port.v,SCAN FAIL: chain 1:)

selftest-utilization_port_srams:
	@mkdir -p $(SELFTEST_DIR)/utilization_port_srams
	@python3 scripts/patch_copy.py --case tests/cases/utilization_port_srams.json --file $(UTILIZATION_PORT_FLOORPLAN) \
	  --out $(SELFTEST_DIR)/utilization_port_srams/layout
	@$(call expect_failure,utilization_port_srams,check-utilization,UTILIZATION_PORT_FLOORPLAN=$(SELFTEST_DIR)/utilization_port_srams/layout/floorplan.def,FAIL check-utilization: partition utilization)

selftest-pins_moved:
	@mkdir -p $(SELFTEST_DIR)/pins_moved
	@python3 scripts/patch_copy.py --case tests/cases/pins_moved.json --out $(SELFTEST_DIR)/pins_moved/list
	@$(call expect_failure,pins_moved,check-pins,PINS_PORT_LIST=$(SELFTEST_DIR)/pins_moved/list/pins_vcarb_port.txt,FAIL check-pins: vcarb_port: 1 of)

selftest-utilization_notch_cell:
	@mkdir -p $(SELFTEST_DIR)/utilization_notch_cell
	@python3 scripts/patch_copy.py --case tests/cases/utilization_notch_cell.json --file $(UTILIZATION_TOP_PLACED) \
	  --out $(SELFTEST_DIR)/utilization_notch_cell/layout
	@$(call expect_failure,utilization_notch_cell,check-utilization,UTILIZATION_TOP_PLACED=$(SELFTEST_DIR)/utilization_notch_cell/layout/place.def,FAIL check-utilization: 1 instances in the notch)

selftest-rails_unfed:
	@mkdir -p $(SELFTEST_DIR)/rails_unfed
	@python3 scripts/patch_copy.py --case tests/cases/rails_unfed.json --file $(RAILS_PORT_DEF) \
	  --out $(SELFTEST_DIR)/rails_unfed/layout
	@$(call expect_failure,rails_unfed,check-rails-port,RAILS_PORT_DEF=$(SELFTEST_DIR)/rails_unfed/layout/$(notdir $(RAILS_PORT_DEF)),FAIL check-rails vcarb_port: 1 of)

# A partition netlist with a late clock branch
# The same bad copy serves both flat checks. The open items are left out, so that a listed miss of the real
# design cannot hide the bad input's.
LATE_BRANCH_NETLIST = $(SELFTEST_DIR)/clock_late_branch/netlist/$(notdir $(FLAT_PORT_NETLIST))
late_branch_copy = mkdir -p $(SELFTEST_DIR)/clock_late_branch && \
  python3 scripts/patch_copy.py --case tests/cases/clock_late_branch.json --file $(FLAT_PORT_NETLIST) \
    --out $(SELFTEST_DIR)/clock_late_branch/netlist

selftest-clock_late_branch:
	@$(late_branch_copy)
	@$(call expect_failure,clock_late_branch,check-clock-tree,FLAT_PORT_NETLIST=$(LATE_BRANCH_NETLIST) OPEN_ITEMS=/dev/null,FAIL check-clock-tree: func_SS clk_port0 skew in u_port0 .*u_rx.data_q.0.)

selftest-flat_late_branch:
	@$(late_branch_copy)
	@$(call expect_failure,flat_late_branch,check-flat-timing,FLAT_PORT_NETLIST=$(LATE_BRANCH_NETLIST) OPEN_ITEMS=/dev/null,FAIL check-flat-timing: func_SS setup clk_port0 to clk_core.*from u_port0/u_rx.data_q.0.)

selftest-flat_module_pin:
	@mkdir -p $(SELFTEST_DIR)/flat_module_pin
	@python3 scripts/patch_copy.py --case tests/cases/flat_module_pin.json --file $(FLAT_FUNC_SDC) \
	  --out $(SELFTEST_DIR)/flat_module_pin/constraints
	@$(call expect_failure,flat_module_pin,check-flat-timing,FLAT_FUNC_SDC=$(SELFTEST_DIR)/flat_module_pin/constraints/$(notdir $(FLAT_FUNC_SDC)) OPEN_ITEMS=/dev/null,FAIL check-flat-timing: func_SS: a constraint query found nothing on the flat netlist: get_pins u_clkdiv2/test_mode)

# Partition constraints that give clk_port_in less latency than the top delivers
selftest-flat_pair_optimistic:
	@mkdir -p $(SELFTEST_DIR)/flat_pair_optimistic
	@python3 scripts/patch_copy.py --case tests/cases/flat_pair_optimistic.json --file $(FLAT_PORT_FUNC_SDC) \
	  --out $(SELFTEST_DIR)/flat_pair_optimistic/constraints
	@$(call expect_failure,flat_pair_optimistic,check-flat-timing,FLAT_PORT_FUNC_SDC=$(SELFTEST_DIR)/flat_pair_optimistic/constraints/$(notdir $(FLAT_PORT_FUNC_SDC)) OPEN_ITEMS=/dev/null,FAIL check-flat-timing: func_SS hold clk_core to clk_port reads .* more slack alone)

selftest-clock_pair_skew:
	@mkdir -p $(SELFTEST_DIR)
	@$(call expect_failure,clock_pair_skew,check-clock-tree,CLOCK_TREE_CASE=tests/cases/clock_pair_skew.txt OPEN_ITEMS=/dev/null,FAIL check-clock-tree: func_SS clk_port1 to clk_core skew in u_port1-top +130.0 ps)

selftest-grade_design_stale:
	@mkdir -p $(SELFTEST_DIR)/grade_design_stale
	@for design in $(GRADE_DESIGNS); do cp designs/$${design}_1250.json $(SELFTEST_DIR)/grade_design_stale/; done
	@sed -i 's/"period_ns": 3.2,/"period_ns": 3.5714,/' $(SELFTEST_DIR)/grade_design_stale/vcarb_port_1250.json
	@$(call expect_failure,grade_design_stale,check-grade-designs,GRADE_DESIGN_DIR=$(SELFTEST_DIR)/grade_design_stale,FAIL grade_design: .*vcarb_port_1250.json differs)

selftest-clock_ctl_pair_skew:
	@mkdir -p $(SELFTEST_DIR)
	@$(call expect_failure,clock_ctl_pair_skew,check-clock-tree,CLOCK_TREE_CASE=tests/cases/clock_ctl_pair_skew.txt OPEN_ITEMS=/dev/null,FAIL check-clock-tree: func_SS clk_ctl to clk_core skew in top -80.0 ps over 60 ps)

# A spare input off its tie net
selftest-spares_untied:
	@mkdir -p $(SELFTEST_DIR)/spares_untied
	@python3 scripts/patch_copy.py --case tests/cases/spares_untied.json --file $(SPARES_PORT_DEF) \
	  --out $(SELFTEST_DIR)/spares_untied/layout
	@$(call expect_failure,spares_untied,check-spares-port,SPARES_PORT_DEF=$(SELFTEST_DIR)/spares_untied/layout/$(notdir $(SPARES_PORT_DEF)),FAIL check-spares vcarb_port: spare_g[0-9]*_nand2: input A is not connected)

# A partition cell moved by one site against a record of the unchanged layout
selftest-digest_cell_moved:
	@mkdir -p $(SELFTEST_DIR)/digest_cell_moved
	@rm -f $(SELFTEST_DIR)/digest_cell_moved/record.txt
	@python3 scripts/layout_digest.py --def $(BASE_DIGEST_PORT_DEF) --key vcarb_port_$(GRADE) \
	  --output $(SELFTEST_DIR)/digest_cell_moved/record.txt > /dev/null
	@python3 scripts/patch_copy.py --case tests/cases/digest_cell_moved.json --file $(BASE_DIGEST_PORT_DEF) \
	  --out $(SELFTEST_DIR)/digest_cell_moved/layout
	@$(call expect_failure,digest_cell_moved,check-base-digest,BASE_DIGEST_LEVELS=vcarb_port BASE_DIGEST_RECORD=$(SELFTEST_DIR)/digest_cell_moved/record.txt BASE_DIGEST_PORT_DEF=$(SELFTEST_DIR)/digest_cell_moved/layout/$(notdir $(BASE_DIGEST_PORT_DEF)),FAIL base-digest vcarb_port_$(GRADE): components differ)

# Routed summaries with a miss that the open items do not list
selftest-route_unlisted_slack selftest-route_unlisted_violations selftest-route_wire_loops:
	@mkdir -p $(SELFTEST_DIR)
	@summary=tests/cases/$(@:selftest-%=%).txt; \
	echo "checks-selftest: $(@:selftest-%=%): flow/check_route.tcl on $$summary"; \
	if tclsh flow/check_route.tcl vcarb $$summary tests/cases/route_open_items.txt > $(SELFTEST_DIR)/$(@:selftest-%=%).log 2>&1; then \
	  echo "FAIL checks-selftest: flow/check_route.tcl passed $$summary"; exit 1; \
	elif grep -q 'check_route: FAIL, .* is not listed' $(SELFTEST_DIR)/$(@:selftest-%=%).log; then \
	  echo "PASS checks-selftest: flow/check_route.tcl failed on $(@:selftest-%=%): $$(grep -m1 'is not listed' $(SELFTEST_DIR)/$(@:selftest-%=%).log)"; \
	else \
	  echo "FAIL checks-selftest: flow/check_route.tcl stopped on $$summary without an unlisted miss, see $(SELFTEST_DIR)/$(@:selftest-%=%).log"; exit 1; \
	fi

SELFTESTS = selftest-grade_design_stale selftest-divider_ports_early selftest-divider_ctl_late selftest-reset_x_bvalid \
  selftest-workload_posted_credit selftest-mends_credit_spare selftest-workload_logs selftest-slvt_over selftest-slvt_missing \
  selftest-scan_si_tied selftest-utilization_port_srams selftest-utilization_notch_cell selftest-pins_moved selftest-rails_unfed \
  selftest-clock_late_branch selftest-flat_late_branch selftest-flat_module_pin selftest-clock_pair_skew selftest-clock_ctl_pair_skew \
  selftest-flat_pair_optimistic \
  selftest-route_unlisted_slack selftest-route_unlisted_violations selftest-route_wire_loops selftest-stage_gap_missing \
  selftest-power_split_mismatch selftest-spares_untied selftest-digest_cell_moved

# SELFTESTS_LEFT_OUT names self-tests that a run leaves out, each reported; CI leaves out those that need a
# whole sign-off run's reports.
SELFTESTS_LEFT_OUT ?=
checks-selftest:
	@failed=""; \
	for selftest in $(SELFTESTS_LEFT_OUT); do echo "checks-selftest: $$selftest left out of this run"; done; \
	for selftest in $(filter-out $(SELFTESTS_LEFT_OUT),$(SELFTESTS)); do \
	  $(MAKE) --no-print-directory $$selftest || failed="$$failed $$selftest"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL checks-selftest:$$failed"; exit 1; fi; \
	echo "PASS checks-selftest: every check failed on its bad input"

.PHONY: port-clock-latency check-grade-designs check-layout-netlists check-divider-phase check-reset-x check-slvt check-workload-depth10 check-mends-depth10 check-scan-shift \
  check-utilization check-pins check-spares-port check-spares-top check-rails-port check-rails-top base-digest check-base-digest \
  check-clock-tree check-flat-timing checks checks-selftest $(SELFTESTS)
