# Synthesis of each level

build/%/synth.v: tools/synth.tcl constraints/%.func.sdc $(RTL_SOURCES)
	@mkdir -p build/$*
	gatesyn tools/synth.tcl $* build/$* $(call rtl_files,$*) > build/$*/synth.log 2>&1 \
	  || { tail -n 20 build/$*/synth.log; exit 1; }
	@grep -h -E 'FLOW-04[0-2]' build/$*/synth.log
	@cat build/$*/cells.txt
