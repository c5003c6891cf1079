# Liskeard-VCARB build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Run one stage at a time
# Synthesis, equivalence and layout each take seven threads, so that both grades can build side by side.
.NOTPARALLEL:

# Speed grade
# GRADE=1120 (clk_core at 892.8 ps, the default) or GRADE=1250 (800 ps). The constraints and the layout
# settings take the periods and what follows from them from GRADE in the environment. Each grade builds into
# its own folder and has its own sign-off configurations.
GRADE ?= 1120
ifeq ($(filter $(GRADE),1120 1250),)
$(error GRADE must be 1120 or 1250, not $(GRADE))
endif
GRADE_SUFFIX = $(if $(filter 1120,$(GRADE)),,_$(GRADE))
BUILD = build$(if $(GRADE_SUFFIX),/$(GRADE))
PORT_SIGNOFF = signoff/vcarb_port$(GRADE_SUFFIX).toml
TOP_SIGNOFF = signoff/vcarb$(GRADE_SUFFIX).toml
export GRADE

include tools/tools.mk

# Layout stage environment
# A layout stage runs flow/STAGE_port.tcl or flow/STAGE_top.tcl (else flow/STAGE.tcl) in the router, from the
# repository's root, with these variables in its environment:
#   LEVEL       vcarb_port or vcarb
#   STAGE       floorplan, scan, place, cts, route or views
#   GRADE       the speed grade, 1120 or 1250
#   BUILD_DIR   BUILD/LEVEL; the stage writes BUILD/LEVEL/STAGE/STAGE.odb and .def, and its log there
#   NETLIST     the synthesized netlist, BUILD/LEVEL/synth/LEVEL.v
#   SDC         the level's functional constraints, used by the flow and sign-off
#   SHIFT_SDC   the level's scan shift constraints, timed beside SDC from the clock tree on
#   VIEW_SDC    the partition's constraints for its timing views
#   CORNER      library corner of the session: SS, TT or FF (the constraints take their latencies from it)
#   THREADS     threads of the session
#   PORT_VIEWS  the partition's LEF and Liberty views, read at the top
CORNER ?= SS
# Threads are pinned, so that every build of the base runs as the one whose layouts were frozen (see the base's
# run record); a thread count given on the command line is ignored.
override THREADS := 7
PORT_VIEWS = $(BUILD)/vcarb_port/views
VIEW_CORNERS ?= SS TT FF
export CORNER THREADS PORT_VIEWS

PORT_SDC = constraints/vcarb_port_func.sdc
PORT_SHIFT_SDC = constraints/vcarb_port_shift.sdc
PORT_VIEW_SDC = constraints/vcarb_port_view.sdc
TOP_SDC = constraints/vcarb_func.sdc
TOP_SHIFT_SDC = constraints/vcarb_shift.sdc

# Sources of each level
# The design files come from the sign-off's design description where it exists, else from rtl/. The
# behavioural models under models/ serve simulation only: synthesis takes the SRAMs and cells from Liberty.
design_files = $(filter-out models/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))
PORT_RTL = $(if $(wildcard designs/vcarb_port.json),$(call design_files,designs/vcarb_port.json),\
  rtl/vcarb_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/port/*.sv))
TOP_RTL = $(if $(wildcard designs/vcarb.json),$(call design_files,designs/vcarb.json),\
  rtl/vcarb_pkg.sv $(wildcard rtl/lib/*.sv) $(wildcard rtl/port/*.sv) $(wildcard rtl/top/*.sv))
# The partition's views, listed by the shell, because make's own cache of folders misses views written earlier
# in the same run.
PORT_VIEW_FILES = $(shell ls $(PORT_VIEWS)/*.lib $(PORT_VIEWS)/*.lef $(PORT_VIEWS)/*.txt 2>/dev/null)

# Content stamps
# A stage depends on a stamp that holds the hash of its inputs' contents and names, and of its settings. The
# stamp is checked on every call but rewritten only when the hash changes, so a stage is redone when what it
# reads changes, whatever the files' dates.
# $(call stamp,INPUT_FILES,SETTINGS)
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

FORCE:
.PHONY: FORCE

# Partition synthesis
$(BUILD)/vcarb_port/stamps/synth.stamp: FORCE
	$(call stamp,$(PORT_RTL) $(PORT_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(BUILD)/vcarb_port/synth/vcarb_port.v: $(BUILD)/vcarb_port/stamps/synth.stamp
	mkdir -p $(dir $@)
	printf '%s\n' $(PORT_RTL) > $(BUILD)/vcarb_port/synth/files.f
	$(call synthesize,vcarb_port,$(BUILD)/vcarb_port/synth/files.f,$(PORT_SDC),$(BUILD)/vcarb_port/synth,,)

synth-port: $(BUILD)/vcarb_port/synth/vcarb_port.v

# Top synthesis
# The partition is a black box, timed by its view at the synthesis corner, so the partition's layout comes
# first. TOP_SYNTH_VIEW=no leaves the view out, for a top synthesis before the partition has a layout.
TOP_SYNTH_VIEW ?= yes
PORT_LIB = $(if $(filter yes,$(TOP_SYNTH_VIEW)),$(PORT_VIEWS)/vcarb_port_$(SYNTH_CORNER).lib)

$(BUILD)/vcarb/stamps/synth.stamp: $(if $(PORT_LIB),$(PORT_VIEWS)/vcarb_port.lef) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(PORT_LIB) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(BUILD)/vcarb/synth/vcarb.v: $(BUILD)/vcarb/stamps/synth.stamp
	mkdir -p $(dir $@)
	printf '%s\n' $(TOP_RTL) > $(BUILD)/vcarb/synth/files.f
	$(call synthesize,vcarb,$(BUILD)/vcarb/synth/files.f,$(TOP_SDC),$(BUILD)/vcarb/synth,vcarb_port,$(PORT_LIB))

synth-top: $(BUILD)/vcarb/synth/vcarb.v

# Equivalence of each netlist with its RTL
# Every clock input is listed: clk_core and clk_port_in in the partition, clk_core at the top, whose divided
# clocks come from its own registers.
$(BUILD)/vcarb_port/stamps/equivalence.stamp: $(BUILD)/vcarb_port/synth/vcarb_port.v FORCE
	$(call stamp,$(BUILD)/vcarb_port/synth/vcarb_port.v $(PORT_RTL) $(EQUIVALENCE_SCRIPTS),$(EQUIVALENCE_SETTINGS))

$(BUILD)/vcarb_port/equivalence/verdict.txt: $(BUILD)/vcarb_port/stamps/equivalence.stamp
	$(call prove,vcarb_port,$(BUILD)/vcarb_port/synth/files.f,$(BUILD)/vcarb_port/synth/vcarb_port.v,$(BUILD)/vcarb_port/synth/stages,$(BUILD)/vcarb_port/equivalence,clk_core clk_port_in,)

equiv-port: $(BUILD)/vcarb_port/equivalence/verdict.txt

$(BUILD)/vcarb/stamps/equivalence.stamp: $(BUILD)/vcarb/synth/vcarb.v FORCE
	$(call stamp,$(BUILD)/vcarb/synth/vcarb.v $(TOP_RTL) $(EQUIVALENCE_SCRIPTS),$(EQUIVALENCE_SETTINGS))

$(BUILD)/vcarb/equivalence/verdict.txt: $(BUILD)/vcarb/stamps/equivalence.stamp
	$(call prove,vcarb,$(BUILD)/vcarb/synth/files.f,$(BUILD)/vcarb/synth/vcarb.v,$(BUILD)/vcarb/synth/stages,$(BUILD)/vcarb/equivalence,clk_core,vcarb_port)

equiv-top: $(BUILD)/vcarb/equivalence/verdict.txt

# Equivalence of each routed netlist with its RTL
# The last netlist of the flow holds the scan chains, the clock trees and the repair buffers; it is proved in
# functional mode.
$(BUILD)/vcarb_port/layout_equivalence/verdict.txt: $(BUILD)/vcarb_port/eco/eco.odb $(BUILD)/vcarb_port/equivalence/verdict.txt
	$(call prove_layout,vcarb_port,$(BUILD)/vcarb_port/synth/files.f,$(BUILD)/vcarb_port/eco/eco.odb,$(BUILD)/vcarb_port/synth/stages,$(BUILD)/vcarb_port/layout_equivalence,clk_core clk_port_in,)

equiv-layout-port: $(BUILD)/vcarb_port/layout_equivalence/verdict.txt

$(BUILD)/vcarb/layout_equivalence/verdict.txt: $(BUILD)/vcarb/eco/eco.odb $(BUILD)/vcarb/equivalence/verdict.txt
	$(call prove_layout,vcarb,$(BUILD)/vcarb/synth/files.f,$(BUILD)/vcarb/eco/eco.odb,$(BUILD)/vcarb/synth/stages,$(BUILD)/vcarb/layout_equivalence,clk_core,vcarb_port)

equiv-layout-top: $(BUILD)/vcarb/layout_equivalence/verdict.txt

# Layout stages
# $(call layout_stage,LEVEL,SIDE,STAGE,INPUTS,TARGET)
# SIDE is port or top. INPUTS are the files the stage reads besides its scripts and constraints; TARGET is the
# phony name, such as place-port.
define layout_stage
$(BUILD)/$(1)/stamps/$(3).stamp: $(4) FORCE
	$$(call stamp,$(4) $$(LAYOUT_HOOKS) $$(wildcard flow/setup.tcl flow/settings_$(2).tcl flow/$(3)_$(2).tcl flow/$(3).tcl flow/pins_$(1).txt flow/spares.tcl) \
	  $$(if $$(filter vcarb,$(1)),$$(TOP_SDC) $$(TOP_SHIFT_SDC) $$(PORT_VIEW_FILES),$$(PORT_SDC) $$(PORT_SHIFT_SDC)),\
	  $$(LAYOUT_SETTINGS) $$(CORNER))

$(BUILD)/$(1)/$(3)/$(3).odb: $(BUILD)/$(1)/stamps/$(3).stamp
	mkdir -p $(BUILD)/$(1)/$(3)
	LEVEL=$(1) STAGE=$(3) BUILD_DIR=$(BUILD)/$(1) NETLIST=$(BUILD)/$(1)/synth/$(1).v \
	  SDC=$$(if $$(filter vcarb,$(1)),$$(TOP_SDC),$$(PORT_SDC)) \
	  SHIFT_SDC=$$(if $$(filter vcarb,$(1)),$$(TOP_SHIFT_SDC),$$(PORT_SHIFT_SDC)) \
	  $$(call place_and_route,$$(firstword $$(wildcard flow/$(3)_$(2).tcl flow/$(3).tcl) flow/$(3)_$(2).tcl),$(BUILD)/$(1)/$(3)/$(3).log)

$(5): $(BUILD)/$(1)/$(3)/$(3).odb
.PHONY: $(5)
endef

$(eval $(call layout_stage,vcarb_port,port,floorplan,$(BUILD)/vcarb_port/synth/vcarb_port.v,floorplan-port))
$(eval $(call layout_stage,vcarb_port,port,scan,$(BUILD)/vcarb_port/floorplan/floorplan.odb,scan-port))
$(eval $(call layout_stage,vcarb_port,port,place,$(BUILD)/vcarb_port/scan/scan.odb,place-port))
$(eval $(call layout_stage,vcarb_port,port,cts,$(BUILD)/vcarb_port/place/place.odb,cts-port))
$(eval $(call layout_stage,vcarb_port,port,route,$(BUILD)/vcarb_port/cts/cts.odb,route-port))
$(eval $(call layout_stage,vcarb_port,port,eco,$(BUILD)/vcarb_port/route/route.odb,eco-port))
$(eval $(call layout_stage,vcarb,top,floorplan,$(BUILD)/vcarb/synth/vcarb.v $(PORT_VIEWS)/vcarb_port.lef,floorplan-top))
$(eval $(call layout_stage,vcarb,top,scan,$(BUILD)/vcarb/floorplan/floorplan.odb,scan-top))
$(eval $(call layout_stage,vcarb,top,place,$(BUILD)/vcarb/scan/scan.odb,place-top))
$(eval $(call layout_stage,vcarb,top,cts,$(BUILD)/vcarb/place/place.odb,cts-top))
$(eval $(call layout_stage,vcarb,top,route,$(BUILD)/vcarb/cts/cts.odb,route-top))
$(eval $(call layout_stage,vcarb,top,eco,$(BUILD)/vcarb/route/route.odb,eco-top))

# Routed results held to the open items
# A router violation or a negative slack of the routed layout, after the ECO stage, fails unless the project's
# list of open items (signoff/pending) names it.
# The project's own checks read the open items of their grade: signoff/pending at the default grade, which
# the sign-off command reads too, and signoff/pending_1250 at the 1.25 GHz grade.
OPEN_ITEMS = signoff/pending$(GRADE_SUFFIX)
check-route-port: eco-port
	tclsh flow/check_route.tcl vcarb_port $(BUILD)/vcarb_port/eco/summary.txt $(OPEN_ITEMS)

check-route-top: eco-top
	tclsh flow/check_route.tcl vcarb $(BUILD)/vcarb/eco/summary.txt $(OPEN_ITEMS)

# GDS of each routed level
# The partition's GDS is merged into the top's. The SRAMs have no drawn layout and stay black boxes.
ASAP7_LEF_DIR = $(ASAP7_DIR)/lef
CELL_LEFS = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeregfile.*
# $(call merge_gds,LEVEL,EXTRA_LEFS,EXTRA_GDS)
define merge_gds
	mkdir -p $(BUILD)/$(1)/gds
	klayout -zz -r flow/gds.py -rd def=$(BUILD)/$(1)/eco/eco.def -rd top=$(1) -rd tech=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd 'lefs=$(CELL_LEFS) $(2)' -rd 'gds=$(CELL_GDS) $(3)' -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' \
	  -rd out=$(BUILD)/$(1)/gds/$(1).gds 2>&1 | tee $(BUILD)/$(1)/gds/gds.log
	test -s $(BUILD)/$(1)/gds/$(1).gds
endef

$(BUILD)/vcarb_port/stamps/gds.stamp: $(BUILD)/vcarb_port/eco/eco.odb FORCE
	$(call stamp,$(BUILD)/vcarb_port/eco/eco.def flow/gds.py,$(GDS_ALLOW_EMPTY))

$(BUILD)/vcarb_port/gds/vcarb_port.gds: $(BUILD)/vcarb_port/stamps/gds.stamp
	$(call merge_gds,vcarb_port,$(ASAP7_LEF_DIR)/fakeregfile_64x64.lef,)

gds-port: $(BUILD)/vcarb_port/gds/vcarb_port.gds

$(BUILD)/vcarb/stamps/gds.stamp: $(BUILD)/vcarb/eco/eco.odb $(BUILD)/vcarb_port/gds/vcarb_port.gds FORCE
	$(call stamp,$(BUILD)/vcarb/eco/eco.def $(BUILD)/vcarb_port/gds/vcarb_port.gds flow/gds.py,$(GDS_ALLOW_EMPTY))

$(BUILD)/vcarb/gds/vcarb.gds: $(BUILD)/vcarb/stamps/gds.stamp
	$(call merge_gds,vcarb,$(ASAP7_LEF_DIR)/fakeregfile_128x64.lef $(PORT_VIEWS)/vcarb_port.lef,$(BUILD)/vcarb_port/gds/vcarb_port.gds)

gds-top: $(BUILD)/vcarb/gds/vcarb.gds

# Pictures of the routed levels
# Each spare group is marked by a square on the level's own picture. The picture covers the die and a margin
# of PICTURE_MARGIN times its longer side, which the squares' script takes too.
PICTURE_MARGIN = 0.03
picture-port: eco-port
	mkdir -p $(BUILD)/vcarb_port/picture
	QT_QPA_PLATFORM=offscreen LEVEL=vcarb_port DEF=$(BUILD)/vcarb_port/eco/eco.def IMAGE=$(BUILD)/vcarb_port/picture/route.png \
	  PICTURE_MARGIN=$(PICTURE_MARGIN) openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/vcarb_port/picture/picture.log 2>&1
	test -s $(BUILD)/vcarb_port/picture/route.png
	klayout -zz -r flow/picture_spares.py -rd def=$(BUILD)/vcarb_port/eco/eco.def -rd 'lefs=$(CELL_LEFS)' \
	  -rd margin=$(PICTURE_MARGIN) -rd image=$(BUILD)/vcarb_port/picture/route.png 2>&1 | tee -a $(BUILD)/vcarb_port/picture/picture.log

picture-top: eco-top
	mkdir -p $(BUILD)/vcarb/picture
	QT_QPA_PLATFORM=offscreen LEVEL=vcarb DEF=$(BUILD)/vcarb/eco/eco.def IMAGE=$(BUILD)/vcarb/picture/route.png \
	  PICTURE_MARGIN=$(PICTURE_MARGIN) openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/vcarb/picture/picture.log 2>&1
	test -s $(BUILD)/vcarb/picture/route.png
	klayout -zz -r flow/picture_spares.py -rd def=$(BUILD)/vcarb/eco/eco.def -rd 'lefs=$(CELL_LEFS)' \
	  -rd margin=$(PICTURE_MARGIN) -rd image=$(BUILD)/vcarb/picture/route.png 2>&1 | tee -a $(BUILD)/vcarb/picture/picture.log

# Maps of the sign-off IR drop
# One picture a level and net, from the ir report of the sign-off command's last run of the grade, with the
# worst point marked. IR_SIGNOFF_DIR names another folder of sign-off reports and IR_RUN the run that made them,
# for the title. Percentages of either net are taken of the VDD supply.
IR_SIGNOFF_DIR ?= build/signoff
IR_RUN ?= this build
ir-maps:
	@for level in vcarb_port vcarb; do \
	  report=$(IR_SIGNOFF_DIR)/$${level}$(GRADE_SUFFIX)/ir; \
	  layout=$(BUILD)/$$level/floorplan/floorplan.def; \
	  mkdir -p $(BUILD)/$$level/picture; \
	  for net in VDD VSS; do \
	    python3 scripts/ir_map.py --voltage $$report/$$net.voltage.csv --log $$report/$$net.log \
	      --percent-of $$report/VDD.log $$(test -f $$layout && echo --def $$layout) \
	      --title "$$level $$net IR drop, $(if $(GRADE_SUFFIX),1.25,1.12) GHz, $(IR_RUN)" \
	      --output $(BUILD)/$$level/picture/ir_$$net.png || exit 1; \
	  done; \
	done

# Partition timing views
# They are written from the routed partition after its ECO stage and its extracted parasitics, one session a
# corner, because a session with several corners gives every view the slow clock-to-output.
$(BUILD)/vcarb_port/stamps/views.stamp: $(BUILD)/vcarb_port/eco/eco.odb FORCE
	$(call stamp,$(BUILD)/vcarb_port/eco/eco.odb $(BUILD)/vcarb_port/eco/eco.spef flow/setup.tcl flow/settings_port.tcl \
	  flow/views.tcl $(PORT_VIEW_SDC),$(LAYOUT_SETTINGS) $(VIEW_CORNERS))

$(PORT_VIEWS)/vcarb_port.lef: $(BUILD)/vcarb_port/stamps/views.stamp
	mkdir -p $(BUILD)/vcarb_port/views
	for corner in $(VIEW_CORNERS); do \
	  LEVEL=vcarb_port STAGE=views BUILD_DIR=$(BUILD)/vcarb_port VIEW_SDC=$(PORT_VIEW_SDC) CORNER=$$corner \
	    $(call place_and_route,flow/views.tcl,$(BUILD)/vcarb_port/views/views_$$corner.log); \
	done

views-port: $(PORT_VIEWS)/vcarb_port.lef

# Design descriptions of the 1.25 GHz grade
# They differ from the default grade's only in the clock periods, and are written from them.
GRADE_DESIGNS = vcarb_port vcarb
grade-designs:
	for design in $(GRADE_DESIGNS); do \
	  python3 scripts/grade_design.py --grade 1250 --design designs/$$design.json --output designs/$${design}_1250.json; \
	done

# Frozen pin lists
# Each level's signal pins are drawn in every build from flow/pins_LEVEL.txt, written from a hand-off LEF:
# make frozen-pins FROZEN_PORT_LEF=... FROZEN_TOP_LEF=... FROZEN_SOURCE='words naming the LEFs' writes both
# again. The lists in the repository come from release 1.1's hand-off LEFs (run r07, commit 9222943).
frozen-pins:
	@test -n "$(FROZEN_PORT_LEF)" -a -n "$(FROZEN_TOP_LEF)" -a -n "$(FROZEN_SOURCE)" || \
	  { echo "FAIL frozen-pins: give FROZEN_PORT_LEF, FROZEN_TOP_LEF and FROZEN_SOURCE"; exit 1; }
	python3 scripts/frozen_pins.py --lef $(FROZEN_PORT_LEF) --source "the partition's $(FROZEN_SOURCE)" \
	  --output flow/pins_vcarb_port.txt
	python3 scripts/frozen_pins.py --lef $(FROZEN_TOP_LEF) --source "the top's $(FROZEN_SOURCE)" \
	  --output flow/pins_vcarb.txt

# Protocol models
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C models/murphi

# Testbench with the added tests
# The committed testbench is locked, so the tests added since are patches in tests/bench, applied in the order
# of its series file to a copy in each grade's build folder. The bench, the workload check and the sign-off
# command run the copy, through design descriptions whose bench files point into it. A patch that does not
# apply stops the build.
BENCH_SRC = $(BUILD)/bench_src
BENCH_PATCHES = $(addprefix tests/bench/,$(shell cat tests/bench/series))
BENCH_DESIGN = $(BENCH_SRC)/designs/vcarb$(GRADE_SUFFIX).json

$(BENCH_SRC)/stamp: tests/bench/series $(BENCH_PATCHES) $(wildcard tb/*.sv) designs/vcarb$(GRADE_SUFFIX).json \
  designs/vcarb_port$(GRADE_SUFFIX).json scripts/bench_design.py
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)/designs
	cp -r tb $(BENCH_SRC)/
	for patch_file in $(BENCH_PATCHES); do \
	  echo "bench-sources: applying $$patch_file"; \
	  patch -d $(BENCH_SRC) -p1 --no-backup-if-mismatch -s -i $(CURDIR)/$$patch_file; \
	done
	for design in vcarb vcarb_port; do \
	  python3 scripts/bench_design.py --design designs/$${design}$(GRADE_SUFFIX).json --root $(BENCH_SRC) \
	    --out $(BENCH_SRC)/designs/$${design}$(GRADE_SUFFIX).json; \
	done
	touch $@

bench-sources: $(BENCH_SRC)/stamp

# Testbench runs in the simulator
# Each entry of the bench's plusargs is one run; every run goes ahead, and the summary counts the misses.
BENCH_DIR = $(BUILD)/bench
bench: bench-sources
	mkdir -p $(BENCH_DIR)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))' \
	  $(BENCH_DESIGN) $(wildcard models/cells/*.sv models/sram/*.sv) > $(BENCH_DIR)/files.f
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(BENCH_DESIGN) > $(BENCH_DIR)/runs.txt
	top=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(BENCH_DESIGN)); \
	passed=0; failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -c 'A-Za-z0-9_=\n' '_'); \
	  echo "bench: $$plusargs"; \
	  if $(call simulate,$(BENCH_DIR)/files.f,$$top,$$plusargs,$(BENCH_DIR)/$$name.log) \
	     && tail -n 20 $(BENCH_DIR)/$$name.log | grep -q '^BENCH PASS' \
	     && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "bench: miss in $$plusargs"; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Floorplan and scan targets of the placed levels
check-floorplan-port: place-port
	python3 scripts/check_floorplan.py --level vcarb_port --def $(BUILD)/vcarb_port/place/place.def \
	  --floorplan $(BUILD)/vcarb_port/floorplan/floorplan.def --settings flow/settings_port.tcl

check-floorplan-top: place-top
	python3 scripts/check_floorplan.py --level vcarb --def $(BUILD)/vcarb/place/place.def \
	  --floorplan $(BUILD)/vcarb/floorplan/floorplan.def --settings flow/settings_top.tcl \
	  --port-lef $(BUILD)/vcarb_port/views/vcarb_port.lef

# Sign-off
# The command judges each level's last build; the partition comes first, because the top reads its views.
# The early runs hold each level's constraints to its limits on the placed layout.
early-port: place-port bench-sources
	signoff run $(PORT_SIGNOFF) --early $(BUILD)/vcarb_port/place/place.def

early-top: place-top bench-sources
	signoff run $(TOP_SIGNOFF) --early $(BUILD)/vcarb/place/place.def

# The whole runs judge the routed layouts and their GDS. make signoff builds both levels to GDS first, then runs
# the command on each level, the project's own checks, and the comparison of the rebuilt base with its frozen
# digests.
signoff-port: gds-port views-port bench-sources
	signoff run $(PORT_SIGNOFF) $(SIGNOFF_FLAGS)

signoff-top: gds-top bench-sources
	signoff run $(TOP_SIGNOFF) $(SIGNOFF_FLAGS)

# SIGNOFF_FLAGS passes options to both runs, such as --record, or --release for a release.
SIGNOFF_CHECKS = $(if $(wildcard scripts/checks.mk),checks)
SIGNOFF_FLAGS ?=
# Every part runs even when an earlier one fails, and the target fails at the end. Each part is a recipe line of
# its own, with the failures kept in a file, because make -n runs every line that calls make: the line of the
# project's checks would otherwise have run the sign-off command too.
SIGNOFF_STATUS = $(BUILD)/signoff_status.txt
signoff: gds-port views-port gds-top picture-port picture-top bench-sources
	@mkdir -p $(dir $(SIGNOFF_STATUS)) && echo 0 > $(SIGNOFF_STATUS)
	signoff run $(PORT_SIGNOFF) $(SIGNOFF_FLAGS) || echo 1 > $(SIGNOFF_STATUS)
	signoff run $(TOP_SIGNOFF) $(SIGNOFF_FLAGS) || echo 1 > $(SIGNOFF_STATUS)
	$(if $(SIGNOFF_CHECKS),$(MAKE) $(SIGNOFF_CHECKS) || echo 1 > $(SIGNOFF_STATUS))
	$(MAKE) check-base-digest || echo 1 > $(SIGNOFF_STATUS)
	@exit $$(cat $(SIGNOFF_STATUS))

# Continuous integration
# Both grades run side by side, each at CI_THREADS threads: the flow at full size through detailed routing and
# the ECO stage, level by level, with the routed netlists proved equal to the RTL and each level's early
# sign-off on its placement, then the project's checks. The command's quick checks on each level need only the
# RTL, the testbench and the synthesized netlists, so they start once synthesis is done and run beside the
# flow. The mutants and coverage run at the default grade only, because both grades simulate the same RTL and
# testbench and differ only in the clock period. The self-test of the project's checks runs at the default grade
# only, since both grades run the same checks. Each grade's output goes to its own log, printed at the end.
CI_GRADES = 1120 1250
CI_THREADS = $(THREADS)
CI_SIGNOFF_CHECKS = lock,design,bench$(if $(GRADE_SUFFIX),,$(comma)mutants$(comma)coverage)
CI_SIGNOFF_CORES = 3
# The power split's self-test reads a whole sign-off run's reports, which CI does not make.
CI_SELFTESTS_LEFT_OUT = selftest-power_split_mismatch
CI_FLOW = equiv-port place-port check-floorplan-port early-port eco-port check-route-port equiv-layout-port views-port \
  equiv-top place-top check-floorplan-top early-top eco-top check-route-top equiv-layout-top checks check-base-digest \
  $(if $(GRADE_SUFFIX),,checks-selftest)
comma = ,
# Under make -n the recipe lines that call make run, so the sign-off command is only echoed then.
CI_SIGNOFF = $(if $(DRY_RUN),echo signoff,signoff)

ci:
	@mkdir -p build
	@for grade in $(CI_GRADES); do \
	  echo "ci: grade $$grade, log in build/ci_$$grade.log"; \
	  $(MAKE) --no-print-directory ci-grade GRADE=$$grade THREADS=$(CI_THREADS) SYNTH_THREADS=$(CI_THREADS) \
	    > build/ci_$$grade.log 2>&1 & echo $$! > build/ci_$$grade.pid; \
	done; \
	failed=""; \
	for grade in $(CI_GRADES); do \
	  wait $$(cat build/ci_$$grade.pid) || failed="$$failed $$grade"; \
	done; \
	for grade in $(CI_GRADES); do echo "ci: ===== grade $$grade ====="; cat build/ci_$$grade.log; done; \
	if [ -n "$$failed" ]; then echo "FAIL ci: grades$$failed"; exit 1; fi; \
	echo "PASS ci: grades $(CI_GRADES)"

ci-grade: synth-port synth-top bench-sources
	mkdir -p $(BUILD); \
	$(CI_SIGNOFF) run $(PORT_SIGNOFF) -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF_CHECKS) > $(BUILD)/ci_signoff_port.log 2>&1 & port_job=$$!; \
	$(CI_SIGNOFF) run $(TOP_SIGNOFF) -j $(CI_SIGNOFF_CORES) --only $(CI_SIGNOFF_CHECKS) > $(BUILD)/ci_signoff_top.log 2>&1 & top_job=$$!; \
	flow_status=0; $(MAKE) $(CI_FLOW) SELFTESTS_LEFT_OUT="$(CI_SELFTESTS_LEFT_OUT)" || flow_status=$$?; \
	port_status=0; wait $$port_job || port_status=$$?; \
	top_status=0; wait $$top_job || top_status=$$?; \
	cat $(BUILD)/ci_signoff_port.log $(BUILD)/ci_signoff_top.log; \
	echo "ci: grade $(GRADE): flow and project checks $$flow_status, sign-off vcarb_port$(GRADE_SUFFIX) $$port_status, sign-off vcarb$(GRADE_SUFFIX) $$top_status"; \
	test $$flow_status -eq 0 && test $$port_status -eq 0 && test $$top_status -eq 0

all: gds-port views-port gds-top

clean:
	rm -rf $(BUILD)/vcarb_port $(BUILD)/vcarb $(BENCH_DIR) $(BENCH_SRC)

.DEFAULT_GOAL := all
.PHONY: grade-designs frozen-pins synth-port synth-top equiv-port equiv-top equiv-layout-port equiv-layout-top views-port model bench-sources bench check-floorplan-port \
  check-floorplan-top early-port early-top check-route-port check-route-top gds-port gds-top picture-port picture-top ir-maps \
  signoff-port signoff-top signoff ci ci-grade all clean

include scripts/checks.mk
include scripts/cell_kinds.mk
include scripts/handoff.mk
include scripts/stage_gap.mk
include scripts/power_split.mk
