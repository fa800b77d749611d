# Job file of one equivalence check:
# tclsh tools/eqcheck_job.tcl TOP LIBRARY_LIST FINDINGS JOB_FILE
# The netlist may carry cells of any flavour once layout has repaired it, so
# every SS library is listed beside the level's macros.

lassign $argv top library_list findings job_file hints

set channel [open $library_list]
set macros [lsearch -all -inline -not [split [string trim [read $channel]] \n] *asap7sc7p5t_*]
close $channel

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries [lsort [glob $lib_dir/asap7sc7p5t_{SEQ,INVBUF,SIMPLE,AO,OA}_{LVT,SLVT,RVT}_SS_nldm_*.lib*]]
lappend libraries {*}$macros

# Every clock is listed. With two clocks the control rule is off, because
# the crossings are judged by sign-off instead.
set clocks [dict create strip_unit {clk} conv_engine {clk pclk}]

set channel [open $job_file w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join [lmap library $libraries {string cat ' $library '}] {, }]\]"
puts $channel "mode: replace"

# Where the RTL leaves a value open (an x default of a multiplexer, say),
# synthesis may pick any value, so an x of the reference must let any value
# pass.
set channel_findings [open $findings]
set open_values [regexp -line {^(x|undriven|full_case|parallel_case) } [read $channel_findings]]
close $channel_findings
if {$open_values} {
  puts $channel "golden_x: dont_care"
} else {
  puts $channel "golden_x: free"
}
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join [dict get $clocks $top] {, }]\]"
if {[llength [dict get $clocks $top]] > 1} {
  puts $channel "control_rule: off"
}
puts $channel "constants: {scan_en: 0}"
# A netlist with clock gates from synthesis is proved with its hints, which
# hold the stages too
if {$hints eq ""} {
  set hints in/stages
}
puts $channel "hints: \['$hints'\]"
puts $channel "budget_wall_s: 1800"
puts $channel "threads: 4"
puts $channel "report_json: 'report.json'"
puts $channel "log_file: 'eqcheck.log'"
close $channel
