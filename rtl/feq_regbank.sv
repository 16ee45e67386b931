module feq_regbank
  import feq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_sync_n,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        request,
  output logic        request_write,
  output logic [5:0]  request_index,
  output logic [31:0] request_write_data,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_read_data
);

  localparam logic [5:0] LAST_WORD = ADDR_DROP_FROZEN[7:2];
  localparam logic [5:0] FIRST_READ_ONLY_WORD = ADDR_STATUS[7:2];

  logic core_ready;
  logic acknowledge_sync;
  logic address_phase;
  logic [5:0] address_word;
  logic address_error;
  logic stall_q;
  logic record_q;
  logic hresp_q;
  logic [31:0] hrdata_q;
  logic waiting_q;
  logic write_capture_q;
  logic request_q;
  logic request_write_q;
  logic [5:0] request_index_q;
  logic [15:0] request_write_data_q;

  // core reset and acknowledge on the fabric clock
  // the core reset view goes through plain flops, so that its assertion is also seen on an edge
  feq_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_sync_n),
    .q     (core_ready)
  );

  feq_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // address phase decode
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_word = ahb_haddr[7:2];
  assign address_error = (ahb_hsize != 3'd2)
                       | (ahb_haddr[1:0] != 2'd0)
                       | (address_word > LAST_WORD)
                       | (ahb_hwrite & (address_word >= FIRST_READ_ONLY_WORD))
                       | !core_ready;

  // response and handshake
  // stall_q works in reset: it records an address phase selected in reset and holds its data
  // phase for one more edge, which carries a phase of the reset's last two edges to the release.
  // stall 1 with hresp 0 and no access waiting marks that state, which becomes the two-cycle
  // ERROR. A phase recorded earlier in the reset is let go with OKAY, and a data phase already
  // running when the reset comes is not held. The hold is limited by record_q, which is 0 after
  // every edge in reset without an address phase, so the record is defined from the second edge
  // of a reset with an idle bus, whatever the power-up state.
  always_ff @(posedge clk) begin
    record_q <= !rst_n & address_phase;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_q <= address_phase | (stall_q & record_q & !hresp_q & !waiting_q & !ahb_hready);
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      waiting_q <= 1'b0;
      write_capture_q <= 1'b0;
      request_q <= 1'b0;
      request_write_q <= 1'b0;
      request_index_q <= '0;
    end else begin
      hrdata_q <= '0;
      write_capture_q <= 1'b0;
      if (stall_q & !hresp_q & !waiting_q) begin
        hresp_q <= 1'b1;
      end else if (stall_q & hresp_q) begin
        stall_q <= 1'b0;
      end else if (waiting_q) begin
        if (!core_ready) begin
          hresp_q <= 1'b1;
          waiting_q <= 1'b0;
          request_q <= 1'b0;
        end else if (request_q & acknowledge_sync) begin
          stall_q <= 1'b0;
          waiting_q <= 1'b0;
          request_q <= 1'b0;
          if (!request_write_q) begin
            hrdata_q <= acknowledge_read_data;
          end
        end else if (!request_q & !acknowledge_sync) begin
          request_q <= 1'b1;
        end
      end else if (address_phase) begin
        stall_q <= 1'b1;
        if (address_error) begin
          hresp_q <= 1'b1;
        end else begin
          hresp_q <= 1'b0;
          waiting_q <= 1'b1;
          write_capture_q <= ahb_hwrite;
          request_write_q <= ahb_hwrite;
          request_index_q <= address_word;
          request_q <= !ahb_hwrite & !acknowledge_sync;
        end
      end else begin
        stall_q <= 1'b0;
        hresp_q <= 1'b0;
      end
    end
  end

  // write data in the first data-phase cycle
  // no register has a field above bit 15, so the upper half is never carried
  always_ff @(posedge clk) begin
    if (write_capture_q) begin
      request_write_data_q <= ahb_hwdata[15:0];
    end
  end

  assign ahb_hreadyout = !stall_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;
  assign request = request_q;
  assign request_write = request_write_q;
  assign request_index = request_index_q;
  assign request_write_data = {16'd0, request_write_data_q};

endmodule
