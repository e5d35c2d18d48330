// Forwarded quarter-rate clock, three clk_mod periods behind the data edge.
module forwarded_clock (
    input  logic       clk_full,
    input  logic [1:0] phase,
    output logic       bb_clk
);

    // High while the count is 3 or 0 after this edge, so it rises three
    // periods after each quarter-rate edge and keeps a 50% duty cycle.
    always_ff @(posedge clk_full) begin
        bb_clk <= phase[1];
    end

endmodule
