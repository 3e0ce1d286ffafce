// Host command unit

module ste_command #(
  parameter RULES = 72
) (
  input          clock,
  input          reset_n,
  input          dn_clear_n,
  input          up_clear_n,
  input          scan_mode,
  input          scan_en,
  input          walk_busy,
  input  [63:0]  host_in_data,
  input          host_in_valid,
  output         host_in_ready,
  output [63:0]  host_out_data,
  output         host_out_valid,
  input          host_out_ready,
  output         command_request,
  output [63:0]  command_header,
  output [127:0] command_data,
  input          command_grant,
  input          response_valid,
  input  [127:0] response_word,
  input  [31:0]  dn_records,
  input  [31:0]  up_records,
  input  [31:0]  dn_overflow_gray,
  input  [31:0]  up_overflow_gray,
  input  [31:0]  dn_malformed_gray,
  input  [31:0]  up_malformed_gray
);

  localparam [1:0] STATE_HEADER = 2'd0;
  localparam [1:0] STATE_VALUE  = 2'd1;
  localparam [1:0] STATE_MASK   = 2'd2;
  localparam [7:0] RULE_LIMIT   = RULES;

  // Convert a Gray count to binary
  function [31:0] gray_to_binary;
    input [31:0] gray;
    reg   [31:0] binary;
    begin
      binary = gray;
      binary = binary ^ (binary >> 1);
      binary = binary ^ (binary >> 2);
      binary = binary ^ (binary >> 4);
      binary = binary ^ (binary >> 8);
      binary = binary ^ (binary >> 16);
      gray_to_binary = binary;
    end
  endfunction

  reg          in_ready;
  reg  [63:0]  beat_data;
  reg          beat_valid;
  reg  [63:0]  skid_data;
  reg          skid_valid;
  wire         beat_clock;
  wire         skid_clock;
  reg  [1:0]   packet_state;
  reg          request;
  reg  [63:0]  header;
  reg  [63:0]  value;
  reg  [63:0]  mask;
  wire         header_clock;
  wire         value_clock;
  wire         mask_clock;
  reg  [31:0]  bad_commands;
  wire [31:0]  dn_overflow_synced;
  wire [31:0]  up_overflow_synced;
  wire [31:0]  dn_malformed_synced;
  wire [31:0]  up_malformed_synced;
  reg  [31:0]  dn_overflow;
  reg  [31:0]  up_overflow;
  reg  [31:0]  dn_malformed;
  reg  [31:0]  up_malformed;
  reg  [31:0]  status_value;
  reg  [3:0]   allocate_pointer;
  reg  [3:0]   fill_pointer;
  reg  [3:0]   head_pointer;
  wire [103:0] response_fields;
  wire [1023:0] response_data;
  reg  [1:0]   response_beat;
  reg  [63:0]  out_data;
  reg          out_valid;
  reg  [63:0]  next_data;

  // Host input skid buffer

  wire beat_take;
  wire beat_accept     = host_in_valid & in_ready;
  wire beat_free       = !beat_valid | beat_take;
  wire skid_valid_next = skid_valid ? !beat_free : (beat_accept & !beat_free);

  // Track the two entries and register ready
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_ready   <= 1'b0;
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      in_ready   <= !skid_valid_next & !walk_busy;
      skid_valid <= skid_valid_next;
      if (beat_free) begin
        beat_valid <= skid_valid | beat_accept;
      end
    end
  end

  // Load the beat register from the skid entry or the pins
  ste_clock_gate u_beat_gate (
    .clock       (clock),
    .enable      (beat_free),
    .scan_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always @(posedge beat_clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_data <= 64'd0;
    end else if (skid_valid) begin
      beat_data <= skid_data;
    end else begin
      beat_data <= host_in_data;
    end
  end

  // Keep taking the pins while the skid entry is empty
  ste_clock_gate u_skid_gate (
    .clock       (clock),
    .enable      (!skid_valid),
    .scan_enable (scan_en),
    .gated_clock (skid_clock)
  );

  always @(posedge skid_clock or negedge reset_n) begin
    if (!reset_n) begin
      skid_data <= 64'd0;
    end else begin
      skid_data <= host_in_data;
    end
  end

  // Packet decode

  wire [7:0] opcode       = beat_data[63:56];
  wire [7:0] rule_number  = {1'b0, beat_data[46:40]};
  wire [1:0] profile      = beat_data[41:40];
  wire       rule_good    = (opcode == 8'h01) & (rule_number < RULE_LIMIT);
  wire       profile_good = (opcode == 8'h02) & (profile != 2'd3);
  wire       counter_good = (opcode == 8'h03) & (profile != 2'd3);
  wire       status_good  = (opcode == 8'h04);
  wire       header_bad   = !(rule_good | profile_good | counter_good | status_good);

  wire response_room      = (allocate_pointer != {~head_pointer[3], head_pointer[2:0]});
  wire responses_returned = (fill_pointer == allocate_pointer);
  wire in_header          = (packet_state == STATE_HEADER);

  // Take a header only with the command register free. A counter read first
  // needs room for its response, and a status read also waits for every
  // earlier counter read, so that responses leave in command order.
  wire header_take = beat_valid & in_header & !request & (header_bad | rule_good | profile_good | (counter_good & response_room) | (status_good & response_room & responses_returned));
  wire data_take   = beat_valid & !in_header;
  wire header_load = header_take & (rule_good | profile_good | counter_good);
  wire value_load  = data_take & (packet_state == STATE_VALUE);
  wire mask_load   = data_take & (packet_state == STATE_MASK);
  wire counter_take = header_take & counter_good;
  wire status_take  = header_take & status_good;

  assign beat_take = header_take | data_take;

  // Step through the rule write beats
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      packet_state <= STATE_HEADER;
    end else if (header_take & rule_good) begin
      packet_state <= STATE_VALUE;
    end else if (value_load) begin
      packet_state <= STATE_MASK;
    end else if (mask_load) begin
      packet_state <= STATE_HEADER;
    end
  end

  // Count dropped headers
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bad_commands <= 32'd0;
    end else if (header_take & header_bad) begin
      bad_commands <= bad_commands + 32'd1;
    end
  end

  // Command slot

  // Request a slot once the command is complete
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else if (command_grant) begin
      request <= 1'b0;
    end else if ((header_take & (profile_good | counter_good)) | mask_load) begin
      request <= 1'b1;
    end
  end

  ste_clock_gate u_header_gate (
    .clock       (clock),
    .enable      (header_load),
    .scan_enable (scan_en),
    .gated_clock (header_clock)
  );

  ste_clock_gate u_value_gate (
    .clock       (clock),
    .enable      (value_load),
    .scan_enable (scan_en),
    .gated_clock (value_clock)
  );

  ste_clock_gate u_mask_gate (
    .clock       (clock),
    .enable      (mask_load),
    .scan_enable (scan_en),
    .gated_clock (mask_clock)
  );

  always @(posedge header_clock or negedge reset_n) begin
    if (!reset_n) begin
      header <= 64'd0;
    end else begin
      header <= beat_data;
    end
  end

  always @(posedge value_clock or negedge reset_n) begin
    if (!reset_n) begin
      value <= 64'd0;
    end else begin
      value <= beat_data;
    end
  end

  always @(posedge mask_clock or negedge reset_n) begin
    if (!reset_n) begin
      mask <= 64'd0;
    end else begin
      mask <= beat_data;
    end
  end

  assign command_request = request;
  assign command_header  = header;
  assign command_data    = {value, mask};

  // Status registers

  ste_sync #(
    .WIDTH  (32),
    .STAGES (3)
  ) u_dn_overflow_sync (
    .clock     (clock),
    .reset_n   (dn_clear_n),
    .scan_mode (scan_mode),
    .data_in   (dn_overflow_gray),
    .data_out  (dn_overflow_synced)
  );

  ste_sync #(
    .WIDTH  (32),
    .STAGES (3)
  ) u_up_overflow_sync (
    .clock     (clock),
    .reset_n   (up_clear_n),
    .scan_mode (scan_mode),
    .data_in   (up_overflow_gray),
    .data_out  (up_overflow_synced)
  );

  ste_sync #(
    .WIDTH  (32),
    .STAGES (3)
  ) u_dn_malformed_sync (
    .clock     (clock),
    .reset_n   (dn_clear_n),
    .scan_mode (scan_mode),
    .data_in   (dn_malformed_gray),
    .data_out  (dn_malformed_synced)
  );

  ste_sync #(
    .WIDTH  (32),
    .STAGES (3)
  ) u_up_malformed_sync (
    .clock     (clock),
    .reset_n   (up_clear_n),
    .scan_mode (scan_mode),
    .data_in   (up_malformed_gray),
    .data_out  (up_malformed_synced)
  );

  // Convert the port counts to binary, a cycle apart from the status select
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dn_overflow  <= 32'd0;
      dn_malformed <= 32'd0;
    end else if (!dn_clear_n) begin
      dn_overflow  <= 32'd0;
      dn_malformed <= 32'd0;
    end else begin
      dn_overflow  <= gray_to_binary(dn_overflow_synced);
      dn_malformed <= gray_to_binary(dn_malformed_synced);
    end
  end

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      up_overflow  <= 32'd0;
      up_malformed <= 32'd0;
    end else if (!up_clear_n) begin
      up_overflow  <= 32'd0;
      up_malformed <= 32'd0;
    end else begin
      up_overflow  <= gray_to_binary(up_overflow_synced);
      up_malformed <= gray_to_binary(up_malformed_synced);
    end
  end

  // Take the revision from its tie cells
  wire [7:0] revision;

  ste_revision #(
    .VALUE (8'h04)
  ) u_revision (
    .revision (revision)
  );

  // Select the register named by the status read
  always @(*) begin
    case (beat_data[3:0])
      4'd0:    status_value = dn_records;
      4'd1:    status_value = up_records;
      4'd2:    status_value = dn_overflow;
      4'd3:    status_value = up_overflow;
      4'd4:    status_value = dn_malformed;
      4'd5:    status_value = up_malformed;
      4'd6:    status_value = bad_commands;
      4'd7:    status_value = {16'd0, revision, RULE_LIMIT};
      default: status_value = 32'd0;
    endcase
  end

  // Response FIFO

  wire       response_fill  = response_valid | status_take;
  wire [127:0] fill_word    = response_word | {96'd0, status_value & {32{status_take}}};
  wire [12:0] entry_fields  = status_good ? {1'b1, 8'd0, beat_data[3:0]} : {1'b0, beat_data[41:40], beat_data[32], beat_data[8:0]};

  // Reserve an entry when the read is decoded
  wire entry_take = counter_take | status_take;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      allocate_pointer <= 4'd0;
    end else if (entry_take) begin
      allocate_pointer <= allocate_pointer + 4'd1;
    end
  end

  // Fill entries in order as the data arrives
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fill_pointer <= 4'd0;
    end else if (response_fill) begin
      fill_pointer <= fill_pointer + 4'd1;
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : response_entry
      wire        entry_clock;
      reg [12:0]  fields;
      reg [127:0] word;

      // Write the header fields when the read is decoded
      always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          fields <= 13'd0;
        end else if (entry_take & (allocate_pointer[2:0] == entry)) begin
          fields <= entry_fields;
        end
      end

      assign response_fields[entry*13 +: 13] = fields;

      ste_clock_gate u_gate (
        .clock       (clock),
        .enable      (response_fill & (fill_pointer[2:0] == entry)),
        .scan_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always @(posedge entry_clock or negedge reset_n) begin
        if (!reset_n) begin
          word <= 128'd0;
        end else begin
          word <= fill_word;
        end
      end

      assign response_data[entry*128 +: 128] = word;
    end
  endgenerate

  // Host output registers

  wire [12:0]  head_fields = response_fields[head_pointer[2:0]*13 +: 13];
  wire [127:0] head_word   = response_data[head_pointer[2:0]*128 +: 128];
  wire         head_status = head_fields[12];
  wire [7:0]   head_opcode = head_status ? 8'h84 : 8'h83;
  wire         head_ready  = (head_pointer != fill_pointer);
  wire         last_beat   = head_status ? (response_beat == 2'd1) : (response_beat == 2'd2);

  // Build the next beat of the head response
  always @(*) begin
    case (response_beat)
      2'd0:    next_data = {head_opcode, 14'd0, head_fields[11:10], 7'd0, head_fields[9], 23'd0, head_fields[8:0]};
      2'd1:    next_data = head_status ? {32'd0, head_word[31:0]} : head_word[127:64];
      default: next_data = head_word[63:0];
    endcase
  end

  // Load the output registers with host_out_ready as the enable. A registered
  // ready would lose or repeat a beat.
  wire out_load  = host_out_ready | !out_valid;
  wire beat_send = out_load & head_ready;

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_data  <= 64'd0;
    end else if (out_load) begin
      out_valid <= head_ready;
      out_data  <= next_data;
    end
  end

  // Step through the beats of the head response
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      response_beat <= 2'd0;
      head_pointer  <= 4'd0;
    end else if (beat_send) begin
      if (last_beat) begin
        response_beat <= 2'd0;
        head_pointer  <= head_pointer + 4'd1;
      end else begin
        response_beat <= response_beat + 2'd1;
      end
    end
  end

  assign host_in_ready  = in_ready;
  assign host_out_data  = out_data;
  assign host_out_valid = out_valid;

endmodule
