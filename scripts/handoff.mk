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

# The changed design's levels stand in build/LEVEL_eco, and its top is
# timed with the changed partition's views.
HANDOFF_BLOCKS_conv_engine_eco := build/strip_unit_eco/strip_unit
HANDOFF_VIEWS_conv_engine_eco := $(foreach view,.lef _slow.lib _typical.lib _fast.lib,build/strip_unit_eco/strip_unit$(view))

# The SDC is written from the project's constraints on the routed netlist
# and its parasitics (the SPEF is written with the netlist), then read back
# in a session of its own, which fails on any message or on any slack that
# differs. A file that fails the check is removed.
# $(1) level, $(2) mode, $(3) folder of the routed netlist and SPEF,
# $(4) folder of the hand-off files, $(5) key of the partition's views,
# $(6) name of the constraints if not the level's
define handoff_sdc
$(4)/handoff/$(1).$(2).sdc: $(3)/final.v $(call content,scripts/handoff_sdc.tcl constraints/$(or $(6),$(1)).$(2).sdc) $(HANDOFF_VIEWS_$(5))
	@mkdir -p $$(@D)
	env LEVEL=$(1) STEP=write HANDOFF_SDC=$$@ NETLIST=$(3)/final.v SPEF=$(3)/final.spef \
	  SDC=constraints/$(or $(6),$(1)).$(2).sdc BLOCKS="$(HANDOFF_BLOCKS_$(5))" THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $$(@D)/$(1).$(2).write.log 2>&1 \
	  || { rm -f $$@; tail -n 20 $$(@D)/$(1).$(2).write.log; exit 1; }
	env LEVEL=$(1) STEP=check HANDOFF_SDC=$$@ NETLIST=$(3)/final.v SPEF=$(3)/final.spef \
	  BLOCKS="$(HANDOFF_BLOCKS_$(5))" THREADS=$(HANDOFF_THREADS) \
	  $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $$(@D)/$(1).$(2).check.log 2>&1 \
	  || { rm -f $$@; grep '^handoff:' $$(@D)/$(1).$(2).check.log || tail -n 20 $$(@D)/$(1).$(2).check.log; exit 1; }
	@grep '^handoff:' $$(@D)/$(1).$(2).check.log
endef

# The kit has one set of extraction rules, which serves every corner, so the
# parasitics of each corner are the one extraction under the corner's name.
# The SPEF is written with the netlist.
# $(1) level, $(2) folder of the routed netlist and SPEF, $(3) folder of the hand-off files
define handoff_spef
$(foreach corner,slow typical fast,$(3)/handoff/$(1)_$(corner).spef) &: $(2)/final.v
	@mkdir -p $(3)/handoff
	for corner in slow typical fast; do cp $(2)/final.spef $(3)/handoff/$(1)_$$$$corner.spef || exit 1; done
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc,$(level),$(mode),build/$(level),$(HANDOFF_BUILD)/$(level),$(level)))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spef,$(level),build/$(level),$(HANDOFF_BUILD)/$(level))))
$(foreach level,$(HANDOFF_LEVELS),\
  $(eval handoff-$(level): $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_BUILD)/$(level)/handoff/$(level).$(mode).sdc) \
    $(foreach corner,slow typical fast,$(HANDOFF_BUILD)/$(level)/handoff/$(level)_$(corner).spef)))

handoff: $(HANDOFF_LEVELS:%=handoff-%)

# The changed design's hand-off files, from the folders that make eco-views
# fills
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc,$(level),$(mode),build/$(level)_eco,build/$(level)_eco,$(level)_eco))))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spef,$(level),build/$(level)_eco,build/$(level)_eco)))
$(foreach level,$(HANDOFF_LEVELS),\
  $(eval handoff-eco-$(level): $(foreach mode,$(HANDOFF_MODES),build/$(level)_eco/handoff/$(level).$(mode).sdc) \
    $(foreach corner,slow typical fast,build/$(level)_eco/handoff/$(level)_$(corner).spef)))

handoff-eco: $(HANDOFF_LEVELS:%=handoff-eco-%)

# Pin order by edge, layer and position, from each level's abstract
define pin_table
$(PIN_TABLE_DIR)/pins_$(1).rst: build/$(1)/$(1).lef $(call content,scripts/pin_table.py)
	python3 scripts/pin_table.py $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call pin_table,$(level))))

pin-tables: $(HANDOFF_LEVELS:%=$(PIN_TABLE_DIR)/pins_%.rst)

.PHONY: handoff handoff-eco pin-tables $(HANDOFF_LEVELS:%=handoff-%) $(HANDOFF_LEVELS:%=handoff-eco-%)
