// Four-tap fractional-delay FIR on channel B, one tap set for I and Q.
module fd_fir (
    input  logic        clk,
    input  logic [63:0] taps,
    input  logic [15:0] i_in,
    input  logic [15:0] q_in,
    output logic [15:0] i_out,
    output logic [15:0] q_out
);

    logic signed [15:0] coefficient [4];
    logic signed [15:0] i_history   [1:3];
    logic signed [15:0] q_history   [1:3];
    logic signed [31:0] i_product   [4];
    logic signed [31:0] q_product   [4];
    logic signed [19:0] i_rounded;
    logic signed [19:0] q_rounded;

    function automatic logic [15:0] saturate(input logic [19:0] value);
        if (value[19:15] == {5{value[19]}}) begin
            return value[15:0];
        end
        return {value[19], {15{!value[19]}}};
    endfunction

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            coefficient[j] = signed'(taps[16 * j +: 16]);
        end
    end

    // SAMPLE HISTORY

    always_ff @(posedge clk) begin
        i_history[1] <= signed'(i_in);
        q_history[1] <= signed'(q_in);
        for (int j = 2; j < 4; j++) begin
            i_history[j] <= i_history[j - 1];
            q_history[j] <= q_history[j - 1];
        end
    end

    // PRODUCTS

    // All four products of a sample take the taps from the same cycle, so a
    // tap update never mixes old and new taps in one output.
    always_ff @(posedge clk) begin
        i_product[0] <= coefficient[0] * signed'(i_in);
        q_product[0] <= coefficient[0] * signed'(q_in);
        for (int j = 1; j < 4; j++) begin
            i_product[j] <= coefficient[j] * i_history[j];
            q_product[j] <= coefficient[j] * q_history[j];
        end
    end

    // SUM, ROUND AND SATURATE

    assign i_rounded = 20'((34'(i_product[0]) + 34'(i_product[1]) + 34'(i_product[2]) + 34'(i_product[3]) + 34'sd8192) >>> 14);
    assign q_rounded = 20'((34'(q_product[0]) + 34'(q_product[1]) + 34'(q_product[2]) + 34'(q_product[3]) + 34'sd8192) >>> 14);

    always_ff @(posedge clk) begin
        i_out <= saturate(i_rounded);
        q_out <= saturate(q_rounded);
    end

endmodule
