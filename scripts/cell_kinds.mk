# Routed cells by kind

# Inputs and outputs
# Each level's table goes to CELL_KINDS_DIR/LEVEL/cell_kinds.txt, with a CSV copy beside it. The DEF is the
# final stage's unless set otherwise.
CELL_KINDS_DIR ?= $(BUILD)
PORT_CELL_KINDS_DEF ?= $(BUILD)/vcarb_port/eco/eco.def
PORT_CELL_KINDS_NETLIST ?= $(BUILD)/vcarb_port/synth/vcarb_port.v
TOP_CELL_KINDS_DEF ?= $(BUILD)/vcarb/eco/eco.def
TOP_CELL_KINDS_NETLIST ?= $(BUILD)/vcarb/synth/vcarb.v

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

# Timing and design repair by net class and stage
# The router lists each repair cell of a level's last database with the driver and loads of its chain of
# buffers, and the table counts them by the class of net and by the first stage whose DEF holds them. Each
# level's table goes to CELL_KINDS_DIR/LEVEL/repair_classes.txt, with a CSV copy beside it.
REPAIR_STAGES ?= place cts route eco
# $(call repair_classes,LEVEL)
define repair_classes
	@mkdir -p $(CELL_KINDS_DIR)/$(1)
	@rm -f $(CELL_KINDS_DIR)/$(1)/repair_nets.tsv $(CELL_KINDS_DIR)/$(1)/repair_classes.txt
	@LAYOUT_DB=$(BUILD)/$(1)/eco/eco.odb REPAIR_NETS_OUT=$(CELL_KINDS_DIR)/$(1)/repair_nets.tsv \
	  $(call place_and_route,scripts/repair_nets.tcl,$(CELL_KINDS_DIR)/$(1)/repair_nets.log) > /dev/null \
	  || { echo "FAIL repair-classes: the router session stopped, see $(CELL_KINDS_DIR)/$(1)/repair_nets.log"; exit 1; }
	@python3 scripts/repair_classes.py --level $(1) --nets $(CELL_KINDS_DIR)/$(1)/repair_nets.tsv \
	  $(foreach stage,$(REPAIR_STAGES),--stage $(stage)=$(BUILD)/$(1)/$(stage)/$(stage).def) \
	  --output $(CELL_KINDS_DIR)/$(1)/repair_classes.txt --csv $(CELL_KINDS_DIR)/$(1)/repair_classes.csv
endef

repair-classes: THREADS = 4
repair-classes:
	$(call repair_classes,vcarb_port)
	$(call repair_classes,vcarb)

.PHONY: cell-kinds repair-classes
