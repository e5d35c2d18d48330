// Five pipelined CIC integrators on one rail, 14-bit wrap-around.
module cic_integrator (
    input  logic        clk,
    input  logic [4:0]  sample_in,
    output logic [13:0] sample_out
);

    logic [13:0] sample_wide;
    logic [13:0] sum_1;
    logic [13:0] sum_2;
    logic [13:0] sum_3;
    logic [13:0] sum_4;
    logic [13:0] sum_5;

    assign sample_wide = {{9{sample_in[4]}}, sample_in};

    // INTEGRATORS

    // These registers have no reset, because the fifth comb difference
    // removes any start state. Each stage must stay a single 14-bit add to
    // close in one clk_mod period.
    always_ff @(posedge clk) begin
        sum_1 <= sum_1 + sample_wide;
        sum_2 <= sum_2 + sum_1;
        sum_3 <= sum_3 + sum_2;
        sum_4 <= sum_4 + sum_3;
        sum_5 <= sum_5 + sum_4;
    end

    assign sample_out = sum_5;

endmodule
