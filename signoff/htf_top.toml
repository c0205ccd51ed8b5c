# the bump feed points are written by make DESIGN=htf_top bumps
include = ["signoff/htf_top.limits.toml", "signoff/htf_top.bumps.toml"]
design = "designs/htf_top.json"

# one layout serves two speed grades: 678 ps, and 625 ps with -D grade=625
name = "htf_top-$grade"

[vars]
grade = "678"

# the workload runs the core clock at the grade's period; the grade is the
# period in ps, so 0.$grade is the same period in ns
[power]
workload = "test=workload +period_ns=0.$grade"

[files]
synth = "build/htf_top/synth/htf_top.v"
def = "build/htf_top/final/htf_top.def"
gds = "build/htf_top/final/htf_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/htf_top.func.sdc"]
vars = { CORE_PERIOD = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/htf_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.v"]

[[macro]]
name = "htf_tile"
lef = "build/htf_tile/views/htf_tile.lef"
gds = "build/htf_tile/final/htf_tile.gds"
report = "build/signoff/htf_tile-$grade/report.json"
lib = { slow = "build/htf_tile/views/htf_tile_SS.lib", typical = "build/htf_tile/views/htf_tile_TT.lib", fast = "build/htf_tile/views/htf_tile_FF.lib" }

# port budgets beside the specification's
# scan ports carry no data in functional mode and get a short budget there,
# and a fifth of the period in shift mode. the functional ports keep their
# functional budgets while the chains shift.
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

[[timing.port]]
name = "stub_*"
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "track_*"
modes = ["shift"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# clock domain crossings
# the reset synchronizers have no scan mux, so the reset entry holds in
# shift mode too, where scan_en is no longer held at 1
[[crossing]]
scheme = "reset"
from = ["rst_n", "ahb_hresetn"]
reason = "each reset port clears a two-stage synchronizer in every domain that it resets, which releases the domain at its second edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_ahb_slave.commit_request*", "u_config.u_ahb_slave.counter_request*", "u_config.u_config_core.commit_acknowledge*", "u_config.u_config_core.counter_acknowledge*"]
reason = "request and acknowledge levels of the commit and counter handshakes, each into its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_ahb_slave.committed_step*", "u_config.u_ahb_slave.committed_gains*", "u_config.u_ahb_slave.committed_tag*", "u_config.u_ahb_slave.counter_select*"]
reason = "the committed copy and the counter select hold still while the request is up, and the core loads them behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.u_config_core.counter_value*"]
reason = "the counter snapshot holds still until the next request, and the fabric side takes it behind the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and the chain ports are tied off until then"

[[allow]]
what = "unread_input"
names = ["stub_data[48]", "stub_data[49]", "stub_data[50]", "stub_data[51]", "stub_data[52]", "stub_data[53]", "stub_data[54]", "stub_data[55]", "stub_data[56]", "stub_data[57]", "stub_data[58]", "stub_data[59]", "stub_data[60]", "stub_data[61]", "stub_data[62]", "stub_data[63]"]
reason = "the stub format keeps these bits zero and the feeder writes rterm over them"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave tells a transfer by htrans[1] alone: NONSEQ and SEQ are taken, IDLE and BUSY are not, so bit 0 is never needed"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable field lies in bits 15:12 or 31:28: the gains take bits 11:0 and 27:16, the step bits 9:0 and CONTROL bit 0, and bits that no field names are ignored on write"
