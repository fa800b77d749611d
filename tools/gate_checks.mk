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

# The same checks on the changed design: the changed partition's netlist, on
# its own and in all four placements of the frozen top. The ECO adds no
# register and keeps every chain, so the chain lists are the frozen ones.
GATE_ECO_PARTITION := build/strip_unit_eco/final.v
GATE_ECO_NETLIST_strip_unit := $(GATE_ECO_PARTITION)
GATE_ECO_NETLIST_conv_engine := build/conv_engine/$(GATE_STAGE).v
gate_eco_partition = $(if $(filter conv_engine,$(1)),--partition-netlist $(GATE_ECO_PARTITION))

$(LEVELS:%=scan-shift-eco-%): scan-shift-eco-%:
	python3 scripts/scan_shift.py $* $(GATE_ECO_NETLIST_$*) --chains build/$*/scan_chains.txt \
	  $(call gate_eco_partition,$*) --simulator "$(GATE_SIMULATOR)" --out build/scan_shift_eco/$*

scan-shift-through-eco:
	python3 scripts/scan_shift.py conv_engine $(GATE_ECO_NETLIST_conv_engine) --chains build/conv_engine/scan_chains.txt \
	  $(call gate_eco_partition,conv_engine) --through-partitions --partition-chains build/strip_unit/scan_chains.txt \
	  --simulator "$(GATE_SIMULATOR)" --out build/scan_shift_eco/through

$(LEVELS:%=reset-xcheck-eco-%): reset-xcheck-eco-%:
	python3 scripts/reset_xcheck.py $* $(GATE_ECO_NETLIST_$*) $(call gate_eco_partition,$*) \
	  --bench build/eco/src/tests/reset_xcheck_$*_tb.sv \
	  --simulator "$(GATE_SIMULATOR)" --out build/reset_xcheck_eco/$*

scan-shift-eco: $(LEVELS:%=scan-shift-eco-%)
reset-xcheck-eco: $(LEVELS:%=reset-xcheck-eco-%)

.PHONY: scan-shift-eco scan-shift-through-eco reset-xcheck-eco $(LEVELS:%=scan-shift-eco-%) $(LEVELS:%=reset-xcheck-eco-%)
