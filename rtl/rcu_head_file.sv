module rcu_head_file #(
  parameter int LOCAL_WARPS = 16
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // head update write port, all fields
  input  logic [LOCAL_WARPS-1:0]       write_select,
  input  logic                         write_top_valid,
  input  logic [27:0]                  write_top_pc,
  input  logic [31:0]                  write_top_mask,
  input  logic                         write_second_valid,
  input  logic [27:0]                  write_second_pc,
  input  logic [31:0]                  write_second_mask,
  input  logic                         write_second_arriving,
  input  logic [5:0]                   write_split_depth,
  input  logic                         write_recon_valid,
  input  logic [27:0]                  write_recon_pc,
  input  logic [2:0]                   write_recon_barrier,
  input  logic                         write_recon_kind,
  input  logic [5:0]                   write_recon_depth,
  input  logic [7:0]                   write_barrier_valid,
  input  logic [31:0]                  write_recon_mask,
  input  logic [31:0]                  write_pending_mask,
  input  logic                         write_wait_clean,
  input  logic                         write_active,
  input  logic                         write_retiring,
  input  logic                         write_refill_busy,

  // refill ports
  input  logic [27:0]                  second_fill_pc,
  input  logic [31:0]                  second_fill_mask,
  input  logic [27:0]                  recon_fill_pc,
  input  logic [2:0]                   recon_fill_barrier,
  input  logic                         recon_fill_kind,
  input  logic [31:0]                  mask_fill_recon,
  input  logic [31:0]                  mask_fill_pending,
  input  logic                         mask_fill_busy,

  // refill writes of the next cycle
  input  logic [LOCAL_WARPS-1:0]       second_fill_next,
  input  logic [LOCAL_WARPS-1:0]       recon_fill_next,
  input  logic [LOCAL_WARPS-1:0]       mask_fill_next,

  // head flops
  output logic [LOCAL_WARPS-1:0]       head_top_valid,
  output logic [LOCAL_WARPS-1:0][27:0] head_top_pc,
  output logic [LOCAL_WARPS-1:0][31:0] head_top_mask,
  output logic [LOCAL_WARPS-1:0]       head_second_valid,
  output logic [LOCAL_WARPS-1:0][27:0] head_second_pc,
  output logic [LOCAL_WARPS-1:0][31:0] head_second_mask,
  output logic [LOCAL_WARPS-1:0]       head_second_arriving,
  output logic [LOCAL_WARPS-1:0][5:0]  head_split_depth,
  output logic [LOCAL_WARPS-1:0]       head_recon_valid,
  output logic [LOCAL_WARPS-1:0][27:0] head_recon_pc,
  output logic [LOCAL_WARPS-1:0][2:0]  head_recon_barrier,
  output logic [LOCAL_WARPS-1:0]       head_recon_kind,
  output logic [LOCAL_WARPS-1:0][5:0]  head_recon_depth,
  output logic [LOCAL_WARPS-1:0][7:0]  head_barrier_valid,
  output logic [LOCAL_WARPS-1:0][31:0] head_recon_mask,
  output logic [LOCAL_WARPS-1:0][31:0] head_pending_mask,
  output logic [LOCAL_WARPS-1:0]       head_wait_clean,
  output logic [LOCAL_WARPS-1:0]       head_active,
  output logic [LOCAL_WARPS-1:0]       head_retiring,
  output logic [LOCAL_WARPS-1:0]       head_refill_busy
);

  for (genvar warp = 0; warp < LOCAL_WARPS; warp++) begin : g_warp
    // one-hot choice per field group: the update's bus, the group's refill port, or hold
    // the gate opens only for the warp that C1 writes, so the bus needs no select of its own.
    // C1 and a refill never write one warp in the same cycle. the choices are registered a cycle
    // ahead from the refill flags and reset, so the head clears at the edge after each reset cycle.
    // each warp keeps select flops of its own, since a common clear flop is merged across both
    // halves and then fans out to every head
    logic take_bus;
    logic hold_main;
    logic take_second;
    logic hold_second;
    logic take_recon;
    logic hold_recon;
    logic take_masks;
    logic hold_masks;

    always_ff @(posedge clk) begin
      take_bus <= !reset && !second_fill_next[warp] && !recon_fill_next[warp] && !mask_fill_next[warp];
      hold_main <= !reset && (second_fill_next[warp] || recon_fill_next[warp] || mask_fill_next[warp]);
      take_second <= !reset && second_fill_next[warp];
      hold_second <= !reset && (recon_fill_next[warp] || mask_fill_next[warp]) && !second_fill_next[warp];
      take_recon <= !reset && recon_fill_next[warp];
      hold_recon <= !reset && (second_fill_next[warp] || mask_fill_next[warp]) && !recon_fill_next[warp];
      take_masks <= !reset && mask_fill_next[warp];
      hold_masks <= !reset && (second_fill_next[warp] || recon_fill_next[warp]) && !mask_fill_next[warp];
    end

    logic gate_enable;
    logic gated_clk;

    assign gate_enable = write_select[warp] || !take_bus;

    rcu_clock_gate u_gate (
      .clk(clk),
      .enable(gate_enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    logic        top_valid;
    logic [27:0] top_pc;
    logic [31:0] top_mask;
    logic        second_valid;
    logic [27:0] second_pc;
    logic [31:0] second_mask;
    logic        second_arriving;
    logic [5:0]  split_depth;
    logic        recon_valid;
    logic [27:0] recon_pc;
    logic [2:0]  recon_barrier;
    logic        recon_kind;
    logic [5:0]  recon_depth;
    logic [7:0]  barrier_valid;
    logic [31:0] recon_mask;
    logic [31:0] pending_mask;
    logic        wait_clean;
    logic        active;
    logic        retiring;
    logic        refill_busy;

    // fields that only the head update writes
    always_ff @(posedge gated_clk) begin
      top_valid <= write_top_valid && take_bus || top_valid && hold_main;
      top_pc <= write_top_pc & {28{take_bus}} | top_pc & {28{hold_main}};
      top_mask <= write_top_mask & {32{take_bus}} | top_mask & {32{hold_main}};
      split_depth <= write_split_depth & {6{take_bus}} | split_depth & {6{hold_main}};
      recon_depth <= write_recon_depth & {6{take_bus}} | recon_depth & {6{hold_main}};
      barrier_valid <= write_barrier_valid & {8{take_bus}} | barrier_valid & {8{hold_main}};
      wait_clean <= write_wait_clean && take_bus || wait_clean && hold_main;
      active <= write_active && take_bus || active && hold_main;
      retiring <= write_retiring && take_bus || retiring && hold_main;
    end

    // second split entry
    always_ff @(posedge gated_clk) begin
      second_valid <= write_second_valid && take_bus || take_second || second_valid && hold_second;
      second_pc <= write_second_pc & {28{take_bus}} | second_fill_pc & {28{take_second}} | second_pc & {28{hold_second}};
      second_mask <= write_second_mask & {32{take_bus}} | second_fill_mask & {32{take_second}} | second_mask & {32{hold_second}};
      second_arriving <= write_second_arriving && take_bus || second_arriving && hold_second;
    end

    // reconvergence top
    always_ff @(posedge gated_clk) begin
      recon_valid <= write_recon_valid && take_bus || take_recon || recon_valid && hold_recon;
      recon_pc <= write_recon_pc & {28{take_bus}} | recon_fill_pc & {28{take_recon}} | recon_pc & {28{hold_recon}};
      recon_barrier <= write_recon_barrier & {3{take_bus}} | recon_fill_barrier & {3{take_recon}} | recon_barrier & {3{hold_recon}};
      recon_kind <= write_recon_kind && take_bus || recon_fill_kind && take_recon || recon_kind && hold_recon;
    end

    // reconvergence and pending masks
    always_ff @(posedge gated_clk) begin
      recon_mask <= write_recon_mask & {32{take_bus}} | mask_fill_recon & {32{take_masks}} | recon_mask & {32{hold_masks}};
      pending_mask <= write_pending_mask & {32{take_bus}} | mask_fill_pending & {32{take_masks}} | pending_mask & {32{hold_masks}};
      refill_busy <= write_refill_busy && take_bus || mask_fill_busy && take_masks || refill_busy && hold_masks;
    end

    assign head_top_valid[warp] = top_valid;
    assign head_top_pc[warp] = top_pc;
    assign head_top_mask[warp] = top_mask;
    assign head_second_valid[warp] = second_valid;
    assign head_second_pc[warp] = second_pc;
    assign head_second_mask[warp] = second_mask;
    assign head_second_arriving[warp] = second_arriving;
    assign head_split_depth[warp] = split_depth;
    assign head_recon_valid[warp] = recon_valid;
    assign head_recon_pc[warp] = recon_pc;
    assign head_recon_barrier[warp] = recon_barrier;
    assign head_recon_kind[warp] = recon_kind;
    assign head_recon_depth[warp] = recon_depth;
    assign head_barrier_valid[warp] = barrier_valid;
    assign head_recon_mask[warp] = recon_mask;
    assign head_pending_mask[warp] = pending_mask;
    assign head_wait_clean[warp] = wait_clean;
    assign head_active[warp] = active;
    assign head_retiring[warp] = retiring;
    assign head_refill_busy[warp] = refill_busy;
  end

endmodule
