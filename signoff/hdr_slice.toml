include = "signoff/hdr_slice.limits.toml"
design = "designs/hdr_slice.json"

[files]
synth = "build/hdr_slice/synth/synth.v"
def = "build/hdr_slice/final.def"
gds = "build/hdr_slice/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hdr_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdr_slice.shift.sdc"]
