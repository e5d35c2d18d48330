// Half-rate copy of channel B's FIR taps and NCO words.
module correction_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        apply,
    input  logic [63:0] new_taps,
    input  logic [23:0] new_offset,
    input  logic [23:0] new_increment,
    output logic [63:0] taps,
    output logic [23:0] offset,
    output logic [23:0] increment
);

    // Identity correction, tap 1 at 1.0 in Q2.14
    localparam logic [63:0] RESET_TAPS = {16'd0, 16'd0, 16'd16384, 16'd0};

    logic rst_early_n;
    logic rst_local_n;

    // RESET PIPELINE

    always_ff @(posedge clk) begin
        rst_early_n <= rst_n;
        rst_local_n <= rst_early_n;
    end

    // REGISTERS

    // apply is a quarter-rate level, so it is seen on two half-rate edges and
    // the same words load twice.
    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            taps      <= RESET_TAPS;
            offset    <= '0;
            increment <= '0;
        end else if (apply) begin
            taps      <= new_taps;
            offset    <= new_offset;
            increment <= new_increment;
        end
    end

endmodule
