include = ["signoff/fxagg.limits.toml", "signoff/fxagg.bumps.toml"]
design = "design.json"
# Every tool's time-out doubled: the workload's simulation on the slice's final netlist gave no
# verdict within 40 minutes on a loaded machine, where an earlier run of the same layout had ended.
patience = 2

# The layout that the layout checks read, the top's build folder and the slice's views. CI points
# the layout at the placed DEF and reads the placed slice's abstract; the sign-off build reads
# the routed slice's views.
[vars]
layout = "build/fxagg/final.def"
top = "build/fxagg"
slice_views = "build/fxagg_slice"

[files]
synth = "$top/synth.v"
def = "$layout"
gds = "$top/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fxagg_slice"
lef = "$slice_views/fxagg_slice.lef"
gds = "build/fxagg_slice/final.gds"
lib = { slow = "$slice_views/fxagg_slice_slow.lib", fast = "$slice_views/fxagg_slice_fast.lib", typical = "$slice_views/fxagg_slice_typical.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/fxagg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fxagg_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/fxagg_bist.sdc"]

# the specification's choice of driver and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# In test mode the reset pin drives the core reset directly, for scan control, through a
# multiplexer ahead of u_reset.middle. In func and bist test_mode is held at 0, but synthesis
# merged that multiplexer into a complex gate, and the search still finds the pin at
# u_reset.middle there. Shift mode is not searched.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.middle"]
modes = ["func", "bist", "shift"]
reason = "the test-mode bypass of the reset synchronizer, off while test_mode is 0"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "core reset from outside, asserted at any time; both edges pass a two-flop synchronizer"

# Between hclk and clk the bridge uses a four-phase request and acknowledge, each level through a
# two-flop synchronizer; address, write data and read data stay stable while the request or
# acknowledge is up. The status word crosses by a handshake of its own, held while its
# acknowledge is up (specification, section Crossings).
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_config.ack", "u_config.ack_busy", "u_bridge.status_request", "u_bridge.status_taken"]
reason = "the request and acknowledge levels of both handshakes, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.status_word"]
to = ["u_bridge.status"]
reason = "the status word, held from the clk edge that raises status_taken until the request falls, and taken on its synchronized level"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.req_write", "u_bridge.req_wdata", "u_bridge.req_kind", "u_bridge.req_index"]
to = ["u_config.write", "u_config.wdata", "u_config.kind", "u_config.index"]
reason = "the request's fields, held while the request is up and taken on its synchronized level"

[[crossing]]
scheme = "qualified"
from = ["u_config.ack_err", "u_config.ack_rdata"]
to = ["u_bridge.hrdata", "u_bridge.hreadyout", "u_bridge.hresp", "u_bridge.state"]
reason = "the acknowledge's response and read data, held while the acknowledge is up and taken on its synchronized level"

# The scan inputs reach the slices' chains, whose scan flops take them only while scan_en is high,
# in the shift mode; in func and bist scan_en is held at 0.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func", "bist"]
reason = "scan chain inputs, read only in the shift mode"

# Bits 63:41 of a fill are reserved and ignored (specification, section Fill). A transfer is
# taken on NONSEQ or SEQ alike, and IDLE and BUSY alike, so htrans[1] alone decides (interface
# manual, section AHB-Lite slave).
[[allow]]
what = "unread_input"
names = ["fil_data[41]", "fil_data[42]", "fil_data[43]", "fil_data[44]", "fil_data[45]",
         "fil_data[46]", "fil_data[47]", "fil_data[48]", "fil_data[49]", "fil_data[50]",
         "fil_data[51]", "fil_data[52]", "fil_data[53]", "fil_data[54]", "fil_data[55]",
         "fil_data[56]", "fil_data[57]", "fil_data[58]", "fil_data[59]", "fil_data[60]",
         "fil_data[61]", "fil_data[62]", "fil_data[63]", "htrans[0]"]
reason = "the fill's reserved bits, and the transfer type's low bit, which no transfer rule reads"

# the sustained workload's steady window gives the peak-load activity, with hclk kept at the
# specification's 2 ns throughout (sign-off takes no clock faster than the SDC's)
[power]
workload = "test=workload +spec_hclk"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# scan chains are stitched in layout; the RTL ties the scan outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
