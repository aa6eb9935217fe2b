# The base top's port budgets, modes, macros, scan and power, which every ECO revision keeps

# Reset and scan pins have no budget of their own: they sit among the request and writeback pins
# and take the request budget in and the writeback budget out
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.430]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.430]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.430]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.475]

# Shift mode keeps each interface's functional budget
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "l1req_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "l1rsp_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[mode]]
name = "func"
sdc = ["constraints/appledore_lsu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/appledore_lsu.sdc"]

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "bank_partition"
lef = "$build/bank_partition/views/bank_partition.lef"
gds = "$build/bank_partition/final/bank_partition.gds"
lib = { slow = "$build/bank_partition/views/bank_partition_slow.lib", fast = "$build/bank_partition/views/bank_partition_fast.lib", typical = "$build/bank_partition/views/bank_partition_typical.lib" }
# The partition's own whole sign-off of the same build, which the top's levels check reads
report = "$build/signoff/bank_partition/report.json"

[[inserted]]
hold = { scan_en = 0, "bank_partition/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, with the top's own segment and a lockup latch ahead of each partition's scan inputs; functional mode holds scan_en low, and the partition's own sign-off shows that it reads no scan input then"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where a chain passes from the top's clock tree into a partition's; each is open while the clock is low and holds the last bit for half a cycle"

# Each partition draws what its own sign-off measured (run 8), through its pins on the top's grid
[power]
macro_mw.bank_partition = 62.4
