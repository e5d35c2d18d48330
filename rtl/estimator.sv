// Background estimator of channel B's gain, delay and phase against channel A.
module estimator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        frame_last,
    input  logic [63:0] word_a,
    input  logic [63:0] word_b,
    input  logic        enable,
    input  logic        trigger,
    input  logic [15:0] gain_step,
    input  logic [6:0]  delay_step,
    input  logic [15:0] phase_step,
    input  logic [15:0] freq_step,
    input  logic        state_write,
    input  logic [1:0]  state_select,
    input  logic [23:0] state_write_data,
    output logic [15:0] gain,
    output logic [6:0]  delay,
    output logic [23:0] offset,
    output logic [23:0] increment,
    output logic        busy,
    output logic [15:0] iterations,
    output logic [63:0] new_taps,
    output logic [23:0] new_offset,
    output logic [23:0] new_increment,
    output logic        apply
);

    // Frames are counted from the boundary that starts an iteration. Both
    // banks are filled in frames 0 to 31 and word w is read back in frame
    // 32 + w. The state is updated at the end of cycle 5 of frame 288, the
    // taps follow in frame 289 and apply is high in cycle 0 of frame 290.
    // The next iteration can start two whole frames later, at the boundary
    // that begins frame 293.
    localparam logic [8:0] MEASURE_FIRST = 9'd32;
    localparam logic [8:0] MEASURE_LAST  = 9'd287;
    localparam logic [8:0] UPDATE_FRAME  = 9'd288;
    localparam logic [8:0] TAPS_FRAME    = 9'd289;
    localparam logic [8:0] LAST_FRAME    = 9'd292;

    localparam logic [15:0] GAIN_ONE     = 16'd16384;
    localparam logic [63:0] TAPS_ONE     = {16'd0, 16'd0, 16'd16384, 16'd0};

    localparam logic [2:0] TAG_IDLE        = 3'd0;
    localparam logic [2:0] TAG_POWER       = 3'd1;
    localparam logic [2:0] TAG_QUADRATURE  = 3'd2;
    localparam logic [2:0] TAG_DELAY       = 3'd3;
    localparam logic [2:0] TAG_TAPS_FIRST  = 3'd4;
    localparam logic [2:0] TAG_TAPS_SECOND = 3'd5;

    logic        rst_stage_n;
    logic        rst_local_n;
    logic [2:0]  frame_cycle;
    logic [8:0]  frame_count;
    logic        start_request;
    logic        start;
    logic        measure_frame;
    logic        update_now;

    logic        capture;
    logic        read_enable;
    logic        read_valid;
    logic        bank_enable;
    logic [7:0]  bank_address;
    logic [63:0] bank_a_data;
    logic [63:0] bank_b_data;

    logic [63:0] current_a;
    logic [63:0] current_b;
    logic [63:0] previous_b;
    logic [31:0] previous_a_late;
    logic        word_active;
    logic        word_first;

    logic        sample_late;
    logic        delay_late;
    logic [15:0] a_i;
    logic [15:0] a_q;
    logic [15:0] b_i;
    logic [15:0] b_q;
    logic [15:0] center_a_i;
    logic [15:0] center_a_q;
    logic [15:0] after_b_i;
    logic [15:0] after_b_q;
    logic [15:0] before_b_i;
    logic [15:0] before_b_q;
    logic signed [16:0] a_i_wide;
    logic signed [16:0] a_q_wide;
    logic signed [16:0] b_i_wide;
    logic signed [16:0] b_q_wide;
    logic signed [16:0] slope_i;
    logic signed [16:0] slope_q;
    logic signed [16:0] gain_wide;
    logic [63:0]        table_taps;

    logic [2:0]         tag_next;
    logic signed [16:0] left_x_next;
    logic signed [16:0] right_x_next;
    logic signed [16:0] left_y_next;
    logic signed [16:0] right_y_next;
    logic [2:0]         operand_tag;
    logic signed [16:0] left_x;
    logic signed [16:0] right_x;
    logic signed [16:0] left_y;
    logic signed [16:0] right_y;
    logic [2:0]         product_tag;
    logic signed [31:0] product_x;
    logic signed [31:0] product_y;
    logic [2:0]         sum_tag;
    logic signed [32:0] pair_sum;
    logic signed [41:0] power_sum;        // Pa - Pb
    logic signed [40:0] quadrature_sum;   // Cq
    logic signed [41:0] delay_sum;        // Dr
    logic signed [41:0] accumulator_in;
    logic signed [41:0] accumulated;
    logic [15:0]        rounded_x;
    logic [15:0]        rounded_y;

    logic        power_positive;
    logic        power_negative;
    logic        quadrature_positive;
    logic        quadrature_negative;
    logic        delay_positive;
    logic        delay_negative;
    logic [16:0] gain_raised;
    logic [16:0] gain_lowered;
    logic [15:0] gain_updated;
    logic [8:0]  delay_raised;
    logic [8:0]  delay_lowered;
    logic [6:0]  delay_updated;
    logic [6:0]  delay_written;
    logic [23:0] phase_change;
    logic [23:0] freq_change;
    logic [23:0] offset_updated;
    logic [23:0] increment_updated;

    logic        state_changed;
    logic        pending;
    logic        take;
    logic        staged;
    logic [15:0] gain_hold;
    logic [6:0]  delay_hold;

    // Q2.14 product to a 16-bit tap
    function automatic logic [15:0] round_saturate(input logic signed [31:0] product);
        logic signed [31:0] rounded;
        rounded = (product + 32'sd8192) >>> 14;
        if (rounded > 32'sd32767) begin
            round_saturate = 16'h7FFF;
        end else if (rounded < -32'sd32768) begin
            round_saturate = 16'h8000;
        end else begin
            round_saturate = rounded[15:0];
        end
    endfunction

    // Delay limits
    function automatic logic [6:0] clamp_delay(input logic signed [8:0] value);
        if (value > 9'sd32) begin
            clamp_delay = 7'd32;
        end else if (value < -9'sd32) begin
            clamp_delay = 7'h60;
        end else begin
            clamp_delay = value[6:0];
        end
    endfunction

    // RESET PIPELINE

    always_ff @(posedge clk) begin
        rst_stage_n <= rst_n;
        rst_local_n <= rst_stage_n;
    end

    // FRAME POSITION

    always_ff @(posedge clk) begin
        if (!rst_local_n || frame_last) begin
            frame_cycle <= '0;
        end else begin
            frame_cycle <= frame_cycle + 3'd1;
        end
    end

    // SEQUENCER

    // frame_count rests at LAST_FRAME between iterations. A trigger that
    // comes while busy is kept and starts one more iteration.
    assign start         = frame_last && (frame_count == LAST_FRAME) && (enable || trigger || start_request);
    assign measure_frame = (frame_count >= MEASURE_FIRST) && (frame_count <= MEASURE_LAST);
    assign update_now    = (frame_count == UPDATE_FRAME) && (frame_cycle == 3'd5);

    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            frame_count   <= LAST_FRAME;
            start_request <= 1'b0;
            busy          <= 1'b0;
            iterations    <= '0;
        end else begin
            if (start) begin
                frame_count <= '0;
            end else if (frame_last && (frame_count != LAST_FRAME)) begin
                frame_count <= frame_count + 9'd1;
            end

            if (start) begin
                start_request <= 1'b0;
            end else if (trigger) begin
                start_request <= 1'b1;
            end

            if (start) begin
                busy <= 1'b1;
            end else if (frame_last && (frame_count == TAPS_FRAME)) begin
                busy       <= 1'b0;
                iterations <= iterations + 16'd1;
            end
        end
    end

    // SNAPSHOT BANKS

    // Bank control
    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            capture      <= 1'b0;
            read_enable  <= 1'b0;
            read_valid   <= 1'b0;
            bank_address <= '0;
        end else begin
            if (start) begin
                capture <= 1'b1;
            end else if (bank_address == 8'd255) begin
                capture <= 1'b0;
            end

            read_enable <= measure_frame && (frame_cycle == 3'd1);
            read_valid  <= read_enable;

            if (start) begin
                bank_address <= '0;
            end else if (bank_enable) begin
                bank_address <= bank_address + 8'd1;
            end
        end
    end

    assign bank_enable = capture || read_enable;

    snapshot_bank u_bank_a (
        .clk          (clk),
        .chip_enable  (bank_enable),
        .write_enable (capture),
        .address      (bank_address),
        .write_data   (word_a),
        .read_data    (bank_a_data)
    );

    snapshot_bank u_bank_b (
        .clk          (clk),
        .chip_enable  (bank_enable),
        .write_enable (capture),
        .address      (bank_address),
        .write_data   (word_b),
        .read_data    (bank_b_data)
    );

    // WORD REGISTERS

    // The macro output is undefined after a cycle without a read, so each
    // word is registered once and kept with the late half of the one before.
    always_ff @(posedge clk) begin
        if (read_valid) begin
            current_a       <= bank_a_data;
            current_b       <= bank_b_data;
            previous_b      <= current_b;
            previous_a_late <= current_a[63:32];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            word_active <= 1'b0;
            word_first  <= 1'b0;
        end else if (read_valid) begin
            word_active <= 1'b1;
            word_first  <= (frame_count == MEASURE_FIRST);
        end else if (frame_cycle == 3'd1) begin
            word_active <= 1'b0;
        end
    end

    // SAMPLE SELECT

    // Word w holds samples 2w and 2w + 1, but its delay slots take samples
    // 2w - 1 and 2w, because each needs the sample after it.
    assign sample_late = (frame_cycle == 3'd7) || (frame_cycle == 3'd0);
    assign delay_late  = (frame_cycle == 3'd1);

    assign a_i = sample_late ? current_a[47:32] : current_a[15:0];
    assign a_q = sample_late ? current_a[63:48] : current_a[31:16];
    assign b_i = sample_late ? current_b[47:32] : current_b[15:0];
    assign b_q = sample_late ? current_b[63:48] : current_b[31:16];

    assign center_a_i = delay_late ? current_a[15:0]   : previous_a_late[15:0];
    assign center_a_q = delay_late ? current_a[31:16]  : previous_a_late[31:16];
    assign after_b_i  = delay_late ? current_b[47:32]  : current_b[15:0];
    assign after_b_q  = delay_late ? current_b[63:48]  : current_b[31:16];
    assign before_b_i = delay_late ? previous_b[47:32] : previous_b[15:0];
    assign before_b_q = delay_late ? previous_b[63:48] : previous_b[31:16];

    assign a_i_wide  = {a_i[15], a_i};
    assign a_q_wide  = {a_q[15], a_q};
    assign b_i_wide  = {b_i[15], b_i};
    assign b_q_wide  = {b_q[15], b_q};
    assign slope_i   = {after_b_i[15], after_b_i} - {before_b_i[15], before_b_i};
    assign slope_q   = {after_b_q[15], after_b_q} - {before_b_q[15], before_b_q};
    assign gain_wide = {1'b0, gain_hold};

    lagrange_table u_lagrange_table (
        .delay (delay_hold),
        .taps  (table_taps)
    );

    // MULTIPLIER SLOTS

    // Two multipliers serve every frame cycle: the taps in cycles 2 and 3,
    // the six slots of a word in cycles 4 to 7 and 0 to 1. The power slots
    // form (a - b)(a + b), whose sum is Pa - Pb exactly, and the quadrature
    // slots negate BQ, so every slot adds x + y.
    always_comb begin
        tag_next     = TAG_IDLE;
        left_x_next  = a_i_wide - b_i_wide;
        right_x_next = a_i_wide + b_i_wide;
        left_y_next  = a_q_wide - b_q_wide;
        right_y_next = a_q_wide + b_q_wide;
        case (frame_cycle)
            3'd2: begin
                tag_next     = staged ? TAG_TAPS_FIRST : TAG_IDLE;
                left_x_next  = gain_wide;
                right_x_next = {table_taps[15], table_taps[15:0]};
                left_y_next  = gain_wide;
                right_y_next = {table_taps[31], table_taps[31:16]};
            end
            3'd3: begin
                tag_next     = staged ? TAG_TAPS_SECOND : TAG_IDLE;
                left_x_next  = gain_wide;
                right_x_next = {table_taps[47], table_taps[47:32]};
                left_y_next  = gain_wide;
                right_y_next = {table_taps[63], table_taps[63:48]};
            end
            3'd4, 3'd7: begin
                tag_next = word_active ? TAG_POWER : TAG_IDLE;
            end
            3'd5, 3'd0: begin
                tag_next     = word_active ? TAG_QUADRATURE : TAG_IDLE;
                left_x_next  = a_q_wide;
                right_x_next = b_i_wide;
                left_y_next  = a_i_wide;
                right_y_next = -b_q_wide;
            end
            default: begin
                tag_next     = (word_active && !word_first) ? TAG_DELAY : TAG_IDLE;
                left_x_next  = {center_a_i[15], center_a_i};
                right_x_next = slope_i;
                left_y_next  = {center_a_q[15], center_a_q};
                right_y_next = slope_q;
            end
        endcase
    end

    // PRODUCT PIPELINE

    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            operand_tag <= TAG_IDLE;
            product_tag <= TAG_IDLE;
            sum_tag     <= TAG_IDLE;
        end else begin
            operand_tag <= tag_next;
            product_tag <= operand_tag;
            sum_tag     <= product_tag;
        end
    end

    // Operands load only for a slot in use, so the multipliers stay quiet
    // while the estimator waits.
    always_ff @(posedge clk) begin
        if (tag_next != TAG_IDLE) begin
            left_x  <= left_x_next;
            right_x <= right_x_next;
            left_y  <= left_y_next;
            right_y <= right_y_next;
        end
    end

    // Every product fits 32 bits: the largest is 32768 x 65535 in a delay
    // slot, and the taps stay below 65535 x 17306.
    always_ff @(posedge clk) begin
        product_x <= left_x * right_x;
        product_y <= left_y * right_y;
        pair_sum  <= product_x + product_y;
    end

    // ACCUMULATORS

    // Shared accumulator adder
    always_comb begin
        case (sum_tag)
            TAG_POWER:      accumulator_in = power_sum;
            TAG_QUADRATURE: accumulator_in = 42'(quadrature_sum);
            default:        accumulator_in = delay_sum;
        endcase
    end

    assign accumulated = accumulator_in + 42'(pair_sum);

    always_ff @(posedge clk) begin
        if (start) begin
            power_sum      <= '0;
            quadrature_sum <= '0;
            delay_sum      <= '0;
        end else begin
            if (sum_tag == TAG_POWER) begin
                power_sum <= accumulated;
            end
            if (sum_tag == TAG_QUADRATURE) begin
                quadrature_sum <= accumulated[40:0];
            end
            if (sum_tag == TAG_DELAY) begin
                delay_sum <= accumulated;
            end
        end
    end

    // UPDATE

    // Signs of the sums
    assign power_positive      = !power_sum[41] && (power_sum != '0);
    assign power_negative      = power_sum[41];
    assign quadrature_positive = !quadrature_sum[40] && (quadrature_sum != '0);
    assign quadrature_negative = quadrature_sum[40];
    assign delay_positive      = !delay_sum[41] && (delay_sum != '0);
    assign delay_negative      = delay_sum[41];

    // Gain
    assign gain_raised  = {1'b0, gain} + {1'b0, gain_step};
    assign gain_lowered = {1'b0, gain} - {1'b0, gain_step};

    always_comb begin
        gain_updated = gain;
        if (power_positive) begin
            gain_updated = gain_raised[16] ? 16'hFFFF : gain_raised[15:0];
        end else if (power_negative) begin
            gain_updated = gain_lowered[16] ? 16'h0000 : gain_lowered[15:0];
        end
    end

    // Delay, against the sign of Dr
    assign delay_raised  = {{2{delay[6]}}, delay} + {2'b00, delay_step};
    assign delay_lowered = {{2{delay[6]}}, delay} - {2'b00, delay_step};

    always_comb begin
        delay_updated = delay;
        if (delay_positive) begin
            delay_updated = clamp_delay(delay_lowered);
        end else if (delay_negative) begin
            delay_updated = clamp_delay(delay_raised);
        end
    end

    // Phase offset and increment
    assign phase_change = {8'd0, phase_step};
    assign freq_change  = {8'd0, freq_step};

    always_comb begin
        offset_updated    = offset;
        increment_updated = increment;
        if (quadrature_positive) begin
            offset_updated    = offset - phase_change;
            increment_updated = increment - freq_change;
        end else if (quadrature_negative) begin
            offset_updated    = offset + phase_change;
            increment_updated = increment + freq_change;
        end
    end

    assign delay_written = clamp_delay({{2{state_write_data[6]}}, state_write_data[6:0]});

    // STATE

    // A register write wins over an update of the same word in the same cycle.
    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            gain      <= GAIN_ONE;
            delay     <= '0;
            offset    <= '0;
            increment <= '0;
        end else begin
            if (state_write && (state_select == 2'd0)) begin
                gain <= state_write_data[15:0];
            end else if (update_now) begin
                gain <= gain_updated;
            end

            if (state_write && (state_select == 2'd1)) begin
                delay <= delay_written;
            end else if (update_now) begin
                delay <= delay_updated;
            end

            if (state_write && (state_select == 2'd2)) begin
                offset <= state_write_data;
            end else if (update_now) begin
                offset <= offset_updated;
            end

            if (state_write && (state_select == 2'd3)) begin
                increment <= state_write_data;
            end else if (update_now) begin
                increment <= increment_updated;
            end
        end
    end

    // APPLY

    // Every change of the state is staged from a snapshot taken at the end of
    // cycle 1 and applied in cycle 0 of the next frame. A change after the
    // snapshot waits for the next frame, so new_* never move while apply is
    // high.
    assign state_changed = state_write || update_now;
    assign take          = pending && (frame_cycle == 3'd1);

    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            pending <= 1'b0;
            staged  <= 1'b0;
            apply   <= 1'b0;
        end else begin
            if (take) begin
                pending <= state_changed;
            end else if (state_changed) begin
                pending <= 1'b1;
            end

            if (take) begin
                staged <= 1'b1;
            end else if (frame_last) begin
                staged <= 1'b0;
            end

            apply <= staged && frame_last;
        end
    end

    // Snapshot for the taps
    always_ff @(posedge clk) begin
        if (take) begin
            gain_hold  <= gain;
            delay_hold <= delay;
        end
    end

    // Staged correction
    assign rounded_x = round_saturate(product_x);
    assign rounded_y = round_saturate(product_y);

    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            new_taps      <= TAPS_ONE;
            new_offset    <= '0;
            new_increment <= '0;
        end else begin
            if (take) begin
                new_offset    <= offset;
                new_increment <= increment;
            end
            if (product_tag == TAG_TAPS_FIRST) begin
                new_taps[31:0] <= {rounded_y, rounded_x};
            end
            if (product_tag == TAG_TAPS_SECOND) begin
                new_taps[63:32] <= {rounded_y, rounded_x};
            end
        end
    end

endmodule
