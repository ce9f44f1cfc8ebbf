// ----------------------------------------------------------------------------
// tb_stream.sv  Stream input, bank control and SRAM unit test
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module tb_stream;

  localparam int FRAMES      = 160;
  localparam int STORE       = 8;
  localparam real HALF_CYCLE = 3.57;

  logic clk = 1'b0;
  logic core_rst_n;
  logic rst_n;

  always #(HALF_CYCLE) clk = ~clk;

  fpc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (rst_n)
  );

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic        valid [2];
  logic        ready [2];
  logic [31:0] data  [2];
  logic        last  [2];
  logic [9:0]  fp    [2];

  logic        write_enable [2];
  logic        write_bank   [2];
  logic [7:0]  write_address[2];
  logic [31:0] write_data   [2];
  logic        frame_start  [2];
  logic        frame_done   [2];
  logic        frame_bank   [2];
  logic [8:0]  frame_beats  [2];
  logic        frame_length_error [2];
  logic        frame_index_error  [2];
  logic [9:0]  frame_fp_index     [2];
  logic [1:0]  bank_free    [2];

  for (genvar s = 0; s < 2; s++) begin : gen_stream
    fpc_stream_in u_in (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (1'b0),
      .hold_ready         (1'b0),
      .idle               (),
      .in_valid           (valid[s]),
      .in_ready           (ready[s]),
      .in_data            (data[s]),
      .in_last            (last[s]),
      .in_fp_index        (fp[s]),
      .bank_free          (bank_free[s]),
      .write_enable       (write_enable[s]),
      .write_bank         (write_bank[s]),
      .write_address      (write_address[s]),
      .write_data         (write_data[s]),
      .frame_start        (frame_start[s]),
      .frame_done         (frame_done[s]),
      .frame_bank         (frame_bank[s]),
      .frame_beats        (frame_beats[s]),
      .frame_length_error (frame_length_error[s]),
      .frame_index_error  (frame_index_error[s]),
      .frame_fp_index     (frame_fp_index[s])
    );
  end

  logic        pair_ready;
  logic        pair_bank;
  logic [9:0]  pair_fp_index [2];
  logic [8:0]  pair_beats [2];
  logic        pair_length_error [2];
  logic        pair_index_error [2];
  logic        pair_start = 1'b0;
  logic        pair_release = 1'b0;
  logic        read_enable = 1'b0;
  logic [7:0]  read_address = '0;
  logic [31:0] read_data [2];
  logic [1:0]  ram_enable [2];
  logic [1:0]  ram_write [2];
  logic [15:0] ram_address [2];
  logic [63:0] ram_write_data [2];
  logic [63:0] ram_read_data [2];

  fpc_bank_ctrl u_bank_ctrl (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .ipt_frame_start        (frame_start[0]),
    .ipt_frame_done         (frame_done[0]),
    .ipt_frame_bank         (frame_bank[0]),
    .ipt_frame_beats        (frame_beats[0]),
    .ipt_frame_length_error (frame_length_error[0]),
    .ipt_frame_index_error  (frame_index_error[0]),
    .ipt_frame_fp_index     (frame_fp_index[0]),
    .ipt_write_enable       (write_enable[0]),
    .ipt_write_bank         (write_bank[0]),
    .ipt_write_address      (write_address[0]),
    .ipt_write_data         (write_data[0]),
    .ipt_bank_free          (bank_free[0]),
    .sts_frame_start        (frame_start[1]),
    .sts_frame_done         (frame_done[1]),
    .sts_frame_bank         (frame_bank[1]),
    .sts_frame_beats        (frame_beats[1]),
    .sts_frame_length_error (frame_length_error[1]),
    .sts_frame_index_error  (frame_index_error[1]),
    .sts_frame_fp_index     (frame_fp_index[1]),
    .sts_write_enable       (write_enable[1]),
    .sts_write_bank         (write_bank[1]),
    .sts_write_address      (write_address[1]),
    .sts_write_data         (write_data[1]),
    .sts_bank_free          (bank_free[1]),
    .pair_ready             (pair_ready),
    .pair_bank              (pair_bank),
    .pair_ipt_fp_index      (pair_fp_index[0]),
    .pair_ipt_beats         (pair_beats[0]),
    .pair_ipt_length_error  (pair_length_error[0]),
    .pair_ipt_index_error   (pair_index_error[0]),
    .pair_sts_fp_index      (pair_fp_index[1]),
    .pair_sts_beats         (pair_beats[1]),
    .pair_sts_length_error  (pair_length_error[1]),
    .pair_sts_index_error   (pair_index_error[1]),
    .pair_start             (pair_start),
    .pair_release           (pair_release),
    .ipt_read_enable        (read_enable),
    .ipt_read_address       (read_address),
    .ipt_read_data          (read_data[0]),
    .sts_read_enable        (read_enable),
    .sts_read_address       (read_address ^ 8'h5A),
    .sts_read_data          (read_data[1]),
    .ipt_ram_enable         (ram_enable[0]),
    .ipt_ram_write          (ram_write[0]),
    .ipt_ram_address        (ram_address[0]),
    .ipt_ram_write_data     (ram_write_data[0]),
    .ipt_ram_read_data      (ram_read_data[0]),
    .sts_ram_enable         (ram_enable[1]),
    .sts_ram_write          (ram_write[1]),
    .sts_ram_address        (ram_address[1]),
    .sts_ram_write_data     (ram_write_data[1]),
    .sts_ram_read_data      (ram_read_data[1])
  );

  for (genvar s = 0; s < 2; s++) begin : gen_ram_stream
    for (genvar b = 0; b < 2; b++) begin : gen_ram_bank
      fpc_sram u_ram (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .enable     (ram_enable[s][b]),
        .write      (ram_write[s][b]),
        .address    (ram_address[s][8*b +: 8]),
        .write_data (ram_write_data[s][32*b +: 32]),
        .read_data  (ram_read_data[s][32*b +: 32]),
        .bist_enable     (1'b0),
        .bist_valid      (1'b0),
        .bist_write      (1'b0),
        .bist_clear      (1'b0),
        .bist_address    (8'd0),
        .bist_background (3'd0),
        .bist_invert     (1'b0),
        .bist_element    (3'd0),
        .bist_data       (32'd0),
        .fail            (),
        .fail_record     ()
      );
    end
  end

  // --------------------------------------------------------------------------
  // Scoreboard
  // --------------------------------------------------------------------------

  integer errors = 0;
  integer frame_taps   [2][STORE][256];
  integer frame_length [2][STORE];
  integer frame_fp     [2][STORE];
  integer frames_sent  [2];
  integer beat_index   [2];
  integer length_now   [2];
  integer pairs_checked = 0;
  integer pairs_total = 0;
  integer beats_total [2];
  integer skid_holds [2];
  integer resets_done = 0;
  integer cycle = 0;
  integer release_age = 1000;
  bit     in_reset = 1'b1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR t=%0t cycle %0d: %s", $time, cycle, message);
  endtask

  bit short_frames = 1'b0;

  function automatic integer pick_length();
    integer r;
    r = $urandom % 100;
    if (short_frames)
      return (r < 60) ? 1 : 2 + $urandom % 4;
    if (r < 55) return 256;
    if (r < 65) return 1;
    if (r < 75) return 2 + $urandom % 20;
    if (r < 85) return 200 + $urandom % 56;
    return 257 + $urandom % 60;
  endfunction

  // --------------------------------------------------------------------------
  // Sources
  // --------------------------------------------------------------------------

  integer valid_percent [2];
  integer claim_cycle [2][2] = '{'{-100, -100}, '{-100, -100}};

  initial begin
    integer seed;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int s = 0; s < 2; s++) begin
      valid[s]        = 1'b0;
      data[s]         = 'x;
      last[s]         = 'x;
      fp[s]           = 'x;
      frames_sent[s]  = 0;
      beat_index[s]   = 0;
      beats_total[s]  = 0;
      skid_holds[s]   = 0;
      length_now[s]   = pick_length();
      valid_percent[s] = 100;
    end
  end

  // The sources restart at a frame boundary on every core reset, as the
  // integration rule for core_rst_n demands.
  always @(negedge core_rst_n) begin
    for (int s = 0; s < 2; s++) begin
      valid[s]       = 1'b0;
      frames_sent[s] = 0;
      beat_index[s]  = 0;
      length_now[s]  = pick_length();
    end
  end

  task automatic present(input int s);
    int slot;
    slot    = frames_sent[s] % STORE;
    valid[s] <= 1'b1;
    data[s]  <= $urandom;
    last[s]  <= (beat_index[s] == length_now[s] - 1);
    fp[s]    <= $urandom % 300;
  endtask

  always @(posedge clk) begin
    cycle++;
    for (int s = 0; s < 2; s++) begin
      if (valid[s] && ready[s] && !in_reset) begin
        int slot;
        slot = frames_sent[s] % STORE;
        if (beat_index[s] < 256)
          frame_taps[s][slot][beat_index[s]] = data[s];
        if (beat_index[s] == 0)
          claim_cycle[s][frames_sent[s] % 2] = cycle;
        beats_total[s]++;
        if (last[s]) begin
          frame_length[s][slot] = beat_index[s] + 1;
          frame_fp[s][slot]     = fp[s];
          frames_sent[s]++;
          beat_index[s] = 0;
          length_now[s] = pick_length();
        end else begin
          beat_index[s]++;
        end
        if (($urandom % 100) < valid_percent[s])
          present(s);
        else begin
          valid[s] <= 1'b0;
          data[s]  <= 'x;
          last[s]  <= 'x;
          fp[s]    <= 'x;
        end
      end else if (!valid[s] && ($urandom % 100) < valid_percent[s]) begin
        present(s);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready rules
  // --------------------------------------------------------------------------

  // Ready is low from the reset until two cycles after its release, never
  // low in the body of a frame, low otherwise only while the bank of the
  // current frame is occupied, and high within three cycles of that bank
  // freeing. A bank counts as occupied from the first beat of its frame,
  // which bank control shows two cycles later.
  integer free_age [2];
  logic [1:0] bank_free_last [2];
  logic       ready_last [2];

  always @(posedge clk) begin
    if (!core_rst_n)
      release_age = 0;
    else if (release_age < 1000)
      release_age++;
    for (int s = 0; s < 2; s++) begin
      int bank;
      bank = frames_sent[s] % 2;
      if (!core_rst_n || release_age <= 2) begin
        if (ready[s] !== 1'b0)
          fail($sformatf("stream %0d ready high in the reset window (age %0d)", s, release_age));
      end else if (release_age > 6) begin
        if (beat_index[s] >= 2 && ready[s] !== 1'b1)
          fail($sformatf("stream %0d ready low inside a frame", s));
        if (ready[s] === 1'b0 && bank_free[s][bank] && bank_free_last[s][bank] &&
            cycle - claim_cycle[s][bank] > 3)
          fail($sformatf("stream %0d ready low with bank %0d free", s, bank));
        if (bank_free[s][bank] && free_age[s] >= 3 && cycle - claim_cycle[s][bank] > 3 &&
            ready[s] !== 1'b1)
          fail($sformatf("stream %0d ready still low three cycles after bank %0d freed", s, bank));
        if (ready[s] === 1'b0 && beat_index[s] == 1 && ready_last[s] === 1'b1)
          skid_holds[s]++;
      end
      if (bank_free[s][bank] && bank_free_last[s][bank])
        free_age[s] = free_age[s] + 1;
      else if (bank_free[s][bank])
        free_age[s] = 1;
      else
        free_age[s] = 0;
      bank_free_last[s] = bank_free[s];
      ready_last[s]     = ready[s];
    end
  end

  // --------------------------------------------------------------------------
  // Engine model
  // --------------------------------------------------------------------------

  integer engine_state = 0;
  integer engine_delay = 0;
  integer engine_address = 0;
  logic   checking_bank = 1'b0;
  logic   pipe_valid [2];
  logic [7:0] pipe_address [2];
  integer     pipe_slot [2];
  integer pair_slot = 0;
  integer frames_checked = 0;
  integer last_progress = 0;
  logic [9:0] meta_fp [2];
  logic [8:0] meta_beats [2];

  function automatic integer engine_pause();
    if (($urandom % 100) < 50)
      return $urandom % 4;
    return 50 + $urandom % 350;
  endfunction

  initial begin
    pipe_valid[0] = 1'b0;
    pipe_valid[1] = 1'b0;
  end

  always @(posedge clk) begin
    pair_start   <= 1'b0;
    pair_release <= 1'b0;

    if (!rst_n || !core_rst_n) begin
      engine_state   = 0;
      frames_checked = 0;
      pipe_valid[0]  = 1'b0;
      pipe_valid[1]  = 1'b0;
      read_enable   <= 1'b0;
    end

    // read data of the request two edges back
    if (pipe_valid[1]) begin
      for (int s = 0; s < 2; s++) begin
        int address;
        int slot;
        address = (s == 0) ? pipe_address[1] : (pipe_address[1] ^ 8'h5A);
        slot    = pipe_slot[1];
        if (address < frame_length[s][slot] && read_data[s] !== frame_taps[s][slot][address])
          fail($sformatf("stream %0d pair %0d tap %0d read %h expected %h", s, frames_checked,
                         address, read_data[s], frame_taps[s][slot][address]));
      end
    end
    pipe_valid[1]   = pipe_valid[0];
    pipe_address[1] = pipe_address[0];
    pipe_slot[1]    = pipe_slot[0];
    pipe_valid[0]   = read_enable;
    pipe_address[0] = read_address;
    pipe_slot[0]    = pair_slot;

    // writes never reach the bank under check
    for (int s = 0; s < 2; s++)
      for (int b = 0; b < 2; b++)
        if (ram_write[s][b] && engine_state >= 2 && checking_bank == b)
          fail($sformatf("stream %0d write into bank %0d under check", s, b));

    if (engine_state >= 2) begin
      for (int s = 0; s < 2; s++)
        if (pair_fp_index[s] !== meta_fp[s] || pair_beats[s] !== meta_beats[s])
          fail($sformatf("stream %0d pair metadata changed during the check", s));
    end

    if (rst_n && core_rst_n) begin
      case (engine_state)
        0: begin
             read_enable <= 1'b0;
             if (pair_ready) begin
               engine_state = 1;
               engine_delay = engine_pause();
             end
           end
        1: if (engine_delay > 0) begin
             engine_delay--;
           end else begin
             pair_slot = frames_checked % STORE;
             if (pair_ready !== 1'b1)
               fail("pair_ready fell before pair_start");
             if (pair_bank !== frames_checked[0])
               fail("pair bank out of order");
             for (int s = 0; s < 2; s++) begin
               int length;
               length = frame_length[s][pair_slot];
               if (frames_checked >= frames_sent[s])
                 fail($sformatf("stream %0d pair ready before its frame arrived", s));
               if (pair_beats[s] !== ((length > 256) ? 256 : length))
                 fail($sformatf("stream %0d pair %0d beats %0d expected %0d", s, frames_checked,
                                pair_beats[s], length));
               if (pair_length_error[s] !== (length != 256))
                 fail($sformatf("stream %0d length error wrong", s));
               if (pair_fp_index[s] !== frame_fp[s][pair_slot])
                 fail($sformatf("stream %0d fp index wrong", s));
               if (pair_index_error[s] !== (frame_fp[s][pair_slot] > 255))
                 fail($sformatf("stream %0d index error wrong", s));
               meta_fp[s]    = pair_fp_index[s];
               meta_beats[s] = pair_beats[s];
             end
             checking_bank = pair_bank;
             pair_start <= 1'b1;
             engine_state = 2;
             engine_address = 0;
           end
        2: begin
             if (($urandom % 4) != 0) begin
               read_enable  <= 1'b1;
               read_address <= engine_address;
               engine_address++;
             end else begin
               read_enable  <= 1'b0;
             end
             if (engine_address == (short_frames ? 16 : 256)) begin
               engine_state = 3;
               engine_delay = engine_pause() % 4;
               if (($urandom % 3) == 0) begin
                 // release together with the last read
                 pair_release <= 1'b1;
                 frames_checked++;
                 pairs_total++;
                 last_progress = cycle;
                 engine_state = 0;
               end
             end
           end
        3: begin
             // The release may come with the last read still in flight
             if (engine_delay > 0) begin
               read_enable <= 1'b0;
               engine_delay--;
             end else begin
               read_enable  <= 1'b0;
               pair_release <= 1'b1;
               frames_checked++;
               pairs_total++;
               last_progress = cycle;
               engine_state = 0;
             end
           end
      endcase
    end
  end

  // Progress watchdog
  always @(posedge clk) begin
    if (!core_rst_n)
      last_progress = cycle;
    if (cycle - last_progress > 20000) begin
      fail("no pair completed for 20000 cycles");
      last_progress = cycle;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic core_reset(input int cycles);
    #($urandom % 7000 / 1000.0);
    core_rst_n = 1'b0;
    in_reset   = 1'b1;
    repeat (cycles) @(posedge clk);
    #($urandom % 7000 / 1000.0);
    core_rst_n = 1'b1;
    in_reset   = 1'b0;
    resets_done++;
  endtask

  initial begin
    core_rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1.3;
    core_rst_n = 1'b1;
    in_reset   = 1'b0;

    // phase 1: full rate sources, fast engine then stalls
    while (pairs_total < 16 && cycle < 100000) @(posedge clk);

    // phase 2: random rate with core resets in mid-traffic
    for (int round = 0; round < 9; round++) begin
      valid_percent[0] = 30 + $urandom % 71;
      valid_percent[1] = 30 + $urandom % 71;
      repeat (300 + $urandom % 1500) @(posedge clk);
      core_reset((round % 3 == 0) ? 4 : 4 + $urandom % 6);
    end

    // phase 3: runs of one-beat and short frames against a stalling engine
    short_frames = 1'b1;
    for (int round = 0; round < 8; round++) begin
      int target;
      valid_percent[0] = (round % 2 == 0) ? 100 : 40 + $urandom % 61;
      valid_percent[1] = (round % 4 == 1) ? 100 : 40 + $urandom % 61;
      core_reset(4 + $urandom % 3);
      target = pairs_total + 8;
      while (pairs_total < target && cycle < 300000) @(posedge clk);
    end
    short_frames = 1'b0;

    // phase 4: drain at full rate
    valid_percent[0] = 100;
    valid_percent[1] = 100;
    begin
      int target;
      target = pairs_total + 12;
      while (pairs_total < target && cycle < 500000) @(posedge clk);
    end

    $display("tb_stream: %0d pairs checked, beats %0d/%0d, skid holds %0d/%0d, resets %0d, %0d cycles",
             pairs_total, beats_total[0], beats_total[1], skid_holds[0], skid_holds[1],
             resets_done, cycle);
    if (pairs_total < 90)
      fail("too few pairs checked");
    if (errors == 0)
      $display("PASS tb_stream");
    else
      $display("FAIL tb_stream (%0d errors)", errors);
    $finish;
  end

endmodule
