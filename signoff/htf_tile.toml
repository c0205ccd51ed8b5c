include = "signoff/htf_tile.limits.toml"
design = "designs/htf_tile.json"

# one layout serves two speed grades: 678 ps, and 625 ps with -D grade=625
name = "htf_tile-$grade"

[vars]
grade = "678"

# the workload runs the core clock at the grade's period; the grade is the
# period in ps, so 0.$grade is the same period in ns
[power]
workload = "test=workload +period_ns=0.$grade"

[files]
synth = "build/htf_tile/synth/htf_tile.v"
def = "build/htf_tile/final/htf_tile.def"
gds = "build/htf_tile/final/htf_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/htf_tile.func.sdc"]
vars = { CORE_PERIOD = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/htf_tile.shift.sdc"]

# port budgets
# the tile and the top each take half of the core period at a tile port,
# counted from the mean clock arrival, which the top keeps level across the
# boundary. scan ports carry no data in functional mode and get a short
# budget there, and a fifth of the period in shift mode.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "spine_*"
input_ns = [0.0, 0.340]

# the core reset comes from the register of a spine stage beside the tile,
# which leaves the top 300 ps to reach the pin and the tile the rest of the
# period inside it, about 378 ps at 678 ps
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.300]

[[timing.port]]
name = "hit_*"
output_ns = [0.0, 0.340]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "static"
from = ["strap_first_column"]
reason = "tied at the top to the first column of the tile, constant while the clock runs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and the chain ports are tied off until then"
