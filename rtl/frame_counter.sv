// Frame sequence of the decimator on the quarter-rate clock.
module frame_counter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       resume,
    input  logic [3:0] profile,
    output logic [2:0] frame_cycle,
    output logic [4:0] frame_number,    // frame index modulo the bank depth
    output logic [3:0] profile_active,
    output logic       frame_last,
    output logic       sum_complete,    // accumulators hold a whole frame
    output logic       output_strobe
);

    localparam logic [4:0] FLUSH_FRAMES = 5'd16;

    logic [4:0] flush_count;

    // FRAME POSITION

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_cycle <= '0;
        end else begin
            frame_cycle <= frame_cycle + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_number   <= '0;
            profile_active <= '0;
        end else if (frame_cycle == 3'd7) begin
            frame_number   <= frame_number + 5'd1;
            profile_active <= profile;
        end
    end

    // FLUSH

    always_ff @(posedge clk) begin
        if (!rst_n || resume) begin
            flush_count <= FLUSH_FRAMES;
        end else if (frame_cycle == 3'd7 && flush_count != 5'd0) begin
            flush_count <= flush_count - 5'd1;
        end
    end

    // STROBES

    // A frame's sums are complete in the accumulators in cycle 3 of the next
    // frame and reach the output registers in cycle 6.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_last    <= 1'b0;
            sum_complete  <= 1'b0;
            output_strobe <= 1'b0;
        end else begin
            frame_last    <= (frame_cycle == 3'd6);
            sum_complete  <= (frame_cycle == 3'd2);
            output_strobe <= (frame_cycle == 3'd4) && (flush_count == 5'd0);
        end
    end

endmodule
