// Clock-gated register with reset

module afc_load_register #(
    parameter WIDTH = 8,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             load,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    wire gated_clk;

    // Open the gate during reset too, so that the reset value loads even where
    // a simulator sees no reset edge (reset held from time zero).
    afc_clock_gate u_gate (
        .clk(clk),
        .enable(load | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            q <= RESET_VALUE;
        end else begin
            q <= d;
        end
    end

endmodule
