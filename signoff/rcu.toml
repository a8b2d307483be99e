include = "signoff/rcu.limits.toml"
name = "rcu-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/flow/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/rcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcu_shift.sdc"]

# shift mode runs every port at the 10 ns clock, with the budgets of functional mode
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "cr*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "ig*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "spill_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_pct = [0, 40]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flip-flop for a scan flip-flop and stitches the chains after global placement"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]
