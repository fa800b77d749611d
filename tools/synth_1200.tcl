# Synthesis settings of the 1.2 GHz grade, after those of the released design
