// =============================================================================
// pcr_regs.sv    AXI4-Lite control and status registers
// =============================================================================

module pcr_regs #(
  parameter int FFT_POINTS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  input  logic        core_reset,
  input  logic        ev_tile,
  input  logic        ev_result,
  input  logic        ev_error,
  input  logic        ev_bist,
  input  logic        st_busy,
  input  logic        st_bist_busy,
  input  logic        st_bist_done,
  input  logic        st_bist_fail,
  input  logic [63:0] last_record,
  input  logic [11:0] bist_map,
  input  logic [31:0] bist_addr_word,

  output logic        hold,
  output logic [1:0]  bist_order,
  output logic        bist_cmd
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [3:0] REG_ID           = 4'd0;
  localparam logic [3:0] REG_CTRL         = 4'd1;
  localparam logic [3:0] REG_CMD          = 4'd2;
  localparam logic [3:0] REG_STATUS       = 4'd3;
  localparam logic [3:0] REG_IRQ_STATUS   = 4'd4;
  localparam logic [3:0] REG_TILE_COUNT   = 4'd5;
  localparam logic [3:0] REG_RESULT_COUNT = 4'd6;
  localparam logic [3:0] REG_ERROR_COUNT  = 4'd7;
  localparam logic [3:0] REG_RESULT_LO    = 4'd8;
  localparam logic [3:0] REG_RESULT_HI    = 4'd9;
  localparam logic [3:0] REG_BIST_MAP     = 4'd10;
  localparam logic [3:0] REG_BIST_ADDR    = 4'd11;
  localparam logic [3:0] REG_LATENCY      = 4'd12;

  localparam logic [23:0] ID_DEVICE      = 24'h50_4352;
  localparam logic [3:0]  BASE_REVISION  = 4'd4;
  localparam logic [3:0]  METAL_REVISION = 4'd0;
  localparam logic [31:0] LATENCY_VALUE  = 32'(pcr_pkg::latency_of(FFT_POINTS));

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  function automatic logic mapped(input logic [11:0] address);
    return address[11:6] == '0 && address[1:0] == 2'b00 && address[5:2] <= REG_LATENCY;
  endfunction

  function automatic logic core_side(input logic [3:0] index);
    return index == REG_CMD || index == REG_RESULT_LO || index == REG_RESULT_HI ||
           index == REG_BIST_MAP || index == REG_BIST_ADDR;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-domain inputs
  // ---------------------------------------------------------------------------

  // Every event level lasts two clk cycles, which is exactly one bus cycle,
  // so each high sample is one event whatever the phase of the divider.
  logic tile_q;
  logic result_q;
  logic error_q;
  logic bist_q;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tile_q   <= 1'b0;
      result_q <= 1'b0;
      error_q  <= 1'b0;
      bist_q   <= 1'b0;
    end else begin
      tile_q   <= ev_tile;
      result_q <= ev_result;
      error_q  <= ev_error;
      bist_q   <= ev_bist;
    end

  // ---------------------------------------------------------------------------
  // Handshake clock gate
  // ---------------------------------------------------------------------------

  logic write_strobe_q;
  logic ar_held;
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_take;
  logic r_take;
  logic reset_exit;
  logic bus_enable;
  logic bus_clk;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign b_take  = s_axi_bvalid & s_axi_bready;
  assign r_take  = s_axi_rvalid & s_axi_rready;

  // The readies leave reset low and rise on the first edge after it, with no
  // request to open the gate. Out of reset, arready is low only while a read
  // is held or answered, so this term is high exactly until that edge, and it
  // stands for all three readies because they leave reset together.
  assign reset_exit = ~s_axi_arready & ~ar_held & ~s_axi_rvalid;

  assign bus_enable = aw_take | w_take | ar_take | b_take | r_take
                    | write_strobe_q | ar_held | reset_exit;

  pcr_clock_gate u_bus_gate (
    .clk     (clk),
    .en      (bus_enable),
    .test_en (test_mode),
    .gclk    (bus_clk)
  );

  pcr_observe u_bus_observe (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bus_enable),
    .q     ()
  );

  // ---------------------------------------------------------------------------
  // Write channels
  // ---------------------------------------------------------------------------

  logic        aw_held;
  logic        w_held;
  logic [3:0]  aw_index;
  logic        aw_mapped;
  logic [5:0]  w_data_q;
  logic        w_byte0_q;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        write_error;

  assign aw_held_next = write_strobe_q ? 1'b0 : (aw_held | aw_take);
  assign w_held_next  = write_strobe_q ? 1'b0 : (w_held | w_take);
  assign bvalid_next  = write_strobe_q | (s_axi_bvalid & ~s_axi_bready);

  // core_reset is used unregistered, so that a core-side write answered OKAY
  // always reaches a core that is out of reset. The path is timed at clk.
  assign write_error = ~aw_mapped | (core_side(aw_index) & core_reset);

  always_ff @(posedge bus_clk or negedge rst_n)
    if (!rst_n) begin
      aw_held        <= 1'b0;
      w_held         <= 1'b0;
      aw_index       <= '0;
      aw_mapped      <= 1'b0;
      w_data_q       <= '0;
      w_byte0_q      <= 1'b0;
      write_strobe_q <= 1'b0;
      s_axi_awready  <= 1'b0;
      s_axi_wready   <= 1'b0;
      s_axi_bvalid   <= 1'b0;
      s_axi_bresp    <= RESP_OKAY;
    end else begin
      aw_held        <= aw_held_next;
      w_held         <= w_held_next;
      write_strobe_q <= aw_held_next & w_held_next;
      s_axi_awready  <= ~aw_held_next & ~bvalid_next;
      s_axi_wready   <= ~w_held_next & ~bvalid_next;
      s_axi_bvalid   <= bvalid_next;
      if (aw_take) begin
        aw_index  <= s_axi_awaddr[5:2];
        aw_mapped <= mapped(s_axi_awaddr);
      end
      if (w_take) begin
        w_data_q  <= s_axi_wdata[5:0];
        w_byte0_q <= s_axi_wstrb[0];
      end
      if (write_strobe_q)
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
    end

  // ---------------------------------------------------------------------------
  // Read channels
  // ---------------------------------------------------------------------------

  logic [3:0]  ar_index;
  logic        ar_mapped;
  logic        read_lo_q;
  logic        rvalid_next;
  logic        read_error;
  logic [31:0] read_value;

  assign rvalid_next = ar_held | (s_axi_rvalid & ~s_axi_rready);
  assign read_error  = ~ar_mapped | (core_side(ar_index) & core_reset);

  always_ff @(posedge bus_clk or negedge rst_n)
    if (!rst_n) begin
      ar_held       <= 1'b0;
      ar_index      <= '0;
      ar_mapped     <= 1'b0;
      read_lo_q     <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      ar_held       <= ar_take;
      read_lo_q     <= ar_take & (s_axi_araddr == 12'h020);
      s_axi_arready <= ~ar_take & ~rvalid_next;
      s_axi_rvalid  <= rvalid_next;
      if (ar_take) begin
        ar_index  <= s_axi_araddr[5:2];
        ar_mapped <= mapped(s_axi_araddr);
      end
    end

  // read data register
  logic read_clk;

  pcr_clock_gate u_read_gate (
    .clk     (clk),
    .en      (ar_held),
    .test_en (test_mode),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n)
    if (!rst_n) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_rdata <= read_error ? '0 : read_value;
      s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end

  // ---------------------------------------------------------------------------
  // Register file clock gate
  // ---------------------------------------------------------------------------

  logic file_clk;

  pcr_clock_gate u_file_gate (
    .clk     (clk),
    .en      (write_strobe_q | read_lo_q | tile_q | result_q | error_q | bist_q | bist_cmd),
    .test_en (test_mode),
    .gclk    (file_clk)
  );

  // ---------------------------------------------------------------------------
  // Write decode
  // ---------------------------------------------------------------------------

  logic write_ok;
  logic write_ctrl;
  logic write_irq_status;
  logic write_cmd;
  logic clear_tile;
  logic clear_result;
  logic clear_error;

  assign write_ok         = write_strobe_q & ~write_error;
  assign write_ctrl       = write_ok & w_byte0_q & (aw_index == REG_CTRL);
  assign write_irq_status = write_ok & w_byte0_q & (aw_index == REG_IRQ_STATUS);
  assign write_cmd        = write_ok & w_byte0_q & (aw_index == REG_CMD) & w_data_q[0];
  assign clear_tile       = write_ok & (aw_index == REG_TILE_COUNT);
  assign clear_result     = write_ok & (aw_index == REG_RESULT_COUNT);
  assign clear_error      = write_ok & (aw_index == REG_ERROR_COUNT);

  // ---------------------------------------------------------------------------
  // Control and interrupt
  // ---------------------------------------------------------------------------

  logic       irq_result_en;
  logic       irq_bist_en;
  logic       irq_error_en;
  logic [5:0] ctrl_value;
  logic [5:0] ctrl_next;
  logic [2:0] irq_status;
  logic [2:0] irq_status_next;
  logic       read_result_lo;

  assign ctrl_value = {bist_order, irq_error_en, irq_bist_en, irq_result_en, hold};
  assign ctrl_next  = write_ctrl ? w_data_q : ctrl_value;

  // An event in the cycle of a clearing write sets its bit again, so it is not lost.
  assign irq_status_next = (irq_status & ~(write_irq_status ? w_data_q[2:0] : 3'b000)) |
                           {error_q, bist_q, result_q};

  always_ff @(posedge file_clk or negedge rst_n)
    if (!rst_n) begin
      hold          <= 1'b0;
      irq_result_en <= 1'b0;
      irq_bist_en   <= 1'b0;
      irq_error_en  <= 1'b0;
      bist_order    <= 2'd0;
      irq_status    <= '0;
      irq           <= 1'b0;
      bist_cmd      <= 1'b0;
    end else begin
      hold          <= ctrl_next[0];
      irq_result_en <= ctrl_next[1];
      irq_bist_en   <= ctrl_next[2];
      irq_error_en  <= ctrl_next[3];
      bist_order    <= ctrl_next[5:4];
      irq_status    <= irq_status_next;
      irq           <= |(irq_status_next & ctrl_next[3:1]);
      bist_cmd      <= write_cmd;
    end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // A clearing write and an event in one cycle leave the count at one. The
  // clear selects after the adder because core_reset reaches it through the
  // write decode on a core clock path.
  logic [31:0] tile_count;
  logic [31:0] result_count;
  logic [31:0] error_count;

  always_ff @(posedge file_clk or negedge rst_n)
    if (!rst_n) begin
      tile_count   <= '0;
      result_count <= '0;
      error_count  <= '0;
    end else begin
      tile_count   <= clear_tile ? 32'(tile_q) : tile_count + 32'(tile_q);
      result_count <= clear_result ? 32'(result_q) : result_count + 32'(result_q);
      error_count  <= clear_error ? 32'(error_q) : error_count + 32'(error_q);
    end

  // ---------------------------------------------------------------------------
  // Result high word
  // ---------------------------------------------------------------------------

  logic [31:0] result_hi;

  assign read_result_lo = read_lo_q & ~core_reset;

  always_ff @(posedge file_clk or negedge rst_n)
    if (!rst_n)
      result_hi <= '0;
    else if (read_result_lo)
      result_hi <= last_record[63:32];

  // ---------------------------------------------------------------------------
  // Metal revision
  // ---------------------------------------------------------------------------

  // Each bit comes from a tie cell of its own that the layout places beside a
  // spare tie cell of the other value, so a metal change alone can move it.
  logic [3:0] metal_revision;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_metal_revision
    pcr_tie #(.VALUE(METAL_REVISION[bit_index])) u_tie (
      .z (metal_revision[bit_index])
    );
  end

  // ---------------------------------------------------------------------------
  // Read multiplexer
  // ---------------------------------------------------------------------------

  logic [4:0] status_value;

  assign status_value = core_reset ? 5'b10000 : {1'b0, st_bist_fail, st_bist_done, st_bist_busy, st_busy};

  always_comb
    case (ar_index)
      REG_ID:           read_value = {ID_DEVICE, BASE_REVISION, metal_revision};
      REG_CTRL:         read_value = {26'd0, ctrl_value};
      REG_STATUS:       read_value = {27'd0, status_value};
      REG_IRQ_STATUS:   read_value = {29'd0, irq_status};
      REG_TILE_COUNT:   read_value = tile_count;
      REG_RESULT_COUNT: read_value = result_count;
      REG_ERROR_COUNT:  read_value = error_count;
      REG_RESULT_LO:    read_value = last_record[31:0];
      REG_RESULT_HI:    read_value = result_hi;
      REG_BIST_MAP:     read_value = {20'd0, bist_map};
      REG_BIST_ADDR:    read_value = bist_addr_word;
      REG_LATENCY:      read_value = LATENCY_VALUE;
      default:          read_value = '0;
    endcase

endmodule
