set utilisation 0.50
# standard-cell area with scan of the netlist of the frozen RTL, as first synthesized; with the macros at the
# starting utilisation it gives the outline, which later changes to synthesis leave as it is
set frozen_cell_area 12531.3
set aspect_ratio 1.5
set core_margin 1.08

# keep-out for the sensor
set keepout_size 12.0
set keepout_from_west 40.0

# macro spine
set macro_halo 1.0
set back_gap 1.0
set centre_channel 14.0
set pin_side_channel 4.0
set hold_channel_density 60

# east strip
set east_strip 10.0
set east_strip_density 40

# south-west corner
set corner_relief_width 22.0
set corner_relief_height 42.0
set corner_relief_density 60

# pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
# width of the stretch of the north edge, outside each half's outer macro column, that holds its cr pins
set cr_pin_span 24.0
