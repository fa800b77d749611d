# strip_unit at 1.2 GHz: settings that differ from the released design's

# Scan
# Each chain starts and ends at the registers nearest its scan pins, because
# the scan outputs cross the spine to the top's ports within 640 ps of the
# 833 ps period.
set scan_ends_at_ports 1
