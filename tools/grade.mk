# The 1.2 GHz grade: gatesyn on the patched copy of the sources under the
# grade's SDC, then laypnr through every stage at both levels, in builds of
# their own beside the released design's

GRADE := 1200
GRADE_LEVELS := strip_unit conv_engine
GRADE_BUILDS := $(GRADE_LEVELS:%=%_$(GRADE))
grade_rtl_files = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(call rtl_files,$(1)))

# Synthesis
# The copy's files are stamped by content, so that the netlist is redone
# only when a source, a patch or the grade's SDC changes.
define grade_synth
build/$(1)_$(GRADE)/synth.v: $(ECO_SRC)/patches.txt $(call content,tools/synth.tcl tools/synth_$(GRADE).tcl constraints/$(1)_$(GRADE).func.sdc)
	@mkdir -p build/$(1)_$(GRADE)
	@cp -p $$@ build/$(1)_$(GRADE)/synth.previous.v 2>/dev/null || true
	env SYNTH_SDC=constraints/$(1)_$(GRADE).func.sdc SYNTH_EXTRA=tools/synth_$(GRADE).tcl \
	  gatesyn tools/synth.tcl $(1) build/$(1)_$(GRADE) $$(call grade_rtl_files,$(1)) > build/$(1)_$(GRADE)/synth.log 2>&1 \
	  || { tail -n 20 build/$(1)_$(GRADE)/synth.log; exit 1; }
	@if cmp -s $$@ build/$(1)_$(GRADE)/synth.previous.v; then touch -r build/$(1)_$(GRADE)/synth.previous.v $$@; fi
	@grep -h -E 'FLOW-04[0-2]' build/$(1)_$(GRADE)/synth.log || true
	@cat build/$(1)_$(GRADE)/cells.txt

synth-$(1)_$(GRADE): build/$(1)_$(GRADE)/synth.v

.PHONY: synth-$(1)_$(GRADE)
endef

$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_synth,$(level))))

# Layout
# Each build runs the level's own scripts and settings, with the grade's
# settings after them. The grade's top reads the grade's partition.
$(foreach level,$(GRADE_LEVELS),$(eval PNR_DESIGN_$(level)_$(GRADE) := $(level)))
$(foreach level,$(GRADE_LEVELS),$(eval PNR_SDC_$(level)_$(GRADE) := constraints/$(level)_$(GRADE).func.sdc))
$(foreach level,$(GRADE_LEVELS),$(eval PNR_SHIFT_SDC_$(level)_$(GRADE) := constraints/$(level)_$(GRADE).shift.sdc))
$(foreach level,$(GRADE_LEVELS),$(eval PNR_EXTRA_SETTINGS_$(level)_$(GRADE) := flow/settings/$(level)_$(GRADE).tcl))

GRADE_PARTITION := $(PNR_BUILD)/strip_unit_$(GRADE)
PNR_BLOCK_DIR_conv_engine_$(GRADE) := $(GRADE_PARTITION)
PNR_BLOCKS_conv_engine_$(GRADE) := $(GRADE_PARTITION)/strip_unit.lef $(GRADE_PARTITION)/strip_unit_slow.lib
PNR_LATE_BLOCKS_conv_engine_$(GRADE) := $(GRADE_PARTITION)/strip_unit_fast.lib
PNR_GDS_BLOCKS_conv_engine_$(GRADE) := $(GRADE_PARTITION)/final.gds $(GRADE_PARTITION)/strip_unit.lef
PNR_LAST_ECO_strip_unit_$(GRADE) := 9_eco.odb
PNR_LAST_ECO_conv_engine_$(GRADE) := 9_eco_shift.odb

$(foreach build,$(GRADE_BUILDS),$(eval $(call pnr_level,$(build))))
$(foreach build,$(GRADE_BUILDS),$(eval $(call pnr_views,$(build))))
$(foreach build,$(GRADE_BUILDS),$(eval $(call pnr_late_level,$(build))))

# The 1.2 GHz grade, whose clock gates from synthesis need the hints:
# eqcheck_grade LEVEL NAME NETLIST
define eqcheck_grade
	@rm -rf build/$(1)_$(GRADE)/eq_$(2)
	@mkdir -p build/$(1)_$(GRADE)/eq_$(2)/in
	gatesyn ref --top $(1) $$(sed 's/^/--lib /' build/$(1)_$(GRADE)/libraries.txt) \
	  $(if $(filter conv_engine,$(1)),--blackbox strip_unit) --remove-port scan_out \
	  --findings build/$(1)_$(GRADE)/eq_$(2)/in/findings.txt -o build/$(1)_$(GRADE)/eq_$(2)/in/ref.v \
	  $(call grade_rtl_files,$(1)) > build/$(1)_$(GRADE)/eq_$(2)/ref.log 2>&1 \
	  || { tail -n 20 build/$(1)_$(GRADE)/eq_$(2)/ref.log; exit 1; }
	tclsh tools/drop_outputs.tcl $(3) build/$(1)_$(GRADE)/eq_$(2)/in/net.v scan_out
	cp -r build/$(1)_$(GRADE)/hints build/$(1)_$(GRADE)/eq_$(2)/in/hints
	tclsh tools/eqcheck_job.tcl $(1) build/$(1)_$(GRADE)/libraries.txt \
	  build/$(1)_$(GRADE)/eq_$(2)/in/findings.txt build/$(1)_$(GRADE)/eq_$(2)/job.yaml in/hints
	cd $$(realpath build/$(1)_$(GRADE)/eq_$(2)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out | cut -c 1-400; exit $$status
endef

$(GRADE_LEVELS:%=equiv-%_$(GRADE)): equiv-%_$(GRADE): build/%_$(GRADE)/synth.v
	$(call eqcheck_grade,$*,synth,build/$*_$(GRADE)/synth.v)

$(GRADE_LEVELS:%=equiv-place-%_$(GRADE)): equiv-place-%_$(GRADE): build/%_$(GRADE)/place.v
	$(call eqcheck_grade,$*,place,build/$*_$(GRADE)/place.v)

.PHONY: $(GRADE_LEVELS:%=equiv-%_$(GRADE)) $(GRADE_LEVELS:%=equiv-place-%_$(GRADE))
