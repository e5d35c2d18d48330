// Channel B rotator: NCO, cosine and sine table, and complex multiply by exp(-j theta).
module rotator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [23:0] offset,
    input  logic [23:0] increment,
    input  logic [15:0] i_in,
    input  logic [15:0] q_in,
    output logic [15:0] i_out,
    output logic [15:0] q_out
);

    logic               rst_early_n;
    logic               rst_local_n;
    logic [23:0]        phi;
    logic [9:0]         angle;              // p
    logic [14:0]        cosine_table;
    logic [14:0]        sine_table;
    logic [14:0]        cosine_magnitude;
    logic [14:0]        sine_magnitude;
    logic [1:0]         table_quadrant;
    logic [1:0]         product_quadrant;
    logic signed [31:0] i_cos_product;
    logic signed [31:0] q_sin_product;
    logic signed [31:0] q_cos_product;
    logic signed [31:0] i_sin_product;
    logic signed [32:0] i_cosine_term;      // BI x C(p)
    logic signed [32:0] q_sine_term;        // BQ x S(p)
    logic signed [32:0] q_cosine_term;      // BQ x C(p)
    logic signed [32:0] i_sine_term;        // BI x S(p)
    logic signed [16:0] i_rounded;
    logic signed [16:0] q_rounded;

    function automatic logic [15:0] saturate(input logic [16:0] value);
        if (value[16] == value[15]) begin
            return value[15:0];
        end
        return {value[16], {15{!value[16]}}};
    endfunction

    // RESET PIPELINE

    always_ff @(posedge clk) begin
        rst_early_n <= rst_n;
        rst_local_n <= rst_early_n;
    end

    // NCO

    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            phi <= '0;
        end else begin
            phi <= phi + increment;
        end
    end

    // The angle is the top ten bits of theta = phi + offset. It runs two
    // stages ahead of the data, so a sample that enters the FIR in the same
    // cycle as phi and offset meets its angle in the products.
    always_ff @(posedge clk) begin
        angle <= 10'((phi + offset) >> 14);
    end

    // FIRST-QUADRANT TABLE

    sincos_table u_table (
        .index  (angle[7:0]),
        .cosine (cosine_table),
        .sine   (sine_table)
    );

    // Register the table outputs with no logic in between. Yosys then keeps
    // the angle register in front of the table instead of moving it behind,
    // which would put the phase adder and the table in one cycle.
    always_ff @(posedge clk) begin
        cosine_magnitude <= cosine_table;
        sine_magnitude   <= sine_table;
        table_quadrant   <= angle[9:8];
    end

    // PRODUCTS

    always_ff @(posedge clk) begin
        i_cos_product    <= signed'(i_in) * signed'({1'b0, cosine_magnitude});
        q_sin_product    <= signed'(q_in) * signed'({1'b0, sine_magnitude});
        q_cos_product    <= signed'(q_in) * signed'({1'b0, cosine_magnitude});
        i_sin_product    <= signed'(i_in) * signed'({1'b0, sine_magnitude});
        product_quadrant <= table_quadrant;
    end

    // QUADRANT

    // Odd quadrants swap the cosine and sine products, then the signs of
    // C(p) and S(p) follow from the quadrant.
    always_comb begin
        if (product_quadrant[0]) begin
            i_cosine_term = 33'(i_sin_product);
            q_sine_term   = 33'(q_cos_product);
            q_cosine_term = 33'(q_sin_product);
            i_sine_term   = 33'(i_cos_product);
        end else begin
            i_cosine_term = 33'(i_cos_product);
            q_sine_term   = 33'(q_sin_product);
            q_cosine_term = 33'(q_cos_product);
            i_sine_term   = 33'(i_sin_product);
        end
        if (product_quadrant[1] ^ product_quadrant[0]) begin
            i_cosine_term = -i_cosine_term;
            q_cosine_term = -q_cosine_term;
        end
        if (product_quadrant[1]) begin
            q_sine_term = -q_sine_term;
            i_sine_term = -i_sine_term;
        end
    end

    // SUM, ROUND AND SATURATE

    assign i_rounded = 17'((i_cosine_term + q_sine_term + 33'sd16384) >>> 15);
    assign q_rounded = 17'((q_cosine_term - i_sine_term + 33'sd16384) >>> 15);

    always_ff @(posedge clk) begin
        i_out <= saturate(i_rounded);
        q_out <= saturate(q_rounded);
    end

endmodule
