// Fakfak-STE SRAM access and rule data probes

`timescale 1ns / 1ps

// The top-level testbench takes the faults. The update unit's own bench, which has no classifier,
// takes them in a function of the same name.
`ifdef UPDATE_UNIT_BENCH
`define PROBE_HOST ste_update_tb
`else
`define PROBE_HOST ste_tb
`endif

// Counter SRAM access, bound into each update unit

// The checker keeps its own list of the slots in flight and derives from it, for every cycle, the
// enable and address that each SRAM port must show. A slot that leaves C7 at edge t is read at edge
// t + 1 and written at edge t + 4, so the three slots ahead of a read are those of edges t - 1 to
// t - 3, and the last of them writes at the edge of the read.
module ste_update_access_checker (
  input        clock,
  input        reset_n,
  input        c7_valid,
  input        c7_read,
  input        c7_latency_valid,
  input  [8:0] c7_bin,
  input  [3:0] port_a_select,
  input  [3:0] port_a_read,
  input  [35:0] port_a_address,
  input  [3:0] port_b_select,
  input  [3:0] port_b_write,
  input  [35:0] port_b_address
);

  localparam int COUNT = 0;
  localparam int LATENCY = 1;
  localparam int WALK_BINS = 512;
  localparam int WRITE_DISTANCE = 4;
  localparam longint REPORT_CYCLES = 10000;

  typedef struct packed {
    logic [63:0] cycle;
    logic [8:0] bin;
    logic [1:0] member;
    logic read;
  } slot_t;

  slot_t in_flight[$];
  string unit;
  longint cycle = 0;
  int walk_next = 0;

  // Counts per half, read by the unit bench and printed as the run goes
  longint slots [2] = '{0, 0};
  longint reads [2] = '{0, 0};
  longint skipped [2] = '{0, 0};
  longint writes [2] = '{0, 0};
  longint walk_writes = 0;
  longint walks = 0;
  longint faults = 0;
  longint wrong_enables [2][2] = '{'{0, 0}, '{0, 0}};

  initial
    unit = $sformatf("%m");

  function automatic string half_name(int half);
    return (half == COUNT) ? "count half" : "latency half";
  endfunction

  function automatic int half_of(int sram);
    return (sram >= 2) ? COUNT : LATENCY;
  endfunction

  function automatic void fault(string message);
    faults++;
    `PROBE_HOST.probe_failed($sformatf("update access: %0s: cycle %0d: %0s", unit, cycle, message));
  endfunction

  // Print the counts of one unit
  function automatic void report();
    for (int half = COUNT; half <= LATENCY; half++)
      $display("update access: %0s: %0d cycles, %0d walk writes, %0s %0d slots, %0d reads, %0d skipped, %0d writes",
               unit, cycle, walk_writes, half_name(half), slots[half], reads[half], skipped[half], writes[half]);
  endfunction

  // Find the slot that left C7 a given number of edges ago
  function automatic int slot_at(int distance);
    for (int i = 0; i < in_flight.size(); i++)
      if (in_flight[i].cycle == cycle - distance)
        return i;
    return -1;
  endfunction

  // Compare one SRAM port with the rule
  function automatic void check_port(int sram, string port, logic select, logic enable, logic [8:0] address,
                                     logic wanted, logic [8:0] wanted_address, string reason);
    if (select !== wanted) begin
      wrong_enables[half_of(sram)][(port == "A") ? 0 : 1]++;
      fault($sformatf("SRAM %0d (%0s) port %0s enable %b, the rule says %0d (%0s)", sram, half_name(half_of(sram)),
                      port, select, wanted, reason));
    end else if (wanted && enable !== 1'b1)
      fault($sformatf("SRAM %0d port %0s selected with its %0s enable at %b", sram, port,
                      (port == "A") ? "read" : "write", enable));
    else if (wanted && address !== wanted_address)
      fault($sformatf("SRAM %0d port %0s at bin %03h, the rule says bin %03h", sram, port, address,
                      wanted_address));
  endfunction

  always @(posedge clock) begin
    slot_t slot;
    int index;
    logic walking;
    logic read_wanted [2];
    logic write_wanted [2];
    string read_reason [2];
    string write_reason [2];
    logic [8:0] read_bin;
    logic [8:0] write_bin;

    if (reset_n !== 1'b1) begin
      in_flight.delete();
      walk_next = 0;
    end else begin
      cycle++;

      // Forget slots whose write has gone
      while (in_flight.size() > 0 && in_flight[0].cycle + WRITE_DISTANCE < cycle)
        void'(in_flight.pop_front());

      // Port B: the walk writes both halves, a slot writes the halves it belongs to
      walking = walk_next < WALK_BINS;
      index = slot_at(WRITE_DISTANCE);
      write_bin = walking ? 9'(walk_next) : ((index >= 0) ? in_flight[index].bin : 9'd0);
      for (int half = COUNT; half <= LATENCY; half++) begin
        if (walking) begin
          write_wanted[half] = 1'b1;
          write_reason[half] = $sformatf("walk write %0d", walk_next);
        end else if (index < 0) begin
          write_wanted[half] = 1'b0;
          write_reason[half] = "no slot 3 cycles ahead of the read";
        end else begin
          write_wanted[half] = in_flight[index].member[half];
          write_reason[half] = $sformatf("%0s of bin %03h", in_flight[index].read ? "counter read"
                                         : (in_flight[index].member[LATENCY] ? "record with a latency"
                                         : "record without a latency"), in_flight[index].bin);
        end
      end

      // Port A: the slot at C8 reads a half unless one of the three slots ahead of it there has its bin
      index = slot_at(1);
      read_bin = (index >= 0) ? in_flight[index].bin : 9'd0;
      for (int half = COUNT; half <= LATENCY; half++) begin
        read_wanted[half] = 1'b0;
        read_reason[half] = "no slot at C8";
        if (index >= 0 && in_flight[index].member[half]) begin
          read_wanted[half] = 1'b1;
          read_reason[half] = $sformatf("bin %03h, none ahead in this half", read_bin);
          // Look from the farthest, so that the reason names the nearest match
          for (int ahead = 3; ahead >= 1; ahead--) begin
            int other;
            other = slot_at(1 + ahead);
            if (other >= 0 && in_flight[other].member[half] && in_flight[other].bin == read_bin) begin
              read_wanted[half] = 1'b0;
              read_reason[half] = $sformatf("bin %03h, %0d slot%0s ahead in this half", read_bin, ahead,
                                            (ahead == 1) ? "" : "s");
            end
          end
        end else if (index >= 0) begin
          read_reason[half] = $sformatf("record of bin %03h without a latency", read_bin);
        end
      end

      for (int sram = 0; sram < 4; sram++) begin
        check_port(sram, "A", port_a_select[sram], port_a_read[sram], port_a_address[9 * sram +: 9],
                   read_wanted[half_of(sram)], read_bin, read_reason[half_of(sram)]);
        check_port(sram, "B", port_b_select[sram], port_b_write[sram], port_b_address[9 * sram +: 9],
                   write_wanted[half_of(sram)], write_bin, write_reason[half_of(sram)]);
      end

      // Count the accesses of each half once
      index = slot_at(1);
      for (int half = COUNT; half <= LATENCY; half++) begin
        if (index >= 0 && in_flight[index].member[half]) begin
          slots[half]++;
          if (read_wanted[half])
            reads[half]++;
          else
            skipped[half]++;
        end
        if (write_wanted[half] && !walking)
          writes[half]++;
      end
      if (walking) begin
        walk_writes++;
        walk_next++;
        if (walk_next == WALK_BINS)
          walks++;
      end

      // Take the slot that leaves C7 at this edge
      if (c7_valid === 1'b1) begin
        if (walking)
          fault($sformatf("slot of bin %03h at C7 during walk write %0d", c7_bin, walk_next - 1));
        else if ($isunknown({c7_read, c7_latency_valid, c7_bin}))
          fault("slot at C7 with unknown read, latency or bin");
        slot.cycle = 64'(cycle);
        slot.bin = c7_bin;
        slot.member[COUNT] = 1'b1;
        slot.member[LATENCY] = c7_read | c7_latency_valid;
        slot.read = c7_read;
        if (!walking)
          in_flight.push_back(slot);
      end else if (c7_valid !== 1'b0) begin
        fault("c7_valid unknown");
      end

      if (cycle % REPORT_CYCLES == 0)
        report();
    end
  end

endmodule

// Rule data, bound into the classifier

// Outside a rule write the rule value and mask operands must stay at zero, so that records do not
// toggle the data inputs of the rule flops. A rule write is a command slot with opcode 0x01, and
// carries the value and mask in slot_record[127:64] and slot_record[63:0].
module ste_rule_data_checker (
  input         clock,
  input         reset_n,
  input         slot_valid,
  input         slot_command,
  input  [63:0] slot_header,
  input  [127:0] slot_record,
  input  [63:0] rule_ones,
  input  [63:0] rule_zeros
);

  localparam logic [7:0] RULE_WRITE = 8'h01;
  localparam longint REPORT_CYCLES = 10000;

  longint cycles = 0;
  longint rule_writes = 0;
  longint records_held = 0;
  longint faults = 0;
  string unit;

  initial
    unit = $sformatf("%m");

  function automatic void fault(string message);
    faults++;
    `PROBE_HOST.probe_failed($sformatf("rule data: cycle %0d: %s", cycles, message));
  endfunction

  always @(posedge clock) begin
    logic write;
    logic [63:0] value;
    logic [63:0] mask;
    logic [63:0] wanted_ones;
    logic [63:0] wanted_zeros;

    if (reset_n === 1'b1) begin
      cycles++;
      if ($isunknown({slot_valid, slot_command}) || (slot_valid && slot_command && $isunknown(slot_header[63:56])))
        fault("slot valid, command or opcode unknown");
      write = slot_valid === 1'b1 && slot_command === 1'b1 && slot_header[63:56] === RULE_WRITE;
      value = slot_record[127:64];
      mask = slot_record[63:0];
      wanted_ones = write ? (value & mask) : 64'd0;
      wanted_zeros = write ? (~value & mask) : 64'd0;

      // Check the operands against the slot
      if (rule_ones !== wanted_ones || rule_zeros !== wanted_zeros) begin
        if (write)
          fault($sformatf("rule write of rule %0d carries ones %016h and zeros %016h, where value %016h and mask %016h give %016h and %016h",
                          slot_header[46:40], rule_ones, rule_zeros, value, mask, wanted_ones, wanted_zeros));
        else
          fault($sformatf("ones %016h and zeros %016h outside a rule write (%0s)", rule_ones, rule_zeros,
                          slot_valid !== 1'b1 ? "no slot" : (slot_command === 1'b1 ? "other command" : "record")));
      end

      if (write)
        rule_writes++;
      // Count the records whose mask word would have reached the rule flops
      if (slot_valid === 1'b1 && slot_command === 1'b0 && mask != 64'd0)
        records_held++;

      // Report, and fail a run that never wrote a rule, since half of the check then went untried
      if (cycles % REPORT_CYCLES == 0) begin
        $display("rule data: %0s: %0d cycles, %0d rule writes carried their rule, %0d records held off it",
                 unit, cycles, rule_writes, records_held);
        if (rule_writes == 0)
          fault($sformatf("no rule write in %0d cycles", cycles));
      end
    end
  end

endmodule

// A renamed signal must stop the build rather than leave a checker on an undriven net.
`default_nettype none

bind ste_update ste_update_access_checker u_access_checker (
  .clock            (clock),
  .reset_n          (reset_n),
  .c7_valid         (c7_valid),
  .c7_read          (c7_read),
  .c7_latency_valid (c7_latency_valid),
  .c7_bin           (c7_bin),
  .port_a_select    ({u_sram3.u_macro.A_MEN, u_sram2.u_macro.A_MEN, u_sram1.u_macro.A_MEN, u_sram0.u_macro.A_MEN}),
  .port_a_read      ({u_sram3.u_macro.A_REN, u_sram2.u_macro.A_REN, u_sram1.u_macro.A_REN, u_sram0.u_macro.A_REN}),
  .port_a_address   ({u_sram3.u_macro.A_ADDR, u_sram2.u_macro.A_ADDR, u_sram1.u_macro.A_ADDR, u_sram0.u_macro.A_ADDR}),
  .port_b_select    ({u_sram3.u_macro.B_MEN, u_sram2.u_macro.B_MEN, u_sram1.u_macro.B_MEN, u_sram0.u_macro.B_MEN}),
  .port_b_write     ({u_sram3.u_macro.B_WEN, u_sram2.u_macro.B_WEN, u_sram1.u_macro.B_WEN, u_sram0.u_macro.B_WEN}),
  .port_b_address   ({u_sram3.u_macro.B_ADDR, u_sram2.u_macro.B_ADDR, u_sram1.u_macro.B_ADDR, u_sram0.u_macro.B_ADDR})
);

`ifndef UPDATE_UNIT_BENCH
bind ste_classifier ste_rule_data_checker u_rule_data_checker (
  .clock        (clock),
  .reset_n      (reset_n),
  .slot_valid   (slot_valid),
  .slot_command (slot_command),
  .slot_header  (slot_header),
  .slot_record  (slot_record),
  .rule_ones    (rule_ones),
  .rule_zeros   (rule_zeros)
);
`endif

`default_nettype wire
