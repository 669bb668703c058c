// Reset-over-enable flops become enable-over-reset flops whose enable also
// takes the reset, so a clock gate built from that enable passes the reset edge.
(* techmap_celltype = "$_SDFFE_NN0N_ $_SDFFE_NN0P_ $_SDFFE_NN1N_ $_SDFFE_NN1P_ $_SDFFE_NP0N_ $_SDFFE_NP0P_ $_SDFFE_NP1N_ $_SDFFE_NP1P_ $_SDFFE_PN0N_ $_SDFFE_PN0P_ $_SDFFE_PN1N_ $_SDFFE_PN1P_ $_SDFFE_PP0N_ $_SDFFE_PP0P_ $_SDFFE_PP1N_ $_SDFFE_PP1P_" *)
module reset_into_enable (C, D, R, E, Q);
    parameter _TECHMAP_CELLTYPE_ = "";
    input C, D, R, E;
    output Q;

    localparam CLOCK_RISING = _TECHMAP_CELLTYPE_[39:32] == "P";
    localparam RESET_HIGH = _TECHMAP_CELLTYPE_[31:24] == "P";
    localparam RESET_VALUE = _TECHMAP_CELLTYPE_[23:16] == "1";
    localparam ENABLE_HIGH = _TECHMAP_CELLTYPE_[15:8] == "P";

    wire reset = RESET_HIGH ? R : !R;
    wire enable = ENABLE_HIGH ? E : !E;

    \$sdffce #(
        .WIDTH(1),
        .CLK_POLARITY(CLOCK_RISING),
        .SRST_POLARITY(1'b1),
        .SRST_VALUE(RESET_VALUE),
        .EN_POLARITY(1'b1)
    ) _TECHMAP_REPLACE_ (
        .CLK(C),
        .SRST(reset),
        .EN(enable | reset),
        .D(D),
        .Q(Q)
    );
endmodule
