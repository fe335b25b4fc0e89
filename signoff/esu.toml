include = ["signoff/esu.limits.toml", "signoff/esu_power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/esu/synth/esu.v"
odb = "build/esu/6_final.odb"
gds = "build/esu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/esu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esu_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/esu_bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "esu_slice"
lef = "build/esu_slice/views/esu_slice.lef"
gds = "build/esu_slice/6_final.gds"
lib = { slow = "build/esu_slice/views/esu_slice_slow.lib", typical = "build/esu_slice/views/esu_slice_typical.lib", fast = "build/esu_slice/views/esu_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
