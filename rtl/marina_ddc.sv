// Dual-channel bandpass sigma-delta receive back end, decimating by 32.
module marina_ddc (
    // west
    input  logic        clk_mod,
    input  logic        rst_mod_n,
    input  logic [15:0] mod_data,
    // east
    output logic        bb_clk,
    output logic [15:0] bb_i,
    output logic [15:0] bb_q,
    output logic        bb_valid,
    // north
    input  logic        clk_ring,
    input  logic        rst_ring_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_strobe,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_strobe,
    // south
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    // CLOCKS AND RESETS

    logic clk_full;
    logic clk_half;
    logic clk_quarter;
    logic clk_control;
    logic rst_core_n;
    logic rst_ring_sync_n;
    logic ring_request_sync;
    logic resume;
    logic running;
    logic [1:0] phase;

    logic run;
    logic frame_last;
    logic ring_request;
    logic rf_acknowledge;
    logic rf_ready;
    logic rf_busy;

    clock_root u_clock_root (
        .clk_mod           (clk_mod),
        .rst_mod_n         (rst_mod_n),
        .scan_mode         (scan_mode),
        .run               (run),
        .frame_last        (frame_last),
        .ring_request      (ring_request),
        .rf_acknowledge    (rf_acknowledge),
        .rf_ready          (rf_ready),
        .rf_busy           (rf_busy),
        .clk_full          (clk_full),
        .clk_half          (clk_half),
        .clk_quarter       (clk_quarter),
        .clk_control       (clk_control),
        .rst_core_n        (rst_core_n),
        .ring_request_sync (ring_request_sync),
        .resume            (resume),
        .running           (running),
        .phase             (phase)
    );

    reset_synchronizer u_ring_reset_sync (
        .clk         (clk_ring),
        .async_rst_n (rst_ring_n),
        .sync_rst_n  (rst_ring_sync_n)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 4'b0000;

    // FULL RATE

    logic [4:0] mix_a_i;
    logic [4:0] mix_a_q;
    logic [4:0] mix_b_i;
    logic [4:0] mix_b_q;
    logic [13:0] integ_a_i;
    logic [13:0] integ_a_q;
    logic [13:0] integ_b_i;
    logic [13:0] integ_b_q;

    input_mixer u_input_mixer (
        .clk      (clk_full),
        .rst_n    (rst_core_n),
        .mod_data (mod_data),
        .a_i      (mix_a_i),
        .a_q      (mix_a_q),
        .b_i      (mix_b_i),
        .b_q      (mix_b_q)
    );

    cic_integrator u_integrator_a_i (.clk(clk_full), .sample_in(mix_a_i), .sample_out(integ_a_i));
    cic_integrator u_integrator_a_q (.clk(clk_full), .sample_in(mix_a_q), .sample_out(integ_a_q));
    cic_integrator u_integrator_b_i (.clk(clk_full), .sample_in(mix_b_i), .sample_out(integ_b_i));
    cic_integrator u_integrator_b_q (.clk(clk_full), .sample_in(mix_b_q), .sample_out(integ_b_q));

    forwarded_clock u_forwarded_clock (
        .clk_full (clk_full),
        .phase    (phase),
        .bb_clk   (bb_clk)
    );

    // HALF RATE

    logic [13:0] comb_a_i;
    logic [13:0] comb_a_q;
    logic [13:0] comb_b_i;
    logic [13:0] comb_b_q;
    logic [15:0] align_a_i;
    logic [15:0] align_a_q;
    logic [15:0] align_b_i;
    logic [15:0] align_b_q;
    logic [15:0] match_a_i;
    logic [15:0] match_a_q;
    logic [15:0] fir_b_i;
    logic [15:0] fir_b_q;
    logic [15:0] rot_b_i;
    logic [15:0] rot_b_q;
    logic [15:0] merge_i;
    logic [15:0] merge_q;
    logic [22:0] hb_i;
    logic [22:0] hb_q;
    logic [63:0] taps;
    logic [23:0] nco_offset;
    logic [23:0] nco_increment;

    cic_comb u_comb_a_i (.clk(clk_half), .sample_in(integ_a_i), .sample_out(comb_a_i));
    cic_comb u_comb_a_q (.clk(clk_half), .sample_in(integ_a_q), .sample_out(comb_a_q));
    cic_comb u_comb_b_i (.clk(clk_half), .sample_in(integ_b_i), .sample_out(comb_b_i));
    cic_comb u_comb_b_q (.clk(clk_half), .sample_in(integ_b_q), .sample_out(comb_b_q));

    iq_align u_align_a (
        .clk   (clk_half),
        .i_in  (comb_a_i),
        .q_in  (comb_a_q),
        .i_out (align_a_i),
        .q_out (align_a_q)
    );

    iq_align u_align_b (
        .clk   (clk_half),
        .i_in  (comb_b_i),
        .q_in  (comb_b_q),
        .i_out (align_b_i),
        .q_out (align_b_q)
    );

    delay_match u_delay_match (
        .clk   (clk_half),
        .i_in  (align_a_i),
        .q_in  (align_a_q),
        .i_out (match_a_i),
        .q_out (match_a_q)
    );

    logic [63:0] new_taps;
    logic [23:0] new_offset;
    logic [23:0] new_increment;
    logic        apply_correction;

    correction_registers u_correction_registers (
        .clk           (clk_half),
        .rst_n         (rst_core_n),
        .apply         (apply_correction),
        .new_taps      (new_taps),
        .new_offset    (new_offset),
        .new_increment (new_increment),
        .taps          (taps),
        .offset        (nco_offset),
        .increment     (nco_increment)
    );

    fd_fir u_fd_fir (
        .clk   (clk_half),
        .taps  (taps),
        .i_in  (align_b_i),
        .q_in  (align_b_q),
        .i_out (fir_b_i),
        .q_out (fir_b_q)
    );

    rotator u_rotator (
        .clk       (clk_half),
        .rst_n     (rst_core_n),
        .offset    (nco_offset),
        .increment (nco_increment),
        .i_in      (fir_b_i),
        .q_in      (fir_b_q),
        .i_out     (rot_b_i),
        .q_out     (rot_b_q)
    );

    merge u_merge (
        .clk   (clk_half),
        .a_i   (match_a_i),
        .a_q   (match_a_q),
        .b_i   (rot_b_i),
        .b_q   (rot_b_q),
        .i_out (merge_i),
        .q_out (merge_q)
    );

    halfband u_halfband (
        .clk   (clk_half),
        .rst_n (rst_core_n),
        .i_in  (merge_i),
        .q_in  (merge_q),
        .i_out (hb_i),
        .q_out (hb_q)
    );

    logic [63:0] snapshot_word_a;
    logic [63:0] snapshot_word_b;

    snapshot_gather u_snapshot_gather (
        .clk    (clk_half),
        .rst_n  (rst_core_n),
        .a_i    (match_a_i),
        .a_q    (match_a_q),
        .b_i    (rot_b_i),
        .b_q    (rot_b_q),
        .word_a (snapshot_word_a),
        .word_b (snapshot_word_b)
    );

    // QUARTER RATE

    logic [3:0]  profile;
    logic        coef_request;
    logic        coef_write;
    logic        coef_bank_select;
    logic [6:0]  coef_address;
    logic [63:0] coef_write_data;
    logic [63:0] coef_read_data;
    logic        coef_done;
    logic        output_clipped;

    decimator u_decimator (
        .clk_quarter      (clk_quarter),
        .clk_control      (clk_control),
        .rst_n            (rst_core_n),
        .resume           (resume),
        .running          (running),
        .hb_i             (hb_i),
        .hb_q             (hb_q),
        .profile          (profile),
        .coef_request     (coef_request),
        .coef_write       (coef_write),
        .coef_bank_select (coef_bank_select),
        .coef_address     (coef_address),
        .coef_write_data  (coef_write_data),
        .coef_read_data   (coef_read_data),
        .coef_done        (coef_done),
        .bb_i             (bb_i),
        .bb_q             (bb_q),
        .bb_valid         (bb_valid),
        .output_clipped   (output_clipped),
        .frame_last       (frame_last)
    );

    logic        est_enable;
    logic        est_trigger;
    logic [15:0] gain_step;
    logic [6:0]  delay_step;
    logic [15:0] phase_step;
    logic [15:0] freq_step;
    logic        state_write;
    logic [1:0]  state_select;
    logic [23:0] state_write_data;
    logic [15:0] state_gain;
    logic [6:0]  state_delay;
    logic [23:0] state_offset;
    logic [23:0] state_increment;
    logic        est_busy;
    logic [15:0] est_iterations;

    estimator u_estimator (
        .clk              (clk_quarter),
        .rst_n            (rst_core_n),
        .frame_last       (frame_last),
        .word_a           (snapshot_word_a),
        .word_b           (snapshot_word_b),
        .enable           (est_enable),
        .trigger          (est_trigger),
        .gain_step        (gain_step),
        .delay_step       (delay_step),
        .phase_step       (phase_step),
        .freq_step        (freq_step),
        .state_write      (state_write),
        .state_select     (state_select),
        .state_write_data (state_write_data),
        .gain             (state_gain),
        .delay            (state_delay),
        .offset           (state_offset),
        .increment        (state_increment),
        .busy             (est_busy),
        .iterations       (est_iterations),
        .new_taps         (new_taps),
        .new_offset       (new_offset),
        .new_increment    (new_increment),
        .apply            (apply_correction)
    );

    // CONTROL AND RING

    logic        ring_write;
    logic [6:0]  ring_address;
    logic [15:0] ring_write_data;
    logic [15:0] rf_read_data;

    register_file u_register_file (
        .clk               (clk_control),
        .rst_n             (rst_core_n),
        .request_sync      (ring_request_sync),
        .request_write     (ring_write),
        .request_address   (ring_address),
        .request_data      (ring_write_data),
        .acknowledge       (rf_acknowledge),
        .read_data         (rf_read_data),
        .ready             (rf_ready),
        .busy              (rf_busy),
        .running           (running),
        .run               (run),
        .profile           (profile),
        .coef_request      (coef_request),
        .coef_write        (coef_write),
        .coef_bank_select  (coef_bank_select),
        .coef_address      (coef_address),
        .coef_write_data   (coef_write_data),
        .coef_read_data    (coef_read_data),
        .coef_done         (coef_done),
        .est_enable        (est_enable),
        .est_trigger       (est_trigger),
        .gain_step         (gain_step),
        .delay_step        (delay_step),
        .phase_step        (phase_step),
        .freq_step         (freq_step),
        .state_write       (state_write),
        .state_select      (state_select),
        .state_write_data  (state_write_data),
        .state_gain        (state_gain),
        .state_delay       (state_delay),
        .state_offset      (state_offset),
        .state_increment   (state_increment),
        .taps              (new_taps),
        .est_busy          (est_busy),
        .est_iterations    (est_iterations),
        .output_clipped    (output_clipped)
    );

    ring_node u_ring_node (
        .clk             (clk_ring),
        .rst_n           (rst_ring_sync_n),
        .ring_in_data    (ring_in_data),
        .ring_in_strobe  (ring_in_strobe),
        .ring_out_data   (ring_out_data),
        .ring_out_strobe (ring_out_strobe),
        .request         (ring_request),
        .request_write   (ring_write),
        .request_address (ring_address),
        .request_data    (ring_write_data),
        .acknowledge     (rf_acknowledge),
        .read_data       (rf_read_data),
        .ready           (rf_ready)
    );

endmodule
