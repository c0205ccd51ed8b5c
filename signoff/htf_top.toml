include = "signoff/htf_top.limits.toml"
design = "designs/htf_top.json"

[files]
synth = "build/htf_top/synth/htf_top.v"
def = "build/htf_top/final/htf_top.def"
gds = "build/htf_top/final/htf_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/htf_top.func.sdc"]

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
lib = { slow = "build/htf_tile/views/htf_tile_SS.lib", typical = "build/htf_tile/views/htf_tile_TT.lib", fast = "build/htf_tile/views/htf_tile_FF.lib" }
