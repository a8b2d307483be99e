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
  input  logic [LOCAL_WARPS-1:0]       second_fill_select,
  input  logic [27:0]                  second_fill_pc,
  input  logic [31:0]                  second_fill_mask,
  input  logic [LOCAL_WARPS-1:0]       recon_fill_select,
  input  logic [27:0]                  recon_fill_pc,
  input  logic [2:0]                   recon_fill_barrier,
  input  logic                         recon_fill_kind,
  input  logic [LOCAL_WARPS-1:0]       mask_fill_select,
  input  logic [31:0]                  mask_fill_recon,
  input  logic [31:0]                  mask_fill_pending,
  input  logic                         mask_fill_busy,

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

  // reset rides on the common write bus
  // every warp takes the cleared bus while reset is high, so the reset costs one gate on
  // the bus before its fanout instead of one on every head flop's input
  logic                   bus_top_valid;
  logic [27:0]            bus_top_pc;
  logic [31:0]            bus_top_mask;
  logic                   bus_second_valid;
  logic [27:0]            bus_second_pc;
  logic [31:0]            bus_second_mask;
  logic                   bus_second_arriving;
  logic [5:0]             bus_split_depth;
  logic                   bus_recon_valid;
  logic [27:0]            bus_recon_pc;
  logic [2:0]             bus_recon_barrier;
  logic                   bus_recon_kind;
  logic [5:0]             bus_recon_depth;
  logic [7:0]             bus_barrier_valid;
  logic [31:0]            bus_recon_mask;
  logic [31:0]            bus_pending_mask;
  logic                   bus_wait_clean;
  logic                   bus_active;
  logic                   bus_retiring;
  logic                   bus_refill_busy;
  logic [LOCAL_WARPS-1:0] bus_select;

  assign bus_top_valid = write_top_valid && !reset;
  assign bus_top_pc = write_top_pc & {28{!reset}};
  assign bus_top_mask = write_top_mask & {32{!reset}};
  assign bus_second_valid = write_second_valid && !reset;
  assign bus_second_pc = write_second_pc & {28{!reset}};
  assign bus_second_mask = write_second_mask & {32{!reset}};
  assign bus_second_arriving = write_second_arriving && !reset;
  assign bus_split_depth = write_split_depth & {6{!reset}};
  assign bus_recon_valid = write_recon_valid && !reset;
  assign bus_recon_pc = write_recon_pc & {28{!reset}};
  assign bus_recon_barrier = write_recon_barrier & {3{!reset}};
  assign bus_recon_kind = write_recon_kind && !reset;
  assign bus_recon_depth = write_recon_depth & {6{!reset}};
  assign bus_barrier_valid = write_barrier_valid & {8{!reset}};
  assign bus_recon_mask = write_recon_mask & {32{!reset}};
  assign bus_pending_mask = write_pending_mask & {32{!reset}};
  assign bus_wait_clean = write_wait_clean && !reset;
  assign bus_active = write_active && !reset;
  assign bus_retiring = write_retiring && !reset;
  assign bus_refill_busy = write_refill_busy && !reset;
  assign bus_select = write_select | {LOCAL_WARPS{reset}};

  for (genvar warp = 0; warp < LOCAL_WARPS; warp++) begin : g_warp
    logic gate_enable;
    logic gated_clk;

    assign gate_enable = bus_select[warp] || second_fill_select[warp] || recon_fill_select[warp] || mask_fill_select[warp];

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

    // one-hot choice per field group: the update's bus, the group's refill port, or hold
    // C1 and a refill never write one warp in the same cycle, and the gate opens for either
    logic take_bus;
    logic hold_main;
    logic take_second;
    logic hold_second;
    logic take_recon;
    logic hold_recon;
    logic take_masks;
    logic hold_masks;

    assign take_bus = bus_select[warp];
    assign hold_main = !bus_select[warp];
    assign take_second = second_fill_select[warp] && !bus_select[warp];
    assign hold_second = !second_fill_select[warp] && !bus_select[warp];
    assign take_recon = recon_fill_select[warp] && !bus_select[warp];
    assign hold_recon = !recon_fill_select[warp] && !bus_select[warp];
    assign take_masks = mask_fill_select[warp] && !bus_select[warp];
    assign hold_masks = !mask_fill_select[warp] && !bus_select[warp];

    // fields that only the head update writes
    always_ff @(posedge gated_clk) begin
      top_valid <= bus_top_valid && take_bus || top_valid && hold_main;
      top_pc <= bus_top_pc & {28{take_bus}} | top_pc & {28{hold_main}};
      top_mask <= bus_top_mask & {32{take_bus}} | top_mask & {32{hold_main}};
      split_depth <= bus_split_depth & {6{take_bus}} | split_depth & {6{hold_main}};
      recon_depth <= bus_recon_depth & {6{take_bus}} | recon_depth & {6{hold_main}};
      barrier_valid <= bus_barrier_valid & {8{take_bus}} | barrier_valid & {8{hold_main}};
      wait_clean <= bus_wait_clean && take_bus || wait_clean && hold_main;
      active <= bus_active && take_bus || active && hold_main;
      retiring <= bus_retiring && take_bus || retiring && hold_main;
    end

    // second split entry
    always_ff @(posedge gated_clk) begin
      second_valid <= bus_second_valid && take_bus || take_second || second_valid && hold_second;
      second_pc <= bus_second_pc & {28{take_bus}} | second_fill_pc & {28{take_second}} | second_pc & {28{hold_second}};
      second_mask <= bus_second_mask & {32{take_bus}} | second_fill_mask & {32{take_second}} | second_mask & {32{hold_second}};
      second_arriving <= bus_second_arriving && take_bus || second_arriving && hold_second;
    end

    // reconvergence top
    always_ff @(posedge gated_clk) begin
      recon_valid <= bus_recon_valid && take_bus || take_recon || recon_valid && hold_recon;
      recon_pc <= bus_recon_pc & {28{take_bus}} | recon_fill_pc & {28{take_recon}} | recon_pc & {28{hold_recon}};
      recon_barrier <= bus_recon_barrier & {3{take_bus}} | recon_fill_barrier & {3{take_recon}} | recon_barrier & {3{hold_recon}};
      recon_kind <= bus_recon_kind && take_bus || recon_fill_kind && take_recon || recon_kind && hold_recon;
    end

    // reconvergence and pending masks
    always_ff @(posedge gated_clk) begin
      recon_mask <= bus_recon_mask & {32{take_bus}} | mask_fill_recon & {32{take_masks}} | recon_mask & {32{hold_masks}};
      pending_mask <= bus_pending_mask & {32{take_bus}} | mask_fill_pending & {32{take_masks}} | pending_mask & {32{hold_masks}};
      refill_busy <= bus_refill_busy && take_bus || mask_fill_busy && take_masks || refill_busy && hold_masks;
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
