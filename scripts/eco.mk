# Metal-only ECO on the frozen base
# The Makefile does not include this file. ECO 1 was made on release 1.3's base, on whose RTL its patches
# apply, and runs from commit 34cf187; release 1.4 carries its change in the RTL of a new base.
# A change lives in eco/NAME as patches of the specification, RTL and testbench (spec.patch, rtl.patch,
# tb.patch), its connection points (points.txt) and its layout edit (layout.tcl). make applies the patches to a
# copy of the sources, synthesizes the copy's top for equivalence, and edits the base top's routed database
# with spare cells, routing only the changed nets below the held layers.
ECO_CHANGE ?= eco/irq_force
ECO_NAME ?= eco1
ECO_SRC = $(BUILD)/$(ECO_NAME)_src
ECO_PATCHES = $(ECO_CHANGE)/spec.patch $(ECO_CHANGE)/rtl.patch $(ECO_CHANGE)/tb.patch
ECO_TOP_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_BUILD = $(BUILD)/vcarb_$(ECO_NAME)
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(wildcard $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(SYNTH_CORNER)_nldm_*.lib*))
ECO_SIGNOFF = signoff/vcarb_$(ECO_NAME)$(GRADE_SUFFIX).toml

# Patched sources
# Each grade's build folder holds its own copy, so that both grades can build side by side: rtl/, tb/, doc/ and
# models/ with the change's patches applied, and the grade's design description with its files and bench
# pointing into it. The bench keeps its runs: the patched regs run
# also tests the change. A patch that does not apply stops the build.
$(ECO_SRC)/stamp: $(ECO_PATCHES) designs/vcarb$(GRADE_SUFFIX).json scripts/eco_design.py $(TOP_RTL) $(wildcard tb/*.sv doc/*.rst)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/designs
	cp -r rtl tb doc models $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s -i $(CURDIR)/$$patch_file; done
	python3 scripts/eco_design.py --design designs/vcarb$(GRADE_SUFFIX).json --root $(ECO_SRC) \
	  --out $(ECO_SRC)/designs/vcarb_$(ECO_NAME)$(GRADE_SUFFIX).json
	touch $@

eco-sources: $(ECO_SRC)/stamp

# Synthesis of the patched top
# Equivalence and the sign-off command's equiv check compare the ECO's netlist with it.
$(ECO_BUILD)/stamps/synth.stamp: $(ECO_SRC)/stamp $(if $(PORT_LIB),$(PORT_VIEWS)/vcarb_port.lef) FORCE
	$(call stamp,$(ECO_TOP_RTL) $(TOP_SDC) $(PORT_LIB) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS))

$(ECO_BUILD)/synth/vcarb.v: $(ECO_BUILD)/stamps/synth.stamp
	mkdir -p $(dir $@)
	printf '%s\n' $(ECO_TOP_RTL) > $(ECO_BUILD)/synth/files.f
	$(call synthesize,vcarb,$(ECO_BUILD)/synth/files.f,$(TOP_SDC),$(ECO_BUILD)/synth,vcarb_port,$(PORT_LIB))

synth-eco: $(ECO_BUILD)/synth/vcarb.v

# Connection points in the base top's netlist
$(ECO_BUILD)/stamps/points.stamp: $(BUILD)/vcarb/eco/eco.odb FORCE
	$(call stamp,$(BUILD)/vcarb/eco/eco.v $(ECO_CHANGE)/points.txt scripts/eco_points.py,$(ECO_LIBERTY))

$(ECO_BUILD)/points/points.tcl: $(ECO_BUILD)/stamps/points.stamp
	mkdir -p $(dir $@)
	python3 scripts/eco_points.py --netlist $(BUILD)/vcarb/eco/eco.v --liberty $(ECO_LIBERTY) \
	  --points $(ECO_CHANGE)/points.txt --out $@ 2>&1 | tee $(dir $@)points.log

eco-points: $(ECO_BUILD)/points/points.tcl

# Connection points of a points file alone, into the checks' folder
# The self-test gives it a point that no net of the base carries.
ECO_POINTS_FILE ?= $(ECO_CHANGE)/points.txt

check-eco-points:
	@mkdir -p $(CHECKS_DIR)/eco_points
	@python3 scripts/eco_points.py --netlist $(BUILD)/vcarb/eco/eco.v --liberty $(ECO_LIBERTY) \
	  --points $(ECO_POINTS_FILE) --out $(CHECKS_DIR)/eco_points/points.tcl

# The layout edit
# Five steps: a trial of the change routed in place, for the hold check and its delay spares; the change made
# again on a fresh copy of the base, its changed nets unrouted; a copy of that layout with every other net held
# as special wiring; the changed nets routed in it below the held layers; and their wires spliced into the
# edited layout, which is then extracted, timed and written.
ECO_TECH_LEF = $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
ECO_SESSION = LEVEL=vcarb STAGE=layout BUILD_DIR=$(BUILD)/vcarb ECO_BUILD=$(ECO_BUILD) NETLIST=$(BUILD)/vcarb/synth/vcarb.v \
  SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) ECO_CHANGE=$(ECO_CHANGE) ECO_POINTS=$(ECO_BUILD)/points/points.tcl

$(ECO_BUILD)/stamps/layout.stamp: $(ECO_BUILD)/points/points.tcl $(BUILD)/vcarb/eco/eco.odb FORCE
	$(call stamp,$(ECO_BUILD)/points/points.tcl $(BUILD)/vcarb/eco/eco.def $(ECO_CHANGE)/layout.tcl flow/eco_metal.tcl \
	  flow/eco_scratch.tcl flow/eco_finish.tcl scripts/eco_hold_nets.py scripts/eco_splice.py scripts/def_wiring.py \
	  flow/setup.tcl flow/settings_top.tcl $(LAYOUT_HOOKS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(PORT_VIEW_FILES),$(LAYOUT_SETTINGS) $(CORNER))

$(ECO_BUILD)/layout/layout.odb: $(ECO_BUILD)/stamps/layout.stamp
	rm -rf $(ECO_BUILD)/layout
	mkdir -p $(ECO_BUILD)/layout
	$(ECO_SESSION) ECO_PHASE=trial $(call place_and_route,flow/eco_metal.tcl,$(ECO_BUILD)/layout/trial.log)
	$(ECO_SESSION) ECO_PHASE=edit $(call place_and_route,flow/eco_metal.tcl,$(ECO_BUILD)/layout/edit.log)
	python3 scripts/eco_hold_nets.py --def $(ECO_BUILD)/layout/patched.def --nets $(ECO_BUILD)/layout/changed_nets.txt \
	  --lef $(ECO_TECH_LEF) --out $(ECO_BUILD)/layout/held.def
	$(ECO_SESSION) $(call place_and_route,flow/eco_scratch.tcl,$(ECO_BUILD)/layout/scratch.log)
	python3 scripts/eco_splice.py --patched $(ECO_BUILD)/layout/patched.def --routed $(ECO_BUILD)/layout/routed.def \
	  --nets $(ECO_BUILD)/layout/changed_nets.txt --lef $(ECO_TECH_LEF) --out $(ECO_BUILD)/layout/spliced.def
	$(ECO_SESSION) $(call place_and_route,flow/eco_finish.tcl,$(ECO_BUILD)/layout/layout.log)

eco-layout: $(ECO_BUILD)/layout/layout.odb

# GDS of the ECO's top
$(ECO_BUILD)/stamps/gds.stamp: $(ECO_BUILD)/layout/layout.odb $(BUILD)/vcarb_port/gds/vcarb_port.gds FORCE
	$(call stamp,$(ECO_BUILD)/layout/layout.def $(BUILD)/vcarb_port/gds/vcarb_port.gds flow/gds.py,$(GDS_ALLOW_EMPTY))

$(ECO_BUILD)/gds/vcarb.gds: $(ECO_BUILD)/stamps/gds.stamp
	mkdir -p $(dir $@)
	klayout -zz -r flow/gds.py -rd def=$(ECO_BUILD)/layout/layout.def -rd top=vcarb -rd tech=$(ASAP7_DIR)/KLayout/asap7.lyt \
	  -rd 'lefs=$(CELL_LEFS) $(ASAP7_LEF_DIR)/fakeregfile_128x64.lef $(PORT_VIEWS)/vcarb_port.lef' \
	  -rd 'gds=$(CELL_GDS) $(BUILD)/vcarb_port/gds/vcarb_port.gds' -rd 'allow_empty=$(GDS_ALLOW_EMPTY)' \
	  -rd out=$@ 2>&1 | tee $(dir $@)gds.log
	test -s $@

gds-eco: $(ECO_BUILD)/gds/vcarb.gds

# Equivalence of the ECO's routed netlist with the patched RTL
# On run r11's base at 1.12 GHz the equivalence checker ended without an answer (exit 2): it found no partner
# for IRQ_FORCE's register, which the ECO keeps in a renamed spare flop in the low polarity, and then no
# relation between the registers at all. The sign-off command's equiv and rtl checks prove the ECO's netlist
# against the patched synthesis and RTL, and CI runs those in its place.
$(ECO_BUILD)/layout_equivalence/verdict.txt: $(ECO_BUILD)/layout/layout.odb $(ECO_BUILD)/synth/vcarb.v
	$(call prove_layout,vcarb,$(ECO_BUILD)/synth/files.f,$(ECO_BUILD)/layout/layout.odb,$(ECO_BUILD)/synth/stages,$(ECO_BUILD)/layout_equivalence,clk_core,vcarb_port)

equiv-layout-eco: $(ECO_BUILD)/layout_equivalence/verdict.txt

# Project checks on the ECO's layout
# A view folder holds the base's partition and the ECO's top under the names that the checks read (the top's
# last stage as eco/eco.*, its GDS, and its synthesis as the patched top's), and the simulations take the patched RTL and
# testbench in place of the committed ones. The spare check is left out, because the ECO uses spares on
# purpose, and so are the checks of the unchanged floorplan, placement and design descriptions.
ECO_VIEW = $(ECO_BUILD)/view
ECO_CHECKS = check-divider-phase check-reset-x check-slvt check-workload-depth10 check-scan-shift check-pins \
  check-rails-top check-clock-tree check-flat-timing

eco-view: $(ECO_BUILD)/layout/layout.odb $(ECO_BUILD)/synth/vcarb.v $(ECO_BUILD)/gds/vcarb.gds
	rm -rf $(ECO_VIEW)
	mkdir -p $(ECO_VIEW)/vcarb/eco
	ln -s $(abspath $(BUILD)/vcarb_port) $(ECO_VIEW)/vcarb_port
	for stage in $$(ls $(BUILD)/vcarb); do \
	  case $$stage in eco|synth|gds) ;; *) ln -s $(abspath $(BUILD)/vcarb)/$$stage $(ECO_VIEW)/vcarb/$$stage;; esac; \
	done
	ln -s $(abspath $(ECO_BUILD)/synth) $(ECO_VIEW)/vcarb/synth
	ln -s $(abspath $(ECO_BUILD)/gds) $(ECO_VIEW)/vcarb/gds
	for file in $$(ls $(ECO_BUILD)/layout); do \
	  ln -s $(abspath $(ECO_BUILD)/layout)/$$file $(ECO_VIEW)/vcarb/eco/$${file/#layout./eco.}; \
	done

# The simulations swap in the patched copies of the files that the change touches.
checks-eco: eco-view
	rtl_swaps=$$(for file in $(TOP_RTL); do cmp -s $$file $(ECO_SRC)/$$file || echo $$file=$(ECO_SRC)/$$file; done); \
	tb_swaps=$$(for file in tb/*.sv; do cmp -s $$file $(ECO_SRC)/$$file || echo $$file=$(ECO_SRC)/$$file; done); \
	echo "checks-eco: patched files" $$rtl_swaps $$tb_swaps; \
	$(MAKE) checks BUILD=$(ECO_VIEW) CHECKS_DIR=$(ECO_BUILD)/checks 'CHECKS=$(ECO_CHECKS)' \
	  "DIVIDER_SWAP=$$(echo $$rtl_swaps)" "RESET_X_SWAP=$$(echo $$rtl_swaps)" "WORKLOAD_SWAP=$$(echo $$rtl_swaps $$tb_swaps)"

# Hand-off views of the ECO's top
# They are written from the view folder as the base's are. The base's own hand-off (make handoff) comes first:
# the ECO's abstract must equal the base's, and the base's Liberty is read back against flat timing of the
# ECO's netlists, so that an integrator who holds the base's LEF and Liberty keeps them.
ECO_HANDOFF = $(ECO_BUILD)/handoff

handoff-eco: eco-view
	@test -f $(HANDOFF_DIR)/vcarb/vcarb.lef || { echo "FAIL handoff-eco: the base's views are missing, run make handoff first"; exit 1; }
	$(MAKE) handoff RUN='$(RUN)' HANDOFF_BUILD=$(ECO_VIEW) HANDOFF_GDS_BUILD=$(ECO_VIEW) HANDOFF_DIR=$(ECO_HANDOFF)
	$(MAKE) check-lef-same LEF_SAME_FIRST=$(HANDOFF_DIR)/vcarb/vcarb.lef LEF_SAME_SECOND=$(ECO_HANDOFF)/vcarb/vcarb.lef
	$(MAKE) handoff-readback RUN='$(RUN)' HANDOFF_DIR=$(ECO_HANDOFF) READBACK_LIB_DIR=$(HANDOFF_DIR)

# Two abstracts of one macro compared whatever the order of their pins
# The ECO's top is read from its spliced DEF, so the abstract lists the pins in another order than the base's.
LEF_SAME_FIRST ?= $(HANDOFF_DIR)/vcarb/vcarb.lef
LEF_SAME_SECOND ?= $(ECO_HANDOFF)/vcarb/vcarb.lef

check-lef-same:
	@python3 scripts/lef_same.py $(LEF_SAME_FIRST) $(LEF_SAME_SECOND)

# Sign-off of the ECO's top
signoff-eco: gds-eco synth-eco
	signoff run $(ECO_SIGNOFF) $(SIGNOFF_FLAGS)

.PHONY: eco-sources synth-eco eco-points check-eco-points check-lef-same eco-layout gds-eco equiv-layout-eco eco-view checks-eco handoff-eco signoff-eco

# Self-tests of the ECO's own checks
# An abstract whose pins are reordered and one of them moved by one track
selftest-lef_pin_moved:
	@mkdir -p $(SELFTEST_DIR)
	@$(call expect_failure,lef_pin_moved,check-lef-same,LEF_SAME_FIRST=tests/cases/lef_same_base.lef LEF_SAME_SECOND=tests/cases/lef_pin_moved.lef,FAIL lef_same: .* in 1 places: PIN y)

# A connection point that no net of the base top carries: a three-input AND of write data bits
selftest-eco_point_missing:
	@mkdir -p $(SELFTEST_DIR)
	@$(call expect_failure,eco_point_missing,check-eco-points,ECO_POINTS_FILE=tests/cases/eco_point_missing.txt,eco_points: FAIL no net carries absent)
