include = "signoff/cgra_tile.limits.toml"
design = "designs/cgra_tile.json"

[files]
synth = "build/tile/1_synth.v"
odb = "build/tile/final.odb"
gds = "build/tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and the RTL ties the scan outputs low"
