set clock_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 10
set sram_feed_radius 40
set tree_setup_margin 20
set tree_repair_moves 0
# swaps on the placed design ahead of the tree (ps at SS, ideal clock; share of the standard cells)
set place_swap_margin 100
set place_swap_share 0.25
