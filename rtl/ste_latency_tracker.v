// Request table and completion latency

module ste_latency_tracker (
    input clock,
    input reset_n,
    input slot_valid,
    input slot_command,
    input slot_direction,
    input [127:0] slot_record,
    output reg c6_latency_valid,
    output reg [31:0] c6_latency
);

    // Take the header fields from DW0 to DW2 and the timestamp
    wire has_data = slot_record[126];
    wire [4:0] kind = slot_record[124:120];
    wire [9:0] length = slot_record[105:96];
    wire [15:0] dw1_id = slot_record[95:80];
    wire [7:0] dw1_tag = slot_record[79:72];
    wire [11:0] byte_count = slot_record[75:64];
    wire [15:0] dw2_id = slot_record[63:48];
    wire [7:0] dw2_tag = slot_record[47:40];
    wire [1:0] lower_address = slot_record[33:32];
    wire [31:0] timestamp = slot_record[31:0];

    // Bits the tracker does not read
    wire [21:0] unused_record_bits = {slot_record[127], slot_record[125], slot_record[119:106], slot_record[39:34]};

    // Sort requests and completions
    wire record_valid = slot_valid & ~slot_command;
    wire completion = kind[4:1] == 4'b0101;
    wire memory_read = ~has_data & (kind == 5'b00000);
    wire io_or_locked = (kind == 5'b00001) | (kind == 5'b00010);
    wire configuration = kind[4:1] == 4'b0010;
    wire atomic = has_data & ((kind == 5'b01100) | (kind == 5'b01101) | (kind == 5'b01110));
    wire request = record_valid & (memory_read | io_or_locked | configuration | atomic);
    wire lookup = record_valid & completion;
    wire [8:0] request_entry = {slot_direction, dw1_tag};
    wire [8:0] completion_entry = {~slot_direction, dw2_tag};

    // Test for the final completion of a request
    wire [12:0] byte_total = (byte_count == 12'd0) ? 13'd4096 : {1'b0, byte_count};
    wire [12:0] byte_limit = (length == 10'd0) ? 13'd4096 : {1'b0, length, 2'b00};
    wire [13:0] byte_end = {1'b0, byte_total} + {12'd0, lower_address};
    wire final_completion = ~has_data | (byte_end <= {1'b0, byte_limit});

    wire [31:0] time_read_data;
    wire [15:0] id_read_data;

    // Write a request at C4, or issue a completion's read
    ste_sram_512x32 u_sram_time (
        .clock(clock),
        .read_enable(lookup),
        .read_address(completion_entry),
        .read_data(time_read_data),
        .write_enable(request),
        .write_address(request_entry),
        .write_data(timestamp)
    );

    ste_sram_512x16 u_sram_id (
        .clock(clock),
        .read_enable(lookup),
        .read_address(completion_entry),
        .read_data(id_read_data),
        .write_enable(request),
        .write_address(request_entry),
        .write_data(dw1_id)
    );

    // C4 beside the SRAM access
    reg c4_request;
    reg c4_lookup;
    reg [8:0] c4_entry;
    reg [15:0] c4_requester;
    reg [31:0] c4_timestamp;
    reg c4_final;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c4_request <= 1'b0;
            c4_lookup <= 1'b0;
            c4_entry <= 9'd0;
            c4_requester <= 16'd0;
            c4_timestamp <= 32'd0;
            c4_final <= 1'b0;
        end else begin
            c4_request <= request;
            c4_lookup <= lookup;
            c4_entry <= completion ? completion_entry : request_entry;
            c4_requester <= dw2_id;
            c4_timestamp <= timestamp;
            c4_final <= final_completion;
        end
    end

    // C5 with the table data registered at the macros
    reg c5_request;
    reg c5_lookup;
    reg [8:0] c5_entry;
    reg [15:0] c5_requester;
    reg [31:0] c5_timestamp;
    reg c5_final;
    reg c5_entry_valid;
    reg [31:0] stored_time;
    reg [15:0] stored_id;
    reg [511:0] entry_valid;

    // Match the requester and decide the flag update
    wire match = c5_lookup & c5_entry_valid & (stored_id == c5_requester);
    wire flag_update = c5_request | (match & c5_final);

    // Read the flag, bypassing the update of the record just ahead
    wire bypass = flag_update & (c5_entry == c4_entry);
    wire flag_seen = bypass ? c5_request : entry_valid[c4_entry];

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c5_request <= 1'b0;
            c5_lookup <= 1'b0;
            c5_entry <= 9'd0;
            c5_requester <= 16'd0;
            c5_timestamp <= 32'd0;
            c5_final <= 1'b0;
            c5_entry_valid <= 1'b0;
            stored_time <= 32'd0;
            stored_id <= 16'd0;
        end else begin
            c5_request <= c4_request;
            c5_lookup <= c4_lookup;
            c5_entry <= c4_entry;
            c5_requester <= c4_requester;
            c5_timestamp <= c4_timestamp;
            c5_final <= c4_final;
            c5_entry_valid <= flag_seen;
            stored_time <= time_read_data;
            stored_id <= id_read_data;
        end
    end

    // Set the flag on a request, clear it on a final match
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            entry_valid <= 512'd0;
        end else if (flag_update) begin
            entry_valid[c5_entry] <= c5_request;
        end
    end

    // Give the latency at C6
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c6_latency_valid <= 1'b0;
            c6_latency <= 32'd0;
        end else begin
            c6_latency_valid <= match;
            c6_latency <= c5_timestamp - stored_time;
        end
    end

endmodule
