// Scan shift bench of the stitched netlist
`timescale 1ns/1ps

module ste_scan_tb;

  // Take the chain lengths and inversions traced from the netlist
  `include "chains.svh"

  localparam integer CHAINS = 16;
  localparam integer MOST_BITS = 4096;

  string report_name;
  string netlist_name;
  integer report;
  integer pattern_bits;
  integer seed;

  reg core_clk = 1'b0;
  reg dn_fclk = 1'b0;
  reg up_fclk = 1'b0;
  reg scan_clk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  wire host_in_ready;
  wire [63:0] host_out_data;
  wire host_out_valid;

  // Hold every reset pin low through the whole shift
  ste dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b0),
    .dn_fclk        (dn_fclk),
    .dn_data        (64'd0),
    .dn_valid       (1'b0),
    .dn_last        (1'b0),
    .dn_rst_n       (1'b0),
    .up_fclk        (up_fclk),
    .up_data        (64'd0),
    .up_valid       (1'b0),
    .up_last        (1'b0),
    .up_rst_n       (1'b0),
    .host_in_data   (64'd0),
    .host_in_valid  (1'b0),
    .host_in_ready  (host_in_ready),
    .host_out_data  (host_out_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (1'b0),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Keep the functional clocks running, which the clock muxes must block
  always #4.0 core_clk = ~core_clk;
  always #3.9988 dn_fclk = ~dn_fclk;
  always #4.02 up_fclk = ~up_fclk;

  // Shift at 25 MHz
  always #20.0 scan_clk = ~scan_clk;

  reg pattern [0:CHAINS-1][0:MOST_BITS-1];
  integer first_known [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  integer chain;
  integer step;
  integer steps;
  integer longest;
  integer failures;
  integer draw;
  reg expected;

  // Give up on a hung run
  initial begin
    #1000000.0;
    $display("scan: FAIL: watchdog expired at 1 ms");
    $display("SCAN FAIL");
    $error("scan check failed");
    $finish;
  end

  initial begin
    if (!$value$plusargs("pattern_bits=%d", pattern_bits)) pattern_bits = 256;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("netlist=%s", netlist_name)) netlist_name = "unnamed";
    if (!$value$plusargs("report=%s", report_name)) begin
      $display("scan: FAIL: no +report=FILE given");
      $display("SCAN FAIL");
      $error("scan check failed");
      $finish;
    end

    // Draw a pattern for each chain, led by a flush of 0011
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      first_known[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    steps = longest + pattern_bits;
    if (steps > MOST_BITS) begin
      $display("scan: FAIL: %0d shift cycles needed, the bench holds %0d", steps, MOST_BITS);
      $display("SCAN FAIL");
      $error("scan check failed");
      $finish;
    end
    draw = $urandom(seed);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (step = 0; step < steps; step = step + 1) begin
        pattern[chain][step] = step < 8 ? step[1] : $urandom & 1;
      end
    end

    // Shift: sample each output in mid-cycle, then drive the next bit
    $display("scan: %0s, scan_mode and scan_en high, every reset pin low, %0d shift cycles", netlist_name, steps);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (step = 1; step <= steps; step = step + 1) begin
      @(negedge scan_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (first_known[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)) begin
          first_known[chain] = step;
        end
        if (step >= CHAIN_LENGTH[chain]) begin
          expected = pattern[chain][step - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain][0];
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = step;
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
        if (step < steps) begin
          scan_in[chain] = pattern[chain][step];
        end
      end
      if (step % 500 == 0) begin
        $display("scan: %0d of %0d shift cycles", step, steps);
      end
    end

    // Judge each chain: the first known bit comes out after exactly its length, and every bit after it matches
    report = $fopen(report_name, "w");
    if (report == 0) begin
      $display("scan: FAIL: cannot write %0s", report_name);
      $display("SCAN FAIL");
      $error("scan check failed");
      $finish;
    end
    $fdisplay(report, "| chain | length | first known bit after | bits compared | mismatches | result |");
    $fdisplay(report, "| --- | --- | --- | --- | --- | --- |");
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (first_known[chain] != CHAIN_LENGTH[chain] || mismatches[chain] != 0) begin
        failures = failures + 1;
        $display("scan: chain %0d fails: length %0d, first known bit after %0d cycles, %0d of %0d bits wrong, first at cycle %0d",
                 chain, CHAIN_LENGTH[chain], first_known[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
      end
      $fdisplay(report, "| %0d | %0d | %0d | %0d | %0d | %s |", chain, CHAIN_LENGTH[chain], first_known[chain],
                compared[chain], mismatches[chain],
                first_known[chain] == CHAIN_LENGTH[chain] && mismatches[chain] == 0 ? "pass" : "FAIL");
    end
    $fclose(report);
    if (failures != 0) begin
      $display("scan: %0d of %0d chains fail", failures, CHAINS);
      $display("SCAN FAIL");
      $error("scan check failed");
      $finish;
    end
    $display("scan: every chain shifts its pattern intact");
    $display("SCAN PASS");
    $finish;
  end

endmodule
