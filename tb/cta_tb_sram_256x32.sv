// 256x32 SRAM model with planted faults

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  reg  [31:0] memory [0:255];
  reg  [31:0] read_q;
  reg         faulty;
  reg  [7:0]  fault_address;
  reg  [4:0]  fault_bit;
  reg         fault_value;
  string      fault_list;
  int         fault_number;

  wire        clock;
  wire        enable;
  wire        write;
  wire        read;
  wire [7:0]  address;
  wire [31:0] data;
  wire [31:0] mask;
  wire [31:0] written;

  // Find this instance in the comma-separated list of +sram_fault
  // A name must be followed by a non-digit in the path, so that u_rep1 does not match u_rep10.
  function automatic bit named_here(input string path, input string list);
    string name;
    int    start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list.getc(i) != ",")
        continue;
      name = list.substr(start, i - 1);
      start = i + 1;
      if (name.len() == 0)
        continue;
      for (int p = 0; p + name.len() <= path.len(); p++)
        if (path.substr(p, p + name.len() - 1) == name &&
            (p + name.len() == path.len() || path.getc(p + name.len()) < "0" || path.getc(p + name.len()) > "9"))
          return 1'b1;
    end
    return 1'b0;
  endfunction

  // Plant the stuck cell, with address and bit taken modulo the depth and width
  initial begin
    faulty = 1'b0;
    fault_address = 8'(165);
    fault_bit = 5'(37 % 32);
    fault_value = 1'b1;
    if ($value$plusargs("sram_fault=%s", fault_list))
      faulty = named_here($sformatf("%m"), fault_list);
    if ($value$plusargs("sram_fault_address=%d", fault_number))
      fault_address = 8'(fault_number % 256);
    if ($value$plusargs("sram_fault_bit=%d", fault_number))
      fault_bit = 5'(fault_number % 32);
    if ($value$plusargs("sram_fault_value=%d", fault_number))
      fault_value = fault_number[0];
    if (faulty)
      $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_address, fault_value);
  end

  // Select the BIST port while A_BIST_EN is 1
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  assign written = (memory[address] & ~mask) | (data & mask);

  // Write the masked bits, and read the old word or, with A_WEN, the new one
  always @(posedge clock) begin
    if (enable === 1'b1 && write === 1'b1) begin
      memory[address] <= written;
      if (read === 1'b1)
        read_q <= stuck(address, written);
    end else if (enable === 1'b1 && read === 1'b1) begin
      read_q <= stuck(address, memory[address]);
    end
  end

  function automatic [31:0] stuck(input [7:0] at, input [31:0] word);
    stuck = word;
    if (faulty && at == fault_address)
      stuck[fault_bit] = fault_value;
  endfunction

  assign A_DOUT = read_q;

endmodule
