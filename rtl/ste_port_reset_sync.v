// Port reset synchronizer for the core side

module ste_port_reset_sync (
  input  clock,
  input  core_reset_n,
  input  port_reset_n,
  input  scan_mode,
  output reset_n
);

  // Keep the clears inactive in scan shift
  wire catch_clear_n = (core_reset_n & port_reset_n) | scan_mode;
  wire sync_clear_n  = core_reset_n | scan_mode;

  reg stage1;
  reg stage2;
  reg stage3;

  // Catch the port reset at once
  // The first flop holds even a short pulse until the next core edge, and the two after it assert as well as
  // release the output at a core edge, so the core-side logic of the port only changes at its own clock.
  always @(posedge clock or negedge catch_clear_n) begin
    if (!catch_clear_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  // Sample and settle
  always @(posedge clock or negedge sync_clear_n) begin
    if (!sync_clear_n) begin
      stage2 <= 1'b0;
      stage3 <= 1'b0;
    end else begin
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  // Force the reset inactive in scan shift
  assign reset_n = stage3 | scan_mode;

endmodule
