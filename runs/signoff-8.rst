Whole build of the base from a clean clone, with the swaps at placement and sizing on the routes
=================================================================================================

A clean clone of main at c39f1b5 (RTL of 9cbef51) with an empty build folder ran ``make signoff`` through
detailed routing and the swap stage; the records of 7fef7dd changed no stage input. Its flow differs from
signoff-7's in three places: the swaps to SL at placement in the tree stage (run cts-9), the scan-enable regions of
at most 32 tiles, and the route stage. The stages to the tree gave cts-10's figures. The route stage then ran at
82e76c7 to 557c8ed with the size stage added after the swaps, in the same checkout; every earlier stage was kept,
since its inputs' content had not changed. A make at 649aafd began global routing again, because that commit put the
size stage's slew limit among the settings that every stage hashes; it was stopped within a minute, and 82e76c7 moved
the limit into flow/size.tcl.

Global and detailed routing (7fef7dd)
-------------------------------------

Global routing ended with no overflow (M2 69.4%, M3 58.4%, M4 57.4% used) after extra iterations, and its repair
added 329 buffers for slew and capacitance. Detailed routing on twelve threads with jemalloc reached no marker in six
passes and 86 minutes, at a peak of 41.5 GB::

    pass             0      1      2     3     4     5
    markers      47971   8424   7404   154     6     0

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - setup TNS at SS
     - worst path
   * - tree (cts-10)
     - -123.4 ps
     - -270.7 ns
     - ``u_half0.c1_bmov_out`` to ``u_half0.head_wait_mask[308]``
   * - global routing
     - -131.4 ps
     - -286.4 ns
     - ``half_in_mask[28]`` to ``u_half1.held_barrier_valid[6]``
   * - detailed routing, extracted
     - -230.2 ps
     - -1,069.5 ns
     - ``u_half0.c1_bssy`` to ``u_half0.head_second_mask[217]``
   * - swaps to 30.0% SL
     - -217.9 ps
     - -896.6 ns
     - as above
   * - sizing, wires as routed
     - -186.6 ps
     - -675.7 ns
     - ``half_in_mask[16]`` to ``u_half1.held_recon_barrier[1]``

The extracted parasitics cost about 100 ps against the estimate of global routing, as in route-5. On the worst
routed path an INVx1 drives 21 fF of wire at 230 ps of slew (90 ps, and 86 ps in the stage after it), a wire that
placement had not foreseen. The swaps at placement had used 22.5 of the 30 points of SL before routing, so the routed
swap stage gained only 12 ps, against 129 ps in signoff-7. The size stage (flow/size.tcl) sizes up the 417 drivers
on failing paths whose output slew reached 100 ps, which takes 31 ps off the worst slack with the wires as routed. A
second round at 60 ps (1,748 more drivers), run by hand on the same database, took the worst slack back to -193.9
ps, so the stage makes one round.

Route stage (82e76c7 to 557c8ed)
--------------------------------

Hold repair on the size stage's database, one corner a session, with the extracted parasitics::

    hold: size at slow: worst 26.48 ps, 0 endpoints below 6.0 ps
    hold: size at fast: worst 3.83 ps, 4 endpoints below 6.0 ps
    hold: 4 endpoints take 4 delay cells at fast, 0 stay below zero; worst now 6.06 ps

The four delay cells sit at SRAM inputs (write data, read address and chip enable of three macros). Legalising the
417 resized cells moved 228 cells, so 859 nets are routed again.

The routing session failed six times in a row before it routed, every time under jemalloc:

- At 7fef7dd, before the size stage existed, the session for the four delay cells took signal 11 just after it set
  its thread count for routing, ahead of the first pass of flow/route_steps.tcl (``detailed_route -single_step_dr``),
  and then hung while it printed the stack. It was stopped by hand after 31 minutes.
- At 82e76c7 one session stopped with a type error on an object while it read the constraints, which a session of
  its own then read cleanly.
- At a102363, which runs a session again when it fails before its first pass, two sessions took signal 11 at the
  same point as the first, and the third as it started.
- At c75860f, back on the router's own schedule, the three sessions took signal 11 within a minute of starting
  (in Tcl's command lookup and allocator).

The same routing was then started by hand at c75860f with the C library's allocator in four arenas
(``MALLOC_ARENA_MAX=4``, the setting of 557c8ed). It passed pin access in 21 minutes, about four times as long as
under jemalloc, reached 40% of its first pass at 43.4 GB, and stopped at pin access (DRT-1231) on
``u_half1.head_level_pc[736]/SE``. The second session, with that net's wires taken up, passed pin access and reached
20% of its first pass at 43.2 GB, with 5 GB of the machine left. It was stopped there, after 31 minutes, to free the
machine for the checks of the restructured C1 (run logic-1), whose RTL replaces this build's.

Not run on this build: the rest of the route stage (fill, extraction, hold checks), the stream, the target check,
the swap stage's guard test, the scan shift on the routed design and sign-off. Its figures stop at the size stage,
and the scan-enable slew, which the flow's reports no longer count, has not been judged by sign-off.
