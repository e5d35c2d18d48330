// Channel A delay, equal to channel B's latency through the FIR and rotator.
module delay_match (
    input  logic        clk,
    input  logic [15:0] i_in,
    input  logic [15:0] q_in,
    output logic [15:0] i_out,
    output logic [15:0] q_out
);

    // FIR centre tap 1, FIR stages 2, rotator stages 2
    localparam int DEPTH = 5;

    logic [15:0] i_delay [DEPTH];
    logic [15:0] q_delay [DEPTH];

    always_ff @(posedge clk) begin
        i_delay[0] <= i_in;
        q_delay[0] <= q_in;
        for (int k = 1; k < DEPTH; k++) begin
            i_delay[k] <= i_delay[k - 1];
            q_delay[k] <= q_delay[k - 1];
        end
    end

    assign i_out = i_delay[DEPTH - 1];
    assign q_out = q_delay[DEPTH - 1];

endmodule
