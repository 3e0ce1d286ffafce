// Chip-level netlist around the block

module ste_chip (
    core_clk,
    core_rst_n,
    dn_fclk,
    dn_data,
    dn_valid,
    dn_last,
    dn_rst_n,
    up_fclk,
    up_data,
    up_valid,
    up_last,
    up_rst_n,
    host_in_data,
    host_in_valid,
    host_in_ready,
    host_out_data,
    host_out_valid,
    host_out_ready,
    scan_clk,
    scan_mode,
    scan_en,
    scan_in,
    scan_out
);

    // Clocks and resets
    input core_clk;
    input core_rst_n;

    // Downstream capture port
    input dn_fclk;
    input [63:0] dn_data;
    input dn_valid;
    input dn_last;
    input dn_rst_n;

    // Upstream capture port
    input up_fclk;
    input [63:0] up_data;
    input up_valid;
    input up_last;
    input up_rst_n;

    // Host link
    input [63:0] host_in_data;
    input host_in_valid;
    output host_in_ready;
    output [63:0] host_out_data;
    output host_out_valid;
    input host_out_ready;

    // Test controller
    input scan_clk;
    input scan_mode;
    input scan_en;
    input [15:0] scan_in;
    output [15:0] scan_out;

    ste u_ste (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .dn_fclk(dn_fclk),
        .dn_data(dn_data),
        .dn_valid(dn_valid),
        .dn_last(dn_last),
        .dn_rst_n(dn_rst_n),
        .up_fclk(up_fclk),
        .up_data(up_data),
        .up_valid(up_valid),
        .up_last(up_last),
        .up_rst_n(up_rst_n),
        .host_in_data(host_in_data),
        .host_in_valid(host_in_valid),
        .host_in_ready(host_in_ready),
        .host_out_data(host_out_data),
        .host_out_valid(host_out_valid),
        .host_out_ready(host_out_ready),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

endmodule
