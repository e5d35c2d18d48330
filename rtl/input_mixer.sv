// Input register and fs/4 sign mixer for both channels.
module input_mixer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [15:0] mod_data,
    output logic [4:0]  a_i,
    output logic [4:0]  a_q,
    output logic [4:0]  b_i,
    output logic [4:0]  b_q
);

    logic        rst_early_n;
    logic        rst_local_n;
    logic [15:0] data;
    logic        parity;          // m
    logic [4:0]  a_even;
    logic [4:0]  a_odd;
    logic [4:0]  b_even;
    logic [4:0]  b_odd;

    // RESET PIPELINE

    always_ff @(posedge clk) begin
        rst_early_n <= rst_n;
        rst_local_n <= rst_early_n;
    end

    // INPUT REGISTER

    // Registered straight from the port, because the 310 ps input delay
    // leaves only about 480 ps for this path.
    always_ff @(posedge clk) begin
        data <= mod_data;
    end

    // PARITY

    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            parity <= 1'b0;
        end else begin
            parity <= !parity;
        end
    end

    // SIGN MIXER

    // Widen to 5 bits before negating so that -(-8) is representable
    assign a_even = {data[3], data[3:0]};
    assign a_odd  = {data[7], data[7:4]};
    assign b_even = {data[11], data[11:8]};
    assign b_odd  = {data[15], data[15:12]};

    always_ff @(posedge clk) begin
        a_i <= parity ? -a_even : a_even;
        a_q <= parity ? a_odd : -a_odd;
        b_i <= parity ? -b_even : b_even;
        b_q <= parity ? b_odd : -b_odd;
    end

endmodule
