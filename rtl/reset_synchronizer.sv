// Two-flop reset synchroniser, asserted at once and released on a clock edge.
module reset_synchronizer (
    input  logic clk,
    input  logic async_rst_n,
    output logic sync_rst_n
);

    logic stage_1;

    always_ff @(posedge clk or negedge async_rst_n) begin
        if (!async_rst_n) begin
            stage_1    <= 1'b0;
            sync_rst_n <= 1'b0;
        end else begin
            stage_1    <= 1'b1;
            sync_rst_n <= stage_1;
        end
    end

endmodule
