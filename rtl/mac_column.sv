// One multiply-accumulate column of the decimator.
module mac_column (
    input  logic               clk,
    input  logic signed [22:0] sample,
    input  logic signed [15:0] coefficient,
    input  logic               restart,
    output logic signed [41:0] partial_sum
);

    logic signed [22:0] sample_held;
    logic signed [15:0] coefficient_held;
    logic signed [38:0] product;

    // INPUT REGISTER

    always_ff @(posedge clk) begin
        sample_held      <= sample;
        coefficient_held <= coefficient;
    end

    // MULTIPLY

    always_ff @(posedge clk) begin
        product <= sample_held * coefficient_held;
    end

    // ACCUMULATE

    always_ff @(posedge clk) begin
        partial_sum <= 42'(product) + (restart ? 42'sd0 : partial_sum);
    end

endmodule
