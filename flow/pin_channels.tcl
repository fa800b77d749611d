# Buffers that repair puts into a pin channel join the channel's group

# The channels are an exclusive region, so legalization would push a buffer
# that is not in the group out of them, away from the macro pin it serves.
proc admit_channel_buffers {} {
  set block [ord::get_db_block]
  set region [$block findRegion pin_channels]
  if {$region eq "NULL"} {
    return
  }
  set group [lindex [$region getGroups] 0]
  set admitted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr admitted
        break
      }
    }
  }
  puts "repair: $admitted buffers kept in the pin channels"
}
