module rcu_issue_stage #(
  parameter int HALF = 0
) (
  input  logic          clk,
  input  logic          reset,

  input  logic          compact_valid,
  input  logic [3:0]    compact_warp_a,
  input  logic [3:0]    compact_warp_b,
  input  logic          compact_pair,
  input  logic          compact_retire,
  input  logic [27:0]   compact_pc,
  input  logic [31:0]   compact_lane_valid,
  input  logic [191:0]  compact_lane_src,

  output logic          ig_valid,
  input  logic          ig_ready,
  output logic [27:0]   ig_pc,
  output logic [4:0]    ig_warp_a,
  output logic [4:0]    ig_warp_b,
  output logic          ig_pair,
  output logic          ig_retire,
  output logic [31:0]   ig_lane_valid,
  output logic [191:0]  ig_lane_src,

  output logic          credit_return
);

  // the pick holds five credits, one for the output register and one for each queue entry
  localparam int DEPTH = 4;
  localparam int BITS = 264;

  // group as it leaves, with global warp numbers
  logic [BITS-1:0] incoming;
  logic [4:0] warp_a;
  logic [4:0] warp_b;

  assign warp_a = {1'(HALF), compact_warp_a};
  assign warp_b = {1'(HALF) & compact_pair, compact_warp_b};
  assign incoming = {compact_pair, compact_retire, warp_a, warp_b, compact_pc, compact_lane_valid, compact_lane_src};

  // queue behind the output register
  // every group is written into the queue, and one that goes straight to the output register is
  // read out at the same edge, so the queue's write side never depends on ig_ready. the slot at the
  // one-hot write pointer is free unless the queue is full, so it is written in every such cycle
  // without waiting for compact_valid, which keeps the write enables to registered state alone
  logic [DEPTH-1:0][BITS-1:0] queue;
  logic [DEPTH-1:0] write_select;
  logic [1:0] read_pointer;
  logic [2:0] queue_count;
  logic queue_empty;
  logic queue_full;
  logic group_next;

  assign queue_empty = queue_count == 3'd0;
  assign group_next = compact_valid | ~queue_empty;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write_select[entry] && !queue_full) begin
        queue[entry] <= incoming;
      end
    end
  end

  // both outcomes of the handshake are formed from registered state, so that ig_ready only
  // selects between them and enables the output register
  logic output_free;
  logic [2:0] count_if_held;
  logic [2:0] count_if_taken;
  logic [1:0] read_if_taken;

  assign output_free = ~ig_valid | ig_ready;
  assign count_if_held = queue_count + 3'(compact_valid);
  assign count_if_taken = count_if_held - 3'(group_next);
  assign read_if_taken = read_pointer + 2'(group_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= DEPTH'(1);
      read_pointer <= '0;
      queue_count <= '0;
      queue_full <= 1'b0;
    end else begin
      if (compact_valid) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (output_free) begin
        read_pointer <= read_if_taken;
        queue_count <= count_if_taken;
        queue_full <= count_if_taken == 3'(DEPTH);
      end else begin
        queue_count <= count_if_held;
        queue_full <= count_if_held == 3'(DEPTH);
      end
    end
  end

  // output register
  // pair and retire are control outputs, so they are reset and stay zero without a group
  logic [BITS-1:0] selected;
  logic [BITS-3:0] outgoing;

  assign selected = queue_empty ? incoming : queue[read_pointer];

  always_ff @(posedge clk) begin
    if (reset) begin
      ig_valid <= 1'b0;
      ig_pair <= 1'b0;
      ig_retire <= 1'b0;
    end else if (output_free) begin
      ig_valid <= group_next;
      ig_pair <= selected[BITS-1] & group_next;
      ig_retire <= selected[BITS-2] & group_next;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      outgoing <= selected[BITS-3:0];
    end
  end

  assign {ig_warp_a, ig_warp_b, ig_pc, ig_lane_valid, ig_lane_src} = outgoing;

  // credit back to the pick one cycle after each transfer
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= ig_valid & ig_ready;
    end
  end

endmodule
