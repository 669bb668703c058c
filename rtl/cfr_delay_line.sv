// Look-ahead delay line. It is a 22-entry FIFO written once per input slot and
// read once per output slot, so each read returns the sample, or the
// emptiness, of the matching input slot however the slots in between were
// shortened. A slot's entry is written in its cycle 2, read in cycle 77 and
// written again by the slot 22 later, so up to 21 slot starts may fall into
// the 74 cycles after its own. With k of the slots there shortened to one
// cycle, (74 + 3k) / 4 rounded down start there: 18 with none, 21 with four.
// Only a new lock shortens a slot, and at most one slot between two releases
// of the lock. Relock commands land at least five hclk cycles less one clk
// cycle apart (when hresetn cuts one request short), so with hclk at most
// 200 MHz four releases span at least 74 cycles. Five shortened slots in the
// 74 cycles would need four releases within 72, so at most four slots there
// are shortened.
module cfr_delay_line (
    input  logic        clk,
    input  logic        rst,
    input  logic        write_marker,
    input  logic        read_marker,
    input  logic [31:0] write_data,
    input  logic        write_valid,
    input  logic        write_bypass,
    output logic [31:0] read_data,
    output logic        read_valid_low,
    output logic        read_valid_high,
    output logic        read_bypass_low,
    output logic        read_bypass_high
);

    localparam int DEPTH = 22;

    // strobes and read pointers, one copy per load group
    logic             write_strobe_entry;
    logic             write_strobe_pointer;
    logic             read_strobe_low;
    logic             read_strobe_high;
    logic             read_strobe_pointer_low;
    logic             read_strobe_pointer_high;
    logic [DEPTH-1:0] read_pointer_low;
    logic [DEPTH-1:0] read_pointer_high;

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            write_strobe_entry <= 1'b0;
            write_strobe_pointer <= 1'b0;
            read_strobe_low <= 1'b0;
            read_strobe_high <= 1'b0;
            read_strobe_pointer_low <= 1'b0;
            read_strobe_pointer_high <= 1'b0;
            read_pointer_low <= DEPTH'(1);
            read_pointer_high <= DEPTH'(1);
        end else begin
            write_strobe_entry <= write_marker;
            write_strobe_pointer <= write_marker;
            read_strobe_low <= read_marker;
            read_strobe_high <= read_marker;
            read_strobe_pointer_low <= read_marker;
            read_strobe_pointer_high <= read_marker;
            if (read_strobe_pointer_low) begin
                read_pointer_low <= {read_pointer_low[DEPTH-2:0], read_pointer_low[DEPTH-1]};
            end
            if (read_strobe_pointer_high) begin
                read_pointer_high <= {read_pointer_high[DEPTH-2:0], read_pointer_high[DEPTH-1]};
            end
        end
    end

    // one-hot write pointer
    logic [DEPTH-1:0] write_pointer;

    always_ff @(posedge clk) begin
        if (rst) begin
            write_pointer <= DEPTH'(1);
        end else if (write_strobe_pointer) begin
            write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
        end
    end

    // entries
    logic [31:0]      entry_data [DEPTH];
    logic [DEPTH-1:0] entry_valid;
    logic [DEPTH-1:0] entry_bypass;

    always_ff @(posedge clk) begin
        for (int entry = 0; entry < DEPTH; entry++) begin
            if (write_strobe_entry && write_pointer[entry]) begin
                entry_data[entry] <= write_data;
                entry_bypass[entry] <= write_bypass;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid <= '0;
        end else begin
            for (int entry = 0; entry < DEPTH; entry++) begin
                if (write_strobe_entry && write_pointer[entry]) begin
                    entry_valid[entry] <= write_valid;
                end
            end
        end
    end

    // read mux
    logic [15:0] read_low_next;
    logic [15:0] read_high_next;
    logic        read_valid_next;
    logic        read_bypass_next;

    always_comb begin
        read_low_next = '0;
        read_high_next = '0;
        read_valid_next = 1'b0;
        read_bypass_next = 1'b0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            read_low_next = read_low_next | (entry_data[entry][15:0] & {16{read_pointer_low[entry]}});
            read_high_next = read_high_next | (entry_data[entry][31:16] & {16{read_pointer_high[entry]}});
            read_valid_next = read_valid_next | (entry_valid[entry] & read_pointer_low[entry]);
            read_bypass_next = read_bypass_next | (entry_bypass[entry] & read_pointer_low[entry]);
        end
    end

    // read registers, flags once per output half
    always_ff @(posedge clk) begin
        if (read_strobe_low) begin
            read_data[15:0] <= read_low_next;
        end
        if (read_strobe_high) begin
            read_data[31:16] <= read_high_next;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid_low <= 1'b0;
            read_valid_high <= 1'b0;
        end else if (read_strobe_low) begin
            read_valid_low <= read_valid_next;
            read_valid_high <= read_valid_next;
        end
        if (read_strobe_low) begin
            read_bypass_low <= read_bypass_next;
            read_bypass_high <= read_bypass_next;
        end
    end

endmodule
