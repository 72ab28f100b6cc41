// Farrow interpolator lane

module afc_farrow_lane (
    input  wire              clk,
    input  wire signed [7:0] sample_before,
    input  wire signed [7:0] sample0,
    input  wire signed [7:0] sample1,
    input  wire signed [7:0] sample_after,
    input  wire [5:0]        mu_cubic,
    input  wire [5:0]        mu_square,
    input  wire [5:0]        mu_linear,
    output wire [9:0]        point
);

    reg signed [10:0] d3;
    reg signed [11:0] d2;
    reg signed [8:0]  d1;
    reg signed [8:0]  d0;
    reg signed [12:0] h2;
    reg signed [8:0]  d1_h2;
    reg signed [8:0]  d0_h2;
    reg signed [12:0] h1;
    reg signed [8:0]  d0_h1;
    reg signed [12:0] h0;

    wire [10:0] outer;
    wire [10:0] inner;
    wire [11:0] before_wide;
    wire [11:0] wide0;
    wire [11:0] wide1;
    wire [11:0] after_wide;
    wire signed [17:0] product2;
    wire signed [18:0] product1;
    wire signed [18:0] product0;
    wire signed [11:0] term2;
    wire signed [12:0] term1;
    wire signed [12:0] term0;

    // Form the branch filters by shift and add. The sums wrap at the width of
    // their register, which holds the exact result.
    assign outer = {{3{sample_after[7]}}, sample_after} - {{3{sample_before[7]}}, sample_before};
    assign inner = {{3{sample0[7]}}, sample0} - {{3{sample1[7]}}, sample1};
    assign before_wide = {{4{sample_before[7]}}, sample_before};
    assign wide0 = {{4{sample0[7]}}, sample0};
    assign wide1 = {{4{sample1[7]}}, sample1};
    assign after_wide = {{4{sample_after[7]}}, sample_after};

    always @(posedge clk) begin
        d3 <= outer + (inner << 1) + inner;
        d2 <= (before_wide << 1) + (wide1 << 2) - (wide0 << 2) - wide0 - after_wide;
        d1 <= {sample1[7], sample1} - {sample_before[7], sample_before};
        d0 <= {sample0, 1'b0};
    end

    // Horner stages, one multiply by mu and one add each. The rounded terms
    // are taken as slices, which equals the arithmetic shift for these ranges.
    assign product2 = d3 * $signed({1'b0, mu_cubic}) + 18'sd32;
    assign term2 = $signed(product2[17:6]);

    always @(posedge clk) begin
        h2 <= term2 + d2;
        d1_h2 <= d1;
        d0_h2 <= d0;
    end

    assign product1 = h2 * $signed({1'b0, mu_square}) + 19'sd32;
    assign term1 = $signed(product1[18:6]);

    always @(posedge clk) begin
        h1 <= term1 + {{4{d1_h2[8]}}, d1_h2};
        d0_h1 <= d0_h2;
    end

    assign product0 = h1 * $signed({1'b0, mu_linear}) + 19'sd32;
    assign term0 = $signed(product0[18:6]);

    always @(posedge clk) begin
        h0 <= term0 + {{4{d0_h1[8]}}, d0_h1};
    end

    // saturate to 10 bits
    assign point = (h0[12:9] == 4'b0000 || h0[12:9] == 4'b1111) ? h0[9:0] : (h0[12] ? 10'h200 : 10'h1ff);

endmodule
