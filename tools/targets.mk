# The project's own target checks that need the place-and-route tool's timer

TARGETS_TIMER := $(LAYPNR) -exit

# Placed netlists with placement-estimated parasitics, for flat timing
# before routing
build/targets/placed/%.v build/targets/placed/%.spef &: build/%/5_dpl.def scripts/placed_parasitics.tcl scripts/target_views.tcl
	@mkdir -p build/targets/placed
	env DEF=$< OUT_NETLIST=build/targets/placed/$*.v OUT_SPEF=build/targets/placed/$*.spef \
	  $(if $(filter conv_engine,$*),BLOCK_LEFS=build/strip_unit/strip_unit.lef) \
	  $(TARGETS_TIMER) scripts/placed_parasitics.tcl > build/targets/placed/$*.log 2>&1 \
	  || { tail -n 20 build/targets/placed/$*.log; exit 1; }

PLACED_TARGETS := --top-netlist build/targets/placed/conv_engine.v --partition-netlist build/targets/placed/strip_unit.v \
  --top-spef build/targets/placed/conv_engine.spef --partition-spef build/targets/placed/strip_unit.spef

flat-timing-placed: build/targets/placed/conv_engine.v build/targets/placed/strip_unit.v
	env TIMER_HOOK=tools/timer_model.tcl python3 scripts/flat_timing.py --timer "$(TARGETS_TIMER)" --estimated $(PLACED_TARGETS) --out build/targets/flat_placed

# From the final netlists and extracted parasitics of both levels' sign-off
flat-timing:
	env TIMER_HOOK=tools/timer_model.tcl python3 scripts/flat_timing.py --timer "$(TARGETS_TIMER)" --out build/targets/flat

# The same across the top and the partition after the rounding ECO
flat-timing-eco:
	env TIMER_HOOK=tools/timer_model.tcl python3 scripts/flat_timing.py --timer "$(TARGETS_TIMER)" \
	  --top-netlist build/signoff_conv_engine_eco/layout/final.v --top-spef 'build/signoff_conv_engine_eco/parasitics/{process}.spef' \
	  --partition-netlist build/signoff_strip_unit_eco/layout/final.v --partition-spef 'build/signoff_strip_unit_eco/parasitics/{process}.spef' \
	  --out build/targets/flat_eco

# Idle power simulates both levels' routed netlists and reads their activity
# into the timer. Poppy builds the gate-level bench from Verilator's options.
IDLE_SIMULATOR := poppy verilate
IDLE_POWER_OUT ?= build/targets/power

idle-power:
	python3 scripts/idle_power.py --simulator "$(IDLE_SIMULATOR)" --timer "$(TARGETS_TIMER)" --out $(IDLE_POWER_OUT)

.PHONY: flat-timing flat-timing-eco flat-timing-placed idle-power

# Idle power of the changed design: both levels' netlists and parasitics from
# the changed design's own sign-off runs, and the changed design's bench
idle-power-eco:
	python3 scripts/idle_power.py --simulator "$(IDLE_SIMULATOR)" --timer "$(TARGETS_TIMER)" \
	  --top-netlist build/signoff_conv_engine_eco/layout/final.v --partition-netlist build/signoff_strip_unit_eco/layout/final.v \
	  --top-spef build/signoff_conv_engine_eco/parasitics/TT.spef --partition-spef build/signoff_strip_unit_eco/parasitics/TT.spef \
	  --top-report build/signoff_conv_engine_eco/report.json --partition-report build/signoff_strip_unit_eco/report.json \
	  --design build/eco/src/designs/conv_engine.json --bench-include build/eco/src/tb --out build/targets/power_eco

.PHONY: idle-power-eco
