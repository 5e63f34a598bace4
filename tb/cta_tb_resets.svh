// Reset sequences

    task core_reset(input int cycles);
      @(posedge clk_core);
      #(core_period_ns / 4.0);
      core_rst_n = 1'b0;
      core_reset_ns = $realtime;
      core_reset_cycle = core_cycle;
      pps_target = -1;
      pps_rise_cycle = -1;
      repeat (cycles)
        @(posedge clk_core);
      #(drive_ns);
      core_rst_n = 1'b1;
    endtask

    // All three resets from the start of the run, each released on its own clock
    task reset_all(input int core_cycles, input int hclk_cycles, input int tck_cycles);
      progress($sformatf("resets: core_rst_n %0d clk_core, hresetn %0d hclk, trst_n %0d tck cycles", core_cycles,
                         hclk_cycles, tck_cycles));
      fork
        begin
          repeat (core_cycles)
            @(posedge clk_core);
          #(drive_ns);
          core_rst_n = 1'b1;
        end
        begin
          repeat (hclk_cycles)
            @(posedge hclk);
          #(drive_ns);
          hresetn = 1'b1;
          ahb_judged = 1'b1;
        end
        begin
          repeat (tck_cycles)
            @(posedge tck);
          @(negedge tck);
          trst_n = 1'b1;
          tms = 1'b0;
          tap_judged = 1'b1;
        end
      join
      repeat (4)
        @(posedge clk_core);
      core_judged = 1'b1;
    endtask

    // Reset of the whole bench with comfortable lengths, then the domain off
    task start_up();
      reset_all(24, 8, 3);
      wait_power_state(STATE_OFF, 2000, "after the resets");
    endtask
