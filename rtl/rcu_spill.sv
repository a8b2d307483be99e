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

  typedef struct packed {
    logic [4:0]  warp;
    logic [2:0]  barrier;
    logic [31:0] mask;
  } out_word_t;

  typedef struct packed {
    logic [3:0]  warp;
    logic [2:0]  barrier;
    logic [31:0] mask;
  } in_word_t;

  // spill-out queue, entry 0 drives the port
  out_word_t [QUEUE_DEPTH-1:0] queue;
  out_word_t [QUEUE_DEPTH-1:0] queue_next;
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_valid_next;
  out_word_t [1:0] push_word;
  logic queue_pop;

  for (genvar half = 0; half < 2; half++) begin : g_push_word
    assign push_word[half] = '{warp: spill_push_warp[half], barrier: spill_push_barrier[half], mask: spill_push_mask[half]};
  end

  assign queue_pop = queue_valid[0] && spill_out_ready;

  // valid entries stay packed from entry 0, and half 0 enters ahead of half 1
  // both outcomes of the port's handshake are formed first, so that spill_out_ready
  // only selects between them
  function automatic void insert_pushes(
    input  out_word_t [QUEUE_DEPTH-1:0] kept,
    input  logic [QUEUE_DEPTH-1:0]      kept_valid,
    input  logic [1:0]                  push_valid,
    input  out_word_t [1:0]             push_words,
    output out_word_t [QUEUE_DEPTH-1:0] entries,
    output logic [QUEUE_DEPTH-1:0]      entries_valid
  );
    logic [QUEUE_DEPTH:0] kept_below;
    logic [QUEUE_DEPTH+1:0] kept_two_below;
    logic first_free;
    logic second_free;

    kept_below = {kept_valid, 1'b1};
    kept_two_below = {kept_valid, 2'b11};
    entries = kept;
    entries_valid = kept_valid;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      first_free = !kept_valid[entry] && kept_below[entry];
      second_free = !kept_below[entry] && kept_two_below[entry];
      if (first_free && push_valid[0]) begin
        entries[entry] = push_words[0];
        entries_valid[entry] = 1'b1;
      end else if (first_free && push_valid[1]) begin
        entries[entry] = push_words[1];
        entries_valid[entry] = 1'b1;
      end else if (second_free && push_valid[0] && push_valid[1]) begin
        entries[entry] = push_words[1];
        entries_valid[entry] = 1'b1;
      end
    end
  endfunction

  out_word_t [QUEUE_DEPTH-1:0] queue_if_held;
  out_word_t [QUEUE_DEPTH-1:0] queue_if_sent;
  logic [QUEUE_DEPTH-1:0] queue_valid_if_held;
  logic [QUEUE_DEPTH-1:0] queue_valid_if_sent;

  always_comb begin
    insert_pushes(queue, queue_valid, spill_push_valid, push_word, queue_if_held, queue_valid_if_held);
    insert_pushes({out_word_t'(0), queue[QUEUE_DEPTH-1:1]}, {1'b0, queue_valid[QUEUE_DEPTH-1:1]}, spill_push_valid, push_word, queue_if_sent, queue_valid_if_sent);
  end

  assign queue_next = queue_pop ? queue_if_sent : queue_if_held;
  assign queue_valid_next = queue_pop ? queue_valid_if_sent : queue_valid_if_held;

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
  assign spill_out_warp = queue[0].warp;
  assign spill_out_barrier = queue[0].barrier;
  assign spill_out_mask = queue[0].mask;

  // credits
  // a credit comes back one cycle after its word leaves, so that spill_out_ready only
  // drives the queue's enable
  logic [2:0] credits_free;
  logic [2:0] credits_free_next;
  logic word_sent;

  assign credits_free_next = credits_free + {2'b0, word_sent} - {2'b0, spill_take[0]} - {2'b0, spill_take[1]};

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

  // spill-in buffers, two entries per half, the head presented to its half
  in_word_t in_word;
  in_word_t [1:0] head;
  in_word_t [1:0] tail;
  logic [1:0] head_valid;
  logic [1:0] tail_valid;
  logic [1:0] head_valid_next;
  logic [1:0] tail_valid_next;
  logic [1:0] push;
  logic [1:0] pop;
  logic [1:0] out_of_range;
  logic [1:0] drop;

  assign in_word = '{warp: spill_in_warp[3:0], barrier: spill_in_barrier, mask: spill_in_mask};

  for (genvar half = 0; half < 2; half++) begin : g_in_half
    if (LOCAL_WARPS < 16) begin : g_range_check
      assign out_of_range[half] = head[half].warp >= 4'(LOCAL_WARPS);
    end else begin : g_full_range
      assign out_of_range[half] = 1'b0;
    end

    assign push[half] = spill_in_valid && spill_in_ready && (spill_in_warp[4] == 1'(half));
    assign drop[half] = head_valid[half] && out_of_range[half];
    assign pop[half] = drop[half] || (head_valid[half] && half_in_take[half]);

    always_comb begin
      if (pop[half]) begin
        head_valid_next[half] = tail_valid[half] || push[half];
        tail_valid_next[half] = tail_valid[half] && push[half];
      end else begin
        head_valid_next[half] = head_valid[half] || push[half];
        tail_valid_next[half] = tail_valid[half] || (head_valid[half] && push[half]);
      end
    end

    always_ff @(posedge clk) begin
      if (pop[half] && tail_valid[half]) begin
        head[half] <= tail[half];
      end else if (pop[half] || !head_valid[half]) begin
        head[half] <= in_word;
      end
      if (pop[half] || !tail_valid[half]) begin
        tail[half] <= in_word;
      end
    end

    assign half_in_valid[half] = head_valid[half] && !out_of_range[half];
    assign half_in_warp[half] = head[half].warp;
    assign half_in_barrier[half] = head[half].barrier;
    assign half_in_mask[half] = head[half].mask;
  end

  // ready stays high while each half has a free tail entry
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= '0;
      tail_valid <= '0;
      spill_in_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      tail_valid <= tail_valid_next;
      spill_in_ready <= !tail_valid_next[0] && !tail_valid_next[1];
    end
  end

  // transfers for warps beyond the half
  always_ff @(posedge clk) begin
    if (reset) begin
      error_malformed <= 1'b0;
    end else begin
      error_malformed <= drop[0] || drop[1];
    end
  end

  always_ff @(posedge clk) begin
    if (drop[0]) begin
      error_warp <= {1'b0, head[0].warp};
    end else begin
      error_warp <= {1'b1, head[1].warp};
    end
  end

endmodule
