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

# bump feed points, three along each 16 um pad on its M9 strap; written by
# flow/scripts/top_pdn.tcl into build/top/reports/power_sources.toml
[power]
sources.VDD = [
  ["M9", 26.760, 10.740],
  ["M9", 26.760, 16.740],
  ["M9", 26.760, 22.740],
  ["M9", 26.760, 56.100],
  ["M9", 26.760, 62.100],
  ["M9", 26.760, 68.100],
  ["M9", 26.760, 101.460],
  ["M9", 26.760, 107.460],
  ["M9", 26.760, 113.460],
  ["M9", 26.760, 146.820],
  ["M9", 26.760, 152.820],
  ["M9", 26.760, 158.820],
  ["M9", 26.760, 192.180],
  ["M9", 26.760, 198.180],
  ["M9", 26.760, 204.180],
  ["M9", 26.760, 237.540],
  ["M9", 26.760, 243.540],
  ["M9", 26.760, 249.540],
  ["M9", 26.760, 282.900],
  ["M9", 26.760, 288.900],
  ["M9", 26.760, 294.900],
  ["M9", 72.120, 10.740],
  ["M9", 72.120, 16.740],
  ["M9", 72.120, 22.740],
  ["M9", 72.120, 56.100],
  ["M9", 72.120, 62.100],
  ["M9", 72.120, 68.100],
  ["M9", 72.120, 101.460],
  ["M9", 72.120, 107.460],
  ["M9", 72.120, 113.460],
  ["M9", 72.120, 146.820],
  ["M9", 72.120, 152.820],
  ["M9", 72.120, 158.820],
  ["M9", 72.120, 192.180],
  ["M9", 72.120, 198.180],
  ["M9", 72.120, 204.180],
  ["M9", 72.120, 237.540],
  ["M9", 72.120, 243.540],
  ["M9", 72.120, 249.540],
  ["M9", 72.120, 282.900],
  ["M9", 72.120, 288.900],
  ["M9", 72.120, 294.900],
  ["M9", 117.480, 10.740],
  ["M9", 117.480, 16.740],
  ["M9", 117.480, 22.740],
  ["M9", 117.480, 56.100],
  ["M9", 117.480, 62.100],
  ["M9", 117.480, 68.100],
  ["M9", 117.480, 101.460],
  ["M9", 117.480, 107.460],
  ["M9", 117.480, 113.460],
  ["M9", 117.480, 146.820],
  ["M9", 117.480, 152.820],
  ["M9", 117.480, 158.820],
  ["M9", 117.480, 192.180],
  ["M9", 117.480, 198.180],
  ["M9", 117.480, 204.180],
  ["M9", 117.480, 237.540],
  ["M9", 117.480, 243.540],
  ["M9", 117.480, 249.540],
  ["M9", 117.480, 282.900],
  ["M9", 117.480, 288.900],
  ["M9", 117.480, 294.900],
  ["M9", 162.840, 10.740],
  ["M9", 162.840, 16.740],
  ["M9", 162.840, 22.740],
  ["M9", 162.840, 56.100],
  ["M9", 162.840, 62.100],
  ["M9", 162.840, 68.100],
  ["M9", 162.840, 101.460],
  ["M9", 162.840, 107.460],
  ["M9", 162.840, 113.460],
  ["M9", 162.840, 146.820],
  ["M9", 162.840, 152.820],
  ["M9", 162.840, 158.820],
  ["M9", 162.840, 192.180],
  ["M9", 162.840, 198.180],
  ["M9", 162.840, 204.180],
  ["M9", 162.840, 237.540],
  ["M9", 162.840, 243.540],
  ["M9", 162.840, 249.540],
  ["M9", 162.840, 282.900],
  ["M9", 162.840, 288.900],
  ["M9", 162.840, 294.900],
  ["M9", 208.200, 10.740],
  ["M9", 208.200, 16.740],
  ["M9", 208.200, 22.740],
  ["M9", 208.200, 56.100],
  ["M9", 208.200, 62.100],
  ["M9", 208.200, 68.100],
  ["M9", 208.200, 101.460],
  ["M9", 208.200, 107.460],
  ["M9", 208.200, 113.460],
  ["M9", 208.200, 146.820],
  ["M9", 208.200, 152.820],
  ["M9", 208.200, 158.820],
  ["M9", 208.200, 192.180],
  ["M9", 208.200, 198.180],
  ["M9", 208.200, 204.180],
  ["M9", 208.200, 237.540],
  ["M9", 208.200, 243.540],
  ["M9", 208.200, 249.540],
  ["M9", 208.200, 282.900],
  ["M9", 208.200, 288.900],
  ["M9", 208.200, 294.900],
  ["M9", 253.560, 10.740],
  ["M9", 253.560, 16.740],
  ["M9", 253.560, 22.740],
  ["M9", 253.560, 56.100],
  ["M9", 253.560, 62.100],
  ["M9", 253.560, 68.100],
  ["M9", 253.560, 101.460],
  ["M9", 253.560, 107.460],
  ["M9", 253.560, 113.460],
  ["M9", 253.560, 146.820],
  ["M9", 253.560, 152.820],
  ["M9", 253.560, 158.820],
  ["M9", 253.560, 192.180],
  ["M9", 253.560, 198.180],
  ["M9", 253.560, 204.180],
  ["M9", 253.560, 237.540],
  ["M9", 253.560, 243.540],
  ["M9", 253.560, 249.540],
  ["M9", 253.560, 282.900],
  ["M9", 253.560, 288.900],
  ["M9", 253.560, 294.900],
  ["M9", 298.920, 10.740],
  ["M9", 298.920, 16.740],
  ["M9", 298.920, 22.740],
  ["M9", 298.920, 56.100],
  ["M9", 298.920, 62.100],
  ["M9", 298.920, 68.100],
  ["M9", 298.920, 101.460],
  ["M9", 298.920, 107.460],
  ["M9", 298.920, 113.460],
  ["M9", 298.920, 146.820],
  ["M9", 298.920, 152.820],
  ["M9", 298.920, 158.820],
  ["M9", 298.920, 192.180],
  ["M9", 298.920, 198.180],
  ["M9", 298.920, 204.180],
  ["M9", 298.920, 237.540],
  ["M9", 298.920, 243.540],
  ["M9", 298.920, 249.540],
  ["M9", 298.920, 282.900],
  ["M9", 298.920, 288.900],
  ["M9", 298.920, 294.900]
]
sources.VSS = [
  ["M9", 49.440, 33.420],
  ["M9", 49.440, 39.420],
  ["M9", 49.440, 45.420],
  ["M9", 49.440, 78.780],
  ["M9", 49.440, 84.780],
  ["M9", 49.440, 90.780],
  ["M9", 49.440, 124.140],
  ["M9", 49.440, 130.140],
  ["M9", 49.440, 136.140],
  ["M9", 49.440, 169.500],
  ["M9", 49.440, 175.500],
  ["M9", 49.440, 181.500],
  ["M9", 49.440, 214.860],
  ["M9", 49.440, 220.860],
  ["M9", 49.440, 226.860],
  ["M9", 49.440, 260.220],
  ["M9", 49.440, 266.220],
  ["M9", 49.440, 272.220],
  ["M9", 49.440, 305.580],
  ["M9", 49.440, 311.580],
  ["M9", 49.440, 317.580],
  ["M9", 94.800, 33.420],
  ["M9", 94.800, 39.420],
  ["M9", 94.800, 45.420],
  ["M9", 94.800, 78.780],
  ["M9", 94.800, 84.780],
  ["M9", 94.800, 90.780],
  ["M9", 94.800, 124.140],
  ["M9", 94.800, 130.140],
  ["M9", 94.800, 136.140],
  ["M9", 94.800, 169.500],
  ["M9", 94.800, 175.500],
  ["M9", 94.800, 181.500],
  ["M9", 94.800, 214.860],
  ["M9", 94.800, 220.860],
  ["M9", 94.800, 226.860],
  ["M9", 94.800, 260.220],
  ["M9", 94.800, 266.220],
  ["M9", 94.800, 272.220],
  ["M9", 94.800, 305.580],
  ["M9", 94.800, 311.580],
  ["M9", 94.800, 317.580],
  ["M9", 140.160, 33.420],
  ["M9", 140.160, 39.420],
  ["M9", 140.160, 45.420],
  ["M9", 140.160, 78.780],
  ["M9", 140.160, 84.780],
  ["M9", 140.160, 90.780],
  ["M9", 140.160, 124.140],
  ["M9", 140.160, 130.140],
  ["M9", 140.160, 136.140],
  ["M9", 140.160, 169.500],
  ["M9", 140.160, 175.500],
  ["M9", 140.160, 181.500],
  ["M9", 140.160, 214.860],
  ["M9", 140.160, 220.860],
  ["M9", 140.160, 226.860],
  ["M9", 140.160, 260.220],
  ["M9", 140.160, 266.220],
  ["M9", 140.160, 272.220],
  ["M9", 140.160, 305.580],
  ["M9", 140.160, 311.580],
  ["M9", 140.160, 317.580],
  ["M9", 185.520, 33.420],
  ["M9", 185.520, 39.420],
  ["M9", 185.520, 45.420],
  ["M9", 185.520, 78.780],
  ["M9", 185.520, 84.780],
  ["M9", 185.520, 90.780],
  ["M9", 185.520, 124.140],
  ["M9", 185.520, 130.140],
  ["M9", 185.520, 136.140],
  ["M9", 185.520, 169.500],
  ["M9", 185.520, 175.500],
  ["M9", 185.520, 181.500],
  ["M9", 185.520, 214.860],
  ["M9", 185.520, 220.860],
  ["M9", 185.520, 226.860],
  ["M9", 185.520, 260.220],
  ["M9", 185.520, 266.220],
  ["M9", 185.520, 272.220],
  ["M9", 185.520, 305.580],
  ["M9", 185.520, 311.580],
  ["M9", 185.520, 317.580],
  ["M9", 230.880, 33.420],
  ["M9", 230.880, 39.420],
  ["M9", 230.880, 45.420],
  ["M9", 230.880, 78.780],
  ["M9", 230.880, 84.780],
  ["M9", 230.880, 90.780],
  ["M9", 230.880, 124.140],
  ["M9", 230.880, 130.140],
  ["M9", 230.880, 136.140],
  ["M9", 230.880, 169.500],
  ["M9", 230.880, 175.500],
  ["M9", 230.880, 181.500],
  ["M9", 230.880, 214.860],
  ["M9", 230.880, 220.860],
  ["M9", 230.880, 226.860],
  ["M9", 230.880, 260.220],
  ["M9", 230.880, 266.220],
  ["M9", 230.880, 272.220],
  ["M9", 230.880, 305.580],
  ["M9", 230.880, 311.580],
  ["M9", 230.880, 317.580],
  ["M9", 276.240, 33.420],
  ["M9", 276.240, 39.420],
  ["M9", 276.240, 45.420],
  ["M9", 276.240, 78.780],
  ["M9", 276.240, 84.780],
  ["M9", 276.240, 90.780],
  ["M9", 276.240, 124.140],
  ["M9", 276.240, 130.140],
  ["M9", 276.240, 136.140],
  ["M9", 276.240, 169.500],
  ["M9", 276.240, 175.500],
  ["M9", 276.240, 181.500],
  ["M9", 276.240, 214.860],
  ["M9", 276.240, 220.860],
  ["M9", 276.240, 226.860],
  ["M9", 276.240, 260.220],
  ["M9", 276.240, 266.220],
  ["M9", 276.240, 272.220],
  ["M9", 276.240, 305.580],
  ["M9", 276.240, 311.580],
  ["M9", 276.240, 317.580],
  ["M9", 321.600, 33.420],
  ["M9", 321.600, 39.420],
  ["M9", 321.600, 45.420],
  ["M9", 321.600, 78.780],
  ["M9", 321.600, 84.780],
  ["M9", 321.600, 90.780],
  ["M9", 321.600, 124.140],
  ["M9", 321.600, 130.140],
  ["M9", 321.600, 136.140],
  ["M9", 321.600, 169.500],
  ["M9", 321.600, 175.500],
  ["M9", 321.600, 181.500],
  ["M9", 321.600, 214.860],
  ["M9", 321.600, 220.860],
  ["M9", 321.600, 226.860],
  ["M9", 321.600, 260.220],
  ["M9", 321.600, 266.220],
  ["M9", 321.600, 272.220],
  ["M9", 321.600, 305.580],
  ["M9", 321.600, 311.580],
  ["M9", 321.600, 317.580]
]

[[macro]]
name = "cgra_tile"
lef = "build/top/views/cgra_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/top/views/cgra_tile_ss.lib", typical = "build/top/views/cgra_tile_tt.lib", fast = "build/top/views/cgra_tile_ff.lib" }

# clock domain crossings, as the specification's register port and resets
# sections describe them
[[crossing]]
scheme = "synchroniser"
from = ["u_loader.acknowledge", "u_reg_port.request"]
reason = "four-phase handshake between cfg_clk and clk, each direction through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["compute_reset"]
reason = "state of the compute reset, carried into the cfg_clk domain by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_address", "u_reg_port.request_data", "u_reg_port.request_write"]
to = ["u_loader.access_address", "u_loader.access_data", "u_loader.access_write"]
reason = "held while the handshake is open, taken when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_loader.acknowledge_data"]
to = ["u_reg_port.reg_rdata"]
reason = "read data held while the acknowledge is high, taken when the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.rst_n"]
reason = "asynchronous reset, asserted at once and released through the reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.first_stage", "u_cfg_reset_sync.rst_n"]
reason = "asynchronous reset of the register port, asserted at once and released through its reset synchronizer; the held transfer does not read the synchronized reset, so the edge that first sees an assertion cannot load it partly"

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
