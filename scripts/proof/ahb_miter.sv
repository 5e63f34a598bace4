// AHB slave of release 1.5 against today's, at every output in every cycle

module ahb_miter (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] register_rdata,
  input  logic        time_done,
  input  logic        time_error,
  input  logic [31:0] time_rdata,
  input  logic        bridge_done,
  input  logic        bridge_error,
  input  logic [31:0] bridge_rdata,
  input  logic        results_done,
  input  logic        results_error,
  input  logic [31:0] results_rdata
);
  logic ready_old, ready_new, resp_old, resp_new;
  logic [31:0] rdata_old, rdata_new;
  logic ra_old, ra_new, ts_old, ts_new, bs_old, bs_new, rs_old, rs_new, w_old, w_new, rp_old, rp_new;
  logic [12:2] a_old, a_new;
  logic hready;
  // Close the bus on the slave's own hreadyout, as a single slave does
  assign hready = ready_old;
  cta_ahb_old u_old (.hclk, .hresetn, .scan_en, .hsel, .haddr, .htrans_active, .hwrite, .hsize, .hready,
    .hreadyout(ready_old), .hresp(resp_old), .hrdata(rdata_old), .register_access(ra_old), .time_start(ts_old),
    .bridge_start(bs_old), .results_start(rs_old), .write(w_old), .replica(rp_old), .address(a_old),
    .register_rdata, .time_done, .time_error, .time_rdata, .bridge_done, .bridge_error, .bridge_rdata,
    .results_done, .results_error, .results_rdata);
  cta_ahb u_new (.hclk, .hresetn, .scan_en, .hsel, .haddr, .htrans_active, .hwrite, .hsize, .hready,
    .hreadyout(ready_new), .hresp(resp_new), .hrdata(rdata_new), .register_access(ra_new), .time_start(ts_new),
    .bridge_start(bs_new), .results_start(rs_new), .write(w_new), .replica(rp_new), .address(a_new),
    .register_rdata, .time_done, .time_error, .time_rdata, .bridge_done, .bridge_error, .bridge_rdata,
    .results_done, .results_error, .results_rdata);

  // Start in reset
  initial assume (!hresetn);

  always @(*) begin
    assert (ready_old == ready_new);
    assert (resp_old == resp_new);
    assert (rdata_old == rdata_new);
    assert (ra_old == ra_new && ts_old == ts_new && bs_old == bs_new && rs_old == rs_new);
    assert (w_old == w_new && rp_old == rp_new && a_old == a_new);
  end
endmodule
