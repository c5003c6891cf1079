# Timing gap from each layout stage to sign-off

# Inputs and outputs
# The stages' databases and parasitics come from STAGE_GAP_BUILD/LEVEL, sign-off's extraction from
# STAGE_GAP_SIGNOFF/LEVEL (with the grade's suffix)/parasitics, and the top reads the partition's views in
# STAGE_GAP_PORT_VIEWS. Each level's endpoint lists, logs and tables go to STAGE_GAP_DIR/LEVEL, the tables as
# stage_gap.txt with a CSV copy beside it. Router sessions take STAGE_GAP_THREADS threads and run one after
# another. The target builds nothing, so a missing database or parasitics file fails. The constraints are the
# project's unless the STAGE_GAP_*_SDC variables name others, such as those that an older build was made with.
STAGE_GAP_BUILD ?= $(BUILD)
STAGE_GAP_SIGNOFF ?= build/signoff
STAGE_GAP_PORT_VIEWS ?= $(STAGE_GAP_BUILD)/vcarb_port/views
STAGE_GAP_DIR ?= $(BUILD)/stage_gap
STAGE_GAP_THREADS ?= 4
STAGE_GAP_LEVELS ?= vcarb_port vcarb
STAGE_GAP_STAGES = cts global route eco
STAGE_GAP_WINDOW ?= 100
STAGE_GAP_PORT_SDC ?= $(PORT_SDC)
STAGE_GAP_PORT_SHIFT_SDC ?= $(PORT_SHIFT_SDC)
STAGE_GAP_TOP_SDC ?= $(TOP_SDC)
STAGE_GAP_TOP_SHIFT_SDC ?= $(TOP_SHIFT_SDC)
STAGE_GAP_PROGRESS = grep --line-buffered -E '^(stage_gap:|FAIL)|^Error'

# Time one stage of a level
# STAGE is cts, global, route, eco or signoff, the last the ECO database on sign-off's extraction.
# $(call stage_gap_session,LEVEL,STAGE)
define stage_gap_session
rm -f $(STAGE_GAP_DIR)/$(1)/$(2)_setup.tsv $(STAGE_GAP_DIR)/$(1)/$(2)_hold.tsv; \
echo "stage_gap: $(1) $(2), log in $(STAGE_GAP_DIR)/$(1)/$(2).log"; \
if ! LEVEL=$(1) STAGE=$(2) BUILD_DIR=$(STAGE_GAP_BUILD)/$(1) CORNER=SS THREADS=$(STAGE_GAP_THREADS) \
  SDC=$(if $(filter vcarb,$(1)),$(STAGE_GAP_TOP_SDC),$(STAGE_GAP_PORT_SDC)) \
  SHIFT_SDC=$(if $(filter vcarb,$(1)),$(STAGE_GAP_TOP_SHIFT_SDC),$(STAGE_GAP_PORT_SHIFT_SDC)) \
  PORT_VIEWS=$(STAGE_GAP_PORT_VIEWS) SIGNOFF_PARASITICS=$(STAGE_GAP_SIGNOFF)/$(1)$(GRADE_SUFFIX)/parasitics \
  STAGE_GAP_OUT=$(STAGE_GAP_DIR)/$(1) \
  $(call place_and_route,scripts/stage_gap.tcl,$(STAGE_GAP_DIR)/$(1)/$(2).log) | $(STAGE_GAP_PROGRESS); then \
  echo "FAIL stage-gap: $(1) $(2): the router session stopped, see $(STAGE_GAP_DIR)/$(1)/$(2).log"; exit 1; \
fi;
endef

# Tables of one level from its endpoint lists in DIR
# $(call stage_gap_tables,LEVEL,DIR)
define stage_gap_tables
rm -f $(2)/stage_gap.txt $(2)/stage_gap.csv; \
echo "stage_gap: $(1) tables in $(2)/stage_gap.txt"; \
python3 scripts/stage_gap.py --level $(1) --dumps $(2) --stages $(STAGE_GAP_STAGES) --window $(STAGE_GAP_WINDOW) \
  --output $(2)/stage_gap.txt --csv $(2)/stage_gap.csv;
endef

stage-gap: THREADS = $(STAGE_GAP_THREADS)
stage-gap:
	@$(foreach level,$(STAGE_GAP_LEVELS),mkdir -p $(STAGE_GAP_DIR)/$(level); \
	  $(foreach stage,$(STAGE_GAP_STAGES) signoff,$(call stage_gap_session,$(level),$(stage))) \
	  $(call stage_gap_tables,$(level),$(STAGE_GAP_DIR)/$(level)))

# Tables alone, from the endpoint lists already in STAGE_GAP_DIR
stage-gap-tables:
	@$(foreach level,$(STAGE_GAP_LEVELS),$(call stage_gap_tables,$(level),$(STAGE_GAP_DIR)/$(level)))

# Self-test on a missing stage
# A small set of endpoint lists is written with the routing stage's left out, and the table step must fail on
# it with its FAIL line.
STAGE_GAP_SELFTEST_DIR ?= $(STAGE_GAP_DIR)/selftest

# $(call stage_gap_expect_failure,CASE,COMMAND,PATTERN)
define stage_gap_expect_failure
echo "stage_gap: selftest $(1): the table step on a bad input, log in $(STAGE_GAP_SELFTEST_DIR)/$(1).log"; \
if ( $(2) ) > $(STAGE_GAP_SELFTEST_DIR)/$(1).log 2>&1; then \
  echo "FAIL selftest-$(1): the table step passed the bad input"; exit 1; \
elif grep -q -- '$(3)' $(STAGE_GAP_SELFTEST_DIR)/$(1).log; then \
  echo "PASS selftest-$(1): the table step failed: $$(grep -m1 -- '$(3)' $(STAGE_GAP_SELFTEST_DIR)/$(1).log)"; \
else \
  echo "FAIL selftest-$(1): the table step stopped without the line '$(3)', see $(STAGE_GAP_SELFTEST_DIR)/$(1).log"; \
  exit 1; \
fi
endef

selftest-stage_gap_missing:
	@rm -rf $(STAGE_GAP_SELFTEST_DIR)/stage_gap_missing
	@mkdir -p $(STAGE_GAP_SELFTEST_DIR)/stage_gap_missing
	@for stage in $(filter-out route,$(STAGE_GAP_STAGES)) signoff; do \
	  for check in setup hold; do \
	    { printf '# level vcarb_port\n# stage %s\n# check %s\n' $$stage $$check; \
	      printf '# scene %s\n' $$([ $$check = setup ] && echo func_SS || echo func_FF); \
	      printf '# database case.odb\n# parasitics case.spef\n# constraints case.sdc\n'; \
	      printf 'r1/D\tregister\tclk_core\tr0/CLK\tregister\tclk_core\t12.5\n'; \
	    } > $(STAGE_GAP_SELFTEST_DIR)/stage_gap_missing/$${stage}_$$check.tsv; \
	  done; \
	done
	@$(call stage_gap_expect_failure,stage_gap_missing,$(call stage_gap_tables,vcarb_port,$(STAGE_GAP_SELFTEST_DIR)/stage_gap_missing),FAIL stage-gap: vcarb_port: .*route_setup.tsv is missing)

.PHONY: stage-gap stage-gap-tables selftest-stage_gap_missing
