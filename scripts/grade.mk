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
