// Two-port 256x32 SRAM model with planted faults

module RM_IHPSG13_2P_256x32_c2_bm_bist (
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
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  reg  [31:0] memory [0:255];
  reg  [31:0] a_read_q;
  reg  [31:0] b_read_q;
  reg  [1:0]  faulty;
  reg  [7:0]  fault_address;
  reg  [4:0]  fault_bit;
  reg         fault_value;
  string      fault_list;
  int         fault_number;

  wire        a_clock;
  wire        a_enable;
  wire        a_write;
  wire        a_read;
  wire [7:0]  a_address;
  wire [31:0] a_data;
  wire [31:0] a_mask;
  wire [31:0] a_written;
  wire        b_clock;
  wire        b_enable;
  wire        b_write;
  wire        b_read;
  wire [7:0]  b_address;
  wire [31:0] b_data;
  wire [31:0] b_mask;
  wire [31:0] b_written;

  // Find the ports of this instance that +sram_fault names, as {B, A}
  // An entry is an instance name, for a stuck cell that both ports read, or the name with
  // :a or :b, for a stuck bit in the read path of that port alone. A name must be followed
  // by a non-digit in the path.
  function automatic [1:0] named_ports(input string path, input string list);
    string entry;
    string name;
    string port;
    int    start;
    int    colon;
    bit    found;
    named_ports = 2'b00;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i < list.len() && list.getc(i) != ",")
        continue;
      entry = list.substr(start, i - 1);
      start = i + 1;
      colon = entry.len();
      for (int c = 0; c < entry.len(); c++)
        if (entry.getc(c) == ":")
          colon = c;
      name = entry.substr(0, colon - 1);
      port = colon < entry.len() ? entry.substr(colon + 1, entry.len() - 1) : "";
      if (name.len() == 0)
        continue;
      found = 1'b0;
      for (int p = 0; p + name.len() <= path.len(); p++)
        if (path.substr(p, p + name.len() - 1) == name &&
            (p + name.len() == path.len() || path.getc(p + name.len()) < "0" || path.getc(p + name.len()) > "9"))
          found = 1'b1;
      if (!found)
        continue;
      if (port == "a")
        named_ports[0] = 1'b1;
      else if (port == "b")
        named_ports[1] = 1'b1;
      else if (port == "")
        named_ports = 2'b11;
      else
        $display("%m: +sram_fault entry %s names no port of this macro, use :a or :b", entry);
    end
  endfunction

  // Plant the stuck bit, with address and bit taken modulo the depth and width
  initial begin
    faulty = 2'b00;
    fault_address = 8'(165);
    fault_bit = 5'(37 % 32);
    fault_value = 1'b1;
    if ($value$plusargs("sram_fault=%s", fault_list))
      faulty = named_ports($sformatf("%m"), fault_list);
    if ($value$plusargs("sram_fault_address=%d", fault_number))
      fault_address = 8'(fault_number % 256);
    if ($value$plusargs("sram_fault_bit=%d", fault_number))
      fault_bit = 5'(fault_number % 32);
    if ($value$plusargs("sram_fault_value=%d", fault_number))
      fault_value = fault_number[0];
    if (faulty == 2'b11)
      $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_address, fault_value);
    else if (faulty != 2'b00)
      $display("%m: bit %0d of word %0d reads %0d on port %s only", fault_bit, fault_address, fault_value,
               faulty[0] ? "A" : "B");
  end

  // Select each port's BIST inputs while its BIST_EN is 1
  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

  assign a_written = (memory[a_address] & ~a_mask) | (a_data & a_mask);
  assign b_written = (memory[b_address] & ~b_mask) | (b_data & b_mask);

  // Port A: write the masked bits, and read the old word or, with A_WEN, the new one
  // The macro has no conflict handling, so two writes to one word at one instant leave either.
  always @(posedge a_clock) begin
    if (a_enable === 1'b1 && a_write === 1'b1) begin
      memory[a_address] <= a_written;
      if (a_read === 1'b1)
        a_read_q <= stuck(faulty[0], a_address, a_written);
    end else if (a_enable === 1'b1 && a_read === 1'b1) begin
      a_read_q <= stuck(faulty[0], a_address, memory[a_address]);
    end
  end

  // Port B: the same on its own clock
  always @(posedge b_clock) begin
    if (b_enable === 1'b1 && b_write === 1'b1) begin
      memory[b_address] <= b_written;
      if (b_read === 1'b1)
        b_read_q <= stuck(faulty[1], b_address, b_written);
    end else if (b_enable === 1'b1 && b_read === 1'b1) begin
      b_read_q <= stuck(faulty[1], b_address, memory[b_address]);
    end
  end

  function automatic [31:0] stuck(input bit port_faulty, input [7:0] at, input [31:0] word);
    stuck = word;
    if (port_faulty && at == fault_address)
      stuck[fault_bit] = fault_value;
  endfunction

  assign A_DOUT = a_read_q;
  assign B_DOUT = b_read_q;

endmodule
