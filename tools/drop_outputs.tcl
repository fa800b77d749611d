# Copy of a flat netlist whose named outputs become plain wires:
# tclsh tools/drop_outputs.tcl IN.v OUT.v PORT..

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]

foreach port $ports {
  set listed [regsub "(\[(,\])\\s*$port\\s*,\\s*" $header {\1} header]
  incr listed [regsub ",\\s*$port\\s*\\)" $header ")" header]
  set declared [regsub -line "^(\\s*)output(\\s+\\\[\[0-9:\]+\\\])?\\s+$port;" $body "\\1wire\\2 $port;" body]
  if {$listed != 1 || $declared != 1} {
    puts stderr "drop_outputs: $port is no output of $source"
    exit 1
  }
}

set channel [open $target w]
puts -nonewline $channel $header$body
close $channel
