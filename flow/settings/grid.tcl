set rail_pitch 0.54
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4
set strap_pitch_m7 10.8
set mesh_pitch 21.6
