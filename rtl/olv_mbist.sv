// March C- memory test of all seven macros in parallel through their BIST ports.
// Every address takes two cycles, a read (or the first element's write) and a
// write (or nothing). The read data is registered in the cycle after the read
// and compared in the next. Entry and exit keep every enable low for one cycle
// on each side of a change of the BIST enable.
module olv_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        access_busy,
  output logic        busy,
  output logic        done,
  output logic [6:0]  fail,

  output logic        functional_enable,
  output logic        bist_enable,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [7:0]  bist_addr,
  output logic        bist_data,

  input  logic [47:0] fb0_data,
  input  logic [47:0] fb1_data,
  input  logic [47:0] offset_data,
  input  logic [47:0] gain_data,
  input  logic [31:0] trim_data,
  input  logic [63:0] coef_data,
  input  logic [31:0] decay_data,

  output logic [47:0] fb0_word,
  output logic [47:0] fb1_word,
  output logic [47:0] offset_word,
  output logic [47:0] gain_word,
  output logic [31:0] trim_word,
  output logic [63:0] coef_word,
  output logic [31:0] decay_word
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_DRAIN = 3'd1;
  localparam logic [2:0] STATE_QUIET_IN = 3'd2;
  localparam logic [2:0] STATE_ENABLE_IN = 3'd3;
  localparam logic [2:0] STATE_TEST = 3'd4;
  localparam logic [2:0] STATE_QUIET_OUT = 3'd5;
  localparam logic [2:0] STATE_DISABLE_OUT = 3'd6;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic [2:0] state;
  logic [2:0] element;
  logic       phase;
  logic       descending;
  logic       element_end;
  logic       next_descending;
  logic       read;
  logic       write;
  logic       expected;
  logic [1:0] check;
  logic [1:0] check_expected;
  logic [6:0] mismatch;

  // March C- elements
  //   0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign descending = element == 3'd3 || element == 3'd4;
  assign next_descending = element == 3'd2 || element == 3'd3;
  assign element_end = phase && bist_addr == (descending ? 8'd0 : 8'd255);
  assign read = state == STATE_TEST && !phase && element != 3'd0;
  assign write = state == STATE_TEST && (phase ? (element != 3'd0 && element != LAST_ELEMENT) : element == 3'd0);
  assign expected = element == 3'd2 || element == 3'd4;

  assign bist_men = read | write;
  assign bist_wen = write;
  assign bist_ren = read;
  assign bist_data = element == 3'd1 || element == 3'd3;

  assign busy = state != STATE_IDLE;
  assign functional_enable = state == STATE_IDLE || state == STATE_DRAIN;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      element <= '0;
      phase <= 1'b0;
      bist_addr <= '0;
      bist_enable <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= state == STATE_DISABLE_OUT;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (!access_busy) begin
            state <= STATE_QUIET_IN;
          end
        end
        STATE_QUIET_IN: begin
          state <= STATE_ENABLE_IN;
          bist_enable <= 1'b1;
        end
        STATE_ENABLE_IN: begin
          state <= STATE_TEST;
          element <= '0;
          phase <= 1'b0;
          bist_addr <= '0;
        end
        STATE_TEST: begin
          phase <= ~phase;
          if (element_end) begin
            element <= element + 3'd1;
            bist_addr <= next_descending ? 8'd255 : 8'd0;
            if (element == LAST_ELEMENT) begin
              state <= STATE_QUIET_OUT;
            end
          end else if (phase) begin
            bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
          end
        end
        STATE_QUIET_OUT: begin
          state <= STATE_DISABLE_OUT;
          bist_enable <= 1'b0;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // read data capture
  // These registers load every cycle without an enable, because the macro
  // output must reach a register with no logic in between. SPI reads take
  // their data from them as well.

  always_ff @(posedge clk) begin
    fb0_word <= fb0_data;
    fb1_word <= fb1_data;
    offset_word <= offset_data;
    gain_word <= gain_data;
    trim_word <= trim_data;
    coef_word <= coef_data;
    decay_word <= decay_data;
  end

  // compare
  assign mismatch[0] = fb0_word != {48{check_expected[1]}};
  assign mismatch[1] = fb1_word != {48{check_expected[1]}};
  assign mismatch[2] = offset_word != {48{check_expected[1]}};
  assign mismatch[3] = gain_word != {48{check_expected[1]}};
  assign mismatch[4] = trim_word != {32{check_expected[1]}};
  assign mismatch[5] = coef_word != {64{check_expected[1]}};
  assign mismatch[6] = decay_word != {32{check_expected[1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= '0;
      check_expected <= '0;
      fail <= '0;
    end else begin
      check <= {check[0], read};
      check_expected <= {check_expected[0], expected};
      if (state == STATE_IDLE && start) begin
        fail <= '0;
      end else if (check[1]) begin
        fail <= fail | mismatch;
      end
    end
  end

endmodule
