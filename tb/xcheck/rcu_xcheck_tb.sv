`timescale 1ns/1ps

module rcu_xcheck_tb;

  localparam real PERIOD = 1.06666;
  localparam real RING_PERIOD = 10.0;
  localparam int RUN_CYCLES = 700;
  localparam int CORE_RESET_AT = 380;
  localparam int DEPTH = 64;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n = 1'b0;

  logic        cr_valid [2];
  wire         cr_ready [2];
  logic [3:0]  cr_warp [2];
  logic [3:0]  cr_op [2];
  logic [2:0]  cr_barrier [2];
  logic [31:0] cr_mask [2];
  logic [27:0] cr_next_pc [2];
  logic [27:0] cr_target_pc [2];

  wire          ig_valid [2];
  logic         ig_ready [2];
  wire [27:0]   ig_pc [2];
  wire [4:0]    ig_warp_a [2];
  wire [4:0]    ig_warp_b [2];
  wire          ig_pair [2];
  wire          ig_retire [2];
  wire [31:0]   ig_lane_valid [2];
  wire [191:0]  ig_lane_src [2];

  wire         spill_out_valid;
  logic        spill_out_ready = 1'b0;
  wire [4:0]   spill_out_warp;
  wire [2:0]   spill_out_barrier;
  wire [31:0]  spill_out_mask;
  logic        spill_in_valid = 1'b0;
  wire         spill_in_ready;
  logic [4:0]  spill_in_warp = '0;
  logic [2:0]  spill_in_barrier = '0;
  logic [31:0] spill_in_mask = '0;

  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  wire [8:0]   scan_out;

  rcu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out),
    .cr0_valid(cr_valid[0]),
    .cr0_ready(cr_ready[0]),
    .cr0_warp(cr_warp[0]),
    .cr0_op(cr_op[0]),
    .cr0_barrier(cr_barrier[0]),
    .cr0_mask(cr_mask[0]),
    .cr0_next_pc(cr_next_pc[0]),
    .cr0_target_pc(cr_target_pc[0]),
    .cr1_valid(cr_valid[1]),
    .cr1_ready(cr_ready[1]),
    .cr1_warp(cr_warp[1]),
    .cr1_op(cr_op[1]),
    .cr1_barrier(cr_barrier[1]),
    .cr1_mask(cr_mask[1]),
    .cr1_next_pc(cr_next_pc[1]),
    .cr1_target_pc(cr_target_pc[1]),
    .ig0_valid(ig_valid[0]),
    .ig0_ready(ig_ready[0]),
    .ig0_pc(ig_pc[0]),
    .ig0_warp_a(ig_warp_a[0]),
    .ig0_warp_b(ig_warp_b[0]),
    .ig0_pair(ig_pair[0]),
    .ig0_retire(ig_retire[0]),
    .ig0_lane_valid(ig_lane_valid[0]),
    .ig0_lane_src(ig_lane_src[0]),
    .ig1_valid(ig_valid[1]),
    .ig1_ready(ig_ready[1]),
    .ig1_pc(ig_pc[1]),
    .ig1_warp_a(ig_warp_a[1]),
    .ig1_warp_b(ig_warp_b[1]),
    .ig1_pair(ig_pair[1]),
    .ig1_retire(ig_retire[1]),
    .ig1_lane_valid(ig_lane_valid[1]),
    .ig1_lane_src(ig_lane_src[1]),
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
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // result queues of the front end, one per port
  logic [3:0]  queue_warp [2][DEPTH];
  logic [3:0]  queue_op [2][DEPTH];
  logic [2:0]  queue_barrier [2][DEPTH];
  logic [31:0] queue_mask [2][DEPTH];
  logic [27:0] queue_next [2][DEPTH];
  logic [27:0] queue_target [2][DEPTH];
  int head [2];
  int tail [2];

  int cycle = 0;
  int ring_cycle = 0;
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int unknown = 0;
  int groups = 0;
  int retires = 0;
  int words = 0;
  int frames = 0;
  int launched = 0;
  logic [31:0] spilled_word = '0;
  logic [4:0] spilled_warp = '0;
  bit spill_pending = 1'b0;

  task automatic push(int port, logic [3:0] warp, logic [3:0] op, logic [2:0] barrier, logic [31:0] mask,
                      logic [27:0] next_pc, logic [27:0] target_pc);
    queue_warp[port][tail[port] % DEPTH] = warp;
    queue_op[port][tail[port] % DEPTH] = op;
    queue_barrier[port][tail[port] % DEPTH] = barrier;
    queue_mask[port][tail[port] % DEPTH] = mask;
    queue_next[port][tail[port] % DEPTH] = next_pc;
    queue_target[port][tail[port] % DEPTH] = target_pc;
    tail[port] = tail[port] + 1;
  endtask

  // a short program: an if/else inside a region, a spilled barrier, then EXIT
  task automatic respond(int port, logic [4:0] warp, logic [27:0] pc, logic [31:0] threads);
    if (pc == 28'h100) begin
      push(port, warp[3:0], 4'd2, 3'd0, 32'h0, 28'h0, 28'h200);
      push(port, warp[3:0], 4'd8, 3'd1, 32'h0, 28'h0, 28'h0);
      push(port, warp[3:0], 4'd1, 3'd0, threads & 32'h0000_ffff, 28'h101, 28'h150);
    end else if (pc == 28'h200) begin
      push(port, warp[3:0], 4'd7, 3'd0, threads, 28'h201, 28'h0);
    end else begin
      push(port, warp[3:0], 4'd3, 3'd0, 32'h0, pc + 28'h1, 28'h0);
    end
  endtask

  task automatic take_group(int port);
    logic [31:0] threads_a;
    logic [31:0] threads_b;
    groups = groups + 1;
    if (ig_retire[port]) begin
      retires = retires + 1;
    end else begin
      threads_a = '0;
      threads_b = '0;
      for (int lane = 0; lane < 32; lane++) begin
        if (ig_lane_valid[port][lane] && !ig_lane_src[port][6 * lane + 5]) threads_a[ig_lane_src[port][6 * lane +: 5]] = 1'b1;
        if (ig_lane_valid[port][lane] && ig_lane_src[port][6 * lane + 5]) threads_b[ig_lane_src[port][6 * lane +: 5]] = 1'b1;
      end
      respond(port, ig_warp_a[port], ig_pc[port], threads_a);
      if (ig_pair[port]) respond(port, ig_warp_b[port], ig_pc[port], threads_b);
    end
  endtask

  task automatic check(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknown < 10) $display("error: %s is %b at %0.3f ns", name, value, $realtime);
      unknown = unknown + 1;
    end
  endtask

  initial begin
`ifdef XCHECK_WITHOUT_RESET
    rst_n = 1'b1;
`else
    rst_n = 1'b0;
`endif
    for (int port = 0; port < 2; port++) begin
      cr_valid[port] = 1'b0;
      cr_warp[port] = '0;
      cr_op[port] = '0;
      cr_barrier[port] = '0;
      cr_mask[port] = '0;
      cr_next_pc[port] = '0;
      cr_target_pc[port] = '0;
      ig_ready[port] = 1'b0;
      head[port] = 0;
      tail[port] = 0;
    end
  end

  always #(PERIOD / 2.0) clk = !clk;

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  // core side
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (core_checked || rst_n) begin
      check("cr0_ready", cr_ready[0]);
      check("cr1_ready", cr_ready[1]);
      check("spill_in_ready", spill_in_ready);
      check("ig0_valid", ig_valid[0]);
      check("ig1_valid", ig_valid[1]);
      check("ig0_retire", ig_retire[0]);
      check("ig1_retire", ig_retire[1]);
      check("ig0_pair", ig_pair[0]);
      check("ig1_pair", ig_pair[1]);
      check("spill_out_valid", spill_out_valid);
    end
    if (rst_n) core_checked <= 1'b1;
    if (cycle == 8) rst_n <= #(PERIOD / 4.0) 1'b1;
    if (cycle == CORE_RESET_AT) begin
      rst_n <= #(PERIOD / 3.0) 1'b0;
      head[0] = 0;
      tail[0] = 0;
      head[1] = 0;
      tail[1] = 0;
      launched = 0;
    end
    if (cycle == CORE_RESET_AT + 3) rst_n <= #(PERIOD / 3.0) 1'b1;

    // transfers
    for (int port = 0; port < 2; port++) begin
      if (cr_valid[port] === 1'b1 && cr_ready[port] === 1'b1) head[port] = head[port] + 1;
      if (ig_valid[port] === 1'b1 && ig_ready[port] === 1'b1) take_group(port);
    end
    if (spill_out_valid === 1'b1 && spill_out_ready === 1'b1) begin
      words = words + 1;
      spilled_word = spill_out_mask;
      spilled_warp = spill_out_warp;
      spill_pending = 1'b1;
    end
    if (spill_in_valid === 1'b1 && spill_in_ready === 1'b1) spill_in_valid <= 1'b0;

    // launches, four warps per half at a time
    if (rst_n && (cycle == 20 || cycle == CORE_RESET_AT + 10)) begin
      for (int warp = 0; warp < 4; warp++) begin
        push(0, 4'(warp), 4'd0, 3'd0, warp[0] ? 32'hffff_ffff : 32'h00ff_ff00, 28'h100, 28'h0);
        push(1, 4'(warp), 4'd0, 3'd0, warp[1] ? 32'h0000_ffff : 32'hffff_ffff, 28'h100, 28'h0);
      end
      launched = launched + 8;
    end

    // offers for the next edge
    for (int port = 0; port < 2; port++) begin
      if (head[port] < tail[port] && (cycle < CORE_RESET_AT || cycle > CORE_RESET_AT + 4)) begin
        cr_valid[port] <= 1'b1;
        cr_warp[port] <= queue_warp[port][head[port] % DEPTH];
        cr_op[port] <= queue_op[port][head[port] % DEPTH];
        cr_barrier[port] <= queue_barrier[port][head[port] % DEPTH];
        cr_mask[port] <= queue_mask[port][head[port] % DEPTH];
        cr_next_pc[port] <= queue_next[port][head[port] % DEPTH];
        cr_target_pc[port] <= queue_target[port][head[port] % DEPTH];
      end else begin
        cr_valid[port] <= 1'b0;
      end
      ig_ready[port] <= (cycle % 7) != port;
    end
    spill_out_ready <= (cycle % 5) != 0;
    if (spill_pending && !spill_in_valid) begin
      spill_in_valid <= 1'b1;
      spill_in_warp <= spilled_warp;
      spill_in_barrier <= 3'd1;
      spill_in_mask <= spilled_word;
      spill_pending = 1'b0;
    end

    if (cycle == RUN_CYCLES) begin
      $display("%0d groups, %0d of them retire groups, %0d spilled words, %0d ring words, %0d unknown control outputs",
               groups, retires, words, frames, unknown);
      if (unknown == 0 && retires > 0 && words > 0 && frames > 0) $display("XCHECK PASS");
      else $display("XCHECK FAIL");
      $finish;
    end
  end

  // ring side: a reset in mid-run, a CONTROL write and reads of STATUS and ID
  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_checked || ring_rst_n) check("ring_out_valid", ring_out_valid);
    if (ring_rst_n) ring_checked <= 1'b1;
    if (ring_out_valid === 1'b1) frames = frames + 1;
    if (ring_cycle == 2) ring_rst_n <= #(RING_PERIOD / 3.0) 1'b1;
    if (ring_cycle == 40) ring_rst_n <= #(RING_PERIOD / 4.0) 1'b0;
    if (ring_cycle == 42) ring_rst_n <= #(RING_PERIOD / 4.0) 1'b1;
    case (ring_cycle % 12)
      6: ring_in_data <= 16'h8100;
      7: ring_in_data <= 16'h0001;
      8: ring_in_data <= 16'h0101;
      9: ring_in_data <= 16'h0000;
      10: ring_in_data <= 16'h0102;
      11: ring_in_data <= 16'h0000;
      default: ring_in_data <= 16'h0000;
    endcase
    ring_in_valid <= ring_rst_n && ring_cycle % 12 >= 6 && ring_cycle > 5;
  end

endmodule
