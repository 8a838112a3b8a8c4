# Layout settings of the six-sweep derivative, read over flow/settings.tcl

# Six SRAMs: the west pair facing across its channel, and one column west of
# 0.8 S whose pin edge faces west into the datapath
set macro_column_slots {0 1 3}

# Widen the west channel
# It carries the input FIFO beside the four west banks' read words and input
# trunks; at 100 um its upper half used 47% of the Metal2 tracks, against 50%
# that global routing may fill.
set macro_channel 140.0

# Keep a little less of Metal2 free
# The via stacks under each TopMetal1 strap take about half of a gcell's Metal2
# tracks, and one such gcell in the channel kept a track of overflow.
set route_layer_adjustments {Metal2 0.45 Metal3 0.4 Metal4-Metal5 0.15}
