# Synthesis of each level

# A netlist whose content did not change keeps its date, so that the layout
# stages after it are not redone.
build/%/synth.done: $(call content,tools/synth.tcl $(RTL_SOURCES)) build/content/constraints/%.func.sdc.sha1
	@mkdir -p build/$*
	@cp -p build/$*/synth.v build/$*/synth.previous.v 2>/dev/null || true
	gatesyn tools/synth.tcl $* build/$* $(call rtl_files,$*) > build/$*/synth.log 2>&1 \
	  || { tail -n 20 build/$*/synth.log; exit 1; }
	@if cmp -s build/$*/synth.v build/$*/synth.previous.v; then touch -r build/$*/synth.previous.v build/$*/synth.v; fi
	@grep -h -E 'FLOW-04[0-2]' build/$*/synth.log
	@cat build/$*/cells.txt
	@touch $@

build/%/synth.v: build/%/synth.done ;

# The stamp is kept, or the next call would synthesize again
.PRECIOUS: build/%/synth.done
