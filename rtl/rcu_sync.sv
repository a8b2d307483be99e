module rcu_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // the first stage takes the foreign signal and feeds only the next stage
  logic [WIDTH-1:0] sync_first;
  logic [STAGES-2:0][WIDTH-1:0] sync_rest;

  always_ff @(posedge clk) begin
    if (reset) begin
      sync_first <= RESET_VALUE;
      sync_rest <= {(STAGES-1){RESET_VALUE}};
    end else begin
      sync_first <= data_in;
      sync_rest[0] <= sync_first;
      for (int stage = 1; stage < STAGES - 1; stage++) begin
        sync_rest[stage] <= sync_rest[stage-1];
      end
    end
  end

  assign data_out = sync_rest[STAGES-2];

endmodule
