# Equivalence of a netlist with the RTL
# The checker refuses links in a path and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below.

# eqcheck_run LEVEL NAME NETLIST
define eqcheck_run
	@rm -rf build/$(1)/eq_$(2)
	@mkdir -p build/$(1)/eq_$(2)/in
	gatesyn ref --top $(1) $$(sed 's/^/--lib /' build/$(1)/libraries.txt) \
	  $(if $(filter conv_engine,$(1)),--blackbox strip_unit) --remove-port scan_out \
	  --findings build/$(1)/eq_$(2)/in/findings.txt -o build/$(1)/eq_$(2)/in/ref.v \
	  $(call rtl_files,$(1)) > build/$(1)/eq_$(2)/ref.log 2>&1 \
	  || { tail -n 20 build/$(1)/eq_$(2)/ref.log; exit 1; }
	tclsh tools/drop_outputs.tcl $(3) build/$(1)/eq_$(2)/in/net.v scan_out
	cp -r build/$(1)/stages build/$(1)/eq_$(2)/in/stages
	tclsh tools/eqcheck_job.tcl $(1) build/$(1)/libraries.txt \
	  build/$(1)/eq_$(2)/in/findings.txt build/$(1)/eq_$(2)/job.yaml
	cd $$(realpath build/$(1)/eq_$(2)) && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out | cut -c 1-400; exit $$status
endef

equiv-strip_unit: build/strip_unit/synth.v
	$(call eqcheck_run,strip_unit,synth,build/strip_unit/synth.v)

equiv-conv_engine: build/conv_engine/synth.v
	$(call eqcheck_run,conv_engine,synth,build/conv_engine/synth.v)

equiv-place-strip_unit: $(PLACED_NETLIST)
	$(call eqcheck_run,strip_unit,place,$(PLACED_NETLIST))

.PHONY: equiv-strip_unit equiv-conv_engine equiv-place-strip_unit
