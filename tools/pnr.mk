# Floorplan to GDS with laypnr, the GDS merge with KLayout, pictures with openroad

LAYPNR ?= laypnr
OPENROAD ?= openroad
PNR_THREADS ?= 8
PNR_BUILD ?= build
PNR_PICTURE_WIDTH ?= 640
PNR_LEVELS := strip_unit conv_engine

PNR_COMMON := $(call content,flow/load.tcl flow/common.tcl)

# Tool settings of a level, sourced by every stage after the design is read
PNR_HOOK_strip_unit := tools/pnr_commands.tcl
PNR_HOOK_conv_engine := tools/pnr_commands.tcl tools/pnr_hook_conv_engine.tcl

# A build is named after its level, or after the level and a speed grade,
# which adds settings of its own and may read its blocks from another build
pnr_design = $(or $(PNR_DESIGN_$(1)),$(1))
pnr_env = LEVEL=$(call pnr_design,$(1)) BUILD_DIR=$(PNR_BUILD)/$(1) THREADS=$(PNR_THREADS) \
  PNR_HOOK='$(PNR_HOOK_$(call pnr_design,$(1)))' EXTRA_SETTINGS='$(PNR_EXTRA_SETTINGS_$(1))' BLOCK_DIR=$(PNR_BLOCK_DIR_$(1))

# One laypnr session per stage: $(1) build, $(2) script, $(3) input database
# or empty for the netlist, $(4) output database, $(5) corner if not slow
define pnr_stage
	@mkdir -p $(PNR_BUILD)/$(1)
	env $(call pnr_env,$(1)) CORNER=$(5) \
	  NETLIST=$(PNR_NETLIST_$(1)) SDC=$(PNR_SDC_$(1)) IN_DB=$(3) OUT_DB=$(4) \
	  $(LAYPNR) -exit $(2) > $(basename $(4))$(if $(5),_$(5)).log 2>&1 \
	  || { tail -n 30 $(basename $(4))$(if $(5),_$(5)).log; exit 1; }
endef

define pnr_level
PNR_NETLIST_$(1) ?= build/$(1)/synth.v
PNR_SDC_$(1) ?= constraints/$(1).func.sdc
PNR_SHIFT_SDC_$(1) ?= constraints/$(1).shift.sdc
PNR_SETTINGS_$(1) := $(PNR_COMMON) $$(call content,flow/settings/$(call pnr_design,$(1)).tcl $$(PNR_EXTRA_SETTINGS_$(1)) $$(PNR_SDC_$(1)) $$(PNR_HOOK_$(call pnr_design,$(1))))

$(PNR_BUILD)/$(1)/2_floorplan.odb: $$(PNR_NETLIST_$(1)) $(call content,flow/$(call pnr_design,$(1))/floorplan.tcl) $$(PNR_SETTINGS_$(1)) $$(PNR_BLOCKS_$(1))
	$$(call pnr_stage,$(1),flow/$(call pnr_design,$(1))/floorplan.tcl,,$$@)

$(PNR_BUILD)/$(1)/3_pdn.odb: $(PNR_BUILD)/$(1)/2_floorplan.odb $(call content,flow/$(call pnr_design,$(1))/pdn.tcl) $$(PNR_SETTINGS_$(1))
	$$(call pnr_stage,$(1),flow/$(call pnr_design,$(1))/pdn.tcl,$$<,$$@)

$(PNR_BUILD)/$(1)/3_scan.odb $(PNR_BUILD)/$(1)/3_scan.def &: $(PNR_BUILD)/$(1)/3_pdn.odb $(call content,flow/scan_replace.tcl) $$(PNR_SETTINGS_$(1))
	$$(call pnr_stage,$(1),flow/scan_replace.tcl,$$<,$(PNR_BUILD)/$(1)/3_scan.odb)

$(PNR_BUILD)/$(1)/4_gpl.odb: $(PNR_BUILD)/$(1)/3_scan.odb $(call content,flow/global_place.tcl) $$(PNR_SETTINGS_$(1))
	$$(call pnr_stage,$(1),flow/global_place.tcl,$$<,$$@)

$(PNR_BUILD)/$(1)/4_stitched.odb $(PNR_BUILD)/$(1)/place.v &: $(PNR_BUILD)/$(1)/4_gpl.odb $(call content,flow/scan_stitch.tcl) $$(PNR_SETTINGS_$(1))
	$$(call pnr_stage,$(1),flow/scan_stitch.tcl,$$<,$(PNR_BUILD)/$(1)/4_stitched.odb)

$(PNR_BUILD)/$(1)/5_dpl.odb $(PNR_BUILD)/$(1)/5_dpl.def &: $(PNR_BUILD)/$(1)/4_stitched.odb $(call content,flow/detail_place.tcl) $$(PNR_SETTINGS_$(1))
	$$(call pnr_stage,$(1),flow/detail_place.tcl,$$<,$(PNR_BUILD)/$(1)/5_dpl.odb)
	@sed -n '/^floorplan:/p; /^worst slack/p; /^tns/p; /GRT-9041/p' $(PNR_BUILD)/$(1)/5_dpl.rpt

# The viewer draws standard cells only at about 4 pixels a micron, so the
# picture is drawn large and then scaled down for the README.
$(PNR_BUILD)/$(1)/$(1).png: $(PNR_BUILD)/$(1)/5_dpl.def $$(call content,flow/picture.tcl flow/settings/$(call pnr_design,$(1)).tcl $$(PNR_EXTRA_SETTINGS_$(1)))
	env QT_QPA_PLATFORM=offscreen $(call pnr_env,$(1)) DEF=$$< \
	  PNG=$(PNR_BUILD)/$(1)/$(1)_full.png \
	  $(OPENROAD) -exit flow/picture.tcl > $(PNR_BUILD)/$(1)/picture.log 2>&1 \
	  || { tail -n 20 $(PNR_BUILD)/$(1)/picture.log; exit 1; }
	convert $(PNR_BUILD)/$(1)/$(1)_full.png -resize $(PNR_PICTURE_WIDTH)x -colors 64 $$@

# The README's pictures of the routed levels
doc/images/$(1)_routed.png: $(PNR_BUILD)/$(1)/final.def $$(call content,flow/picture.tcl flow/settings/$(call pnr_design,$(1)).tcl $$(PNR_EXTRA_SETTINGS_$(1)))
	env QT_QPA_PLATFORM=offscreen $(call pnr_env,$(1)) DEF=$$< \
	  PNG=$(PNR_BUILD)/$(1)/$(1)_routed_full.png \
	  $(OPENROAD) -exit flow/picture.tcl > $(PNR_BUILD)/$(1)/picture_routed.log 2>&1 \
	  || { tail -n 20 $(PNR_BUILD)/$(1)/picture_routed.log; exit 1; }
	convert $(PNR_BUILD)/$(1)/$(1)_routed_full.png -resize $(PNR_PICTURE_WIDTH)x -colors 64 $$@

$(PNR_BUILD)/$(1)/ir_estimate.log: $(PNR_BUILD)/$(1)/5_dpl.odb $(call content,flow/ir_estimate.tcl) $$(PNR_SETTINGS_$(1))
	$$(call pnr_stage,$(1),flow/ir_estimate.tcl,$$<,$(PNR_BUILD)/$(1)/ir_estimate.odb)
	@grep -E '^(ir:|Total power|Worstcase|Average IR|Percentage)' $$@

floorplan-$(1): $(PNR_BUILD)/$(1)/2_floorplan.odb
place-$(1): $(PNR_BUILD)/$(1)/place.v
pnr-$(1): $(PNR_BUILD)/$(1)/5_dpl.odb $(PNR_BUILD)/$(1)/$(1).png
ir-estimate-$(1): $(PNR_BUILD)/$(1)/ir_estimate.log

# Floorplan and scan targets on the placed level
floorplan-check-$(1): $(PNR_BUILD)/$(1)/5_dpl.def
	env $(call pnr_env,$(1)) $(OPENROAD) -python -exit scripts/floorplan_check.py $(call pnr_design,$(1)) $(PNR_BUILD)/$(1)/5_dpl.def

.PHONY: floorplan-$(1) place-$(1) pnr-$(1) ir-estimate-$(1) floorplan-check-$(1)
endef

# The top reads the partition as a block: its abstract, and a timing view
# written in a session of its own from the SDC without set_driving_cell.
PNR_BLOCKS_conv_engine := $(PNR_BUILD)/strip_unit/strip_unit.lef $(PNR_BUILD)/strip_unit/strip_unit_slow.lib

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))


# Hand-off views of a routed level: the abstract with the slow corner's
# timing view, then the typical and fast views, each in a session of its own
define pnr_views
$(PNR_BUILD)/$(1)/$(call pnr_design,$(1)).lef $(PNR_BUILD)/$(1)/$(call pnr_design,$(1))_slow.lib &: $(PNR_BUILD)/$(1)/final.odb $(call content,flow/abstract.tcl) $$(PNR_SETTINGS_$(1))
	$$(call pnr_stage,$(1),flow/abstract.tcl,$$<,$(PNR_BUILD)/$(1)/$(call pnr_design,$(1)).lef)

$(PNR_BUILD)/$(1)/$(call pnr_design,$(1))_%.lib: $(PNR_BUILD)/$(1)/final.odb $(call content,flow/abstract.tcl) $$(PNR_SETTINGS_$(1))
	$$(call pnr_stage,$(1),flow/abstract.tcl,$$<,$(PNR_BUILD)/$(1)/$(call pnr_design,$(1)).lef,$$*)

abstract-$(1): $(PNR_BUILD)/$(1)/$(call pnr_design,$(1)).lef
abstract-$(1): $(PNR_BUILD)/$(1)/$(call pnr_design,$(1))_typical.lib $(PNR_BUILD)/$(1)/$(call pnr_design,$(1))_fast.lib

.PHONY: abstract-$(1)
endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_views,$(level))))

pnr: $(PNR_LEVELS:%=pnr-%)

pictures: $(PNR_LEVELS:%=doc/images/%_routed.png)

.PHONY: pnr pictures

# Clock tree, routing and the final layout, from the placed level on.
# These stages load the slow and the fast corner together.
PNR_LATE := $(call content,flow/load_corners.tcl flow/common.tcl flow/pin_channels.tcl)

define pnr_late_level
PNR_LATE_SETTINGS_$(1) := $(PNR_LATE) $$(call content,flow/settings/$(call pnr_design,$(1)).tcl $$(PNR_EXTRA_SETTINGS_$(1)) $$(PNR_SDC_$(1)) $$(PNR_HOOK_$(call pnr_design,$(1)))) $$(PNR_LATE_BLOCKS_$(1))

$(PNR_BUILD)/$(1)/6_cts.odb: $(PNR_BUILD)/$(1)/5_dpl.odb $(call content,flow/clock_tree.tcl flow/scan_order.tcl) $$(PNR_LATE_SETTINGS_$(1))
	$$(call pnr_stage,$(1),flow/clock_tree.tcl,$$<,$$@)
	@grep '^clock:.*taken off' $(PNR_BUILD)/$(1)/6_cts.log
	@sed -n '/^worst slack/p; /^tns/p' $(PNR_BUILD)/$(1)/6_cts.rpt

$(PNR_BUILD)/$(1)/7_grt.odb: $(PNR_BUILD)/$(1)/6_cts.odb $(call content,flow/global_route.tcl) $$(PNR_LATE_SETTINGS_$(1))
	$$(call pnr_stage,$(1),flow/global_route.tcl,$$<,$$@)
	@sed -n '/^worst slack/p; /^tns/p' $(PNR_BUILD)/$(1)/7_grt.rpt

$(PNR_BUILD)/$(1)/8_route.odb: $(PNR_BUILD)/$(1)/7_grt.odb $(call content,flow/detail_route.tcl) $$(PNR_LATE_SETTINGS_$(1))
	$$(call pnr_stage,$(1),flow/detail_route.tcl,$$<,$$@)
	@grep '^route:' $(PNR_BUILD)/$(1)/8_route.log

$(PNR_BUILD)/$(1)/9_eco.odb: $(PNR_BUILD)/$(1)/8_route.odb $(call content,flow/eco.tcl flow/hold_recovery.tcl flow/scan_heads.tcl) $$(PNR_LATE_SETTINGS_$(1))
	$$(call pnr_stage,$(1),flow/eco.tcl,$$<,$$@)
	@sed -n '/^worst slack/p; /^tns/p' $(PNR_BUILD)/$(1)/9_eco.rpt

# A second ECO pass under the shift mode's SDC, where it has checks of its own
$(PNR_BUILD)/$(1)/9_eco_shift.odb: $(PNR_BUILD)/$(1)/9_eco.odb $(call content,flow/eco.tcl) $$(PNR_LATE_SETTINGS_$(1)) $$(call content,$$(PNR_SHIFT_SDC_$(1)))
	env $(call pnr_env,$(1)) SDC=$$(PNR_SHIFT_SDC_$(1)) ECO_MODE=shift \
	  IN_DB=$$< OUT_DB=$$@ $(LAYPNR) -exit flow/eco.tcl > $(PNR_BUILD)/$(1)/9_eco_shift.log 2>&1 \
	  || { tail -n 30 $(PNR_BUILD)/$(1)/9_eco_shift.log; exit 1; }
	@sed -n '/^worst slack/p; /^tns/p' $(PNR_BUILD)/$(1)/9_eco_shift.rpt

$(PNR_BUILD)/$(1)/final.odb $(PNR_BUILD)/$(1)/final.def $(PNR_BUILD)/$(1)/final.v &: $(PNR_BUILD)/$(1)/$$(PNR_LAST_ECO_$(1)) $(call content,flow/finish.tcl) $$(PNR_LATE_SETTINGS_$(1))
	$$(call pnr_stage,$(1),flow/finish.tcl,$$<,$(PNR_BUILD)/$(1)/final.odb)
	@sed -n '/^worst slack/p; /^tns/p' $(PNR_BUILD)/$(1)/final.rpt

# The GDS merge runs in KLayout
$(PNR_BUILD)/$(1)/final.gds: $(PNR_BUILD)/$(1)/final.def $(call content,flow/gds.py) $$(PNR_GDS_BLOCKS_$(1))
	$(KLAYOUT) -b -r flow/gds.py -rd level=$(call pnr_design,$(1)) -rd build=$(PNR_BUILD)/$(1) \
	  -rd blocks="$$(PNR_GDS_BLOCK_NAMES_$(call pnr_design,$(1)))" -rd macros="$$(PNR_MACROS_$(call pnr_design,$(1)))" \
	  -rd block_dir="$$(PNR_BLOCK_DIR_$(1))" \
	  -rd allow_empty='$(PNR_EMPTY_CELLS)' > $(PNR_BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -n 20 $(PNR_BUILD)/$(1)/gds.log; exit 1; }
	@grep '^gds:.*written' $(PNR_BUILD)/$(1)/gds.log

cts-$(1): $(PNR_BUILD)/$(1)/6_cts.odb
grt-$(1): $(PNR_BUILD)/$(1)/7_grt.odb
route-$(1): $(PNR_BUILD)/$(1)/8_route.odb
final-$(1): $(PNR_BUILD)/$(1)/final.odb $(PNR_BUILD)/$(1)/final.gds

.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
endef

# The memories come as abstracts without layout, so their cells stay empty.
KLAYOUT ?= klayout
PNR_EMPTY_CELLS := fake.*
PNR_MACROS_strip_unit := fakeram_256x64 fakeregfile_32x46
PNR_MACROS_conv_engine := fakeram_256x128
PNR_GDS_BLOCK_NAMES_conv_engine := strip_unit
PNR_GDS_BLOCKS_conv_engine := $(PNR_BUILD)/strip_unit/final.gds $(PNR_BUILD)/strip_unit/strip_unit.lef
PNR_LATE_BLOCKS_conv_engine := $(PNR_BUILD)/strip_unit/strip_unit_fast.lib

# In the shift mode the top's resets are inputs like any other, and their
# removal checks at the reset synchronizers need a hold repair that the
# functional SDC does not ask for.  The partition has no such check.
PNR_LAST_ECO_strip_unit := 9_eco.odb
PNR_LAST_ECO_conv_engine := 9_eco_shift.odb

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_late_level,$(level))))
