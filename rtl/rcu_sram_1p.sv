module rcu_sram_1p #(
  parameter int WORDS = 128,
  parameter int BITS = 64
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  output logic [BITS-1:0]          read_data
);

  // only the sizes that the kit provides
  if (WORDS == 128 && BITS == 64) begin : g_128x64
    fakeram7_128x64 u_macro (
      .clk(clk),
      .ce_in(enable),
      .we_in(write),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end else if (WORDS == 256 && BITS == 34) begin : g_256x34
    fakeram7_256x34 u_macro (
      .clk(clk),
      .ce_in(enable),
      .we_in(write),
      .addr_in(address),
      .wd_in(write_data),
      .rd_out(read_data)
    );
  end

endmodule
