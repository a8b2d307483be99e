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

  // one queue entry after the pushes, as {valid, warp, barrier, mask}
  // a push goes to the first free entry, and with two pushes half 1 takes the next one
  function automatic logic [WORD_BITS:0] entry_after_push(
    input logic [WORD_BITS-1:0] kept_word,
    input logic                 kept_here,
    input logic                 kept_below,
    input logic                 kept_two_below,
    input logic [1:0]           push_valid,
    input logic [WORD_BITS-1:0] push_first,
    input logic [WORD_BITS-1:0] push_second
  );
    logic first_free;
    logic second_free;
    first_free = !kept_here && kept_below;
    second_free = !kept_here && !kept_below && kept_two_below;
    if (first_free && push_valid[0]) begin
      entry_after_push = {1'b1, push_first};
    end else if (first_free && push_valid[1]) begin
      entry_after_push = {1'b1, push_second};
    end else if (second_free && push_valid[0] && push_valid[1]) begin
      entry_after_push = {1'b1, push_second};
    end else begin
      entry_after_push = {kept_here, kept_word};
    end
  endfunction

  // spill-out queue, entry 0 drives the port
  logic [QUEUE_DEPTH-1:0][WORD_BITS-1:0] queue;
  logic [QUEUE_DEPTH-1:0]                queue_valid;
  logic [WORD_BITS-1:0]                  push_first;
  logic [WORD_BITS-1:0]                  push_second;
  logic                                  queue_pop;

  assign push_first = {spill_push_warp[0], spill_push_barrier[0], spill_push_mask[0]};
  assign push_second = {spill_push_warp[1], spill_push_barrier[1], spill_push_mask[1]};
  assign queue_pop = queue_valid[0] && spill_out_ready;

  // both outcomes of the port's handshake are formed first, so that spill_out_ready only
  // selects between them
  logic [QUEUE_DEPTH-1:0][WORD_BITS-1:0] sent_word;
  logic [QUEUE_DEPTH-1:0]                sent_valid;
  logic [QUEUE_DEPTH-1:0]                held_below;
  logic [QUEUE_DEPTH-1:0]                held_two_below;
  logic [QUEUE_DEPTH-1:0]                sent_below;
  logic [QUEUE_DEPTH-1:0]                sent_two_below;
  logic [QUEUE_DEPTH-1:0][WORD_BITS:0]   entry_if_held;
  logic [QUEUE_DEPTH-1:0][WORD_BITS:0]   entry_if_sent;
  logic [QUEUE_DEPTH-1:0][WORD_BITS-1:0] queue_next;
  logic [QUEUE_DEPTH-1:0]                queue_valid_next;

  assign sent_word = {{WORD_BITS{1'b0}}, queue[QUEUE_DEPTH-1:1]};
  assign sent_valid = {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
  assign held_below = {queue_valid[QUEUE_DEPTH-2:0], 1'b1};
  assign held_two_below = {queue_valid[QUEUE_DEPTH-3:0], 2'b11};
  assign sent_below = {sent_valid[QUEUE_DEPTH-2:0], 1'b1};
  assign sent_two_below = {sent_valid[QUEUE_DEPTH-3:0], 2'b11};

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    assign entry_if_held[entry] = entry_after_push(queue[entry], queue_valid[entry], held_below[entry], held_two_below[entry],
                                                   spill_push_valid, push_first, push_second);
    assign entry_if_sent[entry] = entry_after_push(sent_word[entry], sent_valid[entry], sent_below[entry], sent_two_below[entry],
                                                   spill_push_valid, push_first, push_second);
    assign {queue_valid_next[entry], queue_next[entry]} = queue_pop ? entry_if_sent[entry] : entry_if_held[entry];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    queue <= queue_next;
  end

  assign spill_out_valid = queue_valid[0];
  assign {spill_out_warp, spill_out_barrier, spill_out_mask} = queue[0];

  // credits
  // C1 takes one when it applies a BMOV_OUT, and it comes back one cycle after its word
  // leaves, so that spill_out_ready only drives the queue's enable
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
      word_sent <= queue_pop;
    end
  end

  // spill-in buffer
  // a single entry, so that every transfer reaches its half in the cycle after it is accepted,
  // when the half orders it against the results of its warp
  logic        buffer_valid;
  logic [4:0]  buffer_warp;
  logic [2:0]  buffer_barrier;
  logic [31:0] buffer_mask;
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
      buffer_barrier <= spill_in_barrier;
      buffer_mask <= spill_in_mask;
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_in_half
    assign half_in_valid[half] = buffer_valid && !out_of_range && buffer_warp[4] == 1'(half);
    assign half_in_warp[half] = buffer_warp[3:0];
    assign half_in_barrier[half] = buffer_barrier;
    assign half_in_mask[half] = buffer_mask;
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
