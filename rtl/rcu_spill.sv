module rcu_spill #(
  parameter int LOCAL_WARPS = 16
) (
  input  logic             clk,
  input  logic             reset,

  input  logic [1:0]       spill_push_valid,
  input  logic [1:0][4:0]  spill_push_warp,
  input  logic [1:0][2:0]  spill_push_barrier,
  input  logic [1:0][31:0] spill_push_mask,
  input  logic [1:0]       spill_take,
  output logic             spill_credits_ok,

  output logic             spill_out_valid,
  input  logic             spill_out_ready,
  output logic [4:0]       spill_out_warp,
  output logic [2:0]       spill_out_barrier,
  output logic [31:0]      spill_out_mask,

  input  logic             spill_in_valid,
  output logic             spill_in_ready,
  input  logic [4:0]       spill_in_warp,
  input  logic [2:0]       spill_in_barrier,
  input  logic [31:0]      spill_in_mask,

  output logic [1:0]       half_in_valid,
  output logic [1:0][3:0]  half_in_warp,
  output logic [1:0][2:0]  half_in_barrier,
  output logic [1:0][31:0] half_in_mask,
  input  logic [1:0]       half_in_take,

  output logic             error_malformed,
  output logic [4:0]       error_warp
);

  localparam int QUEUE_DEPTH = 4;
  localparam int WORD_BITS = 40;

  // spill-out queue
  // a circular buffer behind the output register. every word is written into it, and a word that goes
  // straight to the output register is read out at the same edge, so the write side never depends on
  // spill_out_ready. with two pushes half 0 takes the lower slot
  logic [QUEUE_DEPTH-1:0][WORD_BITS-1:0] queue;
  logic [WORD_BITS-1:0]                  push_first;
  logic [WORD_BITS-1:0]                  push_second;
  logic [1:0]                            write_pointer;
  logic [1:0]                            read_pointer;
  logic [2:0]                            queue_count;
  logic                                  both_push;

  assign push_first = {spill_push_warp[0], spill_push_barrier[0], spill_push_mask[0]};
  assign push_second = {spill_push_warp[1], spill_push_barrier[1], spill_push_mask[1]};
  assign both_push = spill_push_valid[0] && spill_push_valid[1];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (spill_push_valid[0] && write_pointer == 2'(entry)) begin
        queue[entry] <= push_first;
      end else if (spill_push_valid[1] && !spill_push_valid[0] && write_pointer == 2'(entry)) begin
        queue[entry] <= push_second;
      end else if (both_push && write_pointer + 2'd1 == 2'(entry)) begin
        queue[entry] <= push_second;
      end
    end
  end

  // both outcomes of the handshake are formed from registered state, so that spill_out_ready only
  // selects between them and enables the output register
  logic       output_free;
  logic       word_next;
  logic [2:0] count_if_held;
  logic [2:0] count_if_taken;
  logic [1:0] read_if_taken;
  logic [WORD_BITS-1:0] selected;

  assign output_free = !spill_out_valid || spill_out_ready;
  assign word_next = queue_count != 3'd0 || spill_push_valid != 2'b00;
  assign count_if_held = queue_count + 3'(spill_push_valid[0]) + 3'(spill_push_valid[1]);
  assign count_if_taken = count_if_held - 3'(word_next);
  assign read_if_taken = read_pointer + 2'(word_next);

  always_comb begin
    if (queue_count != 3'd0) begin
      selected = queue[read_pointer];
    end else if (spill_push_valid[0]) begin
      selected = push_first;
    end else begin
      selected = push_second;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(spill_push_valid[0]) + 2'(spill_push_valid[1]);
      if (output_free) begin
        read_pointer <= read_if_taken;
        queue_count <= count_if_taken;
      end else begin
        queue_count <= count_if_held;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      spill_out_valid <= 1'b0;
    end else if (output_free) begin
      spill_out_valid <= word_next;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      {spill_out_warp, spill_out_barrier, spill_out_mask} <= selected;
    end
  end

  // credits
  // C1 takes one when it applies a BMOV_OUT, and it comes back one cycle after its word leaves
  logic [2:0] credits_free;
  logic [2:0] credits_free_next;
  logic       word_sent;

  assign credits_free_next = credits_free + 3'(word_sent) - 3'(spill_take[0]) - 3'(spill_take[1]);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_free <= 3'(QUEUE_DEPTH);
      spill_credits_ok <= 1'b1;
      word_sent <= 1'b0;
    end else begin
      credits_free <= credits_free_next;
      spill_credits_ok <= credits_free_next >= 3'd2;
      word_sent <= spill_out_valid && spill_out_ready;
    end
  end

  // spill-in buffer
  // a single entry, so that every transfer reaches its half in the cycle after it is accepted,
  // when the half orders it against the results of its warp
  logic        buffer_valid;
  logic [4:0]  buffer_warp;
  logic        out_of_range;
  logic        drop;
  logic        buffer_leaves;
  logic        buffer_valid_next;

  if (LOCAL_WARPS < 16) begin : g_range_check
    assign out_of_range = buffer_warp[3:0] >= 4'(LOCAL_WARPS);
  end else begin : g_full_range
    assign out_of_range = 1'b0;
  end

  assign drop = buffer_valid && out_of_range;
  assign buffer_leaves = drop || half_in_take[0] || half_in_take[1];

  always_comb begin
    if (spill_in_ready) begin
      buffer_valid_next = spill_in_valid;
    end else begin
      buffer_valid_next = buffer_valid && !buffer_leaves;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
      spill_in_ready <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      spill_in_ready <= !buffer_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (spill_in_ready) begin
      buffer_warp <= spill_in_warp;
    end
  end

  // each half gets the warp number, barrier and mask of its own, loaded only by its own transfers, because
  // the half's completion test and side port write start from them and one shared register sat far from one
  // of the halves. the copy of the other half is stale, which is harmless since a half reads none of them
  // while its valid is low
  for (genvar half = 0; half < 2; half++) begin : g_in_half
    logic [3:0]  half_warp;
    logic [2:0]  half_barrier;
    logic [31:0] half_mask;

    always_ff @(posedge clk) begin
      if (spill_in_ready && spill_in_warp[4] == 1'(half)) begin
        half_warp <= spill_in_warp[3:0];
        half_barrier <= spill_in_barrier;
        half_mask <= spill_in_mask;
      end
    end

    assign half_in_valid[half] = buffer_valid && !out_of_range && buffer_warp[4] == 1'(half);
    assign half_in_warp[half] = half_warp;
    assign half_in_barrier[half] = half_barrier;
    assign half_in_mask[half] = half_mask;
  end

  // transfers for warps beyond the half
  always_ff @(posedge clk) begin
    if (reset) begin
      error_malformed <= 1'b0;
    end else begin
      error_malformed <= drop;
    end
  end

  always_ff @(posedge clk) begin
    error_warp <= buffer_warp;
  end

endmodule
