// I/Q alignment: I delayed by one sample, Q by 1.25 samples.
module iq_align (
    input  logic        clk,
    input  logic [13:0] i_in,
    input  logic [13:0] q_in,
    output logic [15:0] i_out,
    output logic [15:0] q_out
);

    logic [13:0]        i_delay [2];
    logic [13:0]        q_delay [1:3];
    logic signed [21:0] q_0;
    logic signed [21:0] q_1;
    logic signed [21:0] q_2;
    logic signed [21:0] q_3;
    logic signed [21:0] near_sum;
    logic signed [21:0] far_sum;
    logic [14:0]        q_result;

    // I RAIL

    // One sample of delay plus the output register of the Q filter
    always_ff @(posedge clk) begin
        i_delay[0] <= i_in;
        i_delay[1] <= i_delay[0];
    end

    assign i_out = {{2{i_delay[1][13]}}, i_delay[1]};

    // Q HISTORY

    always_ff @(posedge clk) begin
        q_delay[1] <= q_in;
        q_delay[2] <= q_delay[1];
        q_delay[3] <= q_delay[2];
    end

    assign q_0 = {{8{q_in[13]}}, q_in};
    assign q_1 = {{8{q_delay[1][13]}}, q_delay[1]};
    assign q_2 = {{8{q_delay[2][13]}}, q_delay[2]};
    assign q_3 = {{8{q_delay[3][13]}}, q_delay[3]};

    // LAGRANGE FILTER

    // The taps (-14, 210, 70, -10) share a factor of 2, so the filter uses
    // (-7, 105, 35, -5) and rounds at bit 7 instead of bit 8.
    assign near_sum = (q_1 <<< 7) - (q_1 <<< 4) - (q_1 <<< 3) + q_1 - (q_0 <<< 3) + q_0;
    assign far_sum  = (q_2 <<< 5) + (q_2 <<< 1) + q_2 - (q_3 <<< 2) - q_3 + 22'sd64;

    always_ff @(posedge clk) begin
        q_result <= 15'((near_sum + far_sum) >>> 7);
    end

    assign q_out = {q_result[14], q_result};

endmodule
