include = "signoff/moorea_mrs.limits.toml"
design = "designs/moorea_mrs.json"

[[mode]]
name = "func"
sdc = ["constraints/moorea_mrs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moorea_mrs_shift.sdc"]

[files]
synth = "build/moorea_mrs/1_synth.v"
odb = "build/moorea_mrs/6_final.odb"
gds = "build/moorea_mrs/6_final.gds"

[[macro]]
name = "mrs_tile"
lef = "build/mrs_tile/mrs_tile.lef"
gds = "build/mrs_tile/6_final.gds"
lib = { slow = "build/mrs_tile/mrs_tile_slow.lib", typical = "build/mrs_tile/mrs_tile_typical.lib", fast = "build/mrs_tile/mrs_tile_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized in clk_core and separately in pclk, each by a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous APB reset, synchronized in pclk by a two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift the reset synchronizers are chain stages and take scan data"

[[crossing]]
scheme = "synchroniser"
from = ["push_request", "ctrl_load"]
reason = "push request and load level, each into a two-stage synchronizer in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["push_ack", "push_error", "core_loaded", "core_accepting"]
reason = "push acknowledge, push error and core status, each into a two-stage synchronizer in pclk"

[[crossing]]
scheme = "qualified"
from = ["push_data"]
reason = "push data is held stable from request to acknowledge and taken in clk_core behind the synchronized request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the strip's flops are swapped for their scan twins and stitched by location, and the stack chains are joined to the tiles' chains"
