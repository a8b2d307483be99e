module rcu_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  // plain flops, so both assertion and release follow clk
  logic sync_first;
  logic [STAGES-2:0] sync_rest;

  always_ff @(posedge clk) begin
    sync_first <= reset_n_in;
    sync_rest[0] <= sync_first;
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      sync_rest[stage] <= sync_rest[stage-1];
    end
  end

  assign reset = !sync_rest[STAGES-2];

endmodule
