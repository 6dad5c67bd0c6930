# The tile's power and IR drop at the activity of the largest tile, u_tile_02 (runs/power_tiles.txt); the main
# configuration takes u_tile_01's, as the tile's design file names it. Only power and ir are run with it.
include = "signoff/mrs_tile.limits.toml"
name = "mrs_tile-largest-tile"
design = "designs/mrs_tile_largest_tile.json"

[[extra_bench]]
top = "mrs_tile_tb"
files = ["tests/tile/mrs_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

[[mode]]
name = "func"
sdc = ["constraints/mrs_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrs_tile_shift.sdc"]

[files]
synth = "build/mrs_tile/1_synth.v"
odb = "build/mrs_tile/6_final.odb"
gds = "build/mrs_tile/6_final.gds"

# Port budgets against the neighbour tiles, whose port registers may be clocked 50 ps apart.
# scan_en is static in functional operation and only passes through the tile.
[[timing.port]]
name = ["s_scan_en", "n_scan_en"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.030, 0.461]
output_ns = [-0.020, 0.461]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[inserted]]
hold = { s_scan_en = 0 }
ports = ["s_scan_in*", "n_scan_out*"]
stage = "layout"
reason = "the flops are swapped for their scan twins at the floorplan and stitched by location after global placement"

[[allow]]
what = "constant_output"
names = ["n_fwd_data[31]"]
reason = "every word leaves the multiply-add reduced below its prime, so below 2^31, and bit 31 of the forward word is zero by design"

# power over the workload run's steady traffic, as at the top
[power]
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
