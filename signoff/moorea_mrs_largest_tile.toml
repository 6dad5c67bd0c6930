# The top's power and IR drop with every tile at the power of the largest tile, u_tile_02, as make
# power-tiles measured it on the tile's final layout (runs/power_tiles.txt). The main configuration counts
# every tile at u_tile_01's figure, which is not the largest.
include = "signoff/moorea_mrs.toml"
name = "moorea_mrs-largest-tile"

[power]
macro_mw.mrs_tile = 14.541
