// Cells that the Liberty models leave out

// clock gate with test enable, latch open while the clock is low
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable;

    always_latch begin
        if (!CLK)
            enable = GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule

// clock gate without test enable
module sg13g2_lgcp_1 (
    input  wire CLK,
    input  wire GATE,
    output wire GCLK
);

    reg enable;

    always_latch begin
        if (!CLK)
            enable = GATE;
    end

    assign GCLK = CLK & enable;

endmodule

// History bank macro, which test mode holds disabled, so that shift never reads it
module RM_IHPSG13_1P_256x64_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [7:0]  A_ADDR,
    input  wire [63:0] A_DIN,
    input  wire        A_DLY,
    output wire [63:0] A_DOUT,
    input  wire [63:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [7:0]  A_BIST_ADDR,
    input  wire [63:0] A_BIST_DIN,
    input  wire [63:0] A_BIST_BM
);

    assign A_DOUT = 64'd0;

endmodule
