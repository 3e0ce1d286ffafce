// Record and command merge

module ste_merge (
  input          clock,
  input          reset_n,
  input          dn_clear_n,
  input          up_clear_n,
  input          scan_en,
  input          walk_busy,
  output         walk_hold,
  output [5:0]   arrival_time,
  input          dn_transport_valid,
  input  [127:0] dn_transport_record,
  input  [5:0]   dn_transport_stamp,
  output         dn_credit_return,
  input          up_transport_valid,
  input  [127:0] up_transport_record,
  input  [5:0]   up_transport_stamp,
  output         up_credit_return,
  input          command_request,
  input  [63:0]  command_header,
  input  [127:0] command_data,
  output         command_grant,
  output         slot_valid,
  output         slot_command,
  output         slot_direction,
  output [127:0] slot_record,
  output [63:0]  slot_header,
  output [31:0]  dn_records,
  output [31:0]  up_records
);

  // Ports by index, downstream first
  wire [1:0]   port_clear_n      = {up_clear_n, dn_clear_n};
  wire [1:0]   transport_valid   = {up_transport_valid, dn_transport_valid};
  wire [255:0] transport_record  = {up_transport_record, dn_transport_record};
  wire [11:0]  transport_stamp   = {up_transport_stamp, dn_transport_stamp};
  wire [1:0]   candidate_valid;
  wire [255:0] candidate_record;
  wire [11:0]  candidate_stamp;
  wire [1:0]   take;
  wire [1:0]   credit_return;
  wire [63:0]  records;

  reg          hold;
  reg  [5:0]   time_count;
  reg  [5:0]   command_wait;
  reg          slot_valid_reg;
  reg          slot_command_reg;
  reg          slot_direction_reg;
  reg  [127:0] slot_record_reg;
  reg  [63:0]  slot_header_reg;

  // Register the walk flag for the merge and the FIFO write sides. The
  // write-side synchronizers need it from a single flop.
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold <= 1'b1;
    end else begin
      hold <= walk_busy;
    end
  end

  // Count core cycles for the arrival stamps
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      time_count <= 6'd0;
    end else begin
      time_count <= time_count + 6'd1;
    end
  end

  // Queue each port behind its transport register
  genvar port;
  genvar entry;
  generate
    for (port = 0; port < 2; port = port + 1) begin : port_queue
      wire         queue_clear_n = port_clear_n[port];
      reg  [2:0]   write_pointer;
      reg  [2:0]   read_pointer;
      reg          credit;
      reg  [31:0]  count;
      wire [535:0] entries;
      wire         queue_empty = (write_pointer == read_pointer);
      wire         push        = transport_valid[port] & !(queue_empty & take[port]);
      wire         pop         = !queue_empty & take[port];
      wire [133:0] arriving    = {transport_stamp[port*6 +: 6], transport_record[port*128 +: 128]};
      wire [133:0] head        = entries[read_pointer[1:0]*134 +: 134];

      for (entry = 0; entry < 4; entry = entry + 1) begin : queue_entry
        wire        entry_clock;
        reg [133:0] word;

        ste_clock_gate u_gate (
          .clock       (clock),
          .enable      (push & (write_pointer[1:0] == entry)),
          .scan_enable (scan_en),
          .gated_clock (entry_clock)
        );

        always @(posedge entry_clock or negedge reset_n) begin
          if (!reset_n) begin
            word <= 134'd0;
          end else begin
            word <= arriving;
          end
        end

        assign entries[entry*134 +: 134] = word;
      end

      // Move the queue pointers
      // A port reset empties the queue at a core edge, so the merge register never sees it change in mid-cycle.
      always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          write_pointer <= 3'd0;
          read_pointer  <= 3'd0;
        end else if (!queue_clear_n) begin
          write_pointer <= 3'd0;
          read_pointer  <= 3'd0;
        end else begin
          if (push) begin
            write_pointer <= write_pointer + 3'd1;
          end
          if (pop) begin
            read_pointer <= read_pointer + 3'd1;
          end
        end
      end

      // Return a credit for each record that leaves, and count it a cycle
      // later from the credit flop
      always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          credit <= 1'b0;
          count  <= 32'd0;
        end else if (!queue_clear_n) begin
          credit <= 1'b0;
          count  <= 32'd0;
        end else begin
          credit <= take[port];
          if (credit) begin
            count <= count + 32'd1;
          end
        end
      end

      // Offer the head, or the transport register when the queue is empty
      assign candidate_valid[port]               = (!queue_empty | transport_valid[port]) & queue_clear_n;
      assign candidate_record[port*128 +: 128]   = queue_empty ? arriving[127:0] : head[127:0];
      assign candidate_stamp[port*6 +: 6]        = queue_empty ? arriving[133:128] : head[133:128];
      assign credit_return[port]                 = credit;
      assign records[port*32 +: 32]              = count;
    end
  endgenerate

  // Pick the older record, downstream on a tie
  wire [5:0] stamp_difference = candidate_stamp[11:6] - candidate_stamp[5:0];
  wire       downstream_older = (stamp_difference < 6'd32);
  wire       record_waiting   = |candidate_valid;
  wire       command_aged     = command_wait[5];
  wire       slot_open        = !hold;

  assign command_grant = slot_open & command_request & (!record_waiting | command_aged);
  assign take[0]       = slot_open & !command_grant & candidate_valid[0] & (!candidate_valid[1] | downstream_older);
  assign take[1]       = slot_open & !command_grant & candidate_valid[1] & !take[0];

  // Age a waiting command
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      command_wait <= 6'd0;
    end else if (command_grant) begin
      command_wait <= 6'd0;
    end else if (command_request & !command_aged) begin
      command_wait <= command_wait + 6'd1;
    end
  end

  // Load the merge register
  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_valid_reg     <= 1'b0;
      slot_command_reg   <= 1'b0;
      slot_direction_reg <= 1'b0;
      slot_record_reg    <= 128'd0;
      slot_header_reg    <= 64'd0;
    end else begin
      slot_valid_reg     <= command_grant | take[0] | take[1];
      slot_command_reg   <= command_grant;
      slot_direction_reg <= take[1];
      slot_header_reg    <= command_header;
      if (command_grant) begin
        slot_record_reg <= command_data;
      end else if (take[1]) begin
        slot_record_reg <= candidate_record[255:128];
      end else begin
        slot_record_reg <= candidate_record[127:0];
      end
    end
  end

  assign walk_hold        = hold;
  assign arrival_time     = time_count;
  assign dn_credit_return = credit_return[0];
  assign up_credit_return = credit_return[1];
  assign dn_records       = records[31:0];
  assign up_records       = records[63:32];
  assign slot_valid       = slot_valid_reg;
  assign slot_command     = slot_command_reg;
  assign slot_direction   = slot_direction_reg;
  assign slot_record      = slot_record_reg;
  assign slot_header      = slot_header_reg;

endmodule
