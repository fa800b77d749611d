# Rounding ECO: gatesyn on the patched RTL, eqcheck to find the changed
# registers, laypnr on the signed-off partition, KLayout for both GDS merges

ECO_SRC ?= build/eco/src
ECO_FROZEN := build/strip_unit
ECO_BUILD ?= build/strip_unit_eco
ECO_TOP_FROZEN := build/conv_engine
ECO_TOP_BUILD ?= build/conv_engine_eco
ECO_THREADS ?= 4
ECO_REGISTERS := u_output_transform.u_requantizer.result[0]
ECO_LIMIT_PERCENT := 3
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(call rtl_files,strip_unit))
ECO_SETTINGS := $(call content,flow/load_corners.tcl flow/load.tcl flow/settings/strip_unit.tcl constraints/strip_unit.func.sdc \
  tools/pnr_commands.tcl)

# Synthesis of the patched copy, with the frozen design's script and settings
$(ECO_BUILD)/synth.v: $(ECO_RTL_FILES) $(call content,tools/synth.tcl) build/content/constraints/strip_unit.func.sdc.sha1
	@mkdir -p $(ECO_BUILD)
	gatesyn tools/synth.tcl strip_unit $(ECO_BUILD) $(ECO_RTL_FILES) > $(ECO_BUILD)/synth.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/synth.log; exit 1; }
	@grep -h -E 'FLOW-04[0-2]' $(ECO_BUILD)/synth.log
	@cat $(ECO_BUILD)/cells.txt

# Registers whose next state changed, proved against the frozen netlist
$(ECO_BUILD)/eco_registers.txt: $(ECO_FROZEN)/synth.v $(ECO_BUILD)/synth.v tools/eco_compare.py
	python3 tools/eco_compare.py $(ECO_FROZEN) $(ECO_BUILD) $(ECO_BUILD)/compare $@

# Their fan-in cones, cut where the routed design has the same function
$(ECO_BUILD)/eco_cone.txt: $(ECO_BUILD)/eco_registers.txt $(ECO_BUILD)/synth.v $(ECO_FROZEN)/final.v scripts/eco_cone.py
	python3 scripts/eco_cone.py --routed $(ECO_FROZEN)/final.v --changed $(ECO_BUILD)/synth.v \
	  --registers $< --expect '$(ECO_REGISTERS)' --output $@

# The change on the routed partition, then the frozen parts against the
# signed-off DEF and the share of changed cells
$(ECO_BUILD)/final.odb $(ECO_BUILD)/final.def $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef &: \
    $(ECO_FROZEN)/final.odb $(ECO_FROZEN)/final.def $(ECO_BUILD)/eco_cone.txt \
    $(call content,flow/rounding_eco.tcl scripts/eco_frozen_check.py) $(ECO_SETTINGS)
	env LEVEL=strip_unit BUILD_DIR=$(ECO_BUILD) THREADS=$(ECO_THREADS) PNR_HOOK='$(PNR_HOOK_strip_unit)' SDC=constraints/strip_unit.func.sdc \
	  ECO_CONE=$(ECO_BUILD)/eco_cone.txt IN_DB=$(ECO_FROZEN)/final.odb OUT_DB=$(ECO_BUILD)/final.odb \
	  $(LAYPNR) -exit flow/rounding_eco.tcl > $(ECO_BUILD)/final.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/final.log; exit 1; }
	@grep '^eco: [0-9].*cells added' $(ECO_BUILD)/final.log
	@sed -n '/^worst slack/p; /^tns/p' $(ECO_BUILD)/final.rpt
	python3 scripts/eco_frozen_check.py $(ECO_FROZEN)/final.def $(ECO_BUILD)/final.def \
	  --limit $(ECO_LIMIT_PERCENT) > $(ECO_BUILD)/frozen_check.txt \
	  || { cat $(ECO_BUILD)/frozen_check.txt; exit 1; }
	@grep -E '^FIGURE eco_(signed_off|changed)' $(ECO_BUILD)/frozen_check.txt

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def $(call content,flow/gds.py)
	$(KLAYOUT) -b -r flow/gds.py -rd level=strip_unit -rd build=$(ECO_BUILD) -rd blocks="" \
	  -rd macros="$(PNR_MACROS_strip_unit)" -rd allow_empty='$(PNR_EMPTY_CELLS)' > $(ECO_BUILD)/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/gds.log; exit 1; }
	@grep '^gds:.*written' $(ECO_BUILD)/gds.log

# Views for the top, each corner in a laypnr session of its own. The
# abstract must keep the signed-off outline and pins: its part ahead of the
# obstructions is compared line by line.
$(ECO_BUILD)/strip_unit.lef $(ECO_BUILD)/strip_unit_slow.lib &: $(ECO_BUILD)/final.odb $(ECO_FROZEN)/strip_unit.lef $(call content,flow/abstract.tcl) $(ECO_SETTINGS)
	env LEVEL=strip_unit BUILD_DIR=$(ECO_BUILD) THREADS=$(ECO_THREADS) PNR_HOOK='$(PNR_HOOK_strip_unit)' SDC=constraints/strip_unit.func.sdc \
	  IN_DB=$(ECO_BUILD)/final.odb OUT_DB=$(ECO_BUILD)/strip_unit.lef \
	  $(LAYPNR) -exit flow/abstract.tcl > $(ECO_BUILD)/strip_unit.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/strip_unit.log; exit 1; }
	sed -n '/^MACRO/,/^  OBS/p' $(ECO_FROZEN)/strip_unit.lef > $(ECO_BUILD)/pins_signed_off.lef
	sed -n '/^MACRO/,/^  OBS/p' $(ECO_BUILD)/strip_unit.lef > $(ECO_BUILD)/pins_changed.lef
	diff $(ECO_BUILD)/pins_signed_off.lef $(ECO_BUILD)/pins_changed.lef > $(ECO_BUILD)/pins.diff \
	  || { head -n 20 $(ECO_BUILD)/pins.diff; echo "eco: the abstract's outline or pins differ"; exit 1; }
	@echo "eco: abstract outline and $$(grep -c '^  PIN' $(ECO_BUILD)/pins_changed.lef) pins as signed off"

$(ECO_BUILD)/strip_unit_%.lib: $(ECO_BUILD)/final.odb $(call content,flow/abstract.tcl) $(ECO_SETTINGS)
	env LEVEL=strip_unit BUILD_DIR=$(ECO_BUILD) THREADS=$(ECO_THREADS) PNR_HOOK='$(PNR_HOOK_strip_unit)' SDC=constraints/strip_unit.func.sdc CORNER=$* \
	  IN_DB=$(ECO_BUILD)/final.odb OUT_DB=$(ECO_BUILD)/strip_unit.lef \
	  $(LAYPNR) -exit flow/abstract.tcl > $(ECO_BUILD)/strip_unit_$*.log 2>&1 \
	  || { tail -n 30 $(ECO_BUILD)/strip_unit_$*.log; exit 1; }

# The top's signed-off layout merged again with the changed partition. The
# merge reads a block from the folder beside the level's, so both are
# staged by links. The top's DEF is copied beside its new GDS, so that the
# changed top's layout files stand in one folder.
$(ECO_TOP_BUILD)/final.def $(ECO_TOP_BUILD)/final.gds &: $(ECO_TOP_FROZEN)/final.def $(ECO_BUILD)/final.gds $(ECO_BUILD)/strip_unit.lef $(call content,flow/gds.py)
	rm -rf $(ECO_TOP_BUILD)/merge
	mkdir -p $(ECO_TOP_BUILD)/merge/conv_engine $(ECO_TOP_BUILD)/merge/strip_unit
	ln -s $(abspath $(ECO_TOP_FROZEN)/final.def) $(ECO_TOP_BUILD)/merge/conv_engine/final.def
	ln -s $(abspath $(ECO_BUILD)/final.gds) $(ECO_TOP_BUILD)/merge/strip_unit/final.gds
	ln -s $(abspath $(ECO_BUILD)/strip_unit.lef) $(ECO_TOP_BUILD)/merge/strip_unit/strip_unit.lef
	$(KLAYOUT) -b -r flow/gds.py -rd level=conv_engine -rd build=$(ECO_TOP_BUILD)/merge/conv_engine \
	  -rd blocks="strip_unit" -rd macros="$(PNR_MACROS_conv_engine)" -rd allow_empty='$(PNR_EMPTY_CELLS)' \
	  > $(ECO_TOP_BUILD)/gds.log 2>&1 || { tail -n 20 $(ECO_TOP_BUILD)/gds.log; exit 1; }
	mv $(ECO_TOP_BUILD)/merge/conv_engine/final.gds $(ECO_TOP_BUILD)/final.gds
	cp $(ECO_TOP_FROZEN)/final.def $(ECO_TOP_BUILD)/final.def
	rm -rf $(ECO_TOP_BUILD)/merge
	@grep '^gds:.*written' $(ECO_TOP_BUILD)/gds.log

# The changed partition's netlist against the patched RTL
eco-equiv: $(ECO_BUILD)/final.v
	@rm -rf $(ECO_BUILD)/eq_final
	@mkdir -p $(ECO_BUILD)/eq_final/in
	gatesyn ref --top strip_unit $$(sed 's/^/--lib /' $(ECO_BUILD)/libraries.txt) --remove-port scan_out \
	  --findings $(ECO_BUILD)/eq_final/in/findings.txt -o $(ECO_BUILD)/eq_final/in/ref.v \
	  $(ECO_RTL_FILES) > $(ECO_BUILD)/eq_final/ref.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/eq_final/ref.log; exit 1; }
	tclsh tools/drop_outputs.tcl $(ECO_BUILD)/final.v $(ECO_BUILD)/eq_final/in/net.v scan_out
	cp -r $(ECO_BUILD)/stages $(ECO_BUILD)/eq_final/in/stages
	tclsh tools/eqcheck_job.tcl strip_unit $(ECO_BUILD)/libraries.txt \
	  $(ECO_BUILD)/eq_final/in/findings.txt $(ECO_BUILD)/eq_final/job.yaml
	cd $$(realpath $(ECO_BUILD)/eq_final) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out | cut -c 1-400; exit $$status

# Views of the changed top for the hand-off. Its netlist and parasitics are
# the frozen top's. Its abstract and timing views are written by laypnr from
# the frozen top's database with the changed partition's views, one corner a
# session, in a folder staged beside links to those views.
# The finish stage writes all three with the netlist.
$(ECO_TOP_BUILD)/final.v $(ECO_TOP_BUILD)/final_pg.v $(ECO_TOP_BUILD)/final.spef &: $(ECO_TOP_FROZEN)/final.v
	@mkdir -p $(ECO_TOP_BUILD)
	cp $(ECO_TOP_FROZEN)/final.v $(ECO_TOP_FROZEN)/final_pg.v $(ECO_TOP_FROZEN)/final.spef $(ECO_TOP_BUILD)/

ECO_TOP_VIEWS := $(ECO_TOP_BUILD)/views
ECO_TOP_BLOCK_VIEWS := $(ECO_BUILD)/strip_unit.lef $(foreach corner,slow typical fast,$(ECO_BUILD)/strip_unit_$(corner).lib)

define eco_top_view
	rm -rf $(ECO_TOP_VIEWS)/$(1)
	mkdir -p $(ECO_TOP_VIEWS)/$(1)/conv_engine $(ECO_TOP_VIEWS)/$(1)/strip_unit
	for view in $(ECO_TOP_BLOCK_VIEWS); do ln -s $$(realpath $$view) $(ECO_TOP_VIEWS)/$(1)/strip_unit/ || exit 1; done
	env LEVEL=conv_engine BUILD_DIR=$(ECO_TOP_VIEWS)/$(1)/conv_engine THREADS=$(ECO_THREADS) CORNER=$(1) \
	  PNR_HOOK='$(PNR_HOOK_conv_engine)' SDC=constraints/conv_engine.func.sdc \
	  IN_DB=$(ECO_TOP_FROZEN)/final.odb OUT_DB=$(ECO_TOP_VIEWS)/$(1)/conv_engine.lef \
	  $(LAYPNR) -exit flow/abstract.tcl > $(ECO_TOP_BUILD)/conv_engine_$(1).log 2>&1 \
	  || { tail -n 30 $(ECO_TOP_BUILD)/conv_engine_$(1).log; exit 1; }
	mv $(ECO_TOP_VIEWS)/$(1)/conv_engine_$(1).lib $(ECO_TOP_BUILD)/conv_engine_$(1).lib
endef

ECO_TOP_SETTINGS := $(call content,flow/load_corners.tcl flow/load.tcl flow/settings/conv_engine.tcl constraints/conv_engine.func.sdc \
  $(PNR_HOOK_conv_engine))

# The slow session also writes the abstract, which must equal the frozen
# top's: the top's layout is unchanged.
$(ECO_TOP_BUILD)/conv_engine.lef $(ECO_TOP_BUILD)/conv_engine_slow.lib &: $(ECO_TOP_FROZEN)/final.odb $(ECO_TOP_FROZEN)/conv_engine.lef \
    $(ECO_TOP_BLOCK_VIEWS) $(call content,flow/abstract.tcl) $(ECO_TOP_SETTINGS)
	$(call eco_top_view,slow)
	mv $(ECO_TOP_VIEWS)/slow/conv_engine.lef $(ECO_TOP_BUILD)/conv_engine.lef
	cmp $(ECO_TOP_FROZEN)/conv_engine.lef $(ECO_TOP_BUILD)/conv_engine.lef \
	  || { echo "eco: the changed top's abstract differs from the frozen top's"; exit 1; }
	@echo "eco: the changed top's abstract equals the frozen top's"

$(ECO_TOP_BUILD)/conv_engine_typical.lib: $(ECO_TOP_FROZEN)/final.odb $(ECO_TOP_BLOCK_VIEWS) $(call content,flow/abstract.tcl) $(ECO_TOP_SETTINGS)
	$(call eco_top_view,typical)

$(ECO_TOP_BUILD)/conv_engine_fast.lib: $(ECO_TOP_FROZEN)/final.odb $(ECO_TOP_BLOCK_VIEWS) $(call content,flow/abstract.tcl) $(ECO_TOP_SETTINGS)
	$(call eco_top_view,fast)

# Every hand-off view of the changed design, both levels: GDS, abstract, a
# timing view per corner, netlist, SPEF per corner and SDC per mode
views-eco: eco-strip_unit eco-views eco-conv_engine $(ECO_TOP_BUILD)/final.v \
  $(ECO_TOP_BUILD)/conv_engine.lef $(foreach corner,slow typical fast,$(ECO_TOP_BUILD)/conv_engine_$(corner).lib) handoff-eco

.PHONY: views-eco

eco-strip_unit: $(ECO_BUILD)/final.odb $(ECO_BUILD)/final.gds
eco-views: $(ECO_BUILD)/strip_unit.lef $(ECO_BUILD)/strip_unit_typical.lib $(ECO_BUILD)/strip_unit_fast.lib
eco-conv_engine: $(ECO_TOP_BUILD)/final.gds
eco: eco-strip_unit eco-views eco-conv_engine eco-equiv

.PHONY: eco eco-strip_unit eco-views eco-conv_engine eco-equiv

# The changed partition's picture, its added cells highlighted, drawn by openroad
doc/images/strip_unit_eco_routed.png: $(ECO_BUILD)/final.def $(ECO_FROZEN)/final.def $(call content,flow/eco_picture.tcl scripts/eco_added_cells.py)
	python3 scripts/eco_added_cells.py $(ECO_FROZEN)/final.def $(ECO_BUILD)/final.def $(ECO_BUILD)/added_cells.txt
	env QT_QPA_PLATFORM=offscreen DEF=$(ECO_BUILD)/final.def CELLS=$(ECO_BUILD)/added_cells.txt \
	  PNG=$(ECO_BUILD)/strip_unit_eco_full.png \
	  $(OPENROAD) -exit flow/eco_picture.tcl > $(ECO_BUILD)/picture.log 2>&1 \
	  || { tail -n 20 $(ECO_BUILD)/picture.log; exit 1; }
	@grep '^eco picture:' $(ECO_BUILD)/picture.log
	convert $(ECO_BUILD)/strip_unit_eco_full.png -resize 800x -colors 64 $@

eco-picture: doc/images/strip_unit_eco_routed.png

.PHONY: eco-picture
