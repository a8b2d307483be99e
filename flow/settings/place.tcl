set port_buffer BUFx4_ASAP7_75t_L
set place_repair_moves 3000
set setup_margin 0
# The gates with the most detailed-routing markers per cell keep one free site on their right in every legal
# placement, so that no two of them abut. In the first routed design AO22 and OA211 left 0.11 and 0.22 markers on
# M1 and M2 per cell, against 0.01 for inverters. With the three- and four-input gates padded as well, about 50,000
# cells, the tree stage of 6b8b970 read -285.5 ps against -135.9 ps (run place-18).
set padded_masters {AO22x1_* OA211x2_* AND5x1_* OR5x1_*}
set padded_sites 1
