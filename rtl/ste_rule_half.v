// Half of the classifier rule store

module ste_rule_half #(
    parameter FIRST = 0,
    parameter COUNT = 32,
    parameter SHARE = 0
) (
    input clock,
    input reset_n,
    input scan_en,
    input [63:0] vector_next,
    input rule_write,
    input [6:0] rule_number,
    input rule_enable,
    input [63:0] rule_ones,
    input [63:0] rule_zeros,
    output [31:0] vector_share,
    output reg [COUNT-1:0] hits
);

    reg [63:0] vector;
    wire [COUNT-1:0] hits_now;

    // Register this half's copy of the field vector
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            vector <= 64'd0;
        end else begin
            vector <= vector_next;
        end
    end

    // Hold each rule on its own gated clock
    genvar r;
    generate
        for (r = 0; r < COUNT; r = r + 1) begin : g_rule
            localparam integer NUMBER = FIRST + r;
            wire rule_clock;
            reg [63:0] ones;
            reg [63:0] zeros;
            reg enabled;

            ste_clock_gate u_gate (
                .clock(clock),
                .enable(rule_write & (rule_number == NUMBER[6:0])),
                .scan_enable(scan_en),
                .gated_clock(rule_clock)
            );

            always @(posedge rule_clock or negedge reset_n) begin
                if (!reset_n) begin
                    ones <= 64'd0;
                    zeros <= 64'd0;
                    enabled <= 1'b0;
                end else begin
                    ones <= rule_ones;
                    zeros <= rule_zeros;
                    enabled <= rule_enable;
                end
            end

            // Hit when no compared bit differs
            assign hits_now[r] = enabled & ~|((ones & ~vector) | (zeros & vector));
        end
    endgenerate

    assign vector_share = vector[32 * SHARE +: 32];

    // Register the hit vector
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            hits <= {COUNT{1'b0}};
        end else begin
            hits <= hits_now;
        end
    end

endmodule
