include = "signoff/bank_partition.limits.toml"
design = "designs/bank_partition.json"
patience = 3

[files]
synth = "build/bank_partition/synth/bank_partition.v"
def = "build/bank_partition/final/bank_partition.def"
gds = "build/bank_partition/final/bank_partition.gds"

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
