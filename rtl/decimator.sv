// Polyphase decimate-by-8 filter on the MAC array, with its output stage.
module decimator #(
    parameter int MAC_COLUMNS = 16
) (
    input  logic        clk_quarter,
    input  logic        clk_control,
    input  logic        rst_n,
    input  logic        resume,
    input  logic        running,
    input  logic [22:0] hb_i,
    input  logic [22:0] hb_q,
    input  logic [3:0]  profile,
    input  logic        coef_request,
    input  logic        coef_write,
    input  logic        coef_bank_select,
    input  logic [6:0]  coef_address,
    input  logic [63:0] coef_write_data,
    output logic [63:0] coef_read_data,
    output logic        coef_done,
    output logic [15:0] bb_i,
    output logic [15:0] bb_q,
    output logic        bb_valid,
    output logic        output_clipped,
    output logic        frame_last
);

    localparam int BANKS = MAC_COLUMNS / 2;   // one column per bank and rail

    logic                   reset_stage;
    logic                   reset_n;
    logic                   sequence_reset_n;
    logic [2:0]             frame_cycle;
    logic [4:0]             frame_number;
    logic [3:0]             profile_active;
    logic                   sum_complete;
    logic                   output_strobe;
    logic [45:0]            sample_word;
    logic [2:0]             write_bank;
    logic [4:0]             write_address;
    logic [4:0]             read_address;
    logic [BANKS-1:0][45:0] bank_words;
    logic [127:0]           coefficients;
    logic [BANKS-1:0][41:0] partial_sums_i;
    logic [BANKS-1:0][41:0] partial_sums_q;
    logic signed [44:0]     total_i;
    logic signed [44:0]     total_q;

    // RESET

    always_ff @(posedge clk_quarter) begin
        reset_stage <= rst_n;
        reset_n     <= reset_stage;
    end

    // The quarter-rate branch runs at the full clk_mod rate for the first
    // edges of a reset, before reset_n arrives. The raw core reset stops the
    // frame sequence and the output strobe there, so bb_valid cannot rise
    // off the frame grid.
    assign sequence_reset_n = reset_n && rst_n;

    // FRAME SEQUENCE

    frame_counter u_frame_counter (
        .clk            (clk_quarter),
        .rst_n          (sequence_reset_n),
        .resume         (resume),
        .profile        (profile),
        .frame_cycle    (frame_cycle),
        .frame_number   (frame_number),
        .profile_active (profile_active),
        .frame_last     (frame_last),
        .sum_complete   (sum_complete),
        .output_strobe  (output_strobe)
    );

    // DELAY LINE

    // In frame k and cycle t the input register holds x[8k + t + 1], which
    // goes to bank 7 - t at address k + 1, while every bank reads address
    // k - t. The two addresses never meet within a frame.
    always_ff @(posedge clk_quarter) begin
        sample_word <= {hb_q, hb_i};
    end

    assign write_bank    = 3'd7 - frame_cycle;
    assign write_address = frame_number + 5'd1;
    assign read_address  = frame_number - {2'b00, frame_cycle};

    for (genvar bank = 0; bank < BANKS; bank++) begin : delay_line
        delay_bank u_delay_bank (
            .clk           (clk_quarter),
            .write_enable  (write_bank == bank[2:0]),
            .write_address (write_address),
            .write_data    (sample_word),
            .read_enable   (1'b1),
            .read_address  (read_address),
            .read_data     (bank_words[bank])
        );
    end

    // COEFFICIENTS

    coefficient_port u_coefficient_port (
        .clk              (clk_control),
        .rst_n            (rst_n),
        .running          (running),
        .filter_address   ({profile_active, frame_cycle}),
        .coef_request     (coef_request),
        .coef_write       (coef_write),
        .coef_bank_select (coef_bank_select),
        .coef_address     (coef_address),
        .coef_write_data  (coef_write_data),
        .coef_read_data   (coef_read_data),
        .coef_done        (coef_done),
        .coefficients     (coefficients)
    );

    // MAC ARRAY

    for (genvar bank = 0; bank < BANKS; bank++) begin : columns
        mac_column u_column_i (
            .clk         (clk_quarter),
            .sample      (bank_words[bank][22:0]),
            .coefficient (coefficients[16 * bank +: 16]),
            .restart     (sum_complete),
            .partial_sum (partial_sums_i[bank])
        );

        mac_column u_column_q (
            .clk         (clk_quarter),
            .sample      (bank_words[bank][45:23]),
            .coefficient (coefficients[16 * bank +: 16]),
            .restart     (sum_complete),
            .partial_sum (partial_sums_q[bank])
        );
    end

    // ADDER TREES

    partial_sum_tree u_tree_i (
        .clk          (clk_quarter),
        .load         (sum_complete),
        .partial_sums (partial_sums_i),
        .total        (total_i)
    );

    partial_sum_tree u_tree_q (
        .clk          (clk_quarter),
        .load         (sum_complete),
        .partial_sums (partial_sums_q),
        .total        (total_q)
    );

    // OUTPUT

    output_stage u_output_stage (
        .clk      (clk_quarter),
        .rst_n    (sequence_reset_n),
        .strobe   (output_strobe),
        .total_i  (total_i),
        .total_q  (total_q),
        .bb_i     (bb_i),
        .bb_q     (bb_q),
        .bb_valid (bb_valid),
        .clipped  (output_clipped)
    );

endmodule
