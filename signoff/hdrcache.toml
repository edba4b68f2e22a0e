include = "signoff/hdrcache.limits.toml"
design = "design.json"

[files]
synth = "build/hdrcache/synth/synth.v"
def = "build/hdrcache/final.def"
gds = "build/hdrcache/final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro/fakeram7_64x256.sv"]

[[macro]]
name = "hdr_slice"
lef = "build/hdr_slice/views/hdr_slice.lef"
gds = "build/hdr_slice/final.gds"
lib = { slow = "build/hdr_slice/views/hdr_slice_slow.lib", fast = "build/hdr_slice/views/hdr_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/hdrcache.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdrcache.shift.sdc"]
