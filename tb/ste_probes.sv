// Fakfak-STE merge and read-side probes

`timescale 1ns / 1ps

// Merge checks, bound into the merge

module ste_merge_checker (
  input          clock,
  input          reset_n,
  input  [1:0]   read_reset_n,
  input          hold,
  input          command_request,
  input          command_grant,
  input  [1:0]   candidate_valid,
  input  [11:0]  candidate_stamp,
  input  [1:0]   take,
  input  [5:0]   time_count,
  input  [1:0]   queue_filled,
  input  [1:0]   transport_valid,
  input          slot_valid,
  input          slot_command,
  input          slot_direction,
  input  [127:0] slot_record
);

  int waited = 0;
  logic [5:0] age_dn;
  logic [5:0] age_up;
  logic [1:0] expected;
  logic pin_before [2] = '{1'b1, 1'b1};
  logic queue_before [2] = '{1'b0, 1'b0};
  logic transport_before [2] = '{1'b0, 1'b0};

  initial
    ste_tb.probe_bound();

  // Check the slot choice, then age the waiting command
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      waited = 0;
    end else begin
      if (hold === 1'b0) begin
        if (command_request && command_grant && candidate_valid != 2'b00 && waited < ste_tb.COMMAND_WAIT_LIMIT)
          ste_tb.probe_failed($sformatf("merge: a command after %0d cycles took the slot from a waiting record", waited));
        if (command_request && !command_grant && candidate_valid == 2'b00)
          ste_tb.probe_failed("merge: a command was not granted a slot that no record wanted");
        if (command_grant) begin
          if (take != 2'b00)
            ste_tb.probe_failed("merge: a record was taken in the slot granted to a command");
        end else if (candidate_valid == 2'b11) begin
          age_dn = time_count - candidate_stamp[5:0];
          age_up = time_count - candidate_stamp[11:6];
          expected = (age_up > age_dn) ? 2'b10 : 2'b01;
          ste_tb.merge_pair(int'(age_dn), int'(age_up));
          if (take != expected)
            ste_tb.probe_failed($sformatf("merge: records %0d and %0d cycles old on ports 0 and 1, took %b",
                                          age_dn, age_up, take));
        end else if (take != candidate_valid)
          ste_tb.probe_failed($sformatf("merge: record on %b waiting, took %b", candidate_valid, take));
      end
      if (slot_valid && !slot_command)
        ste_tb.merge_record(int'(slot_direction), slot_record);

      if (command_request) begin
        if (command_grant) begin
          ste_tb.command_granted(waited);
          waited = 0;
        end else begin
          if (waited == ste_tb.COMMAND_WAIT_LIMIT)
            ste_tb.probe_failed($sformatf("merge: a command that waited %0d cycles did not take the slot", waited));
          waited++;
        end
      end
    end
  end

  // count the cycles between the port reset pin and the read side's reset
  always @(posedge clock) begin
    for (int p = 0; p < 2; p++)
      if (reset_n === 1'b1 && ste_tb.port_rst_n[p] === 1'b0 && read_reset_n[p] === 1'b1)
        ste_tb.window_cycle(p, take[p]);
  end

  // Sample the port's queue and transport register just after each edge, and report the sample
  // taken before the pin fell.
  always @(posedge clock) begin
    #(0.001);
    for (int p = 0; p < 2; p++) begin
      if (pin_before[p] && ste_tb.port_rst_n[p] === 1'b0)
        ste_tb.window_start(p, 1'b0, transport_before[p], queue_before[p], 1'b1);
      pin_before[p] = (ste_tb.port_rst_n[p] !== 1'b0);
      queue_before[p] = queue_filled[p];
      transport_before[p] = transport_valid[p];
    end
  end

endmodule

// FIFO read-side checks, bound into each FIFO

module ste_fifo_checker (
  input clock,
  input output_valid
);

  int port;
  logic pin_before = 1'b1;
  logic output_before = 1'b0;

  initial
    port = ste_tb.probe_port($sformatf("%m"));

  always @(posedge clock) begin
    #(0.001);
    if (pin_before && ste_tb.port_rst_n[port] === 1'b0)
      ste_tb.window_start(port, output_before, 1'b0, 1'b0, 1'b0);
    pin_before = (ste_tb.port_rst_n[port] !== 1'b0);
    output_before = output_valid;
  end

endmodule

// Core-edge monitor

// In zero-delay simulation a register on core_clk changes in the time step of a core edge. A
// change at any other time comes from an asynchronous clear, which only core_rst_n may give.
module ste_edge_checker (
  input          clock,
  input  [1151:0] state
);

  real last_edge = -1.0;

  always @(posedge clock)
    last_edge = $realtime;

  always @(state)
    if (ste_tb.core_rst_n === 1'b1 && ste_tb.settings_ready && $realtime != last_edge)
      ste_tb.off_edge($sformatf("%m"), $realtime - last_edge);

endmodule

// A renamed signal must stop the build rather than leave a checker on an undriven net.
`default_nettype none

bind ste_merge ste_merge_checker u_merge_checker (
  .clock           (clock),
  .reset_n         (reset_n),
  .read_reset_n    (port_clear_n),
  .hold            (hold),
  .command_request (command_request),
  .command_grant   (command_grant),
  .candidate_valid (candidate_valid),
  .candidate_stamp (candidate_stamp),
  .take            (take),
  .time_count      (time_count),
  .queue_filled    ({!port_queue[1].queue_empty, !port_queue[0].queue_empty}),
  .transport_valid (transport_valid),
  .slot_valid      (slot_valid_reg),
  .slot_command    (slot_command_reg),
  .slot_direction  (slot_direction_reg),
  .slot_record     (slot_record_reg)
);

bind ste_merge ste_edge_checker u_queue_edges (
  .clock (clock),
  .state ({candidate_valid, candidate_stamp, candidate_record, transport_valid, transport_stamp, transport_record,
           credit_return, records, port_queue[0].write_pointer, port_queue[0].read_pointer,
           port_queue[1].write_pointer, port_queue[1].read_pointer})
);

bind ste_cdc_fifo ste_fifo_checker u_fifo_checker (
  .clock        (read_clock),
  .output_valid (output_valid)
);

bind ste_cdc_fifo ste_edge_checker u_read_edges (
  .clock (read_clock),
  .state ({read_pointer, u_write_pointer_sync.stage1, u_write_pointer_sync.stage2, write_pointer_synced,
           stamp_pointer, stamps, output_valid, output_stamp, output_record, transport_valid_reg,
           transport_stamp_reg, transport_record_reg, credits})
);

bind ste_command ste_edge_checker u_status_edges (
  .clock (clock),
  .state ({dn_overflow_synced, up_overflow_synced, dn_malformed_synced, up_malformed_synced, dn_overflow,
           up_overflow, dn_malformed, up_malformed})
);

`default_nettype wire
