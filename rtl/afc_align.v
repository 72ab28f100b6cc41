// Window alignment

module afc_align (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [63:0] capture0,
    input  wire [63:0] capture1,
    input  wire        align_valid,
    input  wire [1:0]  align_kind,
    input  wire        align_lower,
    input  wire [1:0]  align_shift,
    input  wire [3:0]  align_finger,
    input  wire [5:0]  align_mu,
    output reg         point_valid,
    output reg  [1:0]  point_kind,
    output reg  [3:0]  point_finger,
    output reg  [5:0]  point_mu,
    output reg  [63:0] samples
);

    wire [127:0] window;

    // order the two captured words by age
    assign window = align_lower ? {capture0, capture1} : {capture1, capture0};

    // pick four consecutive samples
    always @(posedge clk) begin
        samples <= window[{1'b0, align_shift, 4'd0} +: 64];
        point_kind <= align_kind;
        point_finger <= align_finger;
        point_mu <= align_mu;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_valid <= 1'b0;
        end else begin
            point_valid <= align_valid;
        end
    end

endmodule
