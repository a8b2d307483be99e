include = "signoff/rcu.limits.toml"
name = "rcu-$variant"
design = "design.json"
# about 105,000 cells and 130,000 fill cells, several times the size the tools' time-outs assume
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/route.odb"
gds = "build/flow/route.gds"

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

# The streaming multiprocessor feeds the block at the crossings of its M9 grid, whose 21.6 um pitch the block's
# mesh follows, so each M9 strap has a source every 21.6 um along it.
[power]
sources.VDD = [
    ["M9", 7.48, 10.8], ["M9", 7.48, 32.4], ["M9", 7.48, 54.0], ["M9", 7.48, 75.6], ["M9", 7.48, 97.2], ["M9", 7.48, 118.8], ["M9", 7.48, 140.4],
    ["M9", 29.08, 10.8], ["M9", 29.08, 32.4], ["M9", 29.08, 54.0], ["M9", 29.08, 75.6], ["M9", 29.08, 97.2], ["M9", 29.08, 118.8], ["M9", 29.08, 140.4],
    ["M9", 50.68, 10.8], ["M9", 50.68, 32.4], ["M9", 50.68, 54.0], ["M9", 50.68, 75.6], ["M9", 50.68, 97.2], ["M9", 50.68, 118.8], ["M9", 50.68, 140.4],
    ["M9", 72.28, 10.8], ["M9", 72.28, 32.4], ["M9", 72.28, 54.0], ["M9", 72.28, 75.6], ["M9", 72.28, 97.2], ["M9", 72.28, 118.8], ["M9", 72.28, 140.4],
    ["M9", 93.88, 10.8], ["M9", 93.88, 32.4], ["M9", 93.88, 54.0], ["M9", 93.88, 75.6], ["M9", 93.88, 97.2], ["M9", 93.88, 118.8], ["M9", 93.88, 140.4],
    ["M9", 115.48, 10.8], ["M9", 115.48, 32.4], ["M9", 115.48, 54.0], ["M9", 115.48, 75.6], ["M9", 115.48, 97.2], ["M9", 115.48, 118.8], ["M9", 115.48, 140.4],
    ["M9", 137.08, 10.8], ["M9", 137.08, 32.4], ["M9", 137.08, 54.0], ["M9", 137.08, 75.6], ["M9", 137.08, 97.2], ["M9", 137.08, 118.8], ["M9", 137.08, 140.4],
    ["M9", 158.68, 10.8], ["M9", 158.68, 32.4], ["M9", 158.68, 54.0], ["M9", 158.68, 75.6], ["M9", 158.68, 97.2], ["M9", 158.68, 118.8], ["M9", 158.68, 140.4],
    ["M9", 180.28, 10.8], ["M9", 180.28, 32.4], ["M9", 180.28, 54.0], ["M9", 180.28, 75.6], ["M9", 180.28, 97.2], ["M9", 180.28, 118.8], ["M9", 180.28, 140.4],
    ["M9", 201.88, 10.8], ["M9", 201.88, 32.4], ["M9", 201.88, 54.0], ["M9", 201.88, 75.6], ["M9", 201.88, 97.2], ["M9", 201.88, 118.8], ["M9", 201.88, 140.4],
    ["M9", 223.48, 10.8], ["M9", 223.48, 32.4], ["M9", 223.48, 54.0], ["M9", 223.48, 75.6], ["M9", 223.48, 97.2], ["M9", 223.48, 118.8], ["M9", 223.48, 140.4],
]
sources.VSS = [
    ["M9", 5.08, 10.8], ["M9", 5.08, 32.4], ["M9", 5.08, 54.0], ["M9", 5.08, 75.6], ["M9", 5.08, 97.2], ["M9", 5.08, 118.8], ["M9", 5.08, 140.4],
    ["M9", 26.68, 10.8], ["M9", 26.68, 32.4], ["M9", 26.68, 54.0], ["M9", 26.68, 75.6], ["M9", 26.68, 97.2], ["M9", 26.68, 118.8], ["M9", 26.68, 140.4],
    ["M9", 48.28, 10.8], ["M9", 48.28, 32.4], ["M9", 48.28, 54.0], ["M9", 48.28, 75.6], ["M9", 48.28, 97.2], ["M9", 48.28, 118.8], ["M9", 48.28, 140.4],
    ["M9", 69.88, 10.8], ["M9", 69.88, 32.4], ["M9", 69.88, 54.0], ["M9", 69.88, 75.6], ["M9", 69.88, 97.2], ["M9", 69.88, 118.8], ["M9", 69.88, 140.4],
    ["M9", 91.48, 10.8], ["M9", 91.48, 32.4], ["M9", 91.48, 54.0], ["M9", 91.48, 75.6], ["M9", 91.48, 97.2], ["M9", 91.48, 118.8], ["M9", 91.48, 140.4],
    ["M9", 113.08, 10.8], ["M9", 113.08, 32.4], ["M9", 113.08, 54.0], ["M9", 113.08, 75.6], ["M9", 113.08, 97.2], ["M9", 113.08, 118.8], ["M9", 113.08, 140.4],
    ["M9", 134.68, 10.8], ["M9", 134.68, 32.4], ["M9", 134.68, 54.0], ["M9", 134.68, 75.6], ["M9", 134.68, 97.2], ["M9", 134.68, 118.8], ["M9", 134.68, 140.4],
    ["M9", 156.28, 10.8], ["M9", 156.28, 32.4], ["M9", 156.28, 54.0], ["M9", 156.28, 75.6], ["M9", 156.28, 97.2], ["M9", 156.28, 118.8], ["M9", 156.28, 140.4],
    ["M9", 177.88, 10.8], ["M9", 177.88, 32.4], ["M9", 177.88, 54.0], ["M9", 177.88, 75.6], ["M9", 177.88, 97.2], ["M9", 177.88, 118.8], ["M9", 177.88, 140.4],
    ["M9", 199.48, 10.8], ["M9", 199.48, 32.4], ["M9", 199.48, 54.0], ["M9", 199.48, 75.6], ["M9", 199.48, 97.2], ["M9", 199.48, 118.8], ["M9", 199.48, 140.4],
    ["M9", 221.08, 10.8], ["M9", 221.08, 32.4], ["M9", 221.08, 54.0], ["M9", 221.08, 75.6], ["M9", 221.08, 97.2], ["M9", 221.08, 118.8], ["M9", 221.08, 140.4],
]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.sync_first"]
modes = ["func", "shift"]
reason = "the core reset pin is asynchronous and enters its own reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.sync_first"]
modes = ["func", "shift"]
reason = "the ring reset pin is asynchronous and enters its own reset synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.control", "u_ring.core_reset_request", "u_ring.core_sees_ring_reset", "u_ring.ring_reset_request", "u_ring.ring_sees_core_reset", "u_ring.status_acknowledge", "u_ring.status_request"]
reason = "configuration levels and the request and acknowledge bits of the reset and status handshakes, each a single bit into a two-stage rcu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold"]
to = ["u_ring.status_word"]
reason = "the status word is held in the core until the ring captures it on the synchronised acknowledge"

[[allow]]
what = "constant_output"
names = ["ig0_warp_a[4]", "ig0_warp_b[4]", "ig1_warp_a[4]"]
reason = "bit 4 of a warp number names its half, so the first member of a group on ig0 always has 0 there and on ig1 always 1, and a second member on ig0 is always of half 0"
