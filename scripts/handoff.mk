# Hand-off views

# Settings
# The views are written from each level's final routed database, HANDOFF_BUILD/LEVEL/eco, into HANDOFF_DIR,
# and the GDS is copied from HANDOFF_GDS_BUILD/LEVEL/gds, which the GDS merge writes. RUN names the run that
# built the databases, and the manifest records it beside the commit. Router sessions take HANDOFF_THREADS
# threads and run one after another, one corner and one mode at a time.
HANDOFF_BUILD ?= $(BUILD)
HANDOFF_GDS_BUILD ?= $(BUILD)
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES ?= func shift
HANDOFF_THREADS ?= 3
RUN ?=
HANDOFF_LEVELS = vcarb_port vcarb

# Setup guard of the top's view
# Every setup arc of the top's view is raised by this many ps. The reader's clock driver sees the clk_core
# pin's whole capacitance, where flat timing sees part of it behind the wire's resistance, so the view read
# the clk_core inputs up to 1.7 ps better than flat timing at SS and FF on the databases of run r04, and
# 2.8 ps better on those of run r05, and with a 3 ps guard the south inputs' setup 0.1 ps better at SS on those
# of run r07 (make handoff-readback).
HANDOFF_SETUP_GUARD ?= 4
# Hold guard of the top's view
# Every hold arc is raised by this many ps, for the same reason: the view read the egress inputs' hold 0.1 ps
# better than flat timing at SS (make handoff-readback on a trial build of run r07).
HANDOFF_HOLD_GUARD ?= 2
# The guards' values are kept in a file that is written again only when a value changes, so that the top's
# views are rebuilt for a new guard and not otherwise.
HANDOFF_GUARD_FILE = $(HANDOFF_DIR)/vcarb/guards.txt
$(HANDOFF_GUARD_FILE): FORCE
	@mkdir -p $(dir $@)
	@echo 'setup $(HANDOFF_SETUP_GUARD) hold $(HANDOFF_HOLD_GUARD)' | cmp -s - $@ \
	  || echo 'setup $(HANDOFF_SETUP_GUARD) hold $(HANDOFF_HOLD_GUARD)' > $@
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_PROGRESS = grep --line-buffered -E '^(handoff|liberty_finish|lef_outline):|^\[ERROR|^Error'

# Refuse a hand-off without its run's name before anything is built
ifneq ($(filter handoff handoff-doc handoff-eco,$(MAKECMDGOALS)),)
ifeq ($(RUN),)
$(error handoff: name the run that built the databases, as in make handoff RUN=r05)
endif
endif

# Views of one level
# One session a corner writes the timing model; the first also writes the abstract, the outline and both
# netlists, and the top's sessions write the forwarded clocks' arcs apart. The top's model is then finished
# with those arcs and the setup guard. One session a mode and corner writes that mode's constraints as read
# at that corner. The abstract is checked against the outline last, and the top's notch drawn into it.
# $(call handoff_views,LEVEL,VIEW_SDC,EXTRA_INPUTS)
define handoff_views
$(HANDOFF_DIR)/$(1)/$(1).lef: private THREADS = $(HANDOFF_THREADS)
$(HANDOFF_DIR)/$(1)/$(1).lef: $(HANDOFF_BUILD)/$(1)/eco/eco.odb $(HANDOFF_BUILD)/$(1)/eco/eco.spef $(2) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(1)_$(mode).sdc) flow/setup.tcl flow/handoff.tcl flow/handoff_sdc.tcl \
  scripts/lef_outline.py scripts/liberty_finish.py $(3)
	mkdir -p $(HANDOFF_DIR)/$(1)/work
	rm -f $(HANDOFF_DIR)/$(1)/$(1)_*.lib $(HANDOFF_DIR)/$(1)/$(1)_*.sdc $(HANDOFF_DIR)/$(1)/work/*
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: $(1) views at $$$$corner, log in $(HANDOFF_DIR)/$(1)/work/views_$$$$corner.log"; \
	  if ! LEVEL=$(1) STAGE=handoff BUILD_DIR=$(HANDOFF_BUILD)/$(1) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) VIEW_SDC=$(2) \
	    CORNER=$$$$corner HANDOFF_FIRST_CORNER=$(firstword $(HANDOFF_CORNERS)) PORT_VIEWS=$(HANDOFF_DIR)/vcarb_port \
	    THREADS=$(HANDOFF_THREADS) $$(call place_and_route,flow/handoff.tcl,$(HANDOFF_DIR)/$(1)/work/views_$$$$corner.log) \
	    | $(HANDOFF_PROGRESS); then \
	    echo "FAIL handoff: the $(1) session at $$$$corner stopped, see $(HANDOFF_DIR)/$(1)/work/views_$$$$corner.log"; exit 1; \
	  fi; \
	  $(if $(filter vcarb,$(1)),python3 scripts/liberty_finish.py $(HANDOFF_DIR)/$(1)/$(1)_$$$$corner.lib \
	    $(HANDOFF_DIR)/$(1)/work/$(1)_forwarded_$$$$corner.lib clk_port0 clk_port1 clk_port2 clk_port3 \
	    --setup-guard $(HANDOFF_SETUP_GUARD) --hold-guard $(HANDOFF_HOLD_GUARD) || exit 1;) \
	  for mode in $(HANDOFF_MODES); do \
	    if ! LEVEL=$(1) STAGE=handoff BUILD_DIR=$(HANDOFF_BUILD)/$(1) HANDOFF_OUT=$(HANDOFF_DIR)/$(1) CORNER=$$$$corner \
	      HANDOFF_MODE=$$$$mode MODE_SDC=constraints/$(1)_$$$$mode.sdc PORT_VIEWS=$(HANDOFF_DIR)/vcarb_port THREADS=$(HANDOFF_THREADS) \
	      $$(call place_and_route,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/$(1)/work/sdc_$$$${mode}_$$$$corner.log) \
	      | $(HANDOFF_PROGRESS); then \
	      echo "FAIL handoff: the $(1) $$$$mode constraints at $$$$corner, see $(HANDOFF_DIR)/$(1)/work/sdc_$$$${mode}_$$$$corner.log"; \
	      exit 1; \
	    fi; \
	  done; \
	done
	@python3 scripts/lef_outline.py --lef $(HANDOFF_DIR)/$(1)/work/$(1)_abstract.lef --outline $(HANDOFF_DIR)/$(1)/work/$(1)_outline.txt \
	  --tech-lef $(HANDOFF_TECH_LEF) --out $$@

# Copy the merged GDS
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_GDS_BUILD)/$(1)/gds/$(1).gds
	mkdir -p $$(dir $$@)
	cp $$< $$@

# Copy the parasitics
# The platform's extraction rules hold one RC model, so the one file serves every corner.
$(HANDOFF_DIR)/$(1)/$(1).spef: $(HANDOFF_BUILD)/$(1)/eco/eco.spef
	mkdir -p $$(dir $$@)
	cp $$< $$@
endef

$(eval $(call handoff_views,vcarb_port,$(PORT_VIEW_SDC),))
$(eval $(call handoff_views,vcarb,constraints/vcarb_view.sdc,$(HANDOFF_DIR)/vcarb_port/vcarb_port.lef $(HANDOFF_GUARD_FILE)))

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).lef $(HANDOFF_DIR)/$(level)/$(level).gds \
  $(HANDOFF_DIR)/$(level)/$(level).spef)
HANDOFF_SOURCES = $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_BUILD)/$(level)/eco/eco.odb $(HANDOFF_BUILD)/$(level)/eco/eco.spef \
  $(HANDOFF_GDS_BUILD)/$(level)/gds/$(level).gds)

# All views and their manifest
# The manifest is written again on every call, so that it names the run given.
handoff: $(HANDOFF_FILES)
	@python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run '$(RUN)' $(foreach source,$(HANDOFF_SOURCES),--source $(source)) \
	  --note "Speed grade $(GRADE) (make GRADE=$(GRADE)): clk_core at $(if $(GRADE_SUFFIX),1.25,1.12) GHz, the divided clocks at half and a quarter of it." \
	  --note "Each level has its GDS, LEF, Liberty at $(HANDOFF_CORNERS), netlists without supplies (LEVEL.v) and with them (LEVEL_pg.v), parasitics and the constraints of each mode at each corner (LEVEL_MODE_CORNER.sdc)." \
	  --note "The Liberty is written one corner a session from constraints without source latency and without a driving cell. Its SRAM arcs rest on typical-only views, so they are estimates." \
	  --note "The platform's extraction has one RC model, so LEVEL.spef serves every corner." \
	  --note "The constraints are resolved: each port budget names its reference register, and no helper procedure is left." \
	  --note "Fillers are left out of both netlists, and the GDS holds them." \
	  --note "The top's view relates every arc to clk_core, the forwarded clocks' too: see Liskeard-VCARB integration notes, section Timing views."

# Pin table of the integration notes
handoff-doc: $(HANDOFF_DIR)/vcarb/vcarb.lef
	python3 scripts/lef_pins.py --lef $< --outline $(HANDOFF_DIR)/vcarb/work/vcarb_outline.txt --title "Pins of vcarb by edge" \
	  --source "the top's LEF of run $(RUN)" --out doc/integration_pins.rst

# Read the top's views back
# The top's Liberty at each corner of READBACK_CORNERS is timed inside a wrapper against flat timing of the
# hand-off netlists and parasitics of both levels, and the worst slack of each group of boundary ports is
# compared. The flat session also gives the clock arrivals that the integration notes quote. A group whose
# view slack is better than flat timing's by more than READBACK_TOLERANCE ps fails. Each corner's flat timing
# has a session of its own, so that its constraints pick their reference registers as sign-off does.
# READBACK_LIB_DIR names another hand-off's Liberty, such as the base's against an ECO's netlists.
READBACK_DIR = $(HANDOFF_DIR)/readback
READBACK_LIB_DIR ?= $(HANDOFF_DIR)
READBACK_CORNERS ?= SS FF
READBACK_FLAT_CORNERS ?= SS TT FF
READBACK_TOLERANCE ?= 0
READBACK_GROUPS = egress_in in eg_* egress_out out eg_* axi_in in axi_* axi_out out axi_* link_in in rx* link_out out rx* \
  south_in in div_sync south_out out irq
READBACK_PROGRESS = grep --line-buffered -E '^(readback|flat):|^\[ERROR|^Error'

handoff-readback: private THREADS = $(HANDOFF_THREADS)
handoff-readback: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level).lef $(HANDOFF_DIR)/$(level)/$(level).spef)
	@rm -rf $(READBACK_DIR)
	@mkdir -p $(READBACK_DIR)
	@for corner in $(READBACK_FLAT_CORNERS); do \
	  echo "handoff-readback: flat timing at $$corner, log in $(READBACK_DIR)/flat_$$corner.log"; \
	  if ! TOP_NETLIST=$(HANDOFF_DIR)/vcarb/vcarb.v TOP_SPEF=$(HANDOFF_DIR)/vcarb/vcarb.spef \
	    PORT_NETLIST=$(HANDOFF_DIR)/vcarb_port/vcarb_port.v PORT_SPEF=$(HANDOFF_DIR)/vcarb_port/vcarb_port.spef \
	    FUNC_SDC=constraints/vcarb_func.sdc SHIFT_SDC=constraints/vcarb_shift.sdc FLAT_CORNERS=$$corner \
	    READBACK_FLAT=$(READBACK_DIR)/flat_$$corner.txt READBACK_GROUPS='$(READBACK_GROUPS)' \
	    $(call place_and_route,scripts/readback_flat.tcl,$(READBACK_DIR)/flat_$$corner.log) | $(READBACK_PROGRESS); then \
	    echo "FAIL handoff-readback: the flat session at $$corner stopped, see $(READBACK_DIR)/flat_$$corner.log"; exit 1; \
	  fi; \
	done
	@cat $(foreach corner,$(READBACK_FLAT_CORNERS),$(READBACK_DIR)/flat_$(corner).txt) > $(READBACK_DIR)/flat.txt
	@for corner in $(READBACK_CORNERS); do \
	  echo "handoff-readback: the top's view at $$corner, log in $(READBACK_DIR)/view_$$corner.log"; \
	  if ! CORNER=$$corner VIEW_LIB=$(READBACK_LIB_DIR)/vcarb/vcarb_$$corner.lib TOP_NETLIST=$(HANDOFF_DIR)/vcarb/vcarb.v \
	    READBACK_FLAT=$(READBACK_DIR)/flat.txt READBACK_VIEW=$(READBACK_DIR)/view_$$corner.txt READBACK_GROUPS='$(READBACK_GROUPS)' \
	    $(call place_and_route,scripts/readback_view.tcl,$(READBACK_DIR)/view_$$corner.log) | $(READBACK_PROGRESS); then \
	    echo "FAIL handoff-readback: the view session at $$corner stopped, see $(READBACK_DIR)/view_$$corner.log"; exit 1; \
	  fi; \
	done
	@python3 scripts/readback_table.py --flat $(READBACK_DIR)/flat.txt $(foreach corner,$(READBACK_CORNERS),--view $(READBACK_DIR)/view_$(corner).txt) \
	  --run '$(or $(RUN),unnamed)' --tolerance $(READBACK_TOLERANCE) | tee $(READBACK_DIR)/readback.txt

.PHONY: handoff handoff-doc handoff-readback
