// AHB-Lite master

    // Threads take the bus in the order they asked for it
    task ahb_acquire();
      longint ticket;
      ticket = ahb_next_ticket;
      ahb_next_ticket++;
      while (ahb_busy || ahb_hold_off || ticket != ahb_serving)
        @(posedge hclk);
      ahb_busy = 1'b1;
      ahb_serving++;
    endtask

    task ahb_release();
      ahb_busy = 1'b0;
    endtask

    // Move to drive time in the current hclk cycle
    task ahb_align();
      @(posedge hclk);
      #(drive_ns);
    endtask

    task ahb_drive_address(input ahb_op_t op);
      hsel = !op.other;
      haddr = op.addr;
      htrans = HTRANS_NONSEQ;
      hwrite = op.write;
      hsize = op.size;
    endtask

    task ahb_drive_idle();
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
      hwrite = 1'b0;
      haddr = 16'($urandom);
    endtask

    // Run the queued transfers with pipelined address and data phases, from drive time
    task ahb_run_batch();
      int  count = ahb_ops.size();
      int  next_op = 0;
      int  address_op = -1;
      int  data_op = -1;
      int  waits = 0;
      bit  error_first = 1'b0;
      bit  ready;

      if (count == 0)
        return;
      ahb_drive_address(ahb_ops[0]);
      address_op = 0;
      next_op = 1;

      while (address_op >= 0 || data_op >= 0) begin
        @(posedge hclk);

        // hresetn drops every transfer in flight
        if (hresetn !== 1'b1) begin
          for (int i = 0; i < count; i++)
            if (i >= next_op || i == address_op || i == data_op) begin
              ahb_ops[i].aborted = 1'b1;
              ahb_ops[i].error = 1'b1;
            end
          #(drive_ns);
          ahb_drive_idle();
          other_data_phase = 1'b0;
          return;
        end

        ready = (hready === 1'b1);

        // Response of the data phase
        if (data_op >= 0) begin
          if (!ahb_ops[data_op].other && ($isunknown(hreadyout) || $isunknown(hresp)))
            fail($sformatf("AHB hreadyout or hresp unknown in the data phase of 0x%04h", ahb_ops[data_op].addr));
          if (ready) begin
            if (!ahb_ops[data_op].other) begin
              ahb_ops[data_op].error = (hresp === 1'b1);
              if (hresp === 1'b1 && !error_first)
                fail($sformatf("AHB ERROR for 0x%04h ended without its first cycle", ahb_ops[data_op].addr));
              if (hresp !== 1'b1 && error_first)
                fail($sformatf("AHB ERROR for 0x%04h started but ended OKAY", ahb_ops[data_op].addr));
              ahb_ops[data_op].rdata = hrdata;
              ahb_ops[data_op].wait_states = waits;
              if (!ahb_ops[data_op].write && !ahb_ops[data_op].error && !ahb_ops[data_op].allow_x && $isunknown(hrdata))
                fail($sformatf("AHB read of 0x%04h returned unknown bits 0x%08h", ahb_ops[data_op].addr, hrdata));
              ahb_transfers++;
              if (ahb_ops[data_op].error)
                ahb_errors++;
            end
            ahb_ops[data_op].done = 1'b1;
            data_op = -1;
            waits = 0;
            error_first = 1'b0;
          end else begin
            if (!ahb_ops[data_op].other) begin
              if (hresp === 1'b1) begin
                if (error_first)
                  fail($sformatf("AHB ERROR for 0x%04h held its first cycle longer than one cycle", ahb_ops[data_op].addr));
                error_first = 1'b1;
              end else if (error_first) begin
                fail($sformatf("AHB ERROR for 0x%04h not completed in the next cycle", ahb_ops[data_op].addr));
              end
            end
            waits++;
            if (waits > ahb_timeout) begin
              abort_run($sformatf("AHB transfer to 0x%04h (%s) still waiting after %0d hclk cycles",
                                  ahb_ops[data_op].addr, ahb_ops[data_op].write ? "write" : "read", waits));
              return;
            end
          end
        end else if (!ready) begin
          waits++;
          if (waits > ahb_timeout) begin
            abort_run("AHB hready low with no transfer in its data phase");
            return;
          end
        end

        // Address phase moves to the data phase when the bus is ready
        if (ready && address_op >= 0 && data_op < 0) begin
          ahb_ops[address_op].address_ns = $realtime;
          ahb_ops[address_op].address_core_cycle = core_cycle;
          data_op = address_op;
          address_op = -1;
        end

        #(drive_ns);
        if (data_op >= 0 && waits == 0) begin
          hwdata = ahb_ops[data_op].write ? ahb_ops[data_op].wdata : 32'($urandom);
          other_data_phase = ahb_ops[data_op].other;
          if (ahb_ops[data_op].other)
            fork
              begin
                other_ready = 1'b0;
                repeat (other_slave_waits)
                  @(posedge hclk);
                #(drive_ns);
                other_ready = 1'b1;
              end
            join_none
        end else if (data_op < 0) begin
          other_data_phase = 1'b0;
        end
        if (address_op < 0) begin
          if (next_op < count && !ahb_batch_stop) begin
            ahb_drive_address(ahb_ops[next_op]);
            address_op = next_op;
            next_op++;
          end else begin
            ahb_drive_idle();
          end
        end
      end
      other_data_phase = 1'b0;
    endtask

    task ahb_execute(input bit start_now);
      ahb_start_now = start_now;
      ahb_request = 1'b1;
      wait (ahb_request === 1'b0);
    endtask

    function ahb_op_t ahb_make(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
      ahb_op_t op;
      op.write = write;
      op.other = 1'b0;
      op.allow_x = 1'b0;
      op.addr = addr;
      op.size = HSIZE_WORD;
      op.wdata = wdata;
      op.rdata = '0;
      op.error = 1'b0;
      op.aborted = 1'b0;
      op.wait_states = 0;
      op.done = 1'b0;
      op.address_ns = 0.0;
      op.address_core_cycle = 0;
      return op;
    endfunction

    // One transfer of any kind
    task ahb_single(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, output logic [31:0] rdata, output bit error,
                              input bit allow_x = 1'b0);
      ahb_op_t op;
      op = ahb_make(write, addr, wdata);
      op.size = size;
      op.allow_x = allow_x;
      ahb_acquire();
      ahb_ops.delete();
      ahb_ops.push_back(op);
      ahb_execute(1'b0);
      rdata = ahb_ops[0].rdata;
      error = ahb_ops[0].error;
      ahb_release();
    endtask

    task ahb_read(input logic [15:0] addr, output logic [31:0] data, output bit error);
      ahb_single(1'b0, addr, 32'h0, HSIZE_WORD, data, error);
    endtask

    task ahb_write(input logic [15:0] addr, input logic [31:0] data, output bit error);
      logic [31:0] unused;
      ahb_single(1'b1, addr, data, HSIZE_WORD, unused, error);
    endtask

    // Register access that must succeed
    task reg_read(input logic [15:0] addr, output logic [31:0] data);
      bit error;
      ahb_read(addr, data, error);
      if (error && !tolerate_errors)
        fail($sformatf("read of 0x%04h answered ERROR", addr));
    endtask

    task reg_write(input logic [15:0] addr, input logic [31:0] data);
      bit error;
      ahb_write(addr, data, error);
      if (error && !tolerate_errors)
        fail($sformatf("write of 0x%08h to 0x%04h answered ERROR", data, addr));
    endtask

    task reg_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                              input string name);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h under mask 0x%08h", name, addr, data, expected, mask));
    endtask

    task expect_error(input bit write, input logic [15:0] addr, input string why);
      logic [31:0] data;
      bit error;
      ahb_single(write, addr, 32'h5A5A_0000 | 32'(addr), HSIZE_WORD, data, error, 1'b1);
      if (!error)
        fail($sformatf("%s of 0x%04h answered OKAY, expected ERROR (%s)", write ? "write" : "read", addr, why));
    endtask

    // Low and high word of one record, back to back on the bus
    task read_record(input int cell_index, output logic [63:0] record, output bit error_low,
                               output bit error_high, input bit allow_x = 1'b0);
      ahb_op_t op;
      ahb_acquire();
      ahb_ops.delete();
      op = ahb_make(1'b0, 16'h2000 + 16'(cell_index * 8), 32'h0);
      op.allow_x = allow_x;
      ahb_ops.push_back(op);
      op = ahb_make(1'b0, 16'h2004 + 16'(cell_index * 8), 32'h0);
      op.allow_x = allow_x;
      ahb_ops.push_back(op);
      ahb_execute(1'b0);
      record = {ahb_ops[1].rdata, ahb_ops[0].rdata};
      error_low = ahb_ops[0].error;
      error_high = ahb_ops[1].error;
      ahb_release();
    endtask

    // Read one register in every hclk cycle, up to limit reads, until (data & mask) equals value.
    // The batch stops at the first match. Returns the address-phase edges of the matching read
    // and of the read before it (-1 if none), the clk_core cycle at the match, and its data.
    task watch_register(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value, input int limit,
                        output real before_ns, output real match_ns, output longint match_core_cycle,
                        output logic [31:0] data);
      int index;
      bit found;
      index = 0;
      found = 1'b0;
      before_ns = -1.0;
      match_ns = -1.0;
      match_core_cycle = -1;
      data = '0;
      ahb_acquire();
      ahb_ops.delete();
      repeat (limit)
        ahb_ops.push_back(ahb_make(1'b0, addr, 32'h0));
      ahb_batch_stop = 1'b0;
      fork
        ahb_execute(1'b0);
        while (!found && index < limit && !run_finished) begin
          @(posedge hclk);
          #(drive_ns + 0.1);
          while (!found && index < limit && ahb_ops[index].done) begin
            if (ahb_ops[index].error)
              fail($sformatf("read of 0x%04h answered ERROR while it was watched", addr));
            if ((ahb_ops[index].rdata & mask) === value) begin
              found = 1'b1;
              ahb_batch_stop = 1'b1;
              match_ns = ahb_ops[index].address_ns;
              match_core_cycle = ahb_ops[index].address_core_cycle;
              data = ahb_ops[index].rdata;
            end else begin
              before_ns = ahb_ops[index].address_ns;
            end
            index++;
          end
        end
      join
      ahb_batch_stop = 1'b0;
      ahb_release();
      if (!found)
        abort_run($sformatf("0x%04h did not read 0x%08h under mask 0x%08h within %0d hclk cycles", addr, value, mask, limit));
    endtask

    // Take the bus from every other thread, for a reset or an access at an exact cycle
    task ahb_seize();
      ahb_hold_off = 1'b1;
      while (ahb_busy)
        @(posedge hclk);
      ahb_busy = 1'b1;
    endtask

    task ahb_unseize();
      ahb_busy = 1'b0;
      ahb_hold_off = 1'b0;
    endtask

    task batch_add_write(input logic [15:0] addr, input logic [31:0] data);
      write_batch.push_back(ahb_make(1'b1, addr, data));
    endtask

    task batch_flush(output int errors);
      errors = 0;
      if (write_batch.size() == 0)
        return;
      ahb_acquire();
      ahb_ops = write_batch;
      ahb_execute(1'b0);
      foreach (ahb_ops[i])
        if (ahb_ops[i].error)
          errors++;
      write_batch.delete();
      ahb_release();
    endtask
