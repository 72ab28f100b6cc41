// Frequency error

`include "afc_params.vh"

module afc_frequency_error (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        close,
    input  wire        enable,
    input  wire [7:0]  energy_floor,
    input  wire [15:0] rep_cross0,
    input  wire [15:0] rep_cross1,
    input  wire [15:0] rep_cross2,
    input  wire [15:0] rep_cross3,
    input  wire [15:0] rep_energy0,
    input  wire [15:0] rep_energy1,
    input  wire [15:0] rep_energy2,
    input  wire [15:0] rep_energy3,
    input  wire [3:0]  rep_valid,
    output reg  [15:0] ferr,
    output reg         update
);

    parameter FINGERS = `AFC_FINGERS;

    function integer clog2;
        input integer value;
        integer remaining;
        begin
            clog2 = 0;
            remaining = value - 1;
            while (remaining > 0) begin
                clog2 = clog2 + 1;
                remaining = remaining >> 1;
            end
        end
    endfunction

    // An interval holds at most two reports of every finger of every stream,
    // because a symbol spans at least 255 of its 256 frames.
    localparam REPORTS = 8 * FINGERS;
    localparam WIDTH = 16 + clog2(REPORTS);

    reg signed [16:0]      cross_pair0;
    reg signed [16:0]      cross_pair1;
    reg        [16:0]      energy_pair0;
    reg        [16:0]      energy_pair1;
    reg signed [WIDTH-1:0] cross_sum;
    reg        [WIDTH-1:0] energy_sum;
    reg        [WIDTH-1:0] divisor;
    reg        [WIDTH-1:0] remainder;
    reg        [16:0]      quotient;
    reg                    negative;
    reg        [4:0]       steps;
    reg                    pair_report;

    // Add the streams of each carrier unmasked, because a partition drives rep_*
    // to 0 outside its report cycles. The pair gate stays open for the cycle after
    // a report, so that the pairs return to zero, and during reset, so that they
    // start at zero.
    wire report = |rep_valid;
    wire pair_clk;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_report <= 1'b0;
        end else begin
            pair_report <= report;
        end
    end

    afc_clock_gate u_pair_gate (
        .clk(core_clk),
        .enable(report | pair_report | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(pair_clk)
    );

    always @(posedge pair_clk) begin
        cross_pair0 <= $signed({rep_cross0[15], rep_cross0}) + $signed({rep_cross1[15], rep_cross1});
        cross_pair1 <= $signed({rep_cross2[15], rep_cross2}) + $signed({rep_cross3[15], rep_cross3});
        energy_pair0 <= {1'b0, rep_energy0} + {1'b0, rep_energy1};
        energy_pair1 <= {1'b0, rep_energy2} + {1'b0, rep_energy3};
    end

    // Accumulate the interval. The close strobe comes in period cycle 17, when the
    // pair registers hold the reports of cycle 16, the first of the next interval.
    wire signed [WIDTH-1:0] cross_new = {{(WIDTH-17){cross_pair0[16]}}, cross_pair0} + {{(WIDTH-17){cross_pair1[16]}}, cross_pair1};
    wire        [WIDTH-1:0] energy_new = {{(WIDTH-17){1'b0}}, energy_pair0} + {{(WIDTH-17){1'b0}}, energy_pair1};

    // The pairs are zero unless pair_report is set, so the sums hold outside the
    // close and those cycles.
    wire sum_clk;

    afc_clock_gate u_sum_gate (
        .clk(core_clk),
        .enable(close | pair_report | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            cross_sum <= {WIDTH{1'b0}};
            energy_sum <= {WIDTH{1'b0}};
        end else begin
            if (close) begin
                cross_sum <= cross_new;
                energy_sum <= energy_new;
            end else begin
                cross_sum <= cross_sum + cross_new;
                energy_sum <= energy_sum + energy_new;
            end
        end
    end

    // decide at the close whether the interval updates the loop
    wire [WIDTH-1:0] energy_limit = {{(WIDTH-16){1'b0}}, energy_floor, 8'd0};
    wire             energy_enough = (energy_sum > energy_limit);
    wire [WIDTH-1:0] magnitude = cross_sum[WIDTH-1] ? -cross_sum : cross_sum;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            update <= 1'b0;
            negative <= 1'b0;
        end else begin
            if (close) begin
                update <= enable & energy_enough;
                negative <= cross_sum[WIDTH-1];
            end
        end
    end

    // Divide |SC| * 4096 by SE one quotient bit per cycle, 17 bits from bit 16
    // down. A set bit 16 means that the quotient is 65536 or more. The steps after
    // it are then meaningless, but the result saturates anyway.
    wire [WIDTH:0]   trial = {remainder, quotient[16]};
    wire [WIDTH+1:0] difference = {1'b0, trial} - {2'b00, divisor};
    wire             fits = ~difference[WIDTH+1];
    wire             iterate = (steps > 5'd1);
    wire             finish = (steps == 5'd1);

    wire steps_load = close | (steps != 5'd0);
    wire steps_clk;

    afc_clock_gate u_steps_gate (
        .clk(core_clk),
        .enable(steps_load | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(steps_clk)
    );

    always @(posedge steps_clk or negedge rst_n) begin
        if (!rst_n) begin
            steps <= 5'd0;
        end else begin
            if (close) begin
                steps <= 5'd18;
            end else begin
                steps <= steps - 5'd1;
            end
        end
    end

    wire divisor_clk;

    afc_clock_gate u_divisor_gate (
        .clk(core_clk),
        .enable(close),
        .test_enable(scan_en),
        .gated_clk(divisor_clk)
    );

    always @(posedge divisor_clk) begin
        divisor <= energy_sum;
    end

    wire divide_load = close | iterate;
    wire divide_clk;

    afc_clock_gate u_divide_gate (
        .clk(core_clk),
        .enable(divide_load),
        .test_enable(scan_en),
        .gated_clk(divide_clk)
    );

    always @(posedge divide_clk) begin
        if (close) begin
            remainder <= magnitude >> 5;
            quotient <= {magnitude[4:0], 12'd0};
        end else begin
            remainder <= fits ? difference[WIDTH-1:0] : trial[WIDTH-1:0];
            quotient <= {quotient[15:0], fits};
        end
    end

    // saturate to 16 bits with the sign of SC
    wire        saturate = quotient[16] | quotient[15];
    wire [15:0] ferr_positive = saturate ? 16'h7FFF : quotient[15:0];
    wire [15:0] ferr_negative = saturate ? 16'h8000 : -quotient[15:0];
    wire        ferr_load = finish & update;
    wire        ferr_clk;

    // Open the gate during reset too, so that the reset value loads even where
    // a simulator sees no reset edge (reset held from time zero).
    afc_clock_gate u_ferr_gate (
        .clk(core_clk),
        .enable(ferr_load | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(ferr_clk)
    );

    always @(posedge ferr_clk or negedge rst_n) begin
        if (!rst_n) begin
            ferr <= 16'd0;
        end else begin
            ferr <= negative ? ferr_negative : ferr_positive;
        end
    end

endmodule
