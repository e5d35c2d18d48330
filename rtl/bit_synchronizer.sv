// Two-flop synchroniser for one level signal.
module bit_synchronizer (
    input  logic clk,
    input  logic rst_n,
    input  logic async_in,
    output logic sync_out
);

    logic stage_1;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_1  <= 1'b0;
            sync_out <= 1'b0;
        end else begin
            stage_1  <= async_in;
            sync_out <= stage_1;
        end
    end

endmodule
