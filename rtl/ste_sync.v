// Multi-stage synchronizer

module ste_sync #(
  parameter WIDTH  = 1,
  parameter STAGES = 2
) (
  input              clock,
  input              reset_n,
  input              scan_mode,
  input  [WIDTH-1:0] data_in,
  output [WIDTH-1:0] data_out
);

  // Keep the clear inactive in scan shift, because these flops sit in the
  // chains and the reset pins are not controlled on the tester.
  wire clear_n = reset_n | scan_mode;

  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  // Sample and settle
  always @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= {WIDTH{1'b0}};
      stage2 <= {WIDTH{1'b0}};
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  // Add a third stage where a source can clear while the reader is not yet in reset
  generate
    if (STAGES == 3) begin : third
      reg [WIDTH-1:0] stage3;

      always @(posedge clock or negedge clear_n) begin
        if (!clear_n) begin
          stage3 <= {WIDTH{1'b0}};
        end else begin
          stage3 <= stage2;
        end
      end

      assign data_out = stage3;
    end else begin : second
      assign data_out = stage2;
    end
  endgenerate

endmodule
