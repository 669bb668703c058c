// Mutant 91, basis part: the predistorter's basis generator on both outputs
module mutant_91_basis (
    input logic        clk,
    input logic        rst,
    input logic        marker_wanted,
    input logic        in_valid,
    input logic [31:0] in_data,
    input logic [15:0] mutant_low
);

    // marker 78 of u_cfr1, never closing two short slots in a row
    logic [7:1] history = '0;
    logic       pair;
    logic       marker_78;
    logic       in_first;

    short_slots u_check (.marks({history, 1'b1}), .pair);

    assign marker_78 = marker_wanted && !pair;

    always_ff @(posedge clk) begin
        history <= {history[6:1], marker_78};
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            in_first <= 1'b0;
        end else begin
            in_first <= marker_78;
        end
    end

    logic [31:0] mutant_data;

    // The bad case puts the difference in the first cycle of a slot, so it must fail.
`ifdef BAD
    assign mutant_data = {in_data[31:16], in_first ? mutant_low : in_data[15:0]};
`else
    assign mutant_data = {in_data[31:16], marker_78 && !in_first ? mutant_low : in_data[15:0]};
`endif

    logic [31:0] b1;
    logic [31:0] b3;
    logic [31:0] b5;
    logic [31:0] mutant_b1;
    logic [31:0] mutant_b3;
    logic [31:0] mutant_b5;

    dpd_basis u_basis (.clk, .rst, .in_first, .in_valid, .in_data, .b1, .b3, .b5);
    dpd_basis u_mutant_basis (
        .clk, .rst, .in_first, .in_valid, .in_data(mutant_data), .b1(mutant_b1), .b3(mutant_b3), .b5(mutant_b5)
    );

    // The mutant's sample reaches the basis through x_hold_1 and the squares;
    // the registers after those must agree.
    `define SAME(name) (u_basis.name == u_mutant_basis.name)

    logic same;

    always_comb begin
        same = `SAME(x_hold_1[31:16])
            && (!u_basis.hold_2_i || `SAME(x_hold_1[15:0]))
            && (!u_basis.p1_load || `SAME(power_rounded))
            && `SAME(x_hold_2) && `SAME(x_hold_3) && `SAME(p1_held) && `SAME(p2_held)
            && `SAME(b3_i) && `SAME(b3_q) && `SAME(b5_i)
            && `SAME(u_power.a) && `SAME(u_power.digits) && `SAME(u_power.sum) && `SAME(u_power.carry)
            && `SAME(u_power.rounded)
            && `SAME(u_fifth.a) && `SAME(u_fifth.digits) && `SAME(u_fifth.sum) && `SAME(u_fifth.carry)
            && `SAME(u_fifth.rounded)
            && {b1, b3, b5} == {mutant_b1, mutant_b3, mutant_b5};
    end

    always_comb assert (same);

endmodule
