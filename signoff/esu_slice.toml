include = "signoff/esu_slice.limits.toml"
design = "designs/esu_slice.json"

[files]
synth = "build/esu_slice/synth/esu_slice.v"
odb = "build/esu_slice/6_final.odb"
gds = "build/esu_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/esu_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esu_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/esu_slice_bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"
