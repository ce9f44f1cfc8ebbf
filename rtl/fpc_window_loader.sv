// ----------------------------------------------------------------------------
// fpc_window_loader.sv  Window read passes and block normalization
// ----------------------------------------------------------------------------
module fpc_window_loader (
  input  logic        clk,
  input  logic        rst_n,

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
  logic [11:0] offset [STREAMS];
  logic        request  [STREAMS];
  logic        pass2    [STREAMS];
  logic        last     [STREAMS];
  logic [5:0]  element  [STREAMS];
  logic [31:0] read_data[STREAMS];

  assign fp_index[0]  = ipt_fp_index;
  assign fp_index[1]  = sts_fp_index;
  assign beats[0]     = ipt_beats;
  assign beats[1]     = sts_beats;
  assign offset[0]  = 12'd16;
  assign offset[1]  = 12'd8;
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
  // Per-stream pipeline
  // --------------------------------------------------------------------------
  // Request in cycle t, bank read in t+1, read data in t+3, sample register
  // in t+4, rounding add in t+5, normalized tap or block maximum in t+6.
  logic [11:0] tap_number   [STREAMS];
  logic        in_range     [STREAMS];
  logic        read_enable_q[STREAMS];
  logic [7:0]  read_address_q[STREAMS];
  logic [2:0]  tag_q        [STREAMS][1:5];   // {last, pass2, valid}
  logic        range_q      [STREAMS][2:3];
  logic [15:0] sample_q     [STREAMS][2];     // I, Q
  logic [16:0] rounded_q    [STREAMS][2];
  logic [15:0] magnitude    [STREAMS][2];
  logic [15:0] maximum_bits;
  logic [15:0] maximum_q;
  logic [7:0]  normalized   [STREAMS][2];
  logic [15:0] tap_q        [STREAMS];
  logic        tap_valid_q  [STREAMS];
  logic        tap_last_q   [STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : gen_stream

    // address and zero substitution
    assign tap_number[s] = {2'b00, fp_index[s]} - offset[s] + {6'd0, element[s]};
    assign in_range[s]   = !tap_number[s][11] && (tap_number[s][10:0] < {2'b00, beats[s]});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_enable_q[s]  <= 1'b0;
        read_address_q[s] <= '0;
        tag_q[s][1]       <= '0;
        tag_q[s][2]       <= '0;
        tag_q[s][3]       <= '0;
        tag_q[s][4]       <= '0;
        tag_q[s][5]       <= '0;
        range_q[s][2]     <= 1'b0;
        range_q[s][3]     <= 1'b0;
      end else begin
        read_enable_q[s]  <= request[s] && in_range[s];
        read_address_q[s] <= tap_number[s][7:0];
        tag_q[s][1]       <= {last[s], pass2[s], request[s]};
        tag_q[s][2]       <= tag_q[s][1];
        tag_q[s][3]       <= tag_q[s][2];
        tag_q[s][4]       <= tag_q[s][3];
        tag_q[s][5]       <= tag_q[s][4];
        range_q[s][2]     <= read_enable_q[s];
        range_q[s][3]     <= range_q[s][2];
      end
    end

    // sample register
    always_ff @(posedge clk) begin
      sample_q[s][0] <= range_q[s][3] ? read_data[s][15:0]  : 16'd0;
      sample_q[s][1] <= range_q[s][3] ? read_data[s][31:16] : 16'd0;
    end

    // magnitude in pass 1, rounding add in pass 2
    for (genvar c = 0; c < 2; c++) begin : gen_component
      logic [15:0] absolute;
      logic [16:0] round_constant;

      assign absolute = sample_q[s][c][15] ? 16'(-sample_q[s][c]) : sample_q[s][c];

      // (x + 2^(s-1) - [x<0]) >> s equals the magnitude rounded half away from zero
      always_comb begin
        round_constant = '0;
        if (exponent != 4'd0) begin
          round_constant = 17'(17'd1 << (exponent - 4'd1)) - 17'(sample_q[s][c][15]);
        end
      end

      always_ff @(posedge clk) begin
        if (tag_q[s][4][1]) begin
          rounded_q[s][c] <= {sample_q[s][c][15], sample_q[s][c]} + round_constant;
        end else begin
          rounded_q[s][c] <= {1'b0, absolute};
        end
      end

      assign magnitude[s][c] = (tag_q[s][5][0] && !tag_q[s][5][1]) ? rounded_q[s][c][15:0] : 16'd0;

      // shift and saturate; only +128 can overflow
      logic signed [16:0] shifted;
      assign shifted = $signed(rounded_q[s][c]) >>> exponent;
      assign normalized[s][c] = (shifted > 17'sd127) ? 8'sd127 : shifted[7:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_valid_q[s] <= 1'b0;
        tap_last_q[s]  <= 1'b0;
      end else begin
        tap_valid_q[s] <= tag_q[s][5][0] && tag_q[s][5][1];
        tap_last_q[s]  <= tag_q[s][5][0] && tag_q[s][5][1] && tag_q[s][5][2];
      end
    end

    always_ff @(posedge clk) begin
      tap_q[s] <= {normalized[s][1], normalized[s][0]};
    end
  end

  // --------------------------------------------------------------------------
  // Block maximum and exponent
  // --------------------------------------------------------------------------
  // The exponent depends only on the bit length of M, so the magnitudes are
  // ORed instead of compared.
  assign maximum_bits = magnitude[0][0] | magnitude[0][1] | magnitude[1][0] | magnitude[1][1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      maximum_q <= '0;
    end else if (maximum_clear) begin
      maximum_q <= '0;
    end else begin
      maximum_q <= maximum_q | maximum_bits;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent <= '0;
      zero_max <= 1'b0;
    end else begin
      zero_max <= maximum_q == 16'd0;
      if      (maximum_q[15]) exponent <= 4'd9;
      else if (maximum_q[14]) exponent <= 4'd8;
      else if (maximum_q[13]) exponent <= 4'd7;
      else if (maximum_q[12]) exponent <= 4'd6;
      else if (maximum_q[11]) exponent <= 4'd5;
      else if (maximum_q[10]) exponent <= 4'd4;
      else if (maximum_q[9])  exponent <= 4'd3;
      else if (maximum_q[8])  exponent <= 4'd2;
      else if (maximum_q[7])  exponent <= 4'd1;
      else                    exponent <= 4'd0;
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
