`timescale 1ns / 1ps

module feq_top_tb;

  import feq_pkg::*;
  import feq_tb_pkg::*;

  localparam real FABRIC_NS = 2.5;
  localparam real FABRIC_PHASE_NS = 0.37;
  localparam real EARLY_NS = 0.6;
  localparam int STIM_LINES = 8192;
  localparam int EXPECT_LINES = 8192;
  localparam int TARGET_LINES = 4096;
  localparam int FINAL_WORDS = COEFS + 7;
  localparam int EPISODES = 16;
  localparam int IDLE_BOUND = 12;
  localparam int BUSY_BOUND = 40;
  localparam int COMMIT_DELAY = COEFS + 1;

  real period_ns = 1.0;
  string case_name = "";
  string test_name = "";
  int errors = 0;

  // clocks; the fabric edges sit at 0.37 and 0.87 ns past the core's
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever begin
      clk_fabric = 1'b1;
      #(FABRIC_NS / 2.0);
      clk_fabric = 1'b0;
      #(FABRIC_NS / 2.0);
    end
  end

  // design
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;
  logic [ADC_W-1:0] adc_data = '0;
  logic adc_valid = 1'b0;
  logic [EQ_W-1:0] eq_data;
  logic eq_valid;
  logic err_valid = 1'b0;
  logic [3:0] err_slot = '0;
  logic [TAG_W-1:0] err_tag = '0;
  logic [LANES*ERR_W-1:0] err_value = '0;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;
  logic other_stall = 1'b0;
  int scan_seed = 5;

  assign ahb_hready = ahb_hreadyout & !other_stall;

  feq_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .eq_data(eq_data),
    .eq_valid(eq_valid),
    .err_valid(err_valid),
    .err_slot(err_slot),
    .err_tag(err_tag),
    .err_value(err_value),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  task automatic fail(input string text);
    errors++;
    $display("BENCH MISMATCH at %0.3f ns: %s", $realtime, text);
    $display("BENCH FAIL");
    $error("%s", text);
    if (errors >= 40) $finish;
  endtask

  // ---------------------------------------------------------------------------
  // core side: the specification's view of every edge

  longint core_edge = 0;
  logic [2:0] pin_history = 3'b000;
  logic pin_low_at_edge = 1'b1;
  logic core_in_reset = 1'b1;
  longint last_reset_edge = 0;

  typedef struct {
    longint edge_number;
    logic [ADC_W-1:0] current;
    logic [ADC_W-1:0] previous;
  } block_t;

  block_t pipe[$];
  logic [ADC_W-1:0] last_block = '0;

  // coefficient sets, with one pending commit whose edge is known within a bracket
  logic [COEF_BUS_W-1:0] set_now;
  logic pending = 1'b0;
  logic [COEF_BUS_W-1:0] pending_set;
  longint pending_low = 0;
  longint pending_high = 0;
  logic pending_switched = 1'b0;
  longint commit_low = 0;
  longint commit_high = 0;
  logic check_data = 1'b0;
  longint check_data_until = 64'h7fffffffffffffff;
  logic check_stream = 1'b0;

  always @(posedge clk_core) begin
    core_edge++;
    // in test mode the synchronizer is bypassed and the core runs from the edge after the pin's release
    core_in_reset = test_mode ? !pin_history[0] : pin_history != 3'b111;
    pin_low_at_edge = !rst_core_n;
    pin_history = {pin_history[1:0], rst_core_n};
    if (core_in_reset) begin
      while (pipe.size() > 0 && pipe[$].edge_number + 5 >= core_edge) void'(pipe.pop_back());
      last_block = '0;
      last_reset_edge = core_edge;
      set_now = reset_set();
      pending = 1'b0;
    end else if (adc_valid) begin
      pipe.push_back('{core_edge, adc_data, last_block});
      last_block = adc_data;
    end
  end

  // case data
  logic [31:0] params [8];
  logic [447:0] stim [STIM_LINES];
  logic [511:0] expect_lines [EXPECT_LINES];
  logic [51:0] target_lines [TARGET_LINES];
  logic [15:0] init_lines [COEFS];
  logic [31:0] final_lines [FINAL_WORDS * EPISODES];
  logic [63:0] sweep_lines [EPISODES + 1];
  logic case_mode = 1'b0;
  int expect_base = 0;
  longint case_base = 0;
  int case_lines = 0;

  // traffic and equalizer stand-in
  logic traffic_on = 1'b0;
  int traffic_gap_percent = 0;
  logic standin_on = 1'b0;
  int standin_loop = 40;
  int standin_count = 0;
  int standin_global = 0;
  int eq_count = 0;
  longint first_valid_edge = -1;
  longint last_valid_edge = -1;
  logic hold_known = 1'b0;
  logic [EQ_W-1:0] hold_value;
  int hold_reset_cycles = 0;
  longint decisions[$];

  typedef struct {
    logic [3:0] slot;
    logic [TAG_W-1:0] tag;
    logic [LANES*ERR_W-1:0] value;
  } error_t;

  error_t error_queue[longint];

  // error flood: one error at every edge, counted by the overrun rule of the error register
  int flood_left = 0;
  longint flood_kept_edge = -8;
  int flood_overruns = 0;
  int flood_others = 0;

  function automatic logic block_matches(input logic [COEF_BUS_W-1:0] set, input block_t block,
                                         input logic [EQ_W-1:0] seen);
    return block_out(set, block.current, block.previous) === seen;
  endfunction

  task automatic check_block(input block_t block, input logic [EQ_W-1:0] seen);
    logic old_ok;
    logic new_ok;
    if (!check_data || block.edge_number >= check_data_until) return;
    old_ok = block_matches(set_now, block, seen);
    if (!pending) begin
      if (!old_ok)
        fail($sformatf("eq_data of the block sampled at edge %0d is %h, expected %h", block.edge_number,
                       seen, block_out(set_now, block.current, block.previous)));
      return;
    end
    new_ok = block_matches(pending_set, block, seen);
    if (block.edge_number < pending_low) begin
      if (!old_ok) fail($sformatf("block at edge %0d does not use the set before the commit", block.edge_number));
    end else if (block.edge_number >= pending_high) begin
      if (!new_ok)
        fail($sformatf("block at edge %0d does not use the committed set (%h, expected %h)", block.edge_number,
                       seen, block_out(pending_set, block.current, block.previous)));
      if (!pending_switched) commit_high = block.edge_number;
      set_now = pending_set;
      pending = 1'b0;
    end else begin
      if (!old_ok && !new_ok)
        fail($sformatf("block at edge %0d uses neither the old nor the committed set", block.edge_number));
      else if (old_ok && !new_ok && pending_switched)
        fail($sformatf("block at edge %0d returns to the old set after the commit", block.edge_number));
      else if (new_ok && !old_ok && !pending_switched) begin
        pending_switched = 1'b1;
        commit_high = block.edge_number;
      end else if (old_ok && !new_ok) commit_low = block.edge_number + 1;
    end
  endtask

  function automatic logic [ERR_W-1:0] error_of(input logic [OUT_W-1:0] output_code,
                                                input logic [ERR_W-1:0] target);
    return ERR_W'(sat(longint'($signed(output_code)) - longint'($signed(target)), ERR_W));
  endfunction

  task automatic standin_observe();
    int number;
    int capture;
    int slot;
    logic [51:0] line;
    int loop;
    error_t error;
    if (eq_valid !== 1'b1) return;
    number = standin_count++;
    if (number % 4 != 0) return;
    capture = number / 4;
    slot = capture % SLOTS;
    if (case_mode) begin
      if (standin_global >= params[5]) begin
        fail($sformatf("capture %0d has no line in target.hex", standin_global));
        line = '0;
      end else line = target_lines[standin_global];
    end else line = {12'(standin_on ? standin_loop : 0), 40'd0};
    standin_global++;
    loop = int'(line[51:40]);
    if (loop == 0) return;
    error.slot = 4'(slot);
    error.tag = TAG_W'(capture);
    for (int o = 0; o < LANES; o++)
      error.value[ERR_W*o +: ERR_W] = error_of(eq_data[TILE_OUT_W*slot + OUT_W*o +: OUT_W], line[ERR_W*o +: ERR_W]);
    if (error_queue.exists(core_edge - 5 + loop)) fail("two stand-in errors due at one edge");
    error_queue[core_edge - 5 + loop] = error;
  endtask

  // once a cycle, between the edges
  always @(negedge clk_core) begin
    logic expected_valid;
    block_t block;
    longint due;
    logic [447:0] line;
    longint index;
    error_t error;
    logic send;

    // output timing and data
    while (pipe.size() > 0 && pipe[0].edge_number + 5 < core_edge) begin
      if (check_stream) fail($sformatf("the block sampled at edge %0d never appeared", pipe[0].edge_number));
      void'(pipe.pop_front());
    end
    expected_valid = pipe.size() > 0 && pipe[0].edge_number + 5 == core_edge;
    if (check_stream && eq_valid !== expected_valid)
      fail($sformatf("eq_valid %b after edge %0d, expected %b", eq_valid, core_edge, expected_valid));
    if (expected_valid) begin
      block = pipe.pop_front();
      if (check_stream && eq_valid === 1'b1) check_block(block, eq_data);
    end
    if (eq_valid === 1'b1) begin
      if (case_mode) begin
        if (eq_count >= params[4]) fail($sformatf("valid block %0d is beyond expect.hex", eq_count));
        else if (eq_data !== expect_lines[expect_base + eq_count])
          fail($sformatf("valid block %0d after edge %0d: eq_data %h, expected %h", eq_count, core_edge,
                         eq_data, expect_lines[expect_base + eq_count]));
      end
      eq_count++;
      if (first_valid_edge < 0) first_valid_edge = core_edge;
      last_valid_edge = core_edge;
      hold_value = eq_data;
      hold_known = check_stream;
    end else if (check_stream && hold_known) begin
      if (core_in_reset || last_reset_edge >= core_edge - 1) hold_reset_cycles++;
      if (eq_data !== hold_value)
        fail($sformatf("eq_data moved while eq_valid is 0 after edge %0d%s", core_edge,
                       core_in_reset ? ", in a core reset" : ""));
    end

    // equalizer stand-in
    standin_observe();
    if (pin_low_at_edge) begin
      longint late[$];
      late.delete();
      foreach (error_queue[edge_number]) if (edge_number > core_edge) late.push_back(edge_number);
      foreach (late[n]) error_queue.delete(late[n]);
      standin_count = 0;
    end

    // inputs sampled at the next edge
    due = core_edge + 1;
    send = error_queue.exists(due);
    if (send) begin
      error = error_queue[due];
      error_queue.delete(due);
    end
    if (case_mode) begin
      index = due - case_base;
      if (index >= 0 && index < case_lines) begin
        line = stim[index];
        adc_data = line[383:0];
        adc_valid = line[384];
        rst_core_n = !line[385];
        if (line[386]) begin
          send = 1'b1;
          error.slot = line[390:387];
          error.tag = line[402:391];
          error.value = line[442:403];
        end
      end else begin
        adc_valid = 1'b0;
        adc_data = random_block(0);
      end
    end else begin
      adc_valid = traffic_on && $urandom_range(0, 99) >= traffic_gap_percent;
      adc_data = random_block(0);
    end
    if (!send && flood_left > 0) begin
      send = 1'b1;
      error.slot = 4'($urandom);
      error.tag = TAG_W'($urandom);
      error.value = {$urandom, $urandom};
      flood_left--;
      if (due - flood_kept_edge <= 3) flood_overruns++;
      else begin
        flood_others++;
        flood_kept_edge = due;
      end
    end
    scan_in = 9'($random(scan_seed));
    err_valid = send;
    if (send) begin
      err_slot = error.slot;
      err_tag = error.tag;
      err_value = error.value;
      if (flood_left == 0) decisions.push_back(due + 2);
    end else begin
      err_slot = 4'($urandom);
      err_tag = TAG_W'($urandom);
      err_value = {$urandom, $urandom};
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master with a protocol check of every cycle

  typedef enum int {ZERO, OKAY, ERROR_NOW, ERROR_LATE, EITHER, ABORT} response_t;

  typedef struct {
    int id;
    logic sel;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [7:0] addr;
    logic [31:0] wdata;
    response_t kind;
    int max_cycles;
    longint at_edge;
  } transfer_t;

  typedef struct {
    logic error;
    logic [31:0] rdata;
    int cycles;
    longint addr_edge;
    longint error_edge;
    longint addr_core_edge;
    longint end_core_edge;
  } result_t;

  longint fabric_edge = 0;
  always @(posedge clk_fabric) begin
    fabric_edge++;
    if (core_edge != core_edges_before(fabric_edge))
      fail($sformatf("fabric edge %0d comes after %0d core edges, expected %0d", fabric_edge, core_edge,
                     core_edges_before(fabric_edge)));
  end

  transfer_t bus_todo[$];
  result_t bus_result[int];
  int bus_next_id = 0;
  logic bus_check = 1'b0;
  logic bus_noise = 1'b0;
  logic bus_cancel = 1'b0;
  int bus_bound = IDLE_BOUND;

  logic phase_active = 1'b0;
  transfer_t phase;
  result_t phase_result;
  logic phase_error1 = 1'b0;

  task automatic drive_address(input transfer_t transfer);
    ahb_hsel = transfer.sel;
    ahb_htrans = transfer.trans;
    ahb_hwrite = transfer.write;
    ahb_hsize = transfer.size;
    ahb_haddr = transfer.addr;
  endtask

  task automatic drive_idle();
    if (bus_noise) begin
      int pick = $urandom_range(0, 2);
      ahb_hsel = pick != 0;
      ahb_htrans = pick == 0 ? 2'($urandom) : pick == 1 ? 2'b00 : 2'b01;
      ahb_hwrite = 1'($urandom);
      ahb_hsize = 3'($urandom);
      ahb_haddr = 8'($urandom);
    end else begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      ahb_haddr = '0;
    end
  endtask

  function automatic string describe(input transfer_t transfer);
    return $sformatf("%s of 0x%02h (size %0d, transfer %0d)", transfer.write ? "write" : "read", transfer.addr,
                     transfer.size, transfer.id);
  endfunction

  always @(negedge clk_fabric) begin
    logic ready;
    logic resp;
    logic [31:0] rdata;
    logic done;
    logic error;
    ready = ahb_hreadyout;
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    done = 1'b0;
    error = 1'b0;

    if (bus_check && other_stall && (ready !== 1'b1 || resp !== 1'b0))
      fail("the bank drives a response while another subordinate holds the bus");

    // data phase of the transfer taken at the last edge
    if (phase_active) begin
      if (phase_result.cycles == 0) ahb_hwdata = phase.write ? phase.wdata : {$urandom};
      phase_result.cycles++;
      if (resp === 1'b1 && ready === 1'b0) begin
        if (phase_error1) fail($sformatf("%s: two first cycles of ERROR", describe(phase)));
        if (phase.kind == ERROR_NOW && phase_result.cycles != 1)
          fail($sformatf("%s: ERROR after %0d wait states, expected at once", describe(phase),
                         phase_result.cycles - 1));
        phase_error1 = 1'b1;
        phase_result.error_edge = fabric_edge + 1;
      end else if (resp === 1'b1 && ready === 1'b1) begin
        if (!phase_error1) fail($sformatf("%s: ERROR in one cycle", describe(phase)));
        done = 1'b1;
        error = 1'b1;
      end else if (resp === 1'b0 && ready === 1'b0) begin
        if (phase_error1) fail($sformatf("%s: wait state after the first cycle of ERROR", describe(phase)));
        if (phase.kind == ERROR_NOW) fail($sformatf("%s: wait state, expected ERROR at once", describe(phase)));
      end else if (resp === 1'b0 && ready === 1'b1) begin
        if (phase_error1) fail($sformatf("%s: OKAY after the first cycle of ERROR", describe(phase)));
        done = 1'b1;
      end else fail($sformatf("%s: hreadyout %b hresp %b", describe(phase), ready, resp));
      if (rdata !== 32'd0 && !(done && !error && !phase.write))
        fail($sformatf("%s: hrdata %h outside the last cycle of a read", describe(phase), rdata));
      if (done) begin
        phase_result.error = error;
        phase_result.rdata = rdata;
        phase_result.end_core_edge = core_edge;
        case (phase.kind)
          OKAY: if (error) fail($sformatf("%s: ERROR, expected OKAY", describe(phase)));
          ERROR_NOW, ERROR_LATE: if (!error) fail($sformatf("%s: OKAY, expected ERROR", describe(phase)));
          default: ;
        endcase
        bus_result[phase.id] = phase_result;
        phase_active = 1'b0;
      end else if (phase_result.cycles == phase.max_cycles + 1)
        fail($sformatf("%s: data phase longer than %0d cycles", describe(phase), phase.max_cycles));
    end else if (bus_check && (ready !== 1'b1 || resp !== 1'b0 || rdata !== 32'd0))
      fail($sformatf("idle response hreadyout %b hresp %b hrdata %h", ready, resp, rdata));

    // address phase of this cycle, taken at the next edge if ready
    if (ready === 1'b1 && !other_stall) begin
      if (bus_todo.size() > 0 && bus_todo[0].at_edge != 0 && bus_todo[0].at_edge <= fabric_edge) begin
        fail($sformatf("%s: planned for edge %0d, bus busy until %0d", describe(bus_todo[0]),
                       bus_todo[0].at_edge, fabric_edge + 1));
        bus_todo[0].at_edge = 0;
      end
      if (bus_todo.size() > 0 && (bus_todo[0].at_edge == 0 || bus_todo[0].at_edge == fabric_edge + 1)) begin
        transfer_t transfer;
        transfer = bus_todo.pop_front();
        drive_address(transfer);
        if (transfer.sel && transfer.trans[1]) begin
          phase = transfer;
          phase_active = 1'b1;
          phase_error1 = 1'b0;
          phase_result = '{1'b0, 32'd0, 0, fabric_edge + 1, 0, core_edge, 0};
        end else begin
          bus_result[transfer.id] = '{1'b0, 32'd0, 0, fabric_edge + 1, 0, core_edge, core_edge};
        end
      end else drive_idle();
    end else if (phase_error1 && bus_cancel) drive_idle();
    else if (bus_todo.size() > 0 && bus_todo[0].at_edge == 0) drive_address(bus_todo[0]);
    else if (!other_stall) drive_idle();
  end

  // power-up reset with the bus idle: ahb_hreadyout is 1 from cycle 3 whatever the start state
  logic powerup = 1'b1;

  always @(negedge clk_fabric)
    if (powerup && fabric_edge >= 2 && ahb_hreadyout !== 1'b1)
      fail($sformatf("ahb_hreadyout %b in cycle %0d of the power-up reset", ahb_hreadyout, fabric_edge + 1));

  function automatic transfer_t make(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                                     input response_t kind);
    transfer_t transfer;
    transfer.id = bus_next_id++;
    transfer.sel = 1'b1;
    transfer.trans = 2'b10;
    transfer.write = write;
    transfer.size = 3'd2;
    transfer.addr = addr;
    transfer.wdata = wdata;
    transfer.kind = kind;
    transfer.max_cycles = bus_bound;
    transfer.at_edge = 0;
    return transfer;
  endfunction

  task automatic bus_wait(input int id, output result_t result);
    while (!bus_result.exists(id)) @(negedge clk_fabric);
    result = bus_result[id];
    bus_result.delete(id);
  endtask

  task automatic bus_do(input transfer_t transfer, output result_t result);
    bus_todo.push_back(transfer);
    bus_wait(transfer.id, result);
  endtask

  task automatic write_reg(input logic [7:0] addr, input logic [31:0] data);
    result_t result;
    bus_do(make(1'b1, addr, data, OKAY), result);
  endtask

  task automatic read_reg(input logic [7:0] addr, output logic [31:0] data);
    result_t result;
    bus_do(make(1'b0, addr, 32'd0, OKAY), result);
    data = result.rdata;
  endtask

  task automatic check_reg(input logic [7:0] addr, input logic [31:0] want, input string what);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== want) fail($sformatf("%s: 0x%02h reads %h, expected %h", what, addr, data, want));
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(negedge clk_fabric);
  endtask

  // a time away from every clock edge, just before the next fabric edge
  task automatic before_fabric_edge();
    @(posedge clk_fabric);
    #(FABRIC_NS - EARLY_NS);
  endtask

  // ---------------------------------------------------------------------------
  // register helpers

  localparam logic [7:0] READ_ONLY [7] = '{ADDR_STATUS, ADDR_UPDATES, ADDR_ACCEPTED, ADDR_DROP_OVERRUN,
                                          ADDR_DROP_MISMATCH, ADDR_DROP_STALE, ADDR_DROP_FROZEN};

  logic [STORE_W-1:0] stored [COEFS];

  task automatic reset_stored();
    for (int k = 0; k < COEFS; k++) stored[k] = '0;
    for (int o = 0; o < LANES; o++) stored[coef_index(o, o, 0)] = STORE_ONE;
  endtask

  task automatic check_reset_values(input string what);
    check_reg(ADDR_CTRL, 32'd0, what);
    check_reg(ADDR_STEP, {24'd0, 3'd0, LEAK_RESET} << 8 | 32'(STEP_RESET), what);
    check_reg(ADDR_BLOCK, 32'(BLOCK_RESET), what);
    check_reg(ADDR_LATENCY, 32'(LATENCY_RESET), what);
    check_reg(ADDR_COEF_INDEX, 32'd0, what);
    check_reg(ADDR_COEF_DATA, 32'(STORE_ONE), what);
    foreach (READ_ONLY[r]) check_reg(READ_ONLY[r], 32'd0, what);
  endtask

  task automatic read_coefs(output logic [STORE_W-1:0] values [COEFS]);
    logic [31:0] data;
    for (int k = 0; k < COEFS; k++) begin
      write_reg(ADDR_COEF_INDEX, 32'(k));
      read_reg(ADDR_COEF_DATA, data);
      if (data[31:16] !== 16'd0) fail($sformatf("COEF_DATA bits 31:16 read %h", data[31:16]));
      values[k] = data[15:0];
    end
  endtask

  task automatic check_coefs(input string what);
    logic [STORE_W-1:0] values [COEFS];
    read_coefs(values);
    for (int k = 0; k < COEFS; k++)
      if (values[k] !== stored[k]) fail($sformatf("%s: c_%0d reads %h, expected %h", what, k, values[k], stored[k]));
  endtask

  // freeze, override every coefficient, apply; the outputs switch within the apply's bracket
  task automatic apply_stored(input logic keep_freeze);
    result_t result;
    transfer_t transfer;
    write_reg(ADDR_CTRL, 32'd1);
    for (int k = 0; k < COEFS; k++) begin
      write_reg(ADDR_COEF_INDEX, 32'(k));
      write_reg(ADDR_COEF_DATA, {16'($urandom), stored[k]});
    end
    pending_set = stored_to_bus(stored);
    pending_low = core_edge + COMMIT_DELAY + 2;
    pending_high = 64'h7fffffffffffffff;
    pending_switched = 1'b0;
    commit_low = pending_low;
    commit_high = 0;
    pending = 1'b1;
    transfer = make(1'b1, ADDR_CTRL, 32'd3, OKAY);
    transfer.max_cycles = BUSY_BOUND;
    bus_do(transfer, result);
    if (pending) pending_high = result.end_core_edge;
    if (!keep_freeze) write_reg(ADDR_CTRL, 32'd0);
  endtask

  task automatic random_stored(input int spread);
    for (int k = 0; k < COEFS; k++) stored[k] = STORE_W'($urandom_range(0, 2 * spread)) - STORE_W'(spread);
  endtask

  // waits until the stand-in has no error in flight
  task automatic standin_stop();
    standin_on = 1'b0;
    while (error_queue.size() > 0) @(negedge clk_core);
    core_cycles(8);
  endtask

  // ---------------------------------------------------------------------------
  // case player

  // episodes: the sweep's expect.hex and final.hex hold one copy for each
  task automatic load_case(input string name, input int episodes, output logic ok);
    string folder = {"tests/cases/", name, "/"};
    ok = 1'b0;
    params[0] = 32'hffffffff;
    $readmemh({folder, "params.hex"}, params);
    if (params[0] === 32'hffffffff) begin
      fail($sformatf("no params.hex for case %s", name));
      return;
    end
    if (params[0] > STIM_LINES || params[4] * episodes > EXPECT_LINES || params[5] > TARGET_LINES ||
        episodes > EPISODES) begin
      fail($sformatf("case %s is larger than the bench's tables", name));
      return;
    end
    case_lines = int'(params[0]);
    $readmemh({folder, "stim.hex"}, stim, 0, case_lines - 1);
    if (params[4] > 0) $readmemh({folder, "expect.hex"}, expect_lines, 0, int'(params[4]) * episodes - 1);
    if (params[5] > 0) $readmemh({folder, "target.hex"}, target_lines, 0, int'(params[5]) - 1);
    $readmemh({folder, "final.hex"}, final_lines, 0, FINAL_WORDS * episodes - 1);
    $display("case %s: %0d lines, %0d blocks, %0d captures, drain %0d", name, case_lines, params[4],
             params[5], params[6]);
    ok = 1'b1;
  endtask

  // every stored coefficient, then STATUS and the counts, against final.hex from word base
  task automatic check_final(input int base, input string what);
    int ids[$];
    result_t result;
    for (int k = 0; k < COEFS; k++) begin
      transfer_t transfer = make(1'b1, ADDR_COEF_INDEX, 32'(k), OKAY);
      bus_todo.push_back(transfer);
      transfer = make(1'b0, ADDR_COEF_DATA, 32'd0, OKAY);
      bus_todo.push_back(transfer);
      ids.push_back(transfer.id);
    end
    foreach (READ_ONLY[r]) begin
      transfer_t transfer = make(1'b0, READ_ONLY[r], 32'd0, OKAY);
      bus_todo.push_back(transfer);
      ids.push_back(transfer.id);
    end
    foreach (ids[n]) begin
      while (!bus_result.exists(ids[n] - (n < COEFS ? 1 : 0))) @(negedge clk_fabric);
      if (n < COEFS) bus_result.delete(ids[n] - 1);
      bus_wait(ids[n], result);
      if (result.rdata !== final_lines[base + n])
        fail($sformatf("%s: final %s reads %h, expected %h", what,
                       n < COEFS ? $sformatf("c_%0d", n) : $sformatf("register 0x%02h", READ_ONLY[n - COEFS]),
                       result.rdata, final_lines[base + n]));
    end
  endtask

  task automatic play_case();
    logic ok;
    int count;
    load_case(case_name, 1, ok);
    if (!ok) return;

    write_reg(ADDR_STEP, params[1]);
    write_reg(ADDR_BLOCK, params[2]);
    write_reg(ADDR_LATENCY, params[3]);
    if (params[7] == 1) begin
      $readmemh({"tests/cases/", case_name, "/init.hex"}, init_lines);
      for (int k = 0; k < COEFS; k++) stored[k] = init_lines[k];
      check_data = 1'b0;
      apply_stored(1'b0);
    end

    core_cycles(2000);
    case_base = core_edge + 2;
    case_mode = 1'b1;
    // a random start can show a valid block before reset acts, so the capture count starts here
    standin_global = 0;
    standin_count = 0;
    eq_count = 0;
    first_valid_edge = -1;
    while (core_edge < case_base + case_lines + longint'(params[6])) @(negedge clk_core);

    check_final(0, case_name);
    if (eq_count != int'(params[4])) fail($sformatf("%0d valid blocks, expected %0d", eq_count, params[4]));
    if (standin_global != int'(params[5]))
      fail($sformatf("%0d captures seen, target.hex has %0d", standin_global, params[5]));
    count = eq_count;
    if (count > 1)
      $display("FIGURE samples_per_cycle %0.3f",
               real'(count * SLOTS) / real'(last_valid_edge - first_valid_edge + 1));
  endtask

  // ---------------------------------------------------------------------------
  // own runs: bus

  task automatic run_ahb();
    logic [31:0] shadow [logic [7:0]];
    logic [31:0] masks [logic [7:0]];
    logic [7:0] rw [5] = '{ADDR_CTRL, ADDR_STEP, ADDR_BLOCK, ADDR_LATENCY, ADDR_COEF_INDEX};
    transfer_t batch[$];
    result_t result;
    logic [31:0] data;

    // reset values, then every field's read-back
    check_reset_values("reset value");
    masks[ADDR_CTRL] = 32'h1;
    masks[ADDR_STEP] = 32'h1f1f;
    masks[ADDR_BLOCK] = 32'hffff;
    masks[ADDR_LATENCY] = 32'hfff;
    masks[ADDR_COEF_INDEX] = 32'h3f;
    foreach (rw[r]) begin
      write_reg(rw[r], 32'hffffffff & (rw[r] == ADDR_CTRL ? 32'hfffffff9 : 32'hffffffff));
      check_reg(rw[r], masks[rw[r]], "all ones");
      write_reg(rw[r], 32'h0);
      check_reg(rw[r], 32'h0, "all zeros");
    end
    write_reg(ADDR_COEF_INDEX, 32'd0);
    write_reg(ADDR_STEP, 32'(STEP_RESET));
    write_reg(ADDR_BLOCK, 32'(BLOCK_RESET));
    write_reg(ADDR_LATENCY, 32'(LATENCY_RESET));
    foreach (rw[r]) shadow[rw[r]] = 32'd0;
    shadow[ADDR_STEP] = 32'(STEP_RESET);
    shadow[ADDR_BLOCK] = 32'(BLOCK_RESET);
    shadow[ADDR_LATENCY] = 32'(LATENCY_RESET);

    // writes to read-only registers, unmapped and unaligned addresses, other sizes
    foreach (READ_ONLY[r]) begin
      bus_do(make(1'b1, READ_ONLY[r], 32'hffffffff, ERROR_NOW), result);
      check_reg(READ_ONLY[r], 32'd0, "read-only register after a write");
    end
    for (int addr = 8'h34; addr < 256; addr += 4) begin
      bus_do(make(1'b0, 8'(addr), 32'd0, ERROR_NOW), result);
      bus_do(make(1'b1, 8'(addr), 32'hffffffff, ERROR_NOW), result);
    end
    for (int addr = 0; addr < 8'h34; addr++)
      if (addr % 4 != 0) begin
        bus_do(make(addr % 2, 8'(addr), 32'hffffffff, ERROR_NOW), result);
      end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        transfer_t transfer = make(1'b1, ADDR_BLOCK, 32'h1234, ERROR_NOW);
        transfer.size = 3'(size);
        bus_do(transfer, result);
        transfer = make(1'b0, ADDR_BLOCK, 32'h0, ERROR_NOW);
        transfer.size = 3'(size);
        bus_do(transfer, result);
      end
    check_reg(ADDR_BLOCK, shadow[ADDR_BLOCK], "BLOCK after byte and halfword writes");

    // a write that is not selected, and address phases while another subordinate waits
    begin
      transfer_t transfer = make(1'b1, ADDR_BLOCK, 32'h5555, ZERO);
      transfer.sel = 1'b0;
      bus_do(transfer, result);
      transfer = make(1'b1, ADDR_BLOCK, 32'h6666, ZERO);
      transfer.trans = 2'b00;
      bus_do(transfer, result);
      transfer = make(1'b1, ADDR_BLOCK, 32'h7777, ZERO);
      transfer.trans = 2'b01;
      bus_do(transfer, result);
      @(negedge clk_fabric);
      other_stall = 1'b1;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_hsize = 3'd2;
      ahb_haddr = ADDR_BLOCK;
      ahb_hwdata = 32'h8888;
      fabric_cycles(4);
      ahb_hsel = 1'b0;
      other_stall = 1'b0;
      fabric_cycles(2);
      check_reg(ADDR_BLOCK, shadow[ADDR_BLOCK], "BLOCK after deselected and stalled writes");
    end

    // back-to-back traffic with noise on the bus between transfers
    bus_noise = 1'b1;
    repeat (60) begin
      int length = $urandom_range(2, 8);
      int ids[$];
      logic [31:0] want[$];
      logic compare[$];
      bus_cancel = 1'($urandom);
      for (int n = 0; n < length; n++) begin
        int pick = $urandom_range(0, 9);
        logic [7:0] addr = rw[$urandom_range(1, 4)];
        transfer_t transfer;
        if (pick < 4) begin
          logic [31:0] value = $urandom;
          transfer = make(1'b1, addr, value, OKAY);
          shadow[addr] = value & masks[addr];
          want.push_back(32'd0);
          compare.push_back(1'b0);
        end else if (pick < 7) begin
          transfer = make(1'b0, addr, 32'd0, OKAY);
          want.push_back(shadow[addr]);
          compare.push_back(1'b1);
        end else if (pick == 7) begin
          transfer = make($urandom_range(0, 1), 8'h34 + 8'($urandom_range(0, 50) * 4), 32'd0, ERROR_NOW);
          want.push_back(32'd0);
          compare.push_back(1'b0);
        end else if (pick == 8) begin
          transfer = make(1'b1, READ_ONLY[$urandom_range(0, 6)], $urandom, ERROR_NOW);
          want.push_back(32'd0);
          compare.push_back(1'b0);
        end else begin
          transfer = make(1'b0, addr, 32'd0, ZERO);
          transfer.sel = 1'($urandom);
          transfer.trans = transfer.sel ? 2'($urandom_range(0, 1)) : 2'($urandom);
          want.push_back(32'd0);
          compare.push_back(1'b0);
        end
        ids.push_back(transfer.id);
        bus_todo.push_back(transfer);
      end
      foreach (ids[n]) begin
        bus_wait(ids[n], result);
        if (compare[n] && result.rdata !== want[n])
          fail($sformatf("back-to-back read %0d returned %h, expected %h", ids[n], result.rdata, want[n]));
      end
      if ($urandom_range(0, 3) == 0) fabric_cycles($urandom_range(1, 3));
    end
    bus_noise = 1'b0;
    bus_cancel = 1'b0;
    foreach (rw[r]) check_reg(rw[r], shadow[rw[r]], "after back-to-back traffic");

    // COEF_DATA without freeze is refused and changes nothing
    write_reg(ADDR_COEF_INDEX, 32'd0);
    write_reg(ADDR_COEF_DATA, 32'h0000_1111);
    check_reg(ADDR_COEF_DATA, 32'(STORE_ONE), "COEF_DATA after a refused write");
    read_reg(ADDR_STATUS, data);
    if (data !== 32'h400) fail($sformatf("STATUS %h after a refused override, expected 00000400", data));
    write_reg(ADDR_CTRL, 32'h4);
    check_reg(ADDR_STATUS, 32'd0, "STATUS after clear");

    // DROP_OVERRUN to saturation and past it; no row is written after the power-up reset, so the
    // errors that are not overruns are mismatches
    flood_overruns = 0;
    flood_others = 0;
    flood(87379);
    check_drops("65,534 overruns");
    flood(2);
    check_drops("65,535 overruns");
    flood(2);
    check_drops("65,536 overruns");
    flood(400);
    check_drops("65,836 overruns");
    $display("error flood: %0d overruns, %0d mismatches", flood_overruns, flood_others);
    foreach (READ_ONLY[r]) if (READ_ONLY[r] != ADDR_DROP_OVERRUN && READ_ONLY[r] != ADDR_DROP_MISMATCH)
      check_reg(READ_ONLY[r], 32'd0, "other counts after the error flood");
    write_reg(ADDR_CTRL, 32'h4);
    foreach (READ_ONLY[r]) check_reg(READ_ONLY[r], 32'd0, "count after clearing a saturated count");
  endtask

  task automatic flood(input int count);
    flood_left = count;
    while (flood_left > 0) @(negedge clk_core);
    core_cycles(8);
  endtask

  task automatic check_drops(input string what);
    check_reg(ADDR_DROP_OVERRUN, 32'(flood_overruns > 65535 ? 65535 : flood_overruns), what);
    check_reg(ADDR_DROP_MISMATCH, 32'(flood_others), what);
  endtask

  // ---------------------------------------------------------------------------
  // own runs: resets

  // in_flight: 0 none, 1 a read, 2 a write of COEF_INDEX
  // offset: the address phase's edge from m, the first edge that samples the pin at 1
  task automatic fabric_reset_checked(input int offset, input int in_flight);
    longint first_edge;
    longint release_edge;
    longint phase_edge;
    int ids[$];
    result_t result;
    transfer_t transfer;
    logic [31:0] data;
    logic [31:0] index_before;

    if (in_flight == 2) read_reg(ADDR_COEF_INDEX, index_before);
    if (in_flight != 0) begin
      if (in_flight == 2) transfer = make(1'b1, ADDR_COEF_INDEX, 32'h3d, ABORT);
      else transfer = make(1'b0, ADDR_STATUS, 32'd0, ABORT);
      bus_todo.push_back(transfer);
      ids.push_back(transfer.id);
      while (!phase_active) @(negedge clk_fabric);
      // the write is cut while the core has it, so it may land
      if (in_flight == 2) begin
        fabric_cycles(3);
        if (!phase_active) fail("the write ended before the fabric reset");
      end
    end
    before_fabric_edge();
    rst_fabric_n = 1'b0;
    first_edge = fabric_edge + 1;
    release_edge = first_edge + 8;
    phase_edge = release_edge + offset;

    // a data phase running when the reset asserts ends at once with OKAY
    if (in_flight != 0) begin
      bus_wait(ids.pop_front(), result);
      if (result.error || result.addr_edge + result.cycles > first_edge + 1)
        fail($sformatf("data phase cut by a fabric reset at edge %0d ended in cycle %0d with %s", first_edge,
                       result.addr_edge + result.cycles, result.error ? "ERROR" : "OKAY"));
    end

    // a phase while the pin is 0 is let go with OKAY after two wait states and its write is dropped;
    // one at edge m or m + 1 ends with ERROR in cycles m + 3 and m + 4
    if (offset < 0) transfer = make(1'b1, ADDR_BLOCK, 32'h0bad, OKAY);
    else transfer = make(1'b0, ADDR_BLOCK, 32'd0, offset < 2 ? ERROR_LATE : OKAY);
    transfer.at_edge = phase_edge;
    transfer.max_cycles = 12;
    bus_todo.push_back(transfer);
    ids.push_back(transfer.id);
    // the next phase follows at once where the first answer after a phase of the reset is defined
    if (offset == -1 || offset == 0) begin
      transfer = make(1'b0, ADDR_BLOCK, 32'd0, OKAY);
      bus_todo.push_back(transfer);
      ids.push_back(transfer.id);
    end
    while (fabric_edge < release_edge - 2) @(negedge clk_fabric);
    before_fabric_edge();
    rst_fabric_n = 1'b1;
    if (fabric_edge + 1 != release_edge) fail("fabric reset released at the wrong edge");

    bus_wait(ids.pop_front(), result);
    if (offset < 0) begin
      if (result.cycles != 3)
        fail($sformatf("write at edge m - %0d of a fabric reset: data phase of %0d cycles, expected 3", -offset,
                       result.cycles));
    end else if (offset < 2) begin
      if (result.error_edge != release_edge + 3)
        fail($sformatf("read at edge m + %0d of a fabric reset: first ERROR cycle m + %0d, expected m + 3", offset,
                       result.error_edge - release_edge));
    end else if (result.rdata !== 32'h1234)
      fail($sformatf("read at edge m + 2 of a fabric reset returned %h, expected 00001234", result.rdata));
    if (ids.size() > 0) begin
      longint want = release_edge + (offset < 0 ? 2 : 4);
      bus_wait(ids.pop_front(), result);
      if (result.addr_edge != want)
        fail($sformatf("read after the phase at edge m %s %0d sampled at edge m + %0d, expected m + %0d",
                       offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, result.addr_edge - release_edge,
                       want - release_edge));
      if (result.rdata !== 32'h1234)
        fail($sformatf("first read after the fabric reset returned %h, expected 00001234", result.rdata));
    end
    fabric_cycles(2);
    if (offset < 0) check_reg(ADDR_BLOCK, 32'h1234, "BLOCK after a write in a fabric reset");
    if (in_flight == 2) begin
      read_reg(ADDR_COEF_INDEX, data);
      if (data !== index_before && data !== 32'h3d)
        fail($sformatf("COEF_INDEX reads %h after a write cut by a fabric reset, expected %h or 0000003d", data,
                       index_before));
      $display("write cut by a fabric reset %s", data === 32'h3d ? "landed" : "was lost");
      write_reg(ADDR_COEF_INDEX, index_before);
    end
  endtask

  task automatic core_reset_pulse(input longint fall_before_edge, input real length_ns, output longint release_edge);
    while (fabric_edge < fall_before_edge - 1) @(negedge clk_fabric);
    before_fabric_edge();
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    release_edge = fabric_edge + 1;
  endtask

  task automatic after_core_reset(input longint release_edge, input logic early);
    result_t result;
    transfer_t transfer;
    // the release reaches the bank after edge G + 3, or G + 1 with the synchronizers bypassed
    transfer = make(1'b0, ADDR_BLOCK, 32'd0, early ? ERROR_NOW : OKAY);
    transfer.at_edge = release_edge + (early ? 3 : 4) - (test_mode ? 2 : 0);
    bus_do(transfer, result);
    if (!early && result.rdata !== 32'(BLOCK_RESET))
      fail($sformatf("first read after the core reset returned %h, expected %h", result.rdata, BLOCK_RESET));
    reset_stored();
  endtask

  task automatic run_resets();
    logic [STORE_W-1:0] values [COEFS];
    result_t result;
    transfer_t transfer;
    longint release_edge;
    int handshake;

    traffic_on = 1'b1;
    traffic_gap_percent = 10;

    // fabric reset alone, with the core's traffic and registers undisturbed
    random_stored(4000);
    apply_stored(1'b0);
    write_reg(ADDR_BLOCK, 32'h1234);
    write_reg(ADDR_STEP, 32'h0305);
    write_reg(ADDR_LATENCY, 32'h123);
    fabric_reset_checked(-6, 1);
    fabric_reset_checked(-1, 0);
    fabric_reset_checked(0, 0);
    fabric_reset_checked(1, 1);
    fabric_reset_checked(2, 2);
    check_reg(ADDR_BLOCK, 32'h1234, "BLOCK after fabric resets");
    check_reg(ADDR_STEP, 32'h0305, "STEP after fabric resets");
    check_reg(ADDR_LATENCY, 32'h123, "LATENCY after fabric resets");
    check_coefs("coefficients after fabric resets");

    // the handshake's length with the core idle
    transfer = make(1'b0, ADDR_BLOCK, 32'd0, OKAY);
    bus_do(transfer, result);
    handshake = result.cycles;
    $display("FIGURE read_cycles %0d", handshake);

    // core reset alone, swept over every fabric cycle of a read's and a write's handshake
    for (int write = 0; write < 2; write++)
      for (int offset = 0; offset <= handshake + 1; offset++) begin
        longint start;
        write_reg(ADDR_BLOCK, 32'h1234);
        transfer = make(write[0], ADDR_BLOCK, 32'h0abc, EITHER);
        start = fabric_edge + 3;
        transfer.at_edge = start;
        bus_todo.push_back(transfer);
        core_reset_pulse(start + offset, 20.0, release_edge);
        bus_wait(transfer.id, result);
        if (!write && !result.error && result.rdata !== 32'h1234)
          fail($sformatf("read cut by a core reset at offset %0d returned %h", offset, result.rdata));
        if (result.error && result.error_edge > start + offset + 6)
          fail($sformatf("access cut by a core reset at offset %0d ended in cycle %0d", offset, result.error_edge));
        after_core_reset(release_edge, offset % 2 == 0);
        if (offset % 2 == 0) after_core_reset(release_edge + 6, 1'b0);
        check_reg(ADDR_BLOCK, 32'(BLOCK_RESET), $sformatf("BLOCK after a core reset at offset %0d", offset));
      end
    check_reset_values("after core resets");

    // both resets together at the minimum length, from random starts
    for (int trial = 0; trial < 6; trial++) begin
      real start_ns;
      longint release_fabric;
      random_stored(3000);
      apply_stored(1'b0);
      write_reg(ADDR_BLOCK, 32'h0777);
      fabric_cycles($urandom_range(1, 6));
      // a random instant at least 50 ps from every clock edge
      do start_ns = $realtime + 0.01 * $urandom_range(0, 249);
      while (near_edge(start_ns) || near_edge(start_ns + 20.0));
      #(start_ns - $realtime);
      rst_core_n = 1'b0;
      rst_fabric_n = 1'b0;
      #(20.0);
      rst_core_n = 1'b1;
      rst_fabric_n = 1'b1;
      release_fabric = fabric_edge + 1;
      after_core_reset(release_fabric, trial % 2 == 0);
      if (trial % 2 == 0) after_core_reset(release_fabric + 6, 1'b0);
      check_reset_values("after both resets");
    end
    read_coefs(values);
    foreach (values[k])
      if (values[k] !== stored[k]) fail($sformatf("c_%0d after both resets reads %h", k, values[k]));

    // test mode, set and cleared while both resets are held
    traffic_gap_percent = 0;
    both_resets(1'b1);
    after_core_reset(fabric_edge + 1, 1'b1);
    check_reset_values("after both resets in test mode");
    for (int trial = 0; trial < 2; trial++) begin
      write_reg(ADDR_BLOCK, 32'h1234);
      core_reset_pulse(fabric_edge + 4, 20.0, release_edge);
      after_core_reset(release_edge, trial[0]);
      check_reg(ADDR_BLOCK, 32'(BLOCK_RESET), "BLOCK after a core reset in test mode");
    end
    write_reg(ADDR_BLOCK, 32'h1234);
    fabric_reset_test_mode();
    check_reg(ADDR_BLOCK, 32'h1234, "BLOCK after a fabric reset in test mode");
    both_resets(1'b0);
    after_core_reset(fabric_edge + 1, 1'b0);
    check_reset_values("after leaving test mode");
    core_cycles(20);
  endtask

  // both pins low for 20 ns with test_mode changed half-way; returns just before edge G
  task automatic both_resets(input logic mode);
    before_fabric_edge();
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(10.0);
    test_mode = mode;
    #(10.0);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
  endtask

  // the bank leaves a fabric reset at edge m in test mode, and a phase at m is answered normally
  task automatic fabric_reset_test_mode();
    longint release_edge;
    transfer_t transfer;
    result_t result;
    before_fabric_edge();
    rst_fabric_n = 1'b0;
    release_edge = fabric_edge + 9;
    transfer = make(1'b0, ADDR_BLOCK, 32'd0, OKAY);
    transfer.at_edge = release_edge;
    bus_todo.push_back(transfer);
    while (fabric_edge < release_edge - 2) @(negedge clk_fabric);
    before_fabric_edge();
    rst_fabric_n = 1'b1;
    bus_wait(transfer.id, result);
    if (result.rdata !== 32'h1234)
      fail($sformatf("read at edge m of a fabric reset in test mode returned %h, expected 00001234", result.rdata));
  endtask

  function automatic logic near_edge(input real t);
    real core_phase = t - period_ns / 2.0;
    real fabric_phase = t - FABRIC_PHASE_NS;
    real half = period_ns / 2.0;
    core_phase = core_phase - half * $floor(core_phase / half);
    fabric_phase = fabric_phase - FABRIC_NS / 2.0 * $floor(fabric_phase / (FABRIC_NS / 2.0));
    return core_phase < 0.05 || core_phase > half - 0.05 || fabric_phase < 0.05 || fabric_phase > FABRIC_NS / 2.0 - 0.05;
  endfunction

  // ---------------------------------------------------------------------------
  // own runs: control

  task automatic read_counts(output logic [31:0] status, output logic [31:0] updates, output logic [31:0] accepted);
    read_reg(ADDR_STATUS, status);
    read_reg(ADDR_UPDATES, updates);
    read_reg(ADDR_ACCEPTED, accepted);
  endtask

  // accepted errors of an update-free stretch after an apply, decided after the stale window
  function automatic int decided_after(input longint first, input longint last);
    int count = 0;
    foreach (decisions[n]) if (decisions[n] > first && decisions[n] <= last) count++;
    return count;
  endfunction

  task automatic run_control();
    logic [31:0] status;
    logic [31:0] updates;
    logic [31:0] accepted;
    logic [31:0] data;
    logic [31:0] later;
    logic [STORE_W-1:0] values [COEFS];
    result_t result;
    int waited;
    int lo;
    int hi;
    longint read_edge;

    traffic_on = 1'b1;
    traffic_gap_percent = 0;
    standin_loop = 40;

    // freeze, override and apply in mid-block
    write_reg(ADDR_BLOCK, 32'd1000);
    write_reg(ADDR_LATENCY, 32'd100);
    standin_on = 1'b1;
    core_cycles(600);
    read_counts(status, updates, accepted);
    if (status[31:16] == 0 || status[31:16] >= 1000 || updates != 0 || accepted < 32'(status[31:16]) ||
        accepted > 32'(status[31:16]) + 20)
      fail($sformatf("mid-block STATUS %h UPDATES %0d ACCEPTED %0d", status, updates, accepted));
    write_reg(ADDR_CTRL, 32'd1);
    read_reg(ADDR_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("STATUS %h with freeze written", status));
    random_stored(6000);
    apply_stored(1'b1);
    $display("apply committed between edges %0d and %0d", commit_low, commit_high);
    check_coefs("coefficients after the apply");
    read_counts(status, updates, accepted);
    if (status[31:16] !== 16'd0 || status[0] !== 1'b1)
      fail($sformatf("STATUS %h after the apply, expected freeze and no accepted errors", status));
    read_reg(ADDR_DROP_FROZEN, data);
    if (data == 0) fail("no error was dropped as frozen");

    // refused overrides and applies, and indices past the last coefficient
    write_reg(ADDR_CTRL, 32'd2);
    read_reg(ADDR_STATUS, status);
    if (status[0] !== 1'b0 || status[10] !== 1'b1)
      fail($sformatf("STATUS %h after apply without freeze, expected freeze clear and refused", status));
    write_reg(ADDR_COEF_INDEX, 32'd7);
    write_reg(ADDR_COEF_DATA, 32'h2222);
    check_reg(ADDR_COEF_DATA, 32'(stored[7]), "COEF_DATA after a refused override");
    write_reg(ADDR_CTRL, 32'd1);
    write_reg(ADDR_COEF_INDEX, 32'd50);
    write_reg(ADDR_COEF_DATA, 32'h3333);
    check_reg(ADDR_COEF_DATA, 32'd0, "COEF_DATA at index 50");
    write_reg(ADDR_COEF_INDEX, 32'd63);
    check_reg(ADDR_COEF_DATA, 32'd0, "COEF_DATA at index 63");
    check_coefs("coefficients after writes at unused indices");
    standin_stop();
    write_reg(ADDR_CTRL, 32'd5);
    read_reg(ADDR_STATUS, status);
    if (status[15:0] !== 16'h0001) fail($sformatf("STATUS %h after clear with freeze", status));
    foreach (READ_ONLY[r]) if (r > 0) check_reg(READ_ONLY[r], 32'd0, "count after clear");

    // stale window after an apply
    write_reg(ADDR_LATENCY, 32'd400);
    standin_on = 1'b1;
    core_cycles(100);
    random_stored(5000);
    apply_stored(1'b0);
    read_reg(ADDR_STATUS, status);
    if (status[2] !== 1'b1) fail($sformatf("STATUS %h just after an apply, expected the stale window open", status));
    while (core_edge < commit_high + 400 + 40) @(negedge clk_core);
    read_reg(ADDR_STATUS, status);
    if (status[2] !== 1'b0) fail($sformatf("STATUS %h after the stale window, expected it closed", status));
    core_cycles(200);
    standin_stop();
    read_reg(ADDR_ACCEPTED, accepted);
    lo = decided_after(commit_high + 400, core_edge);
    hi = decided_after(commit_low + 400, core_edge);
    if (accepted < lo || accepted > hi)
      fail($sformatf("ACCEPTED %0d after the stale window, expected %0d to %0d", accepted, lo, hi));
    read_reg(ADDR_DROP_STALE, data);
    if (data == 0) fail("no error was dropped as stale");
    $display("stale window: %0d accepted, %0d stale", accepted, data);

    // freeze held off by a busy store; the override after it must stay
    check_data = 1'b0;
    apply_stored(1'b1);
    write_reg(ADDR_CTRL, 32'd5);
    write_reg(ADDR_BLOCK, 32'd1);
    write_reg(ADDR_LATENCY, 32'd2);
    bus_bound = BUSY_BOUND;
    standin_on = 1'b1;
    write_reg(ADDR_CTRL, 32'd0);
    waited = 0;
    // the core takes no access while the store is busy, so busy never reads 1
    begin
      int busy_reads = 0;
      int long_reads = 0;
      repeat (40) begin
        bus_do(make(1'b0, ADDR_STATUS, 32'd0, OKAY), result);
        status = result.rdata;
        if (status[1] === 1'b1) busy_reads++;
        if (result.cycles > IDLE_BOUND) long_reads++;
        core_cycles($urandom_range(0, 40));
      end
      $display("FIGURE status_reads_held_off %0d", long_reads);
      if (busy_reads > 0) fail($sformatf("STATUS read with busy set %0d times of 40 during updates", busy_reads));
    end
    for (int trial = 0; trial < 8; trial++) begin
      logic [31:0] value = 32'(16'($urandom));
      int index = $urandom_range(0, COEFS - 1);
      core_cycles($urandom_range(150, 260));
      bus_do(make(1'b1, ADDR_CTRL, 32'd1, OKAY), result);
      if (result.cycles > IDLE_BOUND) waited++;
      write_reg(ADDR_COEF_INDEX, 32'(index));
      write_reg(ADDR_COEF_DATA, value);
      check_reg(ADDR_COEF_DATA, value, "override after a freeze held off");
      read_counts(status, updates, accepted);
      if (status[1:0] !== 2'b01 || accepted != updates + 32'(status[31:16]))
        fail($sformatf("frozen STATUS %h UPDATES %0d ACCEPTED %0d", status, updates, accepted));
      core_cycles(150);
      check_reg(ADDR_UPDATES, updates, "UPDATES while frozen");
      check_reg(ADDR_COEF_DATA, value, "override while frozen");
      write_reg(ADDR_CTRL, 32'd0);
      core_cycles(300);
      read_reg(ADDR_UPDATES, later);
      if (later <= updates) fail($sformatf("UPDATES stays at %0d after freeze is cleared", later));
    end
    $display("FIGURE freeze_held_off %0d", waited);
    if (waited == 0) fail("no freeze write found the store busy");

    // BLOCK 0 counts as 1, so every accepted error makes its own update
    write_reg(ADDR_CTRL, 32'd1);
    core_cycles(70);
    write_reg(ADDR_CTRL, 32'd5);
    write_reg(ADDR_BLOCK, 32'd0);
    write_reg(ADDR_LATENCY, 32'd2);
    write_reg(ADDR_CTRL, 32'd0);
    core_cycles(600);
    write_reg(ADDR_CTRL, 32'd1);
    core_cycles(70);
    read_counts(status, updates, accepted);
    if (accepted < 5 || updates != accepted || status[31:16] !== 16'd0)
      fail($sformatf("BLOCK 0: UPDATES %0d ACCEPTED %0d STATUS %h, expected one update for each accepted error", updates,
                     accepted, status));

    // BLOCK written below the accepted count starts the update at the next acceptance, not at the write
    begin
      int count;
      write_reg(ADDR_BLOCK, 32'd1000);
      write_reg(ADDR_CTRL, 32'd5);
      write_reg(ADDR_CTRL, 32'd0);
      core_cycles(300);
      write_reg(ADDR_CTRL, 32'd1);
      core_cycles(20);
      read_reg(ADDR_STATUS, status);
      count = int'(status[31:16]);
      if (count < 10) fail($sformatf("only %0d errors accepted before BLOCK is lowered", count));
      write_reg(ADDR_BLOCK, 32'd5);
      core_cycles(70);
      read_counts(status, updates, accepted);
      if (updates != 0 || int'(status[31:16]) != count)
        fail($sformatf("lowering BLOCK alone gives UPDATES %0d and STATUS %h, expected 0 and %0d accepted", updates,
                       status, count));
      write_reg(ADDR_CTRL, 32'd0);
      core_cycles(300);
      write_reg(ADDR_CTRL, 32'd1);
      core_cycles(70);
      read_counts(status, updates, accepted);
      if (updates < 2 || accepted != 32'(count + 1) + 5 * (updates - 1) + 32'(status[31:16]) || status[31:16] >= 5)
        fail($sformatf("BLOCK lowered below %0d: UPDATES %0d ACCEPTED %0d STATUS %h", count, updates, accepted,
                       status));
      $display("BLOCK lowered below %0d accepted errors: %0d updates, %0d accepted", count, updates, accepted);
    end
    write_reg(ADDR_CTRL, 32'd0);
    standin_stop();
    bus_bound = IDLE_BOUND;

    freeze_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // freeze sweep against the reference model

  // core edges before fabric edge n, and the fabric edge's phase in the core cycle
  function automatic longint core_edges_before(input longint n);
    real t = FABRIC_PHASE_NS + FABRIC_NS * real'(n - 1);
    return longint'($floor(t / period_ns + 0.5));
  endfunction

  function automatic int fabric_phase_ps(input longint n);
    real t = FABRIC_PHASE_NS + FABRIC_NS * real'(n - 1);
    return int'(1000.0 * (t - period_ns * $floor(t / period_ns)));
  endfunction

  // core edges from a write's address phase to the edge at which an idle core takes it, by the
  // phase of the address phase's fabric edge; the bus must be idle for 8 cycles before the write
  int take_delay[int];

  // an apply on an idle core is taken at edge C - COEFS - 1, and full-rate traffic shows C exactly
  task automatic calibrate_take();
    result_t result;
    transfer_t transfer;
    longint address_edge;
    longint take;
    int phase;
    for (int trial = 0; trial < 4; trial++) begin
      write_reg(ADDR_CTRL, 32'd1);
      write_reg(ADDR_COEF_INDEX, 32'd0);
      stored[0] = trial[0] ? STORE_ONE : STORE_ONE / 2;
      write_reg(ADDR_COEF_DATA, 32'(stored[0]));
      fabric_cycles(8);
      address_edge = fabric_edge + 2 + ((fabric_edge + trial) % 2);
      pending_set = stored_to_bus(stored);
      pending_low = core_edge + COMMIT_DELAY + 2;
      pending_high = 64'h7fffffffffffffff;
      pending_switched = 1'b0;
      commit_low = pending_low;
      commit_high = 0;
      pending = 1'b1;
      transfer = make(1'b1, ADDR_CTRL, 32'd3, OKAY);
      transfer.at_edge = address_edge;
      transfer.max_cycles = BUSY_BOUND;
      bus_do(transfer, result);
      if (pending) pending_high = result.end_core_edge;
      core_cycles(10);
      if (pending || commit_low != commit_high) begin
        fail($sformatf("apply at fabric edge %0d: commit edge between %0d and %0d, not exact", address_edge,
                       commit_low, commit_high));
        continue;
      end
      take = commit_high - COMMIT_DELAY;
      phase = fabric_phase_ps(address_edge);
      if (take_delay.exists(phase) && take_delay[phase] != int'(take - core_edges_before(address_edge)))
        fail($sformatf("apply at fabric edge %0d taken %0d core edges after it, earlier %0d", address_edge,
                       take - core_edges_before(address_edge), take_delay[phase]));
      take_delay[phase] = int'(take - core_edges_before(address_edge));
      $display("apply at fabric edge %0d (phase %0d ps) taken at core edge %0d, %0d after it", address_edge, phase,
               take, take_delay[phase]);
      write_reg(ADDR_CTRL, 32'd0);
    end
  endtask

  // a fabric edge from which a write reaches an idle core at core edge base + line, for line in
  // [low, high] and base at least earliest; base is moved to fit when movable
  task automatic plan_write(input longint from_edge, input int low, input int high, inout longint base,
                            input logic movable, input longint earliest, output longint address_edge);
    address_edge = 0;
    for (longint n = from_edge; n < from_edge + 400; n++) begin
      int phase = fabric_phase_ps(n);
      longint take;
      if (!take_delay.exists(phase)) continue;
      take = core_edges_before(n) + take_delay[phase];
      if (movable) begin
        if (take - low < earliest) continue;
        base = take - low;
      end
      if (take - base >= low && take - base <= high) begin
        address_edge = n;
        return;
      end
    end
    fail($sformatf("no fabric edge from %0d reaches core lines %0d to %0d", from_edge, low, high));
  endtask

  task automatic freeze_sweep();
    logic ok;
    int episodes;
    int held = 0;
    result_t result;
    longint release_edge;

    // a core reset gives a known set for the calibration
    traffic_on = 1'b0;
    core_cycles(10);
    core_reset_pulse(fabric_edge + 2, 20.0, release_edge);
    after_core_reset(release_edge, 1'b0);
    traffic_on = 1'b1;
    traffic_gap_percent = 0;
    check_data = 1'b1;
    calibrate_take();
    check_data = 1'b0;
    traffic_on = 1'b0;

    sweep_lines[0] = '0;
    $readmemh("tests/cases/freeze_sweep/sweep.hex", sweep_lines);
    episodes = int'(sweep_lines[0]);
    if (episodes < 1 || episodes > EPISODES) begin
      fail($sformatf("sweep.hex holds %0d episodes", episodes));
      return;
    end
    load_case("freeze_sweep", episodes, ok);
    if (!ok) return;
    for (int episode = 0; episode < episodes; episode++) begin
      logic [63:0] line = sweep_lines[episode + 1];
      int offer = int'(line[15:0]);
      longint freeze_edge;
      longint unfreeze_edge;
      longint base;
      transfer_t transfer;

      // each episode starts from a core reset and the case's STEP, BLOCK and LATENCY
      core_cycles(10);
      core_reset_pulse(fabric_edge + 2, 20.0, release_edge);
      after_core_reset(release_edge, 1'b0);
      write_reg(ADDR_STEP, params[1]);
      write_reg(ADDR_BLOCK, params[2]);
      write_reg(ADDR_LATENCY, params[3]);
      fabric_cycles(8);

      // the freeze reaches the core at line offer exactly, and the clear in the pause
      plan_write(fabric_edge + 2, offer, offer, base, 1'b1, core_edge + 4, freeze_edge);
      case_base = base;
      expect_base = episode * int'(params[4]);
      standin_global = 0;
      standin_count = 0;
      eq_count = 0;
      case_mode = 1'b1;
      transfer = make(1'b1, ADDR_CTRL, 32'd1, OKAY);
      transfer.at_edge = freeze_edge;
      transfer.max_cycles = BUSY_BOUND;
      bus_do(transfer, result);
      if (result.cycles > IDLE_BOUND) held++;
      fabric_cycles(8);
      plan_write(fabric_edge + 2, int'(line[31:16]), int'(line[47:32]), base, 1'b0, 0, unfreeze_edge);
      transfer = make(1'b1, ADDR_CTRL, 32'd0, OKAY);
      transfer.at_edge = unfreeze_edge;
      bus_do(transfer, result);
      $display("episode %0d: freeze offered at line %0d (modelled take %0d), clear at line %0d", episode, offer,
               line[63:48], core_edges_before(unfreeze_edge) + take_delay[fabric_phase_ps(unfreeze_edge)] - base);

      while (core_edge < case_base + case_lines + longint'(params[6])) @(negedge clk_core);
      case_mode = 1'b0;
      check_final(episode * FINAL_WORDS, $sformatf("freeze at line %0d", offer));
      if (eq_count != int'(params[4])) fail($sformatf("%0d valid blocks, expected %0d", eq_count, params[4]));
      if (standin_global != int'(params[5]))
        fail($sformatf("%0d captures seen, target.hex has %0d", standin_global, params[5]));
    end
    expect_base = 0;
    $display("FIGURE freeze_after_block_held_off %0d", held);
    if (held == 0) fail("no freeze of the sweep waited on a running update");
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    #(200000.0);
    $display("BENCH MISMATCH watchdog expired");
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    reset_stored();
    set_now = reset_set();

    // both resets for 30 ns with both clocks running; the pins fall before the first edge so that
    // the synchronizers reset at once in every simulator
    #(0.1);
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    #(30.03);
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
    powerup = 1'b0;
    fabric_cycles(8);
    bus_check = 1'b1;
    check_stream = 1'b1;
    check_data = case_name == "";

    if (case_name != "") play_case();
    else
      case (test_name)
        "ahb": run_ahb();
        "resets": run_resets();
        "control": run_control();
        default: fail($sformatf("unknown run %s%s", case_name, test_name));
      endcase

    traffic_on = 1'b0;
    core_cycles(20);
    // the hold of eq_data through a core reset must have been checked where the run has one
    if ((case_name == "core_reset" || test_name == "resets") && hold_reset_cycles == 0)
      fail("eq_data was never checked through a core reset");
    $display("run %s%s: %0d valid blocks, %0d mismatches", case_name, test_name, eq_count, errors);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d mismatches", errors);
    end
    $finish;
  end

endmodule
