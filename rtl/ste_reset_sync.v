// Reset synchronizer

module ste_reset_sync (
  input  clock,
  input  async_reset_n,
  input  hold,
  input  scan_mode,
  output reset_n
);

  // Keep the clear inactive in scan shift
  wire clear_n = async_reset_n | scan_mode;

  reg stage1;
  reg stage2;

  // Assert at once and release two edges after the hold drops. The hold comes
  // from another clock and is synchronized by the same two flops.
  always @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= !hold;
      stage2 <= stage1;
    end
  end

  // Force the reset inactive in scan shift
  assign reset_n = stage2 | scan_mode;

endmodule
