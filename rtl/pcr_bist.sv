// =============================================================================
// pcr_bist.sv    March C- memory BIST controller
// =============================================================================

module pcr_bist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            clk_en,
  input  logic            start,
  input  logic [1:0]      order,
  output logic            done,
  output logic            busy,
  output logic [2:0]      bist_en,
  output logic [2:0]      bist_men,
  output logic [2:0]      bist_ren,
  output logic [2:0]      bist_wen,
  output logic [2:0][7:0] bist_addr,
  output logic [2:0]      bist_data,
  input  logic [2:0][3:0] bist_error,
  output logic            fail,
  output logic [11:0]     fail_map,
  output logic [7:0]      fail_addr,
  output logic [3:0]      fail_bank,
  output logic            fail_valid
);

  // Cycles from a read request to its error pulse. pcr_sram_bank registers the
  // request, reads the macro, captures A_DOUT and registers the compare, so
  // pcr_banks must pass the BIST bus through without a register.
  localparam int ERR_LAT = 4;

  localparam logic [1:0] ORDER_LINEAR     = 2'd0;
  localparam logic [1:0] ORDER_COMPLEMENT = 2'd1;
  localparam logic [1:0] ORDER_GRAY       = 2'd2;

  // ---------------------------------------------------------------------------
  // Unit clock gate
  // ---------------------------------------------------------------------------

  logic busy_q;
  logic gclk;

  pcr_clock_gate u_gate (
    .clk     (clk),
    .en      (clk_en | busy_q),
    .test_en (test_mode),
    .gclk    (gclk)
  );

  // ---------------------------------------------------------------------------
  // Address order
  // ---------------------------------------------------------------------------

  // The complement order stresses the address decoder and the Gray order
  // changes one address bit per step ("A new system for BIST architecture
  // generation for embedded memories in SoCs", section I).
  function automatic logic [7:0] order_address(input logic [7:0] step, input logic [1:0] mode);
    case (mode)
      ORDER_COMPLEMENT: return step[0] ? ~{1'b0, step[7:1]} : {1'b0, step[7:1]};
      ORDER_GRAY:       return step ^ {1'b0, step[7:1]};
      default:          return step;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // March C- sequence
  // ---------------------------------------------------------------------------

  // Elements: M0 up(w0), M1 up(r0,w1), M2 up(r1,w0), M3 down(r0,w1),
  // M4 down(r1,w0), M5 up(r0).
  typedef enum logic [2:0] {
    S_IDLE,
    S_RISE,
    S_SETTLE,
    S_RUN,
    S_FALL,
    S_CHANGE,
    S_GAP,
    S_DRAIN
  } state_t;

  state_t     state;
  logic [1:0] buffer;
  logic [1:0] order_q;
  logic [2:0] element;
  logic       second;
  logic [7:0] count;
  logic       last_issued;

  logic       two_ops;
  logic       op_write;
  logic       op_data;
  logic       op_down;
  logic [7:0] op_address;
  logic       op_last;
  logic       issue;

  assign two_ops    = element != 3'd0 && element != 3'd5;
  assign op_write   = element == 3'd0 || second;
  assign op_data    = op_write ? element[0] : ~element[0];
  assign op_down    = element == 3'd3 || element == 3'd4;
  assign op_address = order_address(op_down ? ~count : count, order_q);
  assign op_last    = element == 3'd5 && count == 8'd255;
  assign issue      = state == S_SETTLE || (state == S_RUN && !last_issued);

  // ---------------------------------------------------------------------------
  // Sequencer and wrapper bus registers
  // ---------------------------------------------------------------------------

  logic [2:0] en_q;
  logic       men_q;
  logic       ren_q;
  logic       wen_q;
  logic       data_q;
  logic [7:0] addr_q;

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      state       <= S_IDLE;
      buffer      <= 2'd0;
      order_q     <= ORDER_LINEAR;
      element     <= 3'd0;
      second      <= 1'b0;
      count       <= 8'd0;
      last_issued <= 1'b0;
      busy_q      <= 1'b0;
      done        <= 1'b0;
      en_q        <= 3'b000;
    end else begin
      case (state)
        S_IDLE:
          if (start) begin
            state   <= S_RISE;
            buffer  <= 2'd0;
            order_q <= order;
            busy_q  <= 1'b1;
            done    <= 1'b0;
            en_q    <= 3'b001;
          end
        S_RISE: begin
          state       <= S_SETTLE;
          element     <= 3'd0;
          second      <= 1'b0;
          count       <= 8'd0;
          last_issued <= 1'b0;
        end
        S_SETTLE:
          state <= S_RUN;
        S_RUN:
          if (last_issued)
            state <= S_FALL;
        S_FALL: begin
          state <= S_CHANGE;
          en_q  <= 3'b000;
        end
        S_CHANGE:
          state <= S_GAP;
        // Buffers run in series and the four banks of a buffer in parallel,
        // so no more than four macros are active in a cycle.
        S_GAP:
          if (buffer == 2'd2) begin
            state <= S_DRAIN;
            count <= 8'(ERR_LAT - 4);
          end else begin
            state  <= S_RISE;
            buffer <= buffer + 2'd1;
            en_q   <= 3'b010 << buffer;
          end
        S_DRAIN:
          if (count == 8'd0) begin
            state  <= S_IDLE;
            busy_q <= 1'b0;
            done   <= 1'b1;
          end else begin
            count <= count - 8'd1;
          end
        default:
          state <= S_IDLE;
      endcase

      if (issue) begin
        last_issued <= op_last;
        if (two_ops && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          count  <= count + 8'd1;
          if (count == 8'd255)
            element <= element + 3'd1;
        end
      end
    end

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      men_q  <= 1'b0;
      ren_q  <= 1'b0;
      wen_q  <= 1'b0;
      data_q <= 1'b0;
      addr_q <= '0;
    end else begin
      men_q  <= issue;
      ren_q  <= issue & ~op_write;
      wen_q  <= issue & op_write;
      data_q <= issue & op_data;
      addr_q <= issue ? op_address : 8'd0;
    end

  assign busy = busy_q;

  always_comb
    for (int b = 0; b < 3; b++) begin
      bist_en[b]   = en_q[b];
      bist_men[b]  = men_q & en_q[b];
      bist_ren[b]  = ren_q & en_q[b];
      bist_wen[b]  = wen_q & en_q[b];
      bist_data[b] = data_q & en_q[b];
      bist_addr[b] = addr_q & {8{en_q[b]}};
    end

  // ---------------------------------------------------------------------------
  // Fail map and first failing address
  // ---------------------------------------------------------------------------

  logic [ERR_LAT-1:0][7:0] addr_pipe;
  logic [11:0]             errors;
  logic [3:0]              first_bank;

  assign errors = bist_error;

  always_comb begin
    first_bank = 4'd0;
    for (int bank = 11; bank >= 0; bank--)
      if (errors[bank])
        first_bank = 4'(bank);
  end

  always_ff @(posedge gclk or negedge rst_n)
    if (!rst_n) begin
      addr_pipe  <= '0;
      fail_map   <= '0;
      fail_addr  <= '0;
      fail_bank  <= '0;
      fail_valid <= 1'b0;
    end else begin
      addr_pipe <= {addr_pipe[ERR_LAT-2:0], addr_q};
      if (state == S_IDLE && start) begin
        fail_map   <= '0;
        fail_addr  <= '0;
        fail_bank  <= '0;
        fail_valid <= 1'b0;
      end else if (busy_q) begin
        fail_map <= fail_map | errors;
        if (!fail_valid && errors != '0) begin
          fail_valid <= 1'b1;
          fail_addr  <= addr_pipe[ERR_LAT-1];
          fail_bank  <= first_bank;
        end
      end
    end

  assign fail = fail_valid;

endmodule
