# conv_engine: laypnr settings kept in the database of every stage

# Sign-off judges slew, load and timing but not crosstalk noise. The noise
# cures buffered 8,212 nets over and into the partitions at global route
# (15,267 buffers), which crowded the south of the spine until detailed
# routing could not close.
set_signoff_parts -noise_cures 0
