// Ring node: forwards the byte ring and hands frames addressed to it to the register file.
module ring_node (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_strobe,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_strobe,
    output logic        request,
    output logic        request_write,
    output logic [6:0]  request_address,
    output logic [15:0] request_data,
    input  logic        acknowledge,
    input  logic [15:0] read_data,
    input  logic        ready
);

    localparam logic [3:0] BYTE_COMMAND     = 4'd1;
    localparam logic [3:0] BYTE_DATA_HIGH   = 4'd2;
    localparam logic [3:0] BYTE_DATA_LOW    = 4'd3;
    localparam logic [3:0] BYTE_REQUEST     = 4'd4;
    localparam logic [3:0] BYTE_STATUS      = 4'd13;
    localparam logic [3:0] BYTE_READ_HIGH   = 4'd14;
    localparam logic [3:0] BYTE_READ_LOW    = 4'd15;

    localparam logic [2:0] STATUS_DONE      = 3'd1;
    localparam logic [2:0] STATUS_LATE      = 3'd2;
    localparam logic [2:0] STATUS_BUSY      = 3'd3;
    localparam logic [2:0] STATUS_NOT_READY = 3'd4;
    localparam logic [2:0] STATUS_DROPPED   = 3'd5;

    logic        rst_local_n;
    logic        acknowledge_sync;
    logic        ready_sync;
    logic        in_frame;
    logic [3:0]  position;
    logic        target;
    logic [2:0]  status;
    logic [15:0] read_hold;
    logic        fields_missed;           // a byte 1 to 3 met an open transfer
    logic        slot_high;               // next byte carries read data [15:8]
    logic        slot_low;                // next byte carries read data [7:0]
    logic        target_byte;
    logic        at_command;
    logic        at_data_high;
    logic        at_data_low;
    logic        at_request;
    logic        at_status;
    logic        at_read_high;
    logic        at_read_low;
    logic [7:0]  forward_data;

    // LOCAL RESET

    // The node takes the reset synchroniser's output without further stages,
    // so no byte that arrives after rst_ring_n falls can raise a request.
    assign rst_local_n = rst_n;

    // HANDSHAKE SYNCHRONISERS

    bit_synchronizer u_acknowledge_sync (
        .clk      (clk),
        .rst_n    (rst_local_n),
        .async_in (acknowledge),
        .sync_out (acknowledge_sync)
    );

    bit_synchronizer u_ready_sync (
        .clk      (clk),
        .rst_n    (rst_local_n),
        .async_in (ready),
        .sync_out (ready_sync)
    );

    // FRAME POSITION

    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            in_frame <= 1'b0;
            position <= '0;
            target   <= 1'b0;
        end else if (ring_in_strobe) begin
            in_frame <= 1'b1;
            position <= 4'd1;
            target   <= (ring_in_data == 8'd0);
        end else if (in_frame) begin
            position <= position + 4'd1;
            if (position == BYTE_READ_LOW) begin
                in_frame <= 1'b0;
            end
        end
    end

    assign target_byte  = in_frame && target && !ring_in_strobe;
    assign at_command   = target_byte && (position == BYTE_COMMAND);
    assign at_data_high = target_byte && (position == BYTE_DATA_HIGH);
    assign at_data_low  = target_byte && (position == BYTE_DATA_LOW);
    assign at_request   = target_byte && (position == BYTE_REQUEST);
    assign at_status    = target_byte && (position == BYTE_STATUS);
    assign at_read_high = slot_high && !ring_in_strobe;
    assign at_read_low  = slot_low && !ring_in_strobe;

    // REQUEST FIELDS

    // The fields change only while no request is up, so they stay stable
    // across the crossing until the register file has acknowledged.
    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            request_write   <= 1'b0;
            request_address <= '0;
            request_data    <= '0;
        end else if (!request) begin
            if (at_command) begin
                request_write   <= ring_in_data[7];
                request_address <= ring_in_data[6:0];
            end
            if (at_data_high) begin
                request_data[15:8] <= ring_in_data;
            end
            if (at_data_low) begin
                request_data[7:0] <= ring_in_data;
            end
        end
    end

    // A frame whose command or data bytes arrive while an earlier transfer is
    // open has lost them, so it is refused at byte 4.
    always_ff @(posedge clk) begin
        if (!rst_local_n || ring_in_strobe) begin
            fields_missed <= 1'b0;
        end else if ((at_command || at_data_high || at_data_low) && (request || acknowledge_sync)) begin
            fields_missed <= 1'b1;
        end
    end

    // TRANSFER

    // A frame's own verdict at byte 4 is assigned last, so it wins over the
    // completion of an earlier transfer on the same edge.
    always_ff @(posedge clk) begin
        if (!rst_local_n) begin
            request <= 1'b0;
            status  <= '0;
        end else begin
            if (request && acknowledge_sync) begin
                request <= 1'b0;
                if (status == STATUS_LATE) begin
                    status <= STATUS_DONE;
                end
            end else if (request && !ready_sync) begin
                request <= 1'b0;
                if (status == STATUS_LATE) begin
                    status <= STATUS_DROPPED;
                end
            end

            if (at_request) begin
                if (!ready_sync) begin
                    status <= STATUS_NOT_READY;
                end else if (request || acknowledge_sync || fields_missed) begin
                    status <= STATUS_BUSY;
                end else begin
                    request <= 1'b1;
                    status  <= STATUS_LATE;
                end
            end
        end
    end

    // Read data is qualified by the acknowledge, so it needs no reset
    always_ff @(posedge clk) begin
        if (request && acknowledge_sync) begin
            read_hold <= read_data;
        end
    end

    // FORWARDING

    // The read slot follows a DONE status byte even when the ring reset comes
    // in between, so these flags and read_hold have no reset. A frame that
    // has returned DONE then always carries its read data.
    always_ff @(posedge clk) begin
        slot_high <= at_status && (status == STATUS_DONE);
        slot_low  <= at_read_high;
    end

    always_comb begin
        forward_data = ring_in_data;
        if (ring_in_strobe) begin
            forward_data = ring_in_data - 8'd1;
        end else if (at_status) begin
            forward_data = {5'd0, status};
        end else if (at_read_high) begin
            forward_data = read_hold[15:8];
        end else if (at_read_low) begin
            forward_data = read_hold[7:0];
        end
    end

    // The forwarding registers have no reset, so the ring keeps moving
    // through this node while it is held in ring reset.
    always_ff @(posedge clk) begin
        ring_out_strobe <= ring_in_strobe;
        ring_out_data   <= forward_data;
    end

endmodule
