module rcu_result_stage #(
  parameter int LOCAL_WARPS = 16,
  parameter int READ_COPIES = 8
) (
  input  logic                                    clk,
  input  logic                                    reset,

  // control result port
  input  logic                                    cr_valid,
  output logic                                    cr_ready,
  input  logic [3:0]                              cr_warp,
  input  logic [3:0]                              cr_op,
  input  logic [2:0]                              cr_barrier,
  input  logic [31:0]                             cr_mask,
  input  logic [27:0]                             cr_next_pc,
  input  logic [27:0]                             cr_target_pc,

  // spill-in transfers
  input  logic                                    spill_in_valid,
  input  logic [3:0]                              spill_in_warp,
  input  logic [2:0]                              spill_in_barrier,
  input  logic [31:0]                             spill_in_mask,

  // internal reconvergence test requests
  input  logic                                    internal_valid,
  input  logic [3:0]                              internal_warp,
  input  logic [LOCAL_WARPS-1:0]                  internal_select,

  // head state
  input  logic [LOCAL_WARPS-1:0]                  head_top_valid,
  input  logic [LOCAL_WARPS-1:0][31:0]            head_top_mask,
  input  logic [LOCAL_WARPS-1:0]                  head_second_valid,
  input  logic [LOCAL_WARPS-1:0][31:0]            head_second_mask,
  input  logic [LOCAL_WARPS-1:0]                  head_recon_valid,
  input  logic [LOCAL_WARPS-1:0][2:0]             head_recon_barrier,
  input  logic [LOCAL_WARPS-1:0]                  head_recon_kind,
  input  logic [LOCAL_WARPS-1:0][5:0]             head_recon_depth,
  input  logic [LOCAL_WARPS-1:0][7:0]             head_barrier_valid,
  input  logic [LOCAL_WARPS-1:0][31:0]            head_recon_mask,
  input  logic [LOCAL_WARPS-1:0][31:0]            head_pending_mask,
  input  logic [LOCAL_WARPS-1:0]                  head_refill_busy,
  input  logic [LOCAL_WARPS-1:0]                  head_second_arriving,
  input  logic [LOCAL_WARPS-1:0][4:0]             top_half_count,
  input  logic [LOCAL_WARPS-1:0]                  top_count_ready,

  // refill writes at this edge
  input  logic [LOCAL_WARPS-1:0]                  second_fill_select,
  input  logic [LOCAL_WARPS-1:0]                  recon_fill_select,
  input  logic [LOCAL_WARPS-1:0]                  mask_fill_select,

  // stack memory and spill unit state
  input  logic                                    queue_room,
  input  logic                                    queue_free_two,
  input  logic                                    spill_credits_ok,
  input  logic [LOCAL_WARPS-1:0]                  exit_write_pending,
  input  logic                                    sequencer_port_reserved,

  // exit row read for WARPSYNC
  output logic                                    exit_read_valid,
  output logic                                    exit_read_start,
  output logic [3:0]                              exit_read_warp,

  // operation in C1
  input  logic                                    c1_applied,
  input  logic [31:0]                             clip_mask,
  input  logic                                    forward_empty,
  input  logic                                    forward_point_deep,
  output logic                                    c1_valid,
  output logic                                    c1_result,
  output logic                                    c1_spill,
  output logic                                    c1_internal,
  output logic                                    c1_drop,
  output logic                                    c1_launch,
  output logic                                    c1_bra,
  output logic                                    c1_bssy,
  output logic                                    c1_bsync,
  output logic                                    c1_warpsync,
  output logic                                    c1_break,
  output logic                                    c1_yield,
  output logic                                    c1_exit,
  output logic                                    c1_bmov_out,
  output logic [3:0]                              c1_warp,
  output logic [READ_COPIES-1:0][LOCAL_WARPS-1:0] c1_read_select,
  output logic [LOCAL_WARPS-1:0]                  c1_stall_select,
  output logic [LOCAL_WARPS-1:0]                  c1_write_select,
  output logic [2:0]                              c1_barrier,
  output logic [7:0]                              c1_barrier_select,
  output logic [31:0]                             c1_mask,
  output logic [27:0]                             c1_next_pc,
  output logic [27:0]                             c1_target_pc,
  output logic                                    c1_mask_nonzero,
  output logic [4:0]                              c1_count_low,
  output logic [4:0]                              c1_count_high,
  output logic [4:0]                              c1_half_count,
  output logic                                    c1_test,
  output logic                                    c1_empty,
  output logic                                    c1_covers,
  output logic                                    c1_clip,
  output logic                                    c1_clipped,
  output logic                                    c1_yield_ready,
  output logic                                    c1_warpsync_match,
  output logic                                    c1_break_hits,
  output logic                                    c1_point_valid,
  output logic                                    c1_top_valid,
  output logic                                    c1_point_deep,
  output logic                                    c1_stale,
  output logic                                    c1_warpsync_data,
  output logic                                    c1_warpsync_apply,
  output logic                                    c1_spill_wait
);

  localparam logic [3:0] OP_LAUNCH = 4'd0;
  localparam logic [3:0] OP_BRA = 4'd1;
  localparam logic [3:0] OP_BSSY = 4'd2;
  localparam logic [3:0] OP_BSYNC = 4'd3;
  localparam logic [3:0] OP_WARPSYNC = 4'd4;
  localparam logic [3:0] OP_BREAK = 4'd5;
  localparam logic [3:0] OP_YIELD = 4'd6;
  localparam logic [3:0] OP_EXIT = 4'd7;
  localparam logic [3:0] OP_BMOV_OUT = 4'd8;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_READ = 2'd1;
  localparam logic [1:0] PHASE_DATA = 2'd2;
  localparam logic [1:0] PHASE_APPLY = 2'd3;

  function automatic logic [LOCAL_WARPS-1:0] warp_decode(input logic [3:0] warp);
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      warp_decode[w] = warp == 4'(w);
    end
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];
    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    count_ones = {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // north input entries, written by the port in turn and read in order
  // a result never moves between them, so taking one only advances the read pointer
  logic [1:0]             entry_valid;
  logic [1:0]             entry_fresh;
  logic [1:0]             entry_tag;
  logic [1:0][3:0]        entry_warp;
  logic [1:0][3:0]        entry_op;
  logic [1:0][2:0]        entry_barrier;
  logic [1:0][31:0]       entry_mask;
  logic [1:0][27:0]       entry_next_pc;
  logic [1:0][27:0]       entry_target_pc;
  logic                   write_pointer;
  logic [3:0]             read_pointer;

  // result slot of C1, kept until the head update applies it
  logic                   result_valid;
  logic                   result_tag;
  logic [3:0]             result_warp;
  logic [LOCAL_WARPS-1:0] result_select;
  logic [3:0]             result_op;
  logic                   result_drop;
  logic [2:0]             result_barrier;
  logic [31:0]            result_mask;
  logic [27:0]            result_next_pc;
  logic [27:0]            result_target_pc;
  logic                   result_mask_nonzero;
  logic                   result_stale;
  logic                   result_clipped;
  logic [1:0]             result_phase;

  // head decisions of the result slot, formed a cycle ahead of C1
  logic [4:0] result_count_low;
  logic [4:0] result_count_high;
  logic [4:0] result_half_count;
  logic       result_test;
  logic       result_empty;
  logic       result_covers;
  logic       result_outside;
  logic       result_yield_ready;
  logic       result_warpsync_match;
  logic       result_break_hits;
  logic       result_point_valid;
  logic       result_top_valid;
  logic       result_point_deep;

  logic ready;

  assign cr_ready = ready;

  // oldest waiting result
  // the read pointer has a copy per field group
  localparam int POINTER_MASK = 0;
  localparam int POINTER_NEXT_PC = 1;
  localparam int POINTER_TARGET_PC = 2;
  localparam int POINTER_FIELDS = 3;

  logic                   oldest_valid;
  logic                   oldest_tag;
  logic [3:0]             oldest_warp;
  logic [LOCAL_WARPS-1:0] oldest_select;
  logic [3:0]             oldest_op;
  logic [2:0]             oldest_barrier;
  logic [31:0]            oldest_mask;
  logic [27:0]            oldest_next_pc;
  logic [27:0]            oldest_target_pc;
  logic                   oldest_drop;
  logic [1:0][LOCAL_WARPS-1:0] entry_select;

  // spill-in order against results of the same warp
  // results accepted before a transfer carry a tag while it waits, and the transfer goes after
  // every tagged result of its warp. an untagged result of that warp waits in C1 until the
  // transfer has been applied
  logic       spill_seen;
  logic       spill_first;
  logic       spill_leaving;
  logic       result_tag_now;
  logic [1:0] entry_tag_now;

  assign spill_first = spill_in_valid && !spill_seen;
  assign spill_leaving = c1_applied && c1_spill;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      entry_select[e] = warp_decode(entry_warp[e]);
      if (spill_first) begin
        entry_tag_now[e] = entry_valid[e] && !entry_fresh[e] && entry_warp[e] == spill_in_warp;
      end else begin
        entry_tag_now[e] = entry_tag[e];
      end
    end
    if (spill_first) begin
      result_tag_now = result_valid && result_warp == spill_in_warp;
    end else begin
      result_tag_now = result_tag;
    end
  end

  // a result in C1 in the transfer's first cycle was accepted before it, so the wait needs
  // only the flops of later cycles
  assign c1_spill_wait = spill_seen && spill_in_valid && c1_warp == spill_in_warp && !result_tag;

  assign oldest_valid = entry_valid[read_pointer[POINTER_FIELDS]];
  assign oldest_tag = entry_tag_now[read_pointer[POINTER_FIELDS]];
  assign oldest_warp = entry_warp[read_pointer[POINTER_FIELDS]];
  assign oldest_select = entry_select[read_pointer[POINTER_FIELDS]];
  assign oldest_op = entry_op[read_pointer[POINTER_FIELDS]];
  assign oldest_barrier = entry_barrier[read_pointer[POINTER_FIELDS]];
  assign oldest_mask = entry_mask[read_pointer[POINTER_MASK]];
  assign oldest_next_pc = entry_next_pc[read_pointer[POINTER_NEXT_PC]];
  assign oldest_target_pc = entry_target_pc[read_pointer[POINTER_TARGET_PC]];
  assign oldest_drop = oldest_op > OP_BMOV_OUT || oldest_select == '0;

  // movement from the entries into the result slot
  logic       result_consumed;
  logic       take_oldest;
  logic       accept;
  logic [1:0] entry_count;
  logic [1:0] entry_count_next;

  // the slot's own copy of C1's stall terms for a result, so that the skid and the slot do
  // not wait behind the head update's fanout of its outcome
  logic result_held;

  assign result_held = !c1_drop && |(c1_stall_select & (head_refill_busy | head_second_arriving))
                    || c1_stale || c1_clip || c1_spill_wait
                    || c1_warpsync && !c1_warpsync_apply
                    || c1_exit && !queue_free_two
                    || c1_bmov_out && !spill_credits_ok;
  assign result_consumed = c1_valid && c1_result && !result_held;
  assign take_oldest = (!result_valid || result_consumed) && oldest_valid;
  assign accept = ready && cr_valid;
  assign entry_count = 2'(entry_valid[0]) + 2'(entry_valid[1]);
  assign entry_count_next = entry_count - 2'(take_oldest) + 2'(accept);

  // the entry at the write pointer is free while ready is high
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      entry_valid <= '0;
      entry_fresh <= '0;
      write_pointer <= 1'b0;
    end else begin
      ready <= entry_count_next <= 2'd1 && queue_room;
      write_pointer <= write_pointer ^ accept;
      for (int e = 0; e < 2; e++) begin
        entry_fresh[e] <= ready && write_pointer == 1'(e);
        if (ready && write_pointer == 1'(e)) begin
          entry_valid[e] <= cr_valid;
        end else if (take_oldest && read_pointer[POINTER_FIELDS] == 1'(e)) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar copy = 0; copy < 4; copy++) begin : g_read_pointer
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer[copy] <= 1'b0;
      end else begin
        read_pointer[copy] <= read_pointer[copy] ^ take_oldest;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (ready && write_pointer == 1'(e)) begin
        entry_warp[e] <= cr_warp;
        entry_op[e] <= cr_op;
        entry_barrier[e] <= cr_barrier;
        entry_mask[e] <= cr_mask;
        entry_next_pc[e] <= cr_next_pc;
        entry_target_pc[e] <= cr_target_pc;
      end
    end
  end

  // result slot for the next cycle
  logic                   next_valid;
  logic [3:0]             next_warp;
  logic [LOCAL_WARPS-1:0] next_warp_select;
  logic [3:0]             next_op;
  logic                   next_drop;
  logic [2:0]             next_barrier;
  logic [31:0]            next_mask;

  always_comb begin
    if (take_oldest) begin
      next_valid = 1'b1;
      next_warp = oldest_warp;
      next_warp_select = oldest_select;
      next_op = oldest_op;
      next_drop = oldest_drop;
      next_barrier = oldest_barrier;
      next_mask = oldest_mask;
    end else begin
      next_valid = result_valid && !result_consumed;
      next_warp = result_warp;
      next_warp_select = result_select;
      next_op = result_op;
      next_drop = result_drop;
      next_barrier = result_barrier;
      next_mask = result_mask;
    end
  end

  // decisions that depend on the head, formed a cycle ahead of C1
  // a stale result recomputes from its own fields, otherwise the oldest waiting result is
  // evaluated, so the choice between them does not wait for the head update's outcome. every
  // zero test runs on each warp's own flops and only its outcome passes the warp select, which
  // keeps the 32-bit reductions out of the mux path
  logic [LOCAL_WARPS-1:0] source_select;
  logic [31:0]            source_mask;
  logic [3:0]             source_op;
  logic [2:0]             source_barrier;
  logic                   source_arrives;
  logic                   source_exit;
  logic                   source_break;

  // the choice of source has its own flops, so that the read pointer does not carry the load
  // of the 32-bit mask broadcast to every warp
  logic [1:0]      source_from_result;
  logic [1:0][1:0] source_from_entry;

  assign source_mask = result_mask & {32{source_from_result[0]}} | entry_mask[0] & {32{source_from_entry[0][0]}} | entry_mask[1] & {32{source_from_entry[0][1]}};
  assign source_select = result_select & {LOCAL_WARPS{source_from_result[1]}} | entry_select[0] & {LOCAL_WARPS{source_from_entry[1][0]}}
                       | entry_select[1] & {LOCAL_WARPS{source_from_entry[1][1]}};
  assign source_op = result_op & {4{source_from_result[1]}} | entry_op[0] & {4{source_from_entry[1][0]}} | entry_op[1] & {4{source_from_entry[1][1]}};
  assign source_barrier = result_barrier & {3{source_from_result[1]}} | entry_barrier[0] & {3{source_from_entry[1][0]}} | entry_barrier[1] & {3{source_from_entry[1][1]}};
  assign source_arrives = source_op == OP_BSYNC || source_op == OP_WARPSYNC;
  assign source_exit = source_op == OP_EXIT;
  assign source_break = source_op == OP_BREAK;

  logic [LOCAL_WARPS-1:0] warp_point_ready;
  logic [LOCAL_WARPS-1:0] warp_barrier_match;
  logic [LOCAL_WARPS-1:0] warp_removes;
  logic [LOCAL_WARPS-1:0] warp_test;
  logic [LOCAL_WARPS-1:0] warp_empty;
  logic [LOCAL_WARPS-1:0] warp_covers;
  logic [LOCAL_WARPS-1:0] warp_outside;
  logic [LOCAL_WARPS-1:0] warp_yield_ready;
  logic [LOCAL_WARPS-1:0] warp_pending_clear;
  logic [LOCAL_WARPS-1:0] warp_recon_clear;
  logic [LOCAL_WARPS-1:0] warp_point_deep;

  for (genvar w = 0; w < LOCAL_WARPS; w++) begin : g_predicate
    logic [31:0] arrived;

    // threads that leave the pending and reconvergence masks with this result: the running
    // path at BSYNC and WARPSYNC, the result's threads at EXIT and at a BREAK of the top's barrier
    assign warp_point_ready[w] = head_recon_valid[w] && head_barrier_valid[w][head_recon_barrier[w]];
    assign warp_barrier_match[w] = head_recon_valid[w] && head_recon_barrier[w] == source_barrier;
    assign warp_removes[w] = source_exit || source_break && warp_barrier_match[w];
    assign arrived = head_top_mask[w] & {32{source_arrives}} | source_mask & {32{warp_removes[w]}};
    assign warp_test[w] = warp_point_ready[w] && (head_pending_mask[w] & ~arrived) == '0;
    assign warp_empty[w] = (head_recon_mask[w] & ~(source_mask & {32{warp_removes[w]}})) == '0;
    assign warp_covers[w] = (head_top_mask[w] & ~source_mask) == '0;
    assign warp_outside[w] = (source_mask & ~head_top_mask[w]) != '0;
    assign warp_yield_ready[w] = head_second_valid[w] && head_recon_valid[w] && ((head_top_mask[w] | head_second_mask[w]) & ~head_pending_mask[w]) == '0;
    assign warp_pending_clear[w] = warp_point_ready[w] && head_pending_mask[w] == '0;
    assign warp_recon_clear[w] = head_recon_mask[w] == '0;
    assign warp_point_deep[w] = head_recon_depth[w] != '0;
  end

  logic       source_test;
  logic       source_empty;
  logic       source_covers;
  logic       source_outside;
  logic       source_yield_ready;
  logic       source_warpsync_match;
  logic       source_break_hits;
  logic       source_point_valid;
  logic       source_top_valid;
  logic       source_point_deep;
  logic [4:0] source_half_count;

  always_comb begin
    source_test = 1'b0;
    source_empty = 1'b0;
    source_covers = 1'b0;
    source_outside = 1'b0;
    source_yield_ready = 1'b0;
    source_warpsync_match = 1'b0;
    source_break_hits = 1'b0;
    source_point_valid = 1'b0;
    source_top_valid = 1'b0;
    source_point_deep = 1'b0;
    source_half_count = '0;
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      source_test = source_test | (warp_test[w] & source_select[w]);
      source_empty = source_empty | (warp_empty[w] & source_select[w]);
      source_covers = source_covers | (warp_covers[w] & source_select[w]);
      source_outside = source_outside | (warp_outside[w] & source_select[w]);
      source_yield_ready = source_yield_ready | (warp_yield_ready[w] & source_select[w]);
      source_warpsync_match = source_warpsync_match | (warp_barrier_match[w] & head_recon_kind[w] & source_select[w]);
      source_break_hits = source_break_hits | (warp_barrier_match[w] & source_select[w]);
      source_point_valid = source_point_valid | (head_recon_valid[w] & source_select[w]);
      source_top_valid = source_top_valid | (head_top_valid[w] & source_select[w]);
      source_point_deep = source_point_deep | (warp_point_deep[w] & source_select[w]);
      source_half_count = source_half_count | (top_half_count[w] & {5{source_select[w]}});
    end
  end

  // a head write to the slot's warp makes the decisions stale
  // the branch reads only the top mask and its thread count, so a BSSY just before it does not
  // hold it up. the other operations recompute after any write of their warp. both candidates
  // for the slot are checked from flops, and C1's outcome picks one at the end
  logic c1_writes;
  logic c1_keeps_top;
  logic clip_now;
  logic any_fill_oldest;
  logic any_fill_result;
  logic oldest_needs_top;
  logic oldest_needs_head;
  logic oldest_same_warp;
  logic oldest_stale;
  logic oldest_forward;
  logic result_needs_top;
  logic result_needs_head;
  logic result_same_warp;
  logic result_stale_next;
  logic result_forward;
  logic next_stale;

  assign c1_writes = c1_applied && (c1_result && !c1_drop || c1_spill || c1_internal);
  assign c1_keeps_top = c1_bssy || c1_bmov_out || c1_spill;
  assign clip_now = c1_valid && c1_result && c1_clip && !c1_stale;
  assign any_fill_oldest = |(oldest_select & (second_fill_select | recon_fill_select | mask_fill_select));
  assign any_fill_result = |(result_select & (second_fill_select | recon_fill_select | mask_fill_select));

  assign oldest_needs_top = !oldest_drop && oldest_op == OP_BRA;
  assign oldest_needs_head = !oldest_drop && (oldest_op == OP_BSYNC || oldest_op == OP_WARPSYNC || oldest_op == OP_BREAK || oldest_op == OP_YIELD || oldest_op == OP_EXIT);
  assign oldest_same_warp = oldest_warp == c1_warp;
  assign result_needs_top = result_valid && !result_drop && result_op == OP_BRA;
  assign result_needs_head = result_valid && !result_drop && (result_op == OP_BSYNC || result_op == OP_WARPSYNC || result_op == OP_BREAK || result_op == OP_YIELD || result_op == OP_EXIT);
  assign result_same_warp = result_warp == c1_warp;

  // a BSYNC right behind the BSSY that opened its region is formed from the BSSY's outcome
  // instead: the new point is ready, the running path is its whole pending mask, and both
  // reconvergence masks equal the running path
  assign oldest_forward = !oldest_drop && oldest_op == OP_BSYNC && oldest_same_warp && c1_writes && c1_bssy && !any_fill_oldest;
  assign result_forward = result_valid && !result_drop && result_op == OP_BSYNC && result_same_warp && c1_writes && c1_bssy && !any_fill_result;

  assign oldest_stale = oldest_needs_top && (c1_writes && oldest_same_warp && !c1_keeps_top || !(|(oldest_select & top_count_ready)))
                     || oldest_needs_head && (c1_writes && oldest_same_warp || any_fill_oldest) && !oldest_forward;
  assign result_stale_next = result_needs_top && (c1_writes && result_same_warp && !c1_keeps_top || !(|(result_select & top_count_ready)))
                          || result_needs_head && (c1_writes && result_same_warp || any_fill_result) && !result_forward
                          || clip_now;

  logic forward_bssy;

  assign next_stale = take_oldest ? oldest_stale : result_stale_next && !result_consumed;
  assign forward_bssy = take_oldest ? oldest_forward : result_forward && !result_consumed;

  // exit row read for a WARPSYNC, issued at the edge that loads it and repeated if it waits
  // both candidates are checked from flops and the slot's outcome only picks one. the row
  // arrives in the second C1 cycle, the head update registers what it needs from it, and the
  // WARPSYNC applies in the third
  logic [1:0]             phase_load;
  logic [1:0]             phase_keep;
  logic [1:0]             phase_next;
  logic [LOCAL_WARPS-1:0] exit_read_blocked;
  logic                   oldest_read_wanted;
  logic                   result_read_wanted;
  logic                   exit_read_issue;
  logic                   result_in_c1;

  assign result_in_c1 = c1_valid && c1_result;

  assign exit_read_blocked = head_refill_busy | head_second_arriving | exit_write_pending | (c1_stall_select & {LOCAL_WARPS{c1_valid && (c1_exit || c1_launch)}});
  assign oldest_read_wanted = oldest_op == OP_WARPSYNC && !oldest_drop && !(|(oldest_select & exit_read_blocked));
  assign result_read_wanted = result_valid && result_op == OP_WARPSYNC && !result_drop && result_phase == PHASE_IDLE && !(|(result_select & exit_read_blocked));
  // the port is claimed from flops, so the refill sequencer does not wait for C1's outcome. a
  // WARPSYNC behind an occupied slot makes no claim and reads once it is in the slot, which
  // leaves the sequencer free while the slot waits for a refill
  logic exit_read_claim;

  assign exit_read_claim = !sequencer_port_reserved && (result_read_wanted || oldest_read_wanted && !result_valid);
  assign exit_read_issue = exit_read_claim && (take_oldest ? oldest_read_wanted : result_read_wanted && !result_consumed);
  assign exit_read_valid = exit_read_claim;
  assign exit_read_start = exit_read_issue;
  assign exit_read_warp = next_warp;

  for (genvar copy = 0; copy < 2; copy++) begin : g_source_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        source_from_result[copy] <= 1'b0;
        source_from_entry[copy] <= 2'b01;
      end else begin
        source_from_result[copy] <= next_stale;
        source_from_entry[copy][0] <= !next_stale && (read_pointer[POINTER_FIELDS] ^ take_oldest) == 1'b0;
        source_from_entry[copy][1] <= !next_stale && (read_pointer[POINTER_FIELDS] ^ take_oldest) == 1'b1;
      end
    end
  end

  always_comb begin
    phase_load = exit_read_claim && oldest_read_wanted ? PHASE_READ : PHASE_IDLE;
    if (exit_read_claim && result_read_wanted) begin
      phase_keep = PHASE_READ;
    end else if (result_stale_next) begin
      phase_keep = PHASE_IDLE;
    end else if (result_phase == PHASE_READ) begin
      phase_keep = PHASE_DATA;
    end else if (result_phase == PHASE_DATA && result_in_c1 || result_phase == PHASE_APPLY) begin
      phase_keep = PHASE_APPLY;
    end else begin
      phase_keep = PHASE_IDLE;
    end
    if (take_oldest) begin
      phase_next = phase_load;
    end else if (result_consumed) begin
      phase_next = PHASE_IDLE;
    end else begin
      phase_next = phase_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_stale <= 1'b0;
      result_phase <= PHASE_IDLE;
    end else begin
      result_valid <= next_valid;
      result_stale <= next_stale;
      result_phase <= phase_next;
    end
  end

  // a branch, BREAK or EXIT with threads outside the running path is clipped to it in C1 and
  // evaluated again, so that the thread counts and zero tests see only the path's threads
  always_ff @(posedge clk) begin
    if (take_oldest) begin
      result_warp <= oldest_warp;
      result_select <= oldest_select;
      result_op <= oldest_op;
      result_drop <= oldest_drop;
      result_barrier <= oldest_barrier;
      result_mask <= oldest_mask;
      result_next_pc <= oldest_next_pc;
      result_target_pc <= oldest_target_pc;
      result_mask_nonzero <= oldest_mask != '0;
      result_clipped <= 1'b0;
    end else if (clip_now) begin
      result_mask <= clip_mask;
      result_mask_nonzero <= clip_mask != '0;
      result_clipped <= 1'b1;
    end
    if (take_oldest || result_stale) begin
      result_count_low <= count_ones(source_mask[15:0]);
      result_count_high <= count_ones(source_mask[31:16]);
      result_half_count <= source_half_count;
    end
    if (forward_bssy) begin
      result_test <= 1'b1;
      result_empty <= forward_empty;
      result_point_valid <= 1'b1;
      result_point_deep <= forward_point_deep;
    end else if (take_oldest || result_stale) begin
      result_test <= source_test;
      result_empty <= source_empty;
      result_covers <= source_covers;
      result_outside <= source_outside;
      result_yield_ready <= source_yield_ready;
      result_warpsync_match <= source_warpsync_match;
      result_break_hits <= source_break_hits;
      result_point_valid <= source_point_valid;
      result_top_valid <= source_top_valid;
      result_point_deep <= source_point_deep;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || spill_leaving) begin
      spill_seen <= 1'b0;
      result_tag <= 1'b0;
      entry_tag <= '0;
    end else begin
      spill_seen <= spill_in_valid;
      result_tag <= take_oldest ? oldest_tag : result_tag_now && !result_consumed;
      for (int e = 0; e < 2; e++) begin
        entry_tag[e] <= entry_tag_now[e] && !(ready && write_pointer == 1'(e)) && !(take_oldest && read_pointer[POINTER_FIELDS] == 1'(e));
      end
    end
  end

  // arbitration into C1: spill-in, then internal test, then the result slot
  // a spill-in or test already in C1 is not offered again in the next cycle, and one whose
  // warp is busy is skipped, so that the busy warp's own test can get through
  logic [LOCAL_WARPS-1:0] spill_warp_select;
  logic [LOCAL_WARPS-1:0] internal_warp_select;
  logic                   spill_candidate;
  logic                   internal_candidate;

  // the busy check of the transfer's warp is registered, so a transfer is offered in its first
  // cycle without it. C1 holds a transfer whose warp is busy, and it is offered again only
  // once the registered check passes
  logic spill_warp_busy;
  logic spill_blocked;

  always_ff @(posedge clk) begin
    spill_warp_busy <= |(spill_warp_select & (head_refill_busy | head_second_arriving));
  end

  assign spill_warp_select = warp_decode(spill_in_warp);
  assign internal_warp_select = internal_select;
  assign spill_blocked = result_tag_now || |entry_tag_now;
  assign spill_candidate = spill_in_valid && !(c1_valid && c1_spill) && !spill_blocked && !(spill_seen && spill_warp_busy);
  assign internal_candidate = internal_valid && !(c1_valid && c1_internal) && !(|(internal_warp_select & head_second_arriving));

  logic                   choose_spill;
  logic                   choose_internal;
  logic                   choose_result;
  logic [LOCAL_WARPS-1:0] choose_select;

  assign choose_spill = spill_candidate;
  assign choose_internal = !spill_candidate && internal_candidate;
  assign choose_result = !spill_candidate && !internal_candidate && next_valid;

  always_comb begin
    if (choose_spill) begin
      choose_select = spill_warp_select;
    end else if (choose_internal) begin
      choose_select = internal_warp_select;
    end else begin
      choose_select = next_warp_select;
    end
  end

  // the test that follows a refill is formed here from the refilled warp's flops
  logic internal_test;
  logic internal_empty;
  logic internal_top_valid;
  logic internal_point_deep;

  assign internal_test = |(warp_pending_clear & internal_warp_select);
  assign internal_empty = |(warp_recon_clear & internal_warp_select);
  assign internal_top_valid = |(head_top_valid & internal_warp_select);
  assign internal_point_deep = |(warp_point_deep & internal_warp_select);

  always_ff @(posedge clk) begin
    if (reset) begin
      c1_valid <= 1'b0;
      c1_result <= 1'b0;
      c1_spill <= 1'b0;
      c1_internal <= 1'b0;
      c1_drop <= 1'b0;
      c1_launch <= 1'b0;
      c1_bra <= 1'b0;
      c1_bssy <= 1'b0;
      c1_bsync <= 1'b0;
      c1_warpsync <= 1'b0;
      c1_break <= 1'b0;
      c1_yield <= 1'b0;
      c1_exit <= 1'b0;
      c1_bmov_out <= 1'b0;
    end else begin
      c1_valid <= choose_spill || choose_internal || choose_result;
      c1_result <= choose_result;
      c1_spill <= choose_spill;
      c1_internal <= choose_internal;
      c1_drop <= choose_result && next_drop;
      c1_launch <= choose_result && !next_drop && next_op == OP_LAUNCH;
      c1_bra <= choose_result && !next_drop && next_op == OP_BRA;
      c1_bssy <= choose_result && !next_drop && next_op == OP_BSSY;
      c1_bsync <= choose_result && !next_drop && next_op == OP_BSYNC;
      c1_warpsync <= choose_result && !next_drop && next_op == OP_WARPSYNC;
      c1_break <= choose_result && !next_drop && next_op == OP_BREAK;
      c1_yield <= choose_result && !next_drop && next_op == OP_YIELD;
      c1_exit <= choose_result && !next_drop && next_op == OP_EXIT;
      c1_bmov_out <= choose_result && !next_drop && next_op == OP_BMOV_OUT;
    end
  end

  // copies of the warp select, each with a few dozen loads: one per field group of the head
  // read, one for the stall check and one for the head write. keep stops synthesis from
  // merging the equal flops back into one
  for (genvar copy = 0; copy < READ_COPIES; copy++) begin : g_read_copy
    logic [LOCAL_WARPS-1:0] select_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      select_copy <= choose_select;
    end

    assign c1_read_select[copy] = select_copy;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    c1_stall_select <= choose_select;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    c1_write_select <= choose_select;
  end

  always_ff @(posedge clk) begin
    if (choose_spill) begin
      c1_warp <= spill_in_warp;
      c1_barrier <= spill_in_barrier;
      c1_barrier_select <= 8'b1 << spill_in_barrier;
      c1_mask <= spill_in_mask;
    end else if (choose_internal) begin
      c1_warp <= internal_warp;
    end else begin
      c1_warp <= next_warp;
      c1_barrier <= next_barrier;
      c1_barrier_select <= 8'b1 << next_barrier;
      c1_mask <= next_mask;
    end
  end

  logic c1_internal_test;
  logic c1_internal_empty;
  logic c1_internal_top_valid;
  logic c1_internal_point_deep;

  always_ff @(posedge clk) begin
    if (choose_internal) begin
      c1_internal_test <= internal_test;
      c1_internal_empty <= internal_empty;
      c1_internal_top_valid <= internal_top_valid;
      c1_internal_point_deep <= internal_point_deep;
    end
  end

  assign c1_test = c1_internal ? c1_internal_test : result_test;
  assign c1_empty = c1_internal ? c1_internal_empty : result_empty;
  assign c1_top_valid = c1_internal ? c1_internal_top_valid : result_top_valid;
  assign c1_point_deep = c1_internal ? c1_internal_point_deep : result_point_deep;

  // fields that only a result carries come straight from the result slot
  assign c1_next_pc = result_next_pc;
  assign c1_target_pc = result_target_pc;
  assign c1_mask_nonzero = result_mask_nonzero;
  assign c1_count_low = result_count_low;
  assign c1_count_high = result_count_high;
  assign c1_half_count = result_half_count;
  assign c1_covers = result_covers;
  assign c1_clip = result_outside && !result_drop && (result_op == OP_BRA || result_op == OP_BREAK || result_op == OP_EXIT);
  assign c1_clipped = result_clipped;
  assign c1_yield_ready = result_yield_ready;
  assign c1_warpsync_match = result_warpsync_match;
  assign c1_break_hits = result_break_hits;
  assign c1_point_valid = result_point_valid;
  assign c1_stale = result_stale;
  assign c1_warpsync_data = result_phase == PHASE_DATA;
  assign c1_warpsync_apply = result_phase == PHASE_APPLY;

endmodule
