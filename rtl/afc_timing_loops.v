// Early-late timing loops of one carrier

module afc_timing_loops (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       enable,
    input  wire [7:0] gain,
    input  wire       rep_valid_a,
    input  wire [3:0] rep_finger_a,
    input  wire [15:0] rep_el_a,
    input  wire       rep_valid_b,
    input  wire [3:0] rep_finger_b,
    input  wire [15:0] rep_el_b,
    output reg        tim_valid,
    output reg  [3:0] tim_finger,
    output reg  [7:0] tim_step
);

    reg               sum_valid;
    reg        [3:0]  sum_finger;
    reg signed [16:0] error;
    reg               product_valid;
    reg        [3:0]  product_finger;
    reg        [16:0] product_low;
    reg signed [15:0] product_high;
    reg               scaled_valid;
    reg        [3:0]  scaled_finger;
    reg signed [12:0] correction;

    // Add the two antennas unmasked, because a partition drives rep_* to 0
    // outside its report cycles. Both report the same finger in the same cycle.
    // Each stage loads only with its valid, which is the only time it is read.
    wire report = (rep_valid_a | rep_valid_b) & enable;
    wire sum_clk;

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= report;
        end
    end

    afc_clock_gate u_sum_gate (
        .clk(core_clk),
        .enable(report),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    always @(posedge sum_clk) begin
        sum_finger <= rep_finger_a | rep_finger_b;
        error <= $signed({rep_el_a[15], rep_el_a}) + $signed({rep_el_b[15], rep_el_b});
    end

    // Multiply the 17-bit error by the gain in two halves, the low 9 bits
    // unsigned and the high 8 bits signed, to keep each product within one cycle.
    wire signed [8:0]  gain_signed = {1'b0, gain};
    wire signed [7:0]  error_high = error[16:9];
    wire        [8:0]  error_low = error[8:0];

    wire product_clk;

    afc_clock_gate u_product_gate (
        .clk(core_clk),
        .enable(sum_valid),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    always @(posedge product_clk) begin
        product_finger <= sum_finger;
        product_low <= error_low * gain;
        product_high <= error_high * gain_signed;
    end

    // join the halves, round and drop the 12 fraction bits
    wire signed [24:0] product = (product_high <<< 9) + $signed({8'd0, product_low}) + 25'sd2048;

    wire scaled_clk;

    afc_clock_gate u_scaled_gate (
        .clk(core_clk),
        .enable(product_valid),
        .test_enable(scan_en),
        .gated_clk(scaled_clk)
    );

    always @(posedge scaled_clk) begin
        scaled_finger <= product_finger;
        correction <= product[24:12];
    end

    // negate and clamp to plus or minus 32
    reg [7:0] step;

    always @(*) begin
        if (correction <= -13'sd32) begin
            step = 8'sd32;
        end else if (correction >= 13'sd32) begin
            step = -8'sd32;
        end else begin
            step = -correction[7:0];
        end
    end

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            scaled_valid <= 1'b0;
            tim_valid <= 1'b0;
        end else begin
            product_valid <= sum_valid;
            scaled_valid <= product_valid;
            tim_valid <= scaled_valid;
        end
    end

    wire output_clk;

    afc_clock_gate u_output_gate (
        .clk(core_clk),
        .enable(scaled_valid),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk) begin
        tim_finger <= scaled_finger;
        tim_step <= step;
    end

endmodule
