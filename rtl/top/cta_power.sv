// Power sequencer of the measurement domain

module cta_power (
  input  logic       hclk,
  input  logic       hresetn,
  input  logic       test_mode,
  // requests
  input  logic       meas_on,
  input  logic       mbist_pending,
  input  logic       mbist_finished,
  output logic       mbist_go,
  // board supply handshake
  output logic       pwr_req,
  input  logic       pwr_ack,
  // partition reset, isolation and stop
  input  logic       core_rst_n,
  output logic       meas_rst_n,
  output logic       isolate_release,
  input  logic       isolate_released,
  output logic       stop_request,
  input  logic       stat_idle,
  // bridge
  input  logic       bridge_busy,
  output logic       bridge_open,
  // status
  output logic [2:0] state,
  output logic       state_reached
);

  typedef enum logic [2:0] {
    OFF        = 3'd0,
    POWER_UP   = 3'd1,
    RESET      = 3'd2,
    RELEASE    = 3'd3,
    ON         = 3'd4,
    STOP       = 3'd5,
    ISOLATE    = 3'd6,
    POWER_DOWN = 3'd7
  } power_state_t;

  power_state_t state_q;
  logic         supply_up;
  logic         released;
  logic         idle;
  logic         leave_on;
  logic [3:0]   count_q;
  logic         pwr_req_q;
  logic         meas_rst_n_q;
  logic         release_q;
  logic         stop_q;
  logic         testing_q;
  logic         go_q;
  logic         reached_q;

  // Both acknowledges come out of reset as high, so that ISOLATE and POWER_DOWN wait for the real low level
  cta_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_pwr_ack_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (pwr_ack),
    .data_out (supply_up)
  );

  cta_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_released_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (isolate_released),
    .data_out (released)
  );

  cta_sync u_idle_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .data_in  (stat_idle),
    .data_out (idle)
  );

  // Leave ON for a power-down or a test, but only between bridge transfers
  assign leave_on = ~meas_on | mbist_pending;

  // A reset starts in ISOLATE with the supply request dropped and the partition reset still released
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state_q      <= ISOLATE;
      count_q      <= '0;
      pwr_req_q    <= 1'b0;
      meas_rst_n_q <= 1'b1;
      release_q    <= 1'b0;
      stop_q       <= 1'b0;
      testing_q    <= 1'b0;
      go_q         <= 1'b0;
      reached_q    <= 1'b0;
    end else begin
      go_q      <= 1'b0;
      reached_q <= 1'b0;
      case (state_q)
        OFF: begin
          if ((meas_on | mbist_pending) & ~released & ~supply_up) begin
            state_q   <= POWER_UP;
            pwr_req_q <= 1'b1;
          end
        end
        POWER_UP: begin
          if (supply_up) begin
            state_q <= RESET;
            count_q <= '0;
          end
        end
        RESET: begin
          if (count_q == 4'd15) begin
            state_q      <= RELEASE;
            count_q      <= '0;
            meas_rst_n_q <= 1'b1;
          end else begin
            count_q <= count_q + 4'd1;
          end
        end
        RELEASE: begin
          if (release_q & released) begin
            state_q   <= ON;
            reached_q <= 1'b1;
          end else if (count_q == 4'd7) begin
            release_q <= 1'b1;
          end else begin
            count_q <= count_q + 4'd1;
          end
        end
        ON: begin
          if (leave_on & ~bridge_busy & ~idle) begin
            state_q <= STOP;
            stop_q  <= 1'b1;
          end
        end
        STOP: begin
          if (testing_q) begin
            if (mbist_finished) begin
              testing_q <= 1'b0;
            end
          end else if (idle) begin
            if (mbist_pending) begin
              testing_q <= 1'b1;
              go_q      <= 1'b1;
            end else if (meas_on) begin
              state_q <= ON;
              stop_q  <= 1'b0;
            end else begin
              state_q   <= ISOLATE;
              release_q <= 1'b0;
            end
          end
        end
        ISOLATE: begin
          if (!released) begin
            state_q      <= POWER_DOWN;
            meas_rst_n_q <= 1'b0;
            stop_q       <= 1'b0;
          end
        end
        default: begin
          pwr_req_q <= 1'b0;
          if (!pwr_req_q & !supply_up) begin
            state_q   <= OFF;
            reached_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // Force the supply request and the partition reset inactive in scan test
  assign pwr_req         = pwr_req_q | test_mode;
  assign meas_rst_n      = (meas_rst_n_q & core_rst_n) | test_mode;
  assign isolate_release = release_q;
  assign stop_request    = stop_q;
  assign bridge_open     = state_q == ON & ~leave_on;
  assign mbist_go        = go_q;
  assign state           = state_q;
  assign state_reached   = reached_q;

endmodule
