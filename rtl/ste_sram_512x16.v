// Two-port 512x16 SRAM wrapper

module ste_sram_512x16 (
    input clock,
    input read_enable,
    input [8:0] read_address,
    output [15:0] read_data,
    input write_enable,
    input [8:0] write_address,
    input [15:0] write_data
);

    wire [15:0] unused_port_b_data;

    // Read on port A, write on port B, BIST off
    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        .A_CLK(clock),
        .A_MEN(read_enable),
        .A_WEN(1'b0),
        .A_REN(read_enable),
        .A_ADDR(read_address),
        .A_DIN(16'd0),
        .A_DLY(1'b1),
        .A_DOUT(read_data),
        .A_BM({16{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(9'd0),
        .A_BIST_DIN(16'd0),
        .A_BIST_BM(16'd0),
        .B_CLK(clock),
        .B_MEN(write_enable),
        .B_WEN(write_enable),
        .B_REN(1'b0),
        .B_ADDR(write_address),
        .B_DIN(write_data),
        .B_DLY(1'b1),
        .B_DOUT(unused_port_b_data),
        .B_BM({16{1'b1}}),
        .B_BIST_CLK(1'b0),
        .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0),
        .B_BIST_WEN(1'b0),
        .B_BIST_REN(1'b0),
        .B_BIST_ADDR(9'd0),
        .B_BIST_DIN(16'd0),
        .B_BIST_BM(16'd0)
    );

endmodule
