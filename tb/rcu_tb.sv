`timescale 1ns/1ps

module rcu_tb;

  localparam int IMAGE_WORDS = 1 << 18;
  localparam int WARPS = 32;
  localparam int PATH_LIMIT = 10000;
  localparam int TAIL_CYCLES = 40;
  localparam int INITIAL_CORE_RESET = 8;
  localparam int INITIAL_RING_RESET = 3;
  localparam int CONTROL_SETTLE = 12;
  localparam int RESULT_TO_GROUP = 6;
  localparam int PAIRING_GRACE = 10;
  localparam int READY_PATIENCE = 100;
  localparam int FIGURE_LIMIT = 16;
  localparam int FIGURE_NAME_WORDS = 4;

  localparam logic [3:0] OP_LAUNCH = 4'd0;
  localparam logic [3:0] OP_BRA = 4'd1;
  localparam logic [3:0] OP_BSSY = 4'd2;
  localparam logic [3:0] OP_BSYNC = 4'd3;
  localparam logic [3:0] OP_WARPSYNC = 4'd4;
  localparam logic [3:0] OP_BREAK = 4'd5;
  localparam logic [3:0] OP_YIELD = 4'd6;
  localparam logic [3:0] OP_EXIT = 4'd7;
  localparam logic [3:0] OP_BMOV_OUT = 4'd8;

  localparam int INSTRUCTION_NOP = 0;
  localparam int INSTRUCTION_JMP = 1;
  localparam int INSTRUCTION_BRA = 2;
  localparam int INSTRUCTION_BSSY = 3;
  localparam int INSTRUCTION_BSYNC = 4;
  localparam int INSTRUCTION_WARPSYNC = 5;
  localparam int INSTRUCTION_BREAK = 6;
  localparam int INSTRUCTION_YIELD = 7;
  localparam int INSTRUCTION_EXIT = 8;
  localparam int INSTRUCTION_BMOV_OUT = 9;
  localparam int INSTRUCTION_BMOV_IN = 10;

  localparam int LAUNCH_WAITING = 0;
  localparam int LAUNCH_ACTIVE = 1;
  localparam int LAUNCH_RETIRED = 2;
  localparam int LAUNCH_CUT = 3;

  localparam int OFFER_NONE = 0;
  localparam int OFFER_LAUNCH = 1;
  localparam int OFFER_INJECTION = 2;
  localparam int OFFER_ACTION = 3;
  localparam int OFFER_DISCARDED = 4;

  typedef struct packed {
    logic        spill;
    logic        from_file;
    logic        ends_path;
    logic        held;
    logic [3:0]  op;
    logic [2:0]  barrier;
    logic [31:0] mask;
    logic [27:0] next_pc;
    logic [27:0] target_pc;
    int          needed;
    int          kind;
    longint      ready;
  } action_t;

  // kinds of result, for the counts of the mix
  localparam int KIND_PLAIN = 0;
  localparam int KIND_UNIFORM = 1;
  localparam int KIND_DIVERGING = 2;
  localparam int KIND_WHOLE = 3;
  localparam int KIND_PART = 4;
  localparam int KIND_PASS = 5;
  localparam int KIND_SUBSET = 6;

  // clocks and resets
  real period_ns = 1.06666;
  real ring_period_ns = 10.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // ports
  logic        cr_valid [2];
  logic        cr_ready [2];
  logic [3:0]  cr_warp [2];
  logic [3:0]  cr_op [2];
  logic [2:0]  cr_barrier [2];
  logic [31:0] cr_mask [2];
  logic [27:0] cr_next_pc [2];
  logic [27:0] cr_target_pc [2];

  logic         ig_valid [2];
  logic         ig_ready [2];
  logic [27:0]  ig_pc [2];
  logic [4:0]   ig_warp_a [2];
  logic [4:0]   ig_warp_b [2];
  logic         ig_pair [2];
  logic         ig_retire [2];
  logic [31:0]  ig_lane_valid [2];
  logic [191:0] ig_lane_src [2];

  logic        spill_out_valid;
  logic        spill_out_ready;
  logic [4:0]  spill_out_warp;
  logic [2:0]  spill_out_barrier;
  logic [31:0] spill_out_mask;
  logic        spill_in_valid;
  logic        spill_in_ready;
  logic [4:0]  spill_in_warp;
  logic [2:0]  spill_in_barrier;
  logic [31:0] spill_in_mask;

  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [8:0]  scan_out;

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

  // image
  logic [63:0] image [0:IMAGE_WORDS-1];
  string test_name = "";
  int launch_count = 0;
  int program_at = 0;
  int program_count = 0;
  int table_at = 0;
  int table_count = 0;
  int event_at = 0;
  int event_count = 0;
  int injection_at = 0;
  int injection_count = 0;
  int frame_at = 0;
  int frame_count = 0;
  int local_warps = 16;
  longint program_base = 0;
  bit pairing_start = 1'b1;
  bit workload = 1'b0;
  bit ready_held = 1'b0;
  bit bursts = 1'b0;
  longint latency_limit = 0;
  longint watchdog = 100000;
  int latency_min = 4;
  int latency_max = 8;
  int duty [3];
  longint unsigned random_state [2];

  // launches
  int launch_warp [];
  longint launch_cycle [];
  int launch_figure [];
  bit launch_early [];
  bit launch_timed [];
  bit launch_waits [];
  bit launch_eager [];
  int launch_limit [];
  int launch_latency [];
  logic [27:0] launch_pc [];
  logic [31:0] launch_mask [];
  int launch_group_next [];
  int launch_group_end [];
  int launch_spill_next [];
  int launch_spill_end [];
  int launch_state [];
  int launch_sent [];
  int launch_accepted [];
  int launch_arrived [];
  logic [31:0] launch_word [];
  int warp_records [WARPS][$];
  int first_record [WARPS];
  int last_record [WARPS];
  int figure_count = 0;
  string figure_name [FIGURE_LIMIT];
  longint figure_latency [FIGURE_LIMIT];
  longint figure_samples [FIGURE_LIMIT];

  // warps
  int warp_launch [WARPS];
  bit warp_offered [WARPS];
  bit path_open [WARPS];
  bit early_group [WARPS];
  bit path_ahead [WARPS];
  bit retire_next [WARPS];
  bit group_due [WARPS];
  longint due_from [WARPS];
  bit timing [WARPS];
  longint timing_from [WARPS];
  longint timing_passed [WARPS];
  bit timing_stalled [WARPS];
  bit timing_ends_path [WARPS];
  logic [31:0] exited [WARPS];
  bit late_pending [WARPS];
  action_t late_action [WARPS];
  bit first_due [WARPS];
  longint issued_cycle [WARPS];
  action_t actions [WARPS][$];
  int visits [];

  // injections and events
  bit injection_done [];
  longint core_reset_cycle [$];
  int core_reset_length [$];
  int core_reset_phase [$];
  bit core_reset_busy [$];
  bit core_busy = 1'b0;
  longint ring_reset_cycle [$];
  int ring_reset_length [$];
  int ring_reset_phase [$];
  longint duty_cycle [$];
  int duty_port [$];
  int duty_value [$];

  // core side
  longint edge_count = 0;
  longint origin_edge = INITIAL_CORE_RESET + 1;
  longint cycle = 0;
  bit started = 1'b0;
  bit control_ready = 1'b0;
  longint control_edge = -1;
  bit finished = 1'b0;
  bit failed = 1'b0;
  bit all_retired = 1'b0;
  longint tail_start = -1;
  longint core_fall = 0;
  int core_length = INITIAL_CORE_RESET;
  int cr_offer_kind [2];
  int cr_offer_index [2];
  int spill_offer_kind = OFFER_NONE;
  int spill_offer_index = 0;
  int rotate [2];
  int burst_warp [2];
  int last_warp [2];
  int last_op [2];
  longint ready_stalls = 0;
  bit prior_ig_valid [2];
  bit prior_ig_transfer [2];
  logic [263:0] prior_ig_data [2];
  bit prior_spill_valid = 1'b0;
  bit prior_spill_transfer = 1'b0;
  logic [39:0] prior_spill_data = '0;
  int spill_outstanding = 0;
  int stalled [2];

  // pairing as seen from the ring
  bit pairing_off = 1'b0;
  realtime pairing_off_from = 0.0;

  // figures
  bit window_open = 1'b0;
  bit window_done = 1'b0;
  longint window_cycles = 0;
  longint window_results = 0;
  longint window_groups = 0;
  longint offered_cycles [2];
  longint offered_results [2];
  longint eligible_cycles = 0;
  longint eligible_groups = 0;
  longint latency_max_seen = -1;
  longint latency_count = 0;
  longint latency_stalled = 0;
  longint operation_count [16];
  longint kind_count [7];
  longint transfers_total = 0;
  longint results_total = 0;
  longint groups_total = 0;
  longint pairs_total = 0;
  longint front_end_min = -1;
  longint front_end_max = -1;

  // ring side
  longint ring_edge = 0;
  longint ring_origin = INITIAL_RING_RESET + 1;
  longint ring_cycle = 0;
  bit ring_started = 1'b0;
  bit control_written = 1'b0;
  bit ring_finished = 1'b0;
  longint ring_fall = 0;
  int ring_length = INITIAL_RING_RESET;
  longint retired_ring_cycle = -1;
  int frame_next = 0;
  int frames_checked = 0;
  bit ring_gap = 1'b0;
  logic [15:0] send_word [$];
  logic [15:0] send_expect [$];
  logic [15:0] send_compare [$];
  bit send_last [$];
  bit send_control [$];
  bit history_valid [2];
  logic [15:0] history_expect [2];
  logic [15:0] history_compare [2];
  bit history_last [2];

  // random draws
  function automatic longint unsigned next_random(int stream);
    longint unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int draw(int stream, int low, int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'(next_random(stream) % span);
  endfunction

  function automatic bit chance(int stream, int permille);
    return draw(stream, 0, 999) < permille;
  endfunction

  // $finish lets the caller run on to the end of the time step, so only the first message is printed
  task automatic fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("error: %s (run %s, time %0.3f ns, cycle %0d)", message, test_name, $realtime, cycle);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int field_offset(int slot);
    return int'(image[slot][63:32]);
  endfunction

  function automatic int field_count(int slot);
    return int'(image[slot][31:0]);
  endfunction

  // image loading
  task automatic load_image();
    string path;
    int options_at;
    int launch_at;
    int record;
    longint unsigned seed;
    path = {"tb/vectors/", test_name, ".hex"};
    for (int i = 0; i < 16; i++) image[i] = '0;
    $readmemh(path, image);
    if (image[0] !== 64'h5243_5556_4543_0001) fail($sformatf("%s is not an image of format 1", path));
    if (image[1] > 64'(IMAGE_WORDS)) fail($sformatf("%s holds %0d words, more than the bench reads", path, image[1]));

    options_at = field_offset(2);
    pairing_start = image[options_at][0];
    workload = image[options_at][1];
    ready_held = image[options_at][2];
    bursts = image[options_at][3];
    latency_limit = longint'(image[options_at + 7][31:0]);
    seed = image[options_at + 1];
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d from the command line", seed);
    latency_min = int'(image[options_at + 2][31:0]);
    latency_max = int'(image[options_at + 2][63:32]);
    if (latency_min < 1) latency_min = 1;
    if (latency_max < latency_min) latency_max = latency_min;
    duty[0] = int'(image[options_at + 3][15:0]);
    duty[1] = int'(image[options_at + 3][31:16]);
    duty[2] = int'(image[options_at + 3][47:32]);
    watchdog = longint'(image[options_at + 4][31:0]);
    local_warps = int'(image[options_at + 5][31:0]) / 2;
    if (local_warps < 1 || local_warps > 16) fail($sformatf("image assumes %0d warps", 2 * local_warps));
    program_base = longint'(image[options_at + 6][27:0]);
    random_state[0] = seed ^ 64'h9e37_79b9_7f4a_7c15;
    random_state[1] = seed ^ 64'hc2b2_ae3d_27d4_eb4f;
    for (int i = 0; i < 2; i++) begin
      if (random_state[i] == 0) random_state[i] = 64'd1;
      for (int j = 0; j < 4; j++) void'(next_random(i));
    end

    launch_at = field_offset(3);
    launch_count = field_count(3);
    program_at = field_offset(4);
    program_count = field_count(4);
    table_at = field_offset(5);
    table_count = field_count(5);
    event_at = field_offset(8);
    event_count = field_count(8);
    injection_at = field_offset(9);
    injection_count = field_count(9);
    frame_at = field_offset(10);
    frame_count = field_count(10);

    launch_warp = new[launch_count];
    launch_cycle = new[launch_count];
    launch_figure = new[launch_count];
    launch_early = new[launch_count];
    launch_timed = new[launch_count];
    launch_waits = new[launch_count];
    launch_eager = new[launch_count];
    launch_limit = new[launch_count];
    launch_latency = new[launch_count];
    launch_pc = new[launch_count];
    launch_mask = new[launch_count];
    launch_group_next = new[launch_count];
    launch_group_end = new[launch_count];
    launch_spill_next = new[launch_count];
    launch_spill_end = new[launch_count];
    launch_state = new[launch_count];
    launch_sent = new[launch_count * 8];
    launch_accepted = new[launch_count * 8];
    launch_arrived = new[launch_count * 8];
    launch_word = new[launch_count * 8];
    for (int i = 0; i < launch_count; i++) begin
      record = launch_at + 4 * i;
      launch_warp[i] = int'(image[record][4:0]);
      launch_figure[i] = int'(image[record][23:16]);
      launch_early[i] = image[record][9];
      launch_timed[i] = image[record][10];
      launch_waits[i] = image[record][11];
      launch_eager[i] = image[record][12];
      launch_limit[i] = int'(image[record][31:24]);
      launch_latency[i] = int'(image[record + 1][63:60]);
      launch_cycle[i] = longint'(image[record][63:32]);
      launch_pc[i] = image[record + 1][59:32];
      launch_mask[i] = image[record + 1][31:0];
      launch_group_next[i] = int'(image[record + 2][63:32]);
      launch_group_end[i] = launch_group_next[i] + int'(image[record + 2][31:0]);
      launch_spill_next[i] = int'(image[record + 3][63:32]);
      launch_spill_end[i] = launch_spill_next[i] + int'(image[record + 3][31:0]);
      launch_state[i] = LAUNCH_WAITING;
      if (launch_warp[i] % 16 >= local_warps) fail($sformatf("launch of warp %0d beyond the unit's warps", launch_warp[i]));
      warp_records[launch_warp[i]].push_back(i);
      if (first_record[launch_warp[i]] < 0) first_record[launch_warp[i]] = i;
      last_record[launch_warp[i]] = i;
    end

    // figure names, eight characters a word
    figure_count = field_count(11);
    if (figure_count > FIGURE_LIMIT) fail($sformatf("image names %0d figures, more than the bench keeps", figure_count));
    for (int f = 0; f < figure_count && f < FIGURE_LIMIT; f++) begin
      figure_name[f] = "";
      for (int w = 0; w < FIGURE_NAME_WORDS; w++) begin
        for (int c = 7; c >= 0; c--) begin
          byte character;
          character = byte'(image[field_offset(11) + FIGURE_NAME_WORDS * f + w][8 * c +: 8]);
          if (character != 0) figure_name[f] = {figure_name[f], string'(character)};
        end
      end
      figure_latency[f] = -1;
      figure_samples[f] = 0;
    end
    for (int i = 0; i < launch_count; i++) begin
      if (launch_figure[i] > figure_count) fail($sformatf("launch %0d names figure %0d, which the image lacks", i, launch_figure[i]));
    end
    for (int i = 0; i < launch_count * 8; i++) begin
      launch_sent[i] = 0;
      launch_accepted[i] = 0;
      launch_arrived[i] = 0;
      launch_word[i] = '0;
    end
    visits = new[WARPS * (program_count > 0 ? program_count : 1)];

    injection_done = new[injection_count];
    for (int i = 0; i < injection_count; i++) injection_done[i] = 1'b0;

    for (int i = 0; i < event_count; i++) begin
      record = event_at + 2 * i;
      case (image[record][1:0])
        2'd0: begin
          duty_cycle.push_back(longint'(image[record][63:32]));
          duty_port.push_back(int'(image[record + 1][33:32]));
          duty_value.push_back(int'(image[record + 1][15:0]));
        end
        2'd1: begin
          core_reset_cycle.push_back(longint'(image[record][63:32]));
          core_reset_length.push_back(int'(image[record + 1][31:0]));
          core_reset_phase.push_back(int'(image[record + 1][63:32]));
          core_reset_busy.push_back(image[record][2]);
        end
        2'd2: begin
          ring_reset_cycle.push_back(longint'(image[record][63:32]));
          ring_reset_length.push_back(int'(image[record + 1][31:0]));
          ring_reset_phase.push_back(int'(image[record + 1][63:32]));
        end
        default: fail($sformatf("event %0d has an unknown kind", i));
      endcase
    end
    for (int i = 0; i < core_reset_phase.size(); i++) begin
      if (real'(core_reset_phase[i]) >= 1000.0 * period_ns) fail("a core reset phase is not within one clk period");
      if (core_reset_length[i] < 1) fail("a core reset has no length");
    end
    for (int i = 0; i < ring_reset_phase.size(); i++) begin
      if (real'(ring_reset_phase[i]) >= 1000.0 * ring_period_ns - 50.0) fail("a ring reset phase is not within one ring_clk period");
      if (ring_reset_length[i] < 1) fail("a ring reset has no length");
    end
    for (int i = 0; i < program_count; i++) begin
      int code;
      int table_index;
      int junk_index;
      code = int'(image[program_at + i][63:60]);
      table_index = int'(image[program_at + i][55:48]);
      junk_index = int'(image[program_at + i][47:40]);
      if ((code == INSTRUCTION_BRA || code == INSTRUCTION_BREAK || code == INSTRUCTION_EXIT)
          && (table_index != 255 && table_index >= table_count || junk_index != 255 && junk_index >= table_count)) begin
        fail($sformatf("instruction at pc 0x%0h names a predicate table that does not exist", program_base + longint'(i)));
      end
    end
    pairing_off = !pairing_start;
    $display("run %s: %0d launches, %0d instructions, %0d events, %0d injections, %0d ring frames, seed %0d",
             test_name, launch_count, program_count, event_count, injection_count, frame_count, seed);
  endtask

  // program and predicates
  function automatic logic [31:0] table_mask(int index, int visit, int warp);
    logic [63:0] directory;
    int entries;
    int entry;
    logic [31:0] mask;
    directory = image[table_at + index];
    entries = int'(directory[55:32]);
    if (entries == 0) return 32'h0;
    if (directory[62]) entry = visit % entries;
    else entry = visit < entries ? visit : entries - 1;
    mask = image[int'(directory[31:0]) + entry][31:0];
    if (directory[63] && warp % 32 != 0) mask = (mask << (warp % 32)) | (mask >> (32 - warp % 32));
    return mask;
  endfunction

  function automatic logic [31:0] predicate(int index, int visit, int warp);
    return index == 255 ? 32'hffff_ffff : table_mask(index, visit, warp);
  endfunction

  function automatic logic [31:0] junk(int index, int visit, int warp, logic [31:0] threads);
    return index == 255 ? 32'h0 : table_mask(index, visit, warp) & ~threads;
  endfunction

  function automatic action_t new_result(logic [3:0] op, logic [2:0] barrier, logic [31:0] mask, logic [27:0] next_pc,
                                         logic [27:0] target_pc, bit ends_path, longint ready);
    action_t action;
    action.spill = 1'b0;
    action.from_file = 1'b0;
    action.ends_path = ends_path;
    action.held = 1'b0;
    action.op = op;
    action.barrier = barrier;
    action.mask = mask;
    action.next_pc = next_pc;
    action.target_pc = target_pc;
    action.needed = 0;
    action.kind = KIND_PLAIN;
    action.ready = ready;

    // fields that the operation does not use carry random values
    if (op == OP_BRA || op == OP_YIELD || op == OP_EXIT) action.barrier = 3'(next_random(0));
    if (op == OP_BSSY || op == OP_BSYNC || op == OP_YIELD || op == OP_BMOV_OUT) action.mask = 32'(next_random(0));
    if (op == OP_BSSY || op == OP_BREAK || op == OP_BMOV_OUT) action.next_pc = 28'(next_random(0));
    if (op != OP_BRA && op != OP_BSSY) action.target_pc = 28'(next_random(0));
    return action;
  endfunction

  task automatic push_result(int warp, action_t action, int kind = KIND_PLAIN);
    action.kind = kind;
    actions[warp].push_back(action);
    if (late_pending[warp]) begin
      late_action[warp].ready = action.ready;
      actions[warp].push_back(late_action[warp]);
      late_pending[warp] = 1'b0;
    end
  endtask

  task automatic execute_path(int warp, logic [27:0] start_pc, logic [31:0] threads, longint ready);
    longint pc;
    int index;
    int visit;
    int record;
    int slot;
    int code;
    logic [63:0] word;
    logic [2:0] barrier;
    logic [31:0] mask;
    action_t transfer;
    record = warp_launch[warp];
    pc = longint'(start_pc);
    for (int step = 0; step <= PATH_LIMIT && !failed; step++) begin
      if (step == PATH_LIMIT) fail($sformatf("warp %0d: path from pc 0x%0h runs past %0d instructions", warp, start_pc, PATH_LIMIT));
      if (pc < program_base || pc >= program_base + longint'(program_count)) begin
        fail($sformatf("warp %0d: path reached pc 0x%0h outside the program", warp, pc));
        return;
      end
      index = int'(pc - program_base);
      word = image[program_at + index];
      path_ahead[warp] = word[34];
      code = int'(word[63:60]);
      barrier = word[58:56];
      visit = visits[warp * program_count + index];
      visits[warp * program_count + index] = visit + 1;
      case (code)
        INSTRUCTION_NOP: pc = pc + 1;
        INSTRUCTION_JMP: pc = longint'(word[27:0]);
        INSTRUCTION_BRA: begin
          mask = (threads & predicate(int'(word[55:48]), visit, warp)) | junk(int'(word[47:40]), visit, warp, threads);
          push_result(warp, new_result(OP_BRA, barrier, mask, 28'(pc + 1), word[27:0], 1'b1, ready),
                      (mask & threads) == threads || (mask & threads) == 0 ? KIND_UNIFORM : KIND_DIVERGING);
          return;
        end
        INSTRUCTION_BSSY: begin
          push_result(warp, new_result(OP_BSSY, barrier, '0, '0, word[27:0], 1'b0, ready));
          pc = pc + 1;
        end
        INSTRUCTION_BSYNC: begin
          push_result(warp, new_result(OP_BSYNC, barrier, '0, 28'(pc + 1), '0, 1'b1, ready));
          return;
        end
        INSTRUCTION_WARPSYNC: begin
          push_result(warp, new_result(OP_WARPSYNC, barrier, word[31:0], 28'(pc + 1), '0, 1'b1, ready),
                      (word[31:0] & ~exited[warp] & ~threads) == 0 ? KIND_PASS : KIND_SUBSET);
          return;
        end
        INSTRUCTION_BREAK: begin
          mask = (threads & predicate(int'(word[55:48]), visit, warp)) | junk(int'(word[47:40]), visit, warp, threads);
          push_result(warp, new_result(OP_BREAK, barrier, mask, '0, '0, 1'b0, ready));
          pc = pc + 1;
        end
        INSTRUCTION_YIELD: begin
          push_result(warp, new_result(OP_YIELD, barrier, '0, 28'(pc + 1), '0, 1'b1, ready));
          return;
        end
        INSTRUCTION_EXIT: begin
          mask = (threads & predicate(int'(word[55:48]), visit, warp)) | junk(int'(word[47:40]), visit, warp, threads);
          push_result(warp, new_result(OP_EXIT, barrier, mask, 28'(pc + 1), '0, 1'b1, ready),
                      (mask & threads) == threads ? KIND_WHOLE : KIND_PART);
          exited[warp] |= mask & threads;
          return;
        end
        INSTRUCTION_BMOV_OUT: begin
          slot = record * 8 + int'(barrier);
          launch_sent[slot] = launch_sent[slot] + 1;
          push_result(warp, new_result(OP_BMOV_OUT, barrier, '0, '0, '0, 1'b0, ready));
          pc = pc + 1;
        end
        INSTRUCTION_BMOV_IN: begin
          transfer = '0;
          transfer.spill = 1'b1;
          transfer.from_file = !word[33];
          transfer.barrier = barrier;
          transfer.mask = word[31:0];
          slot = record * 8 + int'(barrier);
          transfer.needed = launch_sent[slot];
          transfer.ready = ready;
          if (transfer.from_file && transfer.needed == 0) fail($sformatf("warp %0d: bmov_in b%0d with no word spilled", warp, barrier));
          if (word[32]) begin
            if (late_pending[warp]) fail($sformatf("warp %0d: two late transfers", warp));
            late_pending[warp] = 1'b1;
            late_action[warp] = transfer;
          end else begin
            actions[warp].push_back(transfer);
          end
          pc = pc + 1;
        end
        default: begin
          fail($sformatf("warp %0d: path reached pc 0x%0h with no instruction", warp, pc));
          return;
        end
      endcase
    end
  endtask

  // lane map
  task automatic expected_lanes(logic [31:0] mask_a, logic [31:0] mask_b, bit pair,
                                output logic [31:0] lane_valid, output logic [191:0] lane_src);
    int lane;
    lane_valid = mask_a;
    lane_src = '0;
    for (int i = 0; i < 32; i++) if (mask_a[i]) lane_src[6 * i +: 6] = {1'b0, 5'(i)};
    if (pair) begin
      lane = 0;
      for (int thread = 0; thread < 32; thread++) begin
        if (mask_b[thread]) begin
          while (lane < 32 && lane_valid[lane]) lane++;
          if (lane < 32) begin
            lane_valid[lane] = 1'b1;
            lane_src[6 * lane +: 6] = {1'b1, 5'(thread)};
          end
        end
      end
    end
  endtask

  // launches, results and transfers
  function automatic bit launch_can_start(int record);
    int warp;
    warp = launch_warp[record];
    return launch_state[record] == LAUNCH_WAITING && warp_launch[warp] < 0 && !warp_offered[warp]
           && warp_records[warp].size() > 0 && warp_records[warp][0] == record && launch_cycle[record] <= cycle;
  endfunction

  function automatic bit injection_due(int index, int port);
    int record;
    int warp;
    record = injection_at + 3 * index;
    if (injection_done[index] || int'(image[record][1:0]) != port || longint'(image[record][63:32]) > cycle) return 1'b0;
    if (!image[record][24] && !image[record][25]) return 1'b1;
    warp = port == 2 ? int'(image[record + 1][52:48]) : port * 16 + int'(image[record + 1][51:48]);
    if (image[record][25]) return warp_launch[warp] >= 0 && retire_next[warp];
    return warp_launch[warp] >= 0 && path_open[warp];
  endfunction

  task automatic start_warp(int record, longint at_edge);
    int warp;
    warp = launch_warp[record];
    launch_state[record] = LAUNCH_ACTIVE;
    warp_launch[warp] = record;
    warp_offered[warp] = 1'b0;
    path_open[warp] = 1'b0;
    group_due[warp] = 1'b1;
    due_from[warp] = at_edge;
    timing[warp] = !launch_early[record];
    timing_from[warp] = at_edge;
    timing_passed[warp] = 0;
    timing_stalled[warp] = 1'b0;
    timing_ends_path[warp] = 1'b0;
    exited[warp] = ~launch_mask[record];
    late_pending[warp] = 1'b0;
    retire_next[warp] = 1'b0;
    early_group[warp] = 1'b0;
    first_due[warp] = 1'b0;
    actions[warp].delete();
    for (int i = 0; i < program_count; i++) visits[warp * program_count + i] = 0;

    // an early launch runs its first path now, so that the path's results follow the LAUNCH at once
    if (launch_early[record]) begin
      early_group[warp] = 1'b1;
      path_open[warp] = 1'b1;
      group_due[warp] = 1'b0;
      execute_path(warp, launch_pc[record], launch_mask[record], cycle);
    end
  endtask

  task automatic end_warp(int warp, int state);
    int record;
    record = warp_launch[warp];
    launch_state[record] = state;
    void'(warp_records[warp].pop_front());
    warp_launch[warp] = -1;
    path_open[warp] = 1'b0;
    group_due[warp] = 1'b0;
    timing[warp] = 1'b0;
    late_pending[warp] = 1'b0;
    retire_next[warp] = 1'b0;
    early_group[warp] = 1'b0;
    first_due[warp] = 1'b0;
    actions[warp].delete();
  endtask

  // the first result or transfer of a path, against the front-end latency drawn for it. A late transfer left over
  // from the path before is not counted.
  task automatic note_front_end(int warp);
    longint latency;
    if (!first_due[warp] || actions[warp][0].ready <= issued_cycle[warp]) return;
    first_due[warp] = 1'b0;
    latency = cycle - issued_cycle[warp];
    if (front_end_min < 0 || latency < front_end_min) front_end_min = latency;
    if (latency > front_end_max) front_end_max = latency;
  endtask

  // An eager front end runs the warp's next path as soon as the result that ends the current one is taken, from the
  // group that the image expects next. The path's results that leave the path running follow at once, and the one
  // that ends it is held until the group has been taken, so the group still shows the path as it starts. One marked
  // ahead follows at once as well, and the path after it then runs only from its own group.
  task automatic run_eager(int warp);
    logic [63:0] expected;
    expected = image[launch_group_next[warp_launch[warp]]];
    early_group[warp] = 1'b1;
    path_open[warp] = 1'b1;
    timing[warp] = 1'b0;
    execute_path(warp, expected[59:32], expected[31:0], cycle + front_end_latency(warp));
    if (!path_ahead[warp]) begin
      foreach (actions[warp][i]) if (actions[warp][i].ends_path) actions[warp][i].held = 1'b1;
    end
  endtask

  task automatic take_result(int port);
    int warp;
    int slot;
    int record;
    int next;
    action_t action;
    case (cr_offer_kind[port])
      OFFER_LAUNCH: begin
        start_warp(cr_offer_index[port], edge_count);
        operation_count[OP_LAUNCH]++;
        last_warp[port] = launch_warp[cr_offer_index[port]];
        last_op[port] = OP_LAUNCH;
      end
      OFFER_INJECTION: injection_done[cr_offer_index[port]] = 1'b1;
      OFFER_DISCARDED: begin
        if ($test$plusargs("trace_results")) $display("cycle %0d: cr%0d takes warp %0d op %0d, to be discarded", cycle, port, cr_warp[port], cr_op[port]);
        cr_offer_kind[port] = OFFER_NONE;
        return;
      end
      OFFER_ACTION: begin
        warp = cr_offer_index[port];
        note_front_end(warp);
        action = actions[warp].pop_front();
        if ($test$plusargs("trace_results")) $display("cycle %0d: cr%0d takes warp %0d op %0d", cycle, port, warp, action.op);
        burst_warp[port] = warp;
        last_warp[port] = warp;
        last_op[port] = action.op;
        operation_count[action.op]++;
        kind_count[action.kind]++;
        if (action.op == OP_BMOV_OUT) begin
          slot = warp_launch[warp] * 8 + int'(action.barrier);
          launch_accepted[slot] = launch_accepted[slot] + 1;
          spill_outstanding++;
        end
        if (action.ends_path) begin
          record = warp_launch[warp];

          // a path that ran ahead of its group still has that group to come
          next = launch_group_next[record] + int'(early_group[warp]);
          retire_next[warp] = next < launch_group_end[record] && image[next][63];
          path_open[warp] = 1'b0;
          group_due[warp] = 1'b1;
          due_from[warp] = edge_count;
          timing[warp] = 1'b1;
          timing_from[warp] = edge_count;
          timing_passed[warp] = 0;
          timing_stalled[warp] = 1'b0;
          timing_ends_path[warp] = 1'b1;
          if (launch_eager[record] && !retire_next[warp] && !early_group[warp]) run_eager(warp);
        end
      end
      default: fail($sformatf("cr%0d transfer with nothing offered", port));
    endcase
    cr_offer_kind[port] = OFFER_NONE;
    results_total++;
  endtask

  task automatic take_transfer();
    int warp;
    case (spill_offer_kind)
      OFFER_INJECTION: injection_done[spill_offer_index] = 1'b1;
      OFFER_DISCARDED: ;
      OFFER_ACTION: begin
        warp = spill_offer_index;
        note_front_end(warp);
        if ($test$plusargs("trace_results")) $display("cycle %0d: spill_in takes warp %0d barrier %0d", cycle, warp, spill_in_barrier);
        void'(actions[warp].pop_front());
        burst_warp[warp / 16] = warp;
        transfers_total++;

        // a late transfer may change the group that its warp's result made due, so the wait starts again
        if (group_due[warp] && due_from[warp] < edge_count) due_from[warp] = edge_count;
        if (timing[warp] && timing_from[warp] < edge_count) begin
          timing_from[warp] = edge_count;
          timing_passed[warp] = 0;
        end
      end
      default: fail("spill_in transfer with nothing offered");
    endcase
    spill_offer_kind = OFFER_NONE;
  endtask

  function automatic bit pairing_forbidden();
    return pairing_off && $realtime > pairing_off_from + PAIRING_GRACE * period_ns;
  endfunction

  // a launch may fix its own front-end latency, below the run's range
  function automatic longint front_end_latency(int warp);
    if (launch_latency[warp_launch[warp]] > 0) return longint'(launch_latency[warp_launch[warp]]);
    return longint'(draw(0, latency_min, latency_max));
  endfunction

  task automatic take_group(int port);
    int warp_a;
    int warp_b;
    int record_a;
    int record_b;
    logic [63:0] expect_a;
    logic [63:0] expect_b;
    logic [31:0] lane_valid;
    logic [191:0] lane_src;
    string where;
    warp_a = int'(ig_warp_a[port]);
    warp_b = int'(ig_warp_b[port]);
    where = $sformatf("ig%0d group of warp %0d", port, warp_a);
    if (warp_a / 16 != port || warp_a % 16 >= local_warps) begin
      fail($sformatf("%s: warp not served by this port", where));
      return;
    end
    record_a = warp_launch[warp_a];
    if (record_a < 0) begin
      fail($sformatf("%s: warp is not launched", where));
      return;
    end
    if (path_open[warp_a] && !early_group[warp_a]) begin
      fail($sformatf("%s: the warp's path has not ended", where));
      return;
    end
    if (launch_group_next[record_a] >= launch_group_end[record_a]) begin
      fail($sformatf("%s: no further group expected", where));
      return;
    end
    expect_a = image[launch_group_next[record_a]];

    if (expect_a[63]) begin
      if (!ig_retire[port]) begin
        fail($sformatf("%s: expected the retire group, got pc 0x%0h lanes %h", where, ig_pc[port], ig_lane_valid[port]));
        return;
      end
      if (ig_pair[port] || ig_warp_b[port] != 0 || ig_pc[port] != 0 || ig_lane_valid[port] != 0 || ig_lane_src[port] != 0) begin
        fail($sformatf("%s: retire group with pair %0d, warp_b %0d, pc 0x%0h, lanes %h", where, ig_pair[port], warp_b,
                       ig_pc[port], ig_lane_valid[port]));
      end
      if (actions[warp_a].size() != 0 || late_pending[warp_a]) begin
        fail($sformatf("%s: retired with results still to return", where));
        return;
      end
      launch_group_next[record_a]++;
      end_warp(warp_a, LAUNCH_RETIRED);
      if (workload && window_open && record_a == last_record[warp_a]) begin
        window_open = 1'b0;
        window_done = 1'b1;
      end
      return;
    end

    if (ig_retire[port]) begin
      fail($sformatf("%s: unexpected retire group, expected pc 0x%0h mask %h", where, expect_a[59:32], expect_a[31:0]));
      return;
    end
    if (ig_pc[port] != expect_a[59:32]) begin
      fail($sformatf("%s: pc 0x%0h, expected pc 0x%0h mask %h", where, ig_pc[port], expect_a[59:32], expect_a[31:0]));
    end
    expect_b = '0;
    if (ig_pair[port]) begin
      if (pairing_forbidden()) begin
        fail($sformatf("%s: pair with warp %0d while pairing is off", where, warp_b));
        return;
      end
      if (warp_b / 16 != port || warp_b % 16 >= local_warps || warp_b == warp_a) begin
        fail($sformatf("%s: partner %0d not allowed", where, warp_b));
        return;
      end
      record_b = warp_launch[warp_b];
      if (record_b < 0) begin
        fail($sformatf("%s: partner %0d is not launched", where, warp_b));
        return;
      end
      if (path_open[warp_b] && !early_group[warp_b]) begin
        fail($sformatf("%s: partner %0d's path has not ended", where, warp_b));
        return;
      end
      if (launch_group_next[record_b] >= launch_group_end[record_b]) begin
        fail($sformatf("%s: no further group expected for partner %0d", where, warp_b));
        return;
      end
      expect_b = image[launch_group_next[record_b]];
      if (expect_b[63]) begin
        fail($sformatf("%s: partner %0d is retiring", where, warp_b));
        return;
      end
      if (expect_b[59:32] != ig_pc[port]) begin
        fail($sformatf("%s: partner %0d expected at pc 0x%0h", where, warp_b, expect_b[59:32]));
        return;
      end
      if ($countones(expect_a[31:0]) + $countones(expect_b[31:0]) > 32) begin
        fail($sformatf("%s: partner %0d does not fit", where, warp_b));
        return;
      end
    end else if (warp_b != 0) begin
      fail($sformatf("%s: warp_b %0d without a pair", where, warp_b));
    end
    expected_lanes(expect_a[31:0], expect_b[31:0], ig_pair[port], lane_valid, lane_src);
    if (ig_lane_valid[port] != lane_valid || ig_lane_src[port] != lane_src) begin
      fail($sformatf("%s%s: lanes %h, expected %h (mask a %h, mask b %h), lane sources %s", where,
                     ig_pair[port] ? $sformatf(" paired with %0d", warp_b) : "", ig_lane_valid[port], lane_valid,
                     expect_a[31:0], expect_b[31:0], ig_lane_src[port] == lane_src ? "equal" : "differ"));
    end

    // the path of an early launch's first group has already run
    launch_group_next[record_a]++;
    if (early_group[warp_a]) begin
      early_group[warp_a] = 1'b0;
      group_due[warp_a] = 1'b0;
    end else begin
      group_due[warp_a] = 1'b0;
      path_open[warp_a] = 1'b1;
      first_due[warp_a] = 1'b1;
      issued_cycle[warp_a] = cycle;
      execute_path(warp_a, ig_pc[port], expect_a[31:0], cycle + front_end_latency(warp_a));
    end
    if (ig_pair[port]) begin
      launch_group_next[record_b]++;
      if (early_group[warp_b]) begin
        early_group[warp_b] = 1'b0;
        group_due[warp_b] = 1'b0;
      end else begin
        group_due[warp_b] = 1'b0;
        path_open[warp_b] = 1'b1;
        first_due[warp_b] = 1'b1;
        issued_cycle[warp_b] = cycle;
        execute_path(warp_b, ig_pc[port], expect_b[31:0], cycle + front_end_latency(warp_b));
      end
    end
  endtask

  task automatic take_spill_word();
    int warp;
    int record;
    int slot;
    logic [63:0] expected;
    warp = int'(spill_out_warp);
    record = -1;
    for (int i = 0; i < launch_count && record < 0; i++) begin
      if (launch_warp[i] == warp && (launch_state[i] == LAUNCH_RETIRED && launch_spill_next[i] < launch_spill_end[i]
                                     || launch_state[i] == LAUNCH_ACTIVE)) record = i;
    end
    if (record < 0) begin
      fail($sformatf("spill_out word for warp %0d, which has no launch", warp));
      return;
    end
    if (launch_spill_next[record] >= launch_spill_end[record]) begin
      fail($sformatf("spill_out word for warp %0d barrier %0d mask %h: none expected", warp, spill_out_barrier, spill_out_mask));
    end
    expected = image[launch_spill_next[record]];
    if (spill_out_warp != expected[44:40] || spill_out_barrier != expected[34:32] || spill_out_mask != expected[31:0]) begin
      fail($sformatf("spill_out word warp %0d barrier %0d mask %h, expected warp %0d barrier %0d mask %h", warp,
                     spill_out_barrier, spill_out_mask, expected[44:40], expected[34:32], expected[31:0]));
    end
    launch_spill_next[record]++;
    spill_outstanding--;
    slot = record * 8 + int'(spill_out_barrier);
    launch_arrived[slot] = launch_arrived[slot] + 1;
    launch_word[slot] = spill_out_mask;
    if (launch_arrived[slot] > launch_accepted[slot]) begin
      fail($sformatf("spill_out word for warp %0d barrier %0d before its BMOV_OUT was accepted", warp, spill_out_barrier));
    end
  endtask

  // core reset
  task automatic cut_all();
    for (int warp = 0; warp < WARPS; warp++) begin
      if (warp_launch[warp] >= 0) end_warp(warp, LAUNCH_CUT);
      warp_offered[warp] = 1'b0;
    end
    for (int port = 0; port < 2; port++) begin
      cr_offer_kind[port] = OFFER_NONE;
      cr_valid[port] <= 1'b0;
      ig_ready[port] <= 1'b0;
    end
    spill_offer_kind = OFFER_NONE;
    spill_in_valid <= 1'b0;
    spill_out_ready <= 1'b0;
    spill_outstanding = 0;
    if (window_open) begin
      window_open = 1'b0;
      window_done = 1'b1;
    end
  endtask

  function automatic bit core_between(longint first, longint last);
    return edge_count >= core_fall + first && edge_count <= core_fall + longint'(core_length) + last;
  endfunction

  // Across the fall of a busy core reset every port is offered something in each cycle that it may still accept. A
  // LAUNCH at pc 0 and a transfer for a warp that ran before the reset must both be discarded by the reset.
  task automatic offer_discarded();
    action_t action;
    for (int port = 0; port < 2; port++) begin
      cr_offer_kind[port] = OFFER_DISCARDED;
      action = new_result(OP_LAUNCH, 3'(next_random(0)), 32'hffff_ffff, 28'h0, 28'(next_random(0)), 1'b0, 0);
      drive_result(port, 4'(draw(0, 0, local_warps - 1)), action);
    end
    spill_offer_kind = OFFER_DISCARDED;
    spill_in_valid <= 1'b1;
    spill_in_warp <= 5'(draw(0, 0, 1) * 16 + draw(0, 0, local_warps - 1));
    spill_in_barrier <= 3'(next_random(0));
    spill_in_mask <= 32'(next_random(0));
  endtask

  task automatic withdraw_discarded();
    for (int port = 0; port < 2; port++) begin
      if (cr_offer_kind[port] == OFFER_DISCARDED) begin
        cr_offer_kind[port] = OFFER_NONE;
        cr_valid[port] <= 1'b0;
      end
    end
    if (spill_offer_kind == OFFER_DISCARDED) begin
      spill_offer_kind = OFFER_NONE;
      spill_in_valid <= 1'b0;
    end
  endtask

  // offers
  task automatic drive_result(int port, logic [3:0] warp, action_t action);
    cr_valid[port] <= 1'b1;
    cr_warp[port] <= warp;
    cr_op[port] <= action.op;
    cr_barrier[port] <= action.barrier;
    cr_mask[port] <= action.mask;
    cr_next_pc[port] <= action.next_pc;
    cr_target_pc[port] <= action.target_pc;
  endtask

  task automatic offer_result(int port, bit launches_only);
    longint best;
    int kind;
    int index;
    int warp;
    int record;
    action_t action;
    best = 64'h7fff_ffff_ffff_ffff;
    kind = OFFER_NONE;
    index = 0;
    for (int i = 0; i < launch_count; i++) begin
      if (launch_warp[i] / 16 == port && launch_can_start(i) && launch_cycle[i] < best) begin
        best = launch_cycle[i];
        kind = OFFER_LAUNCH;
        index = i;
      end
    end
    for (int i = 0; i < injection_count; i++) begin
      if (injection_due(i, port) && longint'(image[injection_at + 3 * i][63:32]) < best) begin
        best = longint'(image[injection_at + 3 * i][63:32]);
        kind = OFFER_INJECTION;
        index = i;
      end
    end
    if (!launches_only) begin
      for (int k = 0; k < local_warps; k++) begin
        warp = port * 16 + (k + rotate[port]) % local_warps;
        if (actions[warp].size() > 0 && !actions[warp][0].spill && actions[warp][0].ready <= cycle + 1
            && !(actions[warp][0].held && early_group[warp]) && actions[warp][0].ready < best) begin
          best = actions[warp][0].ready;
          kind = OFFER_ACTION;
          index = warp;
        end
      end
      rotate[port] = (rotate[port] + 1) % local_warps;

      // with bursts, a warp whose result or transfer was just taken keeps the port while it has results ready
      warp = burst_warp[port];
      if (bursts && warp >= 0 && actions[warp].size() > 0 && !actions[warp][0].spill && actions[warp][0].ready <= cycle + 1
          && !(actions[warp][0].held && early_group[warp])) begin
        kind = OFFER_ACTION;
        index = warp;
      end
    end

    cr_offer_kind[port] = kind;
    cr_offer_index[port] = index;
    case (kind)
      OFFER_LAUNCH: begin
        warp_offered[launch_warp[index]] = 1'b1;
        action = new_result(OP_LAUNCH, 3'(next_random(0)), launch_mask[index], launch_pc[index], 28'(next_random(0)), 1'b0, 0);
        drive_result(port, 4'(launch_warp[index] % 16), action);
      end
      OFFER_INJECTION: begin
        record = injection_at + 3 * index;
        action = '0;
        action.op = image[record + 1][63:60];
        action.barrier = image[record + 1][58:56];
        action.mask = image[record + 1][31:0];
        action.next_pc = image[record + 2][27:0];
        action.target_pc = image[record + 2][59:32];
        drive_result(port, image[record + 1][51:48], action);
      end
      OFFER_ACTION: drive_result(port, 4'(index % 16), actions[index][0]);
      default: begin
        cr_valid[port] <= 1'b0;
        if (!workload) begin
          cr_warp[port] <= 4'(next_random(0));
          cr_op[port] <= 4'(next_random(0));
          cr_mask[port] <= 32'(next_random(0));
        end
      end
    endcase
  endtask

  task automatic offer_transfer(bit launches_only);
    longint best;
    int kind;
    int index;
    int warp;
    int record;
    int slot;
    action_t action;
    best = 64'h7fff_ffff_ffff_ffff;
    kind = OFFER_NONE;
    index = 0;
    for (int i = 0; i < injection_count; i++) begin
      if (injection_due(i, 2) && longint'(image[injection_at + 3 * i][63:32]) < best) begin
        best = longint'(image[injection_at + 3 * i][63:32]);
        kind = OFFER_INJECTION;
        index = i;
      end
    end
    if (!launches_only) begin
      for (int k = 0; k < WARPS; k++) begin
        warp = (k + rotate[0]) % WARPS;
        if (actions[warp].size() > 0 && actions[warp][0].spill && actions[warp][0].ready <= cycle + 1
            && actions[warp][0].ready < best) begin
          action = actions[warp][0];
          record = warp_launch[warp];
          slot = record * 8 + int'(action.barrier);
          if (!action.from_file || launch_arrived[slot] >= action.needed) begin
            best = action.ready;
            kind = OFFER_ACTION;
            index = warp;
          end
        end
      end
    end

    spill_offer_kind = kind;
    spill_offer_index = index;
    case (kind)
      OFFER_INJECTION: begin
        record = injection_at + 3 * index;
        spill_in_valid <= 1'b1;
        spill_in_warp <= image[record + 1][52:48];
        spill_in_barrier <= image[record + 1][58:56];
        spill_in_mask <= image[record + 1][31:0];
      end
      OFFER_ACTION: begin
        action = actions[index][0];
        record = warp_launch[index];
        spill_in_valid <= 1'b1;
        spill_in_warp <= 5'(index);
        spill_in_barrier <= action.barrier;
        slot = record * 8 + int'(action.barrier);
        spill_in_mask <= action.from_file ? launch_word[slot] : action.mask;
      end
      default: spill_in_valid <= 1'b0;
    endcase
  endtask

  // figures
  // A warp's next group is due once the result that decides it has been accepted at edge t, and may be on igh_ from
  // edge t+6. For groups_per_cycle the warp counts as eligible from the edge after that, the
  // first that can take the group, until the group is taken.
  function automatic bit half_eligible(int port);
    int warp;
    for (int k = 0; k < local_warps; k++) begin
      warp = port * 16 + k;
      if (warp_launch[warp] >= 0 && group_due[warp] && edge_count > due_from[warp] + longint'(RESULT_TO_GROUP)) begin
        bit waiting;
        waiting = 1'b0;
        foreach (actions[warp][i]) if (actions[warp][i].spill) waiting = 1'b1;
        if (!waiting) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a launch with waits meets the waits that the specification lists, so its port is spared the ready_held check
  function automatic bit waits_allowed(int port);
    for (int k = 0; k < local_warps; k++) begin
      if (warp_launch[port * 16 + k] >= 0 && launch_waits[warp_launch[port * 16 + k]]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit in_group(int warp, int port);
    return int'(ig_warp_a[port]) == warp || ig_pair[port] && int'(ig_warp_b[port]) == warp;
  endfunction

  // A result's latency runs from the edge that accepts it to the edge that puts its warp's next group on igh_. An
  // edge from the due edge on at which igh_ takes up a group of an older warp instead is not counted, since the warp
  // is then not the oldest eligible one. Results during whose wait igh_ready is low are left out.
  task automatic note_latency(int port);
    longint put_on;
    longint latency;
    longint expected;
    int warp;
    int members [2];
    int limit;
    bit older;
    put_on = edge_count - 1;
    members[0] = int'(ig_warp_a[port]);
    members[1] = ig_pair[port] ? int'(ig_warp_b[port]) : -1;

    for (int k = 0; k < local_warps; k++) begin
      warp = port * 16 + k;
      if (timing[warp] && !in_group(warp, port) && put_on >= timing_from[warp] + longint'(RESULT_TO_GROUP)) begin
        older = 1'b0;
        for (int i = 0; i < 2; i++) begin
          if (members[i] >= 0 && group_due[members[i]] && due_from[members[i]] < timing_from[warp]) older = 1'b1;
        end
        if (older) timing_passed[warp]++;
      end
    end

    for (int i = 0; i < 2; i++) begin
      warp = members[i];
      if (warp >= 0 && timing[warp] && warp_launch[warp] >= 0 && !early_group[warp]) begin
        timing[warp] = 1'b0;
        if (timing_stalled[warp]) begin
          latency_stalled++;
          continue;
        end
        latency = put_on - timing_from[warp] - timing_passed[warp];
        if ($test$plusargs("trace_latency")) $display("latency warp %0d: accepted %0d, on igh_ %0d, passed %0d, latency %0d, retire %0d, pc %h", warp, timing_from[warp], put_on, timing_passed[warp], latency, ig_retire[port], ig_pc[port]);

        // a launch with a limit of its own is a case that the specification lists as slower
        limit = launch_limit[warp_launch[warp]];
        if (limit > 0 && latency > longint'(limit)) begin
          fail($sformatf("warp %0d: group %0d cycles after its result, more than the launch's %0d", warp, latency, limit));
        end
        if (limit == 0 && latency > latency_max_seen) latency_max_seen = latency;
        latency_count++;
        if (launch_figure[warp_launch[warp]] > 0) begin
          int f;
          f = launch_figure[warp_launch[warp]] - 1;
          if (latency > figure_latency[f]) figure_latency[f] = latency;
          figure_samples[f]++;
        end

        // a timed launch meets no interlock of its own, so each group leaves at the first edge allowed
        expected = longint'(RESULT_TO_GROUP);
        if (launch_timed[warp_launch[warp]] && timing_ends_path[warp] && latency != expected) begin
          fail($sformatf("warp %0d: group %0d cycles after its result, expected %0d", warp, latency, expected));
        end
      end
    end
  endtask

  task automatic note_stall(int port);
    int warp;
    if (ig_ready[port]) return;
    for (int k = 0; k < local_warps; k++) begin
      warp = port * 16 + k;
      if (timing[warp]) timing_stalled[warp] = 1'b1;
    end
  endtask

  task automatic print_figures();
    string mix;
    $display("%0d results, %0d groups of which %0d pairs, %0d spill_in transfers", results_total, groups_total, pairs_total,
             transfers_total);
    mix = $sformatf("LAUNCH %0d, BRA %0d (%0d diverging, %0d uniform), BSSY %0d, BSYNC %0d, WARPSYNC %0d (%0d subsets, %0d passes), ",
                    operation_count[OP_LAUNCH], operation_count[OP_BRA], kind_count[KIND_DIVERGING], kind_count[KIND_UNIFORM],
                    operation_count[OP_BSSY], operation_count[OP_BSYNC], operation_count[OP_WARPSYNC], kind_count[KIND_SUBSET],
                    kind_count[KIND_PASS]);
    mix = {mix, $sformatf("BREAK %0d, YIELD %0d, EXIT %0d (%0d of a whole path, %0d of part), BMOV_OUT %0d",
                          operation_count[OP_BREAK], operation_count[OP_YIELD], operation_count[OP_EXIT], kind_count[KIND_WHOLE],
                          kind_count[KIND_PART], operation_count[OP_BMOV_OUT])};
    $display("results accepted: %s", mix);
    $display("FIGURE cycles %0d", cycle);
    $display("front end: first result of a path %0d to %0d cycles after its group, drawn from %0d to %0d", front_end_min,
             front_end_max, latency_min, latency_max);
    $display("result to issue: at most %0d cycles over %0d results, %0d left out behind a low igh_ready", latency_max_seen,
             latency_count, latency_stalled);
    if (workload) begin
      if (offered_cycles[0] == 0 || offered_cycles[1] == 0 || eligible_cycles == 0 || window_cycles == 0 || latency_count == 0) begin
        fail($sformatf("workload window too short (%0d cycles, %0d and %0d offered, %0d eligible, %0d results timed)",
                       window_cycles, offered_cycles[0], offered_cycles[1], eligible_cycles, latency_count));
      end
      $display("window: %0d cycles, cr0 offered a result in %0d and cr1 in %0d, both halves eligible and ready in %0d",
               window_cycles, offered_cycles[0], offered_cycles[1], eligible_cycles);
      $display("FIGURE results_per_cycle %0.4f", real'(offered_results[0]) / real'(offered_cycles[0])
                                                 + real'(offered_results[1]) / real'(offered_cycles[1]));
      $display("FIGURE groups_per_cycle %0.4f", real'(eligible_groups) / real'(eligible_cycles));
      $display("FIGURE result_to_issue_max %0d", latency_max_seen);
      $display("FIGURE closed_results_per_cycle %0.4f", real'(window_results) / real'(window_cycles));
      $display("FIGURE closed_groups_per_cycle %0.4f", real'(window_groups) / real'(window_cycles));
    end
    for (int f = 0; f < figure_count; f++) begin
      if (figure_samples[f] == 0) fail($sformatf("figure %s: no result of its launches was timed", figure_name[f]));
      $display("FIGURE %s %0d", figure_name[f], figure_latency[f]);
    end
    if (latency_limit > 0) begin
      if (latency_count == 0) fail("no result was timed");
      $display("FIGURE worst_result_to_issue %0d", latency_max_seen);
    end
  endtask

  // end of run
  function automatic bit run_complete();
    for (int i = 0; i < launch_count; i++) if (launch_state[i] == LAUNCH_WAITING || launch_state[i] == LAUNCH_ACTIVE) return 1'b0;
    for (int i = 0; i < injection_count; i++) if (!injection_done[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic final_checks();
    for (int i = 0; i < launch_count; i++) begin
      if (launch_state[i] == LAUNCH_RETIRED && launch_spill_next[i] != launch_spill_end[i]) begin
        fail($sformatf("warp %0d: spill words left unsent (next %0d, end %0d)", launch_warp[i], launch_spill_next[i],
                       launch_spill_end[i]));
      end
    end
  endtask

  task automatic report_stuck();
    int words_sent;
    int words_seen;
    for (int warp = 0; warp < WARPS; warp++) begin
      if (warp_launch[warp] >= 0) begin
        words_sent = 0;
        words_seen = 0;
        for (int b = 0; b < 8; b++) begin
          words_sent += launch_accepted[warp_launch[warp] * 8 + b];
          words_seen += launch_arrived[warp_launch[warp] * 8 + b];
        end
        $display("warp %0d: launch %0d, group %0d of %0d, path %0s, %0d results or transfers waiting, %0d of %0d spill words seen%0s",
                 warp, warp_launch[warp], launch_group_next[warp_launch[warp]], launch_group_end[warp_launch[warp]],
                 path_open[warp] ? "open" : "ended", actions[warp].size(), words_seen, words_sent,
                 late_pending[warp] ? ", late transfer held" : "");
      end
    end
    for (int i = 0; i < launch_count; i++) begin
      if (launch_state[i] == LAUNCH_WAITING) $display("launch %0d of warp %0d not accepted", i, launch_warp[i]);
    end
    for (int i = 0; i < injection_count; i++) if (!injection_done[i]) $display("injection %0d not accepted", i);
    for (int port = 0; port < 2; port++) begin
      $display("cr%0d: valid %0d ready %0d warp %0d op %0d; ig%0d: valid %0d ready %0d", port, cr_valid[port], cr_ready[port],
               cr_warp[port], cr_op[port], port, ig_valid[port], ig_ready[port]);
    end
    $display("spill_in: valid %0d ready %0d warp %0d; spill_out: valid %0d ready %0d warp %0d", spill_in_valid, spill_in_ready,
             spill_in_warp, spill_out_valid, spill_out_ready, spill_out_warp);
    $display("ring frames: %0d of %0d checked, %0d spill words outstanding", frames_checked, frame_count, spill_outstanding);
  endtask

  // core clock
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) $display("clk period %0.5f ns", period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // ring clock, with its own phase and a small jitter
  initial begin
    #(3.7);
    forever begin
      #(ring_period_ns / 2.0 + real'(draw(1, -15, 15)) / 1000.0);
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0 + real'(draw(1, -15, 15)) / 1000.0);
      ring_clk = 1'b0;
    end
  end

  initial begin
    random_state[0] = 64'd1;
    random_state[1] = 64'd2;
    for (int port = 0; port < 2; port++) begin
      cr_valid[port] = 1'b0;
      cr_warp[port] = '0;
      cr_op[port] = '0;
      cr_barrier[port] = '0;
      cr_mask[port] = '0;
      cr_next_pc[port] = '0;
      cr_target_pc[port] = '0;
      ig_ready[port] = 1'b0;
      cr_offer_kind[port] = OFFER_NONE;
      cr_offer_index[port] = 0;
      stalled[port] = 0;
      rotate[port] = 0;
      burst_warp[port] = -1;
      last_warp[port] = -1;
      last_op[port] = -1;
      prior_ig_valid[port] = 1'b0;
      prior_ig_transfer[port] = 1'b0;
      prior_ig_data[port] = '0;
      history_valid[port] = 1'b0;
      history_expect[port] = '0;
      history_compare[port] = '0;
      history_last[port] = 1'b0;
      offered_cycles[port] = 0;
      offered_results[port] = 0;
    end
    for (int op = 0; op < 16; op++) operation_count[op] = 0;
    for (int kind = 0; kind < 7; kind++) kind_count[kind] = 0;
    spill_out_ready = 1'b0;
    spill_in_valid = 1'b0;
    spill_in_warp = '0;
    spill_in_barrier = '0;
    spill_in_mask = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    duty[0] = 1000;
    duty[1] = 1000;
    duty[2] = 1000;
    for (int warp = 0; warp < WARPS; warp++) begin
      warp_launch[warp] = -1;
      warp_offered[warp] = 1'b0;
      path_open[warp] = 1'b0;
      early_group[warp] = 1'b0;
      retire_next[warp] = 1'b0;
      group_due[warp] = 1'b0;
      due_from[warp] = 0;
      first_record[warp] = -1;
      last_record[warp] = -1;
      exited[warp] = '0;
      timing[warp] = 1'b0;
      timing_from[warp] = 0;
      timing_passed[warp] = 0;
      timing_stalled[warp] = 1'b0;
      timing_ends_path[warp] = 1'b0;
      late_pending[warp] = 1'b0;
      late_action[warp] = '0;
      first_due[warp] = 1'b0;
      issued_cycle[warp] = 0;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) fail("no +test=NAME given");
    load_image();
  end

  // core side
  always @(posedge clk) begin
    bit cr_transfer [2];
    bit ig_transfer [2];
    bit ig_new [2];
    bit spill_in_transfer;
    bit spill_out_transfer;
    bit eligible [2];
    bit quiet;
    bit withdrawn;
    bit near_reset;
    edge_count++;
    if (started) cycle = edge_count - origin_edge;
    quiet = core_between(4, 3);
    near_reset = core_between(1, 5);

    // ports in reset
    if (quiet && (cr_ready[0] || cr_ready[1] || spill_in_ready || ig_valid[0] || ig_valid[1] || spill_out_valid)) begin
      fail($sformatf("a port is valid or ready during the core reset (cr_ready %b%b, spill_in_ready %b, ig_valid %b%b, spill_out_valid %b)",
                     cr_ready[1], cr_ready[0], spill_in_ready, ig_valid[1], ig_valid[0], spill_out_valid));
    end
    if (edge_count > core_fall + longint'(core_length) + 3) begin
      if ($isunknown({cr_ready[0], cr_ready[1], spill_in_ready, ig_valid[0], ig_valid[1], spill_out_valid, ig_pair[0],
                      ig_pair[1], ig_retire[0], ig_retire[1]})) begin
        fail("a control output is unknown after the core reset");
      end
    end

    // first cycle after the core reset
    if (started && edge_count == core_fall + longint'(core_length) + 4) begin
      for (int port = 0; port < 2; port++) begin
        if (cr_valid[port] && !cr_ready[port]) fail($sformatf("cr%0d result offered in the first cycle after the core reset is not accepted", port));
      end
      if (spill_in_valid && !spill_in_ready) fail("spill_in transfer offered in the first cycle after the core reset is not accepted");
    end

    // outputs held until taken
    for (int port = 0; port < 2; port++) begin
      if (prior_ig_valid[port] && !prior_ig_transfer[port] && !near_reset) begin
        if (!ig_valid[port]) fail($sformatf("ig%0d valid fell without a transfer", port));
        if ({ig_pc[port], ig_warp_a[port], ig_warp_b[port], ig_pair[port], ig_retire[port], ig_lane_valid[port],
             ig_lane_src[port]} != prior_ig_data[port]) fail($sformatf("ig%0d group changed while not taken", port));
      end
    end
    if (prior_spill_valid && !prior_spill_transfer && !near_reset) begin
      if (!spill_out_valid) fail("spill_out valid fell without a transfer");
      if ({spill_out_warp, spill_out_barrier, spill_out_mask} != prior_spill_data) fail("spill_out word changed while not taken");
    end

    for (int port = 0; port < 2; port++) begin
      cr_transfer[port] = cr_valid[port] && cr_ready[port];
      ig_transfer[port] = ig_valid[port] && ig_ready[port];
      ig_new[port] = ig_valid[port] && !(prior_ig_valid[port] && !prior_ig_transfer[port]);
    end
    spill_in_transfer = spill_in_valid && spill_in_ready;
    spill_out_transfer = spill_out_valid && spill_out_ready;
    for (int port = 0; port < 2; port++) begin
      prior_ig_valid[port] = ig_valid[port];
      prior_ig_transfer[port] = ig_transfer[port];
      prior_ig_data[port] = {ig_pc[port], ig_warp_a[port], ig_warp_b[port], ig_pair[port], ig_retire[port],
                             ig_lane_valid[port], ig_lane_src[port]};
    end
    prior_spill_valid = spill_out_valid;
    prior_spill_transfer = spill_out_transfer;
    prior_spill_data = {spill_out_warp, spill_out_barrier, spill_out_mask};

    // power-up reset, and launches held until the initial CONTROL write has taken effect
    if (edge_count == INITIAL_CORE_RESET) fork
      begin
        #(period_ns / 4.0);
        rst_n = 1'b1;
      end
    join_none
    if (edge_count == origin_edge) begin
      started = 1'b1;
      cycle = 0;
    end
    if (control_written && control_edge < 0) control_edge = edge_count + CONTROL_SETTLE;
    if (edge_count == control_edge) control_ready = 1'b1;
    if (!control_ready) begin
      for (int port = 0; port < 2; port++) begin
        if (cr_transfer[port] || ig_transfer[port]) fail("transfer before the first launch");
      end
    end
    if (started && !finished && !failed) begin
      for (int port = 0; port < 2; port++) eligible[port] = half_eligible(port);

      // a run with ready_held allows no wait on crh_ from the first edge at which the port may accept
      if (ready_held && control_ready && !core_between(0, 3)) begin
        for (int port = 0; port < 2; port++) begin
          if (cr_valid[port] && !cr_ready[port] && !waits_allowed(port)) begin
            ready_stalls++;
            if (ready_stalls <= 20) begin
              $display("cycle %0d: cr%0d_ready low with warp %0d op %0d offered, the last taken warp %0d op %0d", cycle, port,
                       port * 16 + int'(cr_warp[port]), cr_op[port], last_warp[port], last_op[port]);
            end
          end
        end
      end

      // a port may wait on spill-out credits, but not for long once every spilled word has left
      for (int port = 0; port < 2; port++) begin
        if (cr_valid[port] && !cr_ready[port] && spill_outstanding == 0 && !core_between(0, 4)) stalled[port]++;
        else stalled[port] = 0;
        if (stalled[port] > READY_PATIENCE) begin
          fail($sformatf("cr%0d_ready low for %0d cycles with no spill word outstanding (result for warp %0d op %0d offered)",
                         port, READY_PATIENCE, cr_warp[port], cr_op[port]));
        end
      end

      // transfers at this edge
      for (int port = 0; port < 2; port++) begin
        if (cr_transfer[port]) take_result(port);
      end
      if (spill_in_transfer) take_transfer();
      for (int port = 0; port < 2; port++) begin
        if (ig_new[port] && !near_reset) note_latency(port);
        if (ig_transfer[port]) begin
          groups_total++;
          if (ig_pair[port]) pairs_total++;
          take_group(port);
        end
        note_stall(port);
      end
      if (spill_out_transfer) take_spill_word();

      // the workload window opens once every warp's first launch has been accepted
      if (workload && !window_open && !window_done) begin
        bit accepted;
        accepted = 1'b1;
        for (int warp = 0; warp < WARPS; warp++) begin
          if (first_record[warp] >= 0 && launch_state[first_record[warp]] == LAUNCH_WAITING) accepted = 1'b0;
        end
        if (accepted) window_open = 1'b1;
      end
      if (window_open) begin
        window_cycles++;
        window_results += longint'(cr_transfer[0]) + longint'(cr_transfer[1]);
        window_groups += longint'(ig_transfer[0]) + longint'(ig_transfer[1]);
        for (int port = 0; port < 2; port++) begin
          if (cr_valid[port]) begin
            offered_cycles[port]++;
            offered_results[port] += longint'(cr_transfer[port]);
          end
        end
        if (eligible[0] && eligible[1] && ig_ready[0] && ig_ready[1]) begin
          eligible_cycles++;
          eligible_groups += longint'(ig_transfer[0]) + longint'(ig_transfer[1]);
        end
      end

      // events at this cycle
      while (duty_cycle.size() > 0 && duty_cycle[0] <= cycle) begin
        duty[duty_port[0]] = duty_value[0];
        void'(duty_cycle.pop_front());
        void'(duty_port.pop_front());
        void'(duty_value.pop_front());
      end
      if (core_reset_cycle.size() > 0 && core_reset_cycle[0] == cycle) begin
        int phase;
        int length;
        phase = core_reset_phase[0] > 0 ? core_reset_phase[0] : 1;
        length = core_reset_length[0];
        core_fall = edge_count;
        core_length = length;
        void'(core_reset_cycle.pop_front());
        void'(core_reset_length.pop_front());
        void'(core_reset_phase.pop_front());
        core_busy = core_reset_busy.pop_front();
        if (core_reset_cycle.size() > 0 && core_reset_cycle[0] <= cycle + longint'(length) + 8) fail("core resets overlap");
        $display("core reset at cycle %0d for %0d cycles, %0d ps after the edge", cycle, length, phase);
        cut_all();
        fork
          begin
            #(real'(phase) / 1000.0);
            rst_n = 1'b0;
            repeat (length) @(posedge clk);
            #(real'(phase) / 1000.0);
            rst_n = 1'b1;
          end
        join_none
      end

      // offers for the next edge
      withdrawn = !control_ready || edge_count >= core_fall && edge_count <= core_fall + 2;
      if (core_busy && edge_count >= core_fall && edge_count <= core_fall + 2) offer_discarded();
      if (core_busy && edge_count == core_fall + 3) withdraw_discarded();
      if (!withdrawn) begin
        for (int port = 0; port < 2; port++) begin
          if (cr_offer_kind[port] == OFFER_NONE) offer_result(port, core_between(0, 3));
        end
        if (spill_offer_kind == OFFER_NONE) offer_transfer(core_between(0, 3));
      end
      if (core_between(0, 2)) begin
        for (int port = 0; port < 2; port++) ig_ready[port] <= 1'b0;
        spill_out_ready <= 1'b0;
      end else begin
        for (int port = 0; port < 2; port++) ig_ready[port] <= chance(0, duty[port]);
        spill_out_ready <= chance(0, duty[2]);
      end

      // end of run
      if (!all_retired && run_complete()) all_retired = 1'b1;
      if (all_retired && ring_finished && tail_start < 0) begin
        for (int warp = 0; warp < WARPS; warp++) begin
          if (actions[warp].size() != 0 || late_pending[warp]) fail($sformatf("warp %0d has results left after retiring", warp));
        end
        tail_start = cycle;
      end
      if (tail_start >= 0 && cycle > tail_start) begin
        if (ig_valid[0] || ig_valid[1]) fail($sformatf("group of warp %0d offered after every warp retired", ig_valid[0] ? ig_warp_a[0] : ig_warp_a[1]));
        if (spill_out_valid) fail($sformatf("spill_out word of warp %0d offered after every warp retired", spill_out_warp));
        if (cycle >= tail_start + TAIL_CYCLES) begin
          final_checks();
          finished = 1'b1;
          print_figures();
          if (ready_held && ready_stalls > 0) fail($sformatf("crh_ready low in %0d cycles with a result offered", ready_stalls));
          if (latency_limit > 0 && latency_max_seen > latency_limit) begin
            fail($sformatf("a group left %0d cycles after its result, more than %0d", latency_max_seen, latency_limit));
          end
          if (!failed) $display("BENCH PASS");
          $finish;
        end
      end
      if (cycle >= watchdog) begin
        report_stuck();
        fail($sformatf("watchdog: run not finished after %0d cycles", watchdog));
      end
    end
  end

  // ring side
  task automatic queue_word(logic [15:0] word, logic [15:0] expect_word, logic [15:0] compare, bit last, bit control);
    send_word.push_back(word);
    send_expect.push_back(expect_word);
    send_compare.push_back(compare);
    send_last.push_back(last);
    send_control.push_back(control);
  endtask

  task automatic queue_frame(logic [15:0] header, logic [15:0] data, logic [15:0] expect_word, logic [15:0] compare);
    queue_word(header, header, 16'hffff, 1'b0, 1'b0);
    queue_word(data, expect_word, compare, 1'b1, header == 16'h8100);
  endtask

  always @(posedge ring_clk) begin
    bit quiet;
    ring_edge++;
    if (!failed) begin
      quiet = ring_edge >= ring_fall + 4 && ring_edge <= ring_fall + longint'(ring_length) + 3;
      if (quiet && ring_out_valid) fail("ring_out_valid during the ring reset");
      if (ring_edge > ring_fall + longint'(ring_length) + 3 && $isunknown(ring_out_valid)) fail("ring_out_valid unknown after the ring reset");

      // every word leaves one ring_clk cycle after it arrives
      if (ring_edge > 2 && !quiet) begin
        if (ring_out_valid != history_valid[1]) fail($sformatf("ring_out_valid %0d, expected %0d", ring_out_valid, history_valid[1]));
        if (history_valid[1] && ((ring_out_data ^ history_expect[1]) & history_compare[1]) != 0) begin
          fail($sformatf("ring_out %s word %h, expected %h in bits %h", history_last[1] ? "data" : "header", ring_out_data,
                         history_expect[1], history_compare[1]));
        end
        if (history_valid[1] && history_last[1]) begin
          if (!control_written) control_written = 1'b1;
          else frames_checked++;
        end
      end
      history_valid[1] = history_valid[0];
      history_expect[1] = history_expect[0];
      history_compare[1] = history_compare[0];
      history_last[1] = history_last[0];
      history_valid[0] = 1'b0;
      history_last[0] = 1'b0;

      if (ring_edge == INITIAL_RING_RESET) fork
        begin
          #(ring_period_ns / 3.0);
          ring_rst_n = 1'b1;
        end
      join_none
      if (ring_edge == INITIAL_RING_RESET + 2) queue_frame(16'h8100, {15'd0, pairing_start}, {15'd0, pairing_start}, 16'hffff);
      if (ring_edge == ring_origin) ring_started = 1'b1;
      ring_cycle = ring_edge - ring_origin;

      if (ring_started) begin
        if (all_retired && retired_ring_cycle < 0) retired_ring_cycle = ring_cycle;

        // a frame cut by the ring reset is sent again afterwards
        if (ring_reset_cycle.size() > 0 && ring_reset_cycle[0] == ring_cycle) begin
          int phase;
          int length;
          phase = ring_reset_phase[0] > 0 ? ring_reset_phase[0] : 1;
          length = ring_reset_length[0];
          ring_fall = ring_edge;
          ring_length = length;
          void'(ring_reset_cycle.pop_front());
          void'(ring_reset_length.pop_front());
          void'(ring_reset_phase.pop_front());
          $display("ring reset at ring cycle %0d for %0d cycles, %0d ps after the edge", ring_cycle, length, phase);
          if (send_word.size() == 1) begin
            frame_next--;
            send_word.delete();
            send_expect.delete();
            send_compare.delete();
            send_last.delete();
            send_control.delete();
          end
          pairing_off = 1'b0;
          fork
            begin
              #(real'(phase) / 1000.0);
              ring_rst_n = 1'b0;
              repeat (length) @(posedge ring_clk);
              #(real'(phase) / 1000.0);
              ring_rst_n = 1'b1;
            end
          join_none
        end

        if (send_word.size() == 0 && frame_next < frame_count) begin
          bit due;
          longint at;
          at = longint'(image[frame_at + 2 * frame_next][63:32]);
          if (image[frame_at + 2 * frame_next + 1][32]) due = retired_ring_cycle >= 0 && ring_cycle >= retired_ring_cycle + at;
          else due = ring_cycle >= at;
          if (due) begin
            queue_frame(image[frame_at + 2 * frame_next][31:16], image[frame_at + 2 * frame_next][15:0],
                        image[frame_at + 2 * frame_next + 1][31:16], image[frame_at + 2 * frame_next + 1][15:0]);
            frame_next++;
          end
        end
        if (frames_checked == frame_count && frame_next == frame_count && send_word.size() == 0 && !history_valid[1]) ring_finished = 1'b1;
      end

      // next word, taken from the third edge after the ring reset, with an idle gap now and then inside a frame
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'(next_random(1));
      if (ring_edge >= ring_fall + longint'(ring_length) + 2 && send_word.size() > 0) begin
        if (send_last[0] && !ring_gap && !workload && chance(1, 250)) begin
          ring_gap = 1'b1;
        end else begin
          ring_gap = 1'b0;
          ring_in_valid <= 1'b1;
          ring_in_data <= send_word[0];
          history_valid[0] = 1'b1;
          history_expect[0] = send_expect[0];
          history_compare[0] = send_compare[0];
          history_last[0] = send_last[0];
          if (send_control[0] && send_word[0][0]) pairing_off = 1'b0;
          if (send_control[0] && !send_word[0][0] && !pairing_off) begin
            pairing_off = 1'b1;
            pairing_off_from = $realtime + 3.0 * ring_period_ns;
          end
          void'(send_word.pop_front());
          void'(send_expect.pop_front());
          void'(send_compare.pop_front());
          void'(send_last.pop_front());
          void'(send_control.pop_front());
        end
      end
    end
  end

endmodule
