Haderslev-RCU interface
=======================

The unit has two control-result ports on the north edge, two issue-group ports on the south edge, the barrier spill
port and the register ring on the west edge, and clock, reset and scan pins. Half h serves warps {h, 0} to
{h, NUM_WARPS/2-1} on ``crh_`` and ``igh_``. Every port is registered at the edge, with only buffers between the pin and
its flip-flop.

Handshake
---------

All data ports use valid and ready. A transfer happens at a rising edge of the port's clock at which both are high.
The sender keeps valid and the data stable until the transfer, and valid never depends on ready. Outputs are driven
from flip-flops. ``crh_ready`` and ``spill_in_ready`` are driven from flip-flops. ``igh_ready`` and ``spill_out_ready``
are sampled at the edge. Each drives the enable of its output register, the choice between two precomputed values of
the read pointer and count of the queue behind that register, and the registered credit return, and nothing else.

Ports
-----

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.06666 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to ``clk``, at least two cycles
   * - ``ring_clk``
     - in
     - 1
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, at least two ``ring_clk`` cycles
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, low in function
   * - ``scan_in``
     - in
     - 9
     - chain inputs, chain 8 in the ``ring_clk`` domain
   * - ``scan_out``
     - out
     - 9
     - chain outputs

Control result, ``cr0_`` and ``cr1_`` (north)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``crh_valid``
     - in
     - 1
     - a result is offered
   * - ``crh_ready``
     - out
     - 1
     - the half accepts a result
   * - ``crh_warp``
     - in
     - 4
     - local warp number, below NUM_WARPS/2
   * - ``crh_op``
     - in
     - 4
     - operation (specification, Operations)
   * - ``crh_barrier``
     - in
     - 3
     - barrier index
   * - ``crh_mask``
     - in
     - 32
     - thread mask, bit i for thread i
   * - ``crh_next_pc``
     - in
     - 28
     - fall-through, resume or start PC
   * - ``crh_target_pc``
     - in
     - 28
     - branch target, or reconvergence PC for BSSY

Issue group, ``ig0_`` and ``ig1_`` (south)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``igh_valid``
     - out
     - 1
     - a group is offered
   * - ``igh_ready``
     - in
     - 1
     - the scheduler takes the group
   * - ``igh_pc``
     - out
     - 28
     - PC of the group (zero for a retire group)
   * - ``igh_warp_a``
     - out
     - 5
     - global number of the first warp
   * - ``igh_warp_b``
     - out
     - 5
     - global number of the partner, zero when ``igh_pair`` is low
   * - ``igh_pair``
     - out
     - 1
     - the group holds two warps
   * - ``igh_retire``
     - out
     - 1
     - warp a has retired; no lane is valid
   * - ``igh_lane_valid``
     - out
     - 32
     - lane i carries a thread
   * - ``igh_lane_src``
     - out
     - 192
     - bits 6i+5 to 6i for lane i: {warp select, thread[4:0]}, zero for an invalid lane

Barrier spill (west)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``spill_out_valid``
     - out
     - 1
     - a barrier word is offered (BMOV_OUT)
   * - ``spill_out_ready``
     - in
     - 1
     - the register file takes it
   * - ``spill_out_warp``
     - out
     - 5
     - global warp number
   * - ``spill_out_barrier``
     - out
     - 3
     - barrier index
   * - ``spill_out_mask``
     - out
     - 32
     - stored barrier word
   * - ``spill_in_valid``
     - in
     - 1
     - a barrier word is offered (BMOV into a barrier)
   * - ``spill_in_ready``
     - out
     - 1
     - the unit accepts it
   * - ``spill_in_warp``
     - in
     - 5
     - global warp number
   * - ``spill_in_barrier``
     - in
     - 3
     - barrier index
   * - ``spill_in_mask``
     - in
     - 32
     - barrier mask

Register ring (west, ``ring_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``ring_in_valid``
     - in
     - 1
     - a ring word arrives
   * - ``ring_in_data``
     - in
     - 16
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - a ring word leaves
   * - ``ring_out_data``
     - out
     - 16
     - ring word

Register ring
-------------

The ring carries frames of two valid words, a header and then a data word, possibly with idle cycles between them and
between frames. A word sampled on ``ring_in_`` at a ``ring_clk`` edge leaves on ``ring_out_`` right after that
edge. The header holds the direction
(bit 15, 1 for a write), the node number (bits 14 to 8) and the register address (bits 7 to 0). The unit's node number
is 7'h01. A frame for another node passes unchanged. In a write frame to this node, the data word is written into the
register and passed on unchanged. In a read frame, the data word is replaced by the register's value. After
``ring_rst_n`` the next valid word is a header.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset
     - bits
   * - 8'h00
     - CONTROL
     - read and write
     - 16'h0001
     - bit 0 pairing enabled; bit 1 clear errors (while set, the status error bits and the first erring warp are held clear); other bits read
       as zero
   * - 8'h01
     - STATUS
     - read
     - 16'h0000
     - bit 0 stack overflow; bit 1 malformed input; bit 2 barrier overwritten; bits 8 to 4 global number of the first
       warp that erred; bit 15 set once a status snapshot has arrived from the core
   * - 8'h02
     - ID
     - read
     - 16'h5243
     - constant
   * - other
     -
     - read
     - 16'h0000
     - writes are ignored

CONTROL reaches the core through two-stage synchronizers, so a write takes effect within four ``clk`` cycles after the
data word leaves the node. STATUS is a snapshot of the core's error state, refreshed continuously by a four-phase
handshake with two-stage synchronizers in each direction. The core takes the snapshot within three ``clk`` cycles of
the request, the node registers it three ``ring_clk`` edges after the request, and the next request follows three
edges later, so a snapshot is taken every six ``ring_clk`` cycles and the STATUS word that leaves the node is at most
nine ``ring_clk`` cycles old.

Timing and order
----------------

Result to group
  A result accepted at edge t that ends a path is applied at edge t+2. The warp's next group is on ``igh_`` from edge
  t+6 at the earliest, and later only while older eligible warps of the half are issued first, while the result waits
  for one of the causes that the specification lists (Pipeline and latency, Waits), while an internal test, or a
  transfer that completes a reconvergence, is dropped or writes the barrier of a level below the top and its three
  copies that the head follows (a level of the run past the copies or its anchor group, such a level that a pop has
  since brought back into the copies, or copy 2 while the group lies just below it; specification, Run past the
  copies),
  takes the half's C1 cycle (one cycle each), while ``igh_ready`` is low, or after an exit cascade that the
  specification lists as slow.

Back-to-back results of one warp
  Results of one warp are applied in the order of acceptance on their port, and each sees the head that the one before
  it wrote. A result accepted in the cycle after another of its warp is applied in the cycle after it, whatever the
  two operations are, except for the waits that the specification lists.

The two members of a pair
  Each member returns its own result on its half's port. They are different warps, so their order is free.

``spill_in_`` against ``crh_``
  ``spill_in_`` has a single-entry buffer, and ``spill_in_ready`` is low while it is full, so the port carries at most
  one transfer every two cycles.
  The streaming multiprocessor must complete a warp's ``spill_in_`` transfer before it offers that warp's next control
  result. A transfer is applied before any result accepted at the same edge or later, and such a result sees the
  restored barrier. If a result for the warp is accepted before the transfer, the result is applied first. A transfer
  does not hold up ``crh_`` unless it completes a reconvergence, is dropped or writes the barrier of a level below the
  top and its three copies that the head follows (a level of the run past the copies or its anchor group, such a
  level that a pop has since brought back into the copies, or copy 2 while the group lies just below it;
  specification, Run past the copies), each of which takes a C1 cycle.

Background reads against a new result
  A result for a warp whose reconvergence top is still being read from memory is held, with ``crh_ready`` low once the
  skid buffer is full, until the head has been written. Reads of the levels below the top hold no result. An internal
  reconvergence test is applied before any later result or transfer of its warp.

Reads and writes of one barrier word
  A BMOV_OUT reads the barrier word before a later operation of the same warp writes it, so a BMOV_OUT followed at once
  by a BSSY on the same barrier spills the old word. A word written by a transfer is in the barrier file before any
  later operation of its warp reads or writes a barrier word, so a BMOV in followed at once by a BMOV_OUT of the same
  barrier spills the transferred word.

Spill-out queue
  The queue holds four entries and keeps the order of BMOV_OUT within a half. Entries of both halves made in the same
  cycle enter half 0 first. C1 holds a BMOV_OUT in a cycle that starts with fewer than two free credits, and the port
  then fills its skid buffer and drops ``crh_ready``.

Groups of one warp
  The groups of a warp leave in the order of its paths. The order between warps, and between halves, is free.

Reset
  While a domain is in reset, its ports accept nothing and drive no valid. The reset synchronizers have two stages.
  ``crh_ready``, ``spill_in_ready``, ``igh_valid`` and ``spill_out_valid`` are low from the third ``clk`` edge after
  ``rst_n`` falls. A result or transfer can still be accepted at the first three edges after the fall, and is
  discarded by the reset, which clears every head at the third edge. ``crh_ready`` and ``spill_in_ready`` rise at
  the third ``clk`` edge after ``rst_n`` rises, and a result or transfer offered in that first cycle is accepted.
  The ring node takes its first word at the third ``ring_clk`` edge after ``ring_rst_n`` rises. Words on
  ``ring_in_`` at the first two ``ring_clk`` edges after ``ring_rst_n`` falls are still handled, so a CONTROL write
  among them reaches the core before the reset value does.

First erring warp
  When several errors arrive in one cycle, STATUS records the warp of half 0, then of half 1, then of the spill port.
