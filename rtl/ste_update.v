// Counter update pipeline

module ste_update (
    input clock,
    input reset_n,
    input c7_valid,
    input c7_read,
    input c7_clear,
    input [8:0] c7_bin,
    input [12:0] c7_bytes,
    input c7_latency_valid,
    input [31:0] c7_latency,
    output response_valid,
    output [127:0] response_word,
    output reg walk_busy
);

    localparam [127:0] CLEARED_WORD = {24'd0, 40'd0, 32'd0, 16'hFFFF, 16'd0};

    // Payloads are whole dwords, so the low two bits of the size are never carried
    wire [1:0] unused_byte_bits = c7_bytes[1:0];

    // C8 transport register. A slot is valid in the count half (SRAMs 2 and 3) for
    // every record and counter read, and in the latency half (SRAMs 0 and 1) only
    // for a record that carries a latency and for a counter read.
    reg c8_valid;
    reg c8_latency_access;
    reg c8_read;
    reg c8_clear;
    reg [8:0] c8_bin;
    reg [10:0] c8_dwords;
    reg c8_latency_valid;
    reg [31:0] c8_latency;

    // C9 beside the SRAM read
    reg c9_valid;
    reg c9_latency_access;
    reg c9_near_match;
    reg c9_middle_match;
    reg c9_far_match;
    reg c9_latency_near_match;
    reg c9_latency_middle_match;
    reg c9_latency_far_match;
    reg c9_read;
    reg c9_clear;
    reg [8:0] c9_bin;
    reg c9_count_step;
    reg [10:0] c9_dwords_step;
    reg c9_latency_take;
    reg [31:0] c9_latency_step;

    // C10 operands and forwarding select
    reg c10_valid;
    reg c10_latency_access;
    reg c10_read;
    reg c10_clear;
    reg [8:0] c10_bin;
    reg c10_count_step;
    reg [10:0] c10_dwords_step;
    reg c10_latency_take;
    reg [31:0] c10_latency_step;
    reg [15:0] c10_clamped;
    reg [127:0] memory_word;
    reg select_result;
    reg select_cleared;
    reg select_history1;
    reg select_history2;
    reg select_memory;
    reg select_latency_result;
    reg select_latency_cleared;
    reg select_latency_history1;
    reg select_latency_history2;
    reg select_latency_memory;

    // C11 result and the two results before it
    reg result_valid;
    reg result_latency_access;
    reg result_read;
    reg result_clear;
    reg [8:0] result_bin;
    reg [127:0] result_word;
    reg [127:0] history1_word;
    reg [127:0] history2_word;

    reg [8:0] walk_bin;

    wire [127:0] memory_read_data;
    wire read_enable;
    wire latency_read_enable;
    wire write_enable;
    wire latency_write_enable;
    wire [8:0] write_address;
    wire [127:0] write_data;

    // Counter SRAMs, 32 bits each: 0 holds the latency minimum and maximum, 1 the
    // latency sum, 2 and 3 the byte count and the record count
    ste_sram_512x32 u_sram0 (
        .clock(clock),
        .read_enable(latency_read_enable),
        .read_address(c8_bin),
        .read_data(memory_read_data[31:0]),
        .write_enable(latency_write_enable),
        .write_address(write_address),
        .write_data(write_data[31:0])
    );

    ste_sram_512x32 u_sram1 (
        .clock(clock),
        .read_enable(latency_read_enable),
        .read_address(c8_bin),
        .read_data(memory_read_data[63:32]),
        .write_enable(latency_write_enable),
        .write_address(write_address),
        .write_data(write_data[63:32])
    );

    ste_sram_512x32 u_sram2 (
        .clock(clock),
        .read_enable(read_enable),
        .read_address(c8_bin),
        .read_data(memory_read_data[95:64]),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data[95:64])
    );

    ste_sram_512x32 u_sram3 (
        .clock(clock),
        .read_enable(read_enable),
        .read_address(c8_bin),
        .read_data(memory_read_data[127:96]),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data[127:96])
    );

    // Take slots, none while the walk owns port B
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c8_valid <= 1'b0;
            c8_latency_access <= 1'b0;
            c8_read <= 1'b0;
            c8_clear <= 1'b0;
            c8_bin <= 9'd0;
            c8_dwords <= 11'd0;
            c8_latency_valid <= 1'b0;
            c8_latency <= 32'd0;
        end else begin
            c8_valid <= c7_valid & ~walk_busy;
            c8_latency_access <= c7_valid & ~walk_busy & (c7_read | c7_latency_valid);
            c8_read <= c7_read;
            c8_clear <= c7_clear;
            c8_bin <= c7_bin;
            c8_dwords <= c7_bytes[12:2];
            c8_latency_valid <= c7_latency_valid;
            c8_latency <= c7_latency;
        end
    end

    // Form the increments, zero for a counter read
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c9_valid <= 1'b0;
            c9_latency_access <= 1'b0;
            c9_near_match <= 1'b0;
            c9_middle_match <= 1'b0;
            c9_far_match <= 1'b0;
            c9_latency_near_match <= 1'b0;
            c9_latency_middle_match <= 1'b0;
            c9_latency_far_match <= 1'b0;
            c9_read <= 1'b0;
            c9_clear <= 1'b0;
            c9_bin <= 9'd0;
            c9_count_step <= 1'b0;
            c9_dwords_step <= 11'd0;
            c9_latency_take <= 1'b0;
            c9_latency_step <= 32'd0;
        end else begin
            c9_valid <= c8_valid;
            c9_latency_access <= c8_latency_access;
            c9_near_match <= near_match;
            c9_middle_match <= middle_match;
            c9_far_match <= far_match;
            c9_latency_near_match <= latency_near_match;
            c9_latency_middle_match <= latency_middle_match;
            c9_latency_far_match <= latency_far_match;
            c9_read <= c8_valid & c8_read;
            c9_clear <= c8_valid & c8_read & c8_clear;
            c9_bin <= c8_bin;
            c9_count_step <= ~c8_read;
            c9_dwords_step <= c8_dwords & {11{~c8_read}};
            c9_latency_take <= c8_latency_valid & ~c8_read;
            c9_latency_step <= c8_latency & {32{c8_latency_valid & ~c8_read}};
        end
    end

    // Compare the bin with the three slots ahead, in each half. Their writes reach the
    // SRAM at or after this slot's read, so a match takes their result instead of the
    // SRAM data, and the SRAM half is then not read.
    wire near_bin = c8_bin == c9_bin;
    wire middle_bin = c8_bin == c10_bin;
    wire far_bin = c8_bin == result_bin;
    wire near_match = c9_valid & near_bin;
    wire middle_match = c10_valid & middle_bin;
    wire far_match = result_valid & far_bin;
    wire latency_near_match = c9_latency_access & near_bin;
    wire latency_middle_match = c10_latency_access & middle_bin;
    wire latency_far_match = result_latency_access & far_bin;

    // Read a half only for a slot that no result ahead of it replaces
    assign read_enable = c8_valid & ~near_match & ~middle_match & ~far_match;
    assign latency_read_enable = c8_latency_access & ~latency_near_match & ~latency_middle_match & ~latency_far_match;

    // Register the SRAM data straight from the macro
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            c10_valid <= 1'b0;
            c10_latency_access <= 1'b0;
            c10_read <= 1'b0;
            c10_clear <= 1'b0;
            c10_bin <= 9'd0;
            c10_count_step <= 1'b0;
            c10_dwords_step <= 11'd0;
            c10_latency_take <= 1'b0;
            c10_latency_step <= 32'd0;
            c10_clamped <= 16'd0;
            memory_word <= 128'd0;
            select_result <= 1'b0;
            select_cleared <= 1'b0;
            select_history1 <= 1'b0;
            select_history2 <= 1'b0;
            select_memory <= 1'b0;
            select_latency_result <= 1'b0;
            select_latency_cleared <= 1'b0;
            select_latency_history1 <= 1'b0;
            select_latency_history2 <= 1'b0;
            select_latency_memory <= 1'b0;
        end else begin
            c10_valid <= c9_valid;
            c10_latency_access <= c9_latency_access;
            c10_read <= c9_read;
            c10_clear <= c9_clear;
            c10_bin <= c9_bin;
            c10_count_step <= c9_count_step;
            c10_dwords_step <= c9_dwords_step;
            c10_latency_take <= c9_latency_take;
            c10_latency_step <= c9_latency_step;
            c10_clamped <= (|c9_latency_step[31:16]) ? 16'hFFFF : c9_latency_step[15:0];
            memory_word <= memory_read_data;
            select_result <= c9_near_match & ~c10_clear;
            select_cleared <= c9_near_match & c10_clear;
            select_history1 <= ~c9_near_match & c9_middle_match;
            select_history2 <= ~c9_near_match & ~c9_middle_match & c9_far_match;
            select_memory <= ~c9_near_match & ~c9_middle_match & ~c9_far_match;
            select_latency_result <= c9_latency_near_match & ~c10_clear;
            select_latency_cleared <= c9_latency_near_match & c10_clear;
            select_latency_history1 <= ~c9_latency_near_match & c9_latency_middle_match;
            select_latency_history2 <= ~c9_latency_near_match & ~c9_latency_middle_match & c9_latency_far_match;
            select_latency_memory <= ~c9_latency_near_match & ~c9_latency_middle_match & ~c9_latency_far_match;
        end
    end

    // Forward the newest word of the bin, each half from its own slots
    wire [63:0] forwarded_counts = ({64{select_result}} & result_word[127:64])
                                 | ({64{select_cleared}} & CLEARED_WORD[127:64])
                                 | ({64{select_history1}} & history1_word[127:64])
                                 | ({64{select_history2}} & history2_word[127:64])
                                 | ({64{select_memory}} & memory_word[127:64]);
    wire [63:0] forwarded_latency = ({64{select_latency_result}} & result_word[63:0])
                                  | ({64{select_latency_cleared}} & CLEARED_WORD[63:0])
                                  | ({64{select_latency_history1}} & history1_word[63:0])
                                  | ({64{select_latency_history2}} & history2_word[63:0])
                                  | ({64{select_latency_memory}} & memory_word[63:0]);
    wire [127:0] forwarded_word = {forwarded_counts, forwarded_latency};

    // Add count, bytes and latency, saturating on the carry out
    wire [24:0] count_total = {1'b0, forwarded_word[127:104]} + {24'd0, c10_count_step};
    wire [40:0] bytes_total = {1'b0, forwarded_word[103:64]} + {28'd0, c10_dwords_step, 2'b00};
    wire [32:0] sum_total = {1'b0, forwarded_word[63:32]} + {1'b0, c10_latency_step};
    wire [23:0] count_next = count_total[23:0] | {24{count_total[24]}};
    wire [39:0] bytes_next = bytes_total[39:0] | {40{bytes_total[40]}};
    wire [31:0] sum_next = sum_total[31:0] | {32{sum_total[32]}};

    // Keep the clamped latency extremes
    wire take_min = c10_latency_take & (c10_clamped < forwarded_word[31:16]);
    wire take_max = c10_latency_take & (c10_clamped > forwarded_word[15:0]);
    wire [15:0] min_next = take_min ? c10_clamped : forwarded_word[31:16];
    wire [15:0] max_next = take_max ? c10_clamped : forwarded_word[15:0];

    // Load the result and shift the history
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            result_valid <= 1'b0;
            result_latency_access <= 1'b0;
            result_read <= 1'b0;
            result_clear <= 1'b0;
            result_bin <= 9'd0;
            result_word <= 128'd0;
            history1_word <= 128'd0;
            history2_word <= 128'd0;
        end else begin
            result_valid <= c10_valid;
            result_latency_access <= c10_latency_access;
            result_read <= c10_read;
            result_clear <= c10_clear;
            result_bin <= c10_bin;
            result_word <= {count_next, bytes_next, sum_next, min_next, max_next};
            history1_word <= write_data;
            history2_word <= history1_word;
        end
    end

    // Walk every bin once after reset
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            walk_busy <= 1'b1;
            walk_bin <= 9'd0;
        end else if (walk_busy) begin
            walk_busy <= ~&walk_bin;
            walk_bin <= walk_bin + 9'd1;
        end
    end

    // Write the result, or the cleared word for the walk and a read with clear.
    // The latency half is written only where its slot was valid there.
    assign write_enable = walk_busy | result_valid;
    assign latency_write_enable = walk_busy | result_latency_access;
    assign write_address = walk_busy ? walk_bin : result_bin;
    assign write_data = (walk_busy | result_clear) ? CLEARED_WORD : result_word;

    // Return the word read, zero between responses
    assign response_valid = result_read;
    assign response_word = result_word & {128{result_read}};

endmodule
