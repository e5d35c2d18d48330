// Idle and full-load runs of the marina_ddc netlist that record its switching activity.
`timescale 1ns/1ps

module power_tb;

    // REGISTERS

    localparam logic [6:0]  ID           = 7'h00;
    localparam logic [6:0]  CONTROL      = 7'h01;
    localparam logic [6:0]  COEF_ADDRESS = 7'h04;
    localparam logic [6:0]  COEF_DATA0   = 7'h05;
    localparam logic [15:0] RUN          = 16'h0001;
    localparam logic [7:0]  DONE         = 8'h01;

    localparam int FRAME_CYCLES = 32;
    localparam int FRAME_ZERO = 34;    // frame 0 starts about 34 cycles after the release edge
    localparam int VALID_CYCLE = 6;    // quarter-rate cycle of the frame with bb_valid high
    localparam int MOD_DEPTH = 1 << 16;
    localparam int IDLE_SETTLE_CYCLES = 1024;
    localparam int WATCHDOG_CYCLES = 40000;

    // CLOCKS

    longint period_ps = 889;
    int     cycle = -1;
    logic   clk_mod = 1'b0;
    logic   clk_ring = 1'b0;

    initial begin : mod_clock
        #1.0;
        forever begin
            cycle = cycle + 1;
            clk_mod = 1'b1;
            #((period_ps / 2) / 1000.0);
            clk_mod = 1'b0;
            #((period_ps - period_ps / 2) / 1000.0);
        end
    end

    initial begin : ring_clock
        #3.21;
        forever begin
            clk_ring = 1'b1;
            #5.0;
            clk_ring = 1'b0;
            #5.0;
        end
    end

    // DEVICE

    logic        rst_mod_n = 1'b0;
    logic        rst_ring_n = 1'b0;
    logic [15:0] mod_data = 16'h0000;
    logic        bb_clk;
    logic [15:0] bb_i;
    logic [15:0] bb_q;
    logic        bb_valid;
    logic [7:0]  ring_in_data;
    logic        ring_in_strobe;
    logic [7:0]  ring_out_data;
    logic        ring_out_strobe;
    logic [3:0]  scan_out;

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
        .scan_mode       (1'b0),
        .scan_en         (1'b0),
        .scan_in         (4'b0000),
        .scan_out        (scan_out)
    );

    ring_driver u_ring (
        .clk_ring         (clk_ring),
        .check_forwarding (1'b0),
        .ring_in_data     (ring_in_data),
        .ring_in_strobe   (ring_in_strobe),
        .ring_out_data    (ring_out_data),
        .ring_out_strobe  (ring_out_strobe)
    );

    // COMMON TASKS

    task automatic fail(input string reason);
        $display("POWER RUN FAIL %s (cycle %0d)", reason, cycle);
        $finish;
    endtask

    task automatic wait_cycles(input int count);
        int target;
        target = cycle + count;
        while (cycle < target) begin
            @(posedge clk_mod);
        end
    endtask

    always @(posedge clk_mod) begin
        if (cycle >= WATCHDOG_CYCLES) begin
            fail("watchdog");
        end
    end

    // STIMULUS

    // The workload case's modulator words repeat for as long as the run lasts,
    // in the idle run too, since the modulators keep running while a path is parked.
    logic [15:0] mod_words [0:MOD_DEPTH-1];
    logic [31:0] params [0:7];
    logic [63:0] profile_words [0:255];
    int          mod_count;

    always @(negedge clk_mod) begin
        mod_data <= mod_words[(cycle + 1) % mod_count];
    end

    // RING ACCESS

    task automatic access(input logic write, input logic [6:0] address, input logic [15:0] data,
                          output logic [7:0] status);
        int          number;
        logic [7:0]  hops;
        logic [15:0] value;
        u_ring.post(8'h00, {write, address}, data, 16, number);
        u_ring.collect(number, hops, status, value);
    endtask

    task automatic write_register(input logic [6:0] address, input logic [15:0] data);
        logic [7:0] status;
        access(1'b1, address, data, status);
        if (status != DONE) begin
            fail($sformatf("write to register 0x%02h returned status 0x%02h", address, status));
        end
    endtask

    task automatic wait_ready();
        logic [7:0] status;
        for (int attempt = 0; attempt < 64; attempt++) begin
            access(1'b0, ID, 16'h0000, status);
            if (status == DONE) begin
                return;
            end
        end
        fail("the ring node refused 64 frames in a row");
    endtask

    // Posted frames run back to back on the ring
    task automatic load_profile(input int number);
        int          frames [$];
        int          posted;
        logic [7:0]  hops;
        logic [7:0]  status;
        logic [15:0] value;
        for (int bank = 0; bank < 2; bank++) begin
            u_ring.post(8'h00, {1'b1, COEF_ADDRESS}, 16'(128 * bank + 8 * number), 16, posted);
            frames.push_back(posted);
            for (int word = 0; word < 8; word++) begin
                for (int part = 0; part < 4; part++) begin
                    u_ring.post(8'h00, {1'b1, COEF_DATA0 + 7'(part)},
                                profile_words[128 * bank + 8 * number + word][16 * part +: 16], 16, posted);
                    frames.push_back(posted);
                end
            end
        end
        while (frames.size() > 0) begin
            u_ring.collect(frames.pop_front(), hops, status, value);
            if (status != DONE) begin
                fail($sformatf("coefficient write returned status 0x%02h", status));
            end
        end
    endtask

    // WINDOW CHECKS

    logic recording = 1'b0;
    int   valid_rises = 0;
    int   clock_rises = 0;

    always @(posedge bb_valid) begin
        if (recording) begin
            valid_rises = valid_rises + 1;
        end
    end

    always @(posedge bb_clk) begin
        if (recording) begin
            clock_rises = clock_rises + 1;
        end
    end

    // MAIN

    initial begin : main
        string  run_name;
        string  dump_file;
        int     window_cycles;
        int     first_frame;
        int     release_cycle;
        int     last_frame;
        longint start_ps;

        if (!$value$plusargs("run=%s", run_name)) begin
            run_name = "workload";
        end
        if (!$value$plusargs("dump=%s", dump_file)) begin
            dump_file = {"build/measure/power/", run_name, ".vcd"};
        end
        if (!$value$plusargs("window=%d", window_cycles)) begin
            window_cycles = 0;
        end

        $readmemh("tests/cases/workload/params.hex", params);
        mod_count = params[0];
        release_cycle = params[1];
        last_frame = params[2] - 1;
        if (mod_count < 1 || mod_count > MOD_DEPTH || release_cycle < 1 || last_frame < 1) begin
            fail("params.hex of the workload case is missing or wrong");
        end
        $readmemh("tests/cases/workload/mod_data.hex", mod_words, 0, mod_count - 1);
        $readmemh("tests/cases/profiles.hex", profile_words);
        mod_data = mod_words[0];

        while (cycle < release_cycle) begin
            @(posedge clk_mod);
        end
        #0.1;
        rst_mod_n = 1'b1;
        rst_ring_n = 1'b1;

        // The workload window runs from the first output to the output of the
        // case's last expected line, as the testbench's full-load window does.
        // Idle leaves run at 0 and the ring without frames, so the path parks
        // at the first frame boundary after the reset sequence.
        case (run_name)
            "workload": begin
                wait_ready();
                load_profile(0);
                write_register(CONTROL, RUN);
                @(posedge bb_valid);
                first_frame = (cycle - release_cycle - FRAME_ZERO - 4 * VALID_CYCLE + FRAME_CYCLES / 2) / FRAME_CYCLES;
                if (window_cycles == 0) begin
                    window_cycles = (last_frame - first_frame) * FRAME_CYCLES;
                end
                if (window_cycles < 16 * FRAME_CYCLES) begin
                    fail($sformatf("first output in frame %0d leaves %0d cycles before the case ends",
                                   first_frame, window_cycles));
                end
            end
            "idle": begin
                wait_cycles(IDLE_SETTLE_CYCLES);
                if (window_cycles == 0) begin
                    window_cycles = 64 * FRAME_CYCLES;
                end
            end
            default: fail($sformatf("unknown run %s", run_name));
        endcase

        start_ps = longint'($realtime * 1000.0);
        recording = 1'b1;
        $dumpfile(dump_file);
        $dumpvars(1, dut);
        wait_cycles(window_cycles);
        recording = 1'b0;

        if (run_name == "workload" && (valid_rises < window_cycles / FRAME_CYCLES - 1 || clock_rises < window_cycles / 4 - 1)) begin
            fail($sformatf("%0d outputs and %0d bb_clk edges in %0d cycles", valid_rises, clock_rises, window_cycles));
        end
        if (run_name == "idle" && (valid_rises != 0 || clock_rises != 0)) begin
            fail($sformatf("path not parked: %0d outputs and %0d bb_clk edges", valid_rises, clock_rises));
        end
        $display("FIGURE %s_window_ns %0d", run_name, (longint'($realtime * 1000.0) - start_ps) / 1000);
        $display("%s window from cycle %0d, %0d outputs, %0d bb_clk edges", run_name, cycle - window_cycles,
                 valid_rises, clock_rises);
        $display("POWER RUN PASS");
        $finish;
    end

endmodule
