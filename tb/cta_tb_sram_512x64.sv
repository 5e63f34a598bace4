// 512x64 SRAM model with planted faults

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  localparam int DEPTH = 512;
  localparam int WIDTH = 64;
  localparam int PORTS = 1;

  reg  [63:0] memory [0:511];
  reg  [63:0] read_q;
  logic [63:0] word;

  wire        clock;
  wire        enable;
  wire        write;
  wire        read;
  wire [8:0]  address;
  wire [63:0] data;
  wire [63:0] mask;

`include "tb/cta_tb_sram_faults.svh"

  // Plant the faults that the plusargs name for this instance
  initial
    plant_faults($sformatf("%m"));

  // Select the BIST port while A_BIST_EN is 1
  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Write the masked bits, and read the old word or, with A_WEN, the new one
  always @(posedge clock) begin
    if (enable === 1'b1 && (write === 1'b1 || read === 1'b1) && $isunknown(address)) begin
      if (read === 1'b1)
        read_q <= 'x;
    end else if (enable === 1'b1 && (write === 1'b1 || read === 1'b1)) begin
      word = access(0, write === 1'b1, int'(address), data, mask);
      for (int c = 0; c < change_count[0]; c++)
        memory[change_word[0][c]] <= change_value[0][c];
      if (read === 1'b1)
        read_q <= word;
    end
  end

  assign A_DOUT = read_q;

endmodule
