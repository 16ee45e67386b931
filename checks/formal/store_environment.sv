// The store check assumes of the coefficient store's environment that no
// update or apply starts while it is busy, and that the two never start at the
// same edge. Here both are asserted at the store's own input pins, with the
// adaptation block and the core end connected as in feq_top and every other
// input free: the request fields, the fabric reset as synchronized into the
// core domain, the error port and P0. The power-up state is free and the
// reset is asserted at the first edge, after which it is free.
//
// Two parts are free, and a free value can take any value the design gives,
// so every run of the design is a run of this model and a proof here holds
// for the design.
// - The SRAM macros are empty, so a row read from the history is any value at
//   every edge. The row reaches the control only through the tag check.
// - Every register behind a clock gate is cut to a free value at every edge
//   (cutpoint in the .sby script). The datapath drives nothing here and is
//   removed first, so the cut takes the error port register and the history's
//   capture register. Of these only the error tag and slot reach the control,
//   through the tag check.
// scan_en then reaches nothing, since it drives only the clock gates.
//
// With FREEZE_NOT_CONNECTED the adaptation block sees freeze at 0, a wiring
// mutant of the top under which an error is accepted during an apply.

module store_environment
  import feq_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         fabric_rst_sync_n,
  input  logic                         scan_en,
  input  logic                         request,
  input  logic                         request_write,
  input  logic [5:0]                   request_index,
  input  logic [31:0]                  request_write_data,
  input  logic                         p0_load,
  input  logic [ADC_W-1:0]             adc_data,
  input  logic [SLOT_W*(TAPS-1)-1:0]   p0_tail,
  input  logic                         err_valid,
  input  logic [3:0]                   err_slot,
  input  logic [TAG_W-1:0]             err_tag,
  input  logic [LANES*ERR_W-1:0]       err_value
);

  logic freeze;
  logic [4:0] step;
  logic [4:0] leak;
  logic [15:0] block_length;
  logic [11:0] latency;
  logic apply;
  logic coef_write;
  logic [5:0] coef_index;
  logic [STORE_W-1:0] coef_write_data;
  logic [STORE_W-1:0] coef_read_data;
  logic access_hold;
  logic busy;
  logic stale;
  logic [15:0] block_count;
  logic [COEF_BUS_W-1:0] coef_bus;
  logic coef_commit;
  logic event_accept;
  logic event_overrun;
  logic event_mismatch;
  logic event_stale;
  logic event_frozen;
  logic event_accumulator_saturated;
  logic event_coefficient_saturated;
  logic event_update;
  logic acknowledge;
  logic [31:0] acknowledge_read_data;
  logic adapt_freeze;

`ifdef FREEZE_NOT_CONNECTED
  assign adapt_freeze = 1'b0;
`else
  assign adapt_freeze = freeze;
`endif

  feq_adapt u_adapt (
    .clk                         (clk),
    .rst_n                       (rst_n),
    .scan_en                     (scan_en),
    .p0_load                     (p0_load),
    .adc_data                    (adc_data),
    .p0_tail                     (p0_tail),
    .err_valid                   (err_valid),
    .err_slot                    (err_slot),
    .err_tag                     (err_tag),
    .err_value                   (err_value),
    .freeze                      (adapt_freeze),
    .step                        (step),
    .leak                        (leak),
    .block_length                (block_length),
    .latency                     (latency),
    .apply                       (apply),
    .coef_write                  (coef_write),
    .coef_index                  (coef_index),
    .coef_write_data             (coef_write_data),
    .coef_read_data              (coef_read_data),
    .access_hold                 (access_hold),
    .busy                        (busy),
    .stale                       (stale),
    .block_count                 (block_count),
    .coef_bus                    (coef_bus),
    .coef_commit                 (coef_commit),
    .event_accept                (event_accept),
    .event_overrun               (event_overrun),
    .event_mismatch              (event_mismatch),
    .event_stale                 (event_stale),
    .event_frozen                (event_frozen),
    .event_accumulator_saturated (event_accumulator_saturated),
    .event_coefficient_saturated (event_coefficient_saturated),
    .event_update                (event_update)
  );

  feq_core_regs u_core_regs (
    .clk                         (clk),
    .rst_n                       (rst_n),
    .fabric_rst_sync_n           (fabric_rst_sync_n),
    .request                     (request),
    .request_write               (request_write),
    .request_index               (request_index),
    .request_write_data          (request_write_data),
    .acknowledge                 (acknowledge),
    .acknowledge_read_data       (acknowledge_read_data),
    .access_hold                 (access_hold),
    .freeze                      (freeze),
    .step                        (step),
    .leak                        (leak),
    .block_length                (block_length),
    .latency                     (latency),
    .apply                       (apply),
    .coef_write                  (coef_write),
    .coef_index                  (coef_index),
    .coef_write_data             (coef_write_data),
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

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // the store check's environment, at the store's pins
  logic store_busy;
  logic store_update_start;
  logic store_apply;

  assign store_busy = u_adapt.u_store.busy;
  assign store_update_start = u_adapt.u_store.update_start;
  assign store_apply = u_adapt.u_store.apply;

  always_comb begin
    if (started) begin
      assert (!(store_busy & (store_update_start | store_apply)));
      assert (!(store_update_start & store_apply));
    end
  end

  // reach: an error dropped in each kind of sequence, an access held off, and
  // an update or an apply at the first edge after an update's commit
  logic tag_match;
  logic apply_mode;
  logic update_closed = 1'b0;

  assign tag_match = u_adapt.u_gradient.decide_lookup & !u_adapt.u_gradient.mismatch;
  assign apply_mode = u_adapt.u_store.apply_mode;

  always_ff @(posedge clk) begin
    update_closed <= u_adapt.u_store.closing & !apply_mode;
  end

  always_comb begin
    if (started & rst_n) begin
      cover (store_busy & !apply_mode & tag_match);
      cover (store_busy & apply_mode & tag_match);
      cover (store_busy & u_core_regs.captured_q);
      cover (update_closed & store_update_start);
      cover (update_closed & store_apply);
    end
  end

endmodule
