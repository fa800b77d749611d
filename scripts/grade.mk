# The 1.2 GHz grade: design descriptions, supply feed points and sign-off

GRADE_PERIOD_NS := 0.833
GRADE_DESIGNS := build/grade/designs

$(GRADE_DESIGNS)/%.json: $(ECO_SRC)/patches.txt scripts/grade_design.py
	python3 scripts/grade_design.py $(ECO_SRC)/designs/$*.json $@ --period-ns $(GRADE_PERIOD_NS)

grade-designs: $(GRADE_DESIGNS)/strip_unit.json $(GRADE_DESIGNS)/conv_engine.json

# Sign-off's supply feed points follow each level's routed supply pins
signoff/strip_unit_1200.sources.toml: build/strip_unit_1200/final.def scripts/supply_sources.py flow/settings/conv_engine.tcl
	python3 scripts/supply_sources.py landing $< $@

signoff/conv_engine_1200.sources.toml: build/conv_engine_1200/final.def scripts/supply_sources.py flow/settings/conv_engine.tcl
	python3 scripts/supply_sources.py bumps $< $@

# Sign-off of one level of the grade, and checks of a layout between runs
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

signoff-strip_unit_1200: grade-designs final-strip_unit_1200 signoff/strip_unit_1200.sources.toml
	signoff run signoff/strip_unit_1200.toml $(GRADE_SIGNOFF_FLAGS) --out build/signoff_strip_unit_1200

signoff-conv_engine_1200: grade-designs final-conv_engine_1200 abstract-strip_unit_1200 signoff/conv_engine_1200.sources.toml
	signoff run signoff/conv_engine_1200.toml $(GRADE_SIGNOFF_FLAGS) --out build/signoff_conv_engine_1200

GRADE_CHECKS ?= timing
$(GRADE_LEVELS:%=check-%_1200): check-%_1200: grade-designs final-%_1200 signoff/%_1200.sources.toml
	signoff run signoff/$*_1200.toml --only $(GRADE_CHECKS) --out build/signoff_check_$*_1200

.PHONY: grade-designs signoff-strip_unit_1200 signoff-conv_engine_1200 $(GRADE_LEVELS:%=check-%_1200)

# Own target checks on the grade's netlists
GRADE_SIGNOFF_DIR = build/signoff_$(1)_1200

$(GRADE_LEVELS:%=slvt-%_1200): slvt-%_1200:
	python3 scripts/slvt_share.py build/$*_1200/final.def

$(GRADE_LEVELS:%=scan-shift-%_1200): scan-shift-%_1200:
	python3 scripts/scan_shift.py $* build/$*_1200/final.v --chains build/$*_1200/scan_chains.txt \
	  $(if $(filter conv_engine,$*),--partition-netlist build/strip_unit_1200/final.v) \
	  --simulator "$(GATE_SIMULATOR)" --out build/scan_shift_1200/$*

scan-shift-through-1200:
	python3 scripts/scan_shift.py conv_engine build/conv_engine_1200/final.v --chains build/conv_engine_1200/scan_chains.txt \
	  --partition-netlist build/strip_unit_1200/final.v --through-partitions --partition-chains build/strip_unit_1200/scan_chains.txt \
	  --simulator "$(GATE_SIMULATOR)" --out build/scan_shift_1200/through

$(GRADE_LEVELS:%=reset-xcheck-%_1200): reset-xcheck-%_1200:
	python3 scripts/reset_xcheck.py $* build/$*_1200/final.v \
	  $(if $(filter conv_engine,$*),--partition-netlist build/strip_unit_1200/final.v) \
	  --bench $(ECO_SRC)/tests/reset_xcheck_$*_tb.sv --simulator "$(GATE_SIMULATOR)" --out build/reset_xcheck_1200/$*

# Flat timing at 833 ps from both levels' sign-off netlists and parasitics
flat-timing-1200:
	env TIMER_HOOK=tools/timer_model.tcl python3 scripts/flat_timing.py --timer "$(TARGETS_TIMER)" \
	  --constraints 'constraints/conv_engine_1200.{mode}.sdc' \
	  --top-netlist $(call GRADE_SIGNOFF_DIR,conv_engine)/layout/final.v --top-spef '$(call GRADE_SIGNOFF_DIR,conv_engine)/parasitics/{process}.spef' \
	  --partition-netlist $(call GRADE_SIGNOFF_DIR,strip_unit)/layout/final.v --partition-spef '$(call GRADE_SIGNOFF_DIR,strip_unit)/parasitics/{process}.spef' \
	  --out build/targets/flat_1200

# The bench runs at the grade's period, not at the released one's
GRADE_POWER_OUT ?= build/targets/power_1200

idle-power-1200:
	python3 scripts/idle_power.py --simulator "$(IDLE_SIMULATOR)" --timer "$(TARGETS_TIMER)" \
	  --top-netlist $(call GRADE_SIGNOFF_DIR,conv_engine)/layout/final.v --partition-netlist $(call GRADE_SIGNOFF_DIR,strip_unit)/layout/final.v \
	  --top-spef $(call GRADE_SIGNOFF_DIR,conv_engine)/parasitics/TT.spef --partition-spef $(call GRADE_SIGNOFF_DIR,strip_unit)/parasitics/TT.spef \
	  --top-report $(call GRADE_SIGNOFF_DIR,conv_engine)/report.json --partition-report $(call GRADE_SIGNOFF_DIR,strip_unit)/report.json \
	  --sdc constraints/conv_engine_1200.func.sdc --design $(GRADE_DESIGNS)/conv_engine.json --bench-include $(ECO_SRC)/tb \
	  --period-ns $(GRADE_PERIOD_NS) --out $(GRADE_POWER_OUT)

# Static drop of both levels summed per rail
drop-sum-1200:
	python3 scripts/drop_sum.py $(call GRADE_SIGNOFF_DIR,strip_unit)/report.json $(call GRADE_SIGNOFF_DIR,conv_engine)/report.json

# The grade's top keeps the released top's outline, pins and pin order
abstract-check-1200: build/conv_engine/conv_engine.lef build/conv_engine_1200/conv_engine.lef
	python3 scripts/abstract_check.py $^

targets-1200:
	$(MAKE) -k slvt-strip_unit_1200 slvt-conv_engine_1200 scan-shift-strip_unit_1200 scan-shift-conv_engine_1200 \
	  scan-shift-through-1200 reset-xcheck-strip_unit_1200 reset-xcheck-conv_engine_1200 flat-timing-1200 \
	  idle-power-1200 drop-sum-1200 floorplan-check-strip_unit_1200 floorplan-check-conv_engine_1200 abstract-check-1200

# Hand-off views of the grade
HANDOFF_BLOCKS_conv_engine_1200 := build/strip_unit_1200/strip_unit
HANDOFF_VIEWS_conv_engine_1200 := $(foreach view,.lef _slow.lib _typical.lib _fast.lib,build/strip_unit_1200/strip_unit$(view))

$(foreach level,$(GRADE_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call handoff_sdc,$(level),$(mode),build/$(level)_1200,build/$(level)_1200,$(level)_1200,$(level)_1200))))
$(foreach level,$(GRADE_LEVELS),$(eval $(call handoff_spef,$(level),build/$(level)_1200,build/$(level)_1200)))

views-1200: $(GRADE_BUILDS:%=final-%) $(GRADE_BUILDS:%=abstract-%) \
  $(foreach level,$(GRADE_LEVELS),$(foreach mode,$(HANDOFF_MODES),build/$(level)_1200/handoff/$(level).$(mode).sdc) \
    $(foreach corner,slow typical fast,build/$(level)_1200/handoff/$(level)_$(corner).spef))

# Whole sign-off of the grade from the committed sources: both levels to GDS,
# their sign-off (GRADE_SIGNOFF_FLAGS=--release makes them the release
# runs), the own target checks and the hand-off views
signoff-1200:
	$(MAKE) -k signoff-strip_unit_1200 signoff-conv_engine_1200 targets-1200 views-1200

.PHONY: $(GRADE_LEVELS:%=slvt-%_1200) $(GRADE_LEVELS:%=scan-shift-%_1200) $(GRADE_LEVELS:%=reset-xcheck-%_1200)
.PHONY: scan-shift-through-1200 flat-timing-1200 idle-power-1200 drop-sum-1200 abstract-check-1200 targets-1200 views-1200 signoff-1200

# The grade's constraints against its limits on the synthesized netlists, as
# CI runs them
$(GRADE_LEVELS:%=early-%_1200): early-%_1200: grade-designs build/%_1200/synth.v
	signoff run signoff/$*_1200.toml --early build/$*_1200/synth.v --out build/signoff_early_$*_1200

early-1200: $(GRADE_LEVELS:%=early-%_1200)

.PHONY: early-1200 $(GRADE_LEVELS:%=early-%_1200)

# Starting report: the released layouts timed at 833 ps under the grade's
# constraints, from their own databases and sign-off parasitics, at each
# level and flat, by path class. RELEASE_BUILD names the folder of a build
# of the released design (make signoff) when it is not this one.
RELEASE_BUILD ?= build
GRADE_START := build/grade_start
grade_start_process = $(if $(filter slow,$(1)),SS,FF)

define grade_start_run
$(GRADE_START)/$(1)_$(2).log: scripts/grade_start.tcl scripts/target_views.tcl
	@mkdir -p $(GRADE_START)
	env LEVEL=$(1) CORNER=$(2) MODE=func REPORT=$(GRADE_START)/$(1)_$(2).paths \
	  $(if $(filter strip_unit,$(1)),SDC=constraints/strip_unit_1200.func.sdc DATABASE=$(RELEASE_BUILD)/strip_unit_eco/final.odb \
	    SPEF=$(RELEASE_BUILD)/signoff_strip_unit_eco/parasitics/$(call grade_start_process,$(2)).spef) \
	  $(if $(filter conv_engine,$(1)),SDC=constraints/conv_engine_1200.func.sdc DATABASE=$(RELEASE_BUILD)/conv_engine/final.odb \
	    SPEF=$(RELEASE_BUILD)/signoff_conv_engine_eco/parasitics/$(call grade_start_process,$(2)).spef \
	    PARTITION_VIEW=$(RELEASE_BUILD)/strip_unit_eco/strip_unit_$(2).lib) \
	  $(if $(filter flat,$(1)),SDC=constraints/conv_engine_1200.func.sdc \
	    TOP_NETLIST=$(RELEASE_BUILD)/signoff_conv_engine_eco/layout/final.v PARTITION_NETLIST=$(RELEASE_BUILD)/signoff_strip_unit_eco/layout/final.v \
	    TOP_SPEF=$(RELEASE_BUILD)/signoff_conv_engine_eco/parasitics/$(call grade_start_process,$(2)).spef \
	    PARTITION_SPEF=$(RELEASE_BUILD)/signoff_strip_unit_eco/parasitics/$(call grade_start_process,$(2)).spef) \
	  TIMER_HOOK=tools/timer_model.tcl $(TARGETS_TIMER) scripts/grade_start.tcl > $$@.part 2>&1 \
	  || { tail -n 20 $$@.part; exit 1; }
	grep -q '^grade: done' $$@.part || { tail -n 20 $$@.part; exit 1; }
	mv $$@.part $$@
endef

$(foreach level,strip_unit conv_engine flat,$(foreach corner,slow fast,$(eval $(call grade_start_run,$(level),$(corner)))))

grade-start: $(foreach level,strip_unit conv_engine flat,$(foreach corner,slow fast,$(GRADE_START)/$(level)_$(corner).log))
	grep -h '^grade: ' $^ > $(GRADE_START)/summary.txt
	cat $(GRADE_START)/summary.txt

.PHONY: grade-start

# Where the grade's standard-cell power and area go: power by kind and unit in
# the idle-power windows, cells and area by kind at each level, and the
# register banks that hold their value under the workload. It reads the
# snapshots and activity of make idle-power-1200. BREAKDOWN_FROM names another
# build folder of the grade, such as a frozen copy of a release.
BREAKDOWN_FROM ?= build
BREAKDOWN_POWER = $(BREAKDOWN_FROM)/targets/power_1200
BREAKDOWN ?= build/breakdown

breakdown-1200:
	@mkdir -p $(BREAKDOWN)
	for window in workload idle; do \
	  env TOP_NETLIST=$(BREAKDOWN_POWER)/inputs/top_netlist.v PARTITION_NETLIST=$(BREAKDOWN_POWER)/inputs/partition_netlist.v \
	    TOP_SPEF=$(BREAKDOWN_POWER)/inputs/top_spef.spef PARTITION_SPEF=$(BREAKDOWN_POWER)/inputs/partition_spef.spef \
	    SDC=constraints/conv_engine_1200.func.sdc SAIF=$(BREAKDOWN_POWER)/$$window.saif SCOPE=activity_trace/bench/dut THREADS=4 \
	    $(TARGETS_TIMER) scripts/power_breakdown.tcl > $(BREAKDOWN)/power_$$window.log 2>&1; \
	  grep -q '^breakdown: done' $(BREAKDOWN)/power_$$window.log || { tail -n 20 $(BREAKDOWN)/power_$$window.log; exit 1; }; \
	done
	python3 scripts/cell_breakdown.py $(BREAKDOWN_FROM)/strip_unit_1200/final.def \
	  --report $(BREAKDOWN_FROM)/signoff_strip_unit_1200/report.json > $(BREAKDOWN)/cells_strip_unit.txt \
	  || { cat $(BREAKDOWN)/cells_strip_unit.txt; exit 1; }
	python3 scripts/cell_breakdown.py $(BREAKDOWN_FROM)/conv_engine_1200/final.def --lef $(BREAKDOWN_FROM)/strip_unit_1200/strip_unit.lef \
	  --report $(BREAKDOWN_FROM)/signoff_conv_engine_1200/report.json > $(BREAKDOWN)/cells_conv_engine.txt \
	  || { cat $(BREAKDOWN)/cells_conv_engine.txt; exit 1; }
	python3 scripts/gating_candidates.py $(BREAKDOWN_POWER)/workload.saif \
	  --top-netlist $(BREAKDOWN_POWER)/inputs/top_netlist.v --partition-netlist $(BREAKDOWN_POWER)/inputs/partition_netlist.v \
	  > $(BREAKDOWN)/gating_workload.txt || { cat $(BREAKDOWN)/gating_workload.txt; exit 1; }

.PHONY: breakdown-1200

# Hold-repair cells of the grade by the register they protect and by cause,
# at the fast corner on sign-off's parasitics, and the hold path from one
# AXI read-data port as the tree and global-route stages timed it.
# HOLD_CELLS_BUILD names another build of the grade.
HOLD_CELLS_BUILD ?= build
HOLD_CELLS ?= build/holdcells
HOLD_CELLS_PORTS := m_axi_rdata[101]

hold-cells-strip_unit_1200:
	env TIMER_HOOK=tools/timer_model.tcl python3 scripts/hold_cells.py --timer "$(TARGETS_TIMER)" --level strip_unit \
	  --netlist $(HOLD_CELLS_BUILD)/signoff_strip_unit_1200/layout/final.v --database $(HOLD_CELLS_BUILD)/strip_unit_1200/final.odb \
	  --spef $(HOLD_CELLS_BUILD)/signoff_strip_unit_1200/parasitics/FF.spef --sdc constraints/strip_unit_1200.func.sdc \
	  --out $(HOLD_CELLS)/strip_unit

hold-cells-conv_engine_1200:
	env TIMER_HOOK=tools/timer_model.tcl python3 scripts/hold_cells.py --timer "$(TARGETS_TIMER)" --level conv_engine \
	  --netlist $(HOLD_CELLS_BUILD)/signoff_conv_engine_1200/layout/final.v --database $(HOLD_CELLS_BUILD)/conv_engine_1200/final.odb \
	  --spef $(HOLD_CELLS_BUILD)/signoff_conv_engine_1200/parasitics/FF.spef --sdc constraints/conv_engine_1200.func.sdc \
	  --lef $(HOLD_CELLS_BUILD)/strip_unit_1200/strip_unit.lef --partition-view $(HOLD_CELLS_BUILD)/strip_unit_1200/strip_unit_fast.lib \
	  --through '$(HOLD_CELLS_PORTS)' --out $(HOLD_CELLS)/conv_engine

# The stages' own view: both corners, their wire estimates and hooks
hold-cells-stages-1200:
	$(foreach stage,6_cts 7_grt,env $(call pnr_env,conv_engine_1200) THREADS=4 \
	  BUILD_DIR=$(HOLD_CELLS_BUILD)/conv_engine_1200 BLOCK_DIR=$(HOLD_CELLS_BUILD)/strip_unit_1200 \
	  python3 scripts/hold_cells.py --timer "$(TARGETS_TIMER)" --level conv_engine --stage $(lastword $(subst _, ,$(stage))) \
	  --database $(HOLD_CELLS_BUILD)/conv_engine_1200/$(stage).odb --sdc constraints/conv_engine_1200.func.sdc \
	  --through '$(HOLD_CELLS_PORTS)' --out $(HOLD_CELLS)/conv_engine_$(stage) &&) true

hold-cells-1200: hold-cells-strip_unit_1200 hold-cells-conv_engine_1200 hold-cells-stages-1200

.PHONY: hold-cells-strip_unit_1200 hold-cells-conv_engine_1200 hold-cells-stages-1200 hold-cells-1200
