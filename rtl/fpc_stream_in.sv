// ----------------------------------------------------------------------------
// fpc_stream_in.sv  Tap stream input and bank writer
// ----------------------------------------------------------------------------
module fpc_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold_ready,
  output logic        idle,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic        in_last,
  input  logic [9:0]  in_fp_index,
  input  logic [1:0]  bank_free,
  output logic        write_enable,
  output logic        write_bank,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic        frame_start,
  output logic        frame_done,
  output logic        frame_bank,
  output logic [8:0]  frame_beats,
  output logic        frame_length_error,
  output logic        frame_index_error,
  output logic [9:0]  frame_fp_index
);

  localparam logic [8:0] FRAME_TAPS = 9'd256;

  logic        valid_q;
  logic        ready_seen_q;
  logic        last_q;
  logic [31:0] data_q;
  logic [9:0]  fp_index_q;
  logic        ready_q;

  logic        in_frame_q;
  logic        bank_q;
  logic [8:0]  count_q;
  logic        overflow_q;

  logic        skid_valid_q;
  logic        skid_last_q;
  logic [31:0] skid_data_q;
  logic [9:0]  skid_fp_index_q;
  logic        skid_load;
  logic        skid_clk;
  logic        count_clk;

  logic        write_enable_q;
  logic        write_bank_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        frame_start_q;
  logic        frame_done_q;
  logic        frame_bank_q;
  logic [8:0]  frame_beats_q;
  logic        frame_length_error_q;
  logic        frame_index_error_q;
  logic [9:0]  frame_fp_index_q;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------

  // A beat counts when the sampled valid and the ready driven at that same
  // edge were both high, so ready is delayed alongside the port samples.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q      <= 1'b0;
      ready_seen_q <= 1'b0;
      last_q       <= 1'b0;
    end else begin
      valid_q      <= in_valid;
      ready_seen_q <= ready_q;
      last_q       <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    data_q     <= in_data;
    fp_index_q <= in_fp_index;
  end

  // --------------------------------------------------------------------------
  // Beat selection
  // --------------------------------------------------------------------------

  logic        beat;
  logic        candidate_valid;
  logic        candidate_last;
  logic [31:0] candidate_data;
  logic [9:0]  candidate_fp_index;

  assign beat               = valid_q & ready_seen_q;
  assign candidate_valid    = skid_valid_q | beat;
  assign candidate_last     = skid_valid_q ? skid_last_q     : last_q;
  assign candidate_data     = skid_valid_q ? skid_data_q     : data_q;
  assign candidate_fp_index = skid_valid_q ? skid_fp_index_q : fp_index_q;

  // Bank availability
  // Bank control marks a bank occupied one cycle after frame_start, so the
  // bank that was started in the previous cycle is masked here.
  logic [1:0] bank_available;

  assign bank_available[0] = bank_free[0] & ~(frame_start_q & (frame_bank_q == 1'b0));
  assign bank_available[1] = bank_free[1] & ~(frame_start_q & (frame_bank_q == 1'b1));

  // --------------------------------------------------------------------------
  // Frame tracking
  // --------------------------------------------------------------------------

  logic       take;
  logic       hold;
  logic       ending;
  logic [8:0] count_base;
  logic       full_frame;
  logic       write_now;
  logic [8:0] count_next;
  logic       overflow_next;
  logic       in_frame_next;
  logic       bank_next;
  logic       ready_next;

  assign take          = candidate_valid & (in_frame_q | bank_available[bank_q]);
  assign hold          = candidate_valid & ~in_frame_q & ~bank_available[bank_q];
  assign ending        = take & candidate_last;
  assign count_base    = in_frame_q ? count_q : 9'd0;
  assign full_frame    = count_base[8];
  assign write_now     = take & ~full_frame;
  assign count_next    = full_frame ? count_base : count_base + 9'd1;
  assign overflow_next = (in_frame_q & overflow_q) | full_frame;
  assign in_frame_next = take ? ~candidate_last : in_frame_q;
  assign bank_next     = ending ? ~bank_q : bank_q;

  // Ready for the next cycle
  // Inside a frame every beat is taken. Between frames ready follows the next
  // bank, which is also the bank that a held skid beat waits for. The memory
  // test holds it low.
  assign ready_next = ~hold_ready & (in_frame_next | bank_available[bank_next]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame_q   <= 1'b0;
      bank_q       <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_last_q  <= 1'b0;
      ready_q      <= 1'b0;
    end else begin
      in_frame_q   <= in_frame_next;
      bank_q       <= bank_next;
      skid_valid_q <= hold;
      if (skid_load) begin
        skid_last_q <= candidate_last;
      end
      ready_q <= ready_next;
    end
  end

  // Beat count
  // The reset term clocks the count during reset, so that a simulation that
  // starts with the reset already low still clears it.
  fpc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q    <= 9'd0;
      overflow_q <= 1'b0;
    end else begin
      count_q    <= count_next;
      overflow_q <= overflow_next;
    end
  end

  // --------------------------------------------------------------------------
  // Skid register
  // --------------------------------------------------------------------------

  assign skid_load = hold & ~skid_valid_q;

  fpc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data_q     <= candidate_data;
    skid_fp_index_q <= candidate_fp_index;
  end

  // --------------------------------------------------------------------------
  // Bank write and frame events
  // --------------------------------------------------------------------------

  // frame_done falls in the cycle of the last write, so a frame_start of the
  // following frame can never share a cycle (and frame_bank) with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      write_bank_q   <= 1'b0;
      frame_start_q  <= 1'b0;
      frame_done_q   <= 1'b0;
      frame_bank_q   <= 1'b0;
    end else begin
      write_enable_q <= write_now;
      write_bank_q   <= bank_q;
      frame_start_q  <= take & ~in_frame_q;
      frame_done_q   <= ending;
      frame_bank_q   <= bank_q;
    end
  end

  always_ff @(posedge clk) begin
    write_address_q      <= count_base[7:0];
    write_data_q         <= candidate_data;
    frame_beats_q        <= count_next;
    frame_length_error_q <= (count_next != FRAME_TAPS) | overflow_next;
    frame_index_error_q  <= |candidate_fp_index[9:8];
    frame_fp_index_q     <= candidate_fp_index;
  end

  // Nothing taken is still on its way to a bank
  assign idle = ~in_frame_q & ~skid_valid_q & ~beat & ~write_enable_q & ~frame_start_q & ~frame_done_q;

  assign in_ready           = ready_q;
  assign write_enable       = write_enable_q;
  assign write_bank         = write_bank_q;
  assign write_address      = write_address_q;
  assign write_data         = write_data_q;
  assign frame_start        = frame_start_q;
  assign frame_done         = frame_done_q;
  assign frame_bank         = frame_bank_q;
  assign frame_beats        = frame_beats_q;
  assign frame_length_error = frame_length_error_q;
  assign frame_index_error  = frame_index_error_q;
  assign frame_fp_index     = frame_fp_index_q;

endmodule
