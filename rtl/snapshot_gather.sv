// Pairs consecutive half-rate samples of both channels into snapshot words.
module snapshot_gather (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] a_i,
    input  logic [15:0] a_q,
    input  logic [15:0] b_i,
    input  logic [15:0] b_q,
    output logic [63:0] word_a,
    output logic [63:0] word_b
);

    logic        rst_stage_n;
    logic        rst_local_n;
    logic        second_half;    // second half-rate cycle of a quarter-rate cycle
    logic [31:0] early_a;
    logic [31:0] early_b;

    // RESET PIPELINE

    always_ff @(posedge clk) begin
        rst_stage_n <= rst_n;
        rst_local_n <= rst_stage_n;
    end

    // PHASE

    // The core reset releases on a quarter-rate edge, so second_half is low
    // after every half-rate edge that is also a quarter-rate edge. A park
    // stops both branches at a frame boundary, which keeps them in step.
    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            second_half <= 1'b0;
        end else begin
            second_half <= !second_half;
        end
    end

    // WORDS

    always_ff @(posedge clk) begin
        early_a <= {a_q, a_i};
        early_b <= {b_q, b_i};
    end

    // Words are formed on the half-rate edge midway between two quarter-rate
    // edges, so each is stable across the next quarter-rate edge.
    always_ff @(posedge clk) begin
        if (!second_half) begin
            word_a <= {a_q, a_i, early_a};
            word_b <= {b_q, b_i, early_b};
        end
    end

endmodule
