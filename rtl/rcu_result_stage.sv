module rcu_result_stage #(
  parameter int LOCAL_WARPS = 16
) (
  input  logic                         clk,
  input  logic                         reset,

  // control result port
  input  logic                         cr_valid,
  output logic                         cr_ready,
  input  logic [3:0]                   cr_warp,
  input  logic [3:0]                   cr_op,
  input  logic [2:0]                   cr_barrier,
  input  logic [31:0]                  cr_mask,
  input  logic [27:0]                  cr_next_pc,
  input  logic [27:0]                  cr_target_pc,

  // spill-in transfers
  input  logic                         spill_in_valid,
  input  logic [3:0]                   spill_in_warp,
  input  logic [2:0]                   spill_in_barrier,
  input  logic [31:0]                  spill_in_mask,

  // internal reconvergence test requests
  input  logic                         internal_valid,
  input  logic [3:0]                   internal_warp,

  // head state
  input  logic [LOCAL_WARPS-1:0][31:0] head_top_mask,
  input  logic [LOCAL_WARPS-1:0]       head_refill_busy,
  input  logic [LOCAL_WARPS-1:0]       head_second_arriving,

  // stack memory state
  input  logic                         queue_room,
  input  logic [LOCAL_WARPS-1:0]       exit_write_pending,
  input  logic                         sequencer_port_reserved,

  // exit row read for WARPSYNC
  output logic                         exit_read_valid,
  output logic [3:0]                   exit_read_warp,

  // operation in C1
  input  logic                         c1_applied,
  output logic                         c1_valid,
  output logic                         c1_result,
  output logic                         c1_spill,
  output logic                         c1_internal,
  output logic                         c1_drop,
  output logic                         c1_launch,
  output logic                         c1_bra,
  output logic                         c1_bssy,
  output logic                         c1_bsync,
  output logic                         c1_warpsync,
  output logic                         c1_break,
  output logic                         c1_yield,
  output logic                         c1_exit,
  output logic                         c1_bmov_out,
  output logic [3:0]                   c1_warp,
  output logic [LOCAL_WARPS-1:0]       c1_warp_select,
  output logic [LOCAL_WARPS-1:0]       c1_stall_select,
  output logic [2:0]                   c1_barrier,
  output logic [7:0]                   c1_barrier_select,
  output logic [31:0]                  c1_mask,
  output logic [27:0]                  c1_next_pc,
  output logic [27:0]                  c1_target_pc,
  output logic                         c1_mask_nonzero,
  output logic                         c1_covers_top,
  output logic                         c1_misses_top,
  output logic [4:0]                   c1_taken_low,
  output logic [4:0]                   c1_taken_high,
  output logic [4:0]                   c1_kept_low,
  output logic [4:0]                   c1_kept_high,
  output logic                         c1_stale,
  output logic                         c1_exit_ready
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

  // north input register
  logic        in_valid;
  logic        in_fresh;
  logic        in_tag;
  logic [3:0]  in_warp;
  logic [3:0]  in_op;
  logic [2:0]  in_barrier;
  logic [31:0] in_mask;
  logic [27:0] in_next_pc;
  logic [27:0] in_target_pc;

  // skid entry, older than the input register when valid
  logic        held_valid;
  logic        held_tag;
  logic [3:0]  held_warp;
  logic [3:0]  held_op;
  logic [2:0]  held_barrier;
  logic [31:0] held_mask;
  logic [27:0] held_next_pc;
  logic [27:0] held_target_pc;

  // result slot of C1, kept until the head update applies it
  logic        result_valid;
  logic        result_tag;
  logic [3:0]  result_warp;
  logic [3:0]  result_op;
  logic        result_drop;
  logic [2:0]  result_barrier;
  logic [31:0] result_mask;
  logic [27:0] result_next_pc;
  logic [27:0] result_target_pc;
  logic        result_mask_nonzero;
  logic        result_covers_top;
  logic        result_misses_top;
  logic [4:0]  result_taken_low;
  logic [4:0]  result_taken_high;
  logic [4:0]  result_kept_low;
  logic [4:0]  result_kept_high;
  logic        result_stale;
  logic [1:0]  result_phase;

  logic ready;

  assign cr_ready = ready;

  // oldest waiting result
  logic        oldest_valid;
  logic        oldest_tag;
  logic [3:0]  oldest_warp;
  logic [3:0]  oldest_op;
  logic [2:0]  oldest_barrier;
  logic [31:0] oldest_mask;
  logic [27:0] oldest_next_pc;
  logic [27:0] oldest_target_pc;
  logic        oldest_drop;

  // spill-in order against results of the same warp
  // results accepted before a transfer carry a tag while it waits, the transfer goes after
  // every tagged result of its warp, and untagged results of that warp wait behind it
  logic spill_seen;
  logic spill_first;
  logic spill_leaving;
  logic result_tag_now;
  logic held_tag_now;
  logic in_tag_now;
  logic spill_blocked;
  logic oldest_blocked;

  assign spill_first = spill_in_valid && !spill_seen;
  assign spill_leaving = c1_applied && c1_spill;

  always_comb begin
    if (spill_first) begin
      result_tag_now = result_valid && result_warp == spill_in_warp;
      held_tag_now = held_valid && held_warp == spill_in_warp;
      in_tag_now = in_valid && !in_fresh && in_warp == spill_in_warp;
    end else begin
      result_tag_now = result_tag;
      held_tag_now = held_tag;
      in_tag_now = in_tag;
    end
  end

  assign spill_blocked = result_tag_now || held_tag_now || in_tag_now;

  always_comb begin
    if (held_valid) begin
      oldest_valid = 1'b1;
      oldest_tag = held_tag_now;
      oldest_warp = held_warp;
      oldest_op = held_op;
      oldest_barrier = held_barrier;
      oldest_mask = held_mask;
      oldest_next_pc = held_next_pc;
      oldest_target_pc = held_target_pc;
    end else begin
      oldest_valid = in_valid;
      oldest_tag = in_tag_now;
      oldest_warp = in_warp;
      oldest_op = in_op;
      oldest_barrier = in_barrier;
      oldest_mask = in_mask;
      oldest_next_pc = in_next_pc;
      oldest_target_pc = in_target_pc;
    end
  end

  assign oldest_drop = oldest_op > OP_BMOV_OUT || warp_decode(oldest_warp) == '0;
  assign oldest_blocked = spill_in_valid && oldest_warp == spill_in_warp && !oldest_tag;

  // movement between input register, skid entry and result slot
  logic result_consumed;
  logic take_oldest;
  logic take_input;
  logic move_to_held;
  logic held_valid_next;

  assign result_consumed = c1_applied && c1_result;
  assign take_oldest = (!result_valid || result_consumed) && oldest_valid && !oldest_blocked;
  assign take_input = take_oldest && !held_valid;
  assign move_to_held = in_valid && ((held_valid && take_oldest) || (!held_valid && !take_oldest && ready));
  assign held_valid_next = (held_valid && !take_oldest) || move_to_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      in_valid <= 1'b0;
      in_fresh <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      ready <= !held_valid_next && queue_room;
      in_fresh <= ready;
      held_valid <= held_valid_next;
      if (ready) begin
        in_valid <= cr_valid;
      end else if (take_input || move_to_held) begin
        in_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      in_warp <= cr_warp;
      in_op <= cr_op;
      in_barrier <= cr_barrier;
      in_mask <= cr_mask;
      in_next_pc <= cr_next_pc;
      in_target_pc <= cr_target_pc;
    end
  end

  always_ff @(posedge clk) begin
    if (move_to_held) begin
      held_warp <= in_warp;
      held_op <= in_op;
      held_barrier <= in_barrier;
      held_mask <= in_mask;
      held_next_pc <= in_next_pc;
      held_target_pc <= in_target_pc;
    end
  end

  // result slot for the next cycle
  logic        next_valid;
  logic [3:0]  next_warp;
  logic [3:0]  next_op;
  logic        next_drop;
  logic [2:0]  next_barrier;
  logic [31:0] next_mask;

  always_comb begin
    if (take_oldest) begin
      next_valid = 1'b1;
      next_warp = oldest_warp;
      next_op = oldest_op;
      next_drop = oldest_drop;
      next_barrier = oldest_barrier;
      next_mask = oldest_mask;
    end else begin
      next_valid = result_valid && !result_consumed;
      next_warp = result_warp;
      next_op = result_op;
      next_drop = result_drop;
      next_barrier = result_barrier;
      next_mask = result_mask;
    end
  end

  // split decisions that depend on the top mask, formed a cycle ahead of C1
  // a stale result recomputes from its own fields, otherwise the oldest waiting result is
  // evaluated, so the choice between them does not wait for the head update's outcome
  // the thread counts for the majority path are kept as halves, and C1 adds them
  logic [3:0]             source_warp;
  logic [31:0]            source_mask;
  logic [LOCAL_WARPS-1:0] source_select;
  logic [31:0]            source_top;
  logic [31:0]            source_taken;
  logic [31:0]            source_kept;
  logic                   source_covers_top;
  logic                   source_misses_top;

  assign source_warp = result_stale ? result_warp : oldest_warp;
  assign source_mask = result_stale ? result_mask : oldest_mask;
  assign source_select = warp_decode(source_warp);

  always_comb begin
    source_top = '0;
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      source_top = source_top | (head_top_mask[w] & {32{source_select[w]}});
    end
  end

  assign source_taken = source_top & source_mask;
  assign source_kept = source_top & ~source_mask;
  assign source_covers_top = source_kept == '0;
  assign source_misses_top = source_taken == '0;

  // a head write of the same warp that may change the top makes the decisions stale
  logic next_uses_top;
  logic c1_changes_top;
  logic next_stale;

  assign next_uses_top = next_valid && !next_drop && (next_op == OP_BRA || next_op == OP_EXIT);
  assign c1_changes_top = c1_internal || c1_launch || c1_bra || c1_bsync || c1_warpsync || c1_yield || c1_exit;
  assign next_stale = next_uses_top && c1_applied && c1_changes_top && next_warp == c1_warp;

  // exit row read for a WARPSYNC, issued at the edge that loads it and repeated if it waits
  // both candidates are checked from flops and the slot's outcome only picks one
  logic [1:0]             phase_base;
  logic [LOCAL_WARPS-1:0] next_warp_select;
  logic [LOCAL_WARPS-1:0] oldest_warp_select;
  logic [LOCAL_WARPS-1:0] result_warp_select;
  logic [LOCAL_WARPS-1:0] exit_read_blocked;
  logic                   oldest_read_wanted;
  logic                   result_read_wanted;
  logic                   exit_read_issue;

  always_comb begin
    if (take_oldest) begin
      phase_base = PHASE_IDLE;
    end else if (result_phase == PHASE_READ) begin
      phase_base = PHASE_DATA;
    end else begin
      phase_base = PHASE_IDLE;
    end
  end

  assign next_warp_select = warp_decode(next_warp);
  assign oldest_warp_select = warp_decode(oldest_warp);
  assign result_warp_select = warp_decode(result_warp);
  assign exit_read_blocked = head_refill_busy | head_second_arriving | exit_write_pending | (c1_warp_select & {LOCAL_WARPS{c1_valid && (c1_exit || c1_launch)}});
  assign oldest_read_wanted = oldest_op == OP_WARPSYNC && !oldest_drop && !(|(oldest_warp_select & exit_read_blocked));
  assign result_read_wanted = result_valid && result_op == OP_WARPSYNC && !result_drop && result_phase != PHASE_READ && !(|(result_warp_select & exit_read_blocked));
  assign exit_read_issue = !sequencer_port_reserved && (take_oldest ? oldest_read_wanted : result_read_wanted && !result_consumed);
  assign exit_read_valid = exit_read_issue;
  assign exit_read_warp = next_warp;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_stale <= 1'b0;
      result_phase <= PHASE_IDLE;
    end else begin
      result_valid <= next_valid;
      result_stale <= next_stale;
      if (exit_read_issue) begin
        result_phase <= PHASE_READ;
      end else begin
        result_phase <= phase_base;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_oldest) begin
      result_warp <= oldest_warp;
      result_op <= oldest_op;
      result_drop <= oldest_drop;
      result_barrier <= oldest_barrier;
      result_mask <= oldest_mask;
      result_next_pc <= oldest_next_pc;
      result_target_pc <= oldest_target_pc;
      result_mask_nonzero <= oldest_mask != '0;
    end
    if (take_oldest || result_stale) begin
      result_covers_top <= source_covers_top;
      result_misses_top <= source_misses_top;
      result_taken_low <= count_ones(source_taken[15:0]);
      result_taken_high <= count_ones(source_taken[31:16]);
      result_kept_low <= count_ones(source_kept[15:0]);
      result_kept_high <= count_ones(source_kept[31:16]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || spill_leaving) begin
      spill_seen <= 1'b0;
      result_tag <= 1'b0;
      held_tag <= 1'b0;
      in_tag <= 1'b0;
    end else begin
      spill_seen <= spill_in_valid;
      result_tag <= take_oldest ? oldest_tag : result_tag_now && !result_consumed;
      held_tag <= move_to_held ? in_tag_now : held_tag_now && !take_oldest;
      in_tag <= in_tag_now && !ready && !take_input && !move_to_held;
    end
  end

  // arbitration into C1: spill-in, then internal test, then the result slot
  // a spill-in or test already in C1 is not offered again in the next cycle, and one whose
  // warp is busy is skipped, so that the busy warp's own test can get through
  logic [LOCAL_WARPS-1:0] spill_warp_select;
  logic [LOCAL_WARPS-1:0] internal_warp_select;
  logic                   spill_candidate;
  logic                   internal_candidate;

  assign spill_warp_select = warp_decode(spill_in_warp);
  assign internal_warp_select = warp_decode(internal_warp);
  assign spill_candidate = spill_in_valid && !(c1_valid && c1_spill) && !spill_blocked && !(|(spill_warp_select & (head_refill_busy | head_second_arriving)));
  assign internal_candidate = internal_valid && !(c1_valid && c1_internal) && !(|(internal_warp_select & head_second_arriving));

  logic choose_spill;
  logic choose_internal;
  logic choose_result;

  assign choose_spill = spill_candidate;
  assign choose_internal = !spill_candidate && internal_candidate;
  assign choose_result = !spill_candidate && !internal_candidate && next_valid;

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

  // a second copy of the warp select serves only the stall check, away from the head mux's load
  always_ff @(posedge clk) begin
    if (choose_spill) begin
      c1_stall_select <= spill_warp_select;
    end else if (choose_internal) begin
      c1_stall_select <= internal_warp_select;
    end else begin
      c1_stall_select <= next_warp_select;
    end
  end

  always_ff @(posedge clk) begin
    if (choose_spill) begin
      c1_warp <= spill_in_warp;
      c1_warp_select <= spill_warp_select;
      c1_barrier <= spill_in_barrier;
      c1_barrier_select <= 8'b1 << spill_in_barrier;
      c1_mask <= spill_in_mask;
    end else if (choose_internal) begin
      c1_warp <= internal_warp;
      c1_warp_select <= internal_warp_select;
    end else begin
      c1_warp <= next_warp;
      c1_warp_select <= next_warp_select;
      c1_barrier <= next_barrier;
      c1_barrier_select <= 8'b1 << next_barrier;
      c1_mask <= next_mask;
    end
  end

  // fields that only a result carries come straight from the result slot
  assign c1_next_pc = result_next_pc;
  assign c1_target_pc = result_target_pc;
  assign c1_mask_nonzero = result_mask_nonzero;
  assign c1_covers_top = result_covers_top;
  assign c1_misses_top = result_misses_top;
  assign c1_taken_low = result_taken_low;
  assign c1_taken_high = result_taken_high;
  assign c1_kept_low = result_kept_low;
  assign c1_kept_high = result_kept_high;
  assign c1_stale = result_stale;
  assign c1_exit_ready = result_phase == PHASE_DATA;

endmodule
