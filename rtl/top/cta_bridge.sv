// Fabric clock side of the measurement bridge

module cta_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  // data phase from the AHB slave
  input  logic        start,
  input  logic        write,
  input  logic        replica,
  input  logic [12:2] address,
  input  logic [31:0] wdata,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,
  // state of the domain
  input  logic        open,
  input  logic        core_reset_active,
  input  logic        core_hclk_rst_n,
  output logic        busy,
  // partition pins
  output logic        br_req,
  output logic        br_write,
  output logic [11:0] br_addr,
  output logic [31:0] br_wdata,
  input  logic        br_ack,
  input  logic        br_err,
  input  logic [31:0] br_rdata
);

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_WAIT_LOW,
    BRIDGE_REQUEST
  } bridge_state_t;

  bridge_state_t state_q;
  logic          ack;
  logic          allowed;
  logic          launch;
  logic          refuse;
  logic          abort;
  logic          arrive;
  logic          req_q;
  logic          write_q;
  logic [11:0]   addr_q;
  logic [31:0]   wdata_q;
  logic          command_clk;

  cta_sync u_ack_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (br_ack),
    .data_out (ack)
  );

  // Refuse new transfers unless the domain is on and out of reset
  assign allowed = open & ~core_reset_active;
  assign refuse  = state_q == BRIDGE_IDLE & start & ~allowed;
  assign launch  = ~ack & ((state_q == BRIDGE_IDLE & start & allowed) | (state_q == BRIDGE_WAIT_LOW & ~core_reset_active));
  assign abort   = core_reset_active & (state_q == BRIDGE_WAIT_LOW | (state_q == BRIDGE_REQUEST & ~ack));
  assign arrive  = state_q == BRIDGE_REQUEST & ack;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state_q <= BRIDGE_IDLE;
      req_q   <= 1'b0;
    end else begin
      if (abort | arrive) begin
        state_q <= BRIDGE_IDLE;
        req_q   <= 1'b0;
      end else if (launch) begin
        state_q <= BRIDGE_REQUEST;
        req_q   <= 1'b1;
      end else if (state_q == BRIDGE_IDLE & start & allowed) begin
        state_q <= BRIDGE_WAIT_LOW;
      end
    end
  end

  // Hold address and data while the request is high
  cta_clock_gate u_command_gate (
    .clk       (hclk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge hresetn) begin
    if (!hresetn) begin
      write_q <= 1'b0;
      addr_q  <= '0;
      wdata_q <= '0;
    end else begin
      write_q <= write;
      addr_q  <= replica ? {1'b1, address[12:2]} : {6'b000000, address[7:2]};
      wdata_q <= wdata;
    end
  end

  // Answer ERROR once core_rst_n is asserted, because the clamps then hold
  // br_rdata at 0 even for an acknowledge already in the synchronizer
  assign done     = refuse | abort | arrive;
  assign error    = refuse | abort | br_err | ~core_hclk_rst_n;
  assign rdata    = br_rdata;
  assign busy     = state_q != BRIDGE_IDLE | ack;
  assign br_req   = req_q;
  assign br_write = write_q;
  assign br_addr  = addr_q;
  assign br_wdata = wdata_q;

endmodule
