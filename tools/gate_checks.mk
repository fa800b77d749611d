# Scan shift and the four-state reset check on each level's netlist

GATE_SIMULATOR := poppy sim -nospecify --threads 4 --top {top} -f {files}
GATE_STAGE ?= final
gate_partition = $(if $(filter conv_engine,$(1)),--partition-netlist build/strip_unit/$(GATE_STAGE).v)

$(LEVELS:%=scan-shift-%): scan-shift-%:
	python3 scripts/scan_shift.py $* build/$*/$(GATE_STAGE).v --chains build/$*/scan_chains.txt \
	  $(call gate_partition,$*) --simulator "$(GATE_SIMULATOR)" --out build/scan_shift/$*

# Every chain of the top's ports end to end, through the partitions' netlists
scan-shift-through:
	python3 scripts/scan_shift.py conv_engine build/conv_engine/$(GATE_STAGE).v --chains build/conv_engine/scan_chains.txt \
	  $(call gate_partition,conv_engine) --through-partitions --partition-chains build/strip_unit/scan_chains.txt \
	  --simulator "$(GATE_SIMULATOR)" --out build/scan_shift/through

$(LEVELS:%=reset-xcheck-%): reset-xcheck-%:
	python3 scripts/reset_xcheck.py $* build/$*/$(GATE_STAGE).v $(call gate_partition,$*) \
	  --simulator "$(GATE_SIMULATOR)" --out build/reset_xcheck/$*

scan-shift: $(LEVELS:%=scan-shift-%)
reset-xcheck: $(LEVELS:%=reset-xcheck-%)

.PHONY: scan-shift scan-shift-through reset-xcheck $(LEVELS:%=scan-shift-%) $(LEVELS:%=reset-xcheck-%)
