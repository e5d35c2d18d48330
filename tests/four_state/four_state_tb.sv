// Four-state bench that looks for unknown control outputs after both resets.
`timescale 1ns/1ps

module four_state_tb;

    localparam int FRAME_BYTES = 16;
    localparam int STATUS_BYTE = 13;
    localparam int READ_HIGH_BYTE = 14;
    localparam int READ_LOW_BYTE = 15;
    localparam logic [7:0] DONE = 8'h01;
    localparam logic [6:0] ADDRESS_ID = 7'h00;
    localparam logic [6:0] ADDRESS_CONTROL = 7'h01;
    localparam logic [6:0] ADDRESS_STATUS = 7'h02;
    localparam logic [15:0] ID_VALUE = 16'hDDC2;
    localparam int CLIPPED = 4;                 // STATUS output clipped
    localparam int REPORTED = 8;

    // PORTS

    logic        clk_mod = 1'b0;
    logic        clk_ring = 1'b0;
    logic        rst_mod_n = 1'b0;
    logic        rst_ring_n = 1'b0;
    logic [15:0] mod_data = 16'h0000;
    logic [7:0]  ring_in_data = 8'h00;
    logic        ring_in_strobe = 1'b0;
    logic        scan_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [3:0]  scan_in = 4'b0000;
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

    // CLOCKS

    always #0.4445 clk_mod = !clk_mod;

    initial begin
        #2.7;
        forever #5 clk_ring = !clk_ring;
    end

    // Modulator samples from a 16-bit LFSR
    always @(negedge clk_mod) begin
        mod_data <= {mod_data[14:0], mod_data[15] ^ mod_data[14] ^ mod_data[12] ^ mod_data[3] ^ 1'b1};
    end

    // MONITOR

    logic checking = 1'b0;
    int   unknowns = 0;
    int   checks = 0;
    int   valid_cycles = 0;
    int   unknown_samples = 0;

    task automatic look(input string name, input logic [7:0] value);
        checks++;
        if ($isunknown(value)) begin
            if (unknowns < REPORTED) begin
                $display("%0t ps: %s is unknown", $realtime, name);
            end
            unknowns++;
        end
    endtask

    always @(negedge clk_mod) begin
        if (checking) begin
            look("bb_valid", {7'b0, bb_valid});
            look("bb_clk", {7'b0, bb_clk});
            look("scan_out", {4'b0, scan_out});
        end
    end

    always @(negedge clk_ring) begin
        if (checking) begin
            look("ring_out_strobe", {7'b0, ring_out_strobe});
            look("ring_out_data", ring_out_data);
        end
    end

    always @(posedge bb_clk) begin
        if (checking && bb_valid === 1'b1) begin
            valid_cycles++;
            if ($isunknown({bb_i, bb_q})) begin
                unknown_samples++;
            end
        end
    end

    // RING FRAME

    logic [7:0]  frame [FRAME_BYTES];
    logic [7:0]  status;
    logic [15:0] read_data;

    // Bytes go out on the falling edge and return one ring cycle later
    task automatic send_frame();
        for (int position = 0; position <= FRAME_BYTES; position++) begin
            @(negedge clk_ring);
            if (position > 0 && position - 1 == STATUS_BYTE) begin
                status = ring_out_data;
            end
            if (position > 0 && position - 1 == READ_HIGH_BYTE) begin
                read_data[15:8] = ring_out_data;
            end
            if (position > 0 && position - 1 == READ_LOW_BYTE) begin
                read_data[7:0] = ring_out_data;
            end
            if (position < FRAME_BYTES) begin
                ring_in_data = frame[position];
                ring_in_strobe = (position == 0);
            end else begin
                ring_in_data = 8'h00;
                ring_in_strobe = 1'b0;
            end
        end
    endtask

    task automatic access(input logic write, input logic [6:0] address, input logic [15:0] data);
        for (int position = 0; position < FRAME_BYTES; position++) begin
            frame[position] = 8'h00;
        end
        frame[1] = {write, address};
        frame[2] = data[15:8];
        frame[3] = data[7:0];
        send_frame();
    endtask

    // REGISTER READS

    int          register_faults = 0;
    logic [15:0] id_read;
    logic [15:0] status_read;

    // Bytes 14 and 15 pass unchanged unless the status is DONE, so a read
    // without DONE proves nothing and counts as a fault.
    task automatic read_register(input string name, input logic [6:0] address, output logic [15:0] value);
        access(1'b0, address, 16'h0000);
        value = read_data;
        if (status !== DONE) begin
            $display("the read of %s returned status %h", name, status);
            register_faults++;
        end else if ($isunknown(value)) begin
            $display("%s reads %b, with unknown bits", name, value);
            register_faults++;
        end
    endtask

    // SEQUENCE

    initial begin
        mod_data = 16'h1D2B;

        // Both resets together, long enough for every branch and the ring
        repeat (20) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_mod_n = 1'b1;
        rst_ring_n = 1'b1;
        checking = 1'b1;

        // Wait for the register file's ready
        repeat (40) @(posedge clk_ring);

        // Read ID and STATUS while the path is still parked. Once it runs,
        // unknown coefficient words reach the clip detector and can make the
        // flag unknown in a netlist, whatever its reset did.
        read_register("ID", ADDRESS_ID, id_read);
        if (id_read !== ID_VALUE) begin
            $display("ID reads %h, not %h", id_read, ID_VALUE);
            register_faults++;
        end
        read_register("STATUS", ADDRESS_STATUS, status_read);
        if (status_read[CLIPPED] !== 1'b0) begin
            $display("STATUS output clipped is %b after reset", status_read[CLIPPED]);
            register_faults++;
        end

        // Write run = 1
        access(1'b1, ADDRESS_CONTROL, 16'h0001);
        if (status !== DONE) begin
            $display("the write of run returned status %h", status);
        end

        // Past the flush count of 16 frames and some valid samples
        repeat (25 * 32) @(posedge clk_mod);

        $display("%0d checks, %0d unknown, %0d valid samples, %0d of them with unknown bb_i or bb_q",
                 checks, unknowns, valid_cycles, unknown_samples);
        $display("ID %h and STATUS %h after reset, %0d register faults", id_read, status_read, register_faults);
        if (unknowns == 0 && status === DONE && valid_cycles > 0 && register_faults == 0) begin
            $display("FOUR STATE PASS");
        end else begin
            $display("FOUR STATE FAIL");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #20us;
        $display("FOUR STATE FAIL: watchdog");
        $finish;
    end

endmodule
