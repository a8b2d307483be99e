set place_density 0.62
# capacity that global routing keeps back on each layer, also read by the placer's routing estimate: more on M2,
# where the cells' pins are reached and the detailed router left most of its markers. With 0.45, global routing
# took 85 to 95% of the M2 tracks in the logic's bins (about 55% held by the adjustment and the rails), while M4
# and M6 kept room.
set route_adjustment {M2 0.55 M3 0.3 M4-M7 0.25}
