// =============================================================================
// bist_tb.sv    memory BIST through the ports and registers
// =============================================================================

`timescale 1ns/1ps

module bist_tb;

  import sram_fault_reference::*;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          CORE_RESET_MIN    = 16;
  localparam longint      BIST_LIMIT        = 12000;
  localparam int          POLL_CYCLES       = 256;
  localparam int          BUS_TIMEOUT       = 64;
  localparam longint      WATCHDOG_CYCLES   = 80000;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_CMD          = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_STATUS   = 12'h010;
  localparam logic [11:0] ADDR_BIST_MAP     = 12'h028;
  localparam logic [11:0] ADDR_BIST_ADDR    = 12'h02C;

  localparam logic [23:0] ID_DEVICE         = 24'h50_4352;
  localparam logic [3:0]  ID_BASE_REVISION  = 4'd4;
  localparam logic [3:0]  ID_METAL_REVISION = 4'd0;
  localparam logic [31:0] CTRL_IRQ_BIST     = 32'h04;
  localparam logic [31:0] STATUS_BUSY       = 32'h01;
  localparam logic [31:0] STATUS_BIST_BUSY  = 32'h02;
  localparam logic [31:0] STATUS_BIST_DONE  = 32'h04;
  localparam logic [31:0] STATUS_BIST_FAIL  = 32'h08;
  localparam logic [31:0] IRQ_BIST          = 32'h02;
  localparam logic [1:0]  RESP_OKAY         = 2'b00;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        clk           = 1'b0;
  logic        rst_n         = 1'b0;
  logic        px_valid      = 1'b0;
  logic        px_ready;
  logic [23:0] px_data       = '0;
  logic        px_last       = 1'b0;
  logic        res_valid;
  logic [63:0] res_data;
  logic        s_axi_aclk    = 1'b0;
  logic        s_axi_aresetn = 1'b0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr  = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready  = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr  = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready  = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [8:0]  scan_in       = '0;
  logic [8:0]  scan_out;
  logic        bist_start    = 1'b0;
  logic        bist_done;
  logic        bist_fail;

  toyon_pcr dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .px_valid      (px_valid),
    .px_ready      (px_ready),
    .px_data       (px_data),
    .px_last       (px_last),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .s_axi_aclk    (s_axi_aclk),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real    period_ns  = 7.299;
  real    high_ns    = 3.649;
  real    low_ns     = 3.650;
  real    quarter_ns = 1.824;
  bit     clocks_set = 1'b0;
  longint cycle      = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns    = $floor(period_ns * 500.0) / 1000.0;
    low_ns     = period_ns - high_ns;
    quarter_ns = $floor(period_ns * 250.0) / 1000.0;
    clocks_set = 1'b1;
  end

  // s_axi_aclk rises with every second rising edge of clk, in the same time
  // step, as the divider outside the block makes it.
  initial begin
    wait (clocks_set);
    forever begin
      #(low_ns);
      cycle      = cycle + 1;
      clk        = 1'b1;
      s_axi_aclk = cycle[0];
      #(high_ns);
      clk = 1'b0;
    end
  end

  // ===========================================================================
  // Errors
  // ===========================================================================

  int errors = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // bist_fail only with bist_done
  int fail_alone = 0;

  always @(negedge clk) begin
    if (rst_n === 1'b1 && bist_done !== 1'b1 && bist_fail !== 1'b0) begin
      if (fail_alone < 4)
        fail($sformatf("bist_fail %b while bist_done is %b", bist_fail, bist_done));
      fail_alone = fail_alone + 1;
    end
  end

  initial begin
    wait (clocks_set);
    while (cycle < WATCHDOG_CYCLES)
      @(posedge clk);
    $display("ERROR watchdog after %0d cycles", cycle);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // ===========================================================================
  // Bus master
  // ===========================================================================

  // Signals change half a core period after a rising bus edge, and ready or
  // valid is read a quarter period later, so the next bus edge takes the
  // value that was read.
  task automatic bus_step();
    @(posedge s_axi_aclk);
    #(high_ns);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    int waited;

    bus_step();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr  = address;
    s_axi_wvalid  = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    address_done  = 1'b0;
    data_done     = 1'b0;
    waited        = 0;
    while (!(address_done && data_done) && waited < BUS_TIMEOUT) begin
      #(quarter_ns);
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      bus_step();
      if (address_done)
        s_axi_awvalid = 1'b0;
      if (data_done)
        s_axi_wvalid = 1'b0;
      waited++;
    end
    s_axi_awaddr = '0;
    s_axi_wdata  = '0;
    s_axi_wstrb  = '0;

    s_axi_bready = 1'b1;
    #(quarter_ns);
    while (s_axi_bvalid !== 1'b1 && waited < BUS_TIMEOUT) begin
      bus_step();
      #(quarter_ns);
      waited++;
    end
    if (waited >= BUS_TIMEOUT)
      fail($sformatf("write of %h to %h timed out", data, address));
    else if (s_axi_bresp !== RESP_OKAY)
      fail($sformatf("write of %h to %h answered %b", data, address, s_axi_bresp));
    bus_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited;

    bus_step();
    s_axi_arvalid = 1'b1;
    s_axi_araddr  = address;
    waited        = 0;
    #(quarter_ns);
    while (s_axi_arready !== 1'b1 && waited < BUS_TIMEOUT) begin
      bus_step();
      #(quarter_ns);
      waited++;
    end
    bus_step();
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;

    s_axi_rready = 1'b1;
    #(quarter_ns);
    while (s_axi_rvalid !== 1'b1 && waited < BUS_TIMEOUT) begin
      bus_step();
      #(quarter_ns);
      waited++;
    end
    data = s_axi_rdata;
    if (waited >= BUS_TIMEOUT)
      fail($sformatf("read of %h timed out", address));
    else if (s_axi_rresp !== RESP_OKAY)
      fail($sformatf("read of %h answered %b", address, s_axi_rresp));
    bus_step();
    s_axi_rready = 1'b0;
  endtask

  // ===========================================================================
  // One BIST run
  // ===========================================================================

  // Requests alternate between the CMD register and the bist_start pin.
  task automatic run_bist(input int order, input bit by_pin);
    bit          expect_fail;
    logic [11:0] expect_map;
    int          expect_address;
    int          expect_bank;
    int          expect_element;
    bit          tie;
    logic [31:0] expect_word;
    logic [31:0] status;
    logic [31:0] map;
    logic [31:0] address;
    logic [31:0] pending;
    longint      requested;
    int          polls;

    expected(order, expect_fail, expect_map, expect_address, expect_bank, expect_element, tie);
    expect_word = address_word(expect_fail, expect_bank, expect_address);

    axi_write(ADDR_CTRL, CTRL_IRQ_BIST | (32'(order) << 4));
    requested = cycle;
    if (by_pin) begin
      @(negedge clk);
      bist_start = 1'b1;
      repeat (4) @(negedge clk);
      bist_start = 1'b0;
    end else begin
      axi_write(ADDR_CMD, 32'h1);
    end

    fork
      begin : done_watch
        @(posedge bist_done);
        $display("CYCLES order %0d: bist_done %0d clk cycles after the request", order, cycle - requested);
      end
    join_none

    // the first poll falls inside the test, after the request cleared the
    // last result
    status = '0;
    polls  = 0;
    while ((status & STATUS_BIST_DONE) == '0 && cycle < requested + BIST_LIMIT) begin
      repeat (POLL_CYCLES) @(posedge clk);
      axi_read(ADDR_STATUS, status);
      if (polls == 0 && (status & (STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL)) !== STATUS_BIST_BUSY)
        fail($sformatf("order %0d: STATUS %h during BIST, expected BIST_BUSY alone of the BIST bits", order, status));
      if ((status & (STATUS_BIST_DONE | STATUS_BIST_FAIL)) === STATUS_BIST_FAIL)
        fail($sformatf("order %0d: STATUS %h, BIST_FAIL without BIST_DONE", order, status));
      polls = polls + 1;
    end
    axi_read(ADDR_BIST_MAP, map);
    axi_read(ADDR_BIST_ADDR, address);
    axi_read(ADDR_IRQ_STATUS, pending);

    $display("RESULT order %0d %s fault %s: STATUS %02h BIST_MAP %03h BIST_ADDR %08h, expected BIST_FAIL %b BIST_MAP %03h BIST_ADDR %08h",
             order, by_pin ? "pin" : "register", describe(), status[7:0], map[11:0], address,
             expect_fail, expect_map, expect_word);

    if ((status & STATUS_BIST_DONE) == '0)
      fail($sformatf("order %0d: BIST_DONE not set %0d cycles after the request", order, BIST_LIMIT));
    if ((status & (STATUS_BUSY | STATUS_BIST_BUSY)) != '0)
      fail($sformatf("order %0d: STATUS %h busy after BIST", order, status));
    if (((status & STATUS_BIST_FAIL) != '0) !== expect_fail)
      fail($sformatf("order %0d: BIST_FAIL %b, expected %b", order, (status & STATUS_BIST_FAIL) != '0, expect_fail));
    if (map !== {20'd0, expect_map})
      fail($sformatf("order %0d: BIST_MAP %h, expected %h", order, map, expect_map));
    if (address !== expect_word)
      fail($sformatf("order %0d: BIST_ADDR %h, expected %h", order, address, expect_word));
    if (bist_done !== 1'b1 || bist_fail !== expect_fail)
      fail($sformatf("order %0d: bist_done %b bist_fail %b, expected bist_done 1 bist_fail %b", order, bist_done,
                     bist_fail, expect_fail));
    if (pending !== IRQ_BIST || irq !== 1'b1)
      fail($sformatf("order %0d: IRQ_STATUS %h irq %b after BIST", order, pending, irq));
    axi_write(ADDR_IRQ_STATUS, IRQ_BIST);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  string       orders = "0";
  logic [31:0] value;

  initial begin
    read_plusargs();
    void'($value$plusargs("orders=%s", orders));
    $display("fault %s, orders %s", describe(), orders);

    wait (clocks_set);
    repeat (CORE_RESET_MIN + 4) @(posedge clk);
    #(quarter_ns);
    rst_n         = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (8) @(posedge clk);

    axi_read(ADDR_ID, value);
    if (value[31:8] !== ID_DEVICE)
      fail($sformatf("ID device %h, expected %h", value[31:8], ID_DEVICE));
    if (value[7:4] !== ID_BASE_REVISION)
      fail($sformatf("ID base revision %h, expected %h", value[7:4], ID_BASE_REVISION));
    if (value[3:0] !== ID_METAL_REVISION)
      fail($sformatf("ID metal revision %h, expected %h", value[3:0], ID_METAL_REVISION));

    for (int index = 0; index < orders.len(); index++) begin
      string digit;
      digit = orders.substr(index, index);
      run_bist(digit.atoi(), index % 2 == 1);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
