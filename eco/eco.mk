# Late change: half-to-even rounding, as patches applied to a copy of the frozen sources

ECO_SRC := build/eco/src
ECO_PATCHES := eco/rounding_rtl.patch eco/rounding_model.patch eco/rounding_bench.patch eco/rounding_cases.patch
ECO_SOURCES := $(shell find rtl designs tb tests model sim constraints -type f ! -name '*.pyc' | sort)
ECO_LEVELS := strip_unit conv_engine

# The copy is redone when a source or a patch changes by content. Only files
# whose content changes are rewritten, so the copy's dates follow its content
# as the tree's stamps do.
$(ECO_SRC)/patches.txt: $(call content,$(ECO_SOURCES) $(ECO_PATCHES) eco/make_copy.py)
	python3 eco/make_copy.py --out $(ECO_SRC) $(ECO_PATCHES)
	@touch $@

eco-src: $(ECO_SRC)/patches.txt

# Files of the copy, for rules elsewhere that read them
$(ECO_SRC)/rtl/%: $(ECO_SRC)/patches.txt ;
$(ECO_SRC)/designs/%: $(ECO_SRC)/patches.txt ;
$(ECO_SRC)/tb/%: $(ECO_SRC)/patches.txt ;
$(ECO_SRC)/tests/%: $(ECO_SRC)/patches.txt ;
$(ECO_SRC)/model/%: $(ECO_SRC)/patches.txt ;
$(ECO_SRC)/sim/%: $(ECO_SRC)/patches.txt ;
$(ECO_SRC)/constraints/%: $(ECO_SRC)/patches.txt ;

# The cases patch is generated: the patched model writes every case again
eco-cases-patch:
	python3 eco/make_copy.py --cases-patch eco/rounding_cases.patch $(filter-out eco/rounding_cases.patch,$(ECO_PATCHES))

# The changed design's bench, coverage, mutants and faults, as CI runs them on the
# frozen design, and the patched model's own checks
$(ECO_LEVELS:%=bench-eco-%): bench-eco-%: $(ECO_SRC)/patches.txt
	signoff run signoff/$*_eco.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff_bench_$*_eco

eco-model: $(ECO_SRC)/patches.txt
	cd $(ECO_SRC) && python3 -m model.selftest

eco-ci:
	$(MAKE) -j 3 eco-model $(ECO_LEVELS:%=bench-eco-%)

.PHONY: eco-src eco-cases-patch eco-model eco-ci $(ECO_LEVELS:%=bench-eco-%)
