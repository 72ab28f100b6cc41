// History bank

module afc_history_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire        read,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    reg        bank_enable;
    reg        bank_write;
    reg        bank_read;
    reg        read_done;
    reg [7:0]  bank_address;
    reg [63:0] bank_data;
    wire [63:0] bank_dout;

    // register address and control beside the macro
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_enable <= 1'b0;
            bank_write <= 1'b0;
            bank_read <= 1'b0;
            read_done <= 1'b0;
        end else begin
            bank_enable <= read | write;
            bank_write <= write;
            bank_read <= read;
            read_done <= bank_read;
        end
    end

    always @(posedge clk) begin
        bank_address <= address;
    end

    // write data, read by the macro only with bank_write
    wire data_clk;

    afc_clock_gate u_data_gate (
        .clk(clk),
        .enable(write),
        .test_enable(scan_en),
        .gated_clk(data_clk)
    );

    always @(posedge data_clk) begin
        bank_data <= write_data;
    end

    // Hold the macro disabled in test mode so that shift and capture cannot write it.
    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(bank_enable & ~test_mode),
        .A_WEN(bank_write),
        .A_REN(bank_read),
        .A_ADDR(bank_address),
        .A_DIN(bank_data),
        .A_DLY(1'b1),
        .A_DOUT(bank_dout),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // Capture the word in the cycle after the read. The macro output changes
    // only on a read, so the capture holds in every other cycle.
    wire read_clk;

    afc_clock_gate u_read_gate (
        .clk(clk),
        .enable(read_done),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= bank_dout;
    end

endmodule
