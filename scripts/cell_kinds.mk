# Routed cells by kind

# Inputs and outputs
# Each level's table goes to CELL_KINDS_DIR/LEVEL/cell_kinds.txt, with a CSV copy beside it. The DEF is the
# final stage's unless set otherwise.
CELL_KINDS_DIR ?= build
PORT_CELL_KINDS_DEF ?= build/vcarb_port/eco/eco.def
PORT_CELL_KINDS_NETLIST ?= build/vcarb_port/synth/vcarb_port.v
TOP_CELL_KINDS_DEF ?= build/vcarb/eco/eco.def
TOP_CELL_KINDS_NETLIST ?= build/vcarb/synth/vcarb.v

# Count one level
# $(call cell_kinds,LEVEL,DEF,NETLIST)
define cell_kinds
	@mkdir -p $(CELL_KINDS_DIR)/$(1)
	@rm -f $(CELL_KINDS_DIR)/$(1)/cell_kinds.txt $(CELL_KINDS_DIR)/$(1)/cell_kinds.csv
	@python3 scripts/cell_kinds.py --def $(2) --netlist $(3) --output $(CELL_KINDS_DIR)/$(1)/cell_kinds.txt \
	  --csv $(CELL_KINDS_DIR)/$(1)/cell_kinds.csv
endef

cell-kinds:
	$(call cell_kinds,vcarb_port,$(PORT_CELL_KINDS_DEF),$(PORT_CELL_KINDS_NETLIST))
	$(call cell_kinds,vcarb,$(TOP_CELL_KINDS_DEF),$(TOP_CELL_KINDS_NETLIST))

.PHONY: cell-kinds
