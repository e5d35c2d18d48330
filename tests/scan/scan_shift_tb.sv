// Shift bench that flushes a marked pattern through every scan chain of the netlist.
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 4;
    localparam int RING_CHAIN = 3;
    localparam logic [31:0] MARKER = 32'hB5E3_1C69;
    localparam int REPORTED_ERRORS = 8;

    // PORTS

    logic        clk_mod = 1'b0;
    logic        clk_ring = 1'b0;
    logic        rst_mod_n = 1'b1;
    logic        rst_ring_n = 1'b1;
    logic [15:0] mod_data = '0;
    logic [7:0]  ring_in_data = '0;
    logic        ring_in_strobe = 1'b0;
    logic        scan_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic [3:0]  scan_in = '0;
    logic [3:0]  scan_out;
    logic        bb_clk;
    logic [15:0] bb_i;
    logic [15:0] bb_q;
    logic        bb_valid;
    logic [7:0]  ring_out_data;
    logic        ring_out_strobe;

    marina_ddc dut (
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

    // SHIFT CLOCKS

    // Both at 100 MHz, clk_ring 3 ns behind, since the two are unrelated
    always #5 clk_mod = !clk_mod;

    initial begin
        #3;
        forever #5 clk_ring = !clk_ring;
    end

    // PATTERN

    int length [CHAINS];
    bit inverting [CHAINS];
    int errors [CHAINS];
    int checked [CHAINS];

    // 0011 repeated over the chain's length, the marker, then 0011 again
    function automatic logic pattern_bit(int chain, int position);
        int offset;
        offset = position - length[chain];
        if (offset >= 0 && offset < 32) begin
            return MARKER[31 - offset];
        end
        return position[1];
    endfunction

    // Drive on the falling edge and compare what the last rising edge left
    // at scan_out. After n edges a chain of length L shows the bit driven
    // before edge n - L, inverted once per flop.
    task automatic shift_chain(int chain);
        logic expected;
        int cycles;
        cycles = 2 * length[chain] + 32;
        for (int edges = 0; edges <= cycles; edges++) begin
            if (edges >= length[chain]) begin
                expected = pattern_bit(chain, edges - length[chain]) ^ inverting[chain];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (errors[chain] < REPORTED_ERRORS) begin
                        $display("chain %0d: bit %0d out is %b, expected %b",
                                 chain, edges - length[chain], scan_out[chain], expected);
                    end
                    errors[chain]++;
                end
            end
            scan_in[chain] = pattern_bit(chain, edges);
            if (chain == RING_CHAIN) begin
                @(negedge clk_ring);
            end else begin
                @(negedge clk_mod);
            end
        end
    endtask

    // RUN

    initial begin
        int failures;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
                $finish;
            end
            if (!$value$plusargs($sformatf("inverting%0d=%%d", chain), inverting[chain])) begin
                $display("SCAN SHIFT FAIL: no parity for chain %0d", chain);
                $finish;
            end
        end

        @(negedge clk_mod);
        fork
            shift_chain(0);
            shift_chain(1);
            shift_chain(2);
            begin
                @(negedge clk_ring);
                shift_chain(3);
            end
        join

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits checked, %0d wrong",
                     chain, length[chain], checked[chain], errors[chain]);
            if (errors[chain] > 0 || checked[chain] != length[chain] + 33) begin
                failures++;
            end
        end
        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #1ms;
        $display("SCAN SHIFT FAIL: watchdog");
        $finish;
    end

endmodule
