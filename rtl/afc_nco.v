// Sample-rate NCO

module afc_nco (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,
    input  wire              window_start,
    input  wire              window_second,
    input  wire [15:0]       rotation,
    output reg signed [7:0]  cosine_even,
    output reg signed [7:0]  sine_even,
    output reg signed [7:0]  cosine_odd,
    output reg signed [7:0]  sine_odd
);

    reg [15:0] rotation_window;
    reg [23:0] phase_even;
    reg [7:0]  index_odd;

    wire        window_clk;
    wire        second_clk;
    wire [23:0] step;
    wire [23:0] phase_odd;
    wire signed [7:0] next_cosine_even;
    wire signed [7:0] next_sine_even;
    wire signed [7:0] next_cosine_odd;
    wire signed [7:0] next_sine_odd;

    // Open the gate during reset too, so that the reset value loads even where
    // a simulator sees no reset edge (reset held from time zero).
    afc_clock_gate u_window_gate (
        .clk(clk),
        .enable(window_start | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(window_clk)
    );

    // Open the gate during reset too, so that the reset value loads even where
    // a simulator sees no reset edge (reset held from time zero).
    afc_clock_gate u_second_gate (
        .clk(clk),
        .enable(window_second | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(second_clk)
    );

    assign step = {{8{rotation_window[15]}}, rotation_window};
    assign phase_odd = phase_even + step;

    // Latch the word at each window start. It then steps the window that
    // follows, so the phasor is ready one window before its beat.
    always @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            rotation_window <= 16'd0;
            phase_even <= 24'd0;
        end else begin
            rotation_window <= rotation;
            phase_even <= phase_even + {step[22:0], 1'b0};
        end
    end

    // phase of the later sample
    always @(posedge second_clk or negedge rst_n) begin
        if (!rst_n) begin
            index_odd <= 8'd0;
        end else begin
            index_odd <= phase_odd[23:16];
        end
    end

    afc_phasor_lookup u_lookup_even (
        .index(phase_even[23:16]),
        .cosine(next_cosine_even),
        .sine(next_sine_even)
    );

    afc_phasor_lookup u_lookup_odd (
        .index(index_odd),
        .cosine(next_cosine_odd),
        .sine(next_sine_odd)
    );

    // switch the phasor pair at the window start
    always @(posedge window_clk) begin
        cosine_even <= next_cosine_even;
        sine_even <= next_sine_even;
        cosine_odd <= next_cosine_odd;
        sine_odd <= next_sine_odd;
    end

endmodule
