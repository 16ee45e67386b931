// Only the core clock is modelled, one step a core edge. The fabric end's
// outputs and the fabric reset, as synchronized into the core domain, are free
// inputs sampled at core edges, and the request passes through the core end's
// own two-flop synchronizer.
//
// With FABRIC_ENVIRONMENT the inputs are held to what the fabric end's own
// proof (regbank_check, on the fabric clock) shows, as seen at core edges: the
// upper half of the write data is 0, and the request fields do not change
// between two core edges that both see the request at 1. The second is exact
// while at most one fabric edge falls between two core edges (2.5 ns against
// 1 ns) and every bit is sampled on the same side of it. It does not follow
// from the fabric proof at every ratio of edges, nor for a sample taken while a
// fabric register changes, so the miter is also proved without
// FABRIC_ENVIRONMENT, with every input free at every core edge. Any ratio of
// the two clocks, and any resolution of such a sample, gives one of those input
// sequences, so that proof holds at every ratio.

module core_miter
  import feq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_rst_sync_n,
  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_index,
  input  logic [31:0] request_write_data,
  input  logic        access_hold,
  input  logic [15:0] coef_read_data,
  input  logic        busy,
  input  logic        stale,
  input  logic [15:0] block_count,
  input  logic        event_accept,
  input  logic        event_overrun,
  input  logic        event_mismatch,
  input  logic        event_stale,
  input  logic        event_frozen,
  input  logic        event_accumulator_saturated,
  input  logic        event_coefficient_saturated,
  input  logic        event_update
);

  typedef struct packed {
    logic        acknowledge;
    logic [31:0] acknowledge_read_data;
    logic        freeze;
    logic [4:0]  step;
    logic [4:0]  leak;
    logic [15:0] block_length;
    logic [11:0] latency;
    logic        apply;
    logic        coef_write;
    logic [5:0]  coef_index;
    logic [15:0] coef_write_data;
  } core_outputs_t;

  core_outputs_t original;
  core_outputs_t mutant;

  feq_core_regs u_original (
    .clk                         (clk),
    .rst_n                       (rst_n),
    .fabric_rst_sync_n           (fabric_rst_sync_n),
    .request                     (request),
    .request_write               (request_write),
    .request_index               (request_index),
    .request_write_data          (request_write_data),
    .acknowledge                 (original.acknowledge),
    .acknowledge_read_data       (original.acknowledge_read_data),
    .access_hold                 (access_hold),
    .freeze                      (original.freeze),
    .step                        (original.step),
    .leak                        (original.leak),
    .block_length                (original.block_length),
    .latency                     (original.latency),
    .apply                       (original.apply),
    .coef_write                  (original.coef_write),
    .coef_index                  (original.coef_index),
    .coef_write_data             (original.coef_write_data),
    .coef_read_data              (coef_read_data),
    .busy                        (busy),
    .stale                       (stale),
    .block_count                 (block_count),
    .event_accept                (event_accept),
    .event_overrun               (event_overrun),
    .event_mismatch              (event_mismatch),
    .event_stale                 (event_stale),
    .event_frozen                (event_frozen),
    .event_accumulator_saturated (event_accumulator_saturated),
    .event_coefficient_saturated (event_coefficient_saturated),
    .event_update                (event_update)
  );

  feq_core_regs_mutant u_mutant (
    .clk                         (clk),
    .rst_n                       (rst_n),
    .fabric_rst_sync_n           (fabric_rst_sync_n),
    .request                     (request),
    .request_write               (request_write),
    .request_index               (request_index),
    .request_write_data          (request_write_data),
    .acknowledge                 (mutant.acknowledge),
    .acknowledge_read_data       (mutant.acknowledge_read_data),
    .access_hold                 (access_hold),
    .freeze                      (mutant.freeze),
    .step                        (mutant.step),
    .leak                        (mutant.leak),
    .block_length                (mutant.block_length),
    .latency                     (mutant.latency),
    .apply                       (mutant.apply),
    .coef_write                  (mutant.coef_write),
    .coef_index                  (mutant.coef_index),
    .coef_write_data             (mutant.coef_write_data),
    .coef_read_data              (coef_read_data),
    .busy                        (busy),
    .stale                       (stale),
    .block_count                 (block_count),
    .event_accept                (event_accept),
    .event_overrun               (event_overrun),
    .event_mismatch              (event_mismatch),
    .event_stale                 (event_stale),
    .event_frozen                (event_frozen),
    .event_accumulator_saturated (event_accumulator_saturated),
    .event_coefficient_saturated (event_coefficient_saturated),
    .event_update                (event_update)
  );

  // one power-up state for both copies, any state at all
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      `include "core_state.svh"
    end
  end

  // fabric environment
  logic previous_request;
  logic previous_request_write;
  logic [5:0] previous_request_index;
  logic [31:0] previous_request_write_data;

  always_ff @(posedge clk) begin
    previous_request <= request;
    previous_request_write <= request_write;
    previous_request_index <= request_index;
    previous_request_write_data <= request_write_data;
  end

`ifdef FABRIC_ENVIRONMENT
  always_comb begin
    assume (request_write_data[31:16] == 16'd0);
    if (started & previous_request & request) begin
      assume (request_write == previous_request_write);
      assume (request_index == previous_request_index);
      assume (request_write_data == previous_request_write_data);
    end
  end
`endif

  // outputs
  // coef_write_data is the held data, which the mutant reloads while the
  // handshake is idle, so it is compared only where coef_write is 1, the only
  // edges at which the coefficient store takes it (store_check)
  always_comb begin
    assert (mutant.acknowledge == original.acknowledge);
    assert (mutant.acknowledge_read_data == original.acknowledge_read_data);
    assert (mutant.freeze == original.freeze);
    assert (mutant.step == original.step);
    assert (mutant.leak == original.leak);
    assert (mutant.block_length == original.block_length);
    assert (mutant.latency == original.latency);
    assert (mutant.apply == original.apply);
    assert (mutant.coef_write == original.coef_write);
    assert (mutant.coef_index == original.coef_index);
    if (original.coef_write) begin
      assert (mutant.coef_write_data == original.coef_write_data);
    end
  end

  // reach: after a core reset, the held data of the two copies differ, and a
  // later access is answered or writes a coefficient
  logic reset_seen = 1'b0;
  logic held_apart = 1'b0;
  logic previous_acknowledge = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen & (u_original.hold_data_q != u_mutant.hold_data_q)) begin
      held_apart <= 1'b1;
    end
    previous_acknowledge <= original.acknowledge;
  end

  always_comb begin
    cover (held_apart & original.acknowledge & !previous_acknowledge);
    cover (held_apart & original.coef_write);
  end

endmodule
