module rcu_pick #(
  parameter int LOCAL_WARPS = 16
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         pair_enable,

  input  logic [LOCAL_WARPS-1:0]       head_active,
  input  logic [LOCAL_WARPS-1:0]       head_retiring,
  input  logic [LOCAL_WARPS-1:0]       head_top_valid,
  input  logic [LOCAL_WARPS-1:0][27:0] head_top_pc,
  input  logic [LOCAL_WARPS-1:0][31:0] head_top_mask,
  input  logic [LOCAL_WARPS-1:0]       reissue,
  output logic [LOCAL_WARPS-1:0]       issued,

  input  logic                         credit_return,

  output logic                         pick_valid,
  output logic [3:0]                   pick_warp_a,
  output logic [3:0]                   pick_warp_b,
  output logic                         pick_pair,
  output logic                         pick_retire,
  output logic [27:0]                  pick_pc,
  output logic [31:0]                  pick_mask_a,
  output logic [31:0]                  pick_mask_b
);

  // one credit for the output register and one for each of the four queue entries behind it
  localparam int CREDITS = 5;
  localparam int PAIRS = LOCAL_WARPS * (LOCAL_WARPS - 1) / 2;

  function automatic int pair_index(int lower, int upper);
    return upper * (upper - 1) / 2 + lower;
  endfunction

  // eligibility
  // a warp with reissue high has just got a new top, so it is the youngest of the eligible warps and
  // is not paired in that cycle. waiting and fresh keep reissue out of the age compare, because reissue
  // arrives late and drives many loads
  logic [LOCAL_WARPS-1:0] startable;
  logic [LOCAL_WARPS-1:0] waiting;
  logic [LOCAL_WARPS-1:0] fresh;
  logic [LOCAL_WARPS-1:0] eligible;
  logic [LOCAL_WARPS-1:0] pairable;

  // issued_flag still shows the old path in the cycle reissue clears it
  logic [LOCAL_WARPS-1:0] issued_flag;

  assign issued = issued_flag & ~reissue;
  assign startable = (head_active & head_top_valid) | head_retiring;
  assign waiting = startable & ~issued_flag & ~reissue;
  assign fresh = startable & reissue;
  assign eligible = waiting | fresh;

  // a warp can pair once its match row is rewritten, two cycles after its top is written
  logic [LOCAL_WARPS-1:0] row_pending;

  assign pairable = waiting & ~head_retiring & ~row_pending & {LOCAL_WARPS{pair_enable}};

  // age order
  // age_order holds, for every pair i < j, whether i became eligible before j. the lower number wins
  // among warps that arrive together
  logic [PAIRS-1:0] age_order;
  logic [PAIRS-1:0] age_order_next;
  logic [LOCAL_WARPS-1:0][LOCAL_WARPS-1:0] older;

  for (genvar i = 0; i < LOCAL_WARPS; i++) begin : age_row
    for (genvar j = 0; j < LOCAL_WARPS; j++) begin : age_column
      if (i == j) begin : self
        assign older[i][j] = 1'b1;
      end else if (i < j) begin : upper
        assign older[i][j] = age_order[pair_index(i, j)];
        assign age_order_next[pair_index(i, j)] = reissue[j] | (~reissue[i] & age_order[pair_index(i, j)]);
      end else begin : lower
        assign older[i][j] = ~age_order[pair_index(j, i)];
      end
    end
  end

  always_ff @(posedge clk) begin
    age_order <= age_order_next;
  end

  // oldest eligible warp
  logic [LOCAL_WARPS-1:0] select_a;
  logic                   any_waiting;

  assign any_waiting = |waiting;

  always_comb begin
    for (int i = 0; i < LOCAL_WARPS; i++) begin
      select_a[i] = (waiting[i] & (&(~waiting | older[i]))) | (fresh[i] & ~any_waiting);
    end
  end

  // match matrix
  // a pair matches when both tops have one pc and their thread counts add to 32 or less. the
  // popcount and compares do not fit in one cycle after the mux, so a warp's row is rewritten
  // over the two cycles after its top is written (reissue is one-hot). the row then stays valid
  // because an eligible warp's top does not change until the warp is issued
  logic [PAIRS-1:0] match;
  logic [PAIRS-1:0] match_next;
  logic [LOCAL_WARPS-1:0][LOCAL_WARPS-1:0] matched;
  logic [LOCAL_WARPS-1:0][5:0] count;
  logic [27:0] new_pc;
  logic [31:0] new_mask;
  logic [5:0] new_count;
  logic [LOCAL_WARPS-1:0] same_pc;
  logic [LOCAL_WARPS-1:0] same_pc_row;
  logic [3:0][3:0] byte_count;
  logic [LOCAL_WARPS-1:0] new_row;

  // first cycle: pc compare and thread count of the new top
  always_comb begin
    new_pc = '0;
    new_mask = '0;
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      new_pc = new_pc | (head_top_pc[w] & {28{reissue[w]}});
      new_mask = new_mask | (head_top_mask[w] & {32{reissue[w]}});
    end
  end

  always_comb begin
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      same_pc[w] = head_top_pc[w] == new_pc;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_pending <= '0;
    end else begin
      row_pending <= reissue;
    end
  end

  always_ff @(posedge clk) begin
    same_pc_row <= same_pc;
    for (int part = 0; part < 4; part++) begin
      byte_count[part] <= 4'($countones(new_mask[8*part +: 8]));
    end
  end

  // second cycle: count fit and matrix write
  assign new_count = 6'(byte_count[0]) + 6'(byte_count[1]) + 6'(byte_count[2]) + 6'(byte_count[3]);

  always_ff @(posedge clk) begin
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      if (row_pending[w]) begin
        count[w] <= new_count;
      end
    end
  end

  always_comb begin
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      new_row[w] = same_pc_row[w] & (7'(count[w]) + 7'(new_count) <= 7'd32);
    end
  end

  for (genvar i = 0; i < LOCAL_WARPS; i++) begin : match_row
    for (genvar j = 0; j < LOCAL_WARPS; j++) begin : match_column
      if (i == j) begin : self
        assign matched[i][j] = 1'b0;
      end else if (i < j) begin : upper
        assign matched[i][j] = match[pair_index(i, j)];
        assign match_next[pair_index(i, j)] = row_pending[i] ? new_row[j]
                                            : row_pending[j] ? new_row[i]
                                            : match[pair_index(i, j)];
      end else begin : lower
        assign matched[i][j] = match[pair_index(j, i)];
      end
    end
  end

  always_ff @(posedge clk) begin
    match <= match_next;
  end

  // partner
  // the oldest matching partner is found for every warp at once, in parallel with warp a, and
  // warp a then only selects its row
  logic [LOCAL_WARPS-1:0][LOCAL_WARPS-1:0] candidate;
  logic [LOCAL_WARPS-1:0][LOCAL_WARPS-1:0] partner;
  logic [LOCAL_WARPS-1:0] has_partner;
  logic [LOCAL_WARPS-1:0] lead;
  logic [LOCAL_WARPS-1:0] select_b;

  for (genvar i = 0; i < LOCAL_WARPS; i++) begin : partner_row
    assign candidate[i] = pairable & matched[i];
    assign has_partner[i] = |candidate[i];

    for (genvar j = 0; j < LOCAL_WARPS; j++) begin : partner_column
      assign partner[i][j] = candidate[i][j] & (&(~candidate[i] | older[j]));
    end
  end

  assign lead = select_a & pairable;

  for (genvar j = 0; j < LOCAL_WARPS; j++) begin : partner_select
    logic [LOCAL_WARPS-1:0] chosen;

    for (genvar i = 0; i < LOCAL_WARPS; i++) begin : partner_lead
      assign chosen[i] = lead[i] & partner[i][j];
    end

    assign select_b[j] = |chosen;
  end

  // credits
  logic [2:0] credits;
  logic credit_ok;
  logic take;

  assign credit_ok = (credits != 3'd0) | credit_return;
  assign take = credit_ok & (|eligible);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'(CREDITS);
    end else begin
      credits <= credits + 3'(credit_return) - 3'(take);
    end
  end

  // issued flags
  always_ff @(posedge clk) begin
    if (reset) begin
      issued_flag <= '0;
    end else begin
      issued_flag <= issued | ((select_a | select_b) & {LOCAL_WARPS{take}});
    end
  end

  // group fields
  logic [LOCAL_WARPS-1:0] use_a;
  logic [3:0] warp_a;
  logic [3:0] warp_b;
  logic [27:0] pc;
  logic [31:0] mask_a;
  logic [31:0] mask_b;

  // a retire group carries no pc and no threads
  assign use_a = select_a & ~head_retiring;

  always_comb begin
    warp_a = '0;
    warp_b = '0;
    pc = '0;
    mask_a = '0;
    mask_b = '0;
    for (int w = 0; w < LOCAL_WARPS; w++) begin
      warp_a = warp_a | (4'(w) & {4{select_a[w]}});
      warp_b = warp_b | (4'(w) & {4{select_b[w]}});
      pc = pc | (head_top_pc[w] & {28{use_a[w]}});
      mask_a = mask_a | (head_top_mask[w] & {32{use_a[w]}});
      mask_b = mask_b | (head_top_mask[w] & {32{select_b[w]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    pick_warp_a <= warp_a;
    pick_warp_b <= warp_b;
    pick_pair <= |(lead & has_partner);
    pick_retire <= |(select_a & head_retiring);
    pick_pc <= pc;
    pick_mask_a <= mask_a;
    pick_mask_b <= mask_b;
  end

endmodule
