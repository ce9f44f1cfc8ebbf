// ----------------------------------------------------------------------------
// fpc_bank_ctrl.sv  Bank states, frame pairing and SRAM port mux
// ----------------------------------------------------------------------------
module fpc_bank_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ipt_frame_start,
  input  logic        ipt_frame_done,
  input  logic        ipt_frame_bank,
  input  logic [8:0]  ipt_frame_beats,
  input  logic        ipt_frame_length_error,
  input  logic        ipt_frame_index_error,
  input  logic [9:0]  ipt_frame_fp_index,
  input  logic        ipt_write_enable,
  input  logic        ipt_write_bank,
  input  logic [7:0]  ipt_write_address,
  input  logic [31:0] ipt_write_data,
  output logic [1:0]  ipt_bank_free,

  input  logic        sts_frame_start,
  input  logic        sts_frame_done,
  input  logic        sts_frame_bank,
  input  logic [8:0]  sts_frame_beats,
  input  logic        sts_frame_length_error,
  input  logic        sts_frame_index_error,
  input  logic [9:0]  sts_frame_fp_index,
  input  logic        sts_write_enable,
  input  logic        sts_write_bank,
  input  logic [7:0]  sts_write_address,
  input  logic [31:0] sts_write_data,
  output logic [1:0]  sts_bank_free,

  output logic        pair_ready,
  output logic        pair_bank,
  output logic [9:0]  pair_ipt_fp_index,
  output logic [8:0]  pair_ipt_beats,
  output logic        pair_ipt_length_error,
  output logic        pair_ipt_index_error,
  output logic [9:0]  pair_sts_fp_index,
  output logic [8:0]  pair_sts_beats,
  output logic        pair_sts_length_error,
  output logic        pair_sts_index_error,
  input  logic        pair_start,
  input  logic        pair_release,

  input  logic        ipt_read_enable,
  input  logic [7:0]  ipt_read_address,
  output logic [31:0] ipt_read_data,
  input  logic        sts_read_enable,
  input  logic [7:0]  sts_read_address,
  output logic [31:0] sts_read_data,

  output logic [1:0]  ipt_ram_enable,
  output logic [1:0]  ipt_ram_write,
  output logic [15:0] ipt_ram_address,
  output logic [63:0] ipt_ram_write_data,
  input  logic [63:0] ipt_ram_read_data,
  output logic [1:0]  sts_ram_enable,
  output logic [1:0]  sts_ram_write,
  output logic [15:0] sts_ram_address,
  output logic [63:0] sts_ram_write_data,
  input  logic [63:0] sts_ram_read_data
);

  typedef enum logic [1:0] {
    BANK_FREE     = 2'd0,
    BANK_FILLING  = 2'd1,
    BANK_FULL     = 2'd2,
    BANK_CHECKING = 2'd3
  } bank_state_t;

  bank_state_t ipt_state_q [2];
  bank_state_t sts_state_q [2];
  logic        pair_bank_q;
  logic        pair_taken;
  logic        read_bank_stage1_q;
  logic        read_bank_stage2_q;

  // Frame metadata, one set per bank
  logic [9:0]  ipt_fp_index_q         [2];
  logic [8:0]  ipt_beats_q            [2];
  logic        ipt_length_error_q     [2];
  logic        ipt_index_error_q      [2];
  logic [9:0]  sts_fp_index_q         [2];
  logic [8:0]  sts_beats_q            [2];
  logic        sts_length_error_q     [2];
  logic        sts_index_error_q      [2];

  // --------------------------------------------------------------------------
  // Pairing
  // --------------------------------------------------------------------------

  // Both streams fill banks 0, 1, 0, 1 from the core reset, so frame k of
  // either stream sits in bank k mod 2 and the oldest pair is at pair_bank_q.
  assign pair_ready = (ipt_state_q[pair_bank_q] == BANK_FULL) & (sts_state_q[pair_bank_q] == BANK_FULL);
  assign pair_taken = pair_start & pair_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_bank_q <= 1'b0;
    end else if (pair_release) begin
      pair_bank_q <= ~pair_bank_q;
    end
  end

  // --------------------------------------------------------------------------
  // Bank states
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : gen_bank
    logic ipt_starts;
    logic ipt_completes;
    logic sts_starts;
    logic sts_completes;
    logic checked;
    logic released;

    assign ipt_starts    = ipt_frame_start & (ipt_frame_bank == b);
    assign ipt_completes = ipt_frame_done & (ipt_frame_bank == b);
    assign sts_starts    = sts_frame_start & (sts_frame_bank == b);
    assign sts_completes = sts_frame_done & (sts_frame_bank == b);
    assign checked       = pair_taken & (pair_bank_q == b);
    assign released      = pair_release & (pair_bank_q == b);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ipt_state_q[b] <= BANK_FREE;
      end else begin
        case (ipt_state_q[b])
          BANK_FREE:     if (ipt_completes) ipt_state_q[b] <= BANK_FULL;
                         else if (ipt_starts) ipt_state_q[b] <= BANK_FILLING;
          BANK_FILLING:  if (ipt_completes) ipt_state_q[b] <= BANK_FULL;
          BANK_FULL:     if (checked) ipt_state_q[b] <= BANK_CHECKING;
          BANK_CHECKING: if (released) ipt_state_q[b] <= BANK_FREE;
        endcase
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sts_state_q[b] <= BANK_FREE;
      end else begin
        case (sts_state_q[b])
          BANK_FREE:     if (sts_completes) sts_state_q[b] <= BANK_FULL;
                         else if (sts_starts) sts_state_q[b] <= BANK_FILLING;
          BANK_FILLING:  if (sts_completes) sts_state_q[b] <= BANK_FULL;
          BANK_FULL:     if (checked) sts_state_q[b] <= BANK_CHECKING;
          BANK_CHECKING: if (released) sts_state_q[b] <= BANK_FREE;
        endcase
      end
    end

    assign ipt_bank_free[b] = ipt_state_q[b] == BANK_FREE;
    assign sts_bank_free[b] = sts_state_q[b] == BANK_FREE;

    // Metadata captured with the last beat
    // The reset term in each enable clocks the registers during reset, so that
    // a simulation that starts with the reset already low still clears them.
    logic ipt_meta_clk;
    logic sts_meta_clk;

    fpc_clock_gate u_ipt_meta_gate (
      .clk         (clk),
      .enable      (ipt_completes | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (ipt_meta_clk)
    );

    fpc_clock_gate u_sts_meta_gate (
      .clk         (clk),
      .enable      (sts_completes | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (sts_meta_clk)
    );

    always_ff @(posedge ipt_meta_clk or negedge rst_n) begin
      if (!rst_n) begin
        ipt_fp_index_q[b]     <= 10'd0;
        ipt_beats_q[b]        <= 9'd0;
        ipt_length_error_q[b] <= 1'b0;
        ipt_index_error_q[b]  <= 1'b0;
      end else begin
        ipt_fp_index_q[b]     <= ipt_frame_fp_index;
        ipt_beats_q[b]        <= ipt_frame_beats;
        ipt_length_error_q[b] <= ipt_frame_length_error;
        ipt_index_error_q[b]  <= ipt_frame_index_error;
      end
    end

    always_ff @(posedge sts_meta_clk or negedge rst_n) begin
      if (!rst_n) begin
        sts_fp_index_q[b]     <= 10'd0;
        sts_beats_q[b]        <= 9'd0;
        sts_length_error_q[b] <= 1'b0;
        sts_index_error_q[b]  <= 1'b0;
      end else begin
        sts_fp_index_q[b]     <= sts_frame_fp_index;
        sts_beats_q[b]        <= sts_frame_beats;
        sts_length_error_q[b] <= sts_frame_length_error;
        sts_index_error_q[b]  <= sts_frame_index_error;
      end
    end

    // SRAM port mux
    // A stream writes only a free or filling bank and the engine reads only
    // the checking pair, so the write select alone steers the address.
    logic ipt_writes;
    logic sts_writes;
    logic ipt_reads;
    logic sts_reads;

    assign ipt_writes = ipt_write_enable & (ipt_write_bank == b);
    assign sts_writes = sts_write_enable & (sts_write_bank == b);
    assign ipt_reads  = ipt_read_enable & (pair_bank_q == b);
    assign sts_reads  = sts_read_enable & (pair_bank_q == b);

    assign ipt_ram_enable[b]              = ipt_writes | ipt_reads;
    assign ipt_ram_write[b]               = ipt_writes;
    assign ipt_ram_address[8*b +: 8]      = ipt_writes ? ipt_write_address : ipt_read_address;
    assign ipt_ram_write_data[32*b +: 32] = ipt_write_data;
    assign sts_ram_enable[b]              = sts_writes | sts_reads;
    assign sts_ram_write[b]               = sts_writes;
    assign sts_ram_address[8*b +: 8]      = sts_writes ? sts_write_address : sts_read_address;
    assign sts_ram_write_data[32*b +: 32] = sts_write_data;
  end

  // --------------------------------------------------------------------------
  // Pair metadata
  // --------------------------------------------------------------------------

  assign pair_bank             = pair_bank_q;
  assign pair_ipt_fp_index     = ipt_fp_index_q[pair_bank_q];
  assign pair_ipt_beats        = ipt_beats_q[pair_bank_q];
  assign pair_ipt_length_error = ipt_length_error_q[pair_bank_q];
  assign pair_ipt_index_error  = ipt_index_error_q[pair_bank_q];
  assign pair_sts_fp_index     = sts_fp_index_q[pair_bank_q];
  assign pair_sts_beats        = sts_beats_q[pair_bank_q];
  assign pair_sts_length_error = sts_length_error_q[pair_bank_q];
  assign pair_sts_index_error  = sts_index_error_q[pair_bank_q];

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  // The bank select follows the read through the two cycles of the SRAM
  // wrapper, so the mux stays right across a pair release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_stage1_q <= 1'b0;
      read_bank_stage2_q <= 1'b0;
    end else begin
      read_bank_stage1_q <= pair_bank_q;
      read_bank_stage2_q <= read_bank_stage1_q;
    end
  end

  assign ipt_read_data = read_bank_stage2_q ? ipt_ram_read_data[63:32] : ipt_ram_read_data[31:0];
  assign sts_read_data = read_bank_stage2_q ? sts_ram_read_data[63:32] : sts_ram_read_data[31:0];

endmodule
