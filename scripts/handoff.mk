# Hand-off SDC of each level and mode, and the pin tables of doc/integration.rst

HANDOFF_TIMER ?= openroad -no_init -exit
HANDOFF_THREADS ?= 4
HANDOFF_BUILD ?= build
HANDOFF_LEVELS := strip_unit conv_engine
HANDOFF_MODES := func shift
PIN_TABLE_DIR ?= doc

# The top is timed with the partition's abstract and its three timing views.
HANDOFF_BLOCKS_conv_engine := build/strip_unit/strip_unit
HANDOFF_VIEWS_conv_engine := $(foreach view,.lef _slow.lib _typical.lib _fast.lib,build/strip_unit/strip_unit$(view))

# The SDC is written from the project's constraints on the routed netlist
# and its parasitics (the SPEF is written with the netlist), then read back
# in a session of its own, which fails on any message or on any slack that
# differs. A file that fails the check is removed.
define handoff_sdc
$(HANDOFF_BUILD)/$(1)/handoff/$(1).$(2).sdc: build/$(1)/final.v $(call content,scripts/handoff_sdc.tcl constraints/$(1).$(2).sdc) $(HANDOFF_VIEWS_$(1))
	@mkdir -p $$(@D)
	env LEVEL=$(1) STEP=write HANDOFF_SDC=$$@ NETLIST=build/$(1)/final.v SPEF=build/$(1)/final.spef \
	  SDC=constraints/$(1).$(2).sdc BLOCKS="$(HANDOFF_BLOCKS_$(1))" THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $$(@D)/$(1).$(2).write.log 2>&1 \
	  || { rm -f $$@; tail -n 20 $$(@D)/$(1).$(2).write.log; exit 1; }
	env LEVEL=$(1) STEP=check HANDOFF_SDC=$$@ NETLIST=build/$(1)/final.v SPEF=build/$(1)/final.spef \
	  BLOCKS="$(HANDOFF_BLOCKS_$(1))" THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $$(@D)/$(1).$(2).check.log 2>&1 \
	  || { rm -f $$@; grep '^handoff:' $$(@D)/$(1).$(2).check.log || tail -n 20 $$(@D)/$(1).$(2).check.log; exit 1; }
	@grep '^handoff:' $$(@D)/$(1).$(2).check.log

handoff-$(1): $(HANDOFF_BUILD)/$(1)/handoff/$(1).$(2).sdc
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

handoff: $(HANDOFF_LEVELS:%=handoff-%)

# Pin order by edge, layer and position, from each level's abstract
define pin_table
$(PIN_TABLE_DIR)/pins_$(1).rst: build/$(1)/$(1).lef $(call content,scripts/pin_table.py)
	python3 scripts/pin_table.py $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call pin_table,$(level))))

pin-tables: $(HANDOFF_LEVELS:%=$(PIN_TABLE_DIR)/pins_%.rst)

.PHONY: handoff pin-tables $(HANDOFF_LEVELS:%=handoff-%)
