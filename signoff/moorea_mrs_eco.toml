include = ["signoff/moorea_mrs.limits.toml", "signoff/moorea_mrs_power_sources.toml"]
name = "moorea_mrs-eco"
design = "designs/moorea_mrs_eco.json"

# release 1.2: release 1.1's unit with the register-map change made by ECO on its routed database
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/moorea_mrs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moorea_mrs_shift.sdc"]

[files]
synth = "build/moorea_mrs_eco/1_synth.v"
odb = "build/moorea_mrs_eco/6_final.odb"
gds = "build/moorea_mrs_eco/6_final.gds"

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
from = ["push_ack*", "core_loaded*", "core_accepting*"]
reason = "push acknowledge and core status, each into a two-stage synchronizer in pclk"

[[crossing]]
scheme = "synchroniser"
from = ["push_error*"]
reason = "the push verdict enters its own two-stage synchronizer in pclk and reconverges with the acknowledge in the APB slave; it is set at the clk_core edge that takes the request and holds while the request is high, and the acknowledge rises one clk_core edge later, so under the 889 ps bound the verdict reaches its first stage no later than the acknowledge; the slave reads it one pclk cycle after it first sees the acknowledge, when its first stage has sampled a value stable for a whole pclk period (make eco-verdict models the verdict's first stage resolving one pclk edge late)"

[[crossing]]
scheme = "synchroniser"
from = ["core_busy*"]
reason = "BUSY leaves a clk_core register and enters a two-stage synchronizer in pclk whose reset value is 1"

[[crossing]]
scheme = "synchroniser"
from = ["result_count*"]
reason = "the result count is a Gray count in clk_core registers that changes at most one bit a cycle (proved by make eco-proof) and at most once in five cycles; each bit enters its own two-stage synchronizer in pclk, and the 889 ps bound on every clk_core-to-pclk path keeps the skew between bits below one count step"

[[crossing]]
scheme = "qualified"
from = ["push_data*"]
reason = "push data is held stable from request to acknowledge and taken in clk_core behind the synchronized request"

[[allow]]
what = "unread_input"
names = ["apb_penable", "apb_pprot"]
reason = "a transfer starts on apb_psel alone, so that an access left waiting through a reset is still answered, and the register map ignores apb_pprot"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the strip's flops are swapped for their scan twins at the floorplan and stitched by location after global placement, into chains 4 and 5 on clk_core and chain 6 on pclk; the ECO's flops join those chains; chains 0 to 3 pass through the tiles"

[power]
# power over the workload run's steady traffic, from its first result to its last accepted coefficient,
# which leaves out the reset and the configuration load before it
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

[frozen]
start = "build/moorea_mrs/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement"]
# the removed cells as eco/eco.tcl lists them in build/moorea_mrs_eco/reports/eco.txt: first the tie cells of the
# 22 read-data bits and the buffers after the shared INFO register of bits 9, 16 and 24, then the logic of the
# changed read-data, error, PSLVERR and push-state cones
except = [
  "_8278__42", "_8279__43", "_8280__44", "_8281__45", "_8282__46", "_8283__47", "_8284_", "_8285__48", "_8286__49",
  "_8287__50", "_8288__51", "_8289__52", "_8290__53", "_8291__54", "_8292_", "_8293__55", "_8294__56", "_8295__57",
  "_8296__58", "_8297__59", "_8298__60", "_8299__61", "_8275__40", "_8276__41", "_8277_", "_8049_", "_8043_",
  "_8041_", "_8033_", "_8064_", "_8067_", "_8077_", "_8030_", "_8025_", "_8106_", "_8061_", "_8046_", "_8048_",
  "_8040_", "_8063_", "_8073_", "_8075_", "_8076_", "_8026_", "_8029_", "_8019_", "_8024_", "_8103_", "_8105_",
  "_8056_", "_8058_", "_8060_", "_8074_", "_8018_", "_8028_", "_8104_", "_8017_", "_8027_", "_8016_", "_8015_",
]
reason = "the released cells that the change replaces: the tie cells of the 22 read-data bits that become port registers, the buffers that fed bits 9, 16 and 24 from one shared register, and the logic of the changed read-data, error, PSLVERR and push-state cones, which no longer drives anything"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
min = 60
max = 60

# 1.5 times the plan's 785 cells (build/moorea_mrs_eco/plan/plan.txt)
[[goal]]
figure = "cells_added"
max = 1177

# the plan's bound on the nets routed: about one new net a new cell, and at most one released net a new cell
# whose pins change or whose wires cross it (build/moorea_mrs_eco/plan/plan.txt)
[[goal]]
figure = "nets_rerouted"
max = 1570
