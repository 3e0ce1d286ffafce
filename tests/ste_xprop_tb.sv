// Unknown-state bench of the netlist
`timescale 1ns/1ps

module ste_xprop_tb #(
  parameter RULES = 64
);

  localparam integer RECOVERY_CYCLES = 540;
  localparam real MINIMUM_RESET = 48.0;
  localparam [7:0] REVISION = 8'h04;

  string report_name;
  string netlist_name;
  integer report;
  integer beat;
  integer failures;
  string names [0:17];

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

  // Leave host_out_ready undriven on request, to show that the input check acts
  reg float_ready = 1'b0;
  wire host_out_ready_pin = float_ready ? 1'bz : host_out_ready;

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
    .host_out_ready (host_out_ready_pin),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run every clock, the forwarded ones 300 ppm fast and 0.5% slow
  always #4.0 core_clk = ~core_clk;
  always #3.9988 dn_fclk = ~dn_fclk;
  always #4.02 up_fclk = ~up_fclk;
  always #20.0 scan_clk = ~scan_clk;

  // Watch every input at the pins from the first step on
  wire [222:0] inputs = {core_clk, core_rst_n, dn_fclk, dn_data, dn_valid, dn_last, dn_rst_n, up_fclk, up_data,
                         up_valid, up_last, up_rst_n, host_in_data, host_in_valid, host_out_ready_pin, scan_clk,
                         scan_mode, scan_en, scan_in};
  integer input_misses = 0;
  real input_first_miss = 0.0;

  // Name the inputs that are unknown
  function string unknown_inputs;
    string names;
    begin
      names = "";
      if ($isunknown({core_clk, core_rst_n})) names = {names, " core_clk/core_rst_n"};
      if ($isunknown({dn_fclk, dn_data, dn_valid, dn_last, dn_rst_n})) names = {names, " dn port"};
      if ($isunknown({up_fclk, up_data, up_valid, up_last, up_rst_n})) names = {names, " up port"};
      if ($isunknown({host_in_data, host_in_valid})) names = {names, " host_in"};
      if ($isunknown(host_out_ready_pin)) names = {names, " host_out_ready"};
      if ($isunknown({scan_clk, scan_mode, scan_en, scan_in})) names = {names, " scan"};
      unknown_inputs = names;
    end
  endfunction

  always @(inputs) begin
    if ($realtime > 0.0 && $isunknown(inputs)) begin
      if (input_misses == 0) begin
        input_first_miss = $realtime;
        $display("xprop: input unknown at %0.3f ns:%0s", $realtime, unknown_inputs());
      end
      input_misses = input_misses + 1;
    end
  end

  // Watch the control outputs once a reset of the minimum length has acted
  reg window = 1'b0;
  wire [17:0] controls = {host_in_ready, host_out_valid, scan_out};
  integer control_misses = 0;
  real control_first_miss = 0.0;
  reg [17:0] control_first_value;
  real known_time [0:17];
  integer index;

  initial begin
    for (index = 0; index < 18; index = index + 1) begin
      known_time[index] = -1.0;
    end
  end

  // Count unknown control outputs inside the window
  task check_controls;
    begin
      if (window && $isunknown(controls)) begin
        if (control_misses == 0) begin
          control_first_miss = $realtime;
          control_first_value = controls;
          $display("xprop: control output unknown at %0.3f ns: host_in_ready %b, host_out_valid %b, scan_out %b",
                   $realtime, host_in_ready, host_out_valid, scan_out);
        end
        control_misses = control_misses + 1;
      end
    end
  endtask

  integer output_index;

  always @(controls) begin
    check_controls;
    for (output_index = 0; output_index < 18; output_index = output_index + 1) begin
      if (known_time[output_index] < 0.0 && controls[output_index] !== 1'bx && controls[output_index] !== 1'bz) begin
        known_time[output_index] = $realtime;
      end
    end
  end

  // Sample the outputs in mid-cycle, and the data of every valid response beat
  integer data_misses = 0;
  reg [63:0] response_beats [0:63];
  integer response_count = 0;

  always @(negedge core_clk) begin
    check_controls;
    if (window && host_out_valid === 1'b1 && host_out_ready_pin === 1'b1) begin
      if ($isunknown(host_out_data)) begin
        if (data_misses == 0) begin
          $display("xprop: response beat with unknown data at %0.3f ns: %h", $realtime, host_out_data);
        end
        data_misses = data_misses + 1;
      end
      if (response_count < 64) begin
        response_beats[response_count] = host_out_data;
      end
      response_count = response_count + 1;
    end
  end

  // Stall the response stream now and then, changing ready after the edge
  integer stall_step = 0;
  always @(posedge core_clk) begin
    #1.0;
    stall_step = stall_step + 1;
    host_out_ready = (stall_step % 5) != 3;
  end

  // Send one beat on the host link and wait until it is taken
  task host_send(input [63:0] beat);
    reg ready_seen;
    integer cycles;
    begin
      @(negedge core_clk);
      host_in_data = beat;
      host_in_valid = 1'b1;
      ready_seen = host_in_ready;
      cycles = 0;
      @(posedge core_clk);
      while (ready_seen !== 1'b1 && cycles < 100) begin
        @(negedge core_clk);
        ready_seen = host_in_ready;
        cycles = cycles + 1;
        @(posedge core_clk);
      end
      if (ready_seen !== 1'b1) begin
        fail_run($sformatf("command beat %h not taken in 100 cycles", beat));
      end
      @(negedge core_clk);
      host_in_valid = 1'b0;
      host_in_data = 64'd0;
    end
  endtask

  // Send a record of two beats on one port
  task send_record(input integer port, input [127:0] record);
    begin
      if (port == 0) begin
        @(posedge dn_fclk);
        #1.4;
        {dn_data, dn_valid, dn_last} = {record[127:64], 1'b1, 1'b0};
        @(posedge dn_fclk);
        #1.4;
        {dn_data, dn_valid, dn_last} = {record[63:0], 1'b1, 1'b1};
        @(posedge dn_fclk);
        #1.4;
        {dn_data, dn_valid, dn_last} = {64'd0, 1'b0, 1'b0};
      end else begin
        @(posedge up_fclk);
        #1.4;
        {up_data, up_valid, up_last} = {record[127:64], 1'b1, 1'b0};
        @(posedge up_fclk);
        #1.4;
        {up_data, up_valid, up_last} = {record[63:0], 1'b1, 1'b1};
        @(posedge up_fclk);
        #1.4;
        {up_data, up_valid, up_last} = {64'd0, 1'b0, 1'b0};
      end
    end
  endtask

  // Wait for a number of response beats
  task wait_responses(input integer count);
    integer cycles;
    begin
      cycles = 0;
      while (response_count < count && cycles < 300) begin
        @(posedge core_clk);
        cycles = cycles + 1;
      end
      if (response_count < count) begin
        fail_run($sformatf("%0d response beats after 300 cycles, %0d expected", response_count, count));
      end
    end
  endtask

  // Write what was seen, once
  reg summary_written = 1'b0;

  task write_summary;
    begin
      if (!summary_written && report != 0) begin
        summary_written = 1'b1;
        $fdisplay(report, "Unknown states at the outputs of the netlist after reset");
        $fdisplay(report, "");
        $fdisplay(report, "netlist: %0s", netlist_name);
        $fdisplay(report, "window: from %0.1f ns, after the minimum reset length, to %0.1f ns", MINIMUM_RESET, $realtime);
        $fdisplay(report, "run: resets for 200 ns, idle for %0d core cycles, 8 status reads, a rule write, a profile write,", RECOVERY_CYCLES);
        $fdisplay(report, "two counter reads and one record on each port, with every clock running");
        $fdisplay(report, "");
        $fdisplay(report, "| output | known from ns |");
        $fdisplay(report, "| --- | --- |");
        for (index = 17; index >= 0; index = index - 1) begin
          if (known_time[index] < 0.0) begin
            $fdisplay(report, "| %0s | never |", names[index]);
          end else begin
            $fdisplay(report, "| %0s | %0.3f |", names[index], known_time[index]);
          end
        end
        $fdisplay(report, "");
        $fdisplay(report, "| check | events |");
        $fdisplay(report, "| --- | --- |");
        $fdisplay(report, "| inputs unknown after time 0 | %0d |", input_misses);
        $fdisplay(report, "| control outputs unknown in the window | %0d |", control_misses);
        $fdisplay(report, "| response beats with unknown data | %0d |", data_misses);
        $fdisplay(report, "| response beats taken | %0d |", response_count);
        $display("xprop: %0d input, %0d control output and %0d response data events, %0d response beats",
                 input_misses, control_misses, data_misses, response_count);
        if (control_misses != 0) begin
          $fdisplay(report, "");
          $fdisplay(report, "first control miss at %0.3f ns: host_in_ready %b, host_out_valid %b, scan_out %b",
                    control_first_miss, control_first_value[17], control_first_value[16], control_first_value[15:0]);
        end
        if (input_misses != 0) begin
          $fdisplay(report, "first input miss at %0.3f ns", input_first_miss);
        end
      end
    end
  endtask

  // Stop on a fault that ends the run early
  task fail_run(input string reason);
    begin
      $display("xprop: FAIL: %0s", reason);
      if (report != 0) begin
        write_summary;
        $fdisplay(report, "");
        $fdisplay(report, "result: FAIL (%0s)", reason);
        $fclose(report);
      end
      $display("XPROP FAIL");
      $error("xprop check failed");
      $finish;
    end
  endtask

  // Give up on a hung run
  initial begin
    #1000000.0;
    fail_run("watchdog expired at 1 ms");
  end

  initial begin
    report = 0;
    float_ready = $test$plusargs("float_host_out_ready");
    if (!$value$plusargs("netlist=%s", netlist_name)) netlist_name = "unnamed";
    if (!$value$plusargs("report=%s", report_name)) begin
      $display("xprop: FAIL: no +report=FILE given");
      $display("XPROP FAIL");
      $error("xprop check failed");
      $finish;
    end
    report = $fopen(report_name, "w");
    if (report == 0) begin
      $display("xprop: FAIL: cannot write %0s", report_name);
      $display("XPROP FAIL");
      $error("xprop check failed");
      $finish;
    end
    names[17] = "host_in_ready";
    names[16] = "host_out_valid";
    for (index = 0; index < 16; index = index + 1) begin
      names[index] = $sformatf("scan_out[%0d]", index);
    end

    // Hold every reset with all clocks running
    $display("xprop: %0s, resets asserted, every clock running", netlist_name);
    #(MINIMUM_RESET);
    window = 1'b1;
    check_controls;
    #(200.0 - MINIMUM_RESET);

    // Release the resets one by one, apart from any clock edge
    core_rst_n = 1'b1;
    #31.3;
    dn_rst_n = 1'b1;
    #32.1;
    up_rst_n = 1'b1;
    $display("xprop: resets released, idle for %0d core cycles", RECOVERY_CYCLES);
    repeat (RECOVERY_CYCLES) @(posedge core_clk);

    // Read every status register
    $display("xprop: status reads");
    for (beat = 0; beat < 8; beat = beat + 1) begin
      host_send({8'h04, 52'd0, beat[3:0]});
    end
    wait_responses(16);

    // Write a rule and a profile, then read a bin with clear
    $display("xprop: rule write, profile write, counter read with clear");
    host_send({8'h01, 9'd0, 7'd3, 7'd0, 1'b1, 32'd0});
    host_send(64'h8000_0000_0000_0000);
    host_send(64'hFE00_0000_0000_0000);
    host_send({8'h02, 14'd0, 2'd1, 15'd0, 25'h000_0069});
    host_send({8'h03, 14'd0, 2'd1, 7'd0, 1'b1, 23'd0, 9'd17});
    wait_responses(19);

    // Send one record on each port and read its bin
    $display("xprop: one record on each port");
    send_record(0, {32'h4000_0001, 32'h0100_110F, 32'h1000_0040, 32'h0000_2000});
    send_record(1, {32'h4000_0002, 32'h0200_120F, 32'h2000_0080, 32'h0000_2010});
    repeat (40) @(posedge core_clk);
    host_send({8'h03, 14'd0, 2'd1, 7'd0, 1'b0, 23'd0, 9'd209});
    wait_responses(22);
    repeat (20) @(posedge core_clk);

    // Report
    write_summary;
    failures = input_misses + control_misses + data_misses;
    if (failures != 0) begin
      fail_run($sformatf("%0d unknown events", failures));
    end

    // The status reads return zero counts and the identity
    if (response_beats[14] !== {8'h84, 52'd0, 4'd7} || response_beats[15][15:0] !== {REVISION, RULES[7:0]}) begin
      fail_run($sformatf("identity read gave %h %h", response_beats[14], response_beats[15]));
    end
    if (response_beats[17] !== 64'd0 || response_beats[18] !== 64'h0000_0000_FFFF_0000) begin
      fail_run($sformatf("read with clear of bin 17 gave %h %h", response_beats[17], response_beats[18]));
    end
    $fdisplay(report, "");
    $fdisplay(report, "result: PASS");
    $fclose(report);
    $display("XPROP PASS");
    $finish;
  end

endmodule
