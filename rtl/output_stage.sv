// Rounding, saturation and output registers of the baseband port.
module output_stage (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               strobe,
    input  logic signed [44:0] total_i,
    input  logic signed [44:0] total_q,
    output logic [15:0]        bb_i,
    output logic [15:0]        bb_q,
    output logic               bb_valid,
    output logic               clipped      // strobe with I or Q saturated
);

    // ROUND AND SATURATE

    function automatic logic [15:0] round_saturate(input logic signed [44:0] total);
        logic signed [26:0] rounded;
        rounded = 27'((total + (45'sd1 <<< 17)) >>> 18);
        if (rounded > 27'sd32767) begin
            round_saturate = 16'h7fff;
        end else if (rounded < -27'sd32768) begin
            round_saturate = 16'h8000;
        end else begin
            round_saturate = rounded[15:0];
        end
    endfunction

    // A sample that rounds exactly to full scale is not clipped
    function automatic logic saturates(input logic signed [44:0] total);
        logic signed [26:0] rounded;
        rounded   = 27'((total + (45'sd1 <<< 17)) >>> 18);
        saturates = (rounded > 27'sd32767) || (rounded < -27'sd32768);
    endfunction

    assign clipped = strobe && (saturates(total_i) || saturates(total_q));

    // OUTPUT REGISTERS

    always_ff @(posedge clk) begin
        if (strobe) begin
            bb_i <= round_saturate(total_i);
            bb_q <= round_saturate(total_q);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            bb_valid <= 1'b0;
        end else begin
            bb_valid <= strobe;
        end
    end

endmodule
