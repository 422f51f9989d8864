include = "signoff/cgra_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

[[macro]]
name = "cgra_tile"
lef = "build/top/views/cgra_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/top/views/cgra_tile_ss.lib", fast = "build/top/views/cgra_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flip-flops are stitched into the chains after placement"
