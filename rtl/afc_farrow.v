// Farrow interpolator

module afc_farrow (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        align_valid,
    input  wire [1:0]  align_kind,
    input  wire [3:0]  align_finger,
    input  wire [5:0]  align_mu,
    input  wire [63:0] samples,
    output reg         result_valid,
    output reg  [1:0]  result_kind,
    output reg  [3:0]  result_finger,
    output wire [9:0]  result_i,
    output wire [9:0]  result_q
);

    reg        valid_d;
    reg        valid_h2;
    reg        valid_h1;
    reg [1:0]  kind_d;
    reg [1:0]  kind_h2;
    reg [1:0]  kind_h1;
    reg [3:0]  finger_d;
    reg [3:0]  finger_h2;
    reg [3:0]  finger_h1;
    reg [5:0]  mu_d;
    reg [5:0]  mu_h2;
    reg [5:0]  mu_h1;

    // carry the point's tag and mu beside the data
    always @(posedge clk) begin
        kind_d <= align_kind;
        kind_h2 <= kind_d;
        kind_h1 <= kind_h2;
        result_kind <= kind_h1;
        finger_d <= align_finger;
        finger_h2 <= finger_d;
        finger_h1 <= finger_h2;
        result_finger <= finger_h1;
        mu_d <= align_mu;
        mu_h2 <= mu_d;
        mu_h1 <= mu_h2;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_d <= 1'b0;
            valid_h2 <= 1'b0;
            valid_h1 <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            valid_d <= align_valid;
            valid_h2 <= valid_d;
            valid_h1 <= valid_h2;
            result_valid <= valid_h1;
        end
    end

    afc_farrow_lane u_lane_i (
        .clk(clk),
        .sample_before(samples[7:0]),
        .sample0(samples[23:16]),
        .sample1(samples[39:32]),
        .sample_after(samples[55:48]),
        .mu_cubic(mu_d),
        .mu_square(mu_h2),
        .mu_linear(mu_h1),
        .point(result_i)
    );

    afc_farrow_lane u_lane_q (
        .clk(clk),
        .sample_before(samples[15:8]),
        .sample0(samples[31:24]),
        .sample1(samples[47:40]),
        .sample_after(samples[63:56]),
        .mu_cubic(mu_d),
        .mu_square(mu_h2),
        .mu_linear(mu_h1),
        .point(result_q)
    );

endmodule
