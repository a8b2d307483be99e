First placements
================

The first placements ran the full design with 32 warps (RTL 530e1ab and its successor f8fda14) through the flow's
floorplan, power grid, global placement with scan stitching, and placement repair, on 8 threads.

place-1: repair_design alone
----------------------------

After ``repair_design`` the worst functional path at SS was -1,375 ps (TNS -10,315 ns, 16,258 failing endpoints). The
tool's own lines::

    [INFO RSZ-0094] Found 16258 endpoints with setup violations.
         0* |  ... | -1374.693 | -1462865.6 | -10580211.0 |  16258 | u_half0.u_stack.queue_data\[112\]$_DFFE_PP_/D

The worst path starts at the one-hot warp select of C1 (``c1_stall_select``), runs through four levels of fanout
buffers (the select drives every field of every warp's read multiplexer), the C1 logic and three more buffer levels
into the wait and exit write queue. The failing endpoints were the head flops (top and second entries, both masks),
the write queue and the split and reconvergence macro commands. The scan enable, with the flow's fanout limit of 16,
was first buffered as a chain of 60 buffers; holding it at 0 in the timing used for repair removed that.

place-2: with timing repair
---------------------------

With ``repair_timing`` after ``repair_design`` the placed result was -113 ps (TNS -465 ns, hold -14 ps at FF), at
53.0% utilization of a 38,978 um2 core. The target after placement is -53 ps.

Fix that followed
-----------------

C1's outcome is now registered in compact form and the macro commands and queue entries are built one cycle later, the
C1 selects are replicated per field group, and the per-warp predicates are formed in C0 from each warp's own flops.
The unit also moved to 24 warps. On the netlist with ideal clock, 4 fF on every net and buffered fanout, the worst path
of C0 to C2 went from -987 ps to -369 ps. The pick and compaction (-721 ps on the same measure) were not changed yet.
