set port_buffer BUFx4_ASAP7_75t_L
set place_repair_moves 3000
set setup_margin 0
