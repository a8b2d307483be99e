set port_buffer BUFx4_ASAP7_75t_L
set place_repair_moves 3000
set setup_margin 0
# Gates of four or more signal pins at 0.55 or more pins per site keep one free site on their right in every legal
# placement, so that no two of them abut. In the first routed design AO22 and OA211 left 0.11 and 0.22 markers on
# M1 and M2 per cell, against 0.01 for inverters.
set padded_masters {AO21x1_* AO22x1_* OA21x2_* OA211x2_* AND3x1_* OR3x1_* AND4x1_* OR4x1_* AND5x1_* OR5x1_*}
set padded_sites 1
