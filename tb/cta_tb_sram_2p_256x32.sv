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

  localparam int DEPTH = 256;
  localparam int WIDTH = 32;
  localparam int PORTS = 2;

  reg  [31:0] memory [0:255];
  reg  [31:0] a_read_q;
  reg  [31:0] b_read_q;
  logic [31:0] a_word;
  logic [31:0] b_word;

  wire        a_clock;
  wire        a_enable;
  wire        a_write;
  wire        a_read;
  wire [7:0]  a_address;
  wire [31:0] a_data;
  wire [31:0] a_mask;
  wire        b_clock;
  wire        b_enable;
  wire        b_write;
  wire        b_read;
  wire [7:0]  b_address;
  wire [31:0] b_data;
  wire [31:0] b_mask;

`include "tb/cta_tb_sram_faults.svh"

  // Plant the faults, a stuck bit or a decoder fault for one port or both, a coupling fault in the array
  initial
    plant_faults($sformatf("%m"));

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

  // Port A: write the masked bits, and read the old word or, with A_WEN, the new one
  // The macro has no conflict handling, so two writes to one word at one instant leave either.
  always @(posedge a_clock) begin
    if (a_enable === 1'b1 && (a_write === 1'b1 || a_read === 1'b1) && $isunknown(a_address)) begin
      if (a_read === 1'b1)
        a_read_q <= 'x;
    end else if (a_enable === 1'b1 && (a_write === 1'b1 || a_read === 1'b1)) begin
      a_word = access(0, a_write === 1'b1, int'(a_address), a_data, a_mask);
      for (int c = 0; c < change_count[0]; c++)
        memory[change_word[0][c]] <= change_value[0][c];
      if (a_read === 1'b1)
        a_read_q <= a_word;
    end
  end

  // Port B: the same on its own clock
  always @(posedge b_clock) begin
    if (b_enable === 1'b1 && (b_write === 1'b1 || b_read === 1'b1) && $isunknown(b_address)) begin
      if (b_read === 1'b1)
        b_read_q <= 'x;
    end else if (b_enable === 1'b1 && (b_write === 1'b1 || b_read === 1'b1)) begin
      b_word = access(1, b_write === 1'b1, int'(b_address), b_data, b_mask);
      for (int c = 0; c < change_count[1]; c++)
        memory[change_word[1][c]] <= change_value[1][c];
      if (b_read === 1'b1)
        b_read_q <= b_word;
    end
  end

  assign A_DOUT = a_read_q;
  assign B_DOUT = b_read_q;

endmodule
