# Top-level power by clock tree, cell class, register and spare cell

# Inputs and outputs
# The tables come from the top's sign-off folder (POWER_SPLIT_SIGNOFF): its power table, power figures, final
# netlist and the constraints that it timed with. POWER_SPLIT_BEFORE names an older build's sign-off folder to
# compare with. The Liberty files give each master's pins and kind; the partition's view stands in for any
# build's partition, because only its kind is read. Tables go to POWER_SPLIT_DIR as text and CSV.
# The clock classes are taken from the same cells as the clock group, so the group's check against sign-off
# covers their sum. The power table books a net's switching power to its driver, so the spare flops' share of
# the clock nets that they load stays in the tree cells' rows and is not split out.
POWER_SPLIT_SIGNOFF ?= build/signoff/vcarb$(GRADE_SUFFIX)
POWER_SPLIT_BEFORE ?=
POWER_SPLIT_DIR ?= $(BUILD)/power_split
POWER_SPLIT_LIBERTY ?= $(LAYOUT_LIBS) $(PORT_VIEWS)/vcarb_port_$(SYNTH_CORNER).lib
POWER_SPLIT_TOLERANCE ?= 1

# $(call power_split,SIGNOFF,BEFORE,OUT_DIR)
power_split = python3 scripts/power_split.py --signoff $(1) $(if $(2),--before $(2)) \
  --liberty $(strip $(POWER_SPLIT_LIBERTY)) --tolerance $(POWER_SPLIT_TOLERANCE) --output $(3)

power-split:
	@mkdir -p $(POWER_SPLIT_DIR)
	@$(call power_split,$(POWER_SPLIT_SIGNOFF),$(POWER_SPLIT_BEFORE),$(POWER_SPLIT_DIR))

# Self-test on a clock buffer whose power is off
# The case folder links the sign-off folder's files but holds its own power table, in which the largest tree
# buffer is raised by 5% of all tree buffers' power. Doubling one buffer can stay inside the 1% bar, so the
# raise is taken from the whole tree. The clock group must then miss sign-off's figure.
POWER_SPLIT_SELFTEST_DIR ?= $(POWER_SPLIT_DIR)/selftest
POWER_SPLIT_CASE = $(POWER_SPLIT_SELFTEST_DIR)/power_split_mismatch
POWER_SPLIT_CASE_LOG = $(POWER_SPLIT_SELFTEST_DIR)/power_split_mismatch.log
POWER_SPLIT_CASE_LINE = FAIL power-split: .*the clock group

selftest-power_split_mismatch:
	@rm -rf $(POWER_SPLIT_CASE) $(POWER_SPLIT_CASE_LOG)
	@mkdir -p $(POWER_SPLIT_CASE)/case/power $(POWER_SPLIT_CASE)/case/layout
	@for file in report.json layout/final.v power/mode.sdc power/instances.tsv; do \
	  if [ ! -s $(POWER_SPLIT_SIGNOFF)/$$file ]; then \
	    echo "FAIL selftest-power_split_mismatch: $(POWER_SPLIT_SIGNOFF)/$$file is missing"; exit 1; \
	  fi; \
	done
	@for file in report.json layout/final.v power/mode.sdc; do \
	  ln -s $(abspath $(POWER_SPLIT_SIGNOFF))/$$file $(POWER_SPLIT_CASE)/case/$$file; \
	done

	@# Raise the largest tree buffer in a copy of the power table
	@awk -F'\t' -v OFS='\t' ' \
	  NR == FNR { if (FNR > 1 && $$1 ~ /^clkbuf_/) { sum += $$6; if ($$6 > top) { top = $$6; name = $$1 } } next } \
	  FNR > 1 && $$1 == name { for (i = 3; i <= 6; i++) $$i = sprintf("%.9g", $$i * (1 + 0.05 * sum / top)) } \
	  { print } \
	  END { if (name == "") exit 1; print name > "/dev/stderr" }' \
	  $(POWER_SPLIT_SIGNOFF)/power/instances.tsv $(POWER_SPLIT_SIGNOFF)/power/instances.tsv \
	  > $(POWER_SPLIT_CASE)/case/power/instances.tsv 2> $(POWER_SPLIT_CASE)/raised.txt \
	  || { echo "FAIL selftest-power_split_mismatch: $(POWER_SPLIT_SIGNOFF)/power/instances.tsv has no tree buffer"; \
	       exit 1; }

	@# Expect the clock group's FAIL line
	@echo "power_split: selftest power_split_mismatch: $$(cat $(POWER_SPLIT_CASE)/raised.txt) raised, log in $(POWER_SPLIT_CASE_LOG)"
	@if ( $(call power_split,$(POWER_SPLIT_CASE)/case,,$(POWER_SPLIT_CASE)/out) ) > $(POWER_SPLIT_CASE_LOG) 2>&1; then \
	  echo "FAIL selftest-power_split_mismatch: the tables were written from the bad power table"; exit 1; \
	elif grep -q -- '$(POWER_SPLIT_CASE_LINE)' $(POWER_SPLIT_CASE_LOG); then \
	  echo "PASS selftest-power_split_mismatch: $$(grep -m1 -- '$(POWER_SPLIT_CASE_LINE)' $(POWER_SPLIT_CASE_LOG))"; \
	else \
	  echo "FAIL selftest-power_split_mismatch: the script stopped without the line '$(POWER_SPLIT_CASE_LINE)', see $(POWER_SPLIT_CASE_LOG)"; \
	  exit 1; \
	fi

.PHONY: power-split selftest-power_split_mismatch
