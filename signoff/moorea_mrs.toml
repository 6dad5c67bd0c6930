include = ["signoff/moorea_mrs.limits.toml", "signoff/moorea_mrs_power_sources.toml"]
design = "designs/moorea_mrs.json"

# sixteen hardened tiles and a 908 um die
patience = 4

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
lef = "build/mrs_tile/views/mrs_tile.lef"
gds = "build/mrs_tile/6_final.gds"
lib = { slow = "build/mrs_tile/views/mrs_tile_slow.lib", typical = "build/mrs_tile/views/mrs_tile_typical.lib", fast = "build/mrs_tile/views/mrs_tile_fast.lib" }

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
scheme = "synchroniser"
from = ["push_request*", "ctrl_load*"]
reason = "push request and load level, each into a two-stage synchronizer in clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["push_ack*", "push_error*", "core_loaded*", "core_accepting*"]
reason = "push acknowledge, push error and core status, each into a two-stage synchronizer in pclk"

[[crossing]]
scheme = "qualified"
from = ["push_data*"]
reason = "push data is held stable from request to acknowledge and taken in clk_core behind the synchronized request"

[[allow]]
what = "constant_output"
names = ["apb_prdata[3]", "apb_prdata[8]", "apb_prdata[10]", "apb_prdata[11]", "apb_prdata[12]", "apb_prdata[13]", "apb_prdata[14]", "apb_prdata[15]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[20]", "apb_prdata[21]", "apb_prdata[22]", "apb_prdata[23]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[27]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[30]", "apb_prdata[31]"]
reason = "these read-data bits are zero in every register of the APB map, so synthesis ties them low"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pprot"]
reason = "a transfer starts on apb_psel alone, so that an access left waiting through a reset is still answered, and the register map ignores apb_pprot"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the strip's flops are swapped for their scan twins at the floorplan and stitched by location after global placement, into chains 4 and 5 on clk_core and chain 6 on pclk; chains 0 to 3 pass through the tiles"

[power]
# power over the workload run's steady traffic, from its first result to its last accepted coefficient,
# which leaves out the reset and the configuration load before it
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"
