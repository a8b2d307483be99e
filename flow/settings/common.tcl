set threads 8
set top rcu
set half_instances {u_half0 u_half1}

# implementation
set impl_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFASRHQN*}
set max_fanout 16
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
