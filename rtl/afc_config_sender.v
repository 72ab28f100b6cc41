// Finger configuration sender

module afc_config_sender (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        boundary_guard,
    input  wire        assign_enable,
    input  wire        assign_carrier,
    input  wire [3:0]  assign_finger,
    input  wire [16:0] staged_delay,
    input  wire [17:0] staged_x,
    input  wire [17:0] staged_y,
    input  wire [17:0] staged_x_init,
    input  wire [15:0] staged_index,
    output reg  [1:0]  cfg_valid,
    output reg  [6:0]  cfg_addr,
    output reg  [17:0] cfg_data,
    output wire        busy
);

    reg        finger_enable;
    reg        request_carrier;
    reg [3:0]  request_finger;
    reg        waiting;
    reg [2:0]  next_field;
    reg [17:0] next_data;

    // The field in cfg_addr is the sequence state. Fields 1, 2, 3 and 4 follow the
    // start, field 0 ends the sequence.
    wire [2:0] field = cfg_addr[6:4];
    wire sending = |cfg_valid;
    wire advance = sending & (field != 3'd0);

    // Hold the assignment back while its field-0 beat could fall near the start of a
    // symbol period. A partition decides four cycles before that frame which record
    // applies, and its code generators load the record up to 33 cycles after it, so a
    // write in between would give a finger its delay and its code from different writes.
    wire launch = waiting & ~boundary_guard & ~sending;

    assign busy = waiting | sending;

    // capture the request
    wire request_clk;

    afc_clock_gate u_request_gate (
        .clk(core_clk),
        .enable(start),
        .test_enable(scan_en),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk) begin
        request_carrier <= assign_carrier;
        request_finger <= assign_finger;
        finger_enable <= assign_enable;
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
        end else begin
            if (start) begin
                waiting <= 1'b1;
            end else if (launch) begin
                waiting <= 1'b0;
            end
        end
    end

    always @(*) begin
        if (launch) begin
            next_field = 3'd1;
        end else if (field == 3'd4) begin
            next_field = 3'd0;
        end else begin
            next_field = field + 3'd1;
        end
    end

    always @(*) begin
        case (next_field)
            3'd1: next_data = staged_x;
            3'd2: next_data = staged_y;
            3'd3: next_data = staged_x_init;
            3'd4: next_data = {2'd0, staged_index};
            default: next_data = {finger_enable, staged_delay};
        endcase
    end

    // Read the staging registers while sending. The crossing holds every later
    // write back while the sender is busy, so they cannot change in between.
    wire beat_load = launch | advance;
    wire beat_clk;

    afc_clock_gate u_beat_gate (
        .clk(core_clk),
        .enable(beat_load),
        .test_enable(scan_en),
        .gated_clk(beat_clk)
    );

    always @(posedge beat_clk) begin
        if (launch) begin
            cfg_addr <= {3'd1, request_finger};
        end else begin
            cfg_addr[6:4] <= next_field;
        end
        cfg_data <= next_data;
    end

    // address the streams of one carrier
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid <= 2'd0;
        end else begin
            if (launch) begin
                cfg_valid <= {request_carrier, ~request_carrier};
            end else if (sending & (field == 3'd0)) begin
                cfg_valid <= 2'd0;
            end
        end
    end

endmodule
