include = "signoff/wte.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/wte/1_synth.v"
odb = "build/wte/final.odb"
gds = "build/wte/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wte_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, and scan_out is tied low in the RTL"
