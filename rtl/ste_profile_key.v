// Key profile and bin selection

module ste_profile_key #(
    parameter PROFILE = 0
) (
    input clock,
    input reset_n,
    input scan_en,
    input c6_valid,
    input c6_command,
    input [63:0] c6_header,
    input [63:0] c6_vector,
    input c6_direction,
    input [12:0] c6_bytes,
    input c6_hit,
    input [6:0] c6_index,
    input c6_latency_valid,
    input [31:0] c6_latency,
    output reg c7_valid,
    output reg c7_read,
    output reg c7_clear,
    output reg [8:0] c7_bin,
    output [12:0] c7_bytes,
    output reg c7_latency_valid,
    output reg [31:0] c7_latency
);

    // Bits no profile command, field select or payload size reads
    wire [34:0] unused_header_bits = {c6_header[55:42], c6_header[39:33], c6_header[31:25], c6_header[15:9]};
    wire [14:0] unused_vector_bits = {c6_vector[53], c6_vector[43:37], c6_vector[27:21]};
    wire [1:0] unused_byte_bits = c6_bytes[1:0];

    // Decode commands for this profile
    wire own_profile = c6_valid & c6_command & (c6_header[41:40] == PROFILE[1:0]);
    wire profile_write = own_profile & (c6_header[63:56] == 8'h02);
    wire counter_read = own_profile & (c6_header[63:56] == 8'h03);

    // Profile register on a gated clock
    wire profile_clock;
    reg profile_enable;
    reg count_miss;
    reg [2:0] field_select;
    reg [2:0] index_bits;
    reg [8:0] miss_bin;

    ste_clock_gate u_profile_gate (
        .clock(clock),
        .enable(profile_write),
        .scan_enable(scan_en),
        .gated_clock(profile_clock)
    );

    always @(posedge profile_clock or negedge reset_n) begin
        if (!reset_n) begin
            profile_enable <= 1'b0;
            count_miss <= 1'b0;
            field_select <= 3'd0;
            index_bits <= 3'd0;
            miss_bin <= 9'd0;
        end else begin
            profile_enable <= c6_header[0];
            count_miss <= c6_header[1];
            field_select <= c6_header[4:2];
            index_bits <= c6_header[7:5];
            miss_bin <= c6_header[24:16];
        end
    end

    // Select the field for the low bits of the bin
    reg [8:0] field;

    always @* begin
        case (field_select)
            3'd0: field = {8'd0, c6_direction};
            3'd1: field = {6'd0, c6_vector[56:54]};
            3'd2: field = {1'd0, c6_vector[11:4]};
            3'd3: field = {2'd0, c6_vector[63:57]};
            3'd4: field = c6_vector[36:28];
            3'd5: field = c6_vector[20:12];
            3'd6: field = c6_vector[52:44];
            default: field = {5'd0, c6_vector[3:0]};
        endcase
    end

    // Place the hit index above the field
    wire [8:0] index_field = {c6_index, 2'b00} << (3'd7 - index_bits);
    wire [8:0] field_mask = 9'h1FF >> index_bits;
    wire [8:0] hit_bin = index_field | (field & field_mask);

    reg [10:0] c7_dwords;

    // Count a hit, or a miss where the profile asks for it
    wire counted = c6_valid & ~c6_command & profile_enable & (c6_hit | count_miss);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c7_valid <= 1'b0;
            c7_read <= 1'b0;
            c7_clear <= 1'b0;
            c7_bin <= 9'd0;
            c7_dwords <= 11'd0;
            c7_latency_valid <= 1'b0;
            c7_latency <= 32'd0;
        end else begin
            c7_valid <= counted | counter_read;
            c7_read <= counter_read;
            c7_clear <= c6_header[32];
            c7_bin <= counter_read ? c6_header[8:0] : (c6_hit ? hit_bin : miss_bin);
            c7_dwords <= c6_bytes[12:2];
            c7_latency_valid <= c6_latency_valid;
            c7_latency <= c6_latency;
        end
    end

    assign c7_bytes = {c7_dwords, 2'b00};

endmodule
