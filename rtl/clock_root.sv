// Root clock cluster: phase counter, reset sequence and the four branch gates.
module clock_root (
    input  logic clk_mod,
    input  logic rst_mod_n,
    input  logic scan_mode,
    input  logic run,              // control domain
    input  logic frame_last,       // quarter-rate domain
    input  logic ring_request,     // clk_ring domain, asynchronous here
    input  logic rf_acknowledge,   // control domain
    input  logic rf_ready,         // control domain
    input  logic rf_busy,          // control domain
    output logic clk_full,
    output logic clk_half,
    output logic clk_quarter,
    output logic clk_control,
    output logic rst_core_n,
    output logic ring_request_sync,
    output logic resume,
    output logic running,
    output logic [1:0] phase
);

    logic       rst_sync_n;
    logic [4:0] root_count;
    logic       run_q;
    logic       acknowledge_q;
    logic       ready_q;
    logic       busy_q;
    logic       open_q;
    logic       open_next;
    logic [2:0] park_slot;         // quarter-rate slot of the frame boundary
    logic       quarter_next;
    logic       half_next;
    logic       enable_full;
    logic       enable_half;
    logic       enable_quarter;
    logic       enable_control;

    // RESET AND PHASE

    reset_synchronizer u_reset_sync (
        .clk         (clk_mod),
        .async_rst_n (rst_mod_n),
        .sync_rst_n  (rst_sync_n)
    );

    always_ff @(posedge clk_mod) begin
        if (!rst_sync_n) begin
            root_count <= '0;
        end else begin
            root_count <= root_count + 5'd1;
        end
    end

    // Core reset releases at the frame boundary 32 cycles after the synchroniser
    always_ff @(posedge clk_mod) begin
        if (!rst_sync_n) begin
            rst_core_n <= 1'b0;
        end else if (root_count == 5'd31) begin
            rst_core_n <= 1'b1;
        end
    end

    assign phase = root_count[1:0];

    // CONTROL INPUTS

    bit_synchronizer u_request_sync (
        .clk      (clk_mod),
        .rst_n    (rst_sync_n),
        .async_in (ring_request),
        .sync_out (ring_request_sync)
    );

    always_ff @(posedge clk_mod) begin
        if (!rst_sync_n) begin
            run_q         <= 1'b0;
            acknowledge_q <= 1'b0;
            ready_q       <= 1'b0;
            busy_q        <= 1'b0;
        end else begin
            run_q         <= run;
            acknowledge_q <= rf_acknowledge;
            ready_q       <= rf_ready;
            busy_q        <= rf_busy;
        end
    end

    // PARK AND WAKE

    // An enable register set on this edge decides the next edge, at which the
    // count will be root_count + 2.
    assign quarter_next = (root_count[1:0] == 2'd2);
    assign half_next    = !root_count[0];

    // Wake only in the slot where the park began, so that frames keep their
    // place in the 32-cycle grid across a park.
    always_comb begin
        open_next = open_q;
        if (quarter_next) begin
            if (!rst_core_n) begin
                open_next = 1'b1;
            end else if (open_q && !run_q && frame_last) begin
                open_next = 1'b0;
            end else if (!open_q && run_q && root_count[4:2] == park_slot) begin
                open_next = 1'b1;
            end
        end
    end

    always_ff @(posedge clk_mod) begin
        if (!rst_sync_n) begin
            open_q    <= 1'b1;
            resume    <= 1'b0;
            park_slot <= '0;
        end else begin
            open_q <= open_next;
            if (quarter_next) begin
                resume <= open_next && !open_q;
            end
            if (quarter_next && open_q && !open_next) begin
                park_slot <= root_count[4:2];
            end
        end
    end

    assign running = open_q;

    // GATE ENABLES

    // Every gate passes every edge while the synchroniser holds reset, so each
    // branch takes the reset at once and no stale output survives it.
    always_ff @(posedge clk_mod) begin
        if (!rst_sync_n) begin
            enable_full    <= 1'b1;
            enable_half    <= 1'b1;
            enable_quarter <= 1'b1;
            enable_control <= 1'b1;
        end else begin
            enable_full    <= open_next;
            enable_half    <= open_next && half_next;
            enable_quarter <= open_next && quarter_next;
            enable_control <= quarter_next && (open_next || ring_request_sync || acknowledge_q || busy_q || !ready_q);
        end
    end

    // GATES

    clock_gate u_gate_full (
        .clk         (clk_mod),
        .enable      (enable_full),
        .test_enable (scan_mode),
        .gated_clk   (clk_full)
    );

    clock_gate u_gate_half (
        .clk         (clk_mod),
        .enable      (enable_half),
        .test_enable (scan_mode),
        .gated_clk   (clk_half)
    );

    clock_gate u_gate_quarter (
        .clk         (clk_mod),
        .enable      (enable_quarter),
        .test_enable (scan_mode),
        .gated_clk   (clk_quarter)
    );

    clock_gate u_gate_control (
        .clk         (clk_mod),
        .enable      (enable_control),
        .test_enable (scan_mode),
        .gated_clk   (clk_control)
    );

endmodule
