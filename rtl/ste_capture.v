// Capture port

module ste_capture (
  input          clock,
  input          reset_n,
  input          scan_en,
  input  [63:0]  data,
  input          valid,
  input          last,
  input          full,
  output         record_valid,
  output [127:0] record,
  output [31:0]  overflow_gray,
  output [31:0]  malformed_gray
);

  reg  [63:0] beat_data;
  reg         beat_valid;
  reg         beat_last;
  reg         first_beat;
  reg         beat_seen;
  reg  [63:0] first_data;
  reg         overflow_event;
  reg         malformed_event;
  reg  [31:0] overflow_binary;
  reg  [31:0] malformed_binary;
  reg  [31:0] overflow_count;
  reg  [31:0] malformed_count;
  wire        first_clock;

  // Capture registers with nothing in front of them
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_data  <= 64'd0;
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      beat_data  <= data;
      beat_valid <= valid;
      beat_last  <= last;
    end
  end

  // Classify the captured beat
  wire record_complete = beat_valid & beat_last & first_beat;
  wire record_overflow = record_complete & full;
  wire beat_malformed  = beat_valid & (beat_last ? (!first_beat & beat_seen) : first_beat);
  wire first_load      = beat_valid & !beat_last;

  // Track the first-beat flag. A last beat that is the first beat after
  // reset is the tail of a record cut by the reset, so it is dropped without
  // a malformed count.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_beat <= 1'b0;
      beat_seen  <= 1'b0;
    end else if (beat_valid) begin
      first_beat <= !beat_last;
      beat_seen  <= 1'b1;
    end
  end

  // Hold beat 0 of the record
  ste_clock_gate u_first_gate (
    .clock       (clock),
    .enable      (first_load),
    .scan_enable (scan_en),
    .gated_clock (first_clock)
  );

  always @(posedge first_clock or negedge reset_n) begin
    if (!reset_n) begin
      first_data <= 64'd0;
    end else begin
      first_data <= beat_data;
    end
  end

  // Register the drop events ahead of the counters
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      overflow_event  <= 1'b0;
      malformed_event <= 1'b0;
    end else begin
      overflow_event  <= record_overflow;
      malformed_event <= beat_malformed;
    end
  end

  // Count dropped records in binary and keep a Gray copy for core_clk
  wire [31:0] overflow_next  = overflow_binary + 32'd1;
  wire [31:0] malformed_next = malformed_binary + 32'd1;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      overflow_binary  <= 32'd0;
      overflow_count   <= 32'd0;
      malformed_binary <= 32'd0;
      malformed_count  <= 32'd0;
    end else begin
      if (overflow_event) begin
        overflow_binary <= overflow_next;
        overflow_count  <= overflow_next ^ (overflow_next >> 1);
      end
      if (malformed_event) begin
        malformed_binary <= malformed_next;
        malformed_count  <= malformed_next ^ (malformed_next >> 1);
      end
    end
  end

  // Hand the complete record to the FIFO
  assign record_valid   = record_complete & !full;
  assign record         = {first_data, beat_data};
  assign overflow_gray  = overflow_count;
  assign malformed_gray = malformed_count;

endmodule
