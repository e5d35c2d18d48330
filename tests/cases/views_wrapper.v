// Top that holds marina_ddc alone, for timing its Liberty view.
module marina_ddc_top (
    input         clk_mod,
    input         rst_mod_n,
    input  [15:0] mod_data,
    output        bb_clk,
    output [15:0] bb_i,
    output [15:0] bb_q,
    output        bb_valid,
    input         clk_ring,
    input         rst_ring_n,
    input  [7:0]  ring_in_data,
    input         ring_in_strobe,
    output [7:0]  ring_out_data,
    output        ring_out_strobe,
    input         scan_mode,
    input         scan_en,
    input  [3:0]  scan_in,
    output [3:0]  scan_out
);

    marina_ddc u_block (
        .clk_mod         (clk_mod),
        .rst_mod_n       (rst_mod_n),
        .mod_data        (mod_data),
        .bb_clk          (bb_clk),
        .bb_i            (bb_i),
        .bb_q            (bb_q),
        .bb_valid        (bb_valid),
        .clk_ring        (clk_ring),
        .rst_ring_n      (rst_ring_n),
        .ring_in_data    (ring_in_data),
        .ring_in_strobe  (ring_in_strobe),
        .ring_out_data   (ring_out_data),
        .ring_out_strobe (ring_out_strobe),
        .scan_mode       (scan_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

endmodule
