module rcu_stack_memory #(
  parameter int HALF = 0,
  parameter int LOCAL_WARPS = 16
) (
  input  logic                         clk,
  input  logic                         reset,

  // C1 outcome registered for C2
  input  logic [3:0]                   c2_warp,
  input  logic                         c2_split_enable,
  input  logic                         c2_split_write,
  input  logic [4:0]                   c2_split_depth,
  input  logic [27:0]                  c2_split_pc,
  input  logic [31:0]                  c2_split_mask,
  input  logic                         c2_recon_enable,
  input  logic                         c2_recon_write,
  input  logic [4:0]                   c2_recon_depth,
  input  logic [27:0]                  c2_recon_pc,
  input  logic [2:0]                   c2_recon_barrier,
  input  logic                         c2_recon_kind,
  input  logic                         c2_barrier_write,
  input  logic                         c2_barrier_read,
  input  logic [2:0]                   c2_barrier_index,
  input  logic                         c2_barrier_bssy,
  input  logic                         c2_barrier_spill,
  input  logic                         c2_barrier_break,
  input  logic [31:0]                  c2_top_mask,
  input  logic [31:0]                  c2_mask,
  input  logic                         c2_exit_write,
  input  logic                         c2_exit_launch,
  input  logic                         c2_wait_write,
  input  logic                         c2_wait_arrive,
  input  logic                         c2_wait_depart,
  input  logic                         c2_wait_clean,
  input  logic [31:0]                  c2_recon_mask,
  input  logic                         c2_job_enable,
  input  logic                         c2_job_masks_only,

  // C1 in this cycle
  input  logic [3:0]                   command_warp,
  input  logic                         internal_done,
  input  logic [1:0]                   queue_writes_next,

  // exit row read for WARPSYNC
  input  logic                         exit_read_valid,
  input  logic                         exit_read_start,
  input  logic [3:0]                   exit_read_warp,
  output logic [31:0]                  exit_read_data,

  // head state
  input  logic [LOCAL_WARPS-1:0]       head_recon_valid,
  input  logic [LOCAL_WARPS-1:0][2:0]  head_recon_barrier,
  input  logic [LOCAL_WARPS-1:0]       head_wait_clean,
  input  logic [LOCAL_WARPS-1:0][7:0]  head_barrier_valid,

  // refill ports of the head file
  output logic [LOCAL_WARPS-1:0]       second_fill_select,
  output logic [27:0]                  second_fill_pc,
  output logic [31:0]                  second_fill_mask,
  output logic [LOCAL_WARPS-1:0]       recon_fill_select,
  output logic [27:0]                  recon_fill_pc,
  output logic [2:0]                   recon_fill_barrier,
  output logic                         recon_fill_kind,
  output logic [LOCAL_WARPS-1:0]       mask_fill_select,
  output logic [31:0]                  mask_fill_recon,
  output logic [31:0]                  mask_fill_pending,
  output logic                         mask_fill_busy,
  output logic [LOCAL_WARPS-1:0]       second_fill_next,
  output logic [LOCAL_WARPS-1:0]       recon_fill_next,
  output logic [LOCAL_WARPS-1:0]       mask_fill_next,

  // internal reconvergence test requests
  output logic                         internal_valid,
  output logic [3:0]                   internal_warp,
  output logic [LOCAL_WARPS-1:0]       internal_select,

  // wait and exit write queue state
  output logic                         queue_room,
  output logic                         queue_free_two,
  output logic [LOCAL_WARPS-1:0]       exit_write_pending,
  output logic                         sequencer_port_reserved,

  // barrier words to the spill-out queue
  output logic                         spill_push_valid,
  output logic [4:0]                   spill_push_warp,
  output logic [2:0]                   spill_push_barrier,
  output logic [31:0]                  spill_push_mask
);

  localparam int QUEUE_DEPTH = 4;
  localparam int JOB_DEPTH = 16;
  localparam logic [31:0] ALL_THREADS = 32'hffff_ffff;

  function automatic logic [LOCAL_WARPS-1:0] warp_decode(input logic [3:0] warp);
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      warp_decode[w] = warp == 4'(w);
    end
  endfunction

  // split stack: four banks by warp[1:0]
  logic [3:0]  split_bank_enable;
  logic        split_command_write;
  logic [6:0]  split_address;
  logic [59:0] split_word;
  logic [63:0] split_read_data [4];
  logic        split_read_issued;
  logic [3:0]  split_read_warp;
  logic        split_fill_valid;
  logic [3:0]  split_fill_warp;

  always_ff @(posedge clk) begin
    if (reset) begin
      split_bank_enable <= '0;
      split_read_issued <= 1'b0;
      split_fill_valid <= 1'b0;
    end else begin
      split_bank_enable <= c2_split_enable ? 4'b1 << c2_warp[1:0] : 4'b0;
      split_read_issued <= c2_split_enable && !c2_split_write;
      split_fill_valid <= split_read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_split_enable) begin
      split_command_write <= c2_split_write;
      split_address <= {c2_warp[3:2], c2_split_depth};
      split_word <= {c2_split_pc, c2_split_mask};
      split_read_warp <= c2_warp;
    end
    split_fill_warp <= split_read_warp;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_split
    rcu_sram_1p #(
      .WORDS(128),
      .BITS(64)
    ) u_split (
      .clk(clk),
      .enable(split_bank_enable[bank]),
      .write(split_command_write),
      .address(split_address),
      .write_data({4'b0, split_word}),
      .read_data(split_read_data[bank])
    );
  end

  assign second_fill_select = warp_decode(split_fill_warp) & {LOCAL_WARPS{split_fill_valid}};
  assign second_fill_next = warp_decode(split_read_warp) & {LOCAL_WARPS{split_read_issued}};
  assign second_fill_pc = split_read_data[split_fill_warp[1:0]][59:32];
  assign second_fill_mask = split_read_data[split_fill_warp[1:0]][31:0];

  // reconvergence stack: two banks by warp[0]
  logic [1:0]  recon_bank_enable;
  logic        recon_command_write;
  logic [7:0]  recon_address;
  logic [31:0] recon_word;
  logic [33:0] recon_read_data [2];
  logic        recon_read_issued;
  logic [3:0]  recon_read_warp;
  logic        recon_fill_valid;
  logic [3:0]  recon_fill_warp;

  always_ff @(posedge clk) begin
    if (reset) begin
      recon_bank_enable <= '0;
      recon_read_issued <= 1'b0;
      recon_fill_valid <= 1'b0;
    end else begin
      recon_bank_enable <= c2_recon_enable ? 2'b1 << c2_warp[0] : 2'b0;
      recon_read_issued <= c2_recon_enable && !c2_recon_write;
      recon_fill_valid <= recon_read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_recon_enable) begin
      recon_command_write <= c2_recon_write;
      recon_address <= {c2_warp[3:1], c2_recon_depth};
      recon_word <= {c2_recon_kind, c2_recon_barrier, c2_recon_pc};
      recon_read_warp <= c2_warp;
    end
    recon_fill_warp <= recon_read_warp;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_recon
    rcu_sram_1p #(
      .WORDS(256),
      .BITS(34)
    ) u_recon (
      .clk(clk),
      .enable(recon_bank_enable[bank]),
      .write(recon_command_write),
      .address(recon_address),
      .write_data({2'b0, recon_word}),
      .read_data(recon_read_data[bank])
    );
  end

  assign recon_fill_select = warp_decode(recon_fill_warp) & {LOCAL_WARPS{recon_fill_valid}};
  assign recon_fill_next = warp_decode(recon_read_warp) & {LOCAL_WARPS{recon_read_issued}};
  assign recon_fill_pc = recon_read_data[recon_fill_warp[0]][27:0];
  assign recon_fill_barrier = recon_read_data[recon_fill_warp[0]][30:28];
  assign recon_fill_kind = recon_read_data[recon_fill_warp[0]][31];

  // wait and exit write queue
  // writes leave in order, one a cycle, and a read of a row waits while a write to it is queued
  // or still in the C2 record
  logic        exit_write;
  logic [31:0] exit_data;
  logic [31:0] exit_mask;
  logic        wait_write;
  logic [31:0] wait_arrivals;
  logic [31:0] wait_departures;
  logic [31:0] wait_data;
  logic [31:0] wait_mask;

  // a clean row reads as zero, so its first write is a full word and clearing it needs no write
  assign exit_write = c2_exit_write;
  assign exit_data = c2_exit_launch ? ~c2_mask : ALL_THREADS;
  assign exit_mask = c2_exit_launch ? ALL_THREADS : c2_mask;
  assign wait_write = c2_wait_write;
  assign wait_arrivals = c2_wait_arrive ? c2_top_mask : '0;
  assign wait_departures = c2_wait_depart ? c2_recon_mask : '0;
  assign wait_data = wait_arrivals & ~wait_departures;
  assign wait_mask = c2_wait_clean ? ALL_THREADS : wait_arrivals | wait_departures;

  logic [QUEUE_DEPTH-1:0]       queue_valid;
  logic [QUEUE_DEPTH-1:0][4:0]  queue_row;
  logic [QUEUE_DEPTH-1:0][31:0] queue_data;
  logic [QUEUE_DEPTH-1:0][31:0] queue_bits;
  logic [1:0]                   queue_head;
  logic [1:0]                   queue_tail;
  logic [2:0]                   queue_count;
  logic                         queue_send;
  logic [1:0]                   queue_second;
  logic [2:0]                   queue_count_next;
  logic [LOCAL_WARPS-1:0]       record_select;

  // an EXIT in C1 enters one cycle after the record, when one more write leaves, so its two
  // writes fit while the queue holds at most three once the record is in
  assign queue_send = queue_count != 3'd0;
  assign queue_second = queue_tail + 2'd1;
  assign queue_count_next = queue_count - 3'(queue_send) + 3'(exit_write) + 3'(wait_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_room <= 1'b1;
      queue_free_two <= 1'b1;
    end else begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (exit_write && queue_tail == 2'(entry)) begin
          queue_valid[entry] <= 1'b1;
        end else if (wait_write && !exit_write && queue_tail == 2'(entry)) begin
          queue_valid[entry] <= 1'b1;
        end else if (wait_write && exit_write && queue_second == 2'(entry)) begin
          queue_valid[entry] <= 1'b1;
        end else if (queue_send && queue_head == 2'(entry)) begin
          queue_valid[entry] <= 1'b0;
        end
      end
      queue_head <= queue_head + 2'(queue_send);
      queue_tail <= queue_tail + 2'(exit_write) + 2'(wait_write);
      queue_count <= queue_count_next;
      queue_room <= 4'(queue_count_next) + 4'(queue_writes_next) <= 4'd2;
      queue_free_two <= 4'(queue_count_next) - 4'(queue_count_next != 3'd0) + 4'(queue_writes_next) <= 4'd3;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (exit_write && queue_tail == 2'(entry)) begin
        queue_row[entry] <= {c2_warp, 1'b1};
        queue_data[entry] <= exit_data;
        queue_bits[entry] <= exit_mask;
      end else if (wait_write && (exit_write ? queue_second : queue_tail) == 2'(entry)) begin
        queue_row[entry] <= {c2_warp, 1'b0};
        queue_data[entry] <= wait_data;
        queue_bits[entry] <= wait_mask;
      end
    end
  end

  assign record_select = warp_decode(c2_warp);

  always_comb begin
    exit_write_pending = record_select & {LOCAL_WARPS{exit_write}};
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      for (int w = 0; w < LOCAL_WARPS; w++) begin
        if (queue_valid[entry] && queue_row[entry] == {4'(w), 1'b1}) begin
          exit_write_pending[w] = 1'b1;
        end
      end
    end
  end

  // refill sequencer jobs, in order of creation
  // a warp has at most one job, so a queue of sixteen never overflows
  logic [JOB_DEPTH-1:0][3:0] job_warp_entry;
  logic [JOB_DEPTH-1:0]      job_masks_only_entry;
  logic [4:0]                job_head;
  logic [4:0]                job_tail;
  logic [3:0]                job_warp;
  logic                      job_is_masks_only;
  logic [LOCAL_WARPS-1:0]    job_select;
  logic                      job_fill_now;
  logic                      job_ready;
  logic [2:0]                job_barrier;
  logic                      job_clean;
  logic                      job_rows_busy;
  logic                      job_start;

  // sequencer pipeline: reads issued, reads on the macro outputs, wait row and head write
  logic        stage1_valid;
  logic [3:0]  stage1_warp;
  logic [2:0]  stage1_barrier;
  logic        stage1_clean;
  logic        stage2_valid;
  logic [3:0]  stage2_warp;
  logic [2:0]  stage2_barrier;
  logic        stage2_clean;
  logic        stage3_valid;
  logic [3:0]  stage3_warp;
  logic [2:0]  stage3_barrier;
  logic        stage3_clean;
  logic [31:0] stage3_recon_mask;

  // the oldest job is copied into flops a cycle ahead, so that the start decision begins at
  // flops and not behind the queue's read mux and a warp decode
  logic                      job_valid;
  logic                      job_pending_write;
  logic [4:0]                job_head_on;
  logic [4:0]                job_tail_next;
  logic [3:0]                job_stay_warp;
  logic                      job_stay_masks_only;
  logic [3:0]                job_on_warp;
  logic                      job_on_masks_only;

  // both candidates for the next oldest job are formed, and the start only picks one
  assign job_head_on = job_head + 5'd1;
  assign job_tail_next = job_tail + 5'(c2_job_enable);

  always_comb begin
    if (job_head == job_tail) begin
      job_stay_warp = c2_warp;
      job_stay_masks_only = c2_job_masks_only;
    end else begin
      job_stay_warp = job_warp_entry[job_head[3:0]];
      job_stay_masks_only = job_masks_only_entry[job_head[3:0]];
    end
    if (job_head_on == job_tail) begin
      job_on_warp = c2_warp;
      job_on_masks_only = c2_job_masks_only;
    end else begin
      job_on_warp = job_warp_entry[job_head_on[3:0]];
      job_on_masks_only = job_masks_only_entry[job_head_on[3:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      job_head <= '0;
      job_tail <= '0;
      job_valid <= 1'b0;
    end else begin
      job_head <= job_start ? job_head_on : job_head;
      job_tail <= job_tail_next;
      job_valid <= job_start ? job_head_on != job_tail_next : job_head != job_tail_next;
    end
  end

  always_ff @(posedge clk) begin
    job_warp <= job_start ? job_on_warp : job_stay_warp;
    job_select <= job_start ? warp_decode(job_on_warp) : warp_decode(job_stay_warp);
    job_is_masks_only <= job_start ? job_on_masks_only : job_stay_masks_only;
    if (c2_job_enable) begin
      job_warp_entry[job_tail[3:0]] <= c2_warp;
      job_masks_only_entry[job_tail[3:0]] <= c2_job_masks_only;
    end
  end

  // a queued or recorded write to either row of the job's warp holds the job
  always_comb begin
    job_pending_write = (c2_exit_write || c2_wait_write) && c2_warp == job_warp;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_valid[entry] && (queue_row[entry] == {job_warp, 1'b0} || queue_row[entry] == {job_warp, 1'b1})) begin
        job_pending_write = 1'b1;
      end
    end
  end

  assign job_fill_now = recon_fill_valid && recon_fill_warp == job_warp;
  assign job_ready = job_valid && (job_is_masks_only || |(job_select & head_recon_valid) || job_fill_now);
  assign job_clean = |(job_select & head_wait_clean);
  assign job_rows_busy = job_pending_write;
  assign sequencer_port_reserved = stage1_valid && !stage1_clean;

  // a just-loaded point's barrier comes straight from the stack macro
  always_comb begin
    job_barrier = '0;
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      job_barrier = job_barrier | (head_recon_barrier[w] & {3{job_select[w]}});
    end
    if (job_fill_now) begin
      job_barrier = recon_fill_barrier;
    end
  end

  // the BMOV_OUT read and the WARPSYNC exit read go first
  assign job_start = job_ready && !job_rows_busy && !c2_barrier_read && !exit_read_valid && !sequencer_port_reserved;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= job_start;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // barrier file
  logic        barrier_read_enable;
  logic [5:0]  barrier_read_address;
  logic        barrier_write_enable;
  logic [5:0]  barrier_write_address;
  logic [31:0] barrier_write_word;
  logic [63:0] barrier_write_bits;
  logic [63:0] barrier_read_data;
  logic [31:0] barrier_read_half;

  logic [31:0] barrier_data;
  logic [31:0] barrier_mask;

  always_comb begin
    if (c2_barrier_bssy) begin
      barrier_data = c2_top_mask;
    end else if (c2_barrier_spill) begin
      barrier_data = c2_mask;
    end else if (c2_barrier_break) begin
      barrier_data = '0;
    end else begin
      barrier_data = c2_mask | c2_top_mask;
    end
  end

  assign barrier_mask = c2_barrier_break ? c2_mask : ALL_THREADS;

  always_ff @(posedge clk) begin
    if (reset) begin
      barrier_read_enable <= 1'b0;
      barrier_write_enable <= 1'b0;
    end else begin
      barrier_read_enable <= c2_barrier_read || job_start;
      barrier_write_enable <= c2_barrier_write;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_barrier_read) begin
      barrier_read_address <= {c2_warp, c2_barrier_index[2:1]};
    end else if (job_start) begin
      barrier_read_address <= {job_warp, job_barrier[2:1]};
    end
    if (c2_barrier_write) begin
      barrier_write_address <= {c2_warp, c2_barrier_index[2:1]};
      barrier_write_word <= barrier_data;
      barrier_write_bits <= c2_barrier_index[0] ? {barrier_mask, 32'b0} : {32'b0, barrier_mask};
    end
  end

  rcu_sram_2p #(
    .WORDS(64),
    .BITS(64)
  ) u_barrier (
    .clk(clk),
    .read_enable(barrier_read_enable),
    .read_address(barrier_read_address),
    .read_data(barrier_read_data),
    .write_enable(barrier_write_enable),
    .write_address(barrier_write_address),
    .write_data({barrier_write_word, barrier_write_word}),
    .write_mask(barrier_write_bits)
  );

  // wait and exit file
  logic        wait_exit_read_enable;
  logic [4:0]  wait_exit_read_address;
  logic        wait_exit_write_enable;
  logic [4:0]  wait_exit_write_address;
  logic [31:0] wait_exit_write_word;
  logic [31:0] wait_exit_write_bits;
  logic [45:0] wait_exit_read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_exit_read_enable <= 1'b0;
      wait_exit_write_enable <= 1'b0;
    end else begin
      wait_exit_read_enable <= sequencer_port_reserved || exit_read_start || job_start;
      wait_exit_write_enable <= queue_send;
    end
  end

  always_ff @(posedge clk) begin
    if (sequencer_port_reserved) begin
      wait_exit_read_address <= {stage1_warp, 1'b0};
    end else if (exit_read_start) begin
      wait_exit_read_address <= {exit_read_warp, 1'b1};
    end else if (job_start) begin
      wait_exit_read_address <= {job_warp, 1'b1};
    end
    if (queue_send) begin
      wait_exit_write_address <= queue_row[queue_head];
      wait_exit_write_word <= queue_data[queue_head];
      wait_exit_write_bits <= queue_bits[queue_head];
    end
  end

  rcu_sram_2p #(
    .WORDS(32),
    .BITS(46)
  ) u_wait_exit (
    .clk(clk),
    .read_enable(wait_exit_read_enable),
    .read_address(wait_exit_read_address),
    .read_data(wait_exit_read_data),
    .write_enable(wait_exit_write_enable),
    .write_address(wait_exit_write_address),
    .write_data({14'b0, wait_exit_write_word}),
    .write_mask({14'b0, wait_exit_write_bits})
  );

  assign exit_read_data = wait_exit_read_data[31:0];

  // sequencer data path
  assign barrier_read_half = stage2_barrier[0] ? barrier_read_data[63:32] : barrier_read_data[31:0];

  always_ff @(posedge clk) begin
    if (job_start) begin
      stage1_warp <= job_warp;
      stage1_barrier <= job_barrier;
      stage1_clean <= job_clean;
    end
    stage2_warp <= stage1_warp;
    stage2_barrier <= stage1_barrier;
    stage2_clean <= stage1_clean;
    stage3_warp <= stage2_warp;
    stage3_barrier <= stage2_barrier;
    stage3_clean <= stage2_clean;
    stage3_recon_mask <= barrier_read_half & ~wait_exit_read_data[31:0];
  end

  logic [LOCAL_WARPS-1:0] stage3_select;
  logic [7:0]             stage3_barrier_valid;
  logic [31:0]            stage3_waiting;
  logic                   stage3_test;

  assign stage3_select = warp_decode(stage3_warp);

  always_comb begin
    stage3_barrier_valid = '0;
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      stage3_barrier_valid = stage3_barrier_valid | (head_barrier_valid[w] & {8{stage3_select[w]}});
    end
  end

  // the point's test waits for C1, and refill busy stays set until it has run
  assign stage3_waiting = stage3_clean ? '0 : wait_exit_read_data[31:0];
  assign mask_fill_select = stage3_select & {LOCAL_WARPS{stage3_valid}};
  assign mask_fill_next = warp_decode(stage2_warp) & {LOCAL_WARPS{stage2_valid}};
  assign mask_fill_recon = stage3_recon_mask;
  assign mask_fill_pending = stage3_recon_mask & ~stage3_waiting;
  assign stage3_test = mask_fill_pending == '0 && stage3_barrier_valid[stage3_barrier];
  assign mask_fill_busy = stage3_test;

  // internal test requests
  // a test is requested at the head write and offered to C1 from the next cycle, so that
  // the arbitration into C1 starts from flops and not from the wait row on the macro output.
  // its bit stays set until C1 has applied it, in case the offer loses to a spill-in transfer
  // or stalls
  logic [LOCAL_WARPS-1:0] internal_pending;
  logic [LOCAL_WARPS-1:0] internal_pending_next;
  logic [LOCAL_WARPS-1:0] internal_done_select;

  assign internal_done_select = warp_decode(command_warp) & {LOCAL_WARPS{internal_done}};
  assign internal_pending_next = (internal_pending & ~internal_done_select) | (mask_fill_select & {LOCAL_WARPS{stage3_test}});

  // lowest requesting warp first, chosen at the edge so that C0 sees a one-hot flop
  always_ff @(posedge clk) begin
    if (reset) begin
      internal_pending <= '0;
      internal_valid <= 1'b0;
      internal_select <= '0;
    end else begin
      internal_pending <= internal_pending_next;
      internal_valid <= |internal_pending_next;
      internal_select <= internal_pending_next & ~(internal_pending_next - LOCAL_WARPS'(1));
    end
  end

  always_comb begin
    internal_warp = '0;
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      if (internal_select[w]) begin
        internal_warp = 4'(w);
      end
    end
  end

  // BMOV_OUT word, read two edges after C1 and pushed at the third
  logic       spill_read_issued;
  logic [3:0] spill_read_warp;
  logic [2:0] spill_read_barrier;

  always_ff @(posedge clk) begin
    if (reset) begin
      spill_read_issued <= 1'b0;
      spill_push_valid <= 1'b0;
    end else begin
      spill_read_issued <= c2_barrier_read;
      spill_push_valid <= spill_read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (c2_barrier_read) begin
      spill_read_warp <= c2_warp;
      spill_read_barrier <= c2_barrier_index;
    end
    spill_push_warp <= {1'(HALF), spill_read_warp};
    spill_push_barrier <= spill_read_barrier;
  end

  assign spill_push_mask = spill_push_barrier[0] ? barrier_read_data[63:32] : barrier_read_data[31:0];

endmodule
