// ----------------------------------------------------------------------------
// fpc_window_loader.sv  Window read passes and block normalization
// ----------------------------------------------------------------------------
module fpc_window_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [9:0]  ipt_fp_index,
  input  logic [8:0]  ipt_beats,
  input  logic [9:0]  sts_fp_index,
  input  logic [8:0]  sts_beats,

  input  logic        maximum_clear,
  input  logic        ipt_request,
  input  logic        ipt_request_pass2,
  input  logic        ipt_request_last,
  input  logic [5:0]  ipt_element,
  input  logic        sts_request,
  input  logic        sts_request_pass2,
  input  logic        sts_request_last,
  input  logic [4:0]  sts_element,

  output logic        ipt_read_enable,
  output logic [7:0]  ipt_read_address,
  input  logic [31:0] ipt_read_data,
  output logic        sts_read_enable,
  output logic [7:0]  sts_read_address,
  input  logic [31:0] sts_read_data,

  output logic [3:0]  exponent,
  output logic        zero_max,

  output logic        ipt_tap_valid,
  output logic        ipt_tap_last,
  output logic [15:0] ipt_tap,
  output logic        sts_tap_valid,
  output logic        sts_tap_last,
  output logic [15:0] sts_tap
);

  // --------------------------------------------------------------------------
  // Stream 0 is the Ipatov window, stream 1 the STS edge
  // --------------------------------------------------------------------------
  localparam int STREAMS = 2;

  logic [9:0]  fp_index [STREAMS];
  logic [8:0]  beats    [STREAMS];
  logic [11:0] offset   [STREAMS];
  logic        request  [STREAMS];
  logic        pass2    [STREAMS];
  logic        last     [STREAMS];
  logic [5:0]  element  [STREAMS];
  logic [31:0] read_data[STREAMS];

  assign fp_index[0]  = ipt_fp_index;
  assign fp_index[1]  = sts_fp_index;
  assign beats[0]     = ipt_beats;
  assign beats[1]     = sts_beats;
  assign offset[0]    = 12'd16;
  assign offset[1]    = 12'd8;
  assign request[0]   = ipt_request;
  assign request[1]   = sts_request;
  assign pass2[0]     = ipt_request_pass2;
  assign pass2[1]     = sts_request_pass2;
  assign last[0]      = ipt_request_last;
  assign last[1]      = sts_request_last;
  assign element[0]   = ipt_element;
  assign element[1]   = {1'b0, sts_element};
  assign read_data[0] = ipt_read_data;
  assign read_data[1] = sts_read_data;

  // --------------------------------------------------------------------------
  // Block maximum and exponent
  // --------------------------------------------------------------------------
  // The exponent depends only on the bit length of M, so the magnitudes are
  // ORed instead of compared. The rounding constants and shift amounts are
  // registered beside the exponent, which keeps its decode off the rounding
  // and normalization paths.
  logic [15:0] magnitude [STREAMS][2];
  logic        magnitude_valid [STREAMS];
  logic [15:0] maximum_bits;
  logic        maximum_enable;
  logic        maximum_clk;
  logic [15:0] maximum_q;
  logic [3:0]  exponent_next;
  logic [8:0]  round_half;
  logic [8:0]  round_up_q;
  logic [7:0]  round_down_q;              // 2^(s-1) - 1 never exceeds 255
  logic [3:0]  shift_q [STREAMS];
  logic        maximum_load_q;
  logic        constant_enable;
  logic        constant_clk;
  logic        constant_load_q;
  logic        reset_q;
  logic        bound_enable;
  logic        bound_clk;

  assign maximum_bits = magnitude[0][0] | magnitude[0][1] | magnitude[1][0] | magnitude[1][1];

  // The reset term clocks the maximum during reset, so that a simulation that
  // starts with the reset already low still clears it.
  assign maximum_enable = maximum_clear | magnitude_valid[0] | magnitude_valid[1] | ~rst_n;

  fpc_clock_gate u_maximum_gate (
    .clk         (clk),
    .enable      (maximum_enable),
    .test_enable (scan_en),
    .gated_clk   (maximum_clk)
  );

  always_ff @(posedge maximum_clk or negedge rst_n) begin
    if (!rst_n) begin
      maximum_q <= '0;
    end else if (maximum_clear) begin
      maximum_q <= '0;
    end else begin
      maximum_q <= maximum_q | maximum_bits;
    end
  end

  always_comb begin
    if      (maximum_q[15]) exponent_next = 4'd9;
    else if (maximum_q[14]) exponent_next = 4'd8;
    else if (maximum_q[13]) exponent_next = 4'd7;
    else if (maximum_q[12]) exponent_next = 4'd6;
    else if (maximum_q[11]) exponent_next = 4'd5;
    else if (maximum_q[10]) exponent_next = 4'd4;
    else if (maximum_q[9])  exponent_next = 4'd3;
    else if (maximum_q[8])  exponent_next = 4'd2;
    else if (maximum_q[7])  exponent_next = 4'd1;
    else                    exponent_next = 4'd0;
  end

  assign round_half = (exponent_next == 4'd0) ? 9'd0 : 9'(9'd1 << (exponent_next - 4'd1));

  // Exponent and constants
  // They follow the maximum, so they are clocked one cycle after it, and the
  // stages that read them one cycle later again. The load flags have no
  // reset, so that they stay exact across a reset. The reset term clocks
  // these registers during reset, so that a simulation that starts with the
  // reset already low still clears them.
  always_ff @(posedge clk) begin
    maximum_load_q  <= maximum_enable;
    constant_load_q <= constant_enable;
  end

  assign constant_enable = maximum_load_q | ~rst_n;

  fpc_clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (constant_enable),
    .test_enable (scan_en),
    .gated_clk   (constant_clk)
  );

  always_ff @(posedge constant_clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent     <= '0;
      zero_max     <= 1'b0;
      round_up_q   <= '0;
      round_down_q <= '0;
      shift_q[0]   <= '0;
      shift_q[1]   <= '0;
    end else begin
      exponent     <= exponent_next;
      zero_max     <= maximum_q == 16'd0;
      round_up_q   <= round_half;
      round_down_q <= (exponent_next == 4'd0) ? 8'd0 : 8'(round_half - 9'd1);
      shift_q[0]   <= exponent_next;
      shift_q[1]   <= exponent_next;
    end
  end

  // --------------------------------------------------------------------------
  // Per-stream pipeline
  // --------------------------------------------------------------------------
  // Request in cycle t, request register in t+1, bank read in t+2, read data
  // in t+4, sample register in t+5, rounding add in t+6, normalized tap or
  // block maximum in t+7.
  logic [11:0] first_tap_q   [STREAMS];
  logic [12:0] lower_q       [STREAMS];
  logic [12:0] upper_q       [STREAMS];
  logic [5:0]  element_q     [STREAMS];
  logic        in_range      [STREAMS];
  logic        read_enable_q [STREAMS];
  logic [7:0]  read_address_q[STREAMS];
  logic [2:0]  tag_q         [STREAMS][1:6];   // {last, pass2, valid}
  logic        range_q       [STREAMS][3:4];
  logic [7:0]  normalized    [STREAMS][2];
  logic        tap_valid_q   [STREAMS];
  logic        tap_last_q    [STREAMS];

  // Packed, because synthesis turns an unpacked array without reset that is
  // written under two clock gates into a memory that it cannot map.
  logic [STREAMS-1:0][1:0][15:0] sample_q;      // I, Q
  logic [STREAMS-1:0][1:0][16:0] rounded_q;
  logic [STREAMS-1:0][15:0]      tap_q;

  // Window bounds
  // The pair's indices and lengths are taken at the start of a check, one
  // cycle before maximum_clear, so the bounds are clocked with it. They are
  // also clocked in the first cycle after a reset, when they leave their
  // reset value for that of the cleared indices.
  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  assign bound_enable = maximum_clear | reset_q | ~rst_n;

  fpc_clock_gate u_bound_gate (
    .clk         (clk),
    .enable      (bound_enable),
    .test_enable (scan_en),
    .gated_clk   (bound_clk)
  );

  for (genvar s = 0; s < STREAMS; s++) begin : gen_stream

    // window bounds of the pair
    // Tap fp - offset + element is read when it lies in 0 to beats - 1,
    // which holds when element lies in -first to beats - first - 1.
    logic [11:0] first_tap;

    assign first_tap = {2'b00, fp_index[s]} - offset[s];

    always_ff @(posedge bound_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_tap_q[s] <= '0;
        lower_q[s]     <= '0;
        upper_q[s]     <= '0;
      end else begin
        first_tap_q[s] <= first_tap;
        lower_q[s]     <= 13'd0 - {first_tap[11], first_tap};
        upper_q[s]     <= {4'd0, beats[s]} - {first_tap[11], first_tap};
      end
    end

    // address and zero substitution
    assign in_range[s] = $signed({7'd0, element_q[s]}) >= $signed(lower_q[s])
                      && $signed({7'd0, element_q[s]}) < $signed(upper_q[s]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        element_q[s]      <= '0;
        read_enable_q[s]  <= 1'b0;
        read_address_q[s] <= '0;
        range_q[s][3]     <= 1'b0;
        range_q[s][4]     <= 1'b0;
      end else begin
        element_q[s]      <= element[s];
        read_enable_q[s]  <= tag_q[s][1][0] && in_range[s];
        read_address_q[s] <= first_tap_q[s][7:0] + {2'd0, element_q[s]};
        range_q[s][3]     <= read_enable_q[s];
        range_q[s][4]     <= range_q[s][3];
      end
    end

    // request tags
    // The tags shift only while the request or a stage holds a bit. The
    // reset term clocks them during reset, so that a simulation that starts
    // with the reset already low still clears them.
    logic tag_enable;
    logic tag_clk;

    assign tag_enable = last[s] | pass2[s] | request[s]
                      | (|tag_q[s][1]) | (|tag_q[s][2]) | (|tag_q[s][3])
                      | (|tag_q[s][4]) | (|tag_q[s][5]) | (|tag_q[s][6]) | ~rst_n;

    fpc_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_enable),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_q[s][1] <= '0;
        tag_q[s][2] <= '0;
        tag_q[s][3] <= '0;
        tag_q[s][4] <= '0;
        tag_q[s][5] <= '0;
        tag_q[s][6] <= '0;
      end else begin
        tag_q[s][1] <= {last[s], pass2[s], request[s]};
        tag_q[s][2] <= tag_q[s][1];
        tag_q[s][3] <= tag_q[s][2];
        tag_q[s][4] <= tag_q[s][3];
        tag_q[s][5] <= tag_q[s][4];
        tag_q[s][6] <= tag_q[s][5];
      end
    end

    // stage loads
    // Without a read in range the sample is zero, so it is clocked in the
    // cycle of such a read and in the one after it. The rounding add also
    // follows the pass flag and the rounding constants, and the tap the
    // shift. The reset term covers the flag and the constants, which the
    // reset clears without a clock edge. The load flags have no reset, so
    // that they stay exact across a reset.
    logic range_seen_q;
    logic sample_enable;
    logic sample_clk;
    logic sample_load_q;
    logic rounded_enable;
    logic rounded_clk;
    logic rounded_load_q;
    logic tap_clk;

    assign sample_enable  = range_q[s][4] | range_seen_q | ~rst_n;
    assign rounded_enable = sample_load_q | (tag_q[s][5][1] ^ tag_q[s][6][1]) | constant_load_q | ~rst_n;

    always_ff @(posedge clk) begin
      range_seen_q   <= range_q[s][4];
      sample_load_q  <= sample_enable;
      rounded_load_q <= rounded_enable;
    end

    // sample register
    fpc_clock_gate u_sample_gate (
      .clk         (clk),
      .enable      (sample_enable),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      sample_q[s][0] <= range_q[s][4] ? read_data[s][15:0]  : 16'd0;
      sample_q[s][1] <= range_q[s][4] ? read_data[s][31:16] : 16'd0;
    end

    fpc_clock_gate u_rounded_gate (
      .clk         (clk),
      .enable      (rounded_enable),
      .test_enable (scan_en),
      .gated_clk   (rounded_clk)
    );

    // magnitude in pass 1, rounding add in pass 2
    assign magnitude_valid[s] = tag_q[s][6][0] && !tag_q[s][6][1];

    for (genvar c = 0; c < 2; c++) begin : gen_component
      logic [15:0] absolute;
      logic [8:0]  round_constant;

      assign absolute = sample_q[s][c][15] ? 16'(-sample_q[s][c]) : sample_q[s][c];

      // (x + 2^(s-1) - [x<0]) >> s equals the magnitude rounded half away from zero
      assign round_constant = sample_q[s][c][15] ? {1'b0, round_down_q} : round_up_q;

      always_ff @(posedge rounded_clk) begin
        if (tag_q[s][5][1]) begin
          rounded_q[s][c] <= {sample_q[s][c][15], sample_q[s][c]} + {8'd0, round_constant};
        end else begin
          rounded_q[s][c] <= {1'b0, absolute};
        end
      end

      assign magnitude[s][c] = magnitude_valid[s] ? rounded_q[s][c][15:0] : 16'd0;

      // shift and saturate; only +128 can overflow
      logic signed [16:0] shifted;
      assign shifted = $signed(rounded_q[s][c]) >>> shift_q[s];
      assign normalized[s][c] = (shifted > 17'sd127) ? 8'sd127 : shifted[7:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_valid_q[s] <= 1'b0;
        tap_last_q[s]  <= 1'b0;
      end else begin
        tap_valid_q[s] <= tag_q[s][6][0] && tag_q[s][6][1];
        tap_last_q[s]  <= tag_q[s][6][0] && tag_q[s][6][1] && tag_q[s][6][2];
      end
    end

    fpc_clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (rounded_load_q | constant_load_q | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      tap_q[s] <= {normalized[s][1], normalized[s][0]};
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign ipt_read_enable  = read_enable_q[0];
  assign ipt_read_address = read_address_q[0];
  assign sts_read_enable  = read_enable_q[1];
  assign sts_read_address = read_address_q[1];
  assign ipt_tap_valid    = tap_valid_q[0];
  assign ipt_tap_last     = tap_last_q[0];
  assign ipt_tap          = tap_q[0];
  assign sts_tap_valid    = tap_valid_q[1];
  assign sts_tap_last     = tap_last_q[1];
  assign sts_tap          = tap_q[1];

endmodule
