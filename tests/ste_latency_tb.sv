// Record latency bench
`timescale 1ns/1ps

module ste_latency_tb #(
  parameter RULES = 64
);

  localparam real CORE_HALF = 4.0;
  localparam real FCLK_HALF = 4.0;
  localparam real CORE_PERIOD = 2.0 * CORE_HALF;
  localparam integer RECOVERY_CYCLES = 540;
  localparam integer WRITE_TIMEOUT_CYCLES = 64;
  localparam [7:0] REVISION = 8'h04;

  // Run settings
  integer phase_steps;
  real limit_cycles;
  real data_delay;
  string report_name;
  string netlist_name;
  integer report;

  reg core_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg dn_fclk = 1'b0;
  reg [63:0] dn_data = 64'd0;
  reg dn_valid = 1'b0;
  reg dn_last = 1'b0;
  reg dn_rst_n = 1'b0;
  reg up_fclk = 1'b0;
  reg [63:0] up_data = 64'd0;
  reg up_valid = 1'b0;
  reg up_last = 1'b0;
  reg up_rst_n = 1'b0;
  reg [63:0] host_in_data = 64'd0;
  reg host_in_valid = 1'b0;
  wire host_in_ready;
  wire [63:0] host_out_data;
  wire host_out_valid;
  reg host_out_ready = 1'b1;
  reg scan_clk = 1'b0;
  reg scan_mode = 1'b0;
  reg scan_en = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

`ifdef NETLIST
  ste dut (
`else
  ste #(
    .RULES (RULES)
  ) dut (
`endif
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .dn_fclk        (dn_fclk),
    .dn_data        (dn_data),
    .dn_valid       (dn_valid),
    .dn_last        (dn_last),
    .dn_rst_n       (dn_rst_n),
    .up_fclk        (up_fclk),
    .up_data        (up_data),
    .up_valid       (up_valid),
    .up_last        (up_last),
    .up_rst_n       (up_rst_n),
    .host_in_data   (host_in_data),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Probe port B of the SRAM that holds the count field of each profile
  wire [2:0] write_clock;
  wire [2:0] write_select;
  wire [2:0] write_strobe;
  wire [8:0] write_address [0:2];
  wire [31:0] write_data [0:2];
`ifdef NETLIST
  assign write_clock[0]   = dut.\u_update0.u_sram3.u_macro .B_CLK;
  assign write_select[0]  = dut.\u_update0.u_sram3.u_macro .B_MEN;
  assign write_strobe[0]  = dut.\u_update0.u_sram3.u_macro .B_WEN;
  assign write_address[0] = dut.\u_update0.u_sram3.u_macro .B_ADDR;
  assign write_data[0]    = dut.\u_update0.u_sram3.u_macro .B_DIN;
  assign write_clock[1]   = dut.\u_update1.u_sram3.u_macro .B_CLK;
  assign write_select[1]  = dut.\u_update1.u_sram3.u_macro .B_MEN;
  assign write_strobe[1]  = dut.\u_update1.u_sram3.u_macro .B_WEN;
  assign write_address[1] = dut.\u_update1.u_sram3.u_macro .B_ADDR;
  assign write_data[1]    = dut.\u_update1.u_sram3.u_macro .B_DIN;
  assign write_clock[2]   = dut.\u_update2.u_sram3.u_macro .B_CLK;
  assign write_select[2]  = dut.\u_update2.u_sram3.u_macro .B_MEN;
  assign write_strobe[2]  = dut.\u_update2.u_sram3.u_macro .B_WEN;
  assign write_address[2] = dut.\u_update2.u_sram3.u_macro .B_ADDR;
  assign write_data[2]    = dut.\u_update2.u_sram3.u_macro .B_DIN;
`else
  assign write_clock[0]   = dut.u_update0.u_sram3.u_macro.B_CLK;
  assign write_select[0]  = dut.u_update0.u_sram3.u_macro.B_MEN;
  assign write_strobe[0]  = dut.u_update0.u_sram3.u_macro.B_WEN;
  assign write_address[0] = dut.u_update0.u_sram3.u_macro.B_ADDR;
  assign write_data[0]    = dut.u_update0.u_sram3.u_macro.B_DIN;
  assign write_clock[1]   = dut.u_update1.u_sram3.u_macro.B_CLK;
  assign write_select[1]  = dut.u_update1.u_sram3.u_macro.B_MEN;
  assign write_strobe[1]  = dut.u_update1.u_sram3.u_macro.B_WEN;
  assign write_address[1] = dut.u_update1.u_sram3.u_macro.B_ADDR;
  assign write_data[1]    = dut.u_update1.u_sram3.u_macro.B_DIN;
  assign write_clock[2]   = dut.u_update2.u_sram3.u_macro.B_CLK;
  assign write_select[2]  = dut.u_update2.u_sram3.u_macro.B_MEN;
  assign write_strobe[2]  = dut.u_update2.u_sram3.u_macro.B_WEN;
  assign write_address[2] = dut.u_update2.u_sram3.u_macro.B_ADDR;
  assign write_data[2]    = dut.u_update2.u_sram3.u_macro.B_DIN;
`endif

  // Run the clocks
  always #(CORE_HALF) core_clk = ~core_clk;
  always #20.0 scan_clk = ~scan_clk;

  // Stretch one low phase of a forwarded clock to move its phase. A request
  // is taken at the falling edge, so it is never lost inside a running delay.
  real dn_stretch_request = 0.0;
  real up_stretch_request = 0.0;
  real dn_stretch;
  real up_stretch;

  initial begin
    #(CORE_HALF + 1.0);
    forever begin
      dn_fclk = 1'b1;
      #(FCLK_HALF);
      dn_fclk = 1'b0;
      dn_stretch = dn_stretch_request;
      dn_stretch_request = 0.0;
      #(FCLK_HALF + dn_stretch);
    end
  end

  initial begin
    #(CORE_HALF + 3.0);
    forever begin
      up_fclk = 1'b1;
      #(FCLK_HALF);
      up_fclk = 0;
      up_stretch = up_stretch_request;
      up_stretch_request = 0.0;
      #(FCLK_HALF + up_stretch);
    end
  end

  // Keep the time of the last core edge
  real core_edge_time = 0.0;
  always @(posedge core_clk) core_edge_time = $realtime;

  // Collect counter writes after the walk
  reg armed = 1'b0;
  real write_time [0:2][0:511];
  integer write_count [0:2][0:511];
  reg [23:0] write_value [0:2][0:511];
  integer stray_writes = 0;
  integer profile;
  integer bin;

  initial begin
    for (profile = 0; profile < 3; profile = profile + 1) begin
      for (bin = 0; bin < 512; bin = bin + 1) begin
        write_count[profile][bin] = 0;
      end
    end
  end

  genvar probe;
  generate
    for (probe = 0; probe < 3; probe = probe + 1) begin : write_probe
      always @(posedge write_clock[probe]) begin
        if (armed && write_select[probe] === 1'b1 && write_strobe[probe] === 1'b1) begin
          if (^write_address[probe] === 1'bx) begin
            stray_writes = stray_writes + 1;
          end else begin
            if (write_count[probe][write_address[probe]] == 0) begin
              write_time[probe][write_address[probe]] = $realtime;
              write_value[probe][write_address[probe]] = write_data[probe][31:8];
            end
            write_count[probe][write_address[probe]] = write_count[probe][write_address[probe]] + 1;
          end
        end
      end
    end
  endgenerate

  // Take every response beat, since host_out_ready stays high
  reg [63:0] response_beats [0:15];
  integer response_count = 0;

  always @(negedge core_clk) begin
    if (host_out_valid === 1'b1) begin
      if (response_count < 16) begin
        response_beats[response_count] = host_out_data;
      end
      response_count = response_count + 1;
    end
  end

  // Measurements
  real pins_time;
  real write_last;
  real phase_seen;
  real latency;
  real latency_cycles;
  real worst [0:1];
  real best [0:1];
  integer records = 0;
  integer misses = 0;

  initial begin
    worst[0] = 0.0;
    worst[1] = 0.0;
    best[0] = 1.0e9;
    best[1] = 1.0e9;
  end

  // Send one beat on the host link and wait until it is taken
  task host_send(input [63:0] beat);
    reg ready_seen;
    begin
      @(negedge core_clk);
      host_in_data = beat;
      host_in_valid = 1'b1;
      ready_seen = host_in_ready;
      @(posedge core_clk);
      while (ready_seen !== 1'b1) begin
        @(negedge core_clk);
        ready_seen = host_in_ready;
        @(posedge core_clk);
      end
      @(negedge core_clk);
      host_in_valid = 1'b0;
      host_in_data = 64'd0;
    end
  endtask

  // Wait for a number of response beats
  task wait_responses(input integer count);
    integer cycles;
    begin
      cycles = 0;
      while (response_count < count && cycles < 200) begin
        @(posedge core_clk);
        cycles = cycles + 1;
      end
      if (response_count < count) begin
        fail_run($sformatf("%0d response beats after 200 cycles, %0d expected", response_count, count));
      end
    end
  endtask

  // Move a forwarded clock to a phase after core_clk and let it settle
  task set_phase(input integer port, input real phase);
    real now_phase;
    real shift;
    begin
      if (port == 0) begin
        @(posedge dn_fclk);
      end else begin
        @(posedge up_fclk);
      end
      now_phase = $realtime - core_edge_time;
      shift = phase - now_phase;
      while (shift < 0.0) begin
        shift = shift + CORE_PERIOD;
      end
      if (port == 0) begin
        dn_stretch_request = shift;
        repeat (3) @(posedge dn_fclk);
      end else begin
        up_stretch_request = shift;
        repeat (3) @(posedge up_fclk);
      end
      phase_seen = $realtime - core_edge_time;
    end
  endtask

  // Drive one beat a fixed delay after the port's clock edge
  task drive_beat(input integer port, input [63:0] data, input valid, input last);
    begin
      if (port == 0) begin
        @(posedge dn_fclk);
        #(data_delay);
        dn_data = data;
        dn_valid = valid;
        dn_last = last;
      end else begin
        @(posedge up_fclk);
        #(data_delay);
        up_data = data;
        up_valid = valid;
        up_last = last;
      end
    end
  endtask

  // Stop on a miss, after closing the report
  task fail_run(input string reason);
    begin
      $display("latency: FAIL: %0s", reason);
      if (report != 0) begin
        $fdisplay(report, "");
        $fdisplay(report, "result: FAIL (%0s)", reason);
        $fclose(report);
      end
      $display("LATENCY FAIL");
      $error("latency check failed");
      $finish;
    end
  endtask

  // Send one memory write record and measure its counter write
  task measure_record(input integer port, input integer tag);
    integer cycles;
    reg [31:0] dword0;
    reg [31:0] dword1;
    reg [31:0] dword2;
    begin
      dword0 = 32'h4000_0001;
      dword1 = {16'h0100, tag[7:0], 8'h0F};
      dword2 = 32'h1000_0000 | (tag << 4);
      drive_beat(port, {dword0, dword1}, 1'b1, 1'b0);
      drive_beat(port, {dword2, 32'h0000_1000 + tag}, 1'b1, 1'b1);
      pins_time = $realtime;
      drive_beat(port, 64'd0, 1'b0, 1'b0);

      cycles = 0;
      while ((write_count[0][tag] == 0 || write_count[1][tag] == 0 || write_count[2][tag] == 0)
             && cycles < WRITE_TIMEOUT_CYCLES) begin
        @(posedge core_clk);
        cycles = cycles + 1;
      end

      // Take the latest of the three profiles' writes
      write_last = 0.0;
      for (profile = 0; profile < 3; profile = profile + 1) begin
        if (write_count[profile][tag] == 0) begin
          fail_run($sformatf("no counter write for bin %0d of profile %0d within %0d cycles", tag, profile,
                   WRITE_TIMEOUT_CYCLES));
        end
        if (write_value[profile][tag] !== 24'd1) begin
          fail_run($sformatf("bin %0d of profile %0d written with count %0h, 1 expected", tag, profile,
                   write_value[profile][tag]));
        end
        if (write_time[profile][tag] > write_last) write_last = write_time[profile][tag];
      end

      latency = write_last - pins_time;
      latency_cycles = latency / CORE_PERIOD;
      if (latency_cycles > worst[port]) worst[port] = latency_cycles;
      if (latency_cycles < best[port]) best[port] = latency_cycles;
      if (latency_cycles > limit_cycles) misses = misses + 1;
      records = records + 1;
      $display("latency: %s phase %5.2f ns, last beat %9.2f ns, write %9.2f ns, %6.2f ns, %5.2f cycles%s",
               port == 0 ? "dn" : "up", phase_seen, pins_time, write_last, latency, latency_cycles,
               latency_cycles > limit_cycles ? "  over the limit" : "");
      $fdisplay(report, "| %s | %5.2f | %9.2f | %9.2f | %6.2f | %5.2f |", port == 0 ? "dn" : "up",
                phase_seen, pins_time, write_last, latency, latency_cycles);
      repeat (8) @(posedge core_clk);
    end
  endtask

  // Give up on a hung run
  initial begin
    #2000000.0;
    fail_run("watchdog expired at 2 ms");
  end

  integer port;
  integer step;
  real overall_best;
  real overall_worst;

  initial begin
    report = 0;
    if (!$value$plusargs("phase_steps=%d", phase_steps)) phase_steps = 32;
    if (!$value$plusargs("limit_cycles=%f", limit_cycles)) limit_cycles = 18.0;
    if (!$value$plusargs("data_delay_ns=%f", data_delay)) data_delay = 1.4;
    if (!$value$plusargs("netlist=%s", netlist_name)) netlist_name = "rtl";
    if (!$value$plusargs("report=%s", report_name)) begin
      $display("latency: FAIL: no +report=FILE given");
      $display("LATENCY FAIL");
      $error("latency check failed");
      $finish;
    end
    report = $fopen(report_name, "w");
    if (report == 0) begin
      $display("latency: FAIL: cannot write %0s", report_name);
      $display("LATENCY FAIL");
      $error("latency check failed");
      $finish;
    end
    $fdisplay(report, "Record latency from the last beat at the pins to the counter write");
    $fdisplay(report, "");
    $fdisplay(report, "design: %0s", netlist_name);
    $fdisplay(report, "beat data at the pins %0.2f ns after the forwarded-clock edge, clocks at 8.0 ns", data_delay);
    $fdisplay(report, "counter write: the latest port B write of the bin among the three profiles, one record at a time");
    $fdisplay(report, "limit: %0.1f core cycles", limit_cycles);
    $fdisplay(report, "");
    $fdisplay(report, "| port | fclk phase ns | last beat ns | counter write ns | latency ns | core cycles |");
    $fdisplay(report, "| --- | --- | --- | --- | --- | --- |");

    // Reset every domain for longer than the minimum
    $display("latency: %0s, resets asserted", netlist_name);
    repeat (12) @(posedge core_clk);
    #1.0;
    core_rst_n = 1'b1;
    dn_rst_n = 1'b1;
    up_rst_n = 1'b1;

    // Wait out the recovery time of the core reset
    $display("latency: resets released at %0.1f ns, waiting %0d core cycles", $realtime, RECOVERY_CYCLES);
    repeat (RECOVERY_CYCLES) @(posedge core_clk);
    if (host_in_ready !== 1'b1) begin
      fail_run($sformatf("host_in_ready is %b after the recovery time", host_in_ready));
    end
    armed = 1'b1;

    // Configure rule 0 for memory writes and every profile for bin = tag
    $display("latency: writing rule 0 and the three profiles");
    host_send({8'h01, 9'd0, 7'd0, 7'd0, 1'b1, 32'd0});
    host_send(64'h8000_0000_0000_0000);
    host_send(64'hFE00_0000_0000_0000);
    host_send({8'h02, 14'd0, 2'd0, 15'd0, 25'h000_0029});
    host_send({8'h02, 14'd0, 2'd1, 15'd0, 25'h000_0029});
    host_send({8'h02, 14'd0, 2'd2, 15'd0, 25'h000_0029});

    // Check the link with the identity register
    host_send({8'h04, 52'd0, 4'd7});
    wait_responses(2);
    if (response_beats[0] !== {8'h84, 52'd0, 4'd7} || response_beats[1][15:0] !== {REVISION, RULES[7:0]}) begin
      fail_run($sformatf("identity read gave %h %h", response_beats[0], response_beats[1]));
    end
    $display("latency: identity register %h, RULES %0d, revision %h", response_beats[1][31:0], response_beats[1][7:0],
             response_beats[1][15:8]);
    repeat (20) @(posedge core_clk);

    // Sweep the phase of each port's clock against core_clk, one record at a time
    for (port = 0; port < 2; port = port + 1) begin
      $display("latency: sweeping %0d phases of %s_fclk", phase_steps, port == 0 ? "dn" : "up");
      for (step = 0; step < phase_steps; step = step + 1) begin
        set_phase(port, (step + 0.5) * CORE_PERIOD / phase_steps);
        measure_record(port, port * phase_steps + step);
      end
    end

    // Every record gives exactly one write on its own bin
    for (profile = 0; profile < 3; profile = profile + 1) begin
      for (bin = 0; bin < 512; bin = bin + 1) begin
        if (write_count[profile][bin] != (bin < 2 * phase_steps ? 1 : 0)) begin
          fail_run($sformatf("bin %0d of profile %0d written %0d times", bin, profile, write_count[profile][bin]));
        end
      end
    end
    if (stray_writes != 0) begin
      fail_run($sformatf("%0d writes with an unknown address", stray_writes));
    end

    // Read bin 5 of each profile back over the host link
    for (profile = 0; profile < 3; profile = profile + 1) begin
      host_send({8'h03, 14'd0, profile[1:0], 7'd0, 1'b0, 23'd0, 9'd5});
      wait_responses(5 + 3 * profile);
      if (response_beats[2 + 3 * profile] !== {8'h83, 14'd0, profile[1:0], 31'd0, 9'd5}
          || response_beats[3 + 3 * profile] !== {24'd1, 40'd4}) begin
        fail_run($sformatf("counter read of bin 5 of profile %0d gave %h %h %h", profile,
                 response_beats[2 + 3 * profile], response_beats[3 + 3 * profile], response_beats[4 + 3 * profile]));
      end
    end
    $display("latency: bin 5 of every profile reads count 1, 4 bytes");

    overall_best = best[0] < best[1] ? best[0] : best[1];
    overall_worst = worst[0] > worst[1] ? worst[0] : worst[1];
    $fdisplay(report, "");
    $fdisplay(report, "| port | min cycles | max cycles |");
    $fdisplay(report, "| --- | --- | --- |");
    $fdisplay(report, "| dn | %5.2f | %5.2f |", best[0], worst[0]);
    $fdisplay(report, "| up | %5.2f | %5.2f |", best[1], worst[1]);
    $fdisplay(report, "| both | %5.2f | %5.2f |", overall_best, overall_worst);
    $display("latency: %0d records, min %0.2f, max %0.2f core cycles, limit %0.1f", records, overall_best,
             overall_worst, limit_cycles);
    if (misses != 0) begin
      fail_run($sformatf("%0d of %0d records over %0.1f core cycles, max %0.2f", misses, records, limit_cycles,
               overall_worst));
    end
    $fdisplay(report, "");
    $fdisplay(report, "result: PASS, %0d records, max %0.2f of %0.1f core cycles", records, overall_worst, limit_cycles);
    $fclose(report);
    $display("LATENCY PASS");
    $finish;
  end

endmodule
