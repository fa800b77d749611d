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

# Clock gates
# Synthesis ties the test enable of the gates that it infers low. Every gate
# has to pass the clock while the chains shift, so each joins scan_en, and a
# tie cell left without loads goes.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
  if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }
}

global_connect
puts "scan: $opened clock gates from synthesis now opened by scan_en"
puts "scan: $swapped flops replaced by scan flops, $inverted of them with an inverter for Q"
puts "scan: [llength $kept] flops kept as they are: [join $kept {, }]"

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
