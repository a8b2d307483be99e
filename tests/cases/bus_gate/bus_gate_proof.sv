module bus_gate_proof #(
  parameter int LOCAL_WARPS = 12,
  parameter int READ_COPIES = 2
) (
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    scan_en,

  // result stage
  input  logic                                    cr_valid,
  input  logic [3:0]                              cr_warp,
  input  logic [3:0]                              cr_op,
  input  logic [2:0]                              cr_barrier,
  input  logic [31:0]                             cr_mask,
  input  logic [27:0]                             cr_next_pc,
  input  logic [27:0]                             cr_target_pc,
  input  logic                                    spill_in_valid,
  input  logic [3:0]                              spill_in_warp,
  input  logic [2:0]                              spill_in_barrier,
  input  logic [31:0]                             spill_in_mask,
  input  logic                                    internal_valid,
  input  logic [3:0]                              internal_warp,
  input  logic [LOCAL_WARPS-1:0]                  internal_select,
  input  logic [LOCAL_WARPS-1:0]                  test_pending,
  input  logic                                    transfer_write_valid,
  input  logic                                    c1_stall,
  input  logic                                    c1_clip,
  input  logic [31:0]                             clip_mask,

  // the heads as the result stage reads them for a transfer, left free, since the selects' invariants hold
  // whatever the transfers do
  input  logic [LOCAL_WARPS-1:0]                  stage_recon_valid,
  input  logic [LOCAL_WARPS-1:0]                  stage_recon_arriving,
  input  logic [LOCAL_WARPS-1:0][2:0]             stage_recon_barrier,
  input  logic [LOCAL_WARPS-1:0][31:0]            stage_wait_mask,
  input  logic [LOCAL_WARPS-1:0][31:0]            stage_exit_mask,
  input  logic [LOCAL_WARPS-1:0][2:0][2:0]        stage_level_barrier,
  input  logic [LOCAL_WARPS-1:0]                  stage_active,

  // head update
  input  logic                                    write_enable,

  input  logic                                  write_top_valid,
  input  logic [27:0]                           write_top_pc,
  input  logic [31:0]                           write_top_mask,
  input  logic                                  write_second_valid,
  input  logic [27:0]                           write_second_pc,
  input  logic [31:0]                           write_second_mask,
  input  logic                                  write_second_arriving,
  input  logic [5:0]                            write_split_depth,
  input  logic                                  write_recon_valid,
  input  logic                                  write_recon_arriving,
  input  logic [27:0]                           write_recon_pc,
  input  logic [2:0]                            write_recon_barrier,
  input  logic                                  write_recon_kind,
  input  logic [5:0]                            write_recon_depth,
  input  logic [7:0]                            write_barrier_valid,
  input  logic [31:0]                           write_recon_mask,
  input  logic [31:0]                           write_wait_mask,
  input  logic [31:0]                           write_exit_mask,
  input  logic [2:0]                            write_level_known,
  input  logic [2:0][27:0]                      write_level_pc,
  input  logic [2:0][2:0]                       write_level_barrier,
  input  logic [2:0]                            write_level_kind,
  input  logic [2:0][31:0]                      write_level_mask,
  input  logic                                  write_active,
  input  logic                                  write_retiring,
  input  logic [LOCAL_WARPS-1:0]                second_fill_select,
  input  logic [27:0]                           second_fill_pc,
  input  logic [31:0]                           second_fill_mask,
  input  logic [LOCAL_WARPS-1:0]                side_select,
  input  logic [LOCAL_WARPS-1:0]                side_open,
  input  logic                                  side_top,
  input  logic [27:0]                           side_top_pc,
  input  logic [2:0]                            side_top_barrier,
  input  logic                                  side_top_kind,
  input  logic                                  side_recon_mask_enable,
  input  logic [31:0]                           side_recon_mask,
  input  logic [7:0]                            side_barrier_set,
  input  logic [2:0]                            side_level_header,
  input  logic [2:0]                            side_level_mask_enable,
  input  logic [27:0]                           side_level_pc,
  input  logic [2:0]                            side_level_barrier,
  input  logic                                  side_level_kind,
  input  logic [31:0]                           side_level_mask
);

  // the result stage that drives C0's and C1's selects
  logic [READ_COPIES-1:0][LOCAL_WARPS-1:0] c1_read_select;
  logic [LOCAL_WARPS-1:0]                  c1_write_select;
  logic [LOCAL_WARPS-1:0]                  c0_select;
  logic                                    c0_stays;
  logic                                    c1_valid;
  logic                                    c1_result;

  logic [LOCAL_WARPS-1:0]            old_head_top_valid;
  logic [LOCAL_WARPS-1:0]            new_head_top_valid;
  logic [LOCAL_WARPS-1:0][27:0]      old_head_top_pc;
  logic [LOCAL_WARPS-1:0][27:0]      new_head_top_pc;
  logic [LOCAL_WARPS-1:0][31:0]      old_head_top_mask;
  logic [LOCAL_WARPS-1:0][31:0]      new_head_top_mask;
  logic [LOCAL_WARPS-1:0]            old_head_second_valid;
  logic [LOCAL_WARPS-1:0]            new_head_second_valid;
  logic [LOCAL_WARPS-1:0][27:0]      old_head_second_pc;
  logic [LOCAL_WARPS-1:0][27:0]      new_head_second_pc;
  logic [LOCAL_WARPS-1:0][31:0]      old_head_second_mask;
  logic [LOCAL_WARPS-1:0][31:0]      new_head_second_mask;
  logic [LOCAL_WARPS-1:0]            old_head_second_arriving;
  logic [LOCAL_WARPS-1:0]            new_head_second_arriving;
  logic [LOCAL_WARPS-1:0][5:0]       old_head_split_depth;
  logic [LOCAL_WARPS-1:0][5:0]       new_head_split_depth;
  logic [LOCAL_WARPS-1:0]            old_head_recon_valid;
  logic [LOCAL_WARPS-1:0]            new_head_recon_valid;
  logic [LOCAL_WARPS-1:0]            old_head_recon_arriving;
  logic [LOCAL_WARPS-1:0]            new_head_recon_arriving;
  logic [LOCAL_WARPS-1:0][27:0]      old_head_recon_pc;
  logic [LOCAL_WARPS-1:0][27:0]      new_head_recon_pc;
  logic [LOCAL_WARPS-1:0][2:0]       old_head_recon_barrier;
  logic [LOCAL_WARPS-1:0][2:0]       new_head_recon_barrier;
  logic [LOCAL_WARPS-1:0]            old_head_recon_kind;
  logic [LOCAL_WARPS-1:0]            new_head_recon_kind;
  logic [LOCAL_WARPS-1:0][5:0]       old_head_recon_depth;
  logic [LOCAL_WARPS-1:0][5:0]       new_head_recon_depth;
  logic [LOCAL_WARPS-1:0][7:0]       old_head_barrier_valid;
  logic [LOCAL_WARPS-1:0][7:0]       new_head_barrier_valid;
  logic [LOCAL_WARPS-1:0][31:0]      old_head_recon_mask;
  logic [LOCAL_WARPS-1:0][31:0]      new_head_recon_mask;
  logic [LOCAL_WARPS-1:0][31:0]      old_head_wait_mask;
  logic [LOCAL_WARPS-1:0][31:0]      new_head_wait_mask;
  logic [LOCAL_WARPS-1:0][31:0]      old_head_exit_mask;
  logic [LOCAL_WARPS-1:0][31:0]      new_head_exit_mask;
  logic [LOCAL_WARPS-1:0][2:0]       old_head_level_known;
  logic [LOCAL_WARPS-1:0][2:0]       new_head_level_known;
  logic [LOCAL_WARPS-1:0][2:0][27:0] old_head_level_pc;
  logic [LOCAL_WARPS-1:0][2:0][27:0] new_head_level_pc;
  logic [LOCAL_WARPS-1:0][2:0][2:0]  old_head_level_barrier;
  logic [LOCAL_WARPS-1:0][2:0][2:0]  new_head_level_barrier;
  logic [LOCAL_WARPS-1:0][2:0]       old_head_level_kind;
  logic [LOCAL_WARPS-1:0][2:0]       new_head_level_kind;
  logic [LOCAL_WARPS-1:0][2:0][31:0] old_head_level_mask;
  logic [LOCAL_WARPS-1:0][2:0][31:0] new_head_level_mask;
  logic [LOCAL_WARPS-1:0]            old_head_active;
  logic [LOCAL_WARPS-1:0]            new_head_active;
  logic [LOCAL_WARPS-1:0]            old_head_retiring;
  logic [LOCAL_WARPS-1:0]            new_head_retiring;
  logic                              old_held_top_valid;
  logic                              new_held_top_valid;
  logic [27:0]                       old_held_top_pc;
  logic [27:0]                       new_held_top_pc;
  logic [31:0]                       old_held_top_mask;
  logic [31:0]                       new_held_top_mask;
  logic                              old_held_second_valid;
  logic                              new_held_second_valid;
  logic [27:0]                       old_held_second_pc;
  logic [27:0]                       new_held_second_pc;
  logic [31:0]                       old_held_second_mask;
  logic [31:0]                       new_held_second_mask;
  logic                              old_held_second_arriving;
  logic                              new_held_second_arriving;
  logic [5:0]                        old_held_split_depth;
  logic [5:0]                        new_held_split_depth;
  logic                              old_held_recon_valid;
  logic                              new_held_recon_valid;
  logic                              old_held_recon_arriving;
  logic                              new_held_recon_arriving;
  logic [27:0]                       old_held_recon_pc;
  logic [27:0]                       new_held_recon_pc;
  logic [2:0]                        old_held_recon_barrier;
  logic [2:0]                        new_held_recon_barrier;
  logic                              old_held_recon_kind;
  logic                              new_held_recon_kind;
  logic [5:0]                        old_held_recon_depth;
  logic [5:0]                        new_held_recon_depth;
  logic [7:0]                        old_held_barrier_valid;
  logic [7:0]                        new_held_barrier_valid;
  logic [31:0]                       old_held_recon_mask;
  logic [31:0]                       new_held_recon_mask;
  logic [31:0]                       old_held_wait_mask;
  logic [31:0]                       new_held_wait_mask;
  logic [31:0]                       old_held_exit_mask;
  logic [31:0]                       new_held_exit_mask;
  logic [2:0]                        old_held_level_known;
  logic [2:0]                        new_held_level_known;
  logic [2:0][27:0]                  old_held_level_pc;
  logic [2:0][27:0]                  new_held_level_pc;
  logic [2:0][2:0]                   old_held_level_barrier;
  logic [2:0][2:0]                   new_held_level_barrier;
  logic [2:0]                        old_held_level_kind;
  logic [2:0]                        new_held_level_kind;
  logic [2:0][31:0]                  old_held_level_mask;
  logic [2:0][31:0]                  new_held_level_mask;
  logic                              old_held_active;
  logic                              new_held_active;
  logic                              old_held_retiring;
  logic                              new_held_retiring;

  rcu_result_stage #(
    .LOCAL_WARPS(LOCAL_WARPS),
    .READ_COPIES(READ_COPIES)
  ) u_result (
    .clk(clk),
    .reset(reset),
    .cr_valid(cr_valid),
    .cr_ready(),
    .cr_warp(cr_warp),
    .cr_op(cr_op),
    .cr_barrier(cr_barrier),
    .cr_mask(cr_mask),
    .cr_next_pc(cr_next_pc),
    .cr_target_pc(cr_target_pc),
    .spill_in_valid(spill_in_valid),
    .spill_in_warp(spill_in_warp),
    .spill_in_barrier(spill_in_barrier),
    .spill_in_mask(spill_in_mask),
    .internal_valid(internal_valid),
    .internal_warp(internal_warp),
    .internal_select(internal_select),
    .test_pending(test_pending),
    .head_recon_valid(stage_recon_valid),
    .head_recon_arriving(stage_recon_arriving),
    .head_recon_barrier(stage_recon_barrier),
    .head_wait_mask(stage_wait_mask),
    .head_exit_mask(stage_exit_mask),
    .head_level_barrier(stage_level_barrier),
    .head_active(stage_active),
    .transfer_write_valid(transfer_write_valid),
    .side_transfer(),
    .side_transfer_select(),
    .side_transfer_warp(),
    .side_transfer_barrier(),
    .side_transfer_word(),
    .side_transfer_top(),
    .side_transfer_recon(),
    .side_transfer_levels(),
    .c1_stall(c1_stall),
    .c1_clip(c1_clip),
    .clip_mask(clip_mask),
    .c1_valid(c1_valid),
    .c1_result(c1_result),
    .c1_spill(),
    .c1_internal(),
    .c1_drop(),
    .c1_launch(),
    .c1_bra(),
    .c1_bssy(),
    .c1_bsync(),
    .c1_warpsync(),
    .c1_break(),
    .c1_yield(),
    .c1_exit(),
    .c1_bmov_out(),
    .c1_warp(),
    .c1_read_select(c1_read_select),
    .c1_write_select(c1_write_select),
    .c0_select(c0_select),
    .c0_stays(c0_stays),
    .c1_barrier(),
    .c1_barrier_select(),
    .c1_mask(),
    .c1_next_pc(),
    .c1_target_pc(),
    .c1_mask_nonzero(),
    .c1_count_low(),
    .c1_count_high(),
    .c1_clipped(),
    .c1_spill_wait()
  );

  // the head file before and after, on the same inputs
  logic [LOCAL_WARPS-1:0] write_select;

  assign write_select = c1_write_select & {LOCAL_WARPS{write_enable}};

  rcu_head_file_before #(
    .LOCAL_WARPS(LOCAL_WARPS)
  ) u_old (
    .*,
    .take_select(c0_select),
    .take_stays(c0_stays),
    .held_select(c1_write_select),
    .head_top_valid(old_head_top_valid),
    .head_top_pc(old_head_top_pc),
    .head_top_mask(old_head_top_mask),
    .head_second_valid(old_head_second_valid),
    .head_second_pc(old_head_second_pc),
    .head_second_mask(old_head_second_mask),
    .head_second_arriving(old_head_second_arriving),
    .head_split_depth(old_head_split_depth),
    .head_recon_valid(old_head_recon_valid),
    .head_recon_arriving(old_head_recon_arriving),
    .head_recon_pc(old_head_recon_pc),
    .head_recon_barrier(old_head_recon_barrier),
    .head_recon_kind(old_head_recon_kind),
    .head_recon_depth(old_head_recon_depth),
    .head_barrier_valid(old_head_barrier_valid),
    .head_recon_mask(old_head_recon_mask),
    .head_wait_mask(old_head_wait_mask),
    .head_exit_mask(old_head_exit_mask),
    .head_level_known(old_head_level_known),
    .head_level_pc(old_head_level_pc),
    .head_level_barrier(old_head_level_barrier),
    .head_level_kind(old_head_level_kind),
    .head_level_mask(old_head_level_mask),
    .head_active(old_head_active),
    .head_retiring(old_head_retiring),
    .held_top_valid(old_held_top_valid),
    .held_top_pc(old_held_top_pc),
    .held_top_mask(old_held_top_mask),
    .held_second_valid(old_held_second_valid),
    .held_second_pc(old_held_second_pc),
    .held_second_mask(old_held_second_mask),
    .held_second_arriving(old_held_second_arriving),
    .held_split_depth(old_held_split_depth),
    .held_recon_valid(old_held_recon_valid),
    .held_recon_arriving(old_held_recon_arriving),
    .held_recon_pc(old_held_recon_pc),
    .held_recon_barrier(old_held_recon_barrier),
    .held_recon_kind(old_held_recon_kind),
    .held_recon_depth(old_held_recon_depth),
    .held_barrier_valid(old_held_barrier_valid),
    .held_recon_mask(old_held_recon_mask),
    .held_wait_mask(old_held_wait_mask),
    .held_exit_mask(old_held_exit_mask),
    .held_level_known(old_held_level_known),
    .held_level_pc(old_held_level_pc),
    .held_level_barrier(old_held_level_barrier),
    .held_level_kind(old_held_level_kind),
    .held_level_mask(old_held_level_mask),
    .held_active(old_held_active),
    .held_retiring(old_held_retiring)
  );

  rcu_head_file #(
    .LOCAL_WARPS(LOCAL_WARPS)
  ) u_new (
    .*,
    .take_select(c0_select),
    .take_stays(c0_stays),
    .held_select(c1_write_select),
    .write_valid(write_enable),
    .held_valid(c1_valid),
    .head_top_valid(new_head_top_valid),
    .head_top_pc(new_head_top_pc),
    .head_top_mask(new_head_top_mask),
    .head_second_valid(new_head_second_valid),
    .head_second_pc(new_head_second_pc),
    .head_second_mask(new_head_second_mask),
    .head_second_arriving(new_head_second_arriving),
    .head_split_depth(new_head_split_depth),
    .head_recon_valid(new_head_recon_valid),
    .head_recon_arriving(new_head_recon_arriving),
    .head_recon_pc(new_head_recon_pc),
    .head_recon_barrier(new_head_recon_barrier),
    .head_recon_kind(new_head_recon_kind),
    .head_recon_depth(new_head_recon_depth),
    .head_barrier_valid(new_head_barrier_valid),
    .head_recon_mask(new_head_recon_mask),
    .head_wait_mask(new_head_wait_mask),
    .head_exit_mask(new_head_exit_mask),
    .head_level_known(new_head_level_known),
    .head_level_pc(new_head_level_pc),
    .head_level_barrier(new_head_level_barrier),
    .head_level_kind(new_head_level_kind),
    .head_level_mask(new_head_level_mask),
    .head_active(new_head_active),
    .head_retiring(new_head_retiring),
    .held_top_valid(new_held_top_valid),
    .held_top_pc(new_held_top_pc),
    .held_top_mask(new_held_top_mask),
    .held_second_valid(new_held_second_valid),
    .held_second_pc(new_held_second_pc),
    .held_second_mask(new_held_second_mask),
    .held_second_arriving(new_held_second_arriving),
    .held_split_depth(new_held_split_depth),
    .held_recon_valid(new_held_recon_valid),
    .held_recon_arriving(new_held_recon_arriving),
    .held_recon_pc(new_held_recon_pc),
    .held_recon_barrier(new_held_recon_barrier),
    .held_recon_kind(new_held_recon_kind),
    .held_recon_depth(new_held_recon_depth),
    .held_barrier_valid(new_held_barrier_valid),
    .held_recon_mask(new_held_recon_mask),
    .held_wait_mask(new_held_wait_mask),
    .held_exit_mask(new_held_exit_mask),
    .held_level_known(new_held_level_known),
    .held_level_pc(new_held_level_pc),
    .held_level_barrier(new_held_level_barrier),
    .held_level_kind(new_held_level_kind),
    .held_level_mask(new_held_level_mask),
    .held_active(new_held_active),
    .held_retiring(new_held_retiring)
  );

  // fields that only C1 writes, of each warp's head and of the held copy
  logic [LOCAL_WARPS-1:0][139:0] head_owned;
  logic [139:0]                  held_owned;

  for (genvar warp = 0; warp < LOCAL_WARPS; warp++) begin : g_owned
    assign head_owned[warp] = {new_head_top_valid[warp], new_head_top_pc[warp], new_head_top_mask[warp], new_head_split_depth[warp], new_head_recon_valid[warp], new_head_recon_depth[warp], new_head_wait_mask[warp], new_head_exit_mask[warp], new_head_active[warp], new_head_retiring[warp]};
  end

  assign held_owned = {new_held_top_valid, new_held_top_pc, new_held_top_mask, new_held_split_depth, new_held_recon_valid, new_held_recon_depth, new_held_wait_mask, new_held_exit_mask, new_held_active, new_held_retiring};

  // The check starts in reset, with both files in the same state. seen stays set from the first result in C1's
  // slot on, through later resets, as the slot's select register does.
  logic started = 1'b0;
  logic seen = 1'b0;
  logic loaded;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    seen <= seen || started && u_result.result_valid;
  end

  assign loaded = seen || u_result.result_valid;

  function automatic logic one_hot_or_zero(input logic [LOCAL_WARPS-1:0] bits);
    one_hot_or_zero = (bits & (bits - 1'b1)) == '0;
  endfunction

  // The head update writes only for a valid operation that C1 does not stall, and never before the first result
  // has reached C1 since power-up: a LAUNCH is a result, a transfer is written only to an active warp, and
  // internal tests are asked for only by earlier writes. The stack memory's internal request is its lowest
  // pending warp. Scan shift is out of the check.
  always_comb begin
    if (!started) begin
      assume (reset);
      assume (!seen);

      assume (old_head_top_valid == new_head_top_valid);
      assume (old_head_top_pc == new_head_top_pc);
      assume (old_head_top_mask == new_head_top_mask);
      assume (old_head_second_valid == new_head_second_valid);
      assume (old_head_second_pc == new_head_second_pc);
      assume (old_head_second_mask == new_head_second_mask);
      assume (old_head_second_arriving == new_head_second_arriving);
      assume (old_head_split_depth == new_head_split_depth);
      assume (old_head_recon_valid == new_head_recon_valid);
      assume (old_head_recon_arriving == new_head_recon_arriving);
      assume (old_head_recon_pc == new_head_recon_pc);
      assume (old_head_recon_barrier == new_head_recon_barrier);
      assume (old_head_recon_kind == new_head_recon_kind);
      assume (old_head_recon_depth == new_head_recon_depth);
      assume (old_head_barrier_valid == new_head_barrier_valid);
      assume (old_head_recon_mask == new_head_recon_mask);
      assume (old_head_wait_mask == new_head_wait_mask);
      assume (old_head_exit_mask == new_head_exit_mask);
      assume (old_head_level_known == new_head_level_known);
      assume (old_head_level_pc == new_head_level_pc);
      assume (old_head_level_barrier == new_head_level_barrier);
      assume (old_head_level_kind == new_head_level_kind);
      assume (old_head_level_mask == new_head_level_mask);
      assume (old_head_active == new_head_active);
      assume (old_head_retiring == new_head_retiring);
      assume (old_held_top_valid == new_held_top_valid);
      assume (old_held_top_pc == new_held_top_pc);
      assume (old_held_top_mask == new_held_top_mask);
      assume (old_held_second_valid == new_held_second_valid);
      assume (old_held_second_pc == new_held_second_pc);
      assume (old_held_second_mask == new_held_second_mask);
      assume (old_held_second_arriving == new_held_second_arriving);
      assume (old_held_split_depth == new_held_split_depth);
      assume (old_held_recon_valid == new_held_recon_valid);
      assume (old_held_recon_arriving == new_held_recon_arriving);
      assume (old_held_recon_pc == new_held_recon_pc);
      assume (old_held_recon_barrier == new_held_recon_barrier);
      assume (old_held_recon_kind == new_held_recon_kind);
      assume (old_held_recon_depth == new_held_recon_depth);
      assume (old_held_barrier_valid == new_held_barrier_valid);
      assume (old_held_recon_mask == new_held_recon_mask);
      assume (old_held_wait_mask == new_held_wait_mask);
      assume (old_held_exit_mask == new_held_exit_mask);
      assume (old_held_level_known == new_held_level_known);
      assume (old_held_level_pc == new_held_level_pc);
      assume (old_held_level_barrier == new_held_level_barrier);
      assume (old_held_level_kind == new_held_level_kind);
      assume (old_held_level_mask == new_held_level_mask);
      assume (old_held_active == new_held_active);
      assume (old_held_retiring == new_held_retiring);
    end
    assume (!scan_en);
    assume (!c1_stall || c1_valid);
    assume (!write_enable || c1_valid && !c1_stall);
    assume (!write_enable || loaded);
    assume (!internal_valid || internal_warp < 4'(LOCAL_WARPS));
    assume (internal_select == (internal_valid ? LOCAL_WARPS'(1) << internal_warp : '0));
  end

  // every output of the head file, which is its every register, is unchanged
  always_comb begin
    if (started) begin

      assert (old_head_top_valid == new_head_top_valid);
      assert (old_head_top_pc == new_head_top_pc);
      assert (old_head_top_mask == new_head_top_mask);
      assert (old_head_second_valid == new_head_second_valid);
      assert (old_head_second_pc == new_head_second_pc);
      assert (old_head_second_mask == new_head_second_mask);
      assert (old_head_second_arriving == new_head_second_arriving);
      assert (old_head_split_depth == new_head_split_depth);
      assert (old_head_recon_valid == new_head_recon_valid);
      assert (old_head_recon_arriving == new_head_recon_arriving);
      assert (old_head_recon_pc == new_head_recon_pc);
      assert (old_head_recon_barrier == new_head_recon_barrier);
      assert (old_head_recon_kind == new_head_recon_kind);
      assert (old_head_recon_depth == new_head_recon_depth);
      assert (old_head_barrier_valid == new_head_barrier_valid);
      assert (old_head_recon_mask == new_head_recon_mask);
      assert (old_head_wait_mask == new_head_wait_mask);
      assert (old_head_exit_mask == new_head_exit_mask);
      assert (old_head_level_known == new_head_level_known);
      assert (old_head_level_pc == new_head_level_pc);
      assert (old_head_level_barrier == new_head_level_barrier);
      assert (old_head_level_kind == new_head_level_kind);
      assert (old_head_level_mask == new_head_level_mask);
      assert (old_head_active == new_head_active);
      assert (old_head_retiring == new_head_retiring);
      assert (old_held_top_valid == new_held_top_valid);
      assert (old_held_top_pc == new_held_top_pc);
      assert (old_held_top_mask == new_held_top_mask);
      assert (old_held_second_valid == new_held_second_valid);
      assert (old_held_second_pc == new_held_second_pc);
      assert (old_held_second_mask == new_held_second_mask);
      assert (old_held_second_arriving == new_held_second_arriving);
      assert (old_held_split_depth == new_held_split_depth);
      assert (old_held_recon_valid == new_held_recon_valid);
      assert (old_held_recon_arriving == new_held_recon_arriving);
      assert (old_held_recon_pc == new_held_recon_pc);
      assert (old_held_recon_barrier == new_held_recon_barrier);
      assert (old_held_recon_kind == new_held_recon_kind);
      assert (old_held_recon_depth == new_held_recon_depth);
      assert (old_held_barrier_valid == new_held_barrier_valid);
      assert (old_held_recon_mask == new_held_recon_mask);
      assert (old_held_wait_mask == new_held_wait_mask);
      assert (old_held_exit_mask == new_held_exit_mask);
      assert (old_held_level_known == new_held_level_known);
      assert (old_held_level_pc == new_held_level_pc);
      assert (old_held_level_barrier == new_held_level_barrier);
      assert (old_held_level_kind == new_held_level_kind);
      assert (old_held_level_mask == new_held_level_mask);
      assert (old_held_active == new_held_active);
      assert (old_held_retiring == new_held_retiring);
    end
  end

  // Invariants for the induction. The held copy equals the head of every warp that C1's write select names in
  // the fields that only C1 writes. Before the first result, that select may name several warps, and every head
  // is then still as the last reset left it.
  always_comb begin
    if (started) begin
      assert (!loaded || one_hot_or_zero(u_result.result_select));
      assert (!c1_result || u_result.result_valid);
      assert (!c1_result || c1_write_select == u_result.result_select);
      assert (!c1_valid || one_hot_or_zero(c1_write_select));
    end
  end

  for (genvar warp = 0; warp < LOCAL_WARPS; warp++) begin : g_invariant
    always_comb begin
      if (started) begin
        assert (!c1_write_select[warp] || held_owned == head_owned[warp]);
        assert (loaded || head_owned[warp] == head_owned[0]);
      end
    end
  end

endmodule
