// Replica memory

module meas_replica (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_active,

  // search read port
  input  logic         rep_rd_en,
  input  logic         rep_rd_half,
  input  logic [9:0]   rep_rd_addr,
  output logic [31:0]  rep_rd_data,

  // bridge port, one request pulse per access
  input  logic         rep_br_req,
  input  logic         rep_br_write,
  input  logic [10:0]  rep_br_addr,
  input  logic [31:0]  rep_br_wdata,
  output logic         rep_br_ack,
  output logic [31:0]  rep_br_rdata,

  // BIST bundle shared by the macros, read data of macro m in slice m
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic [31:0]  bist_din,
  input  logic [31:0]  bist_bm,
  output logic [255:0] bist_rdata
);

  logic         bridge_pending_q;
  logic         bridge_write_q;
  logic [10:0]  bridge_addr_q;
  logic [31:0]  bridge_wdata_q;
  logic         bridge_done_q1;
  logic         bridge_done_q2;
  logic [2:0]   bridge_sel_q1;
  logic [2:0]   bridge_sel_q2;
  logic [2:0]   search_sel_q1;
  logic [2:0]   search_sel_q2;

  logic         search_now;
  logic         bridge_now;
  logic         bridge_write_now;
  logic         macro_ren;
  logic [2:0]   macro_sel;
  logic [7:0]   macro_addr;
  logic [7:0]   macro_men;
  logic [255:0] macro_rdata;
  logic         bridge_clk;

  // Hold the bridge request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_pending_q <= 1'b0;
    end else if (rep_br_req) begin
      bridge_pending_q <= 1'b1;
    end else if (bridge_now) begin
      bridge_pending_q <= 1'b0;
    end
  end

  meas_clock_gate u_bridge_gate (
    .clk         (clk),
    .enable      (rep_br_req),
    .test_enable (scan_en),
    .gclk        (bridge_clk)
  );

  always_ff @(posedge bridge_clk) begin
    if (rep_br_req) begin
      bridge_write_q <= rep_br_write;
      bridge_addr_q <= rep_br_addr;
      bridge_wdata_q <= rep_br_wdata;
    end
  end

  // Arbitrate the single ports
  // Search reads win. The search reads at most every second cycle, so a
  // bridge access waits for one cycle at most.
  assign search_now = rep_rd_en && !bist_active;
  assign bridge_now = bridge_pending_q && !rep_rd_en && !bist_active;
  assign bridge_write_now = bridge_now && bridge_write_q;
  assign macro_ren = search_now || (bridge_now && !bridge_write_q);

  assign macro_sel = search_now ? {rep_rd_half, rep_rd_addr[9:8]} : bridge_addr_q[10:8];
  assign macro_addr = search_now ? rep_rd_addr[7:0] : bridge_addr_q[7:0];

  always_comb begin
    macro_men = '0;
    macro_men[macro_sel] = search_now || bridge_now;
  end

  // Instantiate the eight macros
  meas_sram_256x32 u_rep0 (
    .clk        (clk),
    .men        (macro_men[0]),
    .wen        (bridge_write_now),
    .ren        (macro_ren),
    .addr       (macro_addr),
    .din        (bridge_wdata_q),
    .bm         ({32{1'b1}}),
    .rdata      (macro_rdata[31:0]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_rdata (bist_rdata[31:0])
  );

  meas_sram_256x32 u_rep1 (
    .clk        (clk),
    .men        (macro_men[1]),
    .wen        (bridge_write_now),
    .ren        (macro_ren),
    .addr       (macro_addr),
    .din        (bridge_wdata_q),
    .bm         ({32{1'b1}}),
    .rdata      (macro_rdata[63:32]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_rdata (bist_rdata[63:32])
  );

  meas_sram_256x32 u_rep2 (
    .clk        (clk),
    .men        (macro_men[2]),
    .wen        (bridge_write_now),
    .ren        (macro_ren),
    .addr       (macro_addr),
    .din        (bridge_wdata_q),
    .bm         ({32{1'b1}}),
    .rdata      (macro_rdata[95:64]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_rdata (bist_rdata[95:64])
  );

  meas_sram_256x32 u_rep3 (
    .clk        (clk),
    .men        (macro_men[3]),
    .wen        (bridge_write_now),
    .ren        (macro_ren),
    .addr       (macro_addr),
    .din        (bridge_wdata_q),
    .bm         ({32{1'b1}}),
    .rdata      (macro_rdata[127:96]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_rdata (bist_rdata[127:96])
  );

  meas_sram_256x32 u_rep4 (
    .clk        (clk),
    .men        (macro_men[4]),
    .wen        (bridge_write_now),
    .ren        (macro_ren),
    .addr       (macro_addr),
    .din        (bridge_wdata_q),
    .bm         ({32{1'b1}}),
    .rdata      (macro_rdata[159:128]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_rdata (bist_rdata[159:128])
  );

  meas_sram_256x32 u_rep5 (
    .clk        (clk),
    .men        (macro_men[5]),
    .wen        (bridge_write_now),
    .ren        (macro_ren),
    .addr       (macro_addr),
    .din        (bridge_wdata_q),
    .bm         ({32{1'b1}}),
    .rdata      (macro_rdata[191:160]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_rdata (bist_rdata[191:160])
  );

  meas_sram_256x32 u_rep6 (
    .clk        (clk),
    .men        (macro_men[6]),
    .wen        (bridge_write_now),
    .ren        (macro_ren),
    .addr       (macro_addr),
    .din        (bridge_wdata_q),
    .bm         ({32{1'b1}}),
    .rdata      (macro_rdata[223:192]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_rdata (bist_rdata[223:192])
  );

  meas_sram_256x32 u_rep7 (
    .clk        (clk),
    .men        (macro_men[7]),
    .wen        (bridge_write_now),
    .ren        (macro_ren),
    .addr       (macro_addr),
    .din        (bridge_wdata_q),
    .bm         ({32{1'b1}}),
    .rdata      (macro_rdata[255:224]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_rdata (bist_rdata[255:224])
  );

  // Select read data two cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_sel_q1 <= '0;
      search_sel_q2 <= '0;
      bridge_sel_q1 <= '0;
      bridge_sel_q2 <= '0;
      bridge_done_q1 <= 1'b0;
      bridge_done_q2 <= 1'b0;
    end else begin
      search_sel_q1 <= {rep_rd_half, rep_rd_addr[9:8]};
      search_sel_q2 <= search_sel_q1;
      bridge_sel_q1 <= bridge_addr_q[10:8];
      bridge_sel_q2 <= bridge_sel_q1;
      bridge_done_q1 <= bridge_now;
      bridge_done_q2 <= bridge_done_q1;
    end
  end

  assign rep_rd_data = macro_rdata[32*search_sel_q2 +: 32];
  assign rep_br_rdata = macro_rdata[32*bridge_sel_q2 +: 32];
  assign rep_br_ack = bridge_done_q2;

endmodule
