module rcu_half #(
  parameter int HALF = 0,
  parameter int LOCAL_WARPS = 16
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          scan_en,

  // control result port
  input  logic          cr_valid,
  output logic          cr_ready,
  input  logic [3:0]    cr_warp,
  input  logic [3:0]    cr_op,
  input  logic [2:0]    cr_barrier,
  input  logic [31:0]   cr_mask,
  input  logic [27:0]   cr_next_pc,
  input  logic [27:0]   cr_target_pc,

  // issue group port
  output logic          ig_valid,
  input  logic          ig_ready,
  output logic [27:0]   ig_pc,
  output logic [4:0]    ig_warp_a,
  output logic [4:0]    ig_warp_b,
  output logic          ig_pair,
  output logic          ig_retire,
  output logic [31:0]   ig_lane_valid,
  output logic [191:0]  ig_lane_src,

  input  logic          pair_enable,

  // barrier spill unit
  input  logic          spill_credits_ok,
  output logic          spill_take,
  output logic          spill_push_valid,
  output logic [4:0]    spill_push_warp,
  output logic [2:0]    spill_push_barrier,
  output logic [31:0]   spill_push_mask,
  input  logic          spill_in_valid,
  input  logic [3:0]    spill_in_warp_local,
  input  logic [2:0]    spill_in_barrier,
  input  logic [31:0]   spill_in_mask,
  output logic          spill_in_take,

  // errors
  output logic          error_overflow,
  output logic          error_malformed,
  output logic          error_barrier,
  output logic [4:0]    error_warp
);

  // head flops
  logic [LOCAL_WARPS-1:0]            head_top_valid;
  logic [LOCAL_WARPS-1:0][27:0]      head_top_pc;
  logic [LOCAL_WARPS-1:0][31:0]      head_top_mask;
  logic [LOCAL_WARPS-1:0]            head_second_valid;
  logic [LOCAL_WARPS-1:0][27:0]      head_second_pc;
  logic [LOCAL_WARPS-1:0][31:0]      head_second_mask;
  logic [LOCAL_WARPS-1:0]            head_second_arriving;
  logic [LOCAL_WARPS-1:0][5:0]       head_split_depth;
  logic [LOCAL_WARPS-1:0]            head_recon_valid;
  logic [LOCAL_WARPS-1:0]            head_recon_arriving;
  logic [LOCAL_WARPS-1:0][27:0]      head_recon_pc;
  logic [LOCAL_WARPS-1:0][2:0]       head_recon_barrier;
  logic [LOCAL_WARPS-1:0]            head_recon_kind;
  logic [LOCAL_WARPS-1:0][5:0]       head_recon_depth;
  logic [LOCAL_WARPS-1:0][7:0]       head_barrier_valid;
  logic [LOCAL_WARPS-1:0][7:0]       head_transfer_barriers;
  logic [LOCAL_WARPS-1:0][31:0]      head_recon_mask;
  logic [LOCAL_WARPS-1:0][31:0]      head_wait_mask;
  logic [LOCAL_WARPS-1:0][31:0]      head_exit_mask;
  logic [LOCAL_WARPS-1:0][2:0]       head_level_known;
  logic [LOCAL_WARPS-1:0][2:0][27:0] head_level_pc;
  logic [LOCAL_WARPS-1:0][2:0][2:0]  head_level_barrier;
  logic [LOCAL_WARPS-1:0][2:0]       head_level_kind;
  logic [LOCAL_WARPS-1:0][2:0][31:0] head_level_mask;
  logic [LOCAL_WARPS-1:0]            head_active;
  logic [LOCAL_WARPS-1:0]            head_retiring;

  // head of the warp in C1
  logic                          held_top_valid;
  logic [27:0]                   held_top_pc;
  logic [31:0]                   held_top_mask;
  logic                          held_second_valid;
  logic [27:0]                   held_second_pc;
  logic [31:0]                   held_second_mask;
  logic                          held_second_arriving;
  logic [5:0]                    held_split_depth;
  logic                          held_recon_valid;
  logic                          held_recon_arriving;
  logic [27:0]                   held_recon_pc;
  logic [2:0]                    held_recon_barrier;
  logic                          held_recon_kind;
  logic [5:0]                    held_recon_depth;
  logic [7:0]                    held_barrier_valid;
  logic [31:0]                   held_recon_mask;
  logic [31:0]                   held_wait_mask;
  logic [31:0]                   held_exit_mask;
  logic [2:0]                    held_level_known;
  logic [2:0][27:0]              held_level_pc;
  logic [2:0][2:0]               held_level_barrier;
  logic [2:0]                    held_level_kind;
  logic [2:0][31:0]              held_level_mask;
  logic [3:0]                    held_run_length;
  logic [7:0]                    held_run_barriers;
  logic [31:0]                   held_run_union;
  logic [3:0]                    held_run_departed;
  logic [7:0]                    held_run_broken;
  logic [31:0]                   held_run_side;
  logic [31:0]                   held_newest_side;
  logic                          held_anchor_valid;
  logic [7:0]                    held_anchor_set;
  logic [2:0]                    held_anchor_barrier;
  logic                          held_active;
  logic                          held_retiring;

  // operation in C1
  localparam int READ_COPIES = 2;
  logic [LOCAL_WARPS-1:0]                  c0_select;
  logic                                    c0_stays;

  logic                                    c1_valid;
  logic                                    c1_result;
  logic                                    c1_spill;
  logic                                    c1_internal;
  logic                                    c1_drop;
  logic                                    c1_launch;
  logic                                    c1_bra;
  logic                                    c1_bssy;
  logic                                    c1_bsync;
  logic                                    c1_warpsync;
  logic                                    c1_break;
  logic                                    c1_yield;
  logic                                    c1_exit;
  logic                                    c1_bmov_out;
  logic [3:0]                              c1_warp;
  logic [READ_COPIES-1:0][LOCAL_WARPS-1:0] c1_read_select;
  logic [LOCAL_WARPS-1:0]                  c1_write_select;
  logic [2:0]                              c1_barrier;
  logic [7:0]                              c1_barrier_select;
  logic [31:0]                             c1_mask;
  logic [27:0]                             c1_next_pc;
  logic [27:0]                             c1_target_pc;
  logic                                    c1_mask_nonzero;
  logic [4:0]                              c1_count_low;
  logic [4:0]                              c1_count_high;
  logic                                    c1_clipped;
  logic                                    c1_spill_wait;
  logic                                    c1_stall;
  logic                                    c1_clip;
  logic [31:0]                             clip_mask;
  logic                                    internal_done;
  logic [LOCAL_WARPS-1:0]                  top_count_ready;

  // head write port
  logic [LOCAL_WARPS-1:0] write_select;
  logic                   write_valid;
  logic                   write_top_valid;
  logic [27:0]            write_top_pc;
  logic [31:0]            write_top_mask;
  logic                   write_second_valid;
  logic [27:0]            write_second_pc;
  logic [31:0]            write_second_mask;
  logic                   write_second_arriving;
  logic [5:0]             write_split_depth;
  logic                   write_recon_valid;
  logic                   write_recon_arriving;
  logic [27:0]            write_recon_pc;
  logic [2:0]             write_recon_barrier;
  logic                   write_recon_kind;
  logic [5:0]             write_recon_depth;
  logic [7:0]             write_barrier_valid;
  logic [31:0]            write_recon_mask;
  logic [31:0]            write_wait_mask;
  logic [31:0]            write_exit_mask;
  logic [2:0]             write_level_known;
  logic [2:0][27:0]       write_level_pc;
  logic [2:0][2:0]        write_level_barrier;
  logic [2:0]             write_level_kind;
  logic [2:0][31:0]       write_level_mask;
  logic [3:0]             write_run_length;
  logic [7:0]             write_run_barriers;
  logic [31:0]            write_run_union;
  logic [3:0]             write_run_departed;
  logic [7:0]             write_run_broken;
  logic [31:0]            write_run_side;
  logic [31:0]            write_newest_side;
  logic                   write_anchor_valid;
  logic [7:0]             write_anchor_set;
  logic [2:0]             write_anchor_barrier;
  logic                   write_active;
  logic                   write_retiring;

  // split refill and side port
  logic [LOCAL_WARPS-1:0] second_fill_select;
  logic [27:0]            second_fill_pc;
  logic [31:0]            second_fill_mask;
  logic [LOCAL_WARPS-1:0] side_select;
  logic [LOCAL_WARPS-1:0] fill_open;
  logic [LOCAL_WARPS-1:0] side_open;
  logic                   side_top;
  logic [27:0]            side_top_pc;
  logic [2:0]             side_top_barrier;
  logic                   side_top_kind;
  logic                   side_recon_mask_enable;
  logic [31:0]            side_recon_mask;
  logic [7:0]             side_barrier_set;
  logic [2:0]             side_level_header;
  logic [2:0]             side_level_mask_enable;
  logic [27:0]            side_level_pc;
  logic [2:0]             side_level_barrier;
  logic                   side_level_kind;
  logic [31:0]            side_level_mask;

  // transfers through the side port
  logic                   side_transfer;
  logic [LOCAL_WARPS-1:0] side_transfer_select;
  logic [3:0]             side_transfer_warp;
  logic [2:0]             side_transfer_barrier;
  logic [31:0]            side_transfer_word;
  logic                   side_transfer_top;
  logic [31:0]            side_transfer_recon;
  logic [2:0]             side_transfer_levels;
  logic                   transfer_write_valid;
  logic [3:0]             transfer_write_warp;
  logic                   transfer_write_late;
  logic [LOCAL_WARPS-1:0] test_pending;
  logic                   spill_in_take_c1;

  // C1 outcome registered for C2
  logic [3:0]  c2_warp;
  logic        c2_split_enable;
  logic        c2_split_write;
  logic [4:0]  c2_split_depth;
  logic [27:0] c2_split_pc;
  logic [31:0] c2_split_mask;
  logic        c2_recon_write;
  logic [4:0]  c2_recon_depth;
  logic [27:0] c2_recon_pc;
  logic [2:0]  c2_recon_barrier;
  logic        c2_recon_kind;
  logic        c2_barrier_write;
  logic        c2_barrier_read;
  logic [2:0]  c2_barrier_index;
  logic        c2_barrier_bssy;
  logic        c2_barrier_break;
  logic [31:0] c2_top_mask;
  logic [31:0] c2_mask;

  // rows, levels and tests
  logic [LOCAL_WARPS-1:0] exit_row_changed;
  logic [LOCAL_WARPS-1:0] wait_row_changed;
  logic [LOCAL_WARPS-1:0] level_changed;
  logic [LOCAL_WARPS-1:0] test_request;
  logic                   internal_valid;
  logic [3:0]             internal_warp;
  logic [LOCAL_WARPS-1:0] internal_select;

  // issue side
  logic [LOCAL_WARPS-1:0] reissue;
  logic [LOCAL_WARPS-1:0] issued;
  logic                   credit_return;
  logic                   pick_valid;
  logic [3:0]             pick_warp_a;
  logic [3:0]             pick_warp_b;
  logic                   pick_pair;
  logic                   pick_retire;
  logic [27:0]            pick_pc;
  logic [31:0]            pick_mask_a;
  logic [31:0]            pick_mask_b;
  logic                   compact_valid;
  logic [3:0]             compact_warp_a;
  logic [3:0]             compact_warp_b;
  logic                   compact_pair;
  logic                   compact_retire;
  logic [27:0]            compact_pc;
  logic [31:0]            compact_lane_valid;
  logic [191:0]           compact_lane_src;

  assign spill_in_take = spill_in_take_c1 || side_transfer;

  logic [LOCAL_WARPS-1:0] transfer_open;

  for (genvar w = 0; w < LOCAL_WARPS; w++) begin : g_side_open
    assign transfer_open[w] = spill_in_valid && spill_in_warp_local == 4'(w);
    assign side_open[w] = fill_open[w] || transfer_open[w];
  end

  rcu_result_stage #(
    .LOCAL_WARPS(LOCAL_WARPS),
    .READ_COPIES(READ_COPIES)
  ) u_result (
    .clk(clk),
    .reset(reset),
    .cr_valid(cr_valid),
    .cr_ready(cr_ready),
    .cr_warp(cr_warp),
    .cr_op(cr_op),
    .cr_barrier(cr_barrier),
    .cr_mask(cr_mask),
    .cr_next_pc(cr_next_pc),
    .cr_target_pc(cr_target_pc),
    .spill_in_valid(spill_in_valid),
    .spill_in_warp(spill_in_warp_local),
    .spill_in_barrier(spill_in_barrier),
    .spill_in_mask(spill_in_mask),
    .internal_valid(internal_valid),
    .internal_warp(internal_warp),
    .internal_select(internal_select),
    .test_pending(test_pending),
    .head_recon_valid(head_recon_valid),
    .head_recon_arriving(head_recon_arriving),
    .head_recon_barrier(head_recon_barrier),
    .head_wait_mask(head_wait_mask),
    .head_exit_mask(head_exit_mask),
    .head_level_barrier(head_level_barrier),
    .head_transfer_barriers(head_transfer_barriers),
    .head_active(head_active),
    .transfer_write_valid(transfer_write_valid),
    .side_transfer(side_transfer),
    .side_transfer_select(side_transfer_select),
    .side_transfer_warp(side_transfer_warp),
    .side_transfer_barrier(side_transfer_barrier),
    .side_transfer_word(side_transfer_word),
    .side_transfer_top(side_transfer_top),
    .side_transfer_recon(side_transfer_recon),
    .side_transfer_levels(side_transfer_levels),
    .c1_stall(c1_stall),
    .c1_clip(c1_clip),
    .clip_mask(clip_mask),
    .c1_valid(c1_valid),
    .c1_result(c1_result),
    .c1_spill(c1_spill),
    .c1_internal(c1_internal),
    .c1_drop(c1_drop),
    .c1_launch(c1_launch),
    .c1_bra(c1_bra),
    .c1_bssy(c1_bssy),
    .c1_bsync(c1_bsync),
    .c1_warpsync(c1_warpsync),
    .c1_break(c1_break),
    .c1_yield(c1_yield),
    .c1_exit(c1_exit),
    .c1_bmov_out(c1_bmov_out),
    .c1_warp(c1_warp),
    .c1_read_select(c1_read_select),
    .c1_write_select(c1_write_select),
    .c0_select(c0_select),
    .c0_stays(c0_stays),
    .c1_barrier(c1_barrier),
    .c1_barrier_select(c1_barrier_select),
    .c1_mask(c1_mask),
    .c1_next_pc(c1_next_pc),
    .c1_target_pc(c1_target_pc),
    .c1_mask_nonzero(c1_mask_nonzero),
    .c1_count_low(c1_count_low),
    .c1_count_high(c1_count_high),
    .c1_clipped(c1_clipped),
    .c1_spill_wait(c1_spill_wait)
  );

  rcu_head_file #(
    .LOCAL_WARPS(LOCAL_WARPS)
  ) u_heads (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .write_select(write_select),
    .write_valid(write_valid),
    .write_top_valid(write_top_valid),
    .write_top_pc(write_top_pc),
    .write_top_mask(write_top_mask),
    .write_second_valid(write_second_valid),
    .write_second_pc(write_second_pc),
    .write_second_mask(write_second_mask),
    .write_second_arriving(write_second_arriving),
    .write_split_depth(write_split_depth),
    .write_recon_valid(write_recon_valid),
    .write_recon_arriving(write_recon_arriving),
    .write_recon_pc(write_recon_pc),
    .write_recon_barrier(write_recon_barrier),
    .write_recon_kind(write_recon_kind),
    .write_recon_depth(write_recon_depth),
    .write_barrier_valid(write_barrier_valid),
    .write_recon_mask(write_recon_mask),
    .write_wait_mask(write_wait_mask),
    .write_exit_mask(write_exit_mask),
    .write_level_known(write_level_known),
    .write_level_pc(write_level_pc),
    .write_level_barrier(write_level_barrier),
    .write_level_kind(write_level_kind),
    .write_level_mask(write_level_mask),
    .write_run_length(write_run_length),
    .write_run_barriers(write_run_barriers),
    .write_run_union(write_run_union),
    .write_run_departed(write_run_departed),
    .write_run_broken(write_run_broken),
    .write_run_side(write_run_side),
    .write_newest_side(write_newest_side),
    .write_anchor_valid(write_anchor_valid),
    .write_anchor_set(write_anchor_set),
    .write_anchor_barrier(write_anchor_barrier),
    .write_active(write_active),
    .write_retiring(write_retiring),
    .second_fill_select(second_fill_select),
    .second_fill_pc(second_fill_pc),
    .second_fill_mask(second_fill_mask),
    .side_select(side_select),
    .side_open(side_open),
    .side_top(side_top),
    .side_top_pc(side_top_pc),
    .side_top_barrier(side_top_barrier),
    .side_top_kind(side_top_kind),
    .side_recon_mask_enable(side_recon_mask_enable),
    .side_recon_mask(side_recon_mask),
    .side_barrier_set(side_barrier_set),
    .side_level_header(side_level_header),
    .side_level_mask_enable(side_level_mask_enable),
    .side_level_pc(side_level_pc),
    .side_level_barrier(side_level_barrier),
    .side_level_kind(side_level_kind),
    .side_level_mask(side_level_mask),
    .head_top_valid(head_top_valid),
    .head_top_pc(head_top_pc),
    .head_top_mask(head_top_mask),
    .head_second_valid(head_second_valid),
    .head_second_pc(head_second_pc),
    .head_second_mask(head_second_mask),
    .head_second_arriving(head_second_arriving),
    .head_split_depth(head_split_depth),
    .head_recon_valid(head_recon_valid),
    .head_recon_arriving(head_recon_arriving),
    .head_recon_pc(head_recon_pc),
    .head_recon_barrier(head_recon_barrier),
    .head_recon_kind(head_recon_kind),
    .head_recon_depth(head_recon_depth),
    .head_barrier_valid(head_barrier_valid),
    .head_recon_mask(head_recon_mask),
    .head_wait_mask(head_wait_mask),
    .head_exit_mask(head_exit_mask),
    .head_level_known(head_level_known),
    .head_level_pc(head_level_pc),
    .head_level_barrier(head_level_barrier),
    .head_transfer_barriers(head_transfer_barriers),
    .head_level_kind(head_level_kind),
    .head_level_mask(head_level_mask),
    .head_active(head_active),
    .head_retiring(head_retiring),
    .take_select(c0_select),
    .take_stays(c0_stays),
    .held_select(c1_write_select),
    .held_valid(c1_valid),
    .held_top_valid(held_top_valid),
    .held_top_pc(held_top_pc),
    .held_top_mask(held_top_mask),
    .held_second_valid(held_second_valid),
    .held_second_pc(held_second_pc),
    .held_second_mask(held_second_mask),
    .held_second_arriving(held_second_arriving),
    .held_split_depth(held_split_depth),
    .held_recon_valid(held_recon_valid),
    .held_recon_arriving(held_recon_arriving),
    .held_recon_pc(held_recon_pc),
    .held_recon_barrier(held_recon_barrier),
    .held_recon_kind(held_recon_kind),
    .held_recon_depth(held_recon_depth),
    .held_barrier_valid(held_barrier_valid),
    .held_recon_mask(held_recon_mask),
    .held_wait_mask(held_wait_mask),
    .held_exit_mask(held_exit_mask),
    .held_level_known(held_level_known),
    .held_level_pc(held_level_pc),
    .held_level_barrier(held_level_barrier),
    .held_level_kind(held_level_kind),
    .held_level_mask(held_level_mask),
    .held_run_length(held_run_length),
    .held_run_barriers(held_run_barriers),
    .held_run_union(held_run_union),
    .held_run_departed(held_run_departed),
    .held_run_broken(held_run_broken),
    .held_run_side(held_run_side),
    .held_newest_side(held_newest_side),
    .held_anchor_valid(held_anchor_valid),
    .held_anchor_set(held_anchor_set),
    .held_anchor_barrier(held_anchor_barrier),
    .held_active(held_active),
    .held_retiring(held_retiring)
  );

  rcu_head_update #(
    .HALF(HALF),
    .LOCAL_WARPS(LOCAL_WARPS),
    .READ_COPIES(READ_COPIES)
  ) u_update (
    .clk(clk),
    .reset(reset),
    .c1_valid(c1_valid),
    .c1_result(c1_result),
    .c1_spill(c1_spill),
    .c1_internal(c1_internal),
    .c1_drop(c1_drop),
    .c1_launch(c1_launch),
    .c1_bra(c1_bra),
    .c1_bssy(c1_bssy),
    .c1_bsync(c1_bsync),
    .c1_warpsync(c1_warpsync),
    .c1_break(c1_break),
    .c1_yield(c1_yield),
    .c1_exit(c1_exit),
    .c1_bmov_out(c1_bmov_out),
    .c1_warp(c1_warp),
    .c1_read_select(c1_read_select),
    .c1_write_select(c1_write_select),
    .c1_barrier(c1_barrier),
    .c1_barrier_select(c1_barrier_select),
    .c1_mask(c1_mask),
    .c1_next_pc(c1_next_pc),
    .c1_target_pc(c1_target_pc),
    .c1_mask_nonzero(c1_mask_nonzero),
    .c1_count_low(c1_count_low),
    .c1_count_high(c1_count_high),
    .c1_clipped(c1_clipped),
    .c1_spill_wait(c1_spill_wait),
    .c1_stall(c1_stall),
    .c1_clip(c1_clip),
    .clip_mask(clip_mask),
    .spill_credits_ok(spill_credits_ok),
    .spill_take(spill_take),
    .spill_in_take(spill_in_take_c1),
    .internal_done(internal_done),
    .transfer_write_valid(transfer_write_valid),
    .transfer_write_warp(transfer_write_warp),
    .transfer_write_late(transfer_write_late),
    .test_pending(test_pending),
    .held_top_valid(held_top_valid),
    .held_top_pc(held_top_pc),
    .held_top_mask(held_top_mask),
    .held_second_valid(held_second_valid),
    .held_second_pc(held_second_pc),
    .held_second_mask(held_second_mask),
    .held_second_arriving(held_second_arriving),
    .held_split_depth(held_split_depth),
    .held_recon_valid(held_recon_valid),
    .held_recon_arriving(held_recon_arriving),
    .held_recon_pc(held_recon_pc),
    .held_recon_barrier(held_recon_barrier),
    .held_recon_kind(held_recon_kind),
    .held_recon_depth(held_recon_depth),
    .held_barrier_valid(held_barrier_valid),
    .held_recon_mask(held_recon_mask),
    .held_wait_mask(held_wait_mask),
    .held_exit_mask(held_exit_mask),
    .held_level_known(held_level_known),
    .held_level_pc(held_level_pc),
    .held_level_barrier(held_level_barrier),
    .held_level_kind(held_level_kind),
    .held_level_mask(held_level_mask),
    .held_run_length(held_run_length),
    .held_run_barriers(held_run_barriers),
    .held_run_union(held_run_union),
    .held_run_departed(held_run_departed),
    .held_run_broken(held_run_broken),
    .held_run_side(held_run_side),
    .held_newest_side(held_newest_side),
    .held_anchor_valid(held_anchor_valid),
    .held_anchor_set(held_anchor_set),
    .held_anchor_barrier(held_anchor_barrier),
    .held_active(held_active),
    .held_retiring(held_retiring),
    .head_top_mask(head_top_mask),
    .issued(issued),
    .write_select(write_select),
    .write_valid(write_valid),
    .write_top_valid(write_top_valid),
    .write_top_pc(write_top_pc),
    .write_top_mask(write_top_mask),
    .write_second_valid(write_second_valid),
    .write_second_pc(write_second_pc),
    .write_second_mask(write_second_mask),
    .write_second_arriving(write_second_arriving),
    .write_split_depth(write_split_depth),
    .write_recon_valid(write_recon_valid),
    .write_recon_arriving(write_recon_arriving),
    .write_recon_pc(write_recon_pc),
    .write_recon_barrier(write_recon_barrier),
    .write_recon_kind(write_recon_kind),
    .write_recon_depth(write_recon_depth),
    .write_barrier_valid(write_barrier_valid),
    .write_recon_mask(write_recon_mask),
    .write_wait_mask(write_wait_mask),
    .write_exit_mask(write_exit_mask),
    .write_level_known(write_level_known),
    .write_level_pc(write_level_pc),
    .write_level_barrier(write_level_barrier),
    .write_level_kind(write_level_kind),
    .write_level_mask(write_level_mask),
    .write_run_length(write_run_length),
    .write_run_barriers(write_run_barriers),
    .write_run_union(write_run_union),
    .write_run_departed(write_run_departed),
    .write_run_broken(write_run_broken),
    .write_run_side(write_run_side),
    .write_newest_side(write_newest_side),
    .write_anchor_valid(write_anchor_valid),
    .write_anchor_set(write_anchor_set),
    .write_anchor_barrier(write_anchor_barrier),
    .write_active(write_active),
    .write_retiring(write_retiring),
    .reissue(reissue),
    .exit_row_changed(exit_row_changed),
    .wait_row_changed(wait_row_changed),
    .level_changed(level_changed),
    .test_request(test_request),
    .top_count_ready(top_count_ready),
    .c2_warp(c2_warp),
    .c2_split_enable(c2_split_enable),
    .c2_split_write(c2_split_write),
    .c2_split_depth(c2_split_depth),
    .c2_split_pc(c2_split_pc),
    .c2_split_mask(c2_split_mask),
    .c2_recon_write(c2_recon_write),
    .c2_recon_depth(c2_recon_depth),
    .c2_recon_pc(c2_recon_pc),
    .c2_recon_barrier(c2_recon_barrier),
    .c2_recon_kind(c2_recon_kind),
    .c2_barrier_write(c2_barrier_write),
    .c2_barrier_read(c2_barrier_read),
    .c2_barrier_index(c2_barrier_index),
    .c2_barrier_bssy(c2_barrier_bssy),
    .c2_barrier_break(c2_barrier_break),
    .c2_top_mask(c2_top_mask),
    .c2_mask(c2_mask),
    .error_overflow(error_overflow),
    .error_malformed(error_malformed),
    .error_barrier(error_barrier),
    .error_warp(error_warp)
  );

  rcu_stack_memory #(
    .HALF(HALF),
    .LOCAL_WARPS(LOCAL_WARPS)
  ) u_stack (
    .clk(clk),
    .reset(reset),
    .c2_warp(c2_warp),
    .c2_split_enable(c2_split_enable),
    .c2_split_write(c2_split_write),
    .c2_split_depth(c2_split_depth),
    .c2_split_pc(c2_split_pc),
    .c2_split_mask(c2_split_mask),
    .c2_recon_write(c2_recon_write),
    .c2_recon_depth(c2_recon_depth),
    .c2_recon_pc(c2_recon_pc),
    .c2_recon_barrier(c2_recon_barrier),
    .c2_recon_kind(c2_recon_kind),
    .c2_barrier_write(c2_barrier_write),
    .c2_barrier_read(c2_barrier_read),
    .c2_barrier_index(c2_barrier_index),
    .c2_barrier_bssy(c2_barrier_bssy),
    .c2_barrier_break(c2_barrier_break),
    .c2_top_mask(c2_top_mask),
    .c2_mask(c2_mask),
    .c1_valid(c1_valid),
    .c1_warp(c1_warp),
    .internal_done(internal_done),
    .exit_row_changed(exit_row_changed),
    .wait_row_changed(wait_row_changed),
    .level_changed(level_changed),
    .test_request(test_request),
    .side_transfer(side_transfer),
    .side_transfer_select(side_transfer_select),
    .side_transfer_warp(side_transfer_warp),
    .side_transfer_barrier(side_transfer_barrier),
    .side_transfer_word(side_transfer_word),
    .side_transfer_top(side_transfer_top),
    .side_transfer_recon(side_transfer_recon),
    .side_transfer_levels(side_transfer_levels),
    .transfer_write_valid(transfer_write_valid),
    .transfer_write_warp(transfer_write_warp),
    .transfer_write_late(transfer_write_late),
    .head_active(head_active),
    .head_recon_valid(head_recon_valid),
    .head_recon_arriving(head_recon_arriving),
    .head_recon_depth(head_recon_depth),
    .head_level_known(head_level_known),
    .head_barrier_valid(head_barrier_valid),
    .head_wait_mask(head_wait_mask),
    .head_exit_mask(head_exit_mask),
    .second_fill_select(second_fill_select),
    .second_fill_pc(second_fill_pc),
    .second_fill_mask(second_fill_mask),
    .side_select(side_select),
    .fill_open(fill_open),
    .side_top(side_top),
    .side_top_pc(side_top_pc),
    .side_top_barrier(side_top_barrier),
    .side_top_kind(side_top_kind),
    .side_recon_mask_enable(side_recon_mask_enable),
    .side_recon_mask(side_recon_mask),
    .side_barrier_set(side_barrier_set),
    .side_level_header(side_level_header),
    .side_level_mask_enable(side_level_mask_enable),
    .side_level_pc(side_level_pc),
    .side_level_barrier(side_level_barrier),
    .side_level_kind(side_level_kind),
    .side_level_mask(side_level_mask),
    .internal_valid(internal_valid),
    .internal_warp(internal_warp),
    .internal_select(internal_select),
    .test_pending(test_pending),
    .spill_push_valid(spill_push_valid),
    .spill_push_warp(spill_push_warp),
    .spill_push_barrier(spill_push_barrier),
    .spill_push_mask(spill_push_mask)
  );

  rcu_pick #(
    .LOCAL_WARPS(LOCAL_WARPS)
  ) u_pick (
    .clk(clk),
    .reset(reset),
    .pair_enable(pair_enable),
    .head_active(head_active),
    .head_retiring(head_retiring),
    .head_top_valid(head_top_valid),
    .head_top_pc(head_top_pc),
    .head_top_mask(head_top_mask),
    .reissue(reissue),
    .issued(issued),
    .credit_return(credit_return),
    .pick_valid(pick_valid),
    .pick_warp_a(pick_warp_a),
    .pick_warp_b(pick_warp_b),
    .pick_pair(pick_pair),
    .pick_retire(pick_retire),
    .pick_pc(pick_pc),
    .pick_mask_a(pick_mask_a),
    .pick_mask_b(pick_mask_b)
  );

  rcu_compact u_compact (
    .clk(clk),
    .reset(reset),
    .pick_valid(pick_valid),
    .pick_warp_a(pick_warp_a),
    .pick_warp_b(pick_warp_b),
    .pick_pair(pick_pair),
    .pick_retire(pick_retire),
    .pick_pc(pick_pc),
    .pick_mask_a(pick_mask_a),
    .pick_mask_b(pick_mask_b),
    .compact_valid(compact_valid),
    .compact_warp_a(compact_warp_a),
    .compact_warp_b(compact_warp_b),
    .compact_pair(compact_pair),
    .compact_retire(compact_retire),
    .compact_pc(compact_pc),
    .compact_lane_valid(compact_lane_valid),
    .compact_lane_src(compact_lane_src)
  );

  rcu_issue_stage #(
    .HALF(HALF)
  ) u_issue (
    .clk(clk),
    .reset(reset),
    .compact_valid(compact_valid),
    .compact_warp_a(compact_warp_a),
    .compact_warp_b(compact_warp_b),
    .compact_pair(compact_pair),
    .compact_retire(compact_retire),
    .compact_pc(compact_pc),
    .compact_lane_valid(compact_lane_valid),
    .compact_lane_src(compact_lane_src),
    .ig_valid(ig_valid),
    .ig_ready(ig_ready),
    .ig_pc(ig_pc),
    .ig_warp_a(ig_warp_a),
    .ig_warp_b(ig_warp_b),
    .ig_pair(ig_pair),
    .ig_retire(ig_retire),
    .ig_lane_valid(ig_lane_valid),
    .ig_lane_src(ig_lane_src),
    .credit_return(credit_return)
  );

endmodule
