include = "signoff/htf_tile.limits.toml"
design = "designs/htf_tile.json"

[files]
synth = "build/htf_tile/synth/htf_tile.v"
def = "build/htf_tile/final/htf_tile.def"
gds = "build/htf_tile/final/htf_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/htf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/htf_tile.shift.sdc"]
