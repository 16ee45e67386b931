// The coefficient store takes coef_write_data into a coefficient only through
// store_data, which is coef_write_data while busy is 0, at an edge at which
// that coefficient's clock gate is enabled. The check shows that out of reset
// no gate enable is 1 with busy and coef_write both 0. scan_en is not part of
// the enable: at 1 it opens every gate, which is the shift mode and outside
// this check.
//
// Environment, proved of the adaptation block and the core end in store_environment.
// The core end takes an apply only with access_hold at 0, and access_hold is
// busy or a decision due. An update starts only on an error accepted at a
// decision edge, with freeze at 0 and the stale window closed. The window is
// open through an update's own sequence, and freeze is 1 through an apply's,
// since the apply writes freeze and no access is taken while busy. So neither
// starts while busy, and the two never start at the same edge.

module store_check
  import feq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 update_start,
  input  logic                 apply,
  input  logic                 coef_write,
  input  logic [5:0]           coef_index,
  input  logic [STORE_W-1:0]   coef_write_data,
  input  logic [4:0]           step,
  input  logic [4:0]           leak,
  input  logic [11:0]          latency,
  input  logic [ACC_W-1:0]     update_accumulator
);

  logic [3:0] update_group;
  logic [1:0] update_tap;
  logic [STORE_W-1:0] coef_read_data;
  logic busy;
  logic stale;
  logic commit_clear;
  logic [COEF_BUS_W-1:0] coef_bus;
  logic coef_commit;
  logic event_coefficient_saturated;
  logic event_update;

  feq_coef_store u_store (
    .clk                         (clk),
    .rst_n                       (rst_n),
    .scan_en                     (scan_en),
    .update_start                (update_start),
    .apply                       (apply),
    .coef_write                  (coef_write),
    .coef_index                  (coef_index),
    .coef_write_data             (coef_write_data),
    .step                        (step),
    .leak                        (leak),
    .latency                     (latency),
    .update_accumulator          (update_accumulator),
    .update_group                (update_group),
    .update_tap                  (update_tap),
    .coef_read_data              (coef_read_data),
    .busy                        (busy),
    .stale                       (stale),
    .commit_clear                (commit_clear),
    .coef_bus                    (coef_bus),
    .coef_commit                 (coef_commit),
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
    assume (!(busy & (update_start | apply)));
    assume (!(update_start & apply));
  end

  logic [COEFS-1:0] store_enable;

  for (genvar k = 0; k < COEFS; k++) begin : g_enable
    assign store_enable[k] = u_store.g_coefficient[k].u_store_gate.enable;
  end

  always_comb begin
    if (started & rst_n & !busy & !coef_write) begin
      assert (store_enable == '0);
    end
  end

  // reach: an update commits, then an override is written
  logic update_done = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n & commit_clear & !u_store.apply_mode) begin
      update_done <= 1'b1;
    end
  end

  always_comb begin
    if (started) begin
      cover (update_done & rst_n & coef_write & (store_enable != '0));
    end
  end

endmodule
