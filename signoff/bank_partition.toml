include = "signoff/bank_partition.limits.toml"
design = "designs/bank_partition.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/bank_partition/synth/bank_partition.v"
def = "$build/bank_partition/final/bank_partition.def"
gds = "$build/bank_partition/final/bank_partition.gds"

# Boundary delays come from the planned flat clock arrivals, counted from this block's clock pin.
# The constraints count the minimum input delay from an ungated register leaf, 20 ps after it,
# which at the slow corner is 247 ps after the pin; in flat timing at that corner (run 17) pass
# data first reaches the pins 315 ps after it.
[[timing.port]]
name = "*"
input_ns = [0.25, 0.62]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "pin"

[[mode]]
name = "func"
sdc = ["constraints/bank_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank_partition.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en low"
