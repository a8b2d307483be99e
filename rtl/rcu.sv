module rcu #(
  parameter int NUM_WARPS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         cr0_valid,
  output logic         cr0_ready,
  input  logic [3:0]   cr0_warp,
  input  logic [3:0]   cr0_op,
  input  logic [2:0]   cr0_barrier,
  input  logic [31:0]  cr0_mask,
  input  logic [27:0]  cr0_next_pc,
  input  logic [27:0]  cr0_target_pc,

  input  logic         cr1_valid,
  output logic         cr1_ready,
  input  logic [3:0]   cr1_warp,
  input  logic [3:0]   cr1_op,
  input  logic [2:0]   cr1_barrier,
  input  logic [31:0]  cr1_mask,
  input  logic [27:0]  cr1_next_pc,
  input  logic [27:0]  cr1_target_pc,

  output logic         ig0_valid,
  input  logic         ig0_ready,
  output logic [27:0]  ig0_pc,
  output logic [4:0]   ig0_warp_a,
  output logic [4:0]   ig0_warp_b,
  output logic         ig0_pair,
  output logic         ig0_retire,
  output logic [31:0]  ig0_lane_valid,
  output logic [191:0] ig0_lane_src,

  output logic         ig1_valid,
  input  logic         ig1_ready,
  output logic [27:0]  ig1_pc,
  output logic [4:0]   ig1_warp_a,
  output logic [4:0]   ig1_warp_b,
  output logic         ig1_pair,
  output logic         ig1_retire,
  output logic [31:0]  ig1_lane_valid,
  output logic [191:0] ig1_lane_src,

  output logic         spill_out_valid,
  input  logic         spill_out_ready,
  output logic [4:0]   spill_out_warp,
  output logic [2:0]   spill_out_barrier,
  output logic [31:0]  spill_out_mask,

  input  logic         spill_in_valid,
  output logic         spill_in_ready,
  input  logic [4:0]   spill_in_warp,
  input  logic [2:0]   spill_in_barrier,
  input  logic [31:0]  spill_in_mask,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  localparam int LOCAL_WARPS = NUM_WARPS / 2;

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  // two stages, so that the ports open at the third edge after the reset pin rises
  logic reset;
  logic ring_reset;

  rcu_reset_sync #(
    .STAGES(2)
  ) u_core_reset (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset(reset)
  );

  rcu_reset_sync #(
    .STAGES(2)
  ) u_ring_reset (
    .clk(ring_clk),
    .reset_n_in(ring_rst_n),
    .reset(ring_reset)
  );

  // signals between the halves and the shared units
  logic pair_enable;
  logic spill_credits_ok;
  logic [1:0] spill_take;
  logic [1:0] spill_push_valid;
  logic [1:0][4:0] spill_push_warp;
  logic [1:0][2:0] spill_push_barrier;
  logic [1:0][31:0] spill_push_mask;
  logic [1:0] half_in_valid;
  logic [1:0][3:0] half_in_warp;
  logic [1:0][2:0] half_in_barrier;
  logic [1:0][31:0] half_in_mask;
  logic [1:0] half_in_take;
  logic [1:0] error_overflow;
  logic [1:0] error_malformed;
  logic [1:0] error_barrier;
  logic [1:0][4:0] error_warp;
  logic spill_error_malformed;
  logic [4:0] spill_error_warp;

  // halves
  rcu_half #(
    .HALF(0),
    .LOCAL_WARPS(LOCAL_WARPS)
  ) u_half0 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cr_valid(cr0_valid),
    .cr_ready(cr0_ready),
    .cr_warp(cr0_warp),
    .cr_op(cr0_op),
    .cr_barrier(cr0_barrier),
    .cr_mask(cr0_mask),
    .cr_next_pc(cr0_next_pc),
    .cr_target_pc(cr0_target_pc),
    .ig_valid(ig0_valid),
    .ig_ready(ig0_ready),
    .ig_pc(ig0_pc),
    .ig_warp_a(ig0_warp_a),
    .ig_warp_b(ig0_warp_b),
    .ig_pair(ig0_pair),
    .ig_retire(ig0_retire),
    .ig_lane_valid(ig0_lane_valid),
    .ig_lane_src(ig0_lane_src),
    .pair_enable(pair_enable),
    .spill_credits_ok(spill_credits_ok),
    .spill_take(spill_take[0]),
    .spill_push_valid(spill_push_valid[0]),
    .spill_push_warp(spill_push_warp[0]),
    .spill_push_barrier(spill_push_barrier[0]),
    .spill_push_mask(spill_push_mask[0]),
    .spill_in_valid(half_in_valid[0]),
    .spill_in_warp_local(half_in_warp[0]),
    .spill_in_barrier(half_in_barrier[0]),
    .spill_in_mask(half_in_mask[0]),
    .spill_in_take(half_in_take[0]),
    .error_overflow(error_overflow[0]),
    .error_malformed(error_malformed[0]),
    .error_barrier(error_barrier[0]),
    .error_warp(error_warp[0])
  );

  rcu_half #(
    .HALF(1),
    .LOCAL_WARPS(LOCAL_WARPS)
  ) u_half1 (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .cr_valid(cr1_valid),
    .cr_ready(cr1_ready),
    .cr_warp(cr1_warp),
    .cr_op(cr1_op),
    .cr_barrier(cr1_barrier),
    .cr_mask(cr1_mask),
    .cr_next_pc(cr1_next_pc),
    .cr_target_pc(cr1_target_pc),
    .ig_valid(ig1_valid),
    .ig_ready(ig1_ready),
    .ig_pc(ig1_pc),
    .ig_warp_a(ig1_warp_a),
    .ig_warp_b(ig1_warp_b),
    .ig_pair(ig1_pair),
    .ig_retire(ig1_retire),
    .ig_lane_valid(ig1_lane_valid),
    .ig_lane_src(ig1_lane_src),
    .pair_enable(pair_enable),
    .spill_credits_ok(spill_credits_ok),
    .spill_take(spill_take[1]),
    .spill_push_valid(spill_push_valid[1]),
    .spill_push_warp(spill_push_warp[1]),
    .spill_push_barrier(spill_push_barrier[1]),
    .spill_push_mask(spill_push_mask[1]),
    .spill_in_valid(half_in_valid[1]),
    .spill_in_warp_local(half_in_warp[1]),
    .spill_in_barrier(half_in_barrier[1]),
    .spill_in_mask(half_in_mask[1]),
    .spill_in_take(half_in_take[1]),
    .error_overflow(error_overflow[1]),
    .error_malformed(error_malformed[1]),
    .error_barrier(error_barrier[1]),
    .error_warp(error_warp[1])
  );

  // shared units
  rcu_spill #(
    .LOCAL_WARPS(LOCAL_WARPS)
  ) u_spill (
    .clk(clk),
    .reset(reset),
    .spill_push_valid(spill_push_valid),
    .spill_push_warp(spill_push_warp),
    .spill_push_barrier(spill_push_barrier),
    .spill_push_mask(spill_push_mask),
    .spill_take(spill_take),
    .spill_credits_ok(spill_credits_ok),
    .spill_out_valid(spill_out_valid),
    .spill_out_ready(spill_out_ready),
    .spill_out_warp(spill_out_warp),
    .spill_out_barrier(spill_out_barrier),
    .spill_out_mask(spill_out_mask),
    .spill_in_valid(spill_in_valid),
    .spill_in_ready(spill_in_ready),
    .spill_in_warp(spill_in_warp),
    .spill_in_barrier(spill_in_barrier),
    .spill_in_mask(spill_in_mask),
    .half_in_valid(half_in_valid),
    .half_in_warp(half_in_warp),
    .half_in_barrier(half_in_barrier),
    .half_in_mask(half_in_mask),
    .half_in_take(half_in_take),
    .error_malformed(spill_error_malformed),
    .error_warp(spill_error_warp)
  );

  rcu_ring_node u_ring (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk),
    .reset(reset),
    .pair_enable(pair_enable),
    .error_overflow(error_overflow),
    .error_malformed(error_malformed),
    .error_barrier(error_barrier),
    .error_warp(error_warp),
    .spill_error_malformed(spill_error_malformed),
    .spill_error_warp(spill_error_warp)
  );

endmodule
