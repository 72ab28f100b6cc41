// Reset synchronizer

module afc_reset_sync (
    input  wire clk,
    input  wire pin_rst_n,
    input  wire test_mode,
    output wire rst_n
);

    wire synchronized_rst_n;

    // assert asynchronously, release after two clock edges
    afc_sync u_sync (
        .clk(clk),
        .rst_n(pin_rst_n),
        .d(1'b1),
        .q(synchronized_rst_n)
    );

    // bypass the synchronizer in scan test
    assign rst_n = test_mode ? pin_rst_n : synchronized_rst_n;

endmodule
