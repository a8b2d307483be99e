First routing of the clock-tree database
========================================

The clock-tree database of run cts-1 (RTL 42cf52b) was routed on 8 threads in three attempts. Global routing on M2 to
M7, with a layer adjustment of 0.25, ended without overflow, and repair on the global routes brought setup at SS from
-113.4 ps to -5.2 ps and hold at FF to +10.0 ps::

    Total          4625320       1534609           33.18%             0 /  0 /  0
    final |  14 |  395 |  393 |  5 |  137 | +0.2% |  -5.192 |  -9.7 |  -5.2 |  1 | u_half1.pick_mask_b\[29\]$_DFF_P_/D

The first attempt's detailed routing ended its first pass after 52 minutes with 59,458 violations at 37 GB, mostly on
M2 (23,250 end-of-line keep-outs, 5,445 shorts, 4,492 end-of-line spacings), and was stopped to free the machine.
The second attempt failed before detailed routing, because this OpenROAD takes the routing layers only from
``set_routing_layers``::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The flow now saves the globally routed database with its fill as a stage of its own (``global_route``), so that
detailed routing restarts from it. The third attempt's first pass gave 59,473 violations in 49 minutes at 35.7 GB,
the same distribution. Pin access alone takes 8 minutes of the run.

A first pass with this many end-of-line markers on M2 is usual on this kit, and later passes work only on the
markers' regions. The clock-tree database of the frozen RTL is routed by ``make signoff``.
