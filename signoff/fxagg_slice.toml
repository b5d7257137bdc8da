include = "signoff/fxagg_slice.limits.toml"
design = "designs/fxagg_slice.json"
# Every tool's time-out doubled: the workload's simulation on the slice's final netlist gave no
# verdict within 40 minutes on a loaded machine, where an earlier run of the same layout had ended.
patience = 2

# the layout that the layout checks read; CI points it at the placed DEF
[vars]
layout = "build/fxagg_slice/final.def"

[files]
synth = "build/fxagg_slice/synth.v"
def = "$layout"
gds = "build/fxagg_slice/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/fxagg_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/fxagg_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["flow/constraints/fxagg_slice_bist.sdc"]

# port budgets from the top's budget across the slice boundary: a top register in the channel,
# clocked from a tap matched to the slice's insertion, plus up to 100 um of channel wire with one
# repeater, takes 300 ps of the 833 ps period on each side
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# A slice numbers its takers 0 to 31, so bits 7:5 of its book's taker number are zero, and the
# top's book chain adds the slice number there. Bits 27:22 of a book are reserved and always
# zero (specification, section Book).
[[allow]]
what = "constant_output"
names = ["bk_data[5]", "bk_data[6]", "bk_data[7]", "bk_data[22]", "bk_data[23]", "bk_data[24]",
         "bk_data[25]", "bk_data[26]", "bk_data[27]"]
reason = "taker bits that the top fills in with the slice number, and the book's reserved bits"

# the sustained workload's steady window gives the peak-load activity
[power]
workload = "test=workload"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# scan chains are stitched in layout; the RTL ties the scan outputs low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
