// Channel merge, the mean of A and B on each rail.
module merge (
    input  logic        clk,
    input  logic [15:0] a_i,
    input  logic [15:0] a_q,
    input  logic [15:0] b_i,
    input  logic [15:0] b_q,
    output logic [15:0] i_out,
    output logic [15:0] q_out
);

    always_ff @(posedge clk) begin
        i_out <= 16'(({a_i[15], a_i} + {b_i[15], b_i}) >> 1);
        q_out <= 16'(({a_q[15], a_q} + {b_q[15], b_q}) >> 1);
    end

endmodule
