// Sample window memory

module meas_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_active,

  // search read port
  input  logic         win_rd_en,
  input  logic [10:0]  win_rd_addr,
  output logic [63:0]  win_rd_data,

  // capture write port
  input  logic         cap_wr_en,
  input  logic [10:0]  cap_wr_addr,
  input  logic [63:0]  cap_wr_data,
  output logic         cap_wr_ready,

  // BIST bundle shared by the macros, read data of macro m in slice m
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [63:0]  bist_din,
  input  logic [63:0]  bist_bm,
  output logic [255:0] bist_rdata
);

  logic         read_now;
  logic         write_now;
  logic [1:0]   macro_sel;
  logic [8:0]   macro_addr;
  logic [3:0]   macro_men;
  logic [1:0]   read_sel_q1;
  logic [1:0]   read_sel_q2;
  logic [255:0] macro_rdata;

  // Arbitrate the single port
  // Search reads win every cycle they ask for. A capture write is taken in any
  // other cycle, which comes at least every second cycle.
  assign read_now = win_rd_en && !bist_active;
  assign write_now = cap_wr_en && !win_rd_en && !bist_active;
  assign cap_wr_ready = write_now;

  assign macro_sel = read_now ? win_rd_addr[10:9] : cap_wr_addr[10:9];
  assign macro_addr = read_now ? win_rd_addr[8:0] : cap_wr_addr[8:0];

  always_comb begin
    macro_men = '0;
    macro_men[macro_sel] = read_now || write_now;
  end

  // Instantiate the four macros
  meas_sram_512x64 u_win0 (
    .clk        (clk),
    .men        (macro_men[0]),
    .wen        (write_now),
    .ren        (read_now),
    .addr       (macro_addr),
    .din        (cap_wr_data),
    .bm         ({64{1'b1}}),
    .rdata      (macro_rdata[63:0]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_rdata (bist_rdata[63:0])
  );

  meas_sram_512x64 u_win1 (
    .clk        (clk),
    .men        (macro_men[1]),
    .wen        (write_now),
    .ren        (read_now),
    .addr       (macro_addr),
    .din        (cap_wr_data),
    .bm         ({64{1'b1}}),
    .rdata      (macro_rdata[127:64]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_rdata (bist_rdata[127:64])
  );

  meas_sram_512x64 u_win2 (
    .clk        (clk),
    .men        (macro_men[2]),
    .wen        (write_now),
    .ren        (read_now),
    .addr       (macro_addr),
    .din        (cap_wr_data),
    .bm         ({64{1'b1}}),
    .rdata      (macro_rdata[191:128]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_rdata (bist_rdata[191:128])
  );

  meas_sram_512x64 u_win3 (
    .clk        (clk),
    .men        (macro_men[3]),
    .wen        (write_now),
    .ren        (read_now),
    .addr       (macro_addr),
    .din        (cap_wr_data),
    .bm         ({64{1'b1}}),
    .rdata      (macro_rdata[255:192]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_rdata (bist_rdata[255:192])
  );

  // Select the read word two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sel_q1 <= '0;
      read_sel_q2 <= '0;
    end else begin
      read_sel_q1 <= win_rd_addr[10:9];
      read_sel_q2 <= read_sel_q1;
    end
  end

  assign win_rd_data = macro_rdata[64*read_sel_q2 +: 64];

endmodule
