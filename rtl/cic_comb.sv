// Five CIC combs on one rail at half rate, differential delay 2.
module cic_comb (
    input  logic        clk,
    input  logic [13:0] sample_in,
    output logic [13:0] sample_out
);

    logic [13:0] stage   [6];     // stage 0 is the comb input register
    logic [13:0] delay_1 [5];
    logic [13:0] delay_2 [5];

    // CROSSING FROM FULL RATE

    // The integrator output is launched one clk_mod period before this edge,
    // so no logic may sit in front of this register.
    always_ff @(posedge clk) begin
        stage[0] <= sample_in;
    end

    // COMBS

    // No reset, the same as the integrators
    always_ff @(posedge clk) begin
        for (int k = 0; k < 5; k++) begin
            delay_1[k]   <= stage[k];
            delay_2[k]   <= delay_1[k];
            stage[k + 1] <= stage[k] - delay_2[k];
        end
    end

    assign sample_out = stage[5];

endmodule
