// ----------------------------------------------------------------------------
// fpc_sram_model.sv  256x32 SRAM macro model with BIST port and faults
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  // --------------------------------------------------------------------------
  // Fault classes
  // --------------------------------------------------------------------------

  localparam int FAULTS     = 8;
  localparam int STUCK      = 0;
  localparam int TRANSITION = 1;
  localparam int DECODER    = 2;
  localparam int INVERSION  = 3;
  localparam int IDEMPOTENT = 4;
  localparam int STATE      = 5;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  logic [31:0] memory [0:255];
  logic [31:0] read_q;
  logic [7:0]  target;
  logic [31:0] merged;

  // Fault list
  // Cell faults use word_a and bit_a. Their value is the stuck value, or for
  // a transition fault the value that the cell cannot take by a transition.
  // Couplings add the victim in word_b and bit_b, and the decoder fault sends
  // word_a to word_b.
  int          fault_count = 0;
  int          kind    [0:FAULTS-1];
  logic [7:0]  word_a  [0:FAULTS-1];
  logic [4:0]  bit_a   [0:FAULTS-1];
  logic [7:0]  word_b  [0:FAULTS-1];
  logic [4:0]  bit_b   [0:FAULTS-1];
  logic        trigger [0:FAULTS-1];
  logic        value   [0:FAULTS-1];
  logic        faults_live = 1'b1;
  logic        first_only  = 1'b0;
  logic        bist_rose   = 1'b0;

  // BIST enable rule
  int          edges = 0;
  logic        bist_en_last;
  logic        men_last;
  logic        bist_men_last;

  string       path;
  string       spec;
  string       format;

  // --------------------------------------------------------------------------
  // BIST multiplexer
  // --------------------------------------------------------------------------

  wire         clk_mux  = (A_BIST_EN == 1'b1) ? A_BIST_CLK  : A_CLK;
  wire         men_mux  = (A_BIST_EN == 1'b1) ? A_BIST_MEN  : A_MEN;
  wire         wen_mux  = (A_BIST_EN == 1'b1) ? A_BIST_WEN  : A_WEN;
  wire         ren_mux  = (A_BIST_EN == 1'b1) ? A_BIST_REN  : A_REN;
  wire [7:0]   addr_mux = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [31:0]  din_mux  = (A_BIST_EN == 1'b1) ? A_BIST_DIN  : A_DIN;
  wire [31:0]  bm_mux   = (A_BIST_EN == 1'b1) ? A_BIST_BM   : A_BM;

  // --------------------------------------------------------------------------
  // Array access
  // --------------------------------------------------------------------------

  function automatic logic [7:0] decode(input logic [7:0] address);
    decode = address;
    if (faults_live)
      for (int k = 0; k < fault_count; k++)
        if (kind[k] == DECODER && address == word_a[k])
          decode = word_b[k];
  endfunction

  function automatic logic [31:0] sense(input logic [7:0] address);
    sense = memory[address];
    if (faults_live)
      for (int k = 0; k < fault_count; k++) begin
        if (kind[k] == STUCK && address == word_a[k])
          sense[bit_a[k]] = value[k];
        if (kind[k] == STATE && address == word_b[k] && memory[word_a[k]][bit_a[k]] === trigger[k])
          sense[bit_b[k]] = value[k];
      end
  endfunction

  task automatic store(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] old;
    logic [31:0] word;
    logic        rose;
    logic        fell;
    old  = memory[address];
    word = data;

    // Cell faults
    if (faults_live)
      for (int k = 0; k < fault_count; k++)
        if (address == word_a[k]) begin
          if (kind[k] == TRANSITION && old[bit_a[k]] === ~value[k] && word[bit_a[k]] === value[k])
            word[bit_a[k]] = ~value[k];
          if (kind[k] == STUCK)
            word[bit_a[k]] = value[k];
        end
    memory[address] = word;

    // Couplings
    if (faults_live)
      for (int k = 0; k < fault_count; k++) begin
        rose = old[bit_a[k]] === 1'b0 && word[bit_a[k]] === 1'b1;
        fell = old[bit_a[k]] === 1'b1 && word[bit_a[k]] === 1'b0;
        if (address == word_a[k] && (rose || fell)) begin
          if (kind[k] == INVERSION)
            memory[word_b[k]][bit_b[k]] = ~memory[word_b[k]][bit_b[k]];
          if (kind[k] == IDEMPOTENT && rose == trigger[k])
            memory[word_b[k]][bit_b[k]] = value[k];
        end
        if (kind[k] == STATE && address == word_b[k] && memory[word_a[k]][bit_a[k]] === trigger[k])
          memory[word_b[k]][bit_b[k]] = value[k];
      end
  endtask

  always @(posedge clk_mux) begin
    if (men_mux == 1'b1 && wen_mux == 1'b1) begin
      target = decode(addr_mux);
      merged = (memory[target] & ~bm_mux) | (din_mux & bm_mux);
      store(target, merged);
      // An unknown address writes nothing, and write-through then returns
      // the merged word, as the kit's model does.
      if (ren_mux == 1'b1)
        read_q <= $isunknown(target) ? merged : sense(target);
    end else if (men_mux == 1'b1 && ren_mux == 1'b1) begin
      read_q <= sense(decode(addr_mux));
    end
  end

  assign A_DOUT = read_q;

  // --------------------------------------------------------------------------
  // BIST enable rule and fault window
  // --------------------------------------------------------------------------
  // A_BIST_EN has no timing arc. It may change only with both ports idle at
  // the edge before the change and at the edge that first sees it. The first
  // two edges are not judged, as a gate-level run may start from random
  // values that reset replaces.

  always @(posedge A_CLK) begin
    if (edges >= 2 && !$isunknown(A_BIST_EN) && !$isunknown(bist_en_last) && A_BIST_EN != bist_en_last) begin
      if (!(A_MEN === 1'b0 && A_BIST_MEN === 1'b0 && men_last === 1'b0 && bist_men_last === 1'b0))
        $error("%m: A_BIST_EN changed at %0.3f ns with a port active", $realtime);
      if (A_BIST_EN)
        bist_rose <= 1'b1;
      else if (bist_rose && first_only)
        faults_live <= 1'b0;
    end
    if (edges < 2)
      edges <= edges + 1;
    bist_en_last  <= A_BIST_EN;
    men_last      <= A_MEN;
    bist_men_last <= A_BIST_MEN;
  end

  // --------------------------------------------------------------------------
  // Fault plusargs
  // --------------------------------------------------------------------------

  function automatic int field_count(input string text);
    field_count = 1;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == ",")
        field_count++;
  endfunction

  function automatic string field(input string text, input int index);
    int start;
    int count;
    start = 0;
    count = 0;
    field = "";
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        if (count == index)
          return text.substr(start, i - 1);
        count++;
        start = i + 1;
      end
  endfunction

  // Decimal number up to limit, or -1
  function automatic int number(input string text, input int limit);
    if (text.len() < 1 || text.len() > 3)
      return -1;
    for (int i = 0; i < text.len(); i++)
      if (text[i] < "0" || text[i] > "9")
        return -1;
    number = text.atoi();
    if (number > limit)
      return -1;
  endfunction

  // Component above the macro instance, in dotted or flattened names
  function automatic string owner(input string text);
    int last;
    int previous;
    last     = -1;
    previous = -1;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == "." || text[i] == "/") begin
        previous = last;
        last     = i;
      end
    owner = text.substr(previous + 1, last - 1);
  endfunction

  function automatic bit ends_with(input string text, input string tail);
    ends_with = text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  task automatic add_fault(input int slot, input string text);
    string name;
    string wrapper;
    int    needed;
    int    limit;
    int    numbers [0:5];
    name    = field(text, 1);
    wrapper = field(text, 0);
    needed  = -1;
    if (name == "sa0" || name == "sa1" || name == "tfu" || name == "tfd" || name == "af")
      needed = 2;
    if (name == "cfin")
      needed = 4;
    if (name == "cfid" || name == "cfst")
      needed = 6;
    if (needed < 0 || field_count(text) != needed + 2 || wrapper.len() == 0)
      $fatal(1, "%s: cannot parse +mem_fault_%0d=%s", path, slot, text);

    // Words, bits, then edge or state and value
    for (int i = 0; i < 6; i++) begin
      limit      = (i >= 4) ? 1 : (i % 2 == 0 || name == "af") ? 255 : 31;
      numbers[i] = (i < needed) ? number(field(text, i + 2), limit) : 0;
      if (numbers[i] < 0)
        $fatal(1, "%s: cannot parse +mem_fault_%0d=%s", path, slot, text);
    end
    if ((name == "af" && numbers[0] == numbers[1]) ||
        (needed >= 4 && numbers[0] == numbers[2] && numbers[1] == numbers[3]))
      $fatal(1, "%s: +mem_fault_%0d=%s names one location twice", path, slot, text);

    // Faults of other wrappers are left to them. A flattened netlist names
    // the macro after its whole path, as u_u_ipt_ram0.u_macro.
    if (wrapper == owner(path) || ends_with(owner(path), {"u_", wrapper})) begin
      kind[fault_count] = (name == "sa0" || name == "sa1") ? STUCK      :
                          (name == "tfu" || name == "tfd") ? TRANSITION :
                          (name == "af")                   ? DECODER    :
                          (name == "cfin")                 ? INVERSION  :
                          (name == "cfid")                 ? IDEMPOTENT : STATE;
      word_a[fault_count]  = 8'(numbers[0]);
      bit_a[fault_count]   = (name == "af") ? 5'd0 : 5'(numbers[1]);
      word_b[fault_count]  = (name == "af") ? 8'(numbers[1]) : 8'(numbers[2]);
      bit_b[fault_count]   = 5'(numbers[3]);
      trigger[fault_count] = numbers[4] == 1;
      value[fault_count]   = (needed == 2) ? (name == "sa1" || name == "tfu") : numbers[5] == 1;
      fault_count++;
      $display("SRAM FAULT %s %s", path, text);
    end
  endtask

  initial begin
    path       = $sformatf("%m");
    first_only = $test$plusargs("mem_fault_first");
    for (int slot = 0; slot < FAULTS; slot++) begin
      format = $sformatf("mem_fault_%0d=%%s", slot);
      if ($value$plusargs(format, spec))
        add_fault(slot, spec);
    end
  end

endmodule
