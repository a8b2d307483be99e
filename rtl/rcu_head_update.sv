module rcu_head_update #(
  parameter int HALF = 0,
  parameter int LOCAL_WARPS = 16,
  parameter int READ_COPIES = 8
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
  input  logic [LOCAL_WARPS-1:0]                  c1_stall_select,
  input  logic [LOCAL_WARPS-1:0]                  c1_write_select,
  input  logic [2:0]                              c1_barrier,
  input  logic [7:0]                              c1_barrier_select,
  input  logic [31:0]                             c1_mask,
  input  logic [27:0]                             c1_next_pc,
  input  logic [27:0]                             c1_target_pc,
  input  logic                                    c1_mask_nonzero,
  input  logic [4:0]                              c1_count_low,
  input  logic [4:0]                              c1_count_high,
  input  logic [4:0]                              c1_half_count,
  input  logic                                    c1_test,
  input  logic                                    c1_empty,
  input  logic                                    c1_covers,
  input  logic                                    c1_clip,
  input  logic                                    c1_clipped,
  input  logic                                    c1_yield_ready,
  input  logic                                    c1_warpsync_match,
  input  logic                                    c1_break_hits,
  input  logic                                    c1_point_valid,
  input  logic                                    c1_top_valid,
  input  logic                                    c1_point_deep,
  input  logic                                    c1_stale,
  input  logic                                    c1_warpsync_data,
  input  logic                                    c1_warpsync_apply,
  input  logic                                    c1_spill_wait,
  output logic                                    c1_applied,
  output logic [31:0]                             clip_mask,
  output logic                                    forward_empty,
  output logic                                    forward_point_deep,
  input  logic                                    spill_credits_ok,
  output logic                                    spill_take,
  output logic                                    spill_in_take,
  output logic                                    internal_done,

  // head flops
  input  logic [LOCAL_WARPS-1:0]                  head_top_valid,
  input  logic [LOCAL_WARPS-1:0][27:0]            head_top_pc,
  input  logic [LOCAL_WARPS-1:0][31:0]            head_top_mask,
  input  logic [LOCAL_WARPS-1:0]                  head_second_valid,
  input  logic [LOCAL_WARPS-1:0][27:0]            head_second_pc,
  input  logic [LOCAL_WARPS-1:0][31:0]            head_second_mask,
  input  logic [LOCAL_WARPS-1:0]                  head_second_arriving,
  input  logic [LOCAL_WARPS-1:0][5:0]             head_split_depth,
  input  logic [LOCAL_WARPS-1:0]                  head_recon_valid,
  input  logic [LOCAL_WARPS-1:0][27:0]            head_recon_pc,
  input  logic [LOCAL_WARPS-1:0][2:0]             head_recon_barrier,
  input  logic [LOCAL_WARPS-1:0]                  head_recon_kind,
  input  logic [LOCAL_WARPS-1:0][5:0]             head_recon_depth,
  input  logic [LOCAL_WARPS-1:0][7:0]             head_barrier_valid,
  input  logic [LOCAL_WARPS-1:0][31:0]            head_recon_mask,
  input  logic [LOCAL_WARPS-1:0][31:0]            head_pending_mask,
  input  logic [LOCAL_WARPS-1:0]                  head_wait_clean,
  input  logic [LOCAL_WARPS-1:0]                  head_active,
  input  logic [LOCAL_WARPS-1:0]                  head_retiring,
  input  logic [LOCAL_WARPS-1:0]                  head_refill_busy,
  input  logic [LOCAL_WARPS-1:0]                  issued,

  // other inputs
  input  logic [31:0]                             exit_read_data,
  input  logic                                    queue_free_two,

  // head write port
  output logic [LOCAL_WARPS-1:0]                  write_select,
  output logic                                    write_top_valid,
  output logic [27:0]                             write_top_pc,
  output logic [31:0]                             write_top_mask,
  output logic                                    write_second_valid,
  output logic [27:0]                             write_second_pc,
  output logic [31:0]                             write_second_mask,
  output logic                                    write_second_arriving,
  output logic [5:0]                              write_split_depth,
  output logic                                    write_recon_valid,
  output logic [27:0]                             write_recon_pc,
  output logic [2:0]                              write_recon_barrier,
  output logic                                    write_recon_kind,
  output logic [5:0]                              write_recon_depth,
  output logic [7:0]                              write_barrier_valid,
  output logic [31:0]                             write_recon_mask,
  output logic [31:0]                             write_pending_mask,
  output logic                                    write_wait_clean,
  output logic                                    write_active,
  output logic                                    write_retiring,
  output logic                                    write_refill_busy,
  output logic [LOCAL_WARPS-1:0]                  reissue,

  // thread count of each warp's top, halved and rounded up
  output logic [LOCAL_WARPS-1:0][4:0]             top_half_count,
  output logic [LOCAL_WARPS-1:0]                  top_count_ready,

  // C1 outcome registered for C2
  output logic [3:0]                              c2_warp,
  output logic                                    c2_split_enable,
  output logic                                    c2_split_write,
  output logic [4:0]                              c2_split_depth,
  output logic [27:0]                             c2_split_pc,
  output logic [31:0]                             c2_split_mask,
  output logic                                    c2_recon_enable,
  output logic                                    c2_recon_write,
  output logic [4:0]                              c2_recon_depth,
  output logic [27:0]                             c2_recon_pc,
  output logic [2:0]                              c2_recon_barrier,
  output logic                                    c2_recon_kind,
  output logic                                    c2_barrier_write,
  output logic                                    c2_barrier_read,
  output logic [2:0]                              c2_barrier_index,
  output logic                                    c2_barrier_bssy,
  output logic                                    c2_barrier_spill,
  output logic                                    c2_barrier_break,
  output logic [31:0]                             c2_top_mask,
  output logic [31:0]                             c2_mask,
  output logic                                    c2_exit_write,
  output logic                                    c2_exit_launch,
  output logic                                    c2_wait_write,
  output logic                                    c2_wait_arrive,
  output logic                                    c2_wait_depart,
  output logic                                    c2_wait_clean,
  output logic [31:0]                             c2_recon_mask,
  output logic                                    c2_job_enable,
  output logic                                    c2_job_masks_only,
  output logic [1:0]                              queue_writes_next,

  // errors
  output logic                                    error_overflow,
  output logic                                    error_malformed,
  output logic                                    error_barrier,
  output logic [4:0]                              error_warp
);

  localparam logic [5:0] MEMORY_FULL = 6'd32;

  // select copies by field group
  localparam int COPY_TOP_MASK = 0;
  localparam int COPY_TOP_PC = 1;
  localparam int COPY_SECOND_MASK = 2;
  localparam int COPY_SECOND_PC = 3;
  localparam int COPY_PENDING = 4;
  localparam int COPY_RECON = 5;
  localparam int COPY_POINT = 6;
  localparam int COPY_STATE = 7;

  // selected head, one-hot AND-OR
  logic        top_valid;
  logic [27:0] top_pc;
  logic [31:0] top_mask;
  logic        second_valid;
  logic [27:0] second_pc;
  logic [31:0] second_mask;
  logic [5:0]  depth;
  logic        point_valid;
  logic [27:0] point_pc;
  logic [2:0]  point_barrier;
  logic        point_kind;
  logic [5:0]  point_depth;
  logic [7:0]  barrier_valid;
  logic [31:0] recon_mask;
  logic [31:0] pending_mask;
  logic        wait_clean;
  logic        active;
  logic        retiring;
  logic        warp_issued;
  logic        split_empty;
  logic        split_full;
  logic        point_empty;
  logic        point_full;

  // depth tests on each warp's own flops, so that only their outcome passes the mux
  logic [LOCAL_WARPS-1:0] warp_split_empty;
  logic [LOCAL_WARPS-1:0] warp_split_full;
  logic [LOCAL_WARPS-1:0] warp_point_empty;
  logic [LOCAL_WARPS-1:0] warp_point_full;

  for (genvar w = 0; w < LOCAL_WARPS; w++) begin : g_depth
    assign warp_split_empty[w] = head_split_depth[w] == '0;
    assign warp_split_full[w] = head_split_depth[w] == MEMORY_FULL;
    assign warp_point_empty[w] = head_recon_depth[w] == '0;
    assign warp_point_full[w] = head_recon_depth[w] == MEMORY_FULL;
  end

  always_comb begin
    top_valid = 1'b0;
    top_pc = '0;
    top_mask = '0;
    second_valid = 1'b0;
    second_pc = '0;
    second_mask = '0;
    depth = '0;
    point_valid = 1'b0;
    point_pc = '0;
    point_barrier = '0;
    point_kind = 1'b0;
    point_depth = '0;
    barrier_valid = '0;
    recon_mask = '0;
    pending_mask = '0;
    wait_clean = 1'b0;
    active = 1'b0;
    retiring = 1'b0;
    warp_issued = 1'b0;
    split_empty = 1'b0;
    split_full = 1'b0;
    point_empty = 1'b0;
    point_full = 1'b0;
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      top_valid = top_valid | (head_top_valid[w] & c1_read_select[COPY_TOP_MASK][w]);
      top_mask = top_mask | (head_top_mask[w] & {32{c1_read_select[COPY_TOP_MASK][w]}});
      top_pc = top_pc | (head_top_pc[w] & {28{c1_read_select[COPY_TOP_PC][w]}});
      second_valid = second_valid | (head_second_valid[w] & c1_read_select[COPY_SECOND_MASK][w]);
      second_mask = second_mask | (head_second_mask[w] & {32{c1_read_select[COPY_SECOND_MASK][w]}});
      second_pc = second_pc | (head_second_pc[w] & {28{c1_read_select[COPY_SECOND_PC][w]}});
      pending_mask = pending_mask | (head_pending_mask[w] & {32{c1_read_select[COPY_PENDING][w]}});
      recon_mask = recon_mask | (head_recon_mask[w] & {32{c1_read_select[COPY_RECON][w]}});
      point_valid = point_valid | (head_recon_valid[w] & c1_read_select[COPY_POINT][w]);
      point_pc = point_pc | (head_recon_pc[w] & {28{c1_read_select[COPY_POINT][w]}});
      point_barrier = point_barrier | (head_recon_barrier[w] & {3{c1_read_select[COPY_POINT][w]}});
      point_kind = point_kind | (head_recon_kind[w] & c1_read_select[COPY_POINT][w]);
      depth = depth | (head_split_depth[w] & {6{c1_read_select[COPY_STATE][w]}});
      point_depth = point_depth | (head_recon_depth[w] & {6{c1_read_select[COPY_STATE][w]}});
      barrier_valid = barrier_valid | (head_barrier_valid[w] & {8{c1_read_select[COPY_STATE][w]}});
      wait_clean = wait_clean | (head_wait_clean[w] & c1_read_select[COPY_STATE][w]);
      active = active | (head_active[w] & c1_read_select[COPY_STATE][w]);
      retiring = retiring | (head_retiring[w] & c1_read_select[COPY_STATE][w]);
      warp_issued = warp_issued | (issued[w] & c1_read_select[COPY_STATE][w]);
      split_empty = split_empty | (warp_split_empty[w] & c1_read_select[COPY_STATE][w]);
      split_full = split_full | (warp_split_full[w] & c1_read_select[COPY_STATE][w]);
      point_empty = point_empty | (warp_point_empty[w] & c1_read_select[COPY_STATE][w]);
      point_full = point_full | (warp_point_full[w] & c1_read_select[COPY_STATE][w]);
    end
  end

  // stalls and legality
  logic warp_busy;
  logic warp_arriving;
  logic stall;
  logic launch_legal;
  logic legal;
  logic write_enable;

  assign warp_busy = |(head_refill_busy & c1_stall_select);
  assign warp_arriving = |(head_second_arriving & c1_stall_select);
  assign stall = ((c1_result && !c1_drop) || c1_spill) && (warp_busy || warp_arriving)
              || c1_internal && warp_arriving
              || c1_result && (c1_stale || c1_clip || c1_spill_wait)
              || c1_warpsync && !c1_warpsync_apply
              || c1_exit && !queue_free_two
              || c1_bmov_out && !spill_credits_ok;
  assign c1_applied = c1_valid && !stall;
  assign spill_in_take = c1_applied && c1_spill;
  assign internal_done = c1_applied && c1_internal;

  assign launch_legal = (!active && !retiring || retiring && warp_issued) && c1_mask_nonzero;
  assign legal = c1_result && !c1_drop && (c1_launch ? launch_legal : active) || c1_spill && active || c1_internal;
  assign write_enable = c1_applied && legal;

  // a branch, BREAK or EXIT reaches C1 with its mask inside the running path, so the taken
  // threads are the mask itself
  logic [31:0] kept;

  assign clip_mask = c1_mask & top_mask;
  assign forward_empty = top_mask == '0;
  assign forward_point_deep = write_recon_depth != '0;
  assign kept = top_mask & ~c1_mask;

  // WARPSYNC: the exit row arrives in its second C1 cycle, and what it decides is held for the
  // third, in which the head is written
  logic [31:0] warpsync_live;
  logic        warpsync_pass;
  logic        warpsync_first;
  logic        warpsync_later;

  always_ff @(posedge clk) begin
    if (c1_warpsync_data) begin
      warpsync_live <= (c1_mask | top_mask) & ~exit_read_data;
      warpsync_pass <= (c1_mask & ~exit_read_data & ~top_mask) == '0;
      warpsync_first <= (c1_mask & ~exit_read_data & ~top_mask) != '0 && !c1_warpsync_match;
      warpsync_later <= (c1_mask & ~exit_read_data & ~top_mask) != '0 && c1_warpsync_match;
    end
  end

  // operation cases
  logic majority_taken;
  logic bra_diverge;
  logic bra_target;
  logic exit_keeps;
  logic warpsync_passes;
  logic warpsync_first_now;
  logic bsync_pass;
  logic arrive;
  logic wait_set;
  logic pop;
  logic break_hits;
  logic spill_hits;
  logic yield_swap;
  logic removes_mask;
  logic path_ends;

  // the taken path goes on top when the counts are equal
  assign majority_taken = 6'(c1_count_low) + 6'(c1_count_high) >= 6'(c1_half_count);
  assign bra_target = c1_bra && c1_covers;
  assign bra_diverge = c1_bra && !c1_covers && c1_mask_nonzero;
  assign exit_keeps = c1_exit && !c1_covers;

  assign warpsync_passes = c1_warpsync && warpsync_pass;
  assign warpsync_first_now = c1_warpsync && warpsync_first;

  assign bsync_pass = c1_bsync && !c1_point_valid;
  assign arrive = c1_bsync && c1_point_valid || c1_warpsync && warpsync_later;
  assign wait_set = arrive || warpsync_first_now;
  assign pop = wait_set || c1_exit && c1_covers;
  assign break_hits = c1_break && c1_break_hits;
  assign spill_hits = c1_spill && point_valid && point_barrier == c1_barrier;
  assign yield_swap = c1_yield && c1_yield_ready;
  assign removes_mask = c1_exit || break_hits;
  assign path_ends = c1_bsync || c1_warpsync || c1_exit;

  // reconvergence test, from the decisions formed in C0
  logic test_pass;
  logic push_reconverged;
  logic on_top;
  logic below;
  logic point_refill;

  assign test_pass = (c1_bsync || c1_exit || c1_break || c1_internal || c1_warpsync && warpsync_later) && c1_test;
  assign push_reconverged = test_pass && !c1_empty;
  assign on_top = push_reconverged && (path_ends || !c1_top_valid);
  assign below = push_reconverged && !path_ends && c1_top_valid;
  assign point_refill = test_pass && c1_point_deep;

  // reconvergence and pending masks after the operation
  logic [31:0] operation_recon_mask;
  logic [31:0] operation_pending_mask;

  always_comb begin
    if (c1_bssy) begin
      operation_recon_mask = top_mask;
      operation_pending_mask = top_mask;
    end else if (warpsync_first_now) begin
      operation_recon_mask = warpsync_live;
      operation_pending_mask = warpsync_live & ~top_mask;
    end else if (arrive) begin
      operation_recon_mask = recon_mask;
      operation_pending_mask = pending_mask & ~top_mask;
    end else if (removes_mask) begin
      operation_recon_mask = recon_mask & ~c1_mask;
      operation_pending_mask = pending_mask & ~c1_mask;
    end else begin
      operation_recon_mask = recon_mask;
      operation_pending_mask = pending_mask;
    end
  end

  // split top and second entry after the operation
  // the running path is formed first and the reconvergence outcome picks last, so the
  // majority count and the test each meet the data only at the final choices
  logic        path_valid;
  logic [27:0] path_pc;
  logic [31:0] path_mask;
  logic        sibling_valid;
  logic [27:0] sibling_pc;
  logic [31:0] sibling_mask;
  logic [27:0] other_pc;
  logic [31:0] other_mask;
  logic [27:0] other_sibling_pc;
  logic [31:0] other_sibling_mask;
  logic        other_sibling_valid;
  logic        to_next;

  assign to_next = c1_launch || c1_bra && !c1_covers || c1_yield && !yield_swap || bsync_pass || warpsync_passes || exit_keeps;
  assign other_pc = to_next ? c1_next_pc : bra_target ? c1_target_pc : yield_swap ? second_pc : top_pc;
  assign other_mask = c1_launch ? c1_mask : exit_keeps ? kept : yield_swap ? second_mask : top_mask;
  assign other_sibling_valid = yield_swap || second_valid && !c1_launch;
  assign other_sibling_pc = yield_swap ? c1_next_pc : c1_launch ? '0 : second_pc;
  assign other_sibling_mask = yield_swap ? top_mask : c1_launch ? '0 : second_mask;

  always_comb begin
    path_valid = top_valid || c1_launch || bra_diverge;
    path_pc = other_pc;
    path_mask = other_mask;
    sibling_valid = other_sibling_valid;
    sibling_pc = other_sibling_pc;
    sibling_mask = other_sibling_mask;
    if (bra_diverge) begin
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
  end

  always_comb begin
    if (on_top) begin
      write_top_valid = 1'b1;
      write_top_pc = point_pc;
      write_top_mask = removes_mask ? recon_mask & ~c1_mask : recon_mask;
    end else if (pop) begin
      write_top_valid = second_valid;
      write_top_pc = second_pc;
      write_top_mask = second_mask;
    end else begin
      write_top_valid = path_valid;
      write_top_pc = path_pc;
      write_top_mask = path_mask;
    end
  end

  // with R on top and no pop, the running path goes below it: the kept threads of an EXIT, or
  // the empty top of a warp that had no running path
  always_comb begin
    if (on_top && pop) begin
      write_second_valid = second_valid;
      write_second_pc = second_pc;
      write_second_mask = second_mask;
    end else if (on_top) begin
      write_second_valid = top_valid;
      write_second_pc = exit_keeps ? c1_next_pc : top_pc;
      write_second_mask = exit_keeps ? kept : top_mask;
    end else if (below) begin
      write_second_valid = 1'b1;
      write_second_pc = point_pc;
      write_second_mask = operation_recon_mask;
    end else if (pop) begin
      write_second_valid = 1'b0;
      write_second_pc = '0;
      write_second_mask = '0;
    end else begin
      write_second_valid = sibling_valid;
      write_second_pc = sibling_pc;
      write_second_mask = sibling_mask;
    end
  end

  // split stack after the operation and the reconvergence push
  logic push_second;
  logic split_push;
  logic split_pop;

  assign push_second = second_valid && (on_top && !pop || below || bra_diverge);
  assign split_push = push_second && !split_full;
  assign split_pop = pop && !on_top && !split_empty;

  assign write_second_arriving = split_pop;

  logic [5:0] depth_up;
  logic [5:0] depth_down;

  assign depth_up = depth + 6'd1;
  assign depth_down = depth - 6'd1;
  assign write_split_depth = depth_up & {6{split_push && !c1_launch}}
                           | depth_down & {6{split_pop && !c1_launch}}
                           | depth & {6{!split_push && !split_pop && !c1_launch}};

  // reconvergence stack
  logic push_point;
  logic point_push;

  assign push_point = (c1_bssy || warpsync_first_now) && point_valid;
  assign point_push = push_point && !point_full;

  always_comb begin
    if (c1_bssy) begin
      write_recon_valid = 1'b1;
      write_recon_pc = c1_target_pc;
      write_recon_barrier = c1_barrier;
      write_recon_kind = 1'b0;
    end else if (warpsync_first_now) begin
      write_recon_valid = 1'b1;
      write_recon_pc = c1_next_pc;
      write_recon_barrier = c1_barrier;
      write_recon_kind = 1'b1;
    end else if (c1_launch || test_pass) begin
      write_recon_valid = 1'b0;
      write_recon_pc = '0;
      write_recon_barrier = '0;
      write_recon_kind = 1'b0;
    end else begin
      write_recon_valid = point_valid;
      write_recon_pc = point_pc;
      write_recon_barrier = point_barrier;
      write_recon_kind = point_kind;
    end
  end

  logic [5:0] point_depth_up;
  logic [5:0] point_depth_down;

  assign point_depth_up = point_depth + 6'd1;
  assign point_depth_down = point_depth - 6'd1;
  assign write_recon_depth = point_depth_up & {6{point_push && !c1_launch}}
                           | point_depth_down & {6{point_refill && !point_push && !c1_launch}}
                           | point_depth & {6{!point_push && !point_refill && !c1_launch}};

  always_comb begin
    if (c1_launch || test_pass) begin
      write_recon_mask = '0;
      write_pending_mask = '0;
    end else begin
      write_recon_mask = operation_recon_mask;
      write_pending_mask = operation_pending_mask;
    end
  end

  always_comb begin
    write_barrier_valid = barrier_valid;
    if (c1_bssy || warpsync_first_now || c1_spill) begin
      write_barrier_valid = barrier_valid | c1_barrier_select;
    end else if (c1_bmov_out) begin
      write_barrier_valid = barrier_valid & ~c1_barrier_select;
    end else if (test_pass) begin
      write_barrier_valid = barrier_valid & ~(8'b1 << point_barrier);
    end
    if (c1_launch) begin
      write_barrier_valid = '0;
    end
  end

  assign write_refill_busy = point_refill || spill_hits;
  assign write_wait_clean = c1_launch || wait_clean && !wait_set;

  // retirement
  // both stacks end empty only when the running path is popped, or a test finds no path,
  // with nothing below it, so this is formed from the head instead of the new fields
  logic retire;

  assign retire = active && !c1_launch && !warpsync_first_now && (pop || c1_internal && !c1_top_valid) && !second_valid && split_empty
               && point_empty && (test_pass ? c1_empty : !point_valid);
  assign write_active = c1_launch || active && !retire;
  assign write_retiring = !c1_launch && (retiring || retire);

  assign write_select = c1_write_select & {LOCAL_WARPS{write_enable}};

  // a new path on top clears the pick's issued flag with the head write
  logic path_replaced;

  assign path_replaced = c1_launch || c1_bra || c1_bsync || c1_warpsync || c1_yield || c1_exit || on_top || retire;

  always_ff @(posedge clk) begin
    if (reset) begin
      reissue <= '0;
    end else begin
      reissue <= write_select & {LOCAL_WARPS{path_replaced}};
    end
  end

  // thread count of the top for the majority choice
  // a warp's count is formed over the two cycles after its top changes, from its own flops.
  // its next branch cannot come sooner, since the path must first be issued, and C0 waits
  // for the count otherwise
  logic [LOCAL_WARPS-1:0] count_select;
  logic [LOCAL_WARPS-1:0] count_sum_select;
  logic [31:0]            count_mask;
  logic [3:0][3:0]        count_bytes;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      count_select <= '0;
    end else begin
      count_select <= write_select & {LOCAL_WARPS{path_replaced}};
    end
  end

  always_comb begin
    count_mask = '0;
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      count_mask = count_mask | (head_top_mask[w] & {32{count_select[w]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_sum_select <= '0;
    end else begin
      count_sum_select <= count_select;
    end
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
  // data fields load every cycle and only the enables wait for the outcome, so C2 builds the
  // macro commands, queue entries and jobs from flops one cycle after C1
  logic        barrier_write;
  logic        barrier_read;
  logic        exit_write;
  logic        wait_write;

  assign barrier_write = write_enable && (c1_bssy || warpsync_first_now || c1_break || c1_spill);
  assign barrier_read = c1_applied && c1_bmov_out && active;
  assign exit_write = write_enable && (c1_launch || c1_exit);
  assign wait_write = write_enable && (wait_set || push_reconverged && !wait_clean);

  // a spill-out credit goes with the barrier read, so a BMOV_OUT dropped as malformed takes none.
  // the read is formed apart from the write enable, whose LAUNCH check waits for the pick
  assign spill_take = barrier_read;
  assign queue_writes_next = 2'(exit_write) + 2'(wait_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      c2_split_enable <= 1'b0;
      c2_recon_enable <= 1'b0;
      c2_barrier_write <= 1'b0;
      c2_barrier_read <= 1'b0;
      c2_exit_write <= 1'b0;
      c2_wait_write <= 1'b0;
      c2_job_enable <= 1'b0;
    end else begin
      c2_split_enable <= write_enable && (split_push || split_pop);
      c2_recon_enable <= write_enable && (point_push || point_refill);
      c2_barrier_write <= barrier_write;
      c2_barrier_read <= barrier_read;
      c2_exit_write <= exit_write;
      c2_wait_write <= wait_write;
      c2_job_enable <= write_enable && (point_refill || spill_hits);
    end
  end

  always_ff @(posedge clk) begin
    c2_warp <= c1_warp;
    c2_split_write <= split_push;
    c2_split_depth <= split_push ? depth[4:0] : depth[4:0] - 5'd1;
    c2_split_pc <= second_pc;
    c2_split_mask <= second_mask;
    c2_recon_write <= point_push;
    c2_recon_depth <= point_push ? point_depth[4:0] : point_depth[4:0] - 5'd1;
    c2_recon_pc <= point_pc;
    c2_recon_barrier <= point_barrier;
    c2_recon_kind <= point_kind;
    c2_barrier_index <= c1_barrier;
    c2_barrier_bssy <= c1_bssy;
    c2_barrier_spill <= c1_spill;
    c2_barrier_break <= c1_break;
    c2_top_mask <= top_mask;
    c2_mask <= c1_mask;
    c2_exit_launch <= c1_launch;
    c2_wait_arrive <= wait_set;
    c2_wait_depart <= test_pass;
    c2_wait_clean <= wait_clean;
    c2_recon_mask <= operation_recon_mask;
    c2_job_masks_only <= spill_hits;
  end

  // errors
  logic top_outside_mask;

  assign top_outside_mask = !c1_covers;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_overflow <= 1'b0;
      error_malformed <= 1'b0;
      error_barrier <= 1'b0;
    end else begin
      error_overflow <= write_enable && (push_second && split_full || push_point && point_full);
      error_malformed <= c1_applied && !legal && !c1_internal
                      || write_enable && ((c1_bra || c1_break || c1_exit) && c1_clipped || c1_warpsync && top_outside_mask);
      error_barrier <= write_enable && (c1_bssy || warpsync_first_now) && |(barrier_valid & c1_barrier_select);
    end
  end

  always_ff @(posedge clk) begin
    error_warp <= {1'(HALF), c1_warp};
  end

endmodule
