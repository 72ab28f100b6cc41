// Finger timing

`include "afc_params.vh"

module afc_finger_timing #(
    parameter FINGERS = `AFC_FINGERS
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_valid,
    input  wire [6:0]  cfg_addr,
    input  wire [17:0] cfg_data,
    input  wire        step_valid,
    input  wire [3:0]  step_finger,
    input  wire [7:0]  step_value,
    input  wire        fetch_valid,
    input  wire [3:0]  fetch_finger,
    input  wire [10:0] fetch_frame,
    input  wire        boundary,
    output reg         group_valid,
    output reg  [3:0]  group_finger,
    output reg         group_load,
    output reg  [16:0] group_position,
    output reg         clamp
);

    localparam [16:0] DELAY_MIN = 17'd768;
    localparam [16:0] DELAY_MAX = 17'd130048;

    // fetch stage, cycle t-3
    reg        fetched;
    reg [3:0]  fetched_finger;
    reg [10:0] fetched_frame;
    reg [19:0] fetched_base;
    reg [19:0] fetched_delay;
    reg [7:0]  fetched_step;
    reg        fetched_enable;

    reg [19:0] select_position;
    reg        select_enable;
    reg [7:0]  select_step;
    reg        select_armed;
    reg        select_pending_enable;
    reg        select_pending_clamp;
    reg [16:0] select_pending_delay;

    reg [19:0] new_position;
    reg        active;
    reg        clamp_now;

    wire [FINGERS*20-1:0] position_all;
    wire [FINGERS-1:0]    enable_all;
    wire [FINGERS*8-1:0]  step_all;
    wire [FINGERS-1:0]    armed_all;
    wire [FINGERS-1:0]    pending_enable_all;
    wire [FINGERS-1:0]    pending_clamp_all;
    wire [FINGERS*17-1:0] pending_delay_all;

    wire        assign_write;
    wire [16:0] assign_delay;
    wire        assign_short;
    wire        assign_long;
    wire [16:0] assign_clamped;

    wire        fetch_clk;
    wire        group_clk;
    wire        fetch_bypass;
    wire        update_bypass;
    wire [7:0]  step;
    wire [19:0] step_wide;
    wire [19:0] moved;
    wire signed [19:0] delay;
    wire        too_close;
    wire        too_far;
    wire [10:0] frame_near;
    wire [10:0] frame_far;
    wire [19:0] load_position;

    integer fetch_index;
    integer update_index;
    genvar f;

    // clamp a new assignment on its way in
    assign assign_write = cfg_valid && (cfg_addr[6:4] == 3'd0);
    assign assign_delay = cfg_data[16:0];
    assign assign_short = (assign_delay < DELAY_MIN);
    assign assign_long = (assign_delay > DELAY_MAX);
    assign assign_clamped = assign_short ? DELAY_MIN : (assign_long ? DELAY_MAX : assign_delay);

    // per-finger records
    generate
        for (f = 0; f < FINGERS; f = f + 1) begin : finger
            reg [19:0] position;
            reg        enable;
            reg [7:0]  step_pending;
            reg        pending;
            reg        armed;
            reg        pending_enable;
            reg        pending_clamp;
            reg [16:0] pending_delay;

            wire capture;
            wire updated;
            wire moves;
            wire step_load;
            wire consume;
            wire pending_clk;
            wire position_clk;
            wire step_clk;

            assign updated = fetched && (fetched_finger == f);
            assign consume = updated && armed;
            assign moves = updated && (armed || enable);
            assign capture = assign_write && (cfg_addr[3:0] == f);
            assign step_load = step_valid && (step_finger == f);

            afc_clock_gate u_pending_gate (
                .clk(clk),
                .enable(capture),
                .test_enable(scan_en),
                .gated_clk(pending_clk)
            );

            // Open the gate during reset too, so that the reset value loads even where
            // a simulator sees no reset edge (reset held from time zero).
            afc_clock_gate u_position_gate (
                .clk(clk),
                .enable(moves | ~rst_n),
                .test_enable(scan_en),
                .gated_clk(position_clk)
            );

            afc_clock_gate u_step_gate (
                .clk(clk),
                .enable(updated | step_load),
                .test_enable(scan_en),
                .gated_clk(step_clk)
            );

            // pending assignment
            always @(posedge pending_clk) begin
                pending_enable <= cfg_data[17];
                pending_clamp <= assign_short | assign_long;
                pending_delay <= assign_clamped;
            end

            // Arm every pending assignment at the symbol boundary. A write after
            // the boundary replaces the record and waits for the next one.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pending <= 1'b0;
                    armed <= 1'b0;
                end else if (capture) begin
                    pending <= 1'b1;
                    armed <= boundary;
                end else if (consume) begin
                    pending <= 1'b0;
                    armed <= 1'b0;
                end else if (boundary) begin
                    armed <= pending;
                end
            end

            // position and enable
            always @(posedge position_clk) begin
                position <= new_position;
            end

            always @(posedge position_clk or negedge rst_n) begin
                if (!rst_n) begin
                    enable <= 1'b0;
                end else begin
                    enable <= active;
                end
            end

            // Keep the last step until the finger's group. The group clears it
            // whether or not it applies, so an inactive finger drops its steps.
            always @(posedge step_clk) begin
                if (updated) begin
                    step_pending <= 8'd0;
                end else begin
                    step_pending <= step_value;
                end
            end

            assign position_all[20*f +: 20] = position;
            assign enable_all[f] = enable;
            assign step_all[8*f +: 8] = step_pending;
            assign armed_all[f] = armed;
            assign pending_enable_all[f] = pending_enable;
            assign pending_clamp_all[f] = pending_clamp;
            assign pending_delay_all[17*f +: 17] = pending_delay;
        end
    endgenerate

    // select the fetched finger
    always @* begin
        select_position = 20'd0;
        select_enable = 1'b0;
        select_step = 8'd0;
        for (fetch_index = 0; fetch_index < FINGERS; fetch_index = fetch_index + 1) begin
            if (fetch_finger == fetch_index[3:0]) begin
                select_position = position_all[20*fetch_index +: 20];
                select_enable = enable_all[fetch_index];
                select_step = step_all[8*fetch_index +: 8];
            end
        end
    end

    // select the updated finger's assignment
    always @* begin
        select_armed = 1'b0;
        select_pending_enable = 1'b0;
        select_pending_clamp = 1'b0;
        select_pending_delay = 17'd0;
        for (update_index = 0; update_index < FINGERS; update_index = update_index + 1) begin
            if (fetched_finger == update_index[3:0]) begin
                select_armed = armed_all[update_index];
                select_pending_enable = pending_enable_all[update_index];
                select_pending_clamp = pending_clamp_all[update_index];
                select_pending_delay = pending_delay_all[17*update_index +: 17];
            end
        end
    end

    // add one chip ahead of the step in the fetch stage
    afc_clock_gate u_fetch_gate (
        .clk(clk),
        .enable(fetch_valid),
        .test_enable(scan_en),
        .gated_clk(fetch_clk)
    );

    assign fetch_bypass = step_valid && (step_finger == fetch_finger);

    always @(posedge fetch_clk) begin
        fetched_finger <= fetch_finger;
        fetched_frame <= fetch_frame;
        fetched_base <= select_position + 20'd512;
        fetched_delay <= {fetch_frame - 11'd1, 9'd0} - select_position;
        fetched_step <= fetch_bypass ? step_value : select_step;
        fetched_enable <= select_enable;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetched <= 1'b0;
        end else begin
            fetched <= fetch_valid;
        end
    end

    // Update in cycle t-2. A step that arrives in this cycle still applies.
    assign update_bypass = step_valid && (step_finger == fetched_finger);
    assign step = update_bypass ? step_value : fetched_step;
    assign step_wide = {{12{step[7]}}, step};
    assign moved = fetched_base + step_wide;
    assign delay = fetched_delay - step_wide;
    assign too_close = (delay < $signed({3'd0, DELAY_MIN}));
    assign too_far = (delay > $signed({3'd0, DELAY_MAX}));

    // T - D_MIN and T - D_MAX
    assign frame_near = fetched_frame - 11'd2;
    assign frame_far = fetched_frame - 11'd254;
    assign load_position = {fetched_frame, 9'd0} - {3'd0, select_pending_delay};

    // assignment first, then the clamps
    always @* begin
        if (select_armed) begin
            new_position = load_position;
            active = select_pending_enable;
            clamp_now = select_pending_enable & select_pending_clamp;
        end else begin
            if (too_close) begin
                new_position = {frame_near, 9'd256};
            end else if (too_far) begin
                new_position = {frame_far, 9'd0};
            end else begin
                new_position = moved;
            end
            active = fetched_enable;
            clamp_now = fetched_enable & (too_close | too_far);
        end
    end

    // group register, cycle t-1
    afc_clock_gate u_group_gate (
        .clk(clk),
        .enable(fetched),
        .test_enable(scan_en),
        .gated_clk(group_clk)
    );

    always @(posedge group_clk) begin
        group_finger <= fetched_finger;
        group_load <= select_armed;
        group_position <= new_position[16:0];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
            clamp <= 1'b0;
        end else begin
            group_valid <= fetched & active;
            clamp <= fetched & clamp_now;
        end
    end

endmodule
