// Command scheduler

module meas_sched (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // command push from the registers
  input  logic        cmd_push,
  input  logic [7:0]  cmd_cell,
  input  logic [2:0]  cmd_replica,
  input  logic [11:0] cmd_offset,
  output logic        queue_full,
  output logic [3:0]  queue_level,

  // window state
  input  logic        arm,
  input  logic        capture_start,
  input  logic        capture_running,
  input  logic        window_complete,
  input  logic [12:0] win_count,
  input  logic [41:0] win_time,
  output logic        capture_allowed,
  output logic [7:0]  generation,

  // replica halves
  input  logic        rep_active,
  input  logic [1:0]  rep_loaded,

  // search jobs
  input  logic        search_ready,
  input  logic        search_busy,
  output logic        job_start,
  output logic [7:0]  job_cell,
  output logic [2:0]  job_replica,
  output logic        job_half,
  output logic [11:0] job_offset,
  output logic [41:0] job_wtime,

  // update and stop
  input  logic        res_we,
  input  logic        tracker_busy,
  input  logic        stop,
  input  logic        bridge_busy,

  // status
  output logic        search_running,
  output logic        flag_dropped,
  output logic        flag_queue_empty,
  output logic        stat_busy,
  output logic        stat_idle
);

  localparam int DEPTH = 8;
  localparam logic [12:0] SPAN_LAST = 13'd302;

  // queue entries, entry 0 at the head
  logic [7:0]  cell_q [DEPTH];
  logic [2:0]  replica_q [DEPTH];
  logic [11:0] offset_q [DEPTH];
  logic [7:0]  tag_q [DEPTH];
  logic [3:0]  level_q;

  logic [7:0]  generation_q;
  logic [7:0]  window_generation_q;
  logic        issued_q;
  logic [2:0]  in_flight_q;
  logic        allowed_q;
  logic        dropped_q;
  logic        queue_empty_q;
  logic        busy_q;
  logic        idle_q;

  logic        window_started;
  logic        head_valid;
  logic        head_current;
  logic        head_stale;
  logic        span_written;
  logic        launch;
  logic        drop;
  logic        pop;
  logic        push;
  logic [3:0]  push_slot;
  logic        current_queued;
  logic        queue_clk;
  logic        queue_enable;
  logic        generation_clk;
  logic        generation_enable;

  // Classify the head command
  assign window_started = capture_running || window_complete;
  assign head_valid = level_q != 4'd0;
  assign head_current = window_started && (tag_q[0] == window_generation_q);
  assign head_stale = !head_current && (tag_q[0] != generation_q);
  assign span_written = ({1'b0, offset_q[0]} + SPAN_LAST) < win_count;

  assign launch = head_valid && head_current && span_written && rep_loaded[rep_active] && search_ready && !stop;
  assign drop = head_valid && head_stale;
  assign pop = launch || drop;

  // Push behind the last entry
  assign queue_full = level_q == DEPTH[3:0];
  assign push = cmd_push && !queue_full;
  assign push_slot = pop ? level_q - 4'd1 : level_q;

  assign queue_enable = push || pop;

  meas_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push && (push_slot == e[3:0])) begin
        cell_q[e] <= cmd_cell;
        replica_q[e] <= cmd_replica;
        offset_q[e] <= cmd_offset;
        tag_q[e] <= generation_q;
      end else if (pop && (e < DEPTH - 1)) begin
        cell_q[e] <= cell_q[(e + 1) % DEPTH];
        replica_q[e] <= replica_q[(e + 1) % DEPTH];
        offset_q[e] <= offset_q[(e + 1) % DEPTH];
        tag_q[e] <= tag_q[(e + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= '0;
    end else if (push && !pop) begin
      level_q <= level_q + 4'd1;
    end else if (pop && !push) begin
      level_q <= level_q - 4'd1;
    end
  end

  // Count generations
  // A capture that starts takes the generation current at its start, and an
  // arm in the same cycle belongs to the next capture.
  assign generation_enable = arm || capture_start || !rst_n;

  meas_clock_gate u_generation_gate (
    .clk         (clk),
    .enable      (generation_enable),
    .test_enable (scan_en),
    .gclk        (generation_clk)
  );

  always_ff @(posedge generation_clk or negedge rst_n) begin
    if (!rst_n) begin
      generation_q <= '0;
      window_generation_q <= '0;
    end else begin
      if (arm) begin
        generation_q <= generation_q + 8'd1;
      end
      if (capture_start) begin
        window_generation_q <= generation_q;
      end
    end
  end

  // Track jobs until their records are written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_q <= 1'b0;
      in_flight_q <= '0;
    end else begin
      if (launch) begin
        issued_q <= 1'b1;
      end else if (search_busy) begin
        issued_q <= 1'b0;
      end
      if (launch && !res_we) begin
        in_flight_q <= in_flight_q + 3'd1;
      end else if (res_we && !launch) begin
        in_flight_q <= in_flight_q - 3'd1;
      end
    end
  end

  // Reserve the window for queued and running searches
  always_comb begin
    current_queued = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if ((e < level_q) && (tag_q[e] == window_generation_q)) begin
        current_queued = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allowed_q <= 1'b0;
    end else begin
      allowed_q <= !(issued_q || search_busy || (window_started && current_queued));
    end
  end

  // Register status and flag pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= 1'b0;
      queue_empty_q <= 1'b0;
      busy_q <= 1'b0;
      idle_q <= 1'b0;
    end else begin
      dropped_q <= drop;
      queue_empty_q <= res_we && (level_q == 4'd0);
      busy_q <= (level_q != 4'd0) || (in_flight_q != 3'd0);
      idle_q <= stop && !issued_q && !search_busy && (in_flight_q == 3'd0) && !tracker_busy && !bridge_busy;
    end
  end

  assign queue_level = level_q;
  assign capture_allowed = allowed_q;
  assign generation = generation_q;
  assign job_start = launch;
  assign job_cell = cell_q[0];
  assign job_replica = replica_q[0];
  assign job_half = rep_active;
  assign job_offset = offset_q[0];
  assign job_wtime = win_time;
  assign search_running = issued_q || search_busy;
  assign flag_dropped = dropped_q;
  assign flag_queue_empty = queue_empty_q;
  assign stat_busy = busy_q;
  assign stat_idle = idle_q;

endmodule
