module rcu_head_update #(
  parameter int HALF = 0,
  parameter int LOCAL_WARPS = 16,
  parameter int READ_COPIES = 2
) (
  input  logic                                    clk,
  input  logic                                    reset,

  // operation in C1
  input  logic                                    c1_valid,
  input  logic                                    c1_result,
  input  logic                                    c1_spill,
  input  logic                                    c1_internal,
  input  logic                                    c1_drop,
  input  logic                                    c1_launch,
  input  logic                                    c1_bra,
  input  logic                                    c1_bssy,
  input  logic                                    c1_bsync,
  input  logic                                    c1_warpsync,
  input  logic                                    c1_break,
  input  logic                                    c1_yield,
  input  logic                                    c1_exit,
  input  logic                                    c1_bmov_out,
  input  logic [3:0]                              c1_warp,
  input  logic [READ_COPIES-1:0][LOCAL_WARPS-1:0] c1_read_select,
  input  logic [LOCAL_WARPS-1:0]                  c1_write_select,
  input  logic [2:0]                              c1_barrier,
  input  logic [7:0]                              c1_barrier_select,
  input  logic [31:0]                             c1_mask,
  input  logic [27:0]                             c1_next_pc,
  input  logic [27:0]                             c1_target_pc,
  input  logic                                    c1_mask_nonzero,
  input  logic [4:0]                              c1_count_low,
  input  logic [4:0]                              c1_count_high,
  input  logic                                    c1_clipped,
  input  logic                                    c1_spill_wait,
  output logic                                    c1_stall,
  output logic                                    c1_clip,
  output logic [31:0]                             clip_mask,
  input  logic                                    spill_credits_ok,
  output logic                                    spill_take,
  output logic                                    spill_in_take,
  output logic                                    internal_done,

  // barrier word of a transfer still to be written
  input  logic                                    transfer_write_valid,
  input  logic [3:0]                              transfer_write_warp,
  input  logic                                    transfer_write_late,
  input  logic [LOCAL_WARPS-1:0]                  test_pending,

  // head of the warp in C1, and the tops of every warp for the thread counts
  input  logic                                    held_top_valid,
  input  logic [27:0]                             held_top_pc,
  input  logic [31:0]                             held_top_mask,
  input  logic                                    held_second_valid,
  input  logic [27:0]                             held_second_pc,
  input  logic [31:0]                             held_second_mask,
  input  logic                                    held_second_arriving,
  input  logic [5:0]                              held_split_depth,
  input  logic                                    held_recon_valid,
  input  logic                                    held_recon_arriving,
  input  logic [27:0]                             held_recon_pc,
  input  logic [2:0]                              held_recon_barrier,
  input  logic                                    held_recon_kind,
  input  logic [5:0]                              held_recon_depth,
  input  logic [7:0]                              held_barrier_valid,
  input  logic [31:0]                             held_recon_mask,
  input  logic [31:0]                             held_wait_mask,
  input  logic [31:0]                             held_exit_mask,
  input  logic [2:0]                              held_level_known,
  input  logic [2:0][27:0]                        held_level_pc,
  input  logic [2:0][2:0]                         held_level_barrier,
  input  logic [2:0]                              held_level_kind,
  input  logic [2:0][31:0]                        held_level_mask,
  input  logic [3:0]                              held_run_length,
  input  logic [7:0]                              held_run_barriers,
  input  logic [31:0]                             held_run_union,
  input  logic [3:0]                              held_run_departed,
  input  logic [7:0]                              held_run_broken,
  input  logic [31:0]                             held_run_side,
  input  logic [31:0]                             held_newest_side,
  input  logic                                    held_anchor_valid,
  input  logic [7:0]                              held_anchor_set,
  input  logic [2:0]                              held_anchor_barrier,
  input  logic                                    held_active,
  input  logic                                    held_retiring,
  input  logic [LOCAL_WARPS-1:0][31:0]            head_top_mask,
  input  logic [LOCAL_WARPS-1:0]                  issued,

  // head update write port
  output logic [LOCAL_WARPS-1:0]                  write_select,
  output logic                                    write_valid,
  output logic                                    write_top_valid,
  output logic [27:0]                             write_top_pc,
  output logic [31:0]                             write_top_mask,
  output logic                                    write_second_valid,
  output logic [27:0]                             write_second_pc,
  output logic [31:0]                             write_second_mask,
  output logic                                    write_second_arriving,
  output logic [5:0]                              write_split_depth,
  output logic                                    write_recon_valid,
  output logic                                    write_recon_arriving,
  output logic [27:0]                             write_recon_pc,
  output logic [2:0]                              write_recon_barrier,
  output logic                                    write_recon_kind,
  output logic [5:0]                              write_recon_depth,
  output logic [7:0]                              write_barrier_valid,
  output logic [31:0]                             write_recon_mask,
  output logic [31:0]                             write_wait_mask,
  output logic [31:0]                             write_exit_mask,
  output logic [2:0]                              write_level_known,
  output logic [2:0][27:0]                        write_level_pc,
  output logic [2:0][2:0]                         write_level_barrier,
  output logic [2:0]                              write_level_kind,
  output logic [2:0][31:0]                        write_level_mask,
  output logic [3:0]                              write_run_length,
  output logic [7:0]                              write_run_barriers,
  output logic [31:0]                             write_run_union,
  output logic [3:0]                              write_run_departed,
  output logic [7:0]                              write_run_broken,
  output logic [31:0]                             write_run_side,
  output logic [31:0]                             write_newest_side,
  output logic                                    write_anchor_valid,
  output logic [7:0]                              write_anchor_set,
  output logic [2:0]                              write_anchor_barrier,
  output logic                                    write_active,
  output logic                                    write_retiring,
  output logic [LOCAL_WARPS-1:0]                  reissue,

  // rows of the wait and exit file to write back, levels changed, tests asked for
  output logic [LOCAL_WARPS-1:0]                  exit_row_changed,
  output logic [LOCAL_WARPS-1:0]                  wait_row_changed,
  output logic [LOCAL_WARPS-1:0]                  level_changed,
  output logic [LOCAL_WARPS-1:0]                  test_request,

  // thread count of each warp's top, halved and rounded up
  output logic [LOCAL_WARPS-1:0]                  top_count_ready,

  // C1 outcome registered for C2
  output logic [3:0]                              c2_warp,
  output logic                                    c2_split_enable,
  output logic                                    c2_split_write,
  output logic [4:0]                              c2_split_depth,
  output logic [27:0]                             c2_split_pc,
  output logic [31:0]                             c2_split_mask,
  output logic                                    c2_recon_write,
  output logic [4:0]                              c2_recon_depth,
  output logic [27:0]                             c2_recon_pc,
  output logic [2:0]                              c2_recon_barrier,
  output logic                                    c2_recon_kind,
  output logic                                    c2_barrier_write,
  output logic                                    c2_barrier_read,
  output logic [2:0]                              c2_barrier_index,
  output logic                                    c2_barrier_bssy,
  output logic                                    c2_barrier_break,
  output logic [31:0]                             c2_top_mask,
  output logic [31:0]                             c2_mask,

  // errors
  output logic                                    error_overflow,
  output logic                                    error_malformed,
  output logic                                    error_barrier,
  output logic [4:0]                              error_warp
);

  localparam logic [5:0] MEMORY_FULL = 6'd32;
  localparam logic [31:0] ALL_THREADS = 32'hffff_ffff;

  // head of the warp in C1
  logic             top_valid;
  logic [27:0]      top_pc;
  logic [31:0]      top_mask;
  logic             second_valid;
  logic [27:0]      second_pc;
  logic [31:0]      second_mask;
  logic             second_arriving;
  logic [5:0]       depth;
  logic             point_valid;
  logic             point_arriving;
  logic [27:0]      point_pc;
  logic [2:0]       point_barrier;
  logic             point_kind;
  logic [5:0]       point_depth;
  logic [7:0]       barrier_valid;
  logic [31:0]      recon_mask;
  logic [31:0]      wait_mask;
  logic [31:0]      exit_mask;
  logic [2:0]       level_known;
  logic [2:0][27:0] level_pc;
  logic [2:0][2:0]  level_barrier;
  logic [2:0]       level_kind;
  logic [2:0][31:0] level_mask;
  logic [3:0]       run_length;
  logic [7:0]       run_barriers;
  logic [31:0]      run_union;
  logic [3:0]       run_departed;
  logic [7:0]       run_broken;
  logic [31:0]      run_side;
  logic [31:0]      newest_side;
  logic             anchor_valid;
  logic [7:0]       anchor_set;
  logic [2:0]       anchor_barrier;
  logic             active;
  logic             retiring;

  assign top_valid = held_top_valid;
  assign top_pc = held_top_pc;
  assign top_mask = held_top_mask;
  assign second_valid = held_second_valid;
  assign second_pc = held_second_pc;
  assign second_mask = held_second_mask;
  assign second_arriving = held_second_arriving;
  assign depth = held_split_depth;
  assign point_valid = held_recon_valid;
  assign point_arriving = held_recon_arriving;
  assign point_pc = held_recon_pc;
  assign point_barrier = held_recon_barrier;
  assign point_kind = held_recon_kind;
  assign point_depth = held_recon_depth;
  assign barrier_valid = held_barrier_valid;
  assign recon_mask = held_recon_mask;
  assign wait_mask = held_wait_mask;
  assign exit_mask = held_exit_mask;
  assign level_known = held_level_known;
  assign level_pc = held_level_pc;
  assign level_barrier = held_level_barrier;
  assign level_kind = held_level_kind;
  assign level_mask = held_level_mask;
  assign run_length = held_run_length;
  assign run_barriers = held_run_barriers;
  assign run_union = held_run_union;
  assign run_departed = held_run_departed;
  assign run_broken = held_run_broken;
  assign run_side = held_run_side;
  assign newest_side = held_newest_side;
  assign anchor_valid = held_anchor_valid;
  assign anchor_set = held_anchor_set;
  assign anchor_barrier = held_anchor_barrier;
  assign active = held_active;
  assign retiring = held_retiring;

  // state kept beside the head file, read through its own select copies
  localparam int COPY_COUNT = 0;
  localparam int COPY_STATE = 1;

  logic                        warp_issued;
  logic [4:0]                  half_count;
  logic                        count_ready;
  logic [LOCAL_WARPS-1:0][4:0] top_half_count;

  always_comb begin
    warp_issued = 1'b0;
    half_count = '0;
    count_ready = 1'b0;
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      half_count = half_count | (top_half_count[w] & {5{c1_read_select[COPY_COUNT][w]}});
      count_ready = count_ready | (top_count_ready[w] & c1_read_select[COPY_COUNT][w]);
      warp_issued = warp_issued | (issued[w] & c1_read_select[COPY_STATE][w]);
    end
  end

  // masks of the operation
  logic [31:0] taken;
  logic [31:0] kept;
  logic        covers;
  logic        outside;

  assign taken = c1_mask & top_mask;
  assign kept = top_mask & ~c1_mask;
  assign covers = kept == '0;
  assign outside = (c1_mask & ~top_mask) != '0;
  assign clip_mask = taken;

  // stalls and legality
  logic operation;
  logic barrier_op;
  logic held;
  logic clip_wanted;
  logic stall;
  logic launch_legal;
  logic legal;
  logic write_enable;

  assign operation = c1_result && !c1_drop || c1_spill || c1_internal;
  assign barrier_op = c1_bssy || c1_warpsync || c1_break || c1_bmov_out;

  // a transfer can enter C1 at the edge at which a top fill asks for a test of its warp, before the choice sees the
  // pending bit, so it waits here for the test as a result does
  assign held = operation && (point_arriving || second_arriving)
             || c1_result && c1_spill_wait
             || c1_bra && !count_ready
             || c1_bmov_out && !spill_credits_ok
             || barrier_op && transfer_write_valid && transfer_write_warp == c1_warp
             || (c1_bssy || c1_warpsync || c1_break || c1_spill) && transfer_write_late
             || (c1_result || c1_spill) && |(test_pending & c1_write_select);

  // the top can change while a result is held, so the mask is clipped only once nothing else holds it. the stall
  // takes the clip ahead of that qualification, which gives the same stall and keeps the new term off its path
  assign clip_wanted = c1_result && !c1_drop && outside && (c1_bra || c1_break || c1_exit);
  assign c1_clip = clip_wanted && !held;
  assign stall = held || clip_wanted;
  assign c1_stall = c1_valid && stall;
  assign spill_in_take = c1_valid && !stall && c1_spill;
  assign internal_done = c1_valid && !stall && c1_internal;

  assign launch_legal = (!active && !retiring || retiring && warp_issued) && c1_mask_nonzero;
  assign legal = c1_result && !c1_drop && (c1_launch ? launch_legal : active) || c1_spill && active || c1_internal;
  assign write_enable = c1_valid && !stall && legal;

  // operation cases
  logic [31:0] sync_mask;
  logic [31:0] sync_live;
  logic        warpsync_pass;
  logic        warpsync_match;
  logic        warpsync_first;
  logic        warpsync_later;
  logic        majority_taken;
  logic        bra_diverge;
  logic        bra_target;
  logic        exit_keeps;
  logic        bsync_pass;
  logic        arrive;
  logic        wait_set;
  logic        pop;
  logic        break_hits;
  logic        spill_hits;
  logic        removes;
  logic        yield_swap;
  logic        path_ends;
  logic        push_point;
  logic        last_live;
  logic [31:0] exit_next;

  assign sync_mask = c1_mask | top_mask;
  assign sync_live = sync_mask & ~exit_mask;
  assign warpsync_pass = (sync_live & ~top_mask) == '0;
  assign warpsync_match = point_valid && point_kind && point_barrier == c1_barrier;
  assign warpsync_first = c1_warpsync && !warpsync_pass && !warpsync_match;
  assign warpsync_later = c1_warpsync && !warpsync_pass && warpsync_match;

  // the taken path goes on top when the counts are equal
  assign majority_taken = 6'(c1_count_low) + 6'(c1_count_high) >= 6'(half_count);
  assign bra_target = c1_bra && covers;
  assign bra_diverge = c1_bra && !covers && c1_mask_nonzero;
  assign exit_keeps = c1_exit && !covers;

  assign bsync_pass = c1_bsync && !point_valid;
  assign arrive = c1_bsync && point_valid || warpsync_later;
  assign wait_set = arrive || warpsync_first;
  assign pop = wait_set || c1_exit && covers;
  assign break_hits = c1_break && point_valid && point_barrier == c1_barrier;
  assign spill_hits = c1_spill && point_valid && point_barrier == c1_barrier;
  assign removes = c1_exit || break_hits;
  assign yield_swap = c1_yield && second_valid && point_valid
                   && ((top_mask | second_mask) & ~(recon_mask & ~wait_mask)) == '0;
  assign path_ends = c1_bsync || c1_warpsync || c1_exit;
  assign push_point = c1_bssy || warpsync_first;
  assign exit_next = exit_mask | (taken & {32{c1_exit}});
  assign last_live = c1_exit && exit_next == ALL_THREADS;

  // wait mask and barrier valid bits after the operation, before any reconvergence
  logic [31:0] wait_after;
  logic [7:0]  barrier_after;

  assign wait_after = wait_set ? wait_mask | top_mask : wait_mask;

  always_comb begin
    barrier_after = barrier_valid;
    if (c1_bssy || warpsync_first || c1_spill) begin
      barrier_after = barrier_valid | c1_barrier_select;
    end else if (c1_bmov_out) begin
      barrier_after = barrier_valid & ~c1_barrier_select;
    end
  end

  // levels in the order a reconvergence reaches them: level 0 is the top after the operation,
  // levels 1 to 3 sit below it. a push moves the old top down into the copies
  logic [3:0]       chain_valid;
  logic [3:0]       chain_known;
  logic [3:0][27:0] chain_pc;
  logic [3:0][2:0]  chain_barrier;
  logic [3:0]       chain_kind;
  logic [3:0][31:0] chain_mask;
  logic [5:0]       chain_depth;
  logic             shifted;
  logic [31:0]      point_mask;

  // BREAK and BMOV in change the copies that share their barrier
  logic [2:0][31:0] copy_mask;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      copy_mask[l] = level_mask[l];
      if (c1_break && level_barrier[l] == c1_barrier) begin
        copy_mask[l] = level_mask[l] & ~taken;
      end else if (c1_spill && level_barrier[l] == c1_barrier) begin
        copy_mask[l] = c1_mask & ~exit_mask;
      end
    end
  end

  always_comb begin
    if (c1_bssy) begin
      point_mask = top_mask;
    end else if (warpsync_first) begin
      point_mask = sync_live & ~wait_mask;
    end else if (spill_hits) begin
      point_mask = c1_mask & ~exit_mask;
    end else if (removes) begin
      point_mask = recon_mask & ~taken;
    end else begin
      point_mask = recon_mask;
    end
  end

  assign shifted = push_point && point_valid && point_depth != MEMORY_FULL;

  always_comb begin
    chain_valid[0] = point_valid || push_point;
    chain_known[0] = 1'b1;
    chain_pc[0] = c1_bssy ? c1_target_pc : warpsync_first ? c1_next_pc : point_pc;
    chain_barrier[0] = push_point ? c1_barrier : point_barrier;
    chain_kind[0] = c1_bssy ? 1'b0 : warpsync_first ? 1'b1 : point_kind;
    chain_mask[0] = point_mask;
    if (shifted) begin
      chain_known[1] = 1'b1;
      chain_pc[1] = point_pc;
      chain_barrier[1] = point_barrier;
      chain_kind[1] = point_kind;
      chain_mask[1] = recon_mask;
      for (int l = 2; l < 4; l++) begin
        chain_known[l] = level_known[l-2];
        chain_pc[l] = level_pc[l-2];
        chain_barrier[l] = level_barrier[l-2];
        chain_kind[l] = level_kind[l-2];
        chain_mask[l] = copy_mask[l-2];
      end
      chain_depth = point_depth + 6'd1;
    end else begin
      for (int l = 1; l < 4; l++) begin
        chain_known[l] = level_known[l-1];
        chain_pc[l] = level_pc[l-1];
        chain_barrier[l] = level_barrier[l-1];
        chain_kind[l] = level_kind[l-1];
        chain_mask[l] = copy_mask[l-1];
      end
      chain_depth = point_depth;
    end
    for (int l = 1; l < 4; l++) begin
      chain_valid[l] = chain_valid[0] && chain_depth >= 6'(l);
    end
  end

  // reconvergence test on each level, all at once. a level below the top counts only if every
  // level above it pops with no threads, so its barrier cannot be one of theirs
  logic        test_run;
  logic [3:0]  level_barrier_ok;
  logic [3:0][31:0] level_recon;
  logic [3:0]  level_pass;
  logic [3:0]  level_empty;
  logic [4:0]  collapse;
  logic [3:0]  reconverge_at;
  logic [3:0]  popped;
  logic [4:0]  pops_exactly;
  logic        reconverge;
  logic [27:0] reconverged_pc;
  logic [31:0] reconverged_mask;

  assign test_run = c1_bsync || c1_warpsync || c1_exit || c1_break || c1_internal || spill_hits;

  // The run past the copies is ready to pop when it holds levels, every barrier of its set S is valid, none is the
  // barrier of the top or of a copy that is not departed, and its union holds no live thread once the operation is
  // applied. Its levels and the departed levels then hold no live thread either, so a departed level passes empty
  // whether the sequencer has filled it or not. The test waits on no decision of the collapse.
  logic [7:0] run_above;
  logic       run_some;
  logic       departed_block;
  logic       run_empty;
  logic       run_ok;
  logic [3:0] departed_pass;

  always_comb begin
    run_above = '0;
    for (int l = 0; l < 4; l++) begin
      if (!run_departed[l]) begin
        run_above = run_above | (8'b1 << (l == 0 ? point_barrier : level_barrier[l-1]));
      end
    end
  end

  // the departed levels run from the first of them to copy 2, so that the run follows them at once and S pops as a
  // whole once one of them passes; after a pop of more levels than the run held and a push, levels that are not
  // departed can lie between them and the run
  assign run_some = run_length != '0 || run_departed != '0;
  assign departed_block = run_departed == 4'b1000 || run_departed == 4'b1100 || run_departed == 4'b1110
                       || run_departed == 4'b1111;
  assign run_empty = (run_union & ~exit_next) == '0;
  assign run_ok = !push_point && run_some && !c1_launch && (run_barriers & ~barrier_valid) == '0
               && (run_barriers & run_above) == '0 && run_empty;
  assign departed_pass = run_departed & {4{run_ok && departed_block}};

  // The tests are formed twice, as if the operation were not a first WARPSYNC and as if it were, since only the
  // second pushes a level of its own and moves the chain down. Each form then needs only flip-flops and the masks of
  // the operation, and WARPSYNC's zero test chooses between the forms after the tests rather than ahead of them.
  logic [31:0] wait_or_top;
  logic [7:0]  barrier_unpushed;
  logic [31:0] point_mask_unpushed;
  logic        wait_set_unpushed;

  assign wait_or_top = wait_mask | top_mask;
  assign wait_set_unpushed = arrive;

  always_comb begin
    barrier_unpushed = barrier_valid;
    if (c1_bssy || c1_spill) begin
      barrier_unpushed = barrier_valid | c1_barrier_select;
    end else if (c1_bmov_out) begin
      barrier_unpushed = barrier_valid & ~c1_barrier_select;
    end
  end

  always_comb begin
    if (c1_bssy) begin
      point_mask_unpushed = top_mask;
    end else if (spill_hits) begin
      point_mask_unpushed = c1_mask & ~exit_mask;
    end else if (removes) begin
      point_mask_unpushed = recon_mask & ~taken;
    end else begin
      point_mask_unpushed = recon_mask;
    end
  end

  // Zero tests of every mask that a level can hold, shared by both forms and both chains. The operation's choice
  // of mask (BREAK and BMOV in on a level's barrier, and the top's own cases) is made after the tests, and so is a
  // level's barrier test, since a level whose barrier is not valid counts as empty and does not pass whatever its
  // mask. Both choices wait on barrier compares, which take longer than the masks.
  localparam int MASK_TOP = 0;
  localparam int MASK_WORD = 1;
  localparam int MASK_POINT = 2;
  localparam int MASK_POINT_TAKEN = 3;
  localparam int MASK_FIRST = 4;
  localparam int MASK_COPY = 5;
  localparam int MASK_COPY_TAKEN = 8;
  localparam int MASK_COUNT = 11;

  localparam int EMPTY = 0;
  localparam int JOINED = 1;
  localparam int WAITING = 2;

  logic [MASK_COUNT-1:0][31:0] source_mask;
  logic [2:0][31:0]            excluded;
  logic [2:0][MASK_COUNT-1:0]  source_test;

  assign source_mask[MASK_TOP] = top_mask;
  assign source_mask[MASK_WORD] = c1_mask & ~exit_mask;
  assign source_mask[MASK_POINT] = recon_mask;
  assign source_mask[MASK_POINT_TAKEN] = recon_mask & ~taken;
  assign source_mask[MASK_FIRST] = sync_live & ~wait_mask;

  for (genvar k = 0; k < 3; k++) begin : g_copy_source
    assign source_mask[MASK_COPY + k] = level_mask[k];
    assign source_mask[MASK_COPY_TAKEN + k] = level_mask[k] & ~taken;
  end

  // threads that an empty level, a joined level and a level waiting with the top may not hold
  assign excluded[EMPTY] = ~exit_next;
  assign excluded[JOINED] = ~exit_next & ~wait_mask;
  assign excluded[WAITING] = ~exit_next & ~wait_or_top;

  for (genvar kind = 0; kind < 3; kind++) begin : g_kind
    for (genvar m = 0; m < MASK_COUNT; m++) begin : g_mask_test
      assign source_test[kind][m] = (source_mask[m] & excluded[kind]) == '0;
    end
  end

  // the tests of the masks that the chains use, chosen as point_mask_unpushed, top_level_mask and copy_mask are
  localparam int TEST_TOP_UNPUSHED = 0;
  localparam int TEST_TOP_PUSHED = 1;
  localparam int TEST_POINT = 2;
  localparam int TEST_COPY = 3;

  logic [2:0]      copy_break;
  logic [2:0]      copy_spill;
  logic [2:0][5:0] test;

  for (genvar k = 0; k < 3; k++) begin : g_copy_choice
    assign copy_break[k] = c1_break && level_barrier[k] == c1_barrier;
    assign copy_spill[k] = c1_spill && level_barrier[k] == c1_barrier;
  end

  for (genvar kind = 0; kind < 3; kind++) begin : g_test
    always_comb begin
      test[kind][TEST_TOP_UNPUSHED] = c1_bssy ? source_test[kind][MASK_TOP]
                                    : spill_hits ? source_test[kind][MASK_WORD]
                                    : removes ? source_test[kind][MASK_POINT_TAKEN]
                                    : source_test[kind][MASK_POINT];
      test[kind][TEST_TOP_PUSHED] = c1_bssy ? source_test[kind][MASK_TOP] : source_test[kind][MASK_FIRST];
      test[kind][TEST_POINT] = source_test[kind][MASK_POINT];
      for (int k = 0; k < 3; k++) begin
        test[kind][TEST_COPY + k] = copy_break[k] ? source_test[kind][MASK_COPY_TAKEN + k]
                                  : copy_spill[k] ? source_test[kind][MASK_WORD]
                                  : source_test[kind][MASK_COPY + k];
      end
    end
  end

  for (genvar form = 0; form < 2; form++) begin : g_form
    logic             push;
    logic             shift;
    logic [7:0]       barriers;
    logic [31:0]      top_level_mask;
    logic [3:0]       valid;
    logic [3:0]       known;
    logic [3:0]       barrier_ok;
    logic [3:0][31:0] masked;
    logic [3:0][31:0] recon;
    logic [3:0]       empty;
    logic [3:0]       pass_waiting;
    logic [3:0]       pass_joined;

    assign push = form == 1 || c1_bssy;
    assign shift = push && point_valid && point_depth != MEMORY_FULL;
    assign barriers = form == 1 ? barrier_valid | c1_barrier_select : barrier_unpushed;
    assign top_level_mask = form == 0 ? point_mask_unpushed : c1_bssy ? top_mask : sync_live & ~wait_mask;

    // the chain as it stands without a push below the top (0) and with one (1), each tested from flip-flops,
    // and the push chooses between them after the barrier tests
    for (genvar moved = 0; moved < 2; moved++) begin : g_chain
      logic [3:0]       chain_valid;
      logic [3:0]       chain_known;
      logic [3:0][2:0]  chain_barrier;
      logic [3:0][31:0] chain_mask;
      logic [5:0]       chain_depth;
      logic [3:0]       ok;
      logic [3:0][31:0] chain_masked;
      logic [3:0]       chain_empty;
      logic [3:0]       chain_waiting;
      logic [3:0]       chain_joined;

      always_comb begin
        chain_known[0] = 1'b1;
        chain_barrier[0] = push ? c1_barrier : point_barrier;
        chain_mask[0] = top_level_mask;
        if (moved == 1) begin
          chain_known[1] = 1'b1;
          chain_barrier[1] = point_barrier;
          chain_mask[1] = recon_mask;
          for (int l = 2; l < 4; l++) begin
            chain_known[l] = level_known[l-2];
            chain_barrier[l] = level_barrier[l-2];
            chain_mask[l] = copy_mask[l-2];
          end
        end else begin
          for (int l = 1; l < 4; l++) begin
            chain_known[l] = level_known[l-1];
            chain_barrier[l] = level_barrier[l-1];
            chain_mask[l] = copy_mask[l-1];
          end
        end
        chain_depth = point_depth + 6'(moved);
        chain_valid[0] = point_valid || push;
        for (int l = 1; l < 4; l++) begin
          chain_valid[l] = chain_valid[0] && chain_depth >= 6'(l);
        end
        for (int l = 0; l < 4; l++) begin
          ok[l] = barriers[chain_barrier[l]];
          for (int upper = 0; upper < l; upper++) begin
            if (chain_known[upper] && chain_barrier[upper] == chain_barrier[l]) begin
              ok[l] = 1'b0;
            end
          end
          chain_masked[l] = l == 0 ? chain_mask[l] : chain_mask[l] & {32{ok[l]}};
        end
      end

      // level 0 is the top, whose mask the barrier test does not clear
      for (genvar l = 0; l < 4; l++) begin : g_level
        localparam int SOURCE = l == 0 ? TEST_TOP_UNPUSHED + form : moved == 1 && l == 1 ? TEST_POINT : TEST_COPY + l - 1 - moved;

        assign chain_empty[l] = l == 0 ? test[EMPTY][SOURCE] : !ok[l] || test[EMPTY][SOURCE];
        assign chain_waiting[l] = chain_valid[l] && chain_known[l] && ok[l] && test[WAITING][SOURCE];
        assign chain_joined[l] = chain_valid[l] && chain_known[l] && ok[l] && test[JOINED][SOURCE];
      end
    end

    assign valid = shift ? g_chain[1].chain_valid : g_chain[0].chain_valid;
    assign known = shift ? g_chain[1].chain_known : g_chain[0].chain_known;
    assign barrier_ok = shift ? g_chain[1].ok : g_chain[0].ok;
    assign masked = shift ? g_chain[1].chain_masked : g_chain[0].chain_masked;
    assign empty = shift ? g_chain[1].chain_empty : g_chain[0].chain_empty;

    // pass_waiting holds when the level's threads all wait once the top waits too, pass_joined without that
    assign pass_waiting = shift ? g_chain[1].chain_waiting : g_chain[0].chain_waiting;
    assign pass_joined = shift ? g_chain[1].chain_joined : g_chain[0].chain_joined;

    always_comb begin
      for (int l = 0; l < 4; l++) begin
        recon[l] = masked[l] & ~exit_next;
      end
    end
  end

  always_comb begin
    if (warpsync_first) begin
      level_barrier_ok = g_form[1].barrier_ok;
      level_recon = g_form[1].recon;
      level_empty = g_form[1].empty;
      level_pass = g_form[1].pass_waiting;
    end else begin
      level_barrier_ok = g_form[0].barrier_ok;
      level_recon = g_form[0].recon;
      level_empty = g_form[0].empty;
      level_pass = wait_set_unpushed ? g_form[0].pass_waiting : g_form[0].pass_joined;
    end
    // a departed level below the top passes with no threads when the run's union holds no live thread, known or not
    for (int l = 1; l < 4; l++) begin
      if (departed_pass[l]) begin
        level_empty[l] = 1'b1;
        level_pass[l] = 1'b1;
      end
    end
  end

  // collapse outcome in one-hot form: the level that reconverges, the levels that pop, and the pop count, each
  // formed straight from the tests, so that the choices below take them as late selects
  assign collapse[0] = test_run && !last_live;

  for (genvar l = 0; l < 4; l++) begin : g_collapse
    assign collapse[l+1] = collapse[l] && level_pass[l] && level_empty[l];
    assign reconverge_at[l] = collapse[l] && level_pass[l] && !level_empty[l];
    assign popped[l] = collapse[l+1] || reconverge_at[l];
  end

  assign pops_exactly[0] = !collapse[0] || !level_pass[0];
  assign pops_exactly[4] = collapse[3] && level_pass[3];

  for (genvar k = 1; k < 4; k++) begin : g_pops
    assign pops_exactly[k] = reconverge_at[k-1] || collapse[k] && !level_pass[k];
  end

  assign reconverge = |reconverge_at;

  always_comb begin
    reconverged_pc = '0;
    reconverged_mask = '0;
    for (int l = 0; l < 4; l++) begin
      reconverged_pc = reconverged_pc | (chain_pc[l] & {28{reconverge_at[l]}});
      reconverged_mask = reconverged_mask | (level_recon[l] & {32{reconverge_at[l]}});
    end
  end

  // run of levels past copy 2
  // The levels from entry D-4 down pop with the top and the copies when those four pop empty and no thread of the run's
  // union is live. Levels join the run as they move past copy 2 while nested in the level above, and levels of the run
  // that pops bring back into the copies stay marked (departed), so that their barriers stay in the set and they rejoin
  // when pushed down again. A level that moves past copy 2 with threads outside the level above becomes an anchor below
  // the run, and its threads outside that level are kept (the side mask), so that the anchor pops with the run once
  // they have exited. Such levels that move past copy 2 one after another form one anchor group with one side mask,
  // which pops as a whole, and the newest of them keeps a side mask of its own so that it can pop alone while an older
  // level still has threads to run. While BREAKs take threads out of the run's levels, the side mask holds instead the
  // threads that every such BREAK took out, and once each barrier of S has been broken they leave the union.
  logic        run_join;
  logic        run_nested;
  logic        run_fresh;
  logic        run_end;
  logic        run_clear;
  logic [3:0]  run_length_base;
  logic [7:0]  run_barriers_base;
  logic [31:0] run_union_base;
  logic [7:0]  run_broken_base;
  logic [31:0] run_side_base;
  logic [31:0] newest_side_base;
  logic        anchor_valid_base;
  logic [7:0]  anchor_set_base;
  logic [2:0]  anchor_barrier_base;
  logic [3:0]  chain_departed;
  logic [3:0]  departed_base;
  logic        run_anchor;
  logic [5:0]  run_depth;
  logic        run_pop;
  logic        set_pop;
  logic        anchor_empty;
  logic        anchor_free;
  logic        anchor_ready;
  logic        anchor_pop;
  logic        anchor_below;
  logic [5:0]  anchor_depth;
  logic        newest_empty;
  logic        newest_free;
  logic        newest_ready;
  logic        newest_pop;
  logic        newest_below;
  logic [5:0]  newest_depth;
  logic        pops_four;
  logic        run_only;
  logic [7:0]  popped_departed;
  logic        above_in_copy;
  logic        above_hit;
  logic        broken_hit;
  logic [31:0] removed;
  logic [31:0] joining_side;
  logic        group_join;
  logic        group_hit;
  logic        group_single;
  logic        group_lent;
  logic [3:0]  group_size;
  logic [4:0]  lend;

  assign run_join = shifted && point_depth >= 6'd3;
  assign run_nested = level_known[1] && level_known[2] && joining_side == '0;
  assign run_fresh = !run_barriers[level_barrier[2]];
  assign run_end = c1_launch || last_live;
  assign joining_side = level_mask[2] & ~level_mask[1] & ~exit_mask;

  // the group's size is the count of its barriers, which are distinct
  assign group_size = 4'($countones(anchor_set));
  assign group_single = group_size == 4'd1;

  // A level joins the group right below it only while the group's side mask holds no waiting thread. A waiting
  // thread stays live until a level of the group or one below it reconverges, so such a group cannot pop, and the
  // new level then starts a group of its own that can.
  assign group_join = anchor_valid && run_barriers == '0 && level_known[1] && level_known[2]
                   && !anchor_set[level_barrier[2]] && (run_side & wait_mask) == '0;

  // the level above the anchor group is copy 2 while the run holds no level and copy 2 is not departed; otherwise it
  // is a level of S. After a pop has lent the group's newest level to copy 2, the anchor barrier names that copy
  // until the sequencer fills it
  assign above_in_copy = anchor_valid && run_length == '0 && !run_departed[3];
  assign above_hit = above_in_copy && c1_barrier == (level_known[2] ? level_barrier[2] : anchor_barrier);
  assign group_hit = anchor_valid && anchor_set[c1_barrier];

  // a BREAK on a barrier of S takes its threads out of that level, and a BMOV in leaves only the word's
  assign broken_hit = (c1_break || c1_spill) && run_barriers[c1_barrier];
  assign removed = c1_break ? taken : ~c1_mask;

  // the chain's departed marks after a push, which moves the old top down
  assign chain_departed = shifted ? {run_departed[2:0], 1'b0} : push_point ? {run_departed[3:1], 1'b0} : run_departed;

  always_comb begin
    run_length_base = run_length;
    run_barriers_base = run_barriers;
    run_union_base = run_union;
    run_broken_base = run_broken;
    run_side_base = run_side;
    newest_side_base = newest_side;
    anchor_valid_base = anchor_valid;
    anchor_set_base = anchor_set;
    anchor_barrier_base = anchor_barrier;
    run_clear = 1'b0;
    if (run_end) begin
      run_clear = 1'b1;
      anchor_valid_base = 1'b0;
    end else if (run_join) begin
      if (run_departed[3]) begin
        run_length_base = run_length + 4'd1;
      end else if (run_nested && run_fresh) begin
        run_length_base = run_length + 4'd1;
        run_barriers_base = run_barriers | (8'b1 << level_barrier[2]);
        run_union_base = run_union | level_mask[2];
      end else if (run_nested) begin
        run_length_base = 4'd1;
        run_barriers_base = 8'b1 << level_barrier[2];
        run_union_base = level_mask[2];
        run_broken_base = '0;
        anchor_valid_base = 1'b0;
      end else if (group_join) begin
        run_clear = 1'b1;
        anchor_set_base = anchor_set | (8'b1 << level_barrier[2]);
        anchor_barrier_base = level_barrier[2];
        run_side_base = run_side | joining_side;
        newest_side_base = joining_side;
      end else begin
        run_clear = 1'b1;
        anchor_valid_base = level_known[1] && level_known[2];
        anchor_set_base = 8'b1 << level_barrier[2];
        anchor_barrier_base = level_barrier[2];
        run_side_base = joining_side;
        newest_side_base = joining_side;
      end
    end else begin
      if (c1_spill && run_barriers[c1_barrier]) begin
        run_union_base = run_union | c1_mask;
      end
      if (broken_hit && c1_spill) begin
        // the anchor's threads may have left the level that the word replaces
        anchor_valid_base = 1'b0;
        if (run_broken != '0) begin
          run_side_base = run_side & removed;
          run_broken_base = run_broken | (8'b1 << c1_barrier);
        end
      end else if (broken_hit && !run_broken[c1_barrier]) begin
        // the first BREAK on S takes the side mask from the anchor
        anchor_valid_base = 1'b0;
        run_side_base = run_broken == '0 ? removed : run_side & removed;
        run_broken_base = run_broken | (8'b1 << c1_barrier);
      end else if (group_hit && (c1_break || c1_spill)) begin
        // Threads that leave a level of a larger group may still be in the level below it, so a BREAK adds them to
        // the side mask. The threads that a level held before a BMOV in are not in the head, so the levels below the
        // newest leave the group, which ends when the newest is not known. Only a group of one drops a BREAK's
        // threads. The newest level's own mask keeps the rules of a group of one.
        if (c1_break && c1_barrier == anchor_barrier) begin
          newest_side_base = newest_side & ~taken;
        end else if (c1_barrier == anchor_barrier) begin
          newest_side_base = newest_side | c1_mask;
        end
        if (group_single && c1_spill) begin
          run_side_base = run_side | c1_mask;
        end else if (group_single) begin
          run_side_base = run_side & ~taken;
        end else if (c1_spill) begin
          anchor_valid_base = anchor_set[anchor_barrier];
          anchor_set_base = 8'b1 << anchor_barrier;
          if (c1_barrier == anchor_barrier) begin
            run_side_base = run_side | c1_mask;
          end
        end else begin
          run_side_base = run_side | taken;
        end
      end else if (above_hit && (c1_break || c1_spill)) begin
        if (c1_break) begin
          run_side_base = run_side | taken;
          newest_side_base = newest_side | taken;
        end else if (level_known[2]) begin
          run_side_base = run_side | level_mask[2];
          newest_side_base = newest_side | level_mask[2];
        end else begin
          anchor_valid_base = 1'b0;
        end
      end
    end
    if (run_clear) begin
      run_length_base = '0;
      run_barriers_base = '0;
      run_union_base = '0;
      run_broken_base = '0;
    end
  end

  // a restart keeps the joining level alone, so no level above it stays departed
  assign departed_base = run_clear || run_join && !run_departed[3] && !(run_nested && run_fresh) ? '0 : chain_departed;

  // a collapse of the top and the three copies takes the run along when it is ready (run_ok), and the anchor group
  // too when its threads outside the level above have exited. The departed levels have passed empty in the chain.
  assign run_depth = point_depth - 6'd4 - 6'(run_length);
  assign run_anchor = point_depth >= 6'd4 + 6'(run_length);
  assign run_pop = collapse[4] && run_length != '0 && run_ok;
  assign anchor_empty = (run_side & ~exit_next) == '0;
  // the group passes only with its barriers valid and no level above it on one of their indices, as levels that
  // the collapse tests would, since with no valid barrier a level waits as the top for a word moved in
  always_comb begin
    anchor_free = (anchor_set & ~barrier_valid) == '0 && (anchor_set & run_barriers) == '0 && !anchor_set[point_barrier];
    for (int l = 0; l < 3; l++) begin
      if (level_known[l] && anchor_set[level_barrier[l]]) begin
        anchor_free = 1'b0;
      end
    end
  end

  assign anchor_ready = (run_some ? run_ok : 1'b1) && anchor_valid && anchor_free && anchor_empty && !push_point;
  assign anchor_pop = collapse[4] && anchor_ready;
  assign anchor_depth = point_depth - 6'd4 - 6'(run_length) - 6'(group_size);
  assign anchor_below = point_depth >= 6'd4 + 6'(run_length) + 6'(group_size);

  // Where the group cannot pop as a whole, its newest level still pops alone by its own mask, under the same tests
  // as a group of one, and the older levels are read back. A lent newest level has left the set and does not pop.
  assign newest_empty = (newest_side & ~exit_next) == '0;

  always_comb begin
    newest_free = anchor_set[anchor_barrier] && barrier_valid[anchor_barrier] && !run_barriers[anchor_barrier]
               && point_barrier != anchor_barrier;
    for (int l = 0; l < 3; l++) begin
      if (level_known[l] && level_barrier[l] == anchor_barrier) begin
        newest_free = 1'b0;
      end
    end
  end

  assign newest_ready = (run_some ? run_ok : 1'b1) && anchor_valid && newest_free && newest_empty && !push_point
                     && !anchor_ready;
  assign newest_pop = collapse[4] && newest_ready;
  assign newest_depth = point_depth - 6'd5 - 6'(run_length);
  assign newest_below = point_depth >= 6'd5 + 6'(run_length);
  assign pops_four = pops_exactly[4] && !run_pop && !anchor_pop && !newest_pop;
  assign run_only = run_pop && !anchor_pop && !newest_pop;

  // every level of S pops once a departed level has passed by the run's test or the run pops
  always_comb begin
    set_pop = run_pop;
    for (int l = 0; l < 4; l++) begin
      set_pop = set_pop | (run_ok & departed_block & run_departed[l] & popped[l]);
    end
  end

  always_comb begin
    popped_departed = '0;
    for (int l = 0; l < 4; l++) begin
      popped_departed = popped_departed | ((8'b1 << chain_barrier[l]) & {8{popped[l] && departed_base[l]}});
    end
  end

  // A pop of one level more than the run holds lends the group's newest level to copy 2, and the rest of the group
  // stays below it. Its barrier leaves the set, and the anchor barrier keeps it for copy 2 until the sequencer
  // fills that copy. After that the newest level's barrier is not known, so a second such pop ends the group.
  assign group_lent = anchor_set_base[anchor_barrier_base] && (anchor_set_base & ~(8'b1 << anchor_barrier_base)) != '0;
  assign lend[0] = 1'b0;

  for (genvar k = 1; k < 5; k++) begin : g_lend
    assign lend[k] = run_length_base == 4'(k - 1) && group_lent;
  end

  // k pops bring the k newest run levels into the chain, where they stay departed
  always_comb begin
    write_run_length = '0;
    write_run_departed = '0;
    write_anchor_valid = 1'b0;
    write_anchor_set = anchor_set_base;
    for (int k = 0; k < 5; k++) begin
      if (k == 4 ? pops_four : pops_exactly[k]) begin
        write_run_length = run_length_base > 4'(k) ? run_length_base - 4'(k) : '0;
        write_anchor_valid = anchor_valid_base && (run_length_base >= 4'(k) || lend[k]);
        if (lend[k]) begin
          write_anchor_set = anchor_set_base & ~(8'b1 << anchor_barrier_base);
        end
        for (int p = 0; p < 4; p++) begin
          write_run_departed[p] = p + k <= 3 ? departed_base[(p + k) % 4] : run_length_base >= 4'(p + k - 3);
        end
      end
    end
    write_anchor_barrier = anchor_barrier_base;
    write_run_barriers = run_barriers_base & ~popped_departed;
    write_run_broken = run_broken_base & write_run_barriers;
    write_run_union = write_run_length == '0 && write_run_departed == '0 ? '0 : run_union_base;
    write_run_side = run_side_base;
    write_newest_side = newest_side_base;
    // once every barrier left in S has been broken, the threads that each BREAK took out leave the union
    if (write_run_broken != '0 && write_run_broken == write_run_barriers) begin
      write_run_union = write_run_union & ~run_side_base;
      write_run_broken = '0;
    end
    if (set_pop) begin
      write_run_length = '0;
      write_run_departed = '0;
      write_run_barriers = '0;
      write_run_union = '0;
      write_run_broken = '0;
    end
    if (run_pop || anchor_pop || newest_pop) begin
      write_anchor_valid = 1'b0;
    end
  end

  // new reconvergence top and copies
  logic [7:0]  popped_barriers;
  logic [7:0]  barrier_final;
  logic        new_point_valid;
  logic        new_point_arriving;
  logic [27:0] new_point_pc;
  logic [2:0]  new_point_barrier;
  logic        new_point_kind;
  logic [31:0] new_point_mask;
  logic [5:0]  new_point_depth;
  logic [31:0] wait_final;
  logic        promoted_test;

  always_comb begin
    popped_barriers = '0;
    for (int l = 0; l < 4; l++) begin
      popped_barriers = popped_barriers | ((8'b1 << chain_barrier[l]) & {8{popped[l] && chain_known[l]}});
    end
  end

  // a departed level that the sequencer has not filled has no barrier in the head, but S holds it
  assign barrier_final = barrier_after & ~popped_barriers & ~(run_barriers & {8{set_pop}})
                       & ~(anchor_set & {8{anchor_pop}}) & ~((8'b1 << anchor_barrier) & {8{newest_pop}});
  assign wait_final = wait_after & ~reconverged_mask;

  // the level that becomes the top after k pops, valid while the stack holds it
  logic [4:0]       uncovered_valid;
  logic [4:0][5:0]  uncovered_depth;
  logic [3:1]       promote_clear;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      uncovered_valid[k] = chain_valid[0] && chain_depth >= 6'(k);
      uncovered_depth[k] = chain_depth >= 6'(k) ? chain_depth - 6'(k) : '0;
    end
  end

  // the test of the level below a reconverged one sees W with that level's threads taken out
  for (genvar k = 1; k < 4; k++) begin : g_promote
    assign promote_clear[k] = (level_recon[k] & (~wait_after | level_recon[k-1])) == '0;
  end

  always_comb begin
    new_point_valid = 1'b0;
    new_point_arriving = 1'b0;
    new_point_depth = '0;
    new_point_pc = '0;
    new_point_barrier = '0;
    new_point_kind = 1'b0;
    new_point_mask = '0;
    promoted_test = 1'b0;
    for (int k = 0; k < 4; k++) begin
      new_point_valid = new_point_valid | (uncovered_valid[k] & pops_exactly[k]);
      new_point_depth = new_point_depth | (uncovered_depth[k] & {6{pops_exactly[k]}});
    end
    new_point_valid = new_point_valid | (uncovered_valid[4] & pops_four) | (chain_valid[0] & run_anchor & run_only)
                    | (chain_valid[0] & anchor_below & anchor_pop) | (chain_valid[0] & newest_below & newest_pop);
    new_point_depth = new_point_depth | (uncovered_depth[4] & {6{pops_four}})
                    | ((run_anchor ? run_depth : '0) & {6{run_only}})
                    | ((anchor_below ? anchor_depth : '0) & {6{anchor_pop}})
                    | ((newest_below ? newest_depth : '0) & {6{newest_pop}});
    for (int k = 1; k < 4; k++) begin
      new_point_arriving = new_point_arriving | (uncovered_valid[k] & !chain_known[k] & pops_exactly[k]);
    end
    new_point_arriving = new_point_arriving | (uncovered_valid[4] & pops_four) | (chain_valid[0] & run_anchor & run_only)
                       | (chain_valid[0] & anchor_below & anchor_pop) | (chain_valid[0] & newest_below & newest_pop);
    for (int k = 0; k < 4; k++) begin
      new_point_pc = new_point_pc | (chain_pc[k] & {28{pops_exactly[k]}});
      new_point_barrier = new_point_barrier | (chain_barrier[k] & {3{pops_exactly[k]}});
      new_point_kind = new_point_kind | (chain_kind[k] & pops_exactly[k]);
      new_point_mask = new_point_mask | (level_recon[k] & {32{pops_exactly[k]}});
    end
    for (int k = 1; k < 4; k++) begin
      promoted_test = promoted_test
                    | (reconverge_at[k-1] & uncovered_valid[k] & chain_known[k] & level_barrier_ok[k] & promote_clear[k]);
    end
  end

  // the copies after the pops, and after a push that moved the old top down
  always_comb begin
    for (int l = 0; l < 3; l++) begin
      write_level_known[l] = 1'b0;
      write_level_pc[l] = '0;
      write_level_barrier[l] = '0;
      write_level_kind[l] = 1'b0;
      write_level_mask[l] = '0;
      for (int source = 1; source < 4; source++) begin
        if (source > l) begin
          write_level_known[l] = write_level_known[l] | (chain_known[source] & pops_exactly[source-1-l]);
          write_level_pc[l] = write_level_pc[l] | (chain_pc[source] & {28{pops_exactly[source-1-l]}});
          write_level_barrier[l] = write_level_barrier[l] | (chain_barrier[source] & {3{pops_exactly[source-1-l]}});
          write_level_kind[l] = write_level_kind[l] | (chain_kind[source] & pops_exactly[source-1-l]);
          write_level_mask[l] = write_level_mask[l] | (chain_mask[source] & {32{pops_exactly[source-1-l]}});
        end
      end
    end
    if (c1_launch || last_live) begin
      write_level_known = '0;
    end
  end

  // split top and second entry after the operation, before the reconverged path
  logic        path_valid;
  logic [27:0] path_pc;
  logic [31:0] path_mask;
  logic        sibling_valid;
  logic [27:0] sibling_pc;
  logic [31:0] sibling_mask;
  logic        to_next;

  assign to_next = c1_launch || c1_bra && !covers || c1_yield && !yield_swap || bsync_pass || c1_warpsync && warpsync_pass || exit_keeps;

  always_comb begin
    path_valid = top_valid || c1_launch;
    path_pc = to_next ? c1_next_pc : bra_target ? c1_target_pc : yield_swap ? second_pc : top_pc;
    path_mask = c1_launch ? c1_mask : exit_keeps ? kept : yield_swap ? second_mask : top_mask;
    sibling_valid = yield_swap || second_valid && !c1_launch;
    sibling_pc = yield_swap ? c1_next_pc : second_pc;
    sibling_mask = yield_swap ? top_mask : second_mask;
    if (bra_diverge) begin
      path_valid = 1'b1;
      sibling_valid = 1'b1;
      if (majority_taken) begin
        path_pc = c1_target_pc;
        path_mask = c1_mask;
        sibling_pc = c1_next_pc;
        sibling_mask = kept;
      end else begin
        path_mask = kept;
        sibling_pc = c1_target_pc;
        sibling_mask = c1_mask;
      end
    end
    if (pop) begin
      path_valid = second_valid;
      path_pc = second_pc;
      path_mask = second_mask;
      sibling_valid = 1'b0;
      sibling_pc = '0;
      sibling_mask = '0;
    end
  end

  // the reconverged path goes on top after an operation that ended the path, or when no path is
  // left. one reached by a collapse, or after BREAK, BMOV in or an internal test goes below
  logic [3:0] top_from;
  logic [3:0] below_from;
  logic       place_top;
  logic       place_below;
  logic       push_second;
  logic       split_push;
  logic       split_pop;
  logic       split_full;
  logic       split_empty;

  for (genvar l = 0; l < 4; l++) begin : g_place
    logic on_top;

    assign on_top = l == 0 && path_ends || !path_valid;
    assign top_from[l] = reconverge_at[l] && on_top;
    assign below_from[l] = reconverge_at[l] && !on_top;
  end

  assign place_top = |top_from;
  assign place_below = |below_from;
  assign split_full = depth == MEMORY_FULL;
  assign split_empty = depth == '0;

  // each bus field is an AND-OR of the placements, whose selects come last. a popped top leaves the path equal
  // to the old second entry, so the entry below a path placed on top is always the path
  always_comb begin
    write_top_valid = (place_top || path_valid) && !last_live;
    write_top_pc = path_pc & {28{!place_top}};
    write_top_mask = path_mask & {32{!place_top}};
    write_second_valid = (place_top && path_valid || place_below || !reconverge && sibling_valid) && !last_live;
    write_second_pc = (path_pc & {28{place_top}}) | (sibling_pc & {28{!reconverge}});
    write_second_mask = (path_mask & {32{place_top}}) | (sibling_mask & {32{!reconverge}});
    for (int l = 0; l < 4; l++) begin
      write_top_pc = write_top_pc | (chain_pc[l] & {28{top_from[l]}});
      write_top_mask = write_top_mask | (level_recon[l] & {32{top_from[l]}});
      write_second_pc = write_second_pc | (chain_pc[l] & {28{below_from[l]}});
      write_second_mask = write_second_mask | (level_recon[l] & {32{below_from[l]}});
    end
  end

  // one split entry goes to memory at most: the old second below a divergence or below a
  // reconverged path that does not replace a popped top. a pop with a reconverged path leaves
  // the memory as it was
  assign push_second = second_valid && !pop && (bra_diverge || reconverge) && !last_live;
  assign split_push = push_second && !split_full;
  assign split_pop = pop && !reconverge && !split_empty && !last_live;

  assign write_second_arriving = split_pop;

  // the depth with and without a reconverged path, formed ahead of the collapse, which chooses last
  logic       split_room;
  logic [5:0] depth_reconverged;
  logic [5:0] depth_unreconverged;

  assign split_room = second_valid && !pop && !last_live && !split_full;

  always_comb begin
    if (c1_launch || last_live) begin
      depth_reconverged = '0;
      depth_unreconverged = '0;
    end else begin
      depth_reconverged = split_room ? depth + 6'd1 : depth;
      if (split_room && bra_diverge) begin
        depth_unreconverged = depth + 6'd1;
      end else if (pop && !split_empty) begin
        depth_unreconverged = depth - 6'd1;
      end else begin
        depth_unreconverged = depth;
      end
    end
  end

  assign write_split_depth = reconverge ? depth_reconverged : depth_unreconverged;

  // reconvergence top, masks and valid bits
  logic point_full;

  assign point_full = point_depth == MEMORY_FULL;

  always_comb begin
    write_recon_valid = new_point_valid;
    write_recon_arriving = new_point_arriving;
    write_recon_pc = new_point_pc;
    write_recon_barrier = new_point_barrier;
    write_recon_kind = new_point_kind;
    write_recon_depth = new_point_depth;
    write_recon_mask = new_point_mask;
    write_barrier_valid = barrier_final;
    write_wait_mask = wait_final;
    write_exit_mask = exit_next;
    if (c1_launch || last_live) begin
      write_recon_valid = 1'b0;
      write_recon_arriving = 1'b0;
      write_recon_depth = '0;
      write_recon_mask = '0;
      write_barrier_valid = '0;
      write_wait_mask = '0;
    end
    if (c1_launch) begin
      write_exit_mask = ~c1_mask;
    end
  end

  // retirement: an EXIT of the last live thread, or an operation that leaves both stacks empty
  logic retire;

  assign retire = active && !c1_launch && (last_live || !write_top_valid && !write_recon_valid);
  assign write_active = c1_launch || active && !retire;
  assign write_retiring = !c1_launch && (retiring || retire);

  assign write_select = c1_write_select & {LOCAL_WARPS{write_enable}};
  assign write_valid = write_enable;

  // a new path on top clears the pick's issued flag with the head write
  logic path_replaced;

  assign path_replaced = c1_launch || c1_bra || c1_bsync || c1_warpsync || c1_yield || c1_exit || place_top || retire;

  always_ff @(posedge clk) begin
    if (reset) begin
      reissue <= '0;
    end else begin
      reissue <= write_select & {LOCAL_WARPS{path_replaced}};
    end
  end

  // rows, levels and tests
  logic exit_changed;
  logic wait_changed;
  logic levels_moved;
  logic barrier_write;
  logic barrier_read;

  assign barrier_write = write_enable && (c1_bssy || warpsync_first || c1_break || c1_spill);
  assign barrier_read = c1_valid && !stall && c1_bmov_out && active;
  assign exit_changed = c1_launch || c1_exit;
  assign wait_changed = c1_launch || wait_set || reconverge || last_live;
  assign levels_moved = c1_launch || last_live || shifted || popped[0] || c1_break || c1_spill || push_point;

  assign exit_row_changed = write_select & {LOCAL_WARPS{exit_changed}};
  assign wait_row_changed = write_select & {LOCAL_WARPS{wait_changed}};
  assign level_changed = write_select & {LOCAL_WARPS{levels_moved || barrier_write}};
  assign test_request = write_select & {LOCAL_WARPS{promoted_test && !last_live}};

  // thread count of the top for the majority choice
  // a warp's count is formed over the two cycles after its top changes, from its own flops.
  // its next branch cannot come sooner, since the path must first be issued
  logic [LOCAL_WARPS-1:0] count_select;
  logic [LOCAL_WARPS-1:0] count_sum_select;
  logic [31:0]            count_mask;
  logic [3:0][3:0]        count_bytes;

  // no write is enabled in reset, so the selects clear without a reset of their own
  (* keep *)
  always_ff @(posedge clk) begin
    count_select <= write_select & {LOCAL_WARPS{path_replaced}};
  end

  always_comb begin
    count_mask = '0;
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      count_mask = count_mask | (head_top_mask[w] & {32{count_select[w]}});
    end
  end

  always_ff @(posedge clk) begin
    count_sum_select <= count_select;
    for (int part = 0; part < 4; part++) begin
      count_bytes[part] <= 4'($countones(count_mask[8*part +: 8]));
    end
  end

  logic [5:0] count_sum;

  assign count_sum = 6'(count_bytes[0]) + 6'(count_bytes[1]) + 6'(count_bytes[2]) + 6'(count_bytes[3]);

  always_ff @(posedge clk) begin
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      if (reset) begin
        top_half_count[w] <= '0;
      end else if (count_sum_select[w]) begin
        top_half_count[w] <= 5'((count_sum + 6'd1) >> 1);
      end
    end
  end

  assign top_count_ready = ~(count_select | count_sum_select);

  // C1 outcome for C2
  // a spill-out credit goes with the barrier read, so a BMOV_OUT dropped as malformed takes none
  assign spill_take = barrier_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      c2_split_enable <= 1'b0;
      c2_recon_write <= 1'b0;
      c2_barrier_write <= 1'b0;
      c2_barrier_read <= 1'b0;
    end else begin
      c2_split_enable <= write_enable && (split_push || split_pop);
      c2_recon_write <= write_enable && shifted;
      c2_barrier_write <= barrier_write;
      c2_barrier_read <= barrier_read;
    end
  end

  always_ff @(posedge clk) begin
    c2_warp <= c1_warp;
    c2_split_write <= split_push;
    c2_split_depth <= split_push ? depth[4:0] : depth[4:0] - 5'd1;
    c2_split_pc <= second_pc;
    c2_split_mask <= second_mask;
    c2_recon_depth <= point_depth[4:0];
    c2_recon_pc <= point_pc;
    c2_recon_barrier <= point_barrier;
    c2_recon_kind <= point_kind;
    c2_barrier_index <= c1_barrier;
    c2_barrier_bssy <= c1_bssy;
    c2_barrier_break <= c1_break;
    c2_top_mask <= top_mask;
    c2_mask <= c1_break ? taken : warpsync_first ? point_mask : c1_mask;
  end

  // errors
  always_ff @(posedge clk) begin
    if (reset) begin
      error_overflow <= 1'b0;
      error_malformed <= 1'b0;
      error_barrier <= 1'b0;
    end else begin
      error_overflow <= write_enable && (push_second && split_full || push_point && point_valid && point_full);
      error_malformed <= c1_valid && !stall && !legal && !c1_internal
                      || write_enable && ((c1_bra || c1_break || c1_exit) && c1_clipped || c1_warpsync && !((top_mask & ~c1_mask) == '0));
      error_barrier <= write_enable && push_point && |(barrier_valid & c1_barrier_select);
    end
  end

  always_ff @(posedge clk) begin
    error_warp <= {1'(HALF), c1_warp};
  end

endmodule
