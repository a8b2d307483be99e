module rcu_head_file #(
  parameter int LOCAL_WARPS = 16
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // head update write port, all fields
  input  logic [LOCAL_WARPS-1:0]            write_select,
  input  logic                              write_valid,
  input  logic                              write_top_valid,
  input  logic [27:0]                       write_top_pc,
  input  logic [31:0]                       write_top_mask,
  input  logic                              write_second_valid,
  input  logic [27:0]                       write_second_pc,
  input  logic [31:0]                       write_second_mask,
  input  logic                              write_second_arriving,
  input  logic [5:0]                        write_split_depth,
  input  logic                              write_recon_valid,
  input  logic                              write_recon_arriving,
  input  logic [27:0]                       write_recon_pc,
  input  logic [2:0]                        write_recon_barrier,
  input  logic                              write_recon_kind,
  input  logic [5:0]                        write_recon_depth,
  input  logic [7:0]                        write_barrier_valid,
  input  logic [31:0]                       write_recon_mask,
  input  logic [31:0]                       write_wait_mask,
  input  logic [31:0]                       write_exit_mask,
  input  logic [2:0]                        write_level_known,
  input  logic [2:0][27:0]                  write_level_pc,
  input  logic [2:0][2:0]                   write_level_barrier,
  input  logic [2:0]                        write_level_kind,
  input  logic [2:0][31:0]                  write_level_mask,
  input  logic [3:0]                        write_run_length,
  input  logic [7:0]                        write_run_barriers,
  input  logic [31:0]                       write_run_union,
  input  logic [3:0]                        write_run_departed,
  input  logic [7:0]                        write_run_broken,
  input  logic [31:0]                       write_run_side,
  input  logic [31:0]                       write_newest_side,
  input  logic                              write_anchor_valid,
  input  logic [7:0]                        write_anchor_set,
  input  logic [2:0]                        write_anchor_barrier,
  input  logic                              write_active,
  input  logic                              write_retiring,

  // split second refill
  input  logic [LOCAL_WARPS-1:0]            second_fill_select,
  input  logic [27:0]                       second_fill_pc,
  input  logic [31:0]                       second_fill_mask,

  // side port: spill-in transfers and the sequencer's level fills
  input  logic [LOCAL_WARPS-1:0]            side_select,
  input  logic [LOCAL_WARPS-1:0]            side_open,
  input  logic                              side_top,
  input  logic [27:0]                       side_top_pc,
  input  logic [2:0]                        side_top_barrier,
  input  logic                              side_top_kind,
  input  logic                              side_recon_mask_enable,
  input  logic [31:0]                       side_recon_mask,
  input  logic [7:0]                        side_barrier_set,
  input  logic [2:0]                        side_level_header,
  input  logic [2:0]                        side_level_mask_enable,
  input  logic [27:0]                       side_level_pc,
  input  logic [2:0]                        side_level_barrier,
  input  logic                              side_level_kind,
  input  logic [31:0]                       side_level_mask,

  // head flops
  output logic [LOCAL_WARPS-1:0]            head_top_valid,
  output logic [LOCAL_WARPS-1:0][27:0]      head_top_pc,
  output logic [LOCAL_WARPS-1:0][31:0]      head_top_mask,
  output logic [LOCAL_WARPS-1:0]            head_second_valid,
  output logic [LOCAL_WARPS-1:0][27:0]      head_second_pc,
  output logic [LOCAL_WARPS-1:0][31:0]      head_second_mask,
  output logic [LOCAL_WARPS-1:0]            head_second_arriving,
  output logic [LOCAL_WARPS-1:0][5:0]       head_split_depth,
  output logic [LOCAL_WARPS-1:0]            head_recon_valid,
  output logic [LOCAL_WARPS-1:0]            head_recon_arriving,
  output logic [LOCAL_WARPS-1:0][27:0]      head_recon_pc,
  output logic [LOCAL_WARPS-1:0][2:0]       head_recon_barrier,
  output logic [LOCAL_WARPS-1:0]            head_recon_kind,
  output logic [LOCAL_WARPS-1:0][5:0]       head_recon_depth,
  output logic [LOCAL_WARPS-1:0][7:0]       head_barrier_valid,
  output logic [LOCAL_WARPS-1:0][7:0]       head_transfer_barriers,
  output logic [LOCAL_WARPS-1:0][31:0]      head_recon_mask,
  output logic [LOCAL_WARPS-1:0][31:0]      head_wait_mask,
  output logic [LOCAL_WARPS-1:0][31:0]      head_exit_mask,
  output logic [LOCAL_WARPS-1:0][2:0]       head_level_known,
  output logic [LOCAL_WARPS-1:0][2:0][27:0] head_level_pc,
  output logic [LOCAL_WARPS-1:0][2:0][2:0]  head_level_barrier,
  output logic [LOCAL_WARPS-1:0][2:0]       head_level_kind,
  output logic [LOCAL_WARPS-1:0][2:0][31:0] head_level_mask,
  output logic [LOCAL_WARPS-1:0]            head_active,
  output logic [LOCAL_WARPS-1:0]            head_retiring,

  // C1's copy of the head of the warp it holds
  input  logic [LOCAL_WARPS-1:0]            take_select,
  input  logic                              take_stays,
  input  logic [LOCAL_WARPS-1:0]            held_select,
  input  logic                              held_valid,
  output logic                                held_top_valid,
  output logic [27:0]                         held_top_pc,
  output logic [31:0]                         held_top_mask,
  output logic                                held_second_valid,
  output logic [27:0]                         held_second_pc,
  output logic [31:0]                         held_second_mask,
  output logic                                held_second_arriving,
  output logic [5:0]                          held_split_depth,
  output logic                                held_recon_valid,
  output logic                                held_recon_arriving,
  output logic [27:0]                         held_recon_pc,
  output logic [2:0]                          held_recon_barrier,
  output logic                                held_recon_kind,
  output logic [5:0]                          held_recon_depth,
  output logic [7:0]                          held_barrier_valid,
  output logic [31:0]                         held_recon_mask,
  output logic [31:0]                         held_wait_mask,
  output logic [31:0]                         held_exit_mask,
  output logic [2:0]                          held_level_known,
  output logic [2:0][27:0]                    held_level_pc,
  output logic [2:0][2:0]                     held_level_barrier,
  output logic [2:0]                          held_level_kind,
  output logic [2:0][31:0]                    held_level_mask,
  output logic [3:0]                          held_run_length,
  output logic [7:0]                          held_run_barriers,
  output logic [31:0]                         held_run_union,
  output logic [3:0]                          held_run_departed,
  output logic [7:0]                          held_run_broken,
  output logic [31:0]                         held_run_side,
  output logic [31:0]                         held_newest_side,
  output logic                                held_anchor_valid,
  output logic [7:0]                          held_anchor_set,
  output logic [2:0]                          held_anchor_barrier,
  output logic                                held_active,
  output logic                                held_retiring
);

  typedef struct packed {
    logic              top_valid;
    logic [27:0]       top_pc;
    logic [31:0]       top_mask;
    logic              second_valid;
    logic [27:0]       second_pc;
    logic [31:0]       second_mask;
    logic              second_arriving;
    logic [5:0]        split_depth;
    logic              recon_valid;
    logic              recon_arriving;
    logic [27:0]       recon_pc;
    logic [2:0]        recon_barrier;
    logic              recon_kind;
    logic [5:0]        recon_depth;
    logic [7:0]        barrier_valid;
    logic [31:0]       recon_mask;
    logic [31:0]       wait_mask;
    logic [31:0]       exit_mask;
    logic [2:0]        level_known;
    logic [2:0][27:0]  level_pc;
    logic [2:0][2:0]   level_barrier;
    logic [2:0]        level_kind;
    logic [2:0][31:0]  level_mask;
    logic [3:0]        run_length;
    logic [7:0]        run_barriers;
    logic [31:0]       run_union;
    logic [3:0]        run_departed;
    logic [7:0]        run_broken;
    logic [31:0]       run_side;
    logic [31:0]       newest_side;
    logic              anchor_valid;
    logic [7:0]        anchor_set;
    logic [2:0]        anchor_barrier;
    logic              active;
    logic              retiring;
  } head_t;

  head_t [LOCAL_WARPS-1:0] head_now;
  head_t                   head_bus;
  logic [LOCAL_WARPS-1:0][3:0]   head_run_length;
  logic [LOCAL_WARPS-1:0][7:0]   head_run_barriers;
  logic [LOCAL_WARPS-1:0][31:0]  head_run_union;
  logic [LOCAL_WARPS-1:0][3:0]   head_run_departed;
  logic [LOCAL_WARPS-1:0][7:0]   head_run_broken;
  logic [LOCAL_WARPS-1:0][31:0]  head_run_side;
  logic [LOCAL_WARPS-1:0][31:0]  head_newest_side;
  logic [LOCAL_WARPS-1:0]        head_anchor_valid;
  logic [LOCAL_WARPS-1:0][7:0]   head_anchor_set;
  logic [LOCAL_WARPS-1:0][2:0]   head_anchor_barrier;
  head_t                   held;
  head_t                   c1_bus;
  logic                    bus_write;

  for (genvar warp = 0; warp < LOCAL_WARPS; warp++) begin : g_now
    assign head_now[warp].top_valid = head_top_valid[warp];
    assign head_now[warp].top_pc = head_top_pc[warp];
    assign head_now[warp].top_mask = head_top_mask[warp];
    assign head_now[warp].second_valid = head_second_valid[warp];
    assign head_now[warp].second_pc = head_second_pc[warp];
    assign head_now[warp].second_mask = head_second_mask[warp];
    assign head_now[warp].second_arriving = head_second_arriving[warp];
    assign head_now[warp].split_depth = head_split_depth[warp];
    assign head_now[warp].recon_valid = head_recon_valid[warp];
    assign head_now[warp].recon_arriving = head_recon_arriving[warp];
    assign head_now[warp].recon_pc = head_recon_pc[warp];
    assign head_now[warp].recon_barrier = head_recon_barrier[warp];
    assign head_now[warp].recon_kind = head_recon_kind[warp];
    assign head_now[warp].recon_depth = head_recon_depth[warp];
    assign head_now[warp].barrier_valid = head_barrier_valid[warp];
    assign head_now[warp].recon_mask = head_recon_mask[warp];
    assign head_now[warp].wait_mask = head_wait_mask[warp];
    assign head_now[warp].exit_mask = head_exit_mask[warp];
    assign head_now[warp].level_known = head_level_known[warp];
    assign head_now[warp].level_pc = head_level_pc[warp];
    assign head_now[warp].level_barrier = head_level_barrier[warp];
    assign head_now[warp].level_kind = head_level_kind[warp];
    assign head_now[warp].level_mask = head_level_mask[warp];
    assign head_now[warp].run_length = head_run_length[warp];
    assign head_now[warp].run_barriers = head_run_barriers[warp];
    assign head_now[warp].run_union = head_run_union[warp];
    assign head_now[warp].run_departed = head_run_departed[warp];
    assign head_now[warp].run_broken = head_run_broken[warp];
    assign head_now[warp].run_side = head_run_side[warp];
    assign head_now[warp].newest_side = head_newest_side[warp];
    assign head_now[warp].anchor_valid = head_anchor_valid[warp];
    assign head_now[warp].anchor_set = head_anchor_set[warp];
    assign head_now[warp].anchor_barrier = head_anchor_barrier[warp];
    assign head_now[warp].active = head_active[warp];
    assign head_now[warp].retiring = head_retiring[warp];
  end

  assign head_bus.top_valid = write_top_valid;
  assign head_bus.top_pc = write_top_pc;
  assign head_bus.top_mask = write_top_mask;
  assign head_bus.second_valid = write_second_valid;
  assign head_bus.second_pc = write_second_pc;
  assign head_bus.second_mask = write_second_mask;
  assign head_bus.second_arriving = write_second_arriving;
  assign head_bus.split_depth = write_split_depth;
  assign head_bus.recon_valid = write_recon_valid;
  assign head_bus.recon_arriving = write_recon_arriving;
  assign head_bus.recon_pc = write_recon_pc;
  assign head_bus.recon_barrier = write_recon_barrier;
  assign head_bus.recon_kind = write_recon_kind;
  assign head_bus.recon_depth = write_recon_depth;
  assign head_bus.barrier_valid = write_barrier_valid;
  assign head_bus.recon_mask = write_recon_mask;
  assign head_bus.wait_mask = write_wait_mask;
  assign head_bus.exit_mask = write_exit_mask;
  assign head_bus.level_known = write_level_known;
  assign head_bus.level_pc = write_level_pc;
  assign head_bus.level_barrier = write_level_barrier;
  assign head_bus.level_kind = write_level_kind;
  assign head_bus.level_mask = write_level_mask;
  assign head_bus.run_length = write_run_length;
  assign head_bus.run_barriers = write_run_barriers;
  assign head_bus.run_union = write_run_union;
  assign head_bus.run_departed = write_run_departed;
  assign head_bus.run_broken = write_run_broken;
  assign head_bus.run_side = write_run_side;
  assign head_bus.newest_side = write_newest_side;
  assign head_bus.anchor_valid = write_anchor_valid;
  assign head_bus.anchor_set = write_anchor_set;
  assign head_bus.anchor_barrier = write_anchor_barrier;
  assign head_bus.active = write_active;
  assign head_bus.retiring = write_retiring;

  // The fields that only C1 writes are clocked for the warp of any valid operation in C1, written or not, so that
  // their gate's enable waits on no decision of C1. Where C1 does not write, their bus carries the held copy, which
  // equals the held warp's head in these fields.
  assign bus_write = reset || write_valid;
  assign c1_bus = bus_write ? head_bus : held;

  for (genvar warp = 0; warp < LOCAL_WARPS; warp++) begin : g_warp
    // C1 and the side port never write one warp at the same edge, and the split refill lands only
    // on a warp whose second entry C1 leaves alone, so each field group takes one source at most.
    // C1's bus comes first in every choice below, so the other sources are chosen without its select,
    // which then enters at the last level
    logic take_bus;
    logic take_side;
    logic take_second;

    assign take_bus = write_select[warp];
    assign take_side = side_select[warp];
    assign take_second = second_fill_select[warp];

    logic gate_enable;
    logic gated_clk;
    logic bus_clk;

    // The gate opens for every warp that C1 holds, that a transfer or a fill may write and that the split refill
    // writes, all known from flip-flops, since its enable is timed against the gate's own clock, ahead of the
    // flip-flops behind it. The fields' own choices hold a warp that is not written.
    assign gate_enable = reset || held_select[warp] || side_open[warp] || second_fill_select[warp];

    rcu_clock_gate u_gate (
      .clk(clk),
      .enable(gate_enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    // fields that only C1 writes have a gate of their own, so that they take the bus with no choice
    rcu_clock_gate u_bus_gate (
      .clk(clk),
      .enable(reset || held_valid && held_select[warp]),
      .test_enable(scan_en),
      .gated_clk(bus_clk)
    );

    logic              top_valid;
    logic [27:0]       top_pc;
    logic [31:0]       top_mask;
    logic              second_valid;
    logic [27:0]       second_pc;
    logic [31:0]       second_mask;
    logic              second_arriving;
    logic [5:0]        split_depth;
    logic              recon_valid;
    logic              recon_arriving;
    logic [27:0]       recon_pc;
    logic [2:0]        recon_barrier;
    logic              recon_kind;
    logic [5:0]        recon_depth;
    logic [7:0]        barrier_valid;
    logic [31:0]       recon_mask;
    logic [31:0]       wait_mask;
    logic [31:0]       exit_mask;
    logic [2:0]        level_known;
    logic [2:0][27:0]  level_pc;
    logic [2:0][2:0]   level_barrier;
    logic [2:0]        level_kind;
    logic [2:0][31:0]  level_mask;
    logic [3:0]        run_length;
    logic [7:0]        run_barriers;
    logic [31:0]       run_union;
    logic [3:0]        run_departed;
    logic [7:0]        run_broken;
    logic [31:0]       run_side;
    logic [31:0]       newest_side;
    logic              anchor_valid;
    logic [7:0]        anchor_set;
    logic [2:0]        anchor_barrier;
    logic              active;
    logic              retiring;

    // state bits clear at reset; the data behind them is written before it is used
    always_ff @(posedge bus_clk) begin
      if (reset) begin
        top_valid <= 1'b0;
        split_depth <= '0;
        recon_valid <= 1'b0;
        recon_depth <= '0;
        active <= 1'b0;
        retiring <= 1'b0;
        run_length <= '0;
        run_departed <= '0;
        run_broken <= '0;
        anchor_valid <= 1'b0;
      end else begin
        top_valid <= c1_bus.top_valid;
        split_depth <= c1_bus.split_depth;
        recon_valid <= c1_bus.recon_valid;
        recon_depth <= c1_bus.recon_depth;
        active <= c1_bus.active;
        retiring <= c1_bus.retiring;
        run_length <= c1_bus.run_length;
        run_departed <= c1_bus.run_departed;
        run_broken <= c1_bus.run_broken;
        anchor_valid <= c1_bus.anchor_valid;
      end
    end

    // fields that only C1 writes; in reset they take the bus as it stands
    always_ff @(posedge bus_clk) begin
      top_pc <= c1_bus.top_pc;
      top_mask <= c1_bus.top_mask;
      wait_mask <= c1_bus.wait_mask;
      exit_mask <= c1_bus.exit_mask;
      run_barriers <= c1_bus.run_barriers;
      run_union <= c1_bus.run_union;
      run_side <= c1_bus.run_side;
      newest_side <= c1_bus.newest_side;
      anchor_set <= c1_bus.anchor_set;
      anchor_barrier <= c1_bus.anchor_barrier;
    end

    // second split entry
    always_ff @(posedge gated_clk) begin
      if (reset) begin
        second_valid <= 1'b0;
        second_arriving <= 1'b0;
      end else if (take_bus) begin
        second_valid <= write_second_valid;
        second_arriving <= write_second_arriving;
      end else if (take_second) begin
        second_valid <= 1'b1;
        second_arriving <= 1'b0;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (take_bus) begin
        second_pc <= write_second_pc;
        second_mask <= write_second_mask;
      end else if (take_second) begin
        second_pc <= second_fill_pc;
        second_mask <= second_fill_mask;
      end
    end

    // reconvergence top
    always_ff @(posedge gated_clk) begin
      if (reset) begin
        recon_arriving <= 1'b0;
      end else if (take_bus) begin
        recon_arriving <= write_recon_arriving;
      end else if (take_side && side_top) begin
        recon_arriving <= 1'b0;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (take_bus) begin
        recon_pc <= write_recon_pc;
        recon_barrier <= write_recon_barrier;
        recon_kind <= write_recon_kind;
      end else if (take_side && side_top) begin
        recon_pc <= side_top_pc;
        recon_barrier <= side_top_barrier;
        recon_kind <= side_top_kind;
      end
    end

    // reconvergence mask and barrier valid bits
    always_ff @(posedge gated_clk) begin
      if (reset) begin
        barrier_valid <= '0;
      end else if (take_bus) begin
        barrier_valid <= write_barrier_valid;
      end else if (take_side) begin
        barrier_valid <= barrier_valid | side_barrier_set;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (take_bus) begin
        recon_mask <= write_recon_mask;
      end else if (take_side && side_recon_mask_enable) begin
        recon_mask <= side_recon_mask;
      end
    end

    // copies of the levels below the top
    for (genvar level = 0; level < 3; level++) begin : g_level
      // a copy counts only below the top of an active warp, and LAUNCH clears it, so it needs no reset
      always_ff @(posedge gated_clk) begin
        if (take_bus) begin
          level_known[level] <= write_level_known[level];
        end else if (take_side && side_level_header[level]) begin
          level_known[level] <= 1'b1;
        end
      end

      always_ff @(posedge gated_clk) begin
        if (take_bus) begin
          level_pc[level] <= write_level_pc[level];
          level_barrier[level] <= write_level_barrier[level];
          level_kind[level] <= write_level_kind[level];
          level_mask[level] <= write_level_mask[level];
        end else if (take_side) begin
          if (side_level_header[level]) begin
            level_pc[level] <= side_level_pc;
            level_barrier[level] <= side_level_barrier;
            level_kind[level] <= side_level_kind;
          end
          if (side_level_mask_enable[level]) begin
            level_mask[level] <= side_level_mask;
          end
        end
      end
    end

    assign head_run_length[warp] = run_length;
    assign head_run_barriers[warp] = run_barriers;
    assign head_run_union[warp] = run_union;
    assign head_run_departed[warp] = run_departed;
    assign head_run_broken[warp] = run_broken;
    assign head_run_side[warp] = run_side;
    assign head_newest_side[warp] = newest_side;
    assign head_anchor_valid[warp] = anchor_valid;
    assign head_anchor_set[warp] = anchor_set;
    assign head_anchor_barrier[warp] = anchor_barrier;
    // a transfer onto these barriers changes the run or the anchor group, so it takes a C1 cycle: S, and while a
    // group is kept, its barriers, the anchor barrier and that of copy 2 when copy 2 is the level above the group
    assign head_transfer_barriers[warp] = run_barriers | ((anchor_set | (8'b1 << anchor_barrier)) & {8{anchor_valid}})
                                        | ((8'b1 << level_barrier[2]) & {8{anchor_valid && run_length == '0 && !run_departed[3]}});
    assign head_top_valid[warp] = top_valid;
    assign head_top_pc[warp] = top_pc;
    assign head_top_mask[warp] = top_mask;
    assign head_second_valid[warp] = second_valid;
    assign head_second_pc[warp] = second_pc;
    assign head_second_mask[warp] = second_mask;
    assign head_second_arriving[warp] = second_arriving;
    assign head_split_depth[warp] = split_depth;
    assign head_recon_valid[warp] = recon_valid;
    assign head_recon_arriving[warp] = recon_arriving;
    assign head_recon_pc[warp] = recon_pc;
    assign head_recon_barrier[warp] = recon_barrier;
    assign head_recon_kind[warp] = recon_kind;
    assign head_recon_depth[warp] = recon_depth;
    assign head_barrier_valid[warp] = barrier_valid;
    assign head_recon_mask[warp] = recon_mask;
    assign head_wait_mask[warp] = wait_mask;
    assign head_exit_mask[warp] = exit_mask;
    assign head_level_known[warp] = level_known;
    assign head_level_pc[warp] = level_pc;
    assign head_level_barrier[warp] = level_barrier;
    assign head_level_kind[warp] = level_kind;
    assign head_level_mask[warp] = level_mask;
    assign head_active[warp] = active;
    assign head_retiring[warp] = retiring;
  end

  // C1 reads its head from these flops rather than through a select of every warp. They take the next state of
  // the warp that C1 takes at the edge, which for a warp that stays in C1 is its own head write
  head_t held_next;
  head_t taken;
  logic  stays;

  assign stays = take_stays;

  always_comb begin
    taken = '0;
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      taken = taken | (head_now[w] & {$bits(head_t){take_select[w]}});
    end
  end

  // the side port and the split refill, as the file applies them to a warp that C1 does not write:
  // candidate 0 is the warp taken from the file, candidate 1 the warp held
  for (genvar c = 0; c < 2; c++) begin : g_candidate
    head_t                  head;
    head_t                  next;
    logic [LOCAL_WARPS-1:0] select;
    logic                   side;
    logic                   second;

    assign head = c == 0 ? taken : held;
    assign select = c == 0 ? take_select : held_select;
    assign side = |(side_select & select);
    assign second = |(second_fill_select & select);

    always_comb begin
      next = head;
      if (second) begin
        next.second_valid = 1'b1;
        next.second_arriving = 1'b0;
        next.second_pc = second_fill_pc;
        next.second_mask = second_fill_mask;
      end
      if (side) begin
        if (side_top) begin
          next.recon_arriving = 1'b0;
          next.recon_pc = side_top_pc;
          next.recon_barrier = side_top_barrier;
          next.recon_kind = side_top_kind;
        end
        next.barrier_valid = head.barrier_valid | side_barrier_set;
        if (side_recon_mask_enable) begin
          next.recon_mask = side_recon_mask;
        end
        if (side_level_header[0]) begin
          next.level_known[0] = 1'b1;
          next.level_pc[0] = side_level_pc;
          next.level_barrier[0] = side_level_barrier;
          next.level_kind[0] = side_level_kind;
        end
        if (side_level_mask_enable[0]) begin
          next.level_mask[0] = side_level_mask;
        end
        if (side_level_header[1]) begin
          next.level_known[1] = 1'b1;
          next.level_pc[1] = side_level_pc;
          next.level_barrier[1] = side_level_barrier;
          next.level_kind[1] = side_level_kind;
        end
        if (side_level_mask_enable[1]) begin
          next.level_mask[1] = side_level_mask;
        end
        if (side_level_header[2]) begin
          next.level_known[2] = 1'b1;
          next.level_pc[2] = side_level_pc;
          next.level_barrier[2] = side_level_barrier;
          next.level_kind[2] = side_level_kind;
        end
        if (side_level_mask_enable[2]) begin
          next.level_mask[2] = side_level_mask;
        end
      end
    end
  end

  // the held copy without C1's write, with the reset values of the state bits
  head_t quiet;
  logic  bus_taken;

  assign bus_taken = stays && |write_select;

  always_comb begin
    quiet = stays ? g_candidate[1].next : g_candidate[0].next;
    if (reset) begin
      quiet.top_valid = 1'b0;
      quiet.split_depth = '0;
      quiet.recon_valid = 1'b0;
      quiet.recon_depth = '0;
      quiet.active = 1'b0;
      quiet.retiring = 1'b0;
      quiet.second_valid = 1'b0;
      quiet.second_arriving = 1'b0;
      quiet.recon_arriving = 1'b0;
      quiet.barrier_valid = '0;
      quiet.run_length = '0;
      quiet.run_departed = '0;
      quiet.run_broken = '0;
      quiet.anchor_valid = 1'b0;
    end
  end

  // C1's bus enters at the last level of every field: the state bits take it outside reset, the fields that
  // only C1 writes take it in reset too, and the rest whenever C1 writes
  always_comb begin
    held_next = bus_taken ? head_bus : quiet;
    if (reset) begin
      held_next.top_valid = quiet.top_valid;
      held_next.split_depth = quiet.split_depth;
      held_next.recon_valid = quiet.recon_valid;
      held_next.recon_depth = quiet.recon_depth;
      held_next.active = quiet.active;
      held_next.retiring = quiet.retiring;
      held_next.second_valid = quiet.second_valid;
      held_next.second_arriving = quiet.second_arriving;
      held_next.recon_arriving = quiet.recon_arriving;
      held_next.barrier_valid = quiet.barrier_valid;
      held_next.run_length = quiet.run_length;
      held_next.run_departed = quiet.run_departed;
      held_next.run_broken = quiet.run_broken;
      held_next.anchor_valid = quiet.anchor_valid;
      held_next.top_pc = write_top_pc;
      held_next.top_mask = write_top_mask;
      held_next.wait_mask = write_wait_mask;
      held_next.exit_mask = write_exit_mask;
    end
  end

  always_ff @(posedge clk) begin
    held <= held_next;
  end

  assign held_top_valid = held.top_valid;
  assign held_top_pc = held.top_pc;
  assign held_top_mask = held.top_mask;
  assign held_second_valid = held.second_valid;
  assign held_second_pc = held.second_pc;
  assign held_second_mask = held.second_mask;
  assign held_second_arriving = held.second_arriving;
  assign held_split_depth = held.split_depth;
  assign held_recon_valid = held.recon_valid;
  assign held_recon_arriving = held.recon_arriving;
  assign held_recon_pc = held.recon_pc;
  assign held_recon_barrier = held.recon_barrier;
  assign held_recon_kind = held.recon_kind;
  assign held_recon_depth = held.recon_depth;
  assign held_barrier_valid = held.barrier_valid;
  assign held_recon_mask = held.recon_mask;
  assign held_wait_mask = held.wait_mask;
  assign held_exit_mask = held.exit_mask;
  assign held_level_known = held.level_known;
  assign held_level_pc = held.level_pc;
  assign held_level_barrier = held.level_barrier;
  assign held_level_kind = held.level_kind;
  assign held_level_mask = held.level_mask;
  assign held_run_length = held.run_length;
  assign held_run_barriers = held.run_barriers;
  assign held_run_union = held.run_union;
  assign held_run_departed = held.run_departed;
  assign held_run_broken = held.run_broken;
  assign held_run_side = held.run_side;
  assign held_newest_side = held.newest_side;
  assign held_anchor_valid = held.anchor_valid;
  assign held_anchor_set = held.anchor_set;
  assign held_anchor_barrier = held.anchor_barrier;
  assign held_active = held.active;
  assign held_retiring = held.retiring;

endmodule
