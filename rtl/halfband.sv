// Half-band decimate-by-2, one new output in every second half-rate cycle.
module halfband (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] i_in,
    input  logic [15:0] q_in,
    output logic [22:0] i_out,
    output logic [22:0] q_out
);

    logic               rst_early_n;
    logic               rst_local_n;
    logic               keep;
    logic signed [15:0] i_history [1:10];
    logic signed [15:0] q_history [1:10];
    logic signed [16:0] i_outer;        // M[n] + M[n-10]
    logic signed [16:0] i_middle;       // M[n-2] + M[n-8]
    logic signed [16:0] i_inner;        // M[n-4] + M[n-6]
    logic signed [16:0] q_outer;
    logic signed [16:0] q_middle;
    logic signed [16:0] q_inner;
    logic signed [25:0] i_sum;
    logic signed [25:0] q_sum;

    // RESET PIPELINE

    always_ff @(posedge clk) begin
        rst_early_n <= rst_n;
        rst_local_n <= rst_early_n;
    end

    // OUTPUT PHASE

    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            keep <= 1'b0;
        end else begin
            keep <= !keep;
        end
    end

    // SAMPLE HISTORY

    always_ff @(posedge clk) begin
        i_history[1] <= signed'(i_in);
        q_history[1] <= signed'(q_in);
        for (int k = 2; k <= 10; k++) begin
            i_history[k] <= i_history[k - 1];
            q_history[k] <= q_history[k - 1];
        end
    end

    // SYMMETRIC PAIRS

    always_ff @(posedge clk) begin
        i_outer  <= 17'(signed'(i_in)) + 17'(i_history[10]);
        i_middle <= 17'(i_history[2]) + 17'(i_history[8]);
        i_inner  <= 17'(i_history[4]) + 17'(i_history[6]);
        q_outer  <= 17'(signed'(q_in)) + 17'(q_history[10]);
        q_middle <= 17'(q_history[2]) + 17'(q_history[8]);
        q_inner  <= 17'(q_history[4]) + 17'(q_history[6]);
    end

    // TAPS

    // 3 outer - 25 middle + 150 inner + 256 centre, plus 4 to round. The
    // centre sample M[n-5] has moved on to history 6 by the time its pairs
    // are registered.
    assign i_sum = (26'(i_outer) <<< 1) + 26'(i_outer)
                 - (26'(i_middle) <<< 4) - (26'(i_middle) <<< 3) - 26'(i_middle)
                 + (26'(i_inner) <<< 7) + (26'(i_inner) <<< 4) + (26'(i_inner) <<< 2) + (26'(i_inner) <<< 1)
                 + (26'(i_history[6]) <<< 8) + 26'sd4;
    assign q_sum = (26'(q_outer) <<< 1) + 26'(q_outer)
                 - (26'(q_middle) <<< 4) - (26'(q_middle) <<< 3) - 26'(q_middle)
                 + (26'(q_inner) <<< 7) + (26'(q_inner) <<< 4) + (26'(q_inner) <<< 2) + (26'(q_inner) <<< 1)
                 + (26'(q_history[6]) <<< 8) + 26'sd4;

    // OUTPUT

    always_ff @(posedge clk) begin
        if (keep) begin
            i_out <= 23'(i_sum >>> 3);
            q_out <= 23'(q_sum >>> 3);
        end
    end

endmodule
