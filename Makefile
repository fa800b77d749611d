# Winograd convolution engine: synthesis, layout, equivalence and sign-off

LEVELS := strip_unit conv_engine
RTL_SOURCES := $(wildcard rtl/*.sv designs/*.json)

# RTL files of a level, in the order of its design description; the top's
# list serves a level that has none of its own yet
design_file = $(firstword $(wildcard designs/$(1).json) designs/conv_engine.json)
rtl_files = $(shell echo 'package require json; puts [dict get [json::json2dict [read [open $(call design_file,$(1))]]] files]' | tclsh)

# Last netlist of the partition's flow in CI, after global placement
PLACED_NETLIST ?= build/strip_unit/place.v

# Content stamps: a stage depends on the stamps of its source files, and a
# stamp is rewritten only when its file's content changes, so a checkout that
# only moves dates redoes nothing
content = $(patsubst %,build/content/%.sha1,$(1))

build/content/%.sha1: FORCE
	@mkdir -p $(@D)
	@sha1sum $* | cmp -s - $@ || sha1sum $* > $@

FORCE:

include $(sort $(filter-out tools/grade.mk,$(wildcard tools/*.mk)))
include scripts/handoff.mk
include eco/eco.mk
include tools/grade.mk
include scripts/grade.mk

.DEFAULT_GOAL := synth

# Synthesis and equivalence
synth: $(LEVELS:%=build/%/synth.v)

$(LEVELS:%=synth-%): synth-%: build/%/synth.v

equiv: $(LEVELS:%=equiv-%)

# Sign-off configurations
validate:
	signoff validate signoff/strip_unit.limits.toml
	signoff validate signoff/conv_engine.limits.toml
	signoff validate signoff/strip_unit.toml
	signoff validate signoff/conv_engine.toml
	signoff validate signoff/strip_unit_eco.toml
	signoff validate signoff/conv_engine_eco.toml
	signoff validate signoff/strip_unit_1200.limits.toml
	signoff validate signoff/conv_engine_1200.limits.toml
	signoff validate signoff/strip_unit_1200.toml
	signoff validate signoff/conv_engine_1200.toml
	signoff lock

# Bench, design description, coverage and mutants, as CI runs them on every
# landing, and the faults that a configuration lists
$(LEVELS:%=bench-%): bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff_bench_$*

# Constraints of a level against its limits, before routing: on the
# synthesized netlist, and for the partition also on its placed design with
# taps
$(LEVELS:%=early-%): early-%: build/%/synth.v
	signoff run signoff/$*.toml --early build/$*/synth.v --out build/signoff_early_$*

early-place-strip_unit: build/strip_unit/5_dpl.def
	signoff run signoff/strip_unit.toml --early $< --out build/signoff_early_place_strip_unit

# Everything that CI runs: the bench at both levels, the partition through
# placement with its equivalence, floorplan and early checks, the top's
# early check on its netlist, the changed design's bench, coverage and
# mutants at both levels with the patched model's own checks, and the 1.2 GHz
# grade's lock and constraints on its synthesized netlists
ci:
	$(MAKE) -j 3 bench-strip_unit bench-conv_engine place-strip_unit
	$(MAKE) eco-ci
	$(MAKE) equiv-place-strip_unit
	$(MAKE) floorplan-check-strip_unit
	$(MAKE) early-place-strip_unit
	$(MAKE) early-conv_engine
	$(MAKE) early-1200

# Whole sign-off. Both levels are built to GDS from the frozen sources and
# the late change is applied to the signed-off partition (make eco). The
# changed design, which is what ships, is judged first: the changed
# partition, the frozen top with the changed partition's views, flat timing
# across both, the project's own target checks on the changed netlists and
# the changed design's hand-off views. Then the frozen design is judged as
# before: both levels, their views and their target checks. A failing run
# does not stop the next one, whose report is wanted too.
signoff:
	$(MAKE) -k signoff-eco targets-eco views-eco signoff-strip_unit signoff-conv_engine views targets

# The late change after the frozen design: the ECO on the signed-off
# partition, the sign-off of the changed partition and of the frozen top
# with the changed partition's views, and flat timing across both.
# ECO_SIGNOFF_FLAGS=--release runs these two as release runs.
ECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

signoff-eco: eco signoff/strip_unit.sources.toml signoff/conv_engine.sources.toml
	signoff run signoff/strip_unit_eco.toml $(ECO_SIGNOFF_FLAGS) --out build/signoff_strip_unit_eco
	signoff run signoff/conv_engine_eco.toml $(ECO_SIGNOFF_FLAGS) --out build/signoff_conv_engine_eco
	$(MAKE) flat-timing-eco

# Release 1.0 ships the changed design: both of its configurations, each
# with the release bars, against runs/signoff.csv. They write where
# signoff-eco does, because the changed top's run reads the changed
# partition's report for its power.
release: eco signoff/strip_unit.sources.toml signoff/conv_engine.sources.toml
	signoff run signoff/strip_unit_eco.toml --release --out build/signoff_strip_unit_eco
	signoff run signoff/conv_engine_eco.toml --release --out build/signoff_conv_engine_eco

# Hand-off views of both levels: GDS, abstract, a timing view per corner,
# netlist and parasitics, a stand-alone SDC per mode (build/LEVEL/handoff/)
# and the pin tables of doc/integration.rst
views: $(LEVELS:%=final-%) $(LEVELS:%=abstract-%) handoff pin-tables

# Sign-off's supply feed points follow each level's routed supply pins
signoff/strip_unit.sources.toml: build/strip_unit/final.def scripts/supply_sources.py flow/settings/conv_engine.tcl
	python3 scripts/supply_sources.py landing $< $@

signoff/conv_engine.sources.toml: build/conv_engine/final.def scripts/supply_sources.py flow/settings/conv_engine.tcl
	python3 scripts/supply_sources.py bumps $< $@

# Own target checks: SLVT share of each level, scan shift through every
# chain, the four-state reset check, flat timing, idle power
$(LEVELS:%=slvt-%): slvt-%:
	python3 scripts/slvt_share.py build/$*/final.def

$(LEVELS:%=slvt-placed-%): slvt-placed-%: build/%/5_dpl.def
	python3 scripts/slvt_share.py $<

targets:
	$(MAKE) -k slvt-strip_unit slvt-conv_engine scan-shift scan-shift-through reset-xcheck flat-timing idle-power

# The same on the changed design, whose top layout is the frozen one (its
# flat timing runs in signoff-eco)
slvt-eco-strip_unit:
	python3 scripts/slvt_share.py build/strip_unit_eco/final.def

slvt-eco-conv_engine:
	python3 scripts/slvt_share.py build/conv_engine_eco/final.def

targets-eco:
	$(MAKE) -k slvt-eco-strip_unit slvt-eco-conv_engine scan-shift-eco scan-shift-through-eco reset-xcheck-eco idle-power-eco

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=

$(LEVELS:%=signoff-%): signoff-%: build/%/synth.v final-% signoff/%.sources.toml
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS) --out build/signoff_$*

signoff-conv_engine: abstract-strip_unit

clean:
	rm -rf $(LEVELS:%=build/%) build/signoff_*

.PHONY: FORCE synth equiv validate ci signoff signoff-eco release views views-eco targets targets-eco clean early-place-strip_unit
.PHONY: slvt-eco-strip_unit slvt-eco-conv_engine
.PHONY: $(LEVELS:%=slvt-%) $(LEVELS:%=slvt-placed-%)
.PHONY: $(LEVELS:%=synth-%) $(LEVELS:%=bench-%) $(LEVELS:%=early-%) $(LEVELS:%=signoff-%)
