// Measurement registers and bridge endpoint

module meas_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // bridge pins
  input  logic         br_req,
  input  logic         br_write,
  input  logic [11:0]  br_addr,
  input  logic [31:0]  br_wdata,
  output logic         br_ack,
  output logic         br_err,
  output logic [31:0]  br_rdata,
  output logic         bridge_busy,

  // capture
  output logic         arm,
  output logic [41:0]  start_time,
  input  logic         capture_armed,
  input  logic         capture_running,
  input  logic         window_complete,
  input  logic [12:0]  win_count,
  input  logic [41:0]  win_time,
  input  logic         flag_captured,
  input  logic         flag_over,
  input  logic         flag_late,

  // scheduler
  output logic         cmd_push,
  output logic [7:0]   cmd_cell,
  output logic [2:0]   cmd_replica,
  output logic [11:0]  cmd_offset,
  input  logic         queue_full,
  input  logic [3:0]   queue_level,
  input  logic [7:0]   generation,
  input  logic         search_running,
  input  logic         flag_dropped,
  input  logic         flag_queue_empty,
  input  logic         res_we,

  // replica memory
  output logic         rep_active,
  output logic [1:0]   rep_loaded,
  output logic         rep_br_req,
  output logic         rep_br_write,
  output logic [10:0]  rep_br_addr,
  output logic [31:0]  rep_br_wdata,
  input  logic         rep_br_ack,
  input  logic [31:0]  rep_br_rdata,

  // tracker
  output logic         ctx_rd_req,
  output logic [7:0]   ctx_rd_cell,
  output logic [2:0]   ctx_rd_word,
  input  logic         ctx_rd_ack,
  input  logic [31:0]  ctx_rd_data,
  output logic [4:0]   norm_shift,
  output logic [4:0]   drift_shift,
  output logic [255:0] gain0_flat,
  output logic [255:0] gain1_flat,

  // MBIST
  input  logic         bist_active,
  input  logic         bist_clear,

  output logic [5:0]   flags
);

  // register word addresses
  localparam logic [5:0] ADDR_MSTATUS = 6'h00;
  localparam logic [5:0] ADDR_FLAGS = 6'h01;
  localparam logic [5:0] ADDR_WIN_START_LO = 6'h02;
  localparam logic [5:0] ADDR_WIN_START_HI = 6'h03;
  localparam logic [5:0] ADDR_WIN_CTRL = 6'h04;
  localparam logic [5:0] ADDR_WIN_TIME_LO = 6'h05;
  localparam logic [5:0] ADDR_WIN_TIME_HI = 6'h06;
  localparam logic [5:0] ADDR_WIN_COUNT = 6'h07;
  localparam logic [5:0] ADDR_CMD = 6'h08;
  localparam logic [5:0] ADDR_REP_CTRL = 6'h09;
  localparam logic [5:0] ADDR_NORM_SHIFT = 6'h0A;
  localparam logic [5:0] ADDR_DRIFT_SHIFT = 6'h0B;
  localparam logic [5:0] ADDR_CTX_SEL = 6'h0C;

  localparam logic [11:0] OFFSET_LIMIT = 12'd3793;
  localparam logic [4:0] NORM_SHIFT_MAX = 5'd20;

  // gain schedule reset values, K0 and K1 for g = 0 to 15
  localparam logic [15:0] GAIN0_RESET [16] = '{
    16'd65535,
    16'd65535,
    16'd54613,
    16'd45875,
    16'd39322,
    16'd34328,
    16'd30427,
    16'd27307,
    16'd24758,
    16'd22640,
    16'd20852,
    16'd19325,
    16'd18004,
    16'd16852,
    16'd15838,
    16'd14938
  };
  localparam logic [15:0] GAIN1_RESET [16] = '{
    16'd65535,
    16'd65535,
    16'd32768,
    16'd19661,
    16'd13107,
    16'd9362,
    16'd7022,
    16'd5461,
    16'd4369,
    16'd3575,
    16'd2979,
    16'd2521,
    16'd2161,
    16'd1872,
    16'd1638,
    16'd1446
  };

  typedef enum logic [5:0] {
    S_IDLE = 6'b000001,
    S_DECODE = 6'b000010,
    S_REG = 6'b000100,
    S_REPLICA = 6'b001000,
    S_CONTEXT = 6'b010000,
    S_ACK = 6'b100000
  } state_t;

  state_t       state_q;
  logic         req_sync;

  // access held from the pins
  logic         acc_write_q;
  logic [11:0]  acc_addr_q;
  logic [31:0]  acc_wdata_q;

  logic         ack_q;
  logic         err_q;
  logic [31:0]  rdata_q;
  logic         rep_req_q;

  // registers
  logic [5:0]   flags_q;
  logic [41:0]  start_q;
  logic         arm_q;
  logic         active_q;
  logic [1:0]   loaded_q;
  logic [4:0]   norm_q;
  logic [4:0]   drift_q;
  logic [7:0]   ctx_sel_q;
  logic [15:0]  gain0_q [16];
  logic [15:0]  gain1_q [16];

  logic         is_replica;
  logic         is_context;
  logic         is_gain0;
  logic         is_gain1;
  logic         is_named;
  logic [5:0]   word;
  logic         replica_refused;
  logic         context_refused;
  logic         reg_write;
  logic         cmd_write;
  logic         offset_ok;
  logic         cmd_refused;
  logic [31:0]  reg_rdata;
  logic [5:0]   flag_set;
  logic         access_clk;
  logic         access_load;
  logic         config_clk;
  logic         config_enable;

  // Synchronize the request
  meas_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (br_req),
    .q     (req_sync)
  );

  // Take the access from the pins
  // The pins are held while br_req is 1, so they are stable once req_sync rises.
  assign access_load = (state_q == S_IDLE) && req_sync && !ack_q;

  meas_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gclk        (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (access_load) begin
      acc_write_q <= br_write;
      acc_addr_q <= br_addr;
      acc_wdata_q <= br_wdata;
    end
  end

  // Decode the address
  assign word = acc_addr_q[5:0];
  assign is_replica = acc_addr_q[11];
  assign is_named = !acc_addr_q[11] && (acc_addr_q[10:6] == 5'd0) && ((word <= ADDR_CTX_SEL) || (word[5:3] == 3'b010) || word[5]);
  assign is_context = word[5:3] == 3'b010;
  assign is_gain0 = word[5:4] == 2'b10;
  assign is_gain1 = word[5:4] == 2'b11;
  assign replica_refused = (acc_addr_q[10] == active_q) || bist_active;
  assign context_refused = bist_active;

  // Run the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= S_IDLE;
      ack_q <= 1'b0;
      err_q <= 1'b0;
      rdata_q <= '0;
      rep_req_q <= 1'b0;
    end else begin
      rep_req_q <= 1'b0;
      case (state_q)
        S_IDLE: begin
          if (req_sync && !ack_q) begin
            state_q <= S_DECODE;
          end
        end
        S_DECODE: begin
          if (is_replica && !replica_refused) begin
            rep_req_q <= 1'b1;
            state_q <= S_REPLICA;
          end else if (is_replica || !is_named || (is_context && !acc_write_q && context_refused)) begin
            err_q <= 1'b1;
            rdata_q <= '0;
            ack_q <= 1'b1;
            state_q <= S_ACK;
          end else if (is_context && !acc_write_q) begin
            state_q <= S_CONTEXT;
          end else begin
            state_q <= S_REG;
          end
        end
        S_REG: begin
          err_q <= 1'b0;
          rdata_q <= acc_write_q ? 32'd0 : reg_rdata;
          ack_q <= 1'b1;
          state_q <= S_ACK;
        end
        S_REPLICA: begin
          if (rep_br_ack) begin
            err_q <= 1'b0;
            rdata_q <= acc_write_q ? 32'd0 : rep_br_rdata;
            ack_q <= 1'b1;
            state_q <= S_ACK;
          end
        end
        S_CONTEXT: begin
          if (ctx_rd_ack) begin
            err_q <= 1'b0;
            rdata_q <= ctx_rd_data;
            ack_q <= 1'b1;
            state_q <= S_ACK;
          end
        end
        S_ACK: begin
          if (!req_sync) begin
            err_q <= 1'b0;
            rdata_q <= '0;
            ack_q <= 1'b0;
            state_q <= S_IDLE;
          end
        end
        default: begin
          state_q <= S_IDLE;
        end
      endcase
    end
  end

  // Write registers
  assign reg_write = (state_q == S_REG) && acc_write_q;
  assign cmd_write = reg_write && (word == ADDR_CMD);
  assign offset_ok = acc_wdata_q[23:12] <= OFFSET_LIMIT;
  assign cmd_refused = cmd_write && (!offset_ok || queue_full);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_q <= 1'b0;
    end else begin
      arm_q <= reg_write && (word == ADDR_WIN_CTRL) && acc_wdata_q[0];
    end
  end

  // Clock the configuration registers in reset and in a register write cycle
  // The enable takes the reset in, because a reset that is already low when
  // the clock starts reaches the registers only through a clock edge in the
  // simulator.
  assign config_enable = reg_write || !rst_n;

  meas_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= '0;
      norm_q <= 5'd12;
      drift_q <= 5'd8;
      ctx_sel_q <= '0;
      for (int g = 0; g < 16; g++) begin
        gain0_q[g] <= GAIN0_RESET[g];
        gain1_q[g] <= GAIN1_RESET[g];
      end
    end else begin
      if (reg_write && (word == ADDR_WIN_START_LO)) begin
        start_q[31:0] <= acc_wdata_q;
      end
      if (reg_write && (word == ADDR_WIN_START_HI)) begin
        start_q[41:32] <= acc_wdata_q[9:0];
      end
      if (reg_write && (word == ADDR_NORM_SHIFT)) begin
        norm_q <= (acc_wdata_q[4:0] > NORM_SHIFT_MAX) ? NORM_SHIFT_MAX : acc_wdata_q[4:0];
      end
      if (reg_write && (word == ADDR_DRIFT_SHIFT)) begin
        drift_q <= acc_wdata_q[4:0];
      end
      if (reg_write && (word == ADDR_CTX_SEL)) begin
        ctx_sel_q <= acc_wdata_q[7:0];
      end
      if (reg_write && is_gain0) begin
        gain0_q[word[3:0]] <= acc_wdata_q[15:0];
      end
      if (reg_write && is_gain1) begin
        gain1_q[word[3:0]] <= acc_wdata_q[15:0];
      end
    end
  end

  // Keep the replica half state
  // MBIST and a write into a half clear its loaded bit. Bridge accesses come
  // one at a time, so a replica write never meets a REP_CTRL write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      loaded_q <= '0;
    end else begin
      if (reg_write && (word == ADDR_REP_CTRL)) begin
        active_q <= acc_wdata_q[0];
      end
      if (bist_clear) begin
        loaded_q <= '0;
      end else if (reg_write && (word == ADDR_REP_CTRL)) begin
        loaded_q <= acc_wdata_q[2:1];
      end else if (rep_req_q && acc_write_q) begin
        loaded_q[acc_addr_q[10]] <= 1'b0;
      end
    end
  end

  // Collect sticky flags
  assign flag_set = {flag_queue_empty, res_we, (cmd_refused || flag_dropped), flag_late, flag_over, flag_captured};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags_q <= '0;
    end else if (reg_write && (word == ADDR_FLAGS)) begin
      flags_q <= (flags_q & ~acc_wdata_q[5:0]) | flag_set;
    end else begin
      flags_q <= flags_q | flag_set;
    end
  end

  // Read registers
  always_comb begin
    reg_rdata = '0;
    if (is_gain0) begin
      reg_rdata[15:0] = gain0_q[word[3:0]];
    end else if (is_gain1) begin
      reg_rdata[15:0] = gain1_q[word[3:0]];
    end else begin
      case (word)
        ADDR_MSTATUS: reg_rdata[15:0] = {generation, queue_level, window_complete, capture_running, capture_armed, search_running};
        ADDR_FLAGS: reg_rdata[5:0] = flags_q;
        ADDR_WIN_START_LO: reg_rdata = start_q[31:0];
        ADDR_WIN_START_HI: reg_rdata[9:0] = start_q[41:32];
        ADDR_WIN_CTRL: reg_rdata[0] = capture_armed;
        ADDR_WIN_TIME_LO: reg_rdata = win_time[31:0];
        ADDR_WIN_TIME_HI: reg_rdata[9:0] = win_time[41:32];
        ADDR_WIN_COUNT: reg_rdata[12:0] = win_count;
        ADDR_REP_CTRL: reg_rdata[2:0] = {loaded_q, active_q};
        ADDR_NORM_SHIFT: reg_rdata[4:0] = norm_q;
        ADDR_DRIFT_SHIFT: reg_rdata[4:0] = drift_q;
        ADDR_CTX_SEL: reg_rdata[7:0] = ctx_sel_q;
        default: reg_rdata = '0;
      endcase
    end
  end

  // Drive the unit ports
  assign br_ack = ack_q;
  assign br_err = err_q;
  assign br_rdata = rdata_q;
  assign bridge_busy = (state_q != S_IDLE) || req_sync;

  assign arm = arm_q;
  assign start_time = start_q;

  assign cmd_push = cmd_write && offset_ok;
  assign cmd_cell = acc_wdata_q[7:0];
  assign cmd_replica = acc_wdata_q[10:8];
  assign cmd_offset = acc_wdata_q[23:12];

  assign rep_active = active_q;
  assign rep_loaded = loaded_q;
  assign rep_br_req = rep_req_q;
  assign rep_br_write = acc_write_q;
  assign rep_br_addr = acc_addr_q[10:0];
  assign rep_br_wdata = acc_wdata_q;

  assign ctx_rd_req = state_q == S_CONTEXT;
  assign ctx_rd_cell = ctx_sel_q;
  assign ctx_rd_word = word[2:0];

  assign norm_shift = norm_q;
  assign drift_shift = drift_q;
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      gain0_flat[16*g +: 16] = gain0_q[g];
      gain1_flat[16*g +: 16] = gain1_q[g];
    end
  end

  assign flags = flags_q;

endmodule
