// Clock-crossing record FIFO

module ste_cdc_fifo (
  input          write_clock,
  input          write_reset_n,
  input          write_valid,
  input  [127:0] write_record,
  output         write_full,
  input          read_clock,
  input          read_reset_n,
  input          read_clear_n,
  input  [5:0]   arrival_time,
  output         transport_valid,
  output [127:0] transport_record,
  output [5:0]   transport_stamp,
  input          credit_return,
  input          scan_mode,
  input          scan_en
);

  // Convert a Gray pointer to binary
  function [3:0] gray_to_binary;
    input [3:0] gray;
    begin
      gray_to_binary[3] = gray[3];
      gray_to_binary[2] = gray[3] ^ gray[2];
      gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
      gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
    end
  endfunction

  // Convert a binary pointer to Gray
  function [3:0] binary_to_gray;
    input [3:0] binary;
    begin
      binary_to_gray = binary ^ (binary >> 1);
    end
  endfunction

  reg  [3:0]    write_pointer;
  wire [3:0]    read_pointer_synced;
  wire [1023:0] storage;
  reg  [3:0]    read_pointer;
  wire [3:0]    write_pointer_synced;
  reg  [3:0]    stamp_pointer;
  wire [47:0]   stamps;
  reg           output_valid;
  reg  [127:0]  output_record;
  reg  [5:0]    output_stamp;
  wire          output_clock;
  reg           transport_valid_reg;
  reg  [127:0]  transport_record_reg;
  reg  [5:0]    transport_stamp_reg;
  reg  [2:0]    credits;

  // Write side, on the forwarded clock

  wire [3:0] write_binary = gray_to_binary(write_pointer);
  wire [3:0] write_next   = write_binary + 4'd1;

  // Compare against the read pointer brought into this clock
  assign write_full = (write_pointer == {~read_pointer_synced[3:2], read_pointer_synced[1:0]});

  ste_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clock     (write_clock),
    .reset_n   (write_reset_n),
    .scan_mode (scan_mode),
    .data_in   (read_pointer),
    .data_out  (read_pointer_synced)
  );

  // Advance the write pointer
  always @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= 4'd0;
    end else if (write_valid) begin
      write_pointer <= binary_to_gray(write_next);
    end
  end

  // Store records in gated entries
  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : storage_entry
      wire        entry_clock;
      reg [127:0] word;

      ste_clock_gate u_gate (
        .clock       (write_clock),
        .enable      (write_valid & (write_binary[2:0] == entry)),
        .scan_enable (scan_en),
        .gated_clock (entry_clock)
      );

      // Leave the words without a reset
      // A port reset clears the write side at once and the read side up to three core edges later. A word that
      // the read side has seen as written must keep its record until then.
      always @(posedge entry_clock) begin
        word <= write_record;
      end

      assign storage[entry*128 +: 128] = word;
    end
  endgenerate

  // Read side, on core_clk

  // Take the write pointer through three stages
  // The write side's clear can move the pointer to zero up to three core edges before the read side is in reset.
  // One stage more than the read side's reset synchronizer keeps a cleared or half-cleared pointer from read logic.
  ste_sync #(
    .WIDTH  (4),
    .STAGES (3)
  ) u_write_pointer_sync (
    .clock     (read_clock),
    .reset_n   (read_clear_n),
    .scan_mode (scan_mode),
    .data_in   (write_pointer),
    .data_out  (write_pointer_synced)
  );

  wire [3:0] write_visible  = gray_to_binary(write_pointer_synced);
  wire [3:0] read_binary    = gray_to_binary(read_pointer);
  wire [3:0] read_next      = read_binary + 4'd1;
  wire       fifo_empty     = (read_pointer == write_pointer_synced);
  wire       transport_load = output_valid & (credits != 3'd0);
  wire       output_load    = !fifo_empty & (!output_valid | transport_load) & read_clear_n;

  // Stamp each record as it becomes visible
  wire stamp_take = (stamp_pointer != write_visible);

  always @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      stamp_pointer <= 4'd0;
    end else if (!read_clear_n) begin
      stamp_pointer <= 4'd0;
    end else if (stamp_take) begin
      stamp_pointer <= stamp_pointer + 4'd1;
    end
  end

  genvar stamp_entry;
  generate
    for (stamp_entry = 0; stamp_entry < 8; stamp_entry = stamp_entry + 1) begin : stamp_slot
      reg [5:0] stamp;

      always @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
          stamp <= 6'd0;
        end else if (stamp_take & (stamp_pointer[2:0] == stamp_entry)) begin
          stamp <= arrival_time;
        end
      end

      assign stamps[stamp_entry*6 +: 6] = stamp;
    end
  endgenerate

  // Take a record that is stamped in this very cycle straight from the time
  wire [5:0] head_stamp = (read_binary == stamp_pointer) ? arrival_time : stamps[read_binary[2:0]*6 +: 6];

  // Advance the read pointer
  always @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= 4'd0;
      output_valid <= 1'b0;
    end else if (!read_clear_n) begin
      read_pointer <= 4'd0;
      output_valid <= 1'b0;
    end else begin
      if (output_load) begin
        read_pointer <= binary_to_gray(read_next);
        output_valid <= 1'b1;
      end else if (transport_load) begin
        output_valid <= 1'b0;
      end
    end
  end

  always @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      output_stamp <= 6'd0;
    end else if (output_load) begin
      output_stamp <= head_stamp;
    end
  end

  // Load the output register near the port
  ste_clock_gate u_output_gate (
    .clock       (read_clock),
    .enable      (output_load),
    .scan_enable (scan_en),
    .gated_clock (output_clock)
  );

  always @(posedge output_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      output_record <= 128'd0;
    end else begin
      output_record <= storage[read_binary[2:0]*128 +: 128];
    end
  end

  // Send to the merge while credits last
  always @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      transport_valid_reg <= 1'b0;
    end else begin
      transport_valid_reg <= transport_load & read_clear_n;
    end
  end

  always @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      transport_record_reg <= 128'd0;
      transport_stamp_reg  <= 6'd0;
    end else begin
      transport_record_reg <= output_record;
      transport_stamp_reg  <= output_stamp;
    end
  end

  // Count credits for the merge queue
  always @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      credits <= 3'd4;
    end else if (!read_clear_n) begin
      credits <= 3'd4;
    end else if (transport_load & !credit_return) begin
      credits <= credits - 3'd1;
    end else if (credit_return & !transport_load) begin
      credits <= credits + 3'd1;
    end
  end

  assign transport_valid  = transport_valid_reg;
  assign transport_record = transport_record_reg;
  assign transport_stamp  = transport_stamp_reg;

endmodule
