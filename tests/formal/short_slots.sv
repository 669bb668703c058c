// Two consecutive slots of one to LONGEST cycles, closed by the newest marker
module short_slots #(
    parameter int LONGEST = 3
) (
    input  logic [2*LONGEST+1:0] marks,  // bit n: the marker n cycles ago
    output logic                 pair
);

    localparam int WIDTH = 2 * LONGEST + 2;

    always_comb begin
        pair = 1'b0;
        for (int first = 1; first <= LONGEST; first++) begin
            for (int second = 1; second <= LONGEST; second++) begin
                if (marks[0] && marks[first] && marks[first+second]
                    && (marks & ((WIDTH'(1) << (first + second)) - WIDTH'(2)) & ~(WIDTH'(1) << first)) == '0) begin
                    pair = 1'b1;
                end
            end
        end
    end

endmodule
