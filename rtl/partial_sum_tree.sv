// Adder tree for the eight partial sums of one rail.
module partial_sum_tree (
    input  logic               clk,
    input  logic               load,
    input  logic [7:0][41:0]   partial_sums,
    output logic signed [44:0] total
);

    logic [3:0][42:0] pair_sums;

    // PAIRS

    always_ff @(posedge clk) begin
        if (load) begin
            for (int i = 0; i < 4; i++) begin
                pair_sums[i] <= 43'(signed'(partial_sums[2 * i])) + 43'(signed'(partial_sums[2 * i + 1]));
            end
        end
    end

    // TOTAL

    always_ff @(posedge clk) begin
        total <= 45'(signed'(pair_sums[0])) + 45'(signed'(pair_sums[1]))
               + 45'(signed'(pair_sums[2])) + 45'(signed'(pair_sums[3]));
    end

endmodule
