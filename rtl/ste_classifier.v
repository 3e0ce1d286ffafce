// Record classifier

module ste_classifier #(
    parameter RULES = 72
) (
    input clock,
    input reset_n,
    input scan_en,
    input slot_valid,
    input slot_command,
    input slot_direction,
    input [127:0] slot_record,
    input [63:0] slot_header,
    output reg c6_valid,
    output reg c6_command,
    output [63:0] c6_header,
    output reg [63:0] c6_vector,
    output reg c6_direction,
    output [12:0] c6_bytes,
    output reg c6_hit,
    output reg [6:0] c6_index
);

    localparam LOWER = RULES / 2;
    localparam UPPER = RULES - LOWER;

    // Take the header fields from DW0 to DW2
    wire [6:0] kind = slot_record[126:120];
    wire [2:0] traffic_class = slot_record[118:116];
    wire [9:0] length = slot_record[105:96];
    wire [15:0] dw1_id = slot_record[95:80];
    wire [7:0] dw1_tag = slot_record[79:72];
    wire [15:0] dw2_id = slot_record[63:48];
    wire [7:0] dw2_tag = slot_record[47:40];
    wire [3:0] dw2_address = slot_record[37:34];

    // Decode the TLP kind
    wire has_data = kind[6];
    wire three_dwords = ~kind[5];
    wire completion = kind[4:1] == 4'b0101;
    wire configuration = kind[4:1] == 4'b0010;
    wire message = kind[4:3] == 2'b10;

    // Build the field vector and the payload size
    wire [15:0] requester_id = completion ? dw2_id : dw1_id;
    wire [15:0] completer_id = completion ? dw1_id : (configuration ? dw2_id : 16'd0);
    wire [7:0] tag = completion ? dw2_tag : dw1_tag;
    wire [3:0] low_address = (completion | (three_dwords & ~message)) ? dw2_address : 4'd0;
    wire [63:0] field_vector = {kind, traffic_class, length, requester_id, completer_id, tag, low_address};
    wire [10:0] payload_dwords = has_data ? {length == 10'd0, length} : 11'd0;

    // Carry a command's header in the vector registers, which it leaves unused
    wire [63:0] vector_next = slot_command ? slot_header : field_vector;

    // Decode a rule write, stored as the bits that must be one and must be zero.
    // The mask is held at zero outside a rule write, so that records do not
    // toggle the data inputs of the rule flops and the trees that drive them.
    wire rule_write = slot_valid & slot_command & (slot_header[63:56] == 8'h01);
    wire [63:0] rule_value = slot_record[127:64];
    wire [63:0] rule_mask = slot_record[63:0] & {64{rule_write}};
    wire [63:0] rule_ones = rule_value & rule_mask;
    wire [63:0] rule_zeros = ~rule_value & rule_mask;

    wire [31:0] lower_vector_share;
    wire [31:0] upper_vector_share;
    wire [LOWER-1:0] lower_hits;
    wire [UPPER-1:0] upper_hits;

    // Rule store in two halves
    ste_rule_half #(
        .FIRST(0),
        .COUNT(LOWER),
        .SHARE(0)
    ) u_lower (
        .clock(clock),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .vector_next(vector_next),
        .rule_write(rule_write),
        .rule_number(slot_header[46:40]),
        .rule_enable(slot_header[32]),
        .rule_ones(rule_ones),
        .rule_zeros(rule_zeros),
        .vector_share(lower_vector_share),
        .hits(lower_hits)
    );

    ste_rule_half #(
        .FIRST(LOWER),
        .COUNT(UPPER),
        .SHARE(1)
    ) u_upper (
        .clock(clock),
        .reset_n(reset_n),
        .scan_en(scan_en),
        .vector_next(vector_next),
        .rule_write(rule_write),
        .rule_number(slot_header[46:40]),
        .rule_enable(slot_header[32]),
        .rule_ones(rule_ones),
        .rule_zeros(rule_zeros),
        .vector_share(upper_vector_share),
        .hits(upper_hits)
    );

    // C4 and C5 beside the rule store
    reg c4_valid;
    reg c4_command;
    reg c4_direction;
    reg [10:0] c4_dwords;
    reg c5_valid;
    reg c5_command;
    reg c5_direction;
    reg [10:0] c5_dwords;
    reg [63:0] c5_vector;

    // Pass the vector on, half from each copy to share the load
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c4_valid <= 1'b0;
            c4_command <= 1'b0;
            c4_direction <= 1'b0;
            c4_dwords <= 11'd0;
            c5_valid <= 1'b0;
            c5_command <= 1'b0;
            c5_direction <= 1'b0;
            c5_dwords <= 11'd0;
            c5_vector <= 64'd0;
        end else begin
            c4_valid <= slot_valid;
            c4_command <= slot_command;
            c4_direction <= slot_direction;
            c4_dwords <= payload_dwords;
            c5_valid <= c4_valid;
            c5_command <= c4_command;
            c5_direction <= c4_direction;
            c5_dwords <= c4_dwords;
            c5_vector <= {upper_vector_share, lower_vector_share};
        end
    end

    // Select the lowest-numbered hit
    wire [RULES-1:0] hits = {upper_hits, lower_hits};
    reg [6:0] first_hit;
    reg [10:0] c6_dwords;
    integer r;

    always @* begin
        first_hit = 7'd0;
        for (r = RULES - 1; r >= 0; r = r - 1) begin
            if (hits[r]) begin
                first_hit = r[6:0];
            end
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c6_valid <= 1'b0;
            c6_command <= 1'b0;
            c6_direction <= 1'b0;
            c6_dwords <= 11'd0;
            c6_vector <= 64'd0;
            c6_hit <= 1'b0;
            c6_index <= 7'd0;
        end else begin
            c6_valid <= c5_valid;
            c6_command <= c5_command;
            c6_direction <= c5_direction;
            c6_dwords <= c5_dwords;
            c6_vector <= c5_vector;
            c6_hit <= |hits;
            c6_index <= first_hit;
        end
    end

    assign c6_header = c6_vector;
    assign c6_bytes = {c6_dwords, 2'b00};

endmodule
