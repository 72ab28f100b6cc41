// Symbol discriminator

module afc_discriminator #(
    parameter FINGERS = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        symbol_close,
    input  wire        symbol_clear,
    input  wire [3:0]  symbol_finger,
    input  wire [13:0] closed_i,
    input  wire [13:0] closed_q,
    output wire        report,
    output wire [3:0]  report_finger,
    output wire [15:0] report_el,
    output wire [15:0] report_energy,
    output wire [15:0] report_cross
);

    // Finger numbers at or above FINGERS never arrive, so reads use only the low bits.
    localparam SELECT_WIDTH = FINGERS > 8 ? 4 : 3;

    function [15:0] saturate;
        input [18:0] value;
        begin
            if (value[18:15] != {4{value[18]}}) begin
                saturate = value[18] ? 16'h8000 : 16'h7fff;
            end else begin
                saturate = value[15:0];
            end
        end
    endfunction

    // Track each closed symbol from its early sum on the bus (stage 0) to the report
    // load (stage 6). Closes are at least three cycles apart, so one flag per stage
    // also tells which of the three products the shared multipliers hold.
    reg [6:1] close_stage;
    reg [3:1] clear_stage;
    reg [3:0] finger_1;
    reg [3:0] finger_2;
    reg [3:0] finger_3;
    reg [3:0] finger_4;
    reg [3:0] finger_5;
    reg [3:0] finger_6;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_stage <= 6'd0;
            clear_stage <= 3'd0;
        end else begin
            close_stage <= {close_stage[5:1], symbol_close};
            clear_stage <= {clear_stage[2:1], symbol_clear};
        end
    end

    always @(posedge clk) begin
        finger_1 <= symbol_finger;
        finger_2 <= finger_1;
        finger_3 <= finger_2;
        finger_4 <= finger_3;
        finger_5 <= finger_4;
        finger_6 <= finger_5;
    end

    // keep the reduced early and prompt sums
    wire [13:0] early_i;
    wire [13:0] early_q;
    wire [13:0] prompt_i;
    wire [13:0] prompt_q;

    afc_register_bank #(.WIDTH(28)) u_early (
        .clk(clk),
        .scan_en(scan_en),
        .enable(symbol_close),
        .d({closed_i, closed_q}),
        .q({early_i, early_q})
    );

    afc_register_bank #(.WIDTH(28)) u_prompt (
        .clk(clk),
        .scan_en(scan_en),
        .enable(close_stage[1]),
        .d({closed_i, closed_q}),
        .q({prompt_i, prompt_q})
    );

    // keep every finger's previous prompt, cleared by a load
    wire [27:0] previous [0:FINGERS-1];

    genvar f;
    generate
        for (f = 0; f < FINGERS; f = f + 1) begin : g_previous
            afc_register_bank #(.WIDTH(28)) u_previous (
                .clk(clk),
                .scan_en(scan_en),
                .enable((close_stage[3] | clear_stage[3]) & (finger_3 == f)),
                .d({prompt_i, prompt_q} & {28{close_stage[3]}}),
                .q(previous[f])
            );
        end
    endgenerate

    wire [27:0] previous_selected = previous[finger_3[SELECT_WIDTH-1:0]];
    wire [13:0] previous_i = previous_selected[27:14];
    wire [13:0] previous_q = previous_selected[13:0];

    // Share one pair of multipliers over three cycles: prompt energy, then
    // early-minus-late as (AE - AL)(AE + AL) for I and Q, then the cross product
    // with the prompt's I negated, so that the two products always add.
    reg  [59:0] operand_next;

    always @* begin
        if (close_stage[1]) begin
            operand_next = {closed_i[13], closed_i, closed_i[13], closed_i,
                            closed_q[13], closed_q, closed_q[13], closed_q};
        end else if (close_stage[2]) begin
            operand_next = {{early_i[13], early_i} - {closed_i[13], closed_i},
                            {early_i[13], early_i} + {closed_i[13], closed_i},
                            {early_q[13], early_q} - {closed_q[13], closed_q},
                            {early_q[13], early_q} + {closed_q[13], closed_q}};
        end else begin
            operand_next = {previous_i[13], previous_i, prompt_q[13], prompt_q,
                            previous_q[13], previous_q, 15'd0 - {prompt_i[13], prompt_i}};
        end
    end

    wire [14:0] operand_a1;
    wire [14:0] operand_b1;
    wire [14:0] operand_a2;
    wire [14:0] operand_b2;

    afc_register_bank #(.WIDTH(60)) u_operands (
        .clk(clk),
        .scan_en(scan_en),
        .enable(close_stage[1] | close_stage[2] | close_stage[3]),
        .d(operand_next),
        .q({operand_a1, operand_b1, operand_a2, operand_b2})
    );

    // Multiply a by the upper eight and lower seven bits of b in one stage and add
    // the halves in the next, to keep each stage within the cycle. Only the low
    // 22 bits of each partial product reach the 29-bit sum.
    wire signed [21:0] upper_1 = $signed(operand_a1) * $signed(operand_b1[14:7]);
    wire signed [21:0] lower_1 = $signed(operand_a1) * $signed({1'b0, operand_b1[6:0]});
    wire signed [21:0] upper_2 = $signed(operand_a2) * $signed(operand_b2[14:7]);
    wire signed [21:0] lower_2 = $signed(operand_a2) * $signed({1'b0, operand_b2[6:0]});

    wire [21:0] partial_upper_1;
    wire [21:0] partial_lower_1;
    wire [21:0] partial_upper_2;
    wire [21:0] partial_lower_2;

    afc_register_bank #(.WIDTH(88)) u_partials (
        .clk(clk),
        .scan_en(scan_en),
        .enable(close_stage[2] | close_stage[3] | close_stage[4]),
        .d({upper_1, lower_1, upper_2, lower_2}),
        .q({partial_upper_1, partial_lower_1, partial_upper_2, partial_lower_2})
    );

    // Add all four partial products modulo 2^29, with the rounding half for
    // early-minus-late and the cross product. Every sum fits in 29 bits,
    // although a single early-minus-late product may not.
    wire [28:0] rounding = {19'd0, close_stage[4] | close_stage[5], 9'd0};
    wire [28:0] sum_next = {partial_upper_1, 7'd0} + {{7{partial_lower_1[21]}}, partial_lower_1}
                         + {partial_upper_2, 7'd0} + {{7{partial_lower_2[21]}}, partial_lower_2}
                         + rounding;

    // keep the sum without its ten fraction bits
    wire [18:0] reduced;

    afc_register_bank #(.WIDTH(19)) u_reduced (
        .clk(clk),
        .scan_en(scan_en),
        .enable(close_stage[3] | close_stage[4] | close_stage[5]),
        .d(sum_next[28:10]),
        .q(reduced)
    );

    // Clip the energy and saturate the signed results. The prompt energy is at
    // most 2^27, so its top bit needs no check.
    wire [15:0] energy_next = (reduced[17:16] != 2'd0) ? 16'hffff : reduced[15:0];
    wire [15:0] limited = saturate(reduced);

    wire [15:0] energy;
    wire [15:0] early_late;

    afc_register_bank #(.WIDTH(16)) u_energy (
        .clk(clk),
        .scan_en(scan_en),
        .enable(close_stage[4]),
        .d(energy_next),
        .q(energy)
    );

    afc_register_bank #(.WIDTH(16)) u_early_late (
        .clk(clk),
        .scan_en(scan_en),
        .enable(close_stage[5]),
        .d(limited),
        .q(early_late)
    );

    // hand the report to the output register
    assign report = close_stage[6];
    assign report_finger = finger_6;
    assign report_el = early_late;
    assign report_energy = energy;
    assign report_cross = limited;

endmodule
