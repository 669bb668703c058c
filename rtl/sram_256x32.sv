// 256 x 32 single-port SRAM, read data registered in the macro
module sram_256x32 (
    input  logic        clk,
    input  logic        test_enable,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    // The macro's clock pin costs as much as a hundred flops on every edge,
    // so it sees an edge only when the chip enable is asserted. The macro
    // ignores an edge without it, so the gate changes no result.
    logic macro_clk;

    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (macro_clk)
    );

    fakeram7_256x32 u_macro (
        .clk     (macro_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
