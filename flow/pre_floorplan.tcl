# Before the floorplan: the cells that repair must not use, then the level's die

# The stock floorplan step repairs setup before any later step reads the barred cells, and
# left several hundred of the platform's weakest cells (INVxp33 and the like) in each level
set_dont_use $::env(DONT_USE_CELLS)

source $::env(LEVEL_DIR)/size.tcl
