// Coefficient banks with their filter and register-file port.
module coefficient_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         running,
    input  logic [6:0]   filter_address,
    input  logic         coef_request,
    input  logic         coef_write,
    input  logic         coef_bank_select,
    input  logic [6:0]   coef_address,
    input  logic [63:0]  coef_write_data,
    output logic [63:0]  coef_read_data,
    output logic         coef_done,
    output logic [127:0] coefficients    // bank 1 above bank 0
);

    logic        reset_stage;
    logic        reset_n;
    logic        running_held;
    logic        answer;
    logic        access;
    logic [6:0]  address;
    logic [63:0] read_data [2];

    // RESET

    always_ff @(posedge clk) begin
        reset_stage <= rst_n;
        reset_n     <= reset_stage;
    end

    // REGISTER FILE HANDSHAKE

    // The register file raises coef_request with the other coef_* inputs
    // valid and holds them until it samples coef_done, which is high for one
    // cycle, the cycle after the first request cycle. The request must fall on
    // the edge that samples coef_done, or a second access starts. Read data is
    // valid in the coef_done cycle. A request is refused, with the same answer
    // and no bank access, when running (registered once on this clock) is
    // high in its first cycle.
    always_ff @(posedge clk) begin
        running_held <= running;
    end

    // The raw core reset also blocks the banks, because the control branch runs
    // at the full clk_mod rate for the first edges of a reset.
    assign answer = coef_request && !coef_done && reset_n && rst_n;
    assign access = answer && !running_held;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            coef_done <= 1'b0;
        end else begin
            coef_done <= answer;
        end
    end

    // BANKS

    assign address = access ? coef_address : filter_address;

    for (genvar bank = 0; bank < 2; bank++) begin : banks
        coefficient_bank u_coefficient_bank (
            .clk          (clk),
            .chip_enable  (running_held || access),
            .write_enable (access && coef_write && (coef_bank_select == bank[0])),
            .address      (address),
            .write_data   (coef_write_data),
            .read_data    (read_data[bank])
        );
    end

    assign coefficients   = {read_data[1], read_data[0]};
    assign coef_read_data = read_data[coef_bank_select];

endmodule
