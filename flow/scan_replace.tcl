# Scan replacement: every flop but the reset synchronizers' becomes its scan twin

source flow/load.tcl
source flow/common.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    lappend kept $name
    continue
  }

  # The twin has two more pins, so the instance is rebuilt under its own name
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  foreach pin {D CLK QN} {
    if {[dict exists $nets $pin]} {
      [$twin findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$twin findITerm SE] connect $scan_enable

  # SDFH has only QN: a flop that drove Q gets an inverter behind QN
  if {[dict exists $nets Q]} {
    set inverter_name [string map {\\ {}} $name]_q_inverter
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] $inverter_name]
    set inverted_net [odb::dbNet_create $block ${inverter_name}_in]
    [$twin findITerm QN] connect $inverted_net
    [$inverter findITerm A] connect $inverted_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}

global_connect
puts "scan: $swapped flops replaced by scan flops, $inverted of them with an inverter for Q"
puts "scan: [llength $kept] flops kept as they are: [join $kept {, }]"

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
