// ----------------------------------------------------------------------------
// fpc_mbist.sv  March C- memory test controller
// ----------------------------------------------------------------------------
module fpc_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       start_request,
  output logic       start_acknowledge,
  output logic       start_open,
  input  logic       cfg_valid,
  input  logic       block_idle,
  output logic       hold,
  output logic       testing,
  output logic       status_send,
  input  logic       status_busy,
  input  logic [3:0] fail,
  input  logic       config_loaded,
  input  logic       copied_mem_fault,
  output logic       done,
  output logic       pass,
  output logic       refused,
  output logic       mem_fault,
  output logic       bist_enable,
  output logic       op_valid,
  output logic       op_write,
  output logic       op_clear,
  output logic [7:0] op_address,
  output logic [2:0] op_background,
  output logic       op_invert,
  output logic [2:0] op_element
);

  typedef enum logic [2:0] {
    TEST_IDLE    = 3'd0,
    TEST_HOLD    = 3'd1,
    TEST_ENABLE  = 3'd2,
    TEST_MARCH   = 3'd3,
    TEST_DRAIN   = 3'd4,
    TEST_SEND    = 3'd5,
    TEST_ANSWER  = 3'd6
  } test_state_t;

  localparam logic [2:0] HOLD_LAST   = 3'd5;
  localparam logic [2:0] DRAIN_LAST  = 3'd6;
  localparam logic [2:0] ELEMENT_END = 3'd5;
  localparam logic [2:0] BACKGROUNDS = 3'd5;

  test_state_t state_q;
  logic        start_acknowledge_q;
  logic        start_open_q;
  logic        hold_q;
  logic        bist_enable_q;
  logic        clear_q;
  logic        done_q;
  logic        pass_q;
  logic        refused_q;
  logic        mem_fault_q;

  logic [7:0]  count_q;
  logic        phase_q;
  logic [2:0]  element_q;
  logic [2:0]  background_q;
  logic [2:0]  step_q;
  logic        count_clk;

  // --------------------------------------------------------------------------
  // March position
  // --------------------------------------------------------------------------

  logic two_operations;
  logic descending;
  logic word_last;
  logic element_last;
  logic march_last;
  logic accept;
  logic judge;

  assign two_operations = element_q != 3'd0 && element_q != ELEMENT_END;
  assign descending     = element_q == 3'd3 || element_q == 3'd4;
  assign word_last      = !two_operations || phase_q;
  assign element_last   = word_last && count_q == 8'd255;
  assign march_last     = element_last && element_q == ELEMENT_END && background_q == BACKGROUNDS;

  assign accept = state_q == TEST_IDLE && start_request && !start_acknowledge_q && cfg_valid && !status_busy;
  assign judge  = state_q == TEST_HOLD && step_q == HOLD_LAST;

  // Operation
  // Elements 1 and 3 read 0 and write 1, elements 2 and 4 read 1 and write 0.
  assign op_valid      = state_q == TEST_MARCH;
  assign op_write      = element_q == 3'd0 || (two_operations && phase_q);
  assign op_address    = descending ? ~count_q : count_q;
  assign op_background = background_q;
  assign op_invert     = two_operations && (phase_q ^ (element_q == 3'd2 || element_q == 3'd4));
  assign op_element    = element_q;
  assign op_clear      = clear_q;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // The acknowledge resets to 1, so that a request still high after a core
  // reset is answered without running a test.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q             <= TEST_IDLE;
      start_acknowledge_q <= 1'b1;
      hold_q              <= 1'b0;
      clear_q             <= 1'b0;
      done_q              <= 1'b0;
      pass_q              <= 1'b0;
      refused_q           <= 1'b0;
    end else begin
      clear_q <= 1'b0;

      case (state_q)
        TEST_IDLE: begin
          if (!start_request) begin
            start_acknowledge_q <= 1'b0;
          end
          if (accept) begin
            state_q   <= TEST_HOLD;
            hold_q    <= 1'b1;
            done_q    <= 1'b0;
            pass_q    <= 1'b0;
            refused_q <= 1'b0;
          end
        end

        TEST_HOLD: begin
          if (judge) begin
            if (block_idle) begin
              state_q <= TEST_ENABLE;
              clear_q <= 1'b1;
            end else begin
              state_q   <= TEST_SEND;
              hold_q    <= 1'b0;
              refused_q <= 1'b1;
            end
          end
        end

        TEST_ENABLE: state_q <= TEST_MARCH;

        TEST_MARCH: begin
          if (march_last) begin
            state_q <= TEST_DRAIN;
          end
        end

        TEST_DRAIN: begin
          if (step_q == DRAIN_LAST) begin
            state_q <= TEST_SEND;
            hold_q  <= 1'b0;
            done_q  <= 1'b1;
            pass_q  <= fail == 4'd0;
          end
        end

        TEST_SEND: state_q <= TEST_ANSWER;

        TEST_ANSWER: begin
          if (!status_busy) begin
            state_q             <= TEST_IDLE;
            start_acknowledge_q <= 1'b1;
          end
        end

        default: state_q <= TEST_IDLE;
      endcase
    end
  end

  // Open handshake
  // High from an accepted request until the acknowledge has fallen again. It
  // equals (state_q != TEST_IDLE) | start_acknowledge_q, held in a register
  // because it crosses to pclk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_open_q <= 1'b1;
    end else begin
      start_open_q <= state_q != TEST_IDLE || accept || (start_acknowledge_q && start_request);
    end
  end

  // Memory fault flag
  // Only a finished test changes it. The configuration copy that follows a
  // core reset restores it from the pclk side's copy, and can only set it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_fault_q <= 1'b0;
    end else if (state_q == TEST_DRAIN && step_q == DRAIN_LAST) begin
      mem_fault_q <= fail != 4'd0;
    end else if (config_loaded && copied_mem_fault) begin
      mem_fault_q <= 1'b1;
    end
  end

  // BIST enable
  // It has no timing arc at the macro, so it changes only with both ports idle
  // for a cycle on either side. It has no reset: a core reset clears the
  // operations at once and, through the state, this register one edge later.
  always_ff @(posedge clk) begin
    bist_enable_q <= (judge && block_idle) || state_q == TEST_ENABLE || state_q == TEST_MARCH;
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  fpc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (state_q != TEST_IDLE || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q      <= 8'd0;
      phase_q      <= 1'b0;
      element_q    <= 3'd0;
      background_q <= 3'd0;
      step_q       <= 3'd0;
    end else begin
      step_q <= state_q == TEST_HOLD || state_q == TEST_DRAIN ? step_q + 3'd1 : 3'd0;

      if (state_q == TEST_MARCH) begin
        phase_q <= two_operations && !phase_q;
        if (word_last) begin
          count_q <= count_q + 8'd1;
        end
        if (element_last) begin
          element_q <= element_q == ELEMENT_END ? 3'd0 : element_q + 3'd1;
          if (element_q == ELEMENT_END) begin
            background_q <= background_q + 3'd1;
          end
        end
      end else begin
        count_q      <= 8'd0;
        phase_q      <= 1'b0;
        element_q    <= 3'd0;
        background_q <= 3'd0;
      end
    end
  end

  assign start_acknowledge = start_acknowledge_q;
  assign start_open        = start_open_q;
  assign hold              = hold_q;
  assign status_send       = state_q == TEST_SEND;
  assign testing           = state_q == TEST_HOLD || state_q == TEST_ENABLE || state_q == TEST_MARCH
                          || state_q == TEST_DRAIN;
  assign done              = done_q;
  assign pass              = pass_q;
  assign refused           = refused_q;
  assign mem_fault         = mem_fault_q;
  assign bist_enable       = bist_enable_q;

endmodule
