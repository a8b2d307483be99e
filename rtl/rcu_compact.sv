module rcu_compact (
  input  logic          clk,
  input  logic          reset,

  input  logic          pick_valid,
  input  logic [3:0]    pick_warp_a,
  input  logic [3:0]    pick_warp_b,
  input  logic          pick_pair,
  input  logic          pick_retire,
  input  logic [27:0]   pick_pc,
  input  logic [31:0]   pick_mask_a,
  input  logic [31:0]   pick_mask_b,

  output logic          compact_valid,
  output logic [3:0]    compact_warp_a,
  output logic [3:0]    compact_warp_b,
  output logic          compact_pair,
  output logic          compact_retire,
  output logic [27:0]   compact_pc,
  output logic [31:0]   compact_lane_valid,
  output logic [191:0]  compact_lane_src
);

  // exclusive prefix counts, element l counts the set bits below l
  // the sums are formed kogge-stone fashion. a sklansky tree needs fewer adders, but its fanout
  // made stage i1 miss the period at the slow corner
  function automatic logic [31:0][4:0] count_below(logic [31:0] bits);
    logic [31:0][5:0] sum;
    logic [31:0][5:0] next;
    logic [31:0][4:0] below;
    for (int l = 0; l < 32; l++) begin
      sum[l] = 6'(bits[l]);
    end
    for (int level = 0; level < 5; level++) begin
      for (int l = 0; l < 32; l++) begin
        if (l >= (1 << level)) begin
          next[l] = sum[l] + sum[l - (1 << level)];
        end else begin
          next[l] = sum[l];
        end
      end
      sum = next;
    end
    below[0] = '0;
    for (int l = 1; l < 32; l++) begin
      below[l] = 5'(sum[l-1]);
    end
    return below;
  endfunction

  // compress warp b's threads to positions 0 upwards, each position {valid, thread}
  // each thread moves down by the number of clear bits below it, one bit of that distance per
  // stage. the least significant bit goes first, which keeps the moves free of collisions
  function automatic logic [31:0][5:0] compress(logic [31:0] mask, logic [31:0][4:0] clear_below);
    logic [31:0][5:0] lanes;
    logic [31:0][4:0] shift;
    logic [31:0][5:0] moved;
    logic [31:0][4:0] moved_shift;
    logic [5:0] own;
    logic [5:0] upper;
    logic [4:0] own_shift;
    logic [4:0] upper_shift;
    shift = clear_below;
    for (int p = 0; p < 32; p++) begin
      lanes[p] = {mask[p], 5'(p)};
    end
    for (int stage = 0; stage < 5; stage++) begin
      for (int p = 0; p < 32; p++) begin
        upper = '0;
        upper_shift = '0;
        if (p + (1 << stage) < 32) begin
          upper = lanes[p + (1 << stage)];
          upper_shift = shift[p + (1 << stage)];
        end
        own = lanes[p];
        own_shift = shift[p];
        if (upper[5] && upper_shift[stage]) begin
          moved[p] = upper;
          moved_shift[p] = upper_shift;
        end else begin
          moved[p] = {own[5] & ~own_shift[stage], own[4:0]};
          moved_shift[p] = own_shift;
        end
      end
      lanes = moved;
      shift = moved_shift;
    end
    return lanes;
  endfunction

  // moves that compress the free lanes, bit p of stage s set when the lane at p moves down by 2^s
  function automatic logic [4:0][31:0] free_moves(logic [31:0] mask, logic [31:0][4:0] set_below);
    logic [4:0][31:0] moves;
    logic [31:0] stage_moves;
    logic [31:0] valid;
    logic [31:0][4:0] shift;
    logic [31:0] moved_valid;
    logic [31:0][4:0] moved_shift;
    logic [4:0] own_shift;
    valid = ~mask;
    shift = set_below;
    for (int stage = 0; stage < 5; stage++) begin
      for (int p = 0; p < 32; p++) begin
        own_shift = shift[p];
        stage_moves[p] = valid[p] & own_shift[stage];
      end
      for (int p = 0; p < 32; p++) begin
        if (p + (1 << stage) < 32 && stage_moves[p + (1 << stage)]) begin
          moved_valid[p] = 1'b1;
          moved_shift[p] = shift[p + (1 << stage)];
        end else begin
          moved_valid[p] = valid[p] & ~stage_moves[p];
          moved_shift[p] = shift[p];
        end
      end
      moves[stage] = stage_moves;
      valid = moved_valid;
      shift = moved_shift;
    end
    return moves;
  endfunction

  // expand packed threads into the free lanes by running the compress moves backwards
  // only the free lanes come out right. the others may hold copies and are masked later
  function automatic logic [31:0][5:0] expand(logic [31:0][5:0] packed_lanes, logic [4:0][31:0] moves);
    logic [31:0][5:0] lanes;
    logic [31:0][5:0] moved;
    logic [31:0] stage_moves;
    lanes = packed_lanes;
    for (int stage = 4; stage >= 0; stage--) begin
      stage_moves = moves[stage];
      for (int p = 0; p < 32; p++) begin
        if (p >= (1 << stage) && stage_moves[p]) begin
          moved[p] = lanes[p - (1 << stage)];
        end else begin
          moved[p] = lanes[p];
        end
      end
      lanes = moved;
    end
    return lanes;
  endfunction

  // i1: prefix counts
  logic [31:0][4:0] clear_below_b;
  logic [31:0][4:0] set_below_a;

  assign clear_below_b = count_below(~pick_mask_b);
  assign set_below_a = count_below(pick_mask_a);

  // i1 register
  logic stage1_valid;
  logic [3:0] stage1_warp_a;
  logic [3:0] stage1_warp_b;
  logic stage1_pair;
  logic stage1_retire;
  logic [27:0] stage1_pc;
  logic [31:0] stage1_mask_a;
  logic [31:0] stage1_mask_b;
  logic [31:0][4:0] stage1_clear_below_b;
  logic [31:0][4:0] stage1_set_below_a;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_warp_a <= pick_warp_a;
    stage1_warp_b <= pick_warp_b;
    stage1_pair <= pick_pair;
    stage1_retire <= pick_retire;
    stage1_pc <= pick_pc;
    stage1_mask_a <= pick_mask_a;
    stage1_mask_b <= pick_mask_b;
    stage1_clear_below_b <= clear_below_b;
    stage1_set_below_a <= set_below_a;
  end

  // i2: compress warp b and plan the free lanes
  logic [31:0][5:0] packed_b;
  logic [4:0][31:0] moves;

  assign packed_b = compress(stage1_mask_b, stage1_clear_below_b);
  assign moves = free_moves(stage1_mask_a, stage1_set_below_a);

  // i2 register
  logic [31:0] stage2_mask_a;
  logic [31:0][5:0] stage2_packed;
  logic [4:0][31:0] stage2_moves;

  always_ff @(posedge clk) begin
    if (reset) begin
      compact_valid <= 1'b0;
    end else begin
      compact_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    compact_warp_a <= stage1_warp_a;
    compact_warp_b <= stage1_warp_b;
    compact_pair <= stage1_pair;
    compact_retire <= stage1_retire;
    compact_pc <= stage1_pc;
    stage2_mask_a <= stage1_mask_a;
    stage2_packed <= packed_b;
    stage2_moves <= moves;
  end

  // i3: spread warp b into the free lanes
  // the lane map is left unregistered here and is taken by the output stage's registers
  logic [31:0][5:0] spread;
  logic [31:0] spread_valid;
  logic [31:0][4:0] spread_thread;

  assign spread = expand(stage2_packed, stage2_moves);

  always_comb begin
    for (int l = 0; l < 32; l++) begin
      {spread_valid[l], spread_thread[l]} = spread[l];
    end
  end

  // i3: lane map
  always_comb begin
    for (int l = 0; l < 32; l++) begin
      if (stage2_mask_a[l]) begin
        compact_lane_valid[l] = 1'b1;
        compact_lane_src[6*l +: 6] = {1'b0, 5'(l)};
      end else if (spread_valid[l]) begin
        compact_lane_valid[l] = 1'b1;
        compact_lane_src[6*l +: 6] = {1'b1, spread_thread[l]};
      end else begin
        compact_lane_valid[l] = 1'b0;
        compact_lane_src[6*l +: 6] = 6'b0;
      end
    end
  end

endmodule
