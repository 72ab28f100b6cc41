// Derotator

module afc_derotator (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,
    input  wire              pair_valid,
    input  wire [31:0]       pair_data,
    input  wire signed [7:0] cosine_even,
    input  wire signed [7:0] sine_even,
    input  wire signed [7:0] cosine_odd,
    input  wire signed [7:0] sine_odd,
    output reg               sample_valid,
    output wire [31:0]       sample_data
);

    reg [9:0] shifted_i_even;
    reg [9:0] shifted_q_even;
    reg [9:0] shifted_i_odd;
    reg [9:0] shifted_q_odd;

    wire signed [16:0] sum_i_even;
    wire signed [16:0] sum_q_even;
    wire signed [16:0] sum_i_odd;
    wire signed [16:0] sum_q_odd;

    wire signed [7:0] x_i_even;
    wire signed [7:0] x_q_even;
    wire signed [7:0] x_i_odd;
    wire signed [7:0] x_q_odd;

    assign x_i_even = pair_data[7:0];
    assign x_q_even = pair_data[15:8];
    assign x_i_odd = pair_data[23:16];
    assign x_q_odd = pair_data[31:24];

    // rotate by the conjugate phasor, rounding offset included
    assign sum_i_even = x_i_even * cosine_even + x_q_even * sine_even + 17'sd64;
    assign sum_q_even = x_q_even * cosine_even - x_i_even * sine_even + 17'sd64;
    assign sum_i_odd = x_i_odd * cosine_odd + x_q_odd * sine_odd + 17'sd64;
    assign sum_q_odd = x_q_odd * cosine_odd - x_i_odd * sine_odd + 17'sd64;

    // samples, read only with sample_valid
    wire shifted_clk;

    afc_clock_gate u_shifted_gate (
        .clk(clk),
        .enable(pair_valid),
        .test_enable(scan_en),
        .gated_clk(shifted_clk)
    );

    always @(posedge shifted_clk) begin
        shifted_i_even <= sum_i_even[16:7];
        shifted_q_even <= sum_q_even[16:7];
        shifted_i_odd <= sum_i_odd[16:7];
        shifted_q_odd <= sum_q_odd[16:7];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= pair_valid;
        end
    end

    // saturate to 8 bits
    function [7:0] round_saturate;
        input [9:0] shifted;
        begin
            if (shifted[9:7] == 3'b000 || shifted[9:7] == 3'b111) begin
                round_saturate = shifted[7:0];
            end else if (shifted[9]) begin
                round_saturate = 8'h80;
            end else begin
                round_saturate = 8'h7f;
            end
        end
    endfunction

    assign sample_data[7:0] = round_saturate(shifted_i_even);
    assign sample_data[15:8] = round_saturate(shifted_q_even);
    assign sample_data[23:16] = round_saturate(shifted_i_odd);
    assign sample_data[31:24] = round_saturate(shifted_q_odd);

endmodule
