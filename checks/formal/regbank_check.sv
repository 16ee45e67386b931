// The fabric end alone on the fabric clock, with every input free: any bus
// master, any acknowledge and any view of the core reset. The power-up state is
// free and the reset is asserted at the first edge; the properties hold from
// that edge on.

module regbank_check
  import feq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_sync_n,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_read_data
);

  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic request;
  logic request_write;
  logic [5:0] request_index;
  logic [31:0] request_write_data;

  feq_regbank u_regbank (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .core_rst_sync_n       (core_rst_sync_n),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .request               (request),
    .request_write         (request_write),
    .request_index         (request_index),
    .request_write_data    (request_write_data),
    .acknowledge           (acknowledge),
    .acknowledge_read_data (acknowledge_read_data)
  );

  logic started = 1'b0;
  logic previous_rst_n;
  logic previous_request;
  logic previous_request_write;
  logic [5:0] previous_request_index;
  logic [31:0] previous_request_write_data;
  logic previous_acknowledge_seen;
  logic previous_core_ready;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    previous_rst_n <= rst_n;
    previous_request <= request;
    previous_request_write <= request_write;
    previous_request_index <= request_index;
    previous_request_write_data <= request_write_data;
    previous_acknowledge_seen <= u_regbank.acknowledge_sync;
    previous_core_ready <= u_regbank.core_ready;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    assert (request_write_data[31:16] == 16'd0);

    // request fields hold across every edge at which the request stays raised
    if (started & previous_request & request) begin
      assert (request_write == previous_request_write);
      assert (request_index == previous_request_index);
      assert (request_write_data == previous_request_write_data);
    end

    // the request is dropped only with the acknowledge seen, the core seen in reset or a fabric reset
    if (started & previous_request & !request) begin
      assert (previous_acknowledge_seen | !previous_core_ready | !previous_rst_n);
    end
  end

  // reach: a write and a read raised, and a request dropped on the acknowledge
  always_comb begin
    if (started) begin
      cover (!previous_request & request & request_write);
      cover (!previous_request & request & !request_write);
      cover (previous_request & !request & previous_acknowledge_seen & previous_rst_n);
    end
  end

endmodule
