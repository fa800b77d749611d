# conv_engine at 1.2 GHz: the top laid out again at 833 ps in the released
# outline, with its pins and pin order, and the grade's partition in all
# four placements. The bench is the changed design's, with the grade's clock.
include = ["signoff/conv_engine_1200.limits.toml", "signoff/conv_engine_1200.sources.toml"]
design = "build/grade/designs/conv_engine.json"

[files]
synth = "build/conv_engine_1200/synth.v"
def = "build/conv_engine_1200/final.def"
gds = "build/conv_engine_1200/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/conv_engine_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/conv_engine_1200.shift.sdc"]

# Hardened partition
# Signed off on its own first; the top times it by its slow and fast views.
[[macro]]
name = "strip_unit"
lef = "build/strip_unit_1200/strip_unit.lef"
gds = "build/strip_unit_1200/final.gds"
lib = { slow = "build/strip_unit_1200/strip_unit_slow.lib", typical = "build/strip_unit_1200/strip_unit_typical.lib", fast = "build/strip_unit_1200/strip_unit_fast.lib" }
report = "build/signoff_strip_unit_1200/report.json"

# Memories, the partition's among them
# The kit's register-file model has other ports and ORs its writes, so all
# memories simulate with our own models.
[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/sim/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/sim/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/eco/src/sim/models/fakeregfile_32x46.v"]

# Structure
# The AXI master uses one ID, 16-byte INCR beats, aligned addresses and full
# strobes, so these outputs are fixed.
[[allow]]
what = "constant_output"
names = ["m_axi_awid[0]", "m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]", "m_axi_arid[0]", "m_axi_arid[1]", "m_axi_arid[2]", "m_axi_arid[3]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_awsize[0]", "m_axi_awsize[1]", "m_axi_awsize[2]", "m_axi_arsize[0]", "m_axi_arsize[1]", "m_axi_arsize[2]", "m_axi_awburst[0]", "m_axi_awburst[1]", "m_axi_arburst[0]", "m_axi_arburst[1]", "m_axi_wstrb"]
reason = "ID 0, 16-byte INCR bursts from 16-byte aligned addresses with all strobes set, as the interface specifies"

# With one ID each way, responses return in order and their IDs carry no
# information. APB decodes word accesses only.
[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid", "s_apb_paddr[0]", "s_apb_paddr[1]"]
reason = "single read and write IDs, so BID and RID are not needed; APB ignores paddr[1:0] for word accesses"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and chains are stitched after the first global placement"

# Resets
# Both resets clear their two-flop synchronizers asynchronously and leave
# them on the next edges of their own clock.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion, release through the reset synchronizer of each clock"

# In shift the synchronizers are bypassed and the tester drives the resets
# on the shift clocks.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers; the tester holds the resets steady while it shifts"

# Handshakes between the clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.start_request", "u_cdc.done_acknowledge", "u_cdc.apb_notice", "u_cdc.core_notice_acknowledge"]
reason = "four-phase start and done handshakes and the APB reset notice, into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.start_acknowledge", "u_cdc.done_request", "u_cdc.core_notice", "u_cdc.apb_notice_acknowledge"]
reason = "four-phase start and done handshakes and the core reset notice, into the APB clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.in_address", "u_apb_regs.out_address", "u_apb_regs.weight_address", "u_apb_regs.width", "u_apb_regs.height", "u_apb_regs.layers"]
reason = "the descriptor is held while the start request is up; the core copies it on the synchronized request and keeps the copy only if the request is still up three cycles later"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.done_error"]
reason = "the error bits of a finished group are held with the done request, and the APB side takes them with the synchronized request"

# The core takes a start while its own reset notice is up: the run
# start_reset of the bench fails. The patch goes into the frozen sources,
# and make eco-src writes the patched copy again from them.
[[fault]]
patch = "tests/faults/cdc_core_quiet.patch"
build = "make eco-src"
fails = "bench:run/test=start_reset"
