// Top time base

module afc_top_time_base (
    input  wire core_clk,
    input  wire rst_n,
    output wire stat_window,
    output reg  interval_close,
    output reg  loop_update,
    output reg  settled,
    output wire boundary_guard,
    output wire [15:0] time_word
);

    reg [3:0] phase;
    reg [9:0] window;
    reg [5:0] period;
    reg       window_later;
    reg       armed;

    wire window_last = (phase == 4'd8);

    // Decode one cycle ahead. Period cycle 16 (window 1, phase 7) gives the close
    // strobe in cycle 17, and period cycle 90 (window 10, phase 0) the update strobe
    // in cycle 91.
    wire close_ahead = (window == 10'd1) & (phase == 4'd7);
    wire update_ahead = (window == 10'd10) & (phase == 4'd0);

    // count cycles within the window and windows within the 9216-cycle period
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 4'd0;
            window <= 10'd0;
            period <= 6'd0;
        end else begin
            if (window_last) begin
                phase <= 4'd0;
                window <= window + 10'd1;
                if (window == 10'd1023) begin
                    period <= period + 6'd1;
                end
            end else begin
                phase <= phase + 4'd1;
            end
        end
    end

    // report the local time to software as period and window
    assign time_word = {period, window};

    // mark period cycles 9200 to 9215 and 0 to 39
    assign boundary_guard = ((window == 10'd1022) & (phase >= 4'd2)) | (window == 10'd1023) | (window <= 10'd3) | ((window == 10'd4) & (phase <= 4'd3));

    // Store the inverse of stat_window and drive the port through an inverter,
    // so that a flop with a plain reset gives a port that is high during reset
    // and in cycle 0.
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_later <= 1'b0;
        end else begin
            window_later <= ~window_last;
        end
    end

    assign stat_window = ~window_later;

    // Skip the update in the first period. Its close only starts interval 0 and
    // drops reports from before cycle 16, so the first update is in cycle 9216 + 91.
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            interval_close <= 1'b0;
            loop_update <= 1'b0;
        end else begin
            armed <= armed | update_ahead;
            interval_close <= close_ahead;
            loop_update <= armed & update_ahead;
        end
    end

    // Hold status snapshots for 36 cycles after a reset, so that one in flight
    // before a short reset lands from unchanged held registers.
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            settled <= 1'b0;
        end else begin
            settled <= settled | window[2];
        end
    end

endmodule
