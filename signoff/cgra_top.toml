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
lib = { slow = "build/top/views/cgra_tile_ss.lib", typical = "build/top/views/cgra_tile_tt.lib", fast = "build/top/views/cgra_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flip-flops are stitched into the chains after placement"

# every port is driven and loaded alike
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports in functional mode carry no data, and take the result edge's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# in shift both clocks run at 10 ns, and no port has less than the tightest
# functional budget
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
