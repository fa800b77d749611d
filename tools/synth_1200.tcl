# Synthesis settings of the 1.2 GHz grade, after those of the released design

# Clock gates
# The partition's register banks that hold their value get a gate of the
# kit's in place of their hold multiplexers. The gates lie behind the
# partition's root gate, and layout joins their test enables to scan_en.
# The top keeps the gates of its RTL alone, because its tree builder left
# 140 to 190 ps of skew between the inferred gates' branches and the rest.
if {$top eq "strip_unit"} {
  unset_dont_use ICGx1_ASAP7_75t_L
  set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 4
}
set synth_hints 1
