module rcu_ring_node (
  input  logic            ring_clk,
  input  logic            ring_reset,
  input  logic            ring_in_valid,
  input  logic [15:0]     ring_in_data,
  output logic            ring_out_valid,
  output logic [15:0]     ring_out_data,

  input  logic            clk,
  input  logic            reset,
  output logic            pair_enable,
  input  logic [1:0]      error_overflow,
  input  logic [1:0]      error_malformed,
  input  logic [1:0]      error_barrier,
  input  logic [1:0][4:0] error_warp,
  input  logic            spill_error_malformed,
  input  logic [4:0]      spill_error_warp
);

  localparam logic [6:0] NODE = 7'h01;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_ID = 8'h02;
  localparam logic [15:0] ID_VALUE = 16'h5243;
  localparam logic [1:0] CONTROL_RESET = 2'b01;

  // reset request and acknowledge between the domains
  // each side holds its request from reset until the other side has answered, so a
  // reset shorter than the other clock's period is still seen there
  logic core_reset_request;
  logic core_reset_acknowledged;
  logic ring_reset_request;
  logic ring_reset_acknowledged;
  logic ring_sees_core_reset;
  logic core_sees_ring_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      core_reset_request <= 1'b1;
    end else if (core_reset_acknowledged) begin
      core_reset_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_reset_request <= 1'b1;
    end else if (ring_reset_acknowledged) begin
      ring_reset_request <= 1'b0;
    end
  end

  rcu_sync u_core_reset_request_sync (
    .clk(ring_clk),
    .reset(ring_reset),
    .data_in(core_reset_request),
    .data_out(ring_sees_core_reset)
  );

  rcu_sync u_core_reset_acknowledge_sync (
    .clk(clk),
    .reset(reset),
    .data_in(ring_sees_core_reset),
    .data_out(core_reset_acknowledged)
  );

  rcu_sync u_ring_reset_request_sync (
    .clk(clk),
    .reset(reset),
    .data_in(ring_reset_request),
    .data_out(core_sees_ring_reset)
  );

  rcu_sync u_ring_reset_acknowledge_sync (
    .clk(ring_clk),
    .reset(ring_reset),
    .data_in(core_sees_ring_reset),
    .data_out(ring_reset_acknowledged)
  );

  // both sides of the status handshake idle while any reset request or acknowledge is up
  logic core_idle;
  logic ring_idle;

  assign core_idle = core_reset_request || core_reset_acknowledged || core_sees_ring_reset;
  assign ring_idle = ring_reset_request || ring_reset_acknowledged || ring_sees_core_reset;

  // error collector
  logic [1:0] overflow_pulse;
  logic [1:0] malformed_pulse;
  logic [1:0] barrier_pulse;
  logic [1:0][4:0] pulse_warp;
  logic spill_malformed_pulse;
  logic [4:0] spill_pulse_warp;
  logic [1:0] half_erred;
  logic any_error;
  logic [4:0] erring_warp;
  logic error_overflow_seen;
  logic error_malformed_seen;
  logic error_barrier_seen;
  logic [4:0] first_warp;
  logic error_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_pulse <= '0;
      malformed_pulse <= '0;
      barrier_pulse <= '0;
      spill_malformed_pulse <= 1'b0;
    end else begin
      overflow_pulse <= error_overflow;
      malformed_pulse <= error_malformed;
      barrier_pulse <= error_barrier;
      spill_malformed_pulse <= spill_error_malformed;
    end
  end

  always_ff @(posedge clk) begin
    pulse_warp <= error_warp;
    spill_pulse_warp <= spill_error_warp;
  end

  assign half_erred = overflow_pulse | malformed_pulse | barrier_pulse;
  assign any_error = half_erred[0] || half_erred[1] || spill_malformed_pulse;

  // half 0 ahead of half 1 ahead of the spill port within one cycle
  always_comb begin
    if (half_erred[0]) begin
      erring_warp = pulse_warp[0];
    end else if (half_erred[1]) begin
      erring_warp = pulse_warp[1];
    end else begin
      erring_warp = spill_pulse_warp;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || error_clear) begin
      error_overflow_seen <= 1'b0;
      error_malformed_seen <= 1'b0;
      error_barrier_seen <= 1'b0;
      first_warp <= '0;
    end else begin
      error_overflow_seen <= error_overflow_seen || (|overflow_pulse);
      error_malformed_seen <= error_malformed_seen || (|malformed_pulse) || spill_malformed_pulse;
      error_barrier_seen <= error_barrier_seen || (|barrier_pulse);
      if (any_error && !error_overflow_seen && !error_malformed_seen && !error_barrier_seen) begin
        first_warp <= erring_warp;
      end
    end
  end

  // status handshake
  // the held word changes only while the acknowledge is low, and the ring side samples
  // it only once the acknowledge has passed its synchronizer
  logic status_request;
  logic status_request_seen;
  logic status_acknowledge;
  logic status_acknowledge_seen;
  logic status_capture;
  logic [7:0] status_hold;
  logic status_valid;
  logic [7:0] status_word;

  rcu_sync u_status_request_sync (
    .clk(clk),
    .reset(reset),
    .data_in(status_request),
    .data_out(status_request_seen)
  );

  assign status_capture = !reset && !core_idle && status_request_seen && !status_acknowledge;

  always_ff @(posedge clk) begin
    if (reset || core_idle) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (status_capture) begin
      status_hold <= {first_warp, error_barrier_seen, error_malformed_seen, error_overflow_seen};
    end
  end

  rcu_sync u_status_acknowledge_sync (
    .clk(ring_clk),
    .reset(ring_reset),
    .data_in(status_acknowledge),
    .data_out(status_acknowledge_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset || ring_idle) begin
      status_request <= 1'b0;
    end else begin
      status_request <= !status_acknowledge_seen;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_valid <= 1'b0;
      status_word <= '0;
    end else if (!ring_idle && status_request && status_acknowledge_seen) begin
      status_valid <= 1'b1;
      status_word <= status_hold;
    end
  end

  // ring port register
  // a word goes straight from ring_in_ to the output register, so the header is decoded
  // from that register while the data word may already be on ring_in_
  logic expect_data;
  logic out_header;
  logic header_write;
  logic header_local;
  logic [2:0] header_select;
  logic frame_write;
  logic frame_local;
  logic [2:0] frame_select;
  logic current_write;
  logic current_local;
  logic [2:0] current_select;
  logic [1:0] control;
  logic [15:0] read_value;
  logic replace;
  logic control_write;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      expect_data <= 1'b0;
      out_header <= 1'b0;
    end else begin
      out_header <= ring_in_valid && !expect_data;
      if (ring_in_valid) begin
        expect_data <= !expect_data;
      end
    end
  end

  assign header_write = ring_out_data[15];
  assign header_local = ring_out_data[14:8] == NODE;
  assign header_select[0] = ring_out_data[7:0] == ADDRESS_CONTROL;
  assign header_select[1] = ring_out_data[7:0] == ADDRESS_STATUS;
  assign header_select[2] = ring_out_data[7:0] == ADDRESS_ID;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      frame_write <= 1'b0;
      frame_local <= 1'b0;
      frame_select <= '0;
    end else if (out_header) begin
      frame_write <= header_write;
      frame_local <= header_local;
      frame_select <= header_select;
    end
  end

  always_comb begin
    if (out_header) begin
      current_write = header_write;
      current_local = header_local;
      current_select = header_select;
    end else begin
      current_write = frame_write;
      current_local = frame_local;
      current_select = frame_select;
    end
  end

  // registers
  always_comb begin
    if (current_select[0]) begin
      read_value = {14'b0, control};
    end else if (current_select[1]) begin
      read_value = {status_valid, 6'b0, status_word[7:3], 1'b0, status_word[2:0]};
    end else if (current_select[2]) begin
      read_value = ID_VALUE;
    end else begin
      read_value = '0;
    end
  end

  assign replace = expect_data && current_local && !current_write;
  assign control_write = ring_in_valid && expect_data && current_local && current_write && current_select[0];

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      control <= CONTROL_RESET;
    end else if (control_write) begin
      control <= ring_in_data[1:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (replace) begin
      ring_out_data <= read_value;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // configuration into the core
  logic [1:0] control_seen;

  rcu_sync #(
    .WIDTH(2),
    .RESET_VALUE(CONTROL_RESET)
  ) u_control_sync (
    .clk(clk),
    .reset(reset),
    .data_in(control),
    .data_out(control_seen)
  );

  assign pair_enable = control_seen[0];
  assign error_clear = control_seen[1];

endmodule
