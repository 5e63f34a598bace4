// AHB-Lite slave and address decode

module cta_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        scan_en,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic        htrans_active,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  // data phase toward the units
  output logic        register_access,
  output logic        time_start,
  output logic        bridge_start,
  output logic        results_start,
  output logic        write,
  output logic        replica,
  output logic [12:2] address,
  // unit answers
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

  // Bit 0 marks a wait state and bit 1 the ERROR response
  // RESPOND ends a waited transfer as READY, or as ERROR_FIRST when
  // error_q is set.
  typedef enum logic [2:0] {
    READY        = 3'b000,
    WAIT         = 3'b001,
    ERROR_FIRST  = 3'b011,
    ERROR_SECOND = 3'b010,
    RESPOND      = 3'b100
  } ahb_state_t;

  ahb_state_t  state_q;
  logic        error_q;
  logic        error_now;
  logic        transfer;
  logic        in_registers;
  logic        in_measurement;
  logic        in_results;
  logic        in_replica;
  logic        refused;
  logic        slow_register;
  logic        unit_done;
  logic        unit_error;
  logic        register_access_q;
  logic        time_start_q;
  logic        bridge_start_q;
  logic        results_start_q;
  logic        write_q;
  logic        replica_q;
  logic [12:2] address_q;
  logic        address_clk;
  logic [31:0] rdata_q;
  logic        rdata_clk;

  // Decode the address phase
  assign transfer       = hsel & htrans_active & hready;
  assign in_registers   = haddr[15:8] == 8'h00;
  assign in_measurement = haddr[15:8] == 8'h10;
  assign in_results     = haddr[15:11] == 5'b00100;
  assign in_replica     = haddr[15:13] == 3'b010;
  assign refused        = hsize != 3'b010 | haddr[1:0] != 2'b00 | ~(in_registers | in_measurement | in_results | in_replica);
  assign slow_register  = ~hwrite & (haddr[7:2] == 6'h05 | haddr[7:2] == 6'h07);

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      register_access_q <= 1'b0;
      time_start_q      <= 1'b0;
      bridge_start_q    <= 1'b0;
      results_start_q   <= 1'b0;
    end else begin
      register_access_q <= transfer & ~refused & in_registers & ~slow_register;
      time_start_q      <= transfer & ~refused & in_registers & slow_register;
      bridge_start_q    <= transfer & ~refused & (in_measurement | in_replica);
      results_start_q   <= transfer & ~refused & in_results;
    end
  end

  // Keep the address phase of the last transfer
  cta_clock_gate u_address_gate (
    .clk       (hclk),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk or negedge hresetn) begin
    if (!hresetn) begin
      write_q   <= 1'b0;
      replica_q <= 1'b0;
      address_q <= '0;
    end else begin
      write_q   <= hwrite;
      replica_q <= in_replica;
      address_q <= haddr[12:2];
    end
  end

  // Answer with zero wait states, wait states or a two-cycle ERROR
  assign unit_done  = time_done | bridge_done | results_done;
  assign unit_error = (time_done & time_error) | (bridge_done & bridge_error) | (results_done & results_error);

  // Take a unit's error in one flip-flop
  // The bridge's error follows core_rst_n at once, so it can change at any
  // time. Taken in the two state bits, it could split them into a wait that
  // never ends or a one-cycle ERROR.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      error_q <= 1'b0;
    end else begin
      error_q <= state_q == WAIT & unit_done & unit_error;
    end
  end

  assign error_now = state_q == RESPOND & error_q;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state_q <= READY;
    end else begin
      case (state_q)
        READY, ERROR_SECOND, RESPOND: begin
          if (error_now) begin
            state_q <= ERROR_SECOND;
          end else if (!transfer) begin
            state_q <= READY;
          end else if (refused) begin
            state_q <= ERROR_FIRST;
          end else if (in_registers & ~slow_register) begin
            state_q <= READY;
          end else begin
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (unit_done) begin
            state_q <= RESPOND;
          end
        end
        default: begin
          state_q <= ERROR_SECOND;
        end
      endcase
    end
  end

  // Hold the read data of a waited transfer for its last cycle
  cta_clock_gate u_rdata_gate (
    .clk       (hclk),
    .enable    (unit_done),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge hresetn) begin
    if (!hresetn) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= ({32{time_done}} & time_rdata) | ({32{bridge_done}} & bridge_rdata) | ({32{results_done}} & results_rdata);
    end
  end

  assign hreadyout       = ~state_q[0] & ~error_now;
  assign hresp           = state_q[1] | error_now;
  assign hrdata          = register_access_q ? register_rdata : rdata_q;
  assign register_access = register_access_q;
  assign time_start      = time_start_q;
  assign bridge_start    = bridge_start_q;
  assign results_start   = results_start_q;
  assign write           = write_q;
  assign replica         = replica_q;
  assign address         = address_q;

endmodule
