// Control register file, served by the ring node through a four-phase handshake.
module register_file (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        request_sync,
    input  logic        request_write,
    input  logic [6:0]  request_address,
    input  logic [15:0] request_data,
    output logic        acknowledge,
    output logic [15:0] read_data,
    output logic        ready,
    output logic        busy,
    input  logic        running,
    output logic        run,
    output logic [3:0]  profile,
    output logic        coef_request,
    output logic        coef_write,
    output logic        coef_bank_select,
    output logic [6:0]  coef_address,
    output logic [63:0] coef_write_data,
    input  logic [63:0] coef_read_data,
    input  logic        coef_done,
    output logic        est_enable,
    output logic        est_trigger,
    output logic [15:0] gain_step,
    output logic [6:0]  delay_step,
    output logic [15:0] phase_step,
    output logic [15:0] freq_step,
    output logic        state_write,
    output logic [1:0]  state_select,
    output logic [23:0] state_write_data,
    input  logic [15:0] state_gain,
    input  logic [6:0]  state_delay,
    input  logic [23:0] state_offset,
    input  logic [23:0] state_increment,
    input  logic [63:0] taps,
    input  logic        est_busy,
    input  logic [15:0] est_iterations,
    input  logic        output_clipped
);

    localparam logic [15:0] ID_VALUE = 16'hDDC2;

    localparam logic [6:0] ADDRESS_ID             = 7'h00;
    localparam logic [6:0] ADDRESS_CONTROL        = 7'h01;
    localparam logic [6:0] ADDRESS_STATUS         = 7'h02;
    localparam logic [6:0] ADDRESS_COMMAND        = 7'h03;
    localparam logic [6:0] ADDRESS_COEF_ADDRESS   = 7'h04;
    localparam logic [6:0] ADDRESS_COEF_DATA0     = 7'h05;
    localparam logic [6:0] ADDRESS_COEF_DATA1     = 7'h06;
    localparam logic [6:0] ADDRESS_COEF_DATA2     = 7'h07;
    localparam logic [6:0] ADDRESS_COEF_DATA3     = 7'h08;
    localparam logic [6:0] ADDRESS_GAIN_STEP      = 7'h10;
    localparam logic [6:0] ADDRESS_DELAY_STEP     = 7'h11;
    localparam logic [6:0] ADDRESS_PHASE_STEP     = 7'h12;
    localparam logic [6:0] ADDRESS_FREQ_STEP      = 7'h13;
    localparam logic [6:0] ADDRESS_ITERATIONS     = 7'h14;
    localparam logic [6:0] ADDRESS_GAIN           = 7'h18;
    localparam logic [6:0] ADDRESS_DELAY          = 7'h19;
    localparam logic [6:0] ADDRESS_OFFSET_HIGH    = 7'h1A;
    localparam logic [6:0] ADDRESS_OFFSET_LOW     = 7'h1B;
    localparam logic [6:0] ADDRESS_INCREMENT_HIGH = 7'h1C;
    localparam logic [6:0] ADDRESS_INCREMENT_LOW  = 7'h1D;
    localparam logic [6:0] ADDRESS_TAP0           = 7'h20;
    localparam logic [6:0] ADDRESS_TAP1           = 7'h21;
    localparam logic [6:0] ADDRESS_TAP2           = 7'h22;
    localparam logic [6:0] ADDRESS_TAP3           = 7'h23;

    localparam logic [1:0] SELECT_GAIN      = 2'd0;
    localparam logic [1:0] SELECT_DELAY     = 2'd1;
    localparam logic [1:0] SELECT_OFFSET    = 2'd2;
    localparam logic [1:0] SELECT_INCREMENT = 2'd3;

    typedef enum logic [2:0] {
        WAIT_LOW,
        IDLE,
        DECODE,
        PERFORM,
        COEFFICIENT
    } phase_t;

    logic        rst_stage;
    logic        rst_local_n;
    logic        running_q;
    phase_t      phase;
    logic        decode;
    logic        perform;
    logic        access_write;
    logic [6:0]  access_address;
    logic [15:0] access_data;
    logic [15:0] register_value;
    logic        coef_refused;
    logic        est_refused;
    logic        clipped;
    logic [7:0]  coef_pointer;            // {bank, word address}
    logic [15:0] coef_data [4];
    logic [7:0]  offset_high;
    logic [7:0]  increment_high;
    logic        bank_free;
    logic        write_control;
    logic        write_status;
    logic        write_command;
    logic        write_coef_data3;
    logic        coef_start;
    logic        coef_read_start;
    logic        state_commit;
    logic        trigger;

    // LOCAL RESET

    always_ff @(posedge clk) begin
        rst_stage   <= rst_n;
        rst_local_n <= rst_stage;
    end

    always_ff @(posedge clk) begin
        running_q <= running;
    end

    // READ MUX

    always_comb begin
        register_value = '0;
        case (access_address)
            ADDRESS_ID:             register_value = ID_VALUE;
            ADDRESS_CONTROL:        register_value = {8'd0, profile, 2'd0, est_enable, run};
            ADDRESS_STATUS:         register_value = {11'd0, clipped, est_refused, coef_refused, est_busy, running_q};
            ADDRESS_COEF_ADDRESS:   register_value = {8'd0, coef_pointer};
            ADDRESS_COEF_DATA0:     register_value = coef_data[0];
            ADDRESS_COEF_DATA1:     register_value = coef_data[1];
            ADDRESS_COEF_DATA2:     register_value = coef_data[2];
            ADDRESS_COEF_DATA3:     register_value = coef_data[3];
            ADDRESS_GAIN_STEP:      register_value = gain_step;
            ADDRESS_DELAY_STEP:     register_value = {9'd0, delay_step};
            ADDRESS_PHASE_STEP:     register_value = phase_step;
            ADDRESS_FREQ_STEP:      register_value = freq_step;
            ADDRESS_ITERATIONS:     register_value = est_iterations;
            ADDRESS_GAIN:           register_value = state_gain;
            ADDRESS_DELAY:          register_value = {9'd0, state_delay};
            ADDRESS_OFFSET_HIGH:    register_value = {8'd0, offset_high};
            ADDRESS_OFFSET_LOW:     register_value = state_offset[15:0];
            ADDRESS_INCREMENT_HIGH: register_value = {8'd0, increment_high};
            ADDRESS_INCREMENT_LOW:  register_value = state_increment[15:0];
            ADDRESS_TAP0:           register_value = taps[15:0];
            ADDRESS_TAP1:           register_value = taps[31:16];
            ADDRESS_TAP2:           register_value = taps[47:32];
            ADDRESS_TAP3:           register_value = taps[63:48];
            default:                register_value = '0;
        endcase
    end

    // ACCESS DECODE

    assign write_control    = access_write && (access_address == ADDRESS_CONTROL);
    assign write_status     = access_write && (access_address == ADDRESS_STATUS);
    assign write_command    = access_write && (access_address == ADDRESS_COMMAND);
    assign write_coef_data3 = access_write && (access_address == ADDRESS_COEF_DATA3);
    assign coef_read_start  = write_command && access_data[1];
    assign coef_start       = write_coef_data3 || coef_read_start;
    assign trigger          = write_command && access_data[0];

    always_comb begin
        state_commit = 1'b0;
        if (access_write) begin
            case (access_address)
                ADDRESS_GAIN:          state_commit = 1'b1;
                ADDRESS_DELAY:         state_commit = 1'b1;
                ADDRESS_OFFSET_LOW:    state_commit = 1'b1;
                ADDRESS_INCREMENT_LOW: state_commit = 1'b1;
                default:               state_commit = 1'b0;
            endcase
        end
    end

    // HANDSHAKE

    // A request is served only on a rising request_sync: after reset and
    // after every acknowledge the request must first be seen low, so an
    // access cut by either reset is never performed twice.
    // The control branch runs at the full clk_mod rate for the first edges of
    // a reset, before the local reset arrives. The raw core reset holds the
    // sequence there, so nothing is performed or acknowledged on those edges.
    assign decode  = (phase == DECODE) && rst_n;
    assign perform = (phase == PERFORM) && rst_n;

    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            phase          <= WAIT_LOW;
            acknowledge    <= 1'b0;
            ready          <= 1'b0;
            access_write   <= 1'b0;
            access_address <= '0;
            access_data    <= '0;
            bank_free      <= 1'b0;
        end else if (rst_n) begin
            case (phase)
                WAIT_LOW: begin
                    if (!request_sync) begin
                        acknowledge <= 1'b0;
                        ready       <= 1'b1;
                        phase       <= IDLE;
                    end
                end
                IDLE: begin
                    if (request_sync) begin
                        access_write   <= request_write;
                        access_address <= request_address;
                        access_data    <= request_data;
                        phase          <= DECODE;
                    end
                end
                DECODE: begin
                    // The gates open during a reset, so the banks are judged
                    // free one edge before the access.
                    bank_free <= !run && !running_q;
                    phase     <= PERFORM;
                end
                PERFORM: begin
                    if (coef_start && bank_free) begin
                        phase <= COEFFICIENT;
                    end else begin
                        acknowledge <= 1'b1;
                        phase       <= WAIT_LOW;
                    end
                end
                COEFFICIENT: begin
                    if (coef_done) begin
                        acknowledge <= 1'b1;
                        phase       <= WAIT_LOW;
                    end
                end
                default: begin
                    phase <= WAIT_LOW;
                end
            endcase
        end
    end

    // Read data has no reset, so it holds across a reset until the node has
    // taken it for an access acknowledged before the reset
    always_ff @(posedge clk) begin
        if (decode) begin
            read_data <= register_value;
        end
    end

    // Busy keeps the control gate open until an access has run its course,
    // even when the ring reset drops the request half way.
    assign busy = (phase == DECODE) || (phase == PERFORM) || (phase == COEFFICIENT);

    // CONTROL AND STATUS

    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            run          <= 1'b0;
            est_enable   <= 1'b0;
            profile      <= '0;
            coef_refused <= 1'b0;
            est_refused  <= 1'b0;
        end else if (perform) begin
            if (write_control) begin
                run        <= access_data[0];
                est_enable <= access_data[1];
                profile    <= access_data[7:4];
            end
            if (write_status && access_data[2]) begin
                coef_refused <= 1'b0;
            end
            if (write_status && access_data[3]) begin
                est_refused <= 1'b0;
            end
            if (coef_start && !bank_free) begin
                coef_refused <= 1'b1;
            end
            if ((state_commit || trigger) && !run) begin
                est_refused <= 1'b1;
            end
        end
    end

    // OUTPUT CLIP FLAG

    // A set on the edge of a clear wins, so that no clip goes unreported
    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            clipped <= 1'b0;
        end else if (output_clipped) begin
            clipped <= 1'b1;
        end else if (perform && write_status && access_data[4]) begin
            clipped <= 1'b0;
        end
    end

    // COEFFICIENT ACCESS

    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            coef_request <= 1'b0;
            coef_write   <= 1'b0;
            coef_pointer <= '0;
            coef_data[0] <= '0;
            coef_data[1] <= '0;
            coef_data[2] <= '0;
            coef_data[3] <= '0;
        end else begin
            if (perform) begin
                if (access_write && (access_address == ADDRESS_COEF_ADDRESS)) begin
                    coef_pointer <= access_data[7:0];
                end
                if (access_write && (access_address == ADDRESS_COEF_DATA0)) begin
                    coef_data[0] <= access_data;
                end
                if (access_write && (access_address == ADDRESS_COEF_DATA1)) begin
                    coef_data[1] <= access_data;
                end
                if (access_write && (access_address == ADDRESS_COEF_DATA2)) begin
                    coef_data[2] <= access_data;
                end
                if (write_coef_data3) begin
                    coef_data[3] <= access_data;
                end
                if (coef_start && bank_free) begin
                    coef_request <= 1'b1;
                    coef_write   <= write_coef_data3;
                end
            end

            if ((phase == COEFFICIENT) && coef_done) begin
                coef_request <= 1'b0;
                coef_pointer <= coef_pointer + 8'd1;
                if (!coef_write) begin
                    coef_data[0] <= coef_read_data[15:0];
                    coef_data[1] <= coef_read_data[31:16];
                    coef_data[2] <= coef_read_data[47:32];
                    coef_data[3] <= coef_read_data[63:48];
                end
            end
        end
    end

    assign coef_bank_select = coef_pointer[7];
    assign coef_address     = coef_pointer[6:0];
    assign coef_write_data  = {coef_data[3], coef_data[2], coef_data[1], coef_data[0]};

    // ESTIMATOR

    // Commands go out only while run is set: the next control edge is then
    // also a quarter-rate edge, so the estimator sees every pulse.
    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            est_trigger      <= 1'b0;
            state_write      <= 1'b0;
            state_select     <= '0;
            state_write_data <= '0;
            gain_step        <= '0;
            delay_step       <= '0;
            phase_step       <= '0;
            freq_step        <= '0;
            offset_high      <= '0;
            increment_high   <= '0;
        end else begin
            est_trigger <= 1'b0;
            state_write <= 1'b0;

            // The high byte is copied on the edge that loads the low half
            // into read_data, so an update cannot fall between the two
            if (decode && !access_write) begin
                case (access_address)
                    ADDRESS_OFFSET_LOW:    offset_high    <= state_offset[23:16];
                    ADDRESS_INCREMENT_LOW: increment_high <= state_increment[23:16];
                    default:               ;
                endcase
            end

            if (perform) begin
                est_trigger <= trigger && run;
                state_write <= state_commit && run;

                if (access_write) begin
                    case (access_address)
                        ADDRESS_GAIN_STEP:      gain_step      <= access_data;
                        ADDRESS_DELAY_STEP:     delay_step     <= access_data[6:0];
                        ADDRESS_PHASE_STEP:     phase_step     <= access_data;
                        ADDRESS_FREQ_STEP:      freq_step      <= access_data;
                        ADDRESS_OFFSET_HIGH:    offset_high    <= access_data[7:0];
                        ADDRESS_INCREMENT_HIGH: increment_high <= access_data[7:0];
                        default:                ;
                    endcase
                end

                if (state_commit) begin
                    case (access_address)
                        ADDRESS_GAIN: begin
                            state_select     <= SELECT_GAIN;
                            state_write_data <= {8'd0, access_data};
                        end
                        ADDRESS_DELAY: begin
                            state_select     <= SELECT_DELAY;
                            state_write_data <= {8'd0, access_data};
                        end
                        ADDRESS_OFFSET_LOW: begin
                            state_select     <= SELECT_OFFSET;
                            state_write_data <= {offset_high, access_data};
                        end
                        default: begin
                            state_select     <= SELECT_INCREMENT;
                            state_write_data <= {increment_high, access_data};
                        end
                    endcase
                end
            end
        end
    end

endmodule
