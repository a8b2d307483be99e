module rcu_head_update #(
  parameter int HALF = 0,
  parameter int LOCAL_WARPS = 16
) (
  input  logic                         clk,
  input  logic                         reset,

  // operation in C1
  input  logic                         c1_valid,
  input  logic                         c1_result,
  input  logic                         c1_spill,
  input  logic                         c1_internal,
  input  logic                         c1_drop,
  input  logic                         c1_launch,
  input  logic                         c1_bra,
  input  logic                         c1_bssy,
  input  logic                         c1_bsync,
  input  logic                         c1_warpsync,
  input  logic                         c1_break,
  input  logic                         c1_yield,
  input  logic                         c1_exit,
  input  logic                         c1_bmov_out,
  input  logic [3:0]                   c1_warp,
  input  logic [LOCAL_WARPS-1:0]       c1_warp_select,
  input  logic [LOCAL_WARPS-1:0]       c1_stall_select,
  input  logic [2:0]                   c1_barrier,
  input  logic [7:0]                   c1_barrier_select,
  input  logic [31:0]                  c1_mask,
  input  logic [27:0]                  c1_next_pc,
  input  logic [27:0]                  c1_target_pc,
  input  logic                         c1_mask_nonzero,
  input  logic                         c1_covers_top,
  input  logic                         c1_misses_top,
  input  logic [4:0]                   c1_taken_low,
  input  logic [4:0]                   c1_taken_high,
  input  logic [4:0]                   c1_kept_low,
  input  logic [4:0]                   c1_kept_high,
  input  logic                         c1_stale,
  input  logic                         c1_exit_ready,
  output logic                         c1_applied,
  input  logic                         spill_credits_ok,
  output logic                         spill_take,
  output logic                         spill_in_take,
  output logic                         internal_done,

  // head flops
  input  logic [LOCAL_WARPS-1:0]       head_top_valid,
  input  logic [LOCAL_WARPS-1:0][27:0] head_top_pc,
  input  logic [LOCAL_WARPS-1:0][31:0] head_top_mask,
  input  logic [LOCAL_WARPS-1:0]       head_second_valid,
  input  logic [LOCAL_WARPS-1:0][27:0] head_second_pc,
  input  logic [LOCAL_WARPS-1:0][31:0] head_second_mask,
  input  logic [LOCAL_WARPS-1:0]       head_second_arriving,
  input  logic [LOCAL_WARPS-1:0][5:0]  head_split_depth,
  input  logic [LOCAL_WARPS-1:0]       head_recon_valid,
  input  logic [LOCAL_WARPS-1:0][27:0] head_recon_pc,
  input  logic [LOCAL_WARPS-1:0][2:0]  head_recon_barrier,
  input  logic [LOCAL_WARPS-1:0]       head_recon_kind,
  input  logic [LOCAL_WARPS-1:0][5:0]  head_recon_depth,
  input  logic [LOCAL_WARPS-1:0][7:0]  head_barrier_valid,
  input  logic [LOCAL_WARPS-1:0][31:0] head_recon_mask,
  input  logic [LOCAL_WARPS-1:0][31:0] head_pending_mask,
  input  logic [LOCAL_WARPS-1:0]       head_wait_clean,
  input  logic [LOCAL_WARPS-1:0]       head_active,
  input  logic [LOCAL_WARPS-1:0]       head_retiring,
  input  logic [LOCAL_WARPS-1:0]       head_refill_busy,
  input  logic [LOCAL_WARPS-1:0]       issued,

  // other inputs
  input  logic [31:0]                  exit_read_data,
  input  logic                         queue_free_two,

  // head write port
  output logic [LOCAL_WARPS-1:0]       write_select,
  output logic                         write_top_valid,
  output logic [27:0]                  write_top_pc,
  output logic [31:0]                  write_top_mask,
  output logic                         write_second_valid,
  output logic [27:0]                  write_second_pc,
  output logic [31:0]                  write_second_mask,
  output logic                         write_second_arriving,
  output logic [5:0]                   write_split_depth,
  output logic                         write_recon_valid,
  output logic [27:0]                  write_recon_pc,
  output logic [2:0]                   write_recon_barrier,
  output logic                         write_recon_kind,
  output logic [5:0]                   write_recon_depth,
  output logic [7:0]                   write_barrier_valid,
  output logic [31:0]                  write_recon_mask,
  output logic [31:0]                  write_pending_mask,
  output logic                         write_wait_clean,
  output logic                         write_active,
  output logic                         write_retiring,
  output logic                         write_refill_busy,
  output logic [LOCAL_WARPS-1:0]       reissue,

  // C2 commands
  output logic                         split_enable,
  output logic                         split_write,
  output logic [4:0]                   split_depth,
  output logic [27:0]                  split_pc,
  output logic [31:0]                  split_mask,
  output logic                         recon_enable,
  output logic                         recon_write,
  output logic [4:0]                   recon_depth,
  output logic [27:0]                  recon_pc,
  output logic [2:0]                   recon_barrier,
  output logic                         recon_kind,
  output logic                         barrier_write,
  output logic                         barrier_read,
  output logic                         barrier_read_claim,
  output logic [31:0]                  barrier_data,
  output logic [31:0]                  barrier_mask,
  output logic                         exit_write,
  output logic [31:0]                  exit_data,
  output logic [31:0]                  exit_mask,
  output logic                         wait_write,
  output logic [31:0]                  wait_data,
  output logic [31:0]                  wait_mask,
  output logic                         job_enable,
  output logic                         job_masks_only,

  // errors
  output logic                         error_overflow,
  output logic                         error_malformed,
  output logic                         error_barrier,
  output logic [4:0]                   error_warp
);

  localparam logic [5:0] MEMORY_FULL = 6'd32;
  localparam logic [31:0] ALL_THREADS = 32'hffff_ffff;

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
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      top_valid = top_valid | (head_top_valid[w] & c1_warp_select[w]);
      top_pc = top_pc | (head_top_pc[w] & {28{c1_warp_select[w]}});
      top_mask = top_mask | (head_top_mask[w] & {32{c1_warp_select[w]}});
      second_valid = second_valid | (head_second_valid[w] & c1_warp_select[w]);
      second_pc = second_pc | (head_second_pc[w] & {28{c1_warp_select[w]}});
      second_mask = second_mask | (head_second_mask[w] & {32{c1_warp_select[w]}});
      depth = depth | (head_split_depth[w] & {6{c1_warp_select[w]}});
      point_valid = point_valid | (head_recon_valid[w] & c1_warp_select[w]);
      point_pc = point_pc | (head_recon_pc[w] & {28{c1_warp_select[w]}});
      point_barrier = point_barrier | (head_recon_barrier[w] & {3{c1_warp_select[w]}});
      point_kind = point_kind | (head_recon_kind[w] & c1_warp_select[w]);
      point_depth = point_depth | (head_recon_depth[w] & {6{c1_warp_select[w]}});
      barrier_valid = barrier_valid | (head_barrier_valid[w] & {8{c1_warp_select[w]}});
      recon_mask = recon_mask | (head_recon_mask[w] & {32{c1_warp_select[w]}});
      pending_mask = pending_mask | (head_pending_mask[w] & {32{c1_warp_select[w]}});
      wait_clean = wait_clean | (head_wait_clean[w] & c1_warp_select[w]);
      active = active | (head_active[w] & c1_warp_select[w]);
      retiring = retiring | (head_retiring[w] & c1_warp_select[w]);
      warp_issued = warp_issued | (issued[w] & c1_warp_select[w]);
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
              || c1_result && c1_stale
              || c1_warpsync && !c1_exit_ready
              || c1_exit && !queue_free_two
              || c1_bmov_out && !spill_credits_ok;
  assign c1_applied = c1_valid && !stall;
  assign spill_in_take = c1_applied && c1_spill;
  assign internal_done = c1_applied && c1_internal;

  assign launch_legal = (!active && !retiring || retiring && warp_issued) && c1_mask_nonzero;
  assign legal = c1_result && !c1_drop && (c1_launch ? launch_legal : active) || c1_spill && active || c1_internal;
  assign write_enable = c1_applied && legal;

  // threads of the result against the running path
  logic [31:0] taken;
  logic [31:0] kept;

  assign taken = c1_mask & top_mask;
  assign kept = top_mask & ~c1_mask;

  // operation cases
  logic        majority_taken;
  logic        bra_diverge;
  logic        exit_empties;
  logic        exit_keeps;
  logic [31:0] warpsync_live;
  logic        warpsync_pass;
  logic        warpsync_match;
  logic        warpsync_later;
  logic        warpsync_first;
  logic        bsync_pass;
  logic        arrive;
  logic        wait_set;
  logic        pop;
  logic        break_hits;
  logic        spill_hits;
  logic        yield_swap;

  // the taken path goes on top when the counts are equal
  assign majority_taken = 6'(c1_taken_low) + 6'(c1_taken_high) >= 6'(c1_kept_low) + 6'(c1_kept_high);
  assign bra_diverge = c1_bra && !c1_covers_top && !c1_misses_top;
  assign exit_empties = c1_exit && c1_covers_top;
  assign exit_keeps = c1_exit && !c1_covers_top;

  // the exit row comes from the macro in the second cycle of a WARPSYNC
  assign warpsync_live = (c1_mask | top_mask) & ~exit_read_data;
  assign warpsync_pass = (c1_mask & ~exit_read_data & ~top_mask) == '0;
  assign warpsync_match = point_valid && point_kind && point_barrier == c1_barrier;
  assign warpsync_later = c1_warpsync && !warpsync_pass && warpsync_match;
  assign warpsync_first = c1_warpsync && !warpsync_pass && !warpsync_match;

  assign bsync_pass = c1_bsync && !point_valid;
  assign arrive = c1_bsync && point_valid || warpsync_later;
  assign wait_set = arrive || warpsync_first;
  assign pop = wait_set || exit_empties;
  assign break_hits = c1_break && point_valid && point_barrier == c1_barrier;
  assign spill_hits = c1_spill && point_valid && point_barrier == c1_barrier;
  assign yield_swap = c1_yield && second_valid && point_valid && ((top_mask | second_mask) & ~pending_mask) == '0;

  // reconvergence and pending masks after the operation
  logic [31:0] operation_recon_mask;
  logic [31:0] operation_pending_mask;

  always_comb begin
    if (c1_bssy) begin
      operation_recon_mask = top_mask;
      operation_pending_mask = top_mask;
    end else if (warpsync_first) begin
      operation_recon_mask = warpsync_live;
      operation_pending_mask = warpsync_live & ~top_mask;
    end else if (arrive) begin
      operation_recon_mask = recon_mask;
      operation_pending_mask = pending_mask & ~top_mask;
    end else if (c1_exit || break_hits) begin
      operation_recon_mask = recon_mask & ~taken;
      operation_pending_mask = pending_mask & ~taken;
    end else begin
      operation_recon_mask = recon_mask;
      operation_pending_mask = pending_mask;
    end
  end

  // reconvergence test
  // the zero tests of every case run in parallel from the head and are selected late, so
  // the barrier compare and the exit row do not sit in series with a 32-bit reduction
  logic pending_clear;
  logic pending_clear_of_top;
  logic pending_clear_of_taken;
  logic recon_clear;
  logic recon_clear_of_taken;
  logic test_run;
  logic test_zero;
  logic point_barrier_valid;
  logic test_pass;
  logic reconverged_empty;
  logic push_reconverged;
  logic reconverged_on_top;
  logic reconverged_below;
  logic point_refill;

  assign pending_clear = pending_mask == '0;
  assign pending_clear_of_top = (pending_mask & ~top_mask) == '0;
  assign pending_clear_of_taken = (pending_mask & ~taken) == '0;
  assign recon_clear = recon_mask == '0;
  assign recon_clear_of_taken = (recon_mask & ~taken) == '0;

  always_comb begin
    if (c1_bsync || c1_warpsync) begin
      test_zero = pending_clear_of_top;
      reconverged_empty = recon_clear;
    end else if (c1_exit || break_hits) begin
      test_zero = pending_clear_of_taken;
      reconverged_empty = recon_clear_of_taken;
    end else begin
      test_zero = pending_clear;
      reconverged_empty = recon_clear;
    end
  end

  assign test_run = arrive || c1_exit || c1_break || c1_internal;
  assign point_barrier_valid = |(barrier_valid & (8'b1 << point_barrier));
  assign test_pass = test_run && point_valid && point_barrier_valid && test_zero;
  assign push_reconverged = test_pass && !reconverged_empty;
  assign reconverged_on_top = push_reconverged && (c1_bsync || c1_warpsync || c1_exit || !top_valid);
  assign reconverged_below = push_reconverged && !reconverged_on_top;
  assign point_refill = test_pass && point_depth != '0;

  // running path when the operation does not pop it
  logic        path_valid;
  logic [27:0] path_pc;
  logic [31:0] path_mask;
  logic        sibling_valid;
  logic [27:0] sibling_pc;
  logic [31:0] sibling_mask;

  always_comb begin
    path_valid = top_valid;
    path_pc = top_pc;
    path_mask = top_mask;
    sibling_valid = second_valid;
    sibling_pc = second_pc;
    sibling_mask = second_mask;
    if (c1_launch) begin
      path_valid = 1'b1;
      path_pc = c1_next_pc;
      path_mask = c1_mask;
      sibling_valid = 1'b0;
      sibling_pc = '0;
      sibling_mask = '0;
    end else if (bra_diverge) begin
      path_valid = 1'b1;
      sibling_valid = 1'b1;
      if (majority_taken) begin
        path_pc = c1_target_pc;
        path_mask = taken;
        sibling_pc = c1_next_pc;
        sibling_mask = kept;
      end else begin
        path_pc = c1_next_pc;
        path_mask = kept;
        sibling_pc = c1_target_pc;
        sibling_mask = taken;
      end
    end else if (c1_bra && c1_covers_top) begin
      path_pc = c1_target_pc;
    end else if (c1_bra) begin
      path_pc = c1_next_pc;
    end else if (yield_swap) begin
      path_pc = second_pc;
      path_mask = second_mask;
      sibling_pc = c1_next_pc;
      sibling_mask = top_mask;
    end else if (c1_yield || bsync_pass || c1_warpsync) begin
      path_pc = c1_next_pc;
    end else if (exit_keeps) begin
      path_pc = c1_next_pc;
      path_mask = kept;
    end
  end

  // split stack after the operation and the reconvergence push
  logic       push_second;
  logic       split_full;
  logic       split_push;
  logic       split_pop;

  assign push_second = second_valid && (reconverged_on_top && !pop || reconverged_below || bra_diverge);
  assign split_full = depth == MEMORY_FULL;
  assign split_push = push_second && !split_full;
  assign split_pop = pop && !reconverged_on_top && depth != '0;

  always_comb begin
    if (reconverged_on_top) begin
      write_top_valid = 1'b1;
      write_top_pc = point_pc;
      write_top_mask = operation_recon_mask;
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

  always_comb begin
    if (reconverged_on_top && pop) begin
      write_second_valid = second_valid;
      write_second_pc = second_pc;
      write_second_mask = second_mask;
    end else if (reconverged_on_top) begin
      write_second_valid = path_valid;
      write_second_pc = path_pc;
      write_second_mask = path_mask;
    end else if (reconverged_below) begin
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

  assign write_second_arriving = split_pop;

  always_comb begin
    if (c1_launch) begin
      write_split_depth = '0;
    end else if (split_push) begin
      write_split_depth = depth + 6'd1;
    end else if (split_pop) begin
      write_split_depth = depth - 6'd1;
    end else begin
      write_split_depth = depth;
    end
  end

  // reconvergence stack
  logic push_point;
  logic point_full;
  logic point_push;

  assign push_point = (c1_bssy || warpsync_first) && point_valid;
  assign point_full = point_depth == MEMORY_FULL;
  assign point_push = push_point && !point_full;

  always_comb begin
    if (c1_bssy) begin
      write_recon_valid = 1'b1;
      write_recon_pc = c1_target_pc;
      write_recon_barrier = c1_barrier;
      write_recon_kind = 1'b0;
    end else if (warpsync_first) begin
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

  always_comb begin
    if (c1_launch) begin
      write_recon_depth = '0;
    end else if (point_push) begin
      write_recon_depth = point_depth + 6'd1;
    end else if (point_refill) begin
      write_recon_depth = point_depth - 6'd1;
    end else begin
      write_recon_depth = point_depth;
    end
  end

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
    if (c1_bssy || warpsync_first || c1_spill) begin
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

  assign retire = active && !c1_launch && !warpsync_first && (pop || c1_internal && !top_valid) && !second_valid && depth == '0
               && point_depth == '0 && (test_pass ? reconverged_empty : !point_valid);
  assign write_active = c1_launch || active && !retire;
  assign write_retiring = !c1_launch && (retiring || retire);

  assign write_select = c1_warp_select & {LOCAL_WARPS{write_enable}};

  // a new path on top clears the pick's issued flag with the head write
  logic path_replaced;

  assign path_replaced = c1_launch || c1_bra || c1_bsync || c1_warpsync || c1_yield || c1_exit || reconverged_on_top || retire;

  always_ff @(posedge clk) begin
    if (reset) begin
      reissue <= '0;
    end else begin
      reissue <= write_select & {LOCAL_WARPS{path_replaced}};
    end
  end

  // split stack memory
  assign split_enable = write_enable && (split_push || split_pop);
  assign split_write = split_push;
  assign split_depth = split_push ? depth[4:0] : depth[4:0] - 5'd1;
  assign split_pc = second_pc;
  assign split_mask = second_mask;

  // reconvergence stack memory
  assign recon_enable = write_enable && (point_push || point_refill);
  assign recon_write = point_push;
  assign recon_depth = point_push ? point_depth[4:0] : point_depth[4:0] - 5'd1;
  assign recon_pc = point_pc;
  assign recon_barrier = point_barrier;
  assign recon_kind = point_kind;

  // barrier file
  assign barrier_write = write_enable && (c1_bssy || warpsync_first || c1_break || c1_spill);
  assign barrier_read = write_enable && c1_bmov_out;

  // the sequencer yields the read port on this, which needs no more than the busy flags
  assign barrier_read_claim = c1_valid && c1_bmov_out && spill_credits_ok && !warp_busy && !warp_arriving;

  // a spill-out credit goes with the barrier read, so a BMOV_OUT dropped as malformed takes none
  assign spill_take = barrier_read;

  always_comb begin
    if (c1_bssy) begin
      barrier_data = top_mask;
    end else if (c1_spill) begin
      barrier_data = c1_mask;
    end else if (c1_break) begin
      barrier_data = '0;
    end else begin
      barrier_data = c1_mask | top_mask;
    end
  end

  assign barrier_mask = c1_break ? taken : ALL_THREADS;

  // wait and exit rows
  logic [31:0] wait_arrivals;
  logic [31:0] wait_departures;

  assign exit_write = write_enable && (c1_launch || c1_exit);
  assign exit_data = c1_launch ? ~c1_mask : ALL_THREADS;
  assign exit_mask = c1_launch ? ALL_THREADS : taken;

  // a clean row reads as zero, so its first write is a full word and clearing it needs no write
  // an empty reconverged path has no threads to clear, and a write would only delay the refill
  assign wait_arrivals = wait_set ? top_mask : '0;
  assign wait_departures = test_pass ? operation_recon_mask : '0;
  assign wait_write = write_enable && (wait_set || push_reconverged && !wait_clean);
  assign wait_data = wait_arrivals & ~wait_departures;
  assign wait_mask = wait_clean ? ALL_THREADS : wait_arrivals | wait_departures;

  // refill sequencer jobs
  assign job_enable = write_enable && (point_refill || spill_hits);
  assign job_masks_only = spill_hits;

  // errors
  logic mask_outside_top;
  logic top_outside_mask;

  assign mask_outside_top = (c1_mask & ~top_mask) != '0;
  assign top_outside_mask = kept != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_overflow <= 1'b0;
      error_malformed <= 1'b0;
      error_barrier <= 1'b0;
    end else begin
      error_overflow <= write_enable && (push_second && split_full || push_point && point_full);
      error_malformed <= c1_applied && !legal && !c1_internal
                      || write_enable && ((c1_bra || c1_break || c1_exit) && mask_outside_top || c1_warpsync && top_outside_mask);
      error_barrier <= write_enable && (c1_bssy || warpsync_first) && |(barrier_valid & c1_barrier_select);
    end
  end

  always_ff @(posedge clk) begin
    error_warp <= {1'(HALF), c1_warp};
  end

endmodule
