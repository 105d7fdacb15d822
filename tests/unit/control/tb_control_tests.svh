  // Control unit tests

  logic [31:0] saved_value;

  task automatic test_reset_values();
    $display("control: reset values");
    apb_read_check(12'h000, 32'h5457_4201, 0);
    apb_read_check(12'h004, 32'h0000_0C02, 0);
    apb_read_check(12'h008, 32'h0000_0604, 0);
    apb_read_check(12'h00C, 32'h0000_0005, 0);
    apb_read_check(12'h010, 32'h0000_0000, 0);
    for (int a = 12'h014; a <= 12'h038; a += 4) apb_read_check(12'(a), 0, 0);
    apb_read_check(12'h040, 0, 0);
    apb_read_check(12'h044, 0, 0);
    for (int c = 0; c < 12; c++) begin
      for (int w = 0; w < 16; w++) apb_read_check(carrier_reg(c, 4 * w), 0, 0);
    end
    if (gain_d != 4 || gain_s != 6 || frame_log2 != 5 || carrier_enable != 0 || track_enable != 0) begin
      $display("ERROR configuration outputs after reset");
      errors++;
    end
  endtask

  task automatic test_register_map();
    logic [31:0] pattern;
    $display("control: register map");
    aligned = 1;
    lane_reset = 4'b1010;
    apb_read_check(12'h010, 32'h0000_00A1, 0);
    aligned = 0;
    lane_reset = 4'b0101;
    apb_read_check(12'h010, 32'h0000_0050, 0);
    lane_reset = 0;

    apb_write_check(12'h008, 32'hFFFF_FFFF, 0);
    apb_read_check(12'h008, 32'h0000_0F0F, 0);
    if (gain_d != 4'hF || gain_s != 4'hF) begin
      $display("ERROR loop gain outputs");
      errors++;
    end
    apb_write_check(12'h008, 32'h0000_0604, 0);
    apb_write_check(12'h00C, 32'hFFFF_FFF3, 0);
    apb_read_check(12'h00C, 32'h0000_0003, 0);
    if (frame_log2 != 3) begin
      $display("ERROR frame_log2 output");
      errors++;
    end
    apb_write_check(12'h00C, 32'h0000_0005, 0);
    apb_write_check(12'h044, 32'hFFFF_F5A5, 0);
    apb_read_check(12'h044, 32'h0000_05A5, 0);
    if (track_enable != 12'h5A5) begin
      $display("ERROR track_enable output");
      errors++;
    end
    apb_write_check(12'h044, 0, 0);

    // Every read-write carrier word
    for (int c = 0; c < 12; c++) begin
      pattern = 32'h9E37_79B9 * (c + 1);
      for (int w = 0; w < 9; w++) apb_write_check(carrier_reg(c, 4 * w), pattern ^ (32'h1111_1111 * w), 0);
    end
    for (int c = 0; c < 12; c++) begin
      pattern = 32'h9E37_79B9 * (c + 1);
      apb_read_check(carrier_reg(c, 0), pattern & 32'hFFFF_FF00, 0);
      apb_read_check(carrier_reg(c, 4), pattern ^ 32'h1111_1111, 0);
      apb_read_check(carrier_reg(c, 8), pattern ^ 32'h2222_2222, 0);
      apb_read_check(carrier_reg(c, 12), pattern ^ 32'h3333_3333, 0);
      apb_read_check(carrier_reg(c, 16), pattern ^ 32'h4444_4444, 0);
      apb_read_check(carrier_reg(c, 20), (pattern ^ 32'h5555_5555) & 32'h0000_FFFF, 0);
      apb_read_check(carrier_reg(c, 24), pattern ^ 32'h6666_6666, 0);
      apb_read_check(carrier_reg(c, 28), pattern ^ 32'h7777_7777, 0);
      apb_read_check(carrier_reg(c, 32), (pattern ^ 32'h8888_8888) & 32'h0000_FFFF, 0);
      if (base_time[64*c +: 64] != {pattern ^ 32'h1111_1111, pattern & 32'hFFFF_FF00}
          || start_time[64*c +: 64] != {pattern ^ 32'h3333_3333, pattern ^ 32'h2222_2222}
          || delay[48*c +: 48] != {16'(pattern ^ 32'h5555_5555), pattern ^ 32'h4444_4444}
          || drift[32*c +: 32] != (pattern ^ 32'h6666_6666)
          || doppler[32*c +: 32] != (pattern ^ 32'h7777_7777)
          || doppler_gain[16*c +: 16] != 16'(pattern ^ 32'h8888_8888)) begin
        $display("ERROR configuration outputs of carrier %0d", c);
        errors++;
      end
    end
    for (int c = 0; c < 12; c++) begin
      for (int w = 0; w < 9; w++) apb_write_check(carrier_reg(c, 4 * w), 0, 0);
    end
  endtask

  task automatic test_errors();
    int accesses_before [2];
    $display("control: error cases");
    // Unaligned
    apb_read_check(12'h001, 0, 1);
    apb_read_check(12'h002, 0, 1);
    apb_read_check(12'h003, 0, 1);
    apb_read_check(12'h105, 0, 1);
    apb_read_check(12'h402, 0, 1);
    apb_write_check(12'h00A, 32'h0000_0101, 1);
    apb_write_check(12'h119, 32'h0000_0101, 1);
    apb_read_check(12'h008, 32'h0000_0604, 0);
    apb_read_check(12'h118, 0, 0);

    // Outside the map
    apb_read_check(12'h03C, 0, 1);
    apb_write_check(12'h03C, 32'h1, 1);
    apb_read_check(12'h048, 0, 1);
    apb_write_check(12'h04C, 32'h1, 1);
    apb_read_check(12'h080, 0, 1);
    apb_read_check(12'h0FC, 0, 1);
    apb_write_check(12'h0FC, 32'h1, 1);

    // Table of a pipeline that is not built
    accesses_before[0] = table_accesses[0];
    accesses_before[1] = table_accesses[1];
    apb_read_check(12'hC00, 0, 1);
    apb_write_check(12'hC04, 32'h1234_5678, 1);
    apb_read_check(12'hFFC, 0, 1);
    if (table_accesses[0] != accesses_before[0] || table_accesses[1] != accesses_before[1] || tbl_req != 0) begin
      $display("ERROR table access for a pipeline that is not built");
      errors++;
    end

    // Writes to read-only registers leave them unchanged
    apb_write_check(12'h000, 32'h0, 1);
    apb_write_check(12'h004, 32'h0, 1);
    apb_write_check(12'h010, 32'hFF, 1);
    apb_read_check(12'h000, 32'h5457_4201, 0);
    apb_read_check(12'h004, 32'h0000_0C02, 0);
    for (int c = 0; c < 12; c += 11) begin
      for (int w = 12; w < 16; w++) begin
        apb_write_check(carrier_reg(c, 4 * w), 32'hFFFF_FFFF, 1);
        apb_read_check(carrier_reg(c, 4 * w), 0, 0);
      end
    end
  endtask

  function automatic int event_count(int index);
    return 1 + (index % 7) + (index / 7);
  endfunction

  task automatic test_counters();
    $display("control: counters");
    for (int i = 0; i < 46; i++) pulse_event(i, event_count(i));
    for (int i = 0; i < 46; i++) apb_read_check(event_address(i), 32'(event_count(i)), 0);

    $display("control: counter clear");
    for (int i = 0; i < 46; i++) apb_write_check(event_address(i), 32'hFFFF_FFFF, 0);
    for (int i = 0; i < 46; i++) apb_read_check(event_address(i), 0, 0);

    $display("control: event in the clearing cycle");
    for (int i = 0; i < 46; i++) begin
      pulse_event(i, 3);
      clear_armed[i] = 1;
      apb_write_check(event_address(i), 0, 0);
      clear_armed[i] = 0;
      apb_read_check(event_address(i), 1, 0);
      apb_write_check(event_address(i), 0, 0);
      apb_read_check(event_address(i), 0, 0);
    end

    $display("control: counter saturation");
    for (int k = 0; k < 2; k++) begin
      int i;
      i = k == 0 ? 2 : 45;
      @(negedge core_clk);
      pulse_level[i] = 1;
      repeat (65540) @(negedge core_clk);
      pulse_level[i] = 0;
      apb_read_check(event_address(i), 32'h0000_FFFF, 0);
      pulse_event(i, 2);
      apb_read_check(event_address(i), 32'h0000_FFFF, 0);
      apb_write_check(event_address(i), 0, 0);
      apb_read_check(event_address(i), 0, 0);
    end
  endtask

  task automatic test_tables();
    int accesses_before [2];
    $display("control: sine tables");
    for (int p = 0; p < 2; p++) begin
      logic [11:0] base;
      base = 12'h400 + 12'(p * 12'h400);
      accesses_before[p] = table_accesses[p];
      apb_read_check(base + 12'h008, 32'hDEAD_0002, 0);
      for (int k = 0; k < 4; k++) begin
        int i;
        i = k == 0 ? 0 : k == 1 ? 1 : k == 2 ? 127 : 255;
        apb_write_check(base + 12'(4 * i), 32'h0C05_0000 + 32'(p * 4096 + i), 0);
      end
      for (int k = 0; k < 4; k++) begin
        int i;
        i = k == 0 ? 0 : k == 1 ? 1 : k == 2 ? 127 : 255;
        apb_read_check(base + 12'(4 * i), 32'h0C05_0000 + 32'(p * 4096 + i), 0);
      end
      if (table_accesses[p] != accesses_before[p] + 9) begin
        $display("ERROR table %0d saw %0d accesses, expected 9", p, table_accesses[p] - accesses_before[p]);
        errors++;
      end
    end
  endtask

  task automatic set_carrier(int c, logic [63:0] base, logic [63:0] start, logic [47:0] delay_value,
                             logic [31:0] drift_value, logic [31:0] doppler_value, logic [15:0] gain_value);
    apb_write_check(carrier_reg(c, 0), base[31:0], 0);
    apb_write_check(carrier_reg(c, 4), base[63:32], 0);
    apb_write_check(carrier_reg(c, 8), start[31:0], 0);
    apb_write_check(carrier_reg(c, 12), start[63:32], 0);
    apb_write_check(carrier_reg(c, 16), delay_value[31:0], 0);
    apb_write_check(carrier_reg(c, 20), {16'd0, delay_value[47:32]}, 0);
    apb_write_check(carrier_reg(c, 24), drift_value, 0);
    apb_write_check(carrier_reg(c, 28), doppler_value, 0);
    apb_write_check(carrier_reg(c, 32), {16'd0, gain_value}, 0);
  endtask

  task automatic enable_write(logic [11:0] value, bit expect_err, logic [11:0] expect_starts);
    int pulses_before;
    pulses_before = start_pulses;
    start_seen = 0;
    apb_write_check(12'h040, {20'd0, value}, expect_err);
    apb_idle(2);
    if (start_seen != expect_starts || (expect_starts == 0 && start_pulses != pulses_before)) begin
      $display("ERROR enable write %03h: starts %03h, expected %03h", value, start_seen, expect_starts);
      errors++;
    end
  endtask

  task automatic test_enable();
    $display("control: carrier enable and its refusal");
    set_carrier(0, 0, 128, 0, 0, 0, 0);
    set_carrier(1, 64'h100, 64'h100 + 86016, 0, 0, 0, 0);
    set_carrier(2, 64'h123_4500, 64'h123_4500, 48'h1, 0, 0, 0);
    set_carrier(3, 64'h1000, 64'h1000 + 86016, 48'h1, 32'h0000_0777, 32'h0ABC_DEF0, 16'h0042);
    set_carrier(4, 0, 64'h1_0000_007B, 48'hFFFF_FFFB_0000, 0, 0, 0);
    set_carrier(5, 64'h1_0000_0000, 0, 0, 0, 0, 0);
    set_carrier(6, 0, 64'h8000_0000_0000_0000, 0, 0, 0, 0);
    set_carrier(7, 64'h1_0000_0000, 64'h1_0000_00E4, 48'h64_0000, 0, 0, 0);

    enable_write(12'h003, 1, 0);
    apb_read_check(12'h040, 0, 0);
    enable_write(12'h004, 1, 0);
    enable_write(12'h020, 1, 0);
    enable_write(12'h040, 1, 0);
    enable_write(12'h09B, 1, 0);
    apb_read_check(12'h040, 0, 0);
    enable_write(12'h099, 0, 12'h099);
    apb_read_check(12'h040, 32'h0000_0099, 0);
    apb_read_check(carrier_reg(3, 48), 32'h0000_0001, 0);
    apb_read_check(carrier_reg(3, 52), 0, 0);
    apb_read_check(carrier_reg(3, 56), 32'h0000_0777, 0);
    apb_read_check(carrier_reg(3, 60), 32'h0ABC_DEF0, 0);
    apb_read_check(carrier_reg(4, 48), 32'hFFFB_0000, 0);
    apb_read_check(carrier_reg(4, 52), 32'h0000_FFFF, 0);

    // Unchanged bits start nothing, a refused write changes nothing
    enable_write(12'h099, 0, 0);
    enable_write(12'h09B, 1, 0);
    apb_read_check(12'h040, 32'h0000_0099, 0);
    apb_write_check(carrier_reg(1, 16), 32'h1, 0);
    enable_write(12'h09B, 0, 12'h002);
    apb_read_check(12'h040, 32'h0000_009B, 0);

    // Base, start and delay of an enabled carrier may change
    apb_write_check(carrier_reg(0, 16), 32'h8000_0000, 0);
    apb_write_check(carrier_reg(0, 20), 32'h0000_8000, 0);
    enable_write(12'h09B, 0, 0);
    enable_write(12'h000, 0, 0);
    apb_read_check(12'h040, 0, 0);
    enable_write(12'h001, 1, 0);
    for (int c = 0; c < 8; c++) set_carrier(c, 0, 0, 0, 0, 0, 0);
  endtask

  task automatic test_direct();
    logic [31:0] rdata;
    bit err;
    int cycles;
    $display("control: register file port");
    direct_access(0, 12'h000, 0, rdata, err, cycles);
    if (rdata != 32'h5457_4201 || err || cycles != 1) begin
      $display("ERROR direct ID read %08h err %0d after %0d cycles", rdata, err, cycles);
      errors++;
    end

    // An enable right behind a delay write waits for the check
    direct_access(1, carrier_reg(2, 8), 32'd128, rdata, err, cycles);
    for (int valid = 0; valid < 2; valid++) begin
      @(negedge core_clk);
      direct_req = 1;
      direct_write = 1;
      direct_addr = carrier_reg(2, 16);
      direct_wdata = valid ? 32'h0 : 32'h1;
      @(negedge core_clk);
      direct_req = 1;
      direct_addr = 12'h040;
      direct_wdata = 32'h0000_0004;
      @(negedge core_clk);
      direct_req = 0;
      cycles = 0;
      while (!direct_ack) begin
        @(negedge core_clk);
        cycles++;
        if (cycles > 20) $fatal(1, "direct enable hung");
      end
      if (direct_err != !valid || direct_enable != (valid ? 12'h004 : 12'h000) || cycles < 1) begin
        $display("ERROR enable behind a delay write: err %0d enable %03h wait %0d", direct_err, direct_enable, cycles);
        errors++;
      end
      @(negedge core_clk);
      if (direct_start != (valid ? 12'h000 : 12'h000) && direct_ack) begin
        errors++;
      end
    end

    // A table access answers after the pipeline's acknowledge
    direct_access(1, 12'h804, 32'hCAFE_0001, rdata, err, cycles);
    direct_access(0, 12'h804, 0, rdata, err, cycles);
    if (rdata != 32'hCAFE_0001 || err || cycles < 2) begin
      $display("ERROR direct table read %08h err %0d after %0d cycles", rdata, err, cycles);
      errors++;
    end
    direct_access(0, 12'hC04, 0, rdata, err, cycles);
    if (!err || rdata != 0) begin
      $display("ERROR direct read of a pipeline that is not built");
      errors++;
    end
  endtask

  // presetn during an access, then an access in the first cycle after it
  task automatic test_presetn();
    logic [11:0] target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    bit          err;
    int          cycles;
    bit          taken;
    int          requests_before;
    int          taken_count;
    int          dropped_count;
    $display("control: presetn during an access");
    target = carrier_reg(10, 24);
    taken_count = 0;
    dropped_count = 0;
    for (int offset = 0; offset < 12; offset++) begin
      for (int phase = 0; phase < 3; phase++) begin
        apb_read(target, old_value);
        new_value = 32'h5000_0000 + 32'(offset * 16 + phase);
        requests_before = reg_requests;
        apb_idle(1);
        apb_sel = 1;
        apb_enable = 0;
        apb_write = 1;
        apb_addr = target;
        apb_wdata = new_value;
        repeat (offset) begin
          @(posedge pclk);
          #1;
          apb_enable = 1;
        end
        #(1 + 6 * phase);
        presetn_port = 0;
        apb_sel = 0;
        apb_enable = 0;
        repeat (2) @(posedge pclk);
        #(3 + 5 * phase);
        presetn_port = 1;
        @(posedge pclk);
        #1;
        // First cycle after the release
        if (offset % 2 == 0) begin
          apb_transfer(0, target, 0, rdata, err, cycles);
          taken = reg_requests > requests_before + 1;
          if (taken) taken_count++;
          else dropped_count++;
          if (err || rdata != (taken ? new_value : old_value)) begin
            $display("ERROR presetn at %0d.%0d: read %08h err %0d, write taken %0d", offset, phase, rdata, err, taken);
            errors++;
          end
        end else begin
          apb_transfer(1, carrier_reg(10, 28), new_value, rdata, err, cycles);
          if (err) begin
            $display("ERROR presetn at %0d.%0d: first write failed", offset, phase);
            errors++;
          end
          taken = reg_requests > requests_before + 1;
          if (taken) taken_count++;
          else dropped_count++;
          apb_read_check(target, taken ? new_value : old_value, 0);
          apb_read_check(carrier_reg(10, 28), new_value, 0);
        end
      end
    end
    $display("control: %0d interrupted writes completed in the core, %0d never reached it", taken_count, dropped_count);

    // A slow table access is still in the core when presetn ends
    table_extra_wait = 40;
    for (int offset = 3; offset < 9; offset++) begin
      int accesses_start;
      accesses_start = table_accesses[0];
      apb_idle(1);
      apb_sel = 1;
      apb_enable = 0;
      apb_write = 0;
      apb_addr = 12'h404;
      repeat (offset) begin
        @(posedge pclk);
        #1;
        apb_enable = 1;
      end
      #3;
      presetn_port = 0;
      apb_sel = 0;
      apb_enable = 0;
      @(posedge pclk);
      #2;
      presetn_port = 1;
      @(posedge pclk);
      #1;
      apb_transfer(0, 12'h000, 0, rdata, err, cycles);
      if (err || rdata != 32'h5457_4201) begin
        $display("ERROR read behind an interrupted table access: %08h err %0d", rdata, err);
        errors++;
      end
      if (table_accesses[0] != accesses_start + 1) begin
        $display("ERROR interrupted table access did not complete in the core");
        errors++;
      end
    end
    table_extra_wait = 0;
    if (taken_count == 0 || dropped_count == 0) begin
      $display("ERROR presetn cases did not cover both outcomes");
      errors++;
    end
    apb_write_check(target, 32'h1234_5678, 0);
    apb_read_check(target, 32'h1234_5678, 0);
  endtask

  // Core reset during an access, accesses while it lasts, and one in the first cycle after it
  task automatic test_core_reset();
    logic [31:0] rdata;
    bit          err;
    int          cycles;
    int          requests_before;
    int          aborted = 0;
    int          finished = 0;
    int          first_refused = 0;
    int          first_done = 0;
    int          short_refused;
    int          short_done;
    $display("control: core reset during an access");
    for (int offset = 0; offset < 10; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        apb_write_check(12'h008, 32'h0000_0305, 0);
        apb_write_check(carrier_reg(11, 24), 32'hABCD_0000 + 32'(offset), 0);
        apb_idle(1);
        apb_sel = 1;
        apb_enable = 0;
        apb_write = 1;
        apb_addr = 12'h00C;
        apb_wdata = 32'h9;
        cycles = 1;
        fork
          begin
            repeat (offset) @(posedge pclk);
            #(2 + 9 * phase);
            core_rst_port = 0;
          end
          begin
            @(posedge pclk);
            #1;
            apb_enable = 1;
            cycles = 2;
            while (!apb_ready) begin
              @(posedge pclk);
              #1;
              cycles++;
              if (cycles > 100) $fatal(1, "access hung across a core reset");
            end
            if (apb_slverr) aborted++;
            else finished++;
            @(posedge pclk);
            #1;
            apb_sel = 0;
            apb_enable = 0;
          end
        join

        // Accesses while the core is in reset end in their second cycle
        if (core_rst_port) begin
          repeat (offset + 1) @(posedge pclk);
          #1;
        end
        apb_idle(3);
        requests_before = reg_requests;
        for (int k = 0; k < 3; k++) begin
          apb_transfer(k % 2, k == 1 ? 12'h00C : 12'h000, 32'h7, rdata, err, cycles);
          if (!err || rdata != 0 || cycles != 2) begin
            $display("ERROR access during core reset: err %0d rdata %08h ended in cycle %0d", err, rdata, cycles);
            errors++;
          end
        end
        if (reg_requests != requests_before || reg_req) begin
          $display("ERROR an access during core reset reached the core");
          errors++;
        end

        // Release and access in the first cycle after
        apb_idle(2);
        #(5 * phase);
        core_rst_port = 1;
        @(posedge pclk);
        #1;
        apb_transfer(1, 12'h00C, 32'h7, rdata, err, cycles);
        if (err && cycles != 2) begin
          $display("ERROR first access after core reset: slverr in cycle %0d", cycles);
          errors++;
        end
        if (err) first_refused++;
        else first_done++;
        apb_read_check(12'h00C, err ? 32'h5 : 32'h7, 0);
        apb_read_check(12'h008, 32'h0000_0604, 0);
        apb_read_check(carrier_reg(11, 24), 0, 0);
        apb_write_check(12'h00C, 32'h5, 0);
        if (carrier_enable != 0) begin
          $display("ERROR carriers enabled after core reset");
          errors++;
        end
      end
    end
    $display("control: interrupted accesses %0d ended with slverr, %0d completed; first access after release %0d refused, %0d done",
             aborted, finished, first_refused, first_done);

    // A short core reset must not let a request that was up across it be taken afterwards
    short_refused = 0;
    short_done = 0;
    for (int offset = 2; offset < 10; offset++) begin
      for (int phase = 0; phase < 20; phase++) begin
        apb_idle(1);
        apb_sel = 1;
        apb_enable = 0;
        apb_write = 1;
        apb_addr = 12'h00C;
        apb_wdata = 32'hB;
        cycles = 1;
        fork
          begin
            repeat (offset) @(posedge pclk);
            #(0.5 + phase);
            core_rst_port = 0;
            #1;
            core_rst_port = 1;
          end
          begin
            @(posedge pclk);
            #1;
            apb_enable = 1;
            while (!apb_ready) begin
              @(posedge pclk);
              #1;
              cycles++;
              if (cycles > 100) $fatal(1, "access hung across a short core reset");
            end
            err = apb_slverr;
            @(posedge pclk);
            #1;
            apb_sel = 0;
            apb_enable = 0;
          end
        join
        apb_idle(8);
        apb_read(12'h00C, rdata);
        if (err) short_refused++;
        else short_done++;
        if (err ? rdata != 32'h5 : (rdata != 32'h5 && rdata != 32'hB)) begin
          $display("ERROR short core reset at %0d.%0d: slverr %0d and FRAME_LOG2 %08h", offset, phase, err, rdata);
          errors++;
        end
        apb_write_check(12'h00C, 32'h5, 0);
      end
    end
    $display("control: short core resets: %0d accesses refused, %0d completed", short_refused, short_done);
  endtask

  task automatic test_latency();
    logic [31:0] rdata;
    bit err;
    int cycles;
    int spaced_min = 1000;
    int spaced_max = 0;
    int tight_max = 0;
    $display("control: access latency");
    for (int k = 0; k < 40; k++) begin
      apb_idle(6 + k % 3);
      #(k % 7);
      apb_transfer(0, 12'h000, 0, rdata, err, cycles);
      if (cycles - 1 < spaced_min) spaced_min = cycles - 1;
      if (cycles - 1 > spaced_max) spaced_max = cycles - 1;
    end
    for (int k = 0; k < 40; k++) begin
      apb_transfer(0, 12'h000, 0, rdata, err, cycles);
      if (cycles - 1 > tight_max) tight_max = cycles - 1;
    end
    $display("control: ready %0d to %0d cycles after the start from idle, at most %0d back to back", spaced_min, spaced_max,
             tight_max);
    if (spaced_min < 4 || spaced_max > 8) begin
      $display("ERROR access from idle outside four to eight cycles");
      errors++;
    end
  endtask

  // Send one timestamp header and wait for the loop's update
  task automatic send_header(int c, logic [63:0] header, output int updates);
    int count_before;
    count_before = loop_updates;
    air_hold = 1;
    @(negedge core_clk);
    headers_sent++;
    ts_valid = 1;
    ts_carrier = 4'(c);
    ts_value = header;
    @(negedge core_clk);
    ts_valid = 0;
    for (int i = 0; i < 200 && loop_updates == count_before; i++) @(negedge core_clk);
    air_hold = 0;
    updates = loop_updates - count_before;
  endtask

  // Loop state from one header, as the specification gives it
  function automatic void track_step(inout longint d, inout longint s, inout longint f, input longint m,
                                     input int gd, input int log2_length, input longint gain);
    longint e;
    longint c;
    e = ((((m + 2048) <<< 16) - d) <<< 14) >>> 22;
    if (e > 64'sd2147483647) e = 64'sd2147483647;
    if (e < -64'sd2147483648) e = -64'sd2147483648;
    c = (e <<< 8) >>> gd;
    if (c > 64'sd4194304) c = 64'sd4194304;
    if (c < -64'sd4194304) c = -64'sd4194304;
    d = d + (s <<< log2_length) + c;
    d = (d <<< 16) >>> 16;
    f = (s * gain) >>> 16;
    if (f > 64'sd2147483647) f = 64'sd2147483647;
    if (f < -64'sd2147483648) f = -64'sd2147483648;
  endfunction

  task automatic test_track_registers();
    longint d;
    longint s;
    longint f;
    int updates;
    logic [63:0] header;
    $display("control: loop state registers");
    set_carrier(8, 64'h0_F000, 64'h1_0000, 48'h0000_0012_3456, 32'h0000_0321, 32'hFFF0_0000, 16'h0100);
    set_carrier(9, 64'h0_F000, 64'h1_0000, 48'h0000_0123_4567, 32'hFFFF_F000, 32'h0100_0000, 16'h1234);
    enable_write(12'h300, 0, 12'h300);
    apb_idle(40);

    // Headers 3,000 and 3,100 Tc old, with the reset gains (GD 4, L 5)
    d = 64'h0123_4567;
    s = -64'sd4096;
    f = 64'h0100_0000;
    for (int k = 0; k < 2; k++) begin
      header = air_time - 64'(3000 + 100 * k);
      send_header(9, header, updates);
      track_step(d, s, f, 3000 + 100 * k, 4, 5, 64'h1234);
      if (updates != 1 || seen_carrier != 4'd9) begin
        $display("ERROR header %0d of carrier 9 gave %0d updates, the last for carrier %0d", k, updates, seen_carrier);
        errors++;
      end
      if (seen_delay != 48'(d) || seen_drift != 32'(s) || seen_doppler != 32'(f)) begin
        $display("ERROR header %0d: loop gave d %012h s %08h f %08h, expected %012h %08h %08h", k, seen_delay,
                 seen_drift, seen_doppler, 48'(d), 32'(s), 32'(f));
        errors++;
      end
      apb_read_check(carrier_reg(9, 48), 32'(d), 0);
      apb_read_check(carrier_reg(9, 52), {16'd0, 16'(d >>> 32)}, 0);
      apb_read_check(carrier_reg(9, 56), 32'(s), 0);
      apb_read_check(carrier_reg(9, 60), 32'(f), 0);
    end

    // The other carrier keeps the state of its start
    apb_read_check(carrier_reg(8, 48), 32'h0012_3456, 0);
    apb_read_check(carrier_reg(8, 52), 0, 0);
    apb_read_check(carrier_reg(8, 56), 32'h0000_0321, 0);
    apb_read_check(carrier_reg(8, 60), 32'hFFF0_0000, 0);
    enable_write(12'h000, 0, 0);
    for (int c = 8; c < 10; c++) set_carrier(c, 0, 0, 0, 0, 0, 0);
  endtask

  // Core reset crossing into pclk
  localparam realtime PCLK_PERIOD = 20.14;
  localparam realtime CAPTURE_LEAD = 0.3;
  localparam int READY_LIMIT = 100;

  realtime pclk_edge_time = 0;
  always @(posedge pclk) pclk_edge_time = $realtime;

  // Go to just before the first pclk edge after the core takes a request
  task automatic before_edge_after_request(int requests_before, int later_edges);
    realtime next_edge;
    while (reg_requests == requests_before) @(posedge core_clk);
    next_edge = pclk_edge_time + PCLK_PERIOD * (later_edges + 1);
    if (next_edge - $realtime < CAPTURE_LEAD + 0.1) next_edge += PCLK_PERIOD;
    #(next_edge - CAPTURE_LEAD - $realtime);
  endtask

  // One APB access that gives up after READY_LIMIT cycles
  task automatic apb_bounded(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit err, output int cycles, output bit ready);
    apb_sel = 1;
    apb_enable = 0;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = wdata;
    cycles = 1;
    @(posedge pclk);
    #1;
    apb_enable = 1;
    cycles = 2;
    while (!apb_ready && cycles <= READY_LIMIT) begin
      @(posedge pclk);
      #1;
      cycles++;
    end
    ready = apb_ready;
    rdata = apb_rdata;
    err = apb_slverr;
    if (ready) @(posedge pclk);
    #1;
    apb_sel = 0;
    apb_enable = 0;
  endtask

  // Hold the core in reset for 20 core cycles from its fall, then wait until the bridge sees it up
  task automatic release_core(realtime fall_time);
    #(fall_time + 20 * 8.0 - $realtime);
    core_rst_port = 1;
    wait (core_rst_n);
    apb_idle(5);
  endtask

  // Two accesses once the core has left reset
  task automatic accesses_after_core_reset(logic [31:0] value);
    logic [31:0] rdata;
    bit err;
    int cycles;
    bit ready;
    apb_idle(1);
    apb_bounded(1, carrier_reg(11, 24), value, rdata, err, cycles, ready);
    $display("control: write after the core reset: ready %0d after %0d cycles, slverr %0d", ready, cycles, err);
    if (!ready || err) begin
      $display("ERROR write after the core reset: %s", ready ? "slverr" : $sformatf("no apb_ready within %0d pclk cycles", READY_LIMIT));
      $display("control: bridge apb_state %0d, request %b, request_seen %b", u_bridge.apb_state, u_bridge.request,
               u_bridge.request_seen);
      errors++;
    end
    apb_idle(1);
    apb_bounded(0, carrier_reg(11, 24), 0, rdata, err, cycles, ready);
    $display("control: read after the core reset: ready %0d after %0d cycles, slverr %0d, data %08h", ready, cycles, err,
             rdata);
    if (!ready || err || rdata !== value) begin
      $display("ERROR read after the core reset: %s", ready ? $sformatf("slverr %0d, data %08h, expected %08h", err,
               rdata, value) : $sformatf("no apb_ready within %0d pclk cycles", READY_LIMIT));
      errors++;
    end
  endtask

  // Core reset at a pclk edge while a read waits for the core, captured apart
  // The request flop is forced high across each edge that can take apb_state out of
  // APB_REQUEST, so that it keeps its old value where apb_state takes the core-down branch.
  // This is the split capture that metastability on core_up, or skew between the D inputs
  // of the two flops, can give.
  task automatic test_core_reset_capture();
    logic [31:0] rdata;
    bit          err;
    int          cycles;
    bit          ready;
    int          requests_before;
    bit          split;
    realtime     fall_time;
    split = 0;
    $display("control core reset capture: read of ID waiting for the core");
    apb_idle(2);
    requests_before = reg_requests;
    fork
      apb_bounded(0, 12'h000, 0, rdata, err, cycles, ready);
      begin
        before_edge_after_request(requests_before, 0);
        core_rst_port = 0;
        fall_time = $realtime;
        $display("control: core reset at %.2f ns, %.1f ns before a pclk edge", fall_time, CAPTURE_LEAD);
        for (int edges = 0; edges < 6 && !split; edges++) begin
          if (u_bridge.apb_state.name() == "APB_REQUEST") begin
            force u_bridge.request = 1'b1;
            @(posedge pclk);
            #0.1;
            release u_bridge.request;
            if (u_bridge.apb_state.name() != "APB_REQUEST") begin
              split = 1;
              $display("control: apb_state went to %s with request held at %b, %0d edges after the core reset",
                       u_bridge.apb_state.name(), u_bridge.request, edges + 1);
            end
          end else begin
            @(posedge pclk);
            #0.1;
          end
        end
      end
    join
    $display("control: access in flight: ready %0d after %0d cycles, slverr %0d, data %08h", ready, cycles, err, rdata);
    if (!split) begin
      $display("ERROR the split capture was not made, apb_state %s", u_bridge.apb_state.name());
      errors++;
    end
    if (!ready || !err || rdata != 0) begin
      $display("ERROR access in flight across the core reset: ready %0d, slverr %0d, data %08h, expected slverr and zero",
               ready, err, rdata);
      errors++;
    end

    release_core(fall_time);
    $display("control: core reset released after 20 core cycles");
    accesses_after_core_reset(32'h600D_0C0E);
    if (errors == 0) $display("control core reset capture: PASS");
    else $display("control core reset capture: FAIL with %0d errors", errors);
  endtask

  // Core reset at the pclk edge that takes a read's answer
  // core_up is held high across the edge at which the core reset falls, as a slower path
  // from its synchronizer than from the answer registers can give. Each offset moves that
  // edge one pclk cycle later, so that one of them is the edge that takes the answer.
  task automatic test_core_reset_answer();
    logic [31:0] rdata;
    bit          err;
    int          cycles;
    bit          ready;
    int          requests_before;
    logic [31:0] value;
    realtime     fall_time;
    $display("control core reset answer: reads of DRIFT of carrier 11 with the core reset at the answer");
    for (int offset = 0; offset < 5; offset++) begin
      value = 32'hC3A5_5A3C ^ 32'(offset << 8);
      apb_idle(1);
      apb_bounded(1, carrier_reg(11, 24), value, rdata, err, cycles, ready);
      if (!ready || err) begin
        $display("ERROR offset %0d: write before the read failed", offset);
        errors++;
      end
      apb_idle(2);
      requests_before = reg_requests;
      fork
        apb_bounded(0, carrier_reg(11, 24), 0, rdata, err, cycles, ready);
        begin
          before_edge_after_request(requests_before, offset);
          core_rst_port = 0;
          fall_time = $realtime;
          force u_bridge.core_up = 1'b1;
          @(posedge pclk);
          #0.1;
          release u_bridge.core_up;
        end
      join
      $display("control: offset %0d: read ended after %0d cycles, slverr %0d, data %08h", offset, cycles, err, rdata);
      if (!ready || !(err ? rdata == 0 : rdata == value)) begin
        $display("ERROR offset %0d: read across the core reset gave slverr %0d and %08h, expected %08h or slverr and zero",
                 offset, err, rdata, value);
        errors++;
      end
      release_core(fall_time);
    end
    accesses_after_core_reset(32'h600D_0A5E);
    if (errors == 0) $display("control core reset answer: PASS");
    else $display("control core reset answer: FAIL with %0d errors", errors);
  endtask

  // Fail rather than hang when an awaited event never comes
  initial begin
    #10ms;
    $display("ERROR testbench timed out");
    $fatal(1, "timeout");
  end

  initial begin
    string test_name;
    $display("control: reset");
    #200;
    presetn_port = 1;
    core_rst_port = 1;
    wait (presetn && core_rst_n);
    apb_idle(4);

    // Run one crossing test alone
    if ($value$plusargs("test=%s", test_name)) begin
      case (test_name)
        "core_reset_capture": test_core_reset_capture();
        "core_reset_answer": test_core_reset_answer();
        default: $display("control: FAIL, no test %s", test_name);
      endcase
      $finish;
    end else begin
      test_reset_values();
      test_register_map();
      test_errors();
      test_counters();
      test_tables();
      test_enable();
      test_direct();
      test_track_registers();
      test_latency();
      test_presetn();
      test_core_reset();
      test_latency();
      apb_idle(10);
      if (table_errors[0] + table_errors[1] + direct_table_errors[0] + direct_table_errors[1] != 0) errors++;
      $display("control: %0d loop updates, %0d register requests", loop_updates, reg_requests);
      if (errors != 0) begin
        $display("control: FAIL with %0d errors", errors);
        $fatal(1, "control test failed");
      end
      $display("control: PASS");
      $finish;
    end
  end
