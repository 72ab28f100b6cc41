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
    input  wire [11:0] closed_i,
    input  wire [11:0] closed_q,
    output wire        report,
    output wire [3:0]  report_finger,
    output wire [15:0] report_el,
    output wire [15:0] report_energy,
    output wire [15:0] report_cross
);

    // Finger numbers at or above FINGERS never arrive, so reads use only the low bits.
    localparam SELECT_WIDTH = FINGERS > 8 ? 4 : 3;

    function [15:0] saturate;
        input [16:0] value;
        begin
            if (value[16] != value[15]) begin
                saturate = value[16] ? 16'h8000 : 16'h7fff;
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
    wire [11:0] early_i;
    wire [11:0] early_q;
    wire [11:0] prompt_i;
    wire [11:0] prompt_q;

    afc_register_bank #(.WIDTH(24)) u_early (
        .clk(clk),
        .scan_en(scan_en),
        .enable(symbol_close),
        .d({closed_i, closed_q}),
        .q({early_i, early_q})
    );

    afc_register_bank #(.WIDTH(24)) u_prompt (
        .clk(clk),
        .scan_en(scan_en),
        .enable(close_stage[1]),
        .d({closed_i, closed_q}),
        .q({prompt_i, prompt_q})
    );

    // keep every finger's previous prompt, cleared by a load
    wire [23:0] previous [0:FINGERS-1];

    genvar f;
    generate
        for (f = 0; f < FINGERS; f = f + 1) begin : g_previous
            afc_register_bank #(.WIDTH(24)) u_previous (
                .clk(clk),
                .scan_en(scan_en),
                .enable((close_stage[3] | clear_stage[3]) & (finger_3 == f)),
                .d({prompt_i, prompt_q} & {24{close_stage[3]}}),
                .q(previous[f])
            );
        end
    endgenerate

    wire [23:0] previous_selected = previous[finger_3[SELECT_WIDTH-1:0]];
    wire [11:0] previous_i = previous_selected[23:12];
    wire [11:0] previous_q = previous_selected[11:0];

    // Share one pair of multipliers over three cycles: prompt energy, then
    // early-minus-late as (AE - AL)(AE + AL) for I and Q, then the cross product.
    reg  [51:0] operand_next;

    always @* begin
        if (close_stage[1]) begin
            operand_next = {closed_i[11], closed_i, closed_i[11], closed_i,
                            closed_q[11], closed_q, closed_q[11], closed_q};
        end else if (close_stage[2]) begin
            operand_next = {{early_i[11], early_i} - {closed_i[11], closed_i},
                            {early_i[11], early_i} + {closed_i[11], closed_i},
                            {early_q[11], early_q} - {closed_q[11], closed_q},
                            {early_q[11], early_q} + {closed_q[11], closed_q}};
        end else begin
            operand_next = {previous_i[11], previous_i, prompt_q[11], prompt_q,
                            previous_q[11], previous_q, prompt_i[11], prompt_i};
        end
    end

    wire [12:0] operand_a1;
    wire [12:0] operand_b1;
    wire [12:0] operand_a2;
    wire [12:0] operand_b2;

    afc_register_bank #(.WIDTH(52)) u_operands (
        .clk(clk),
        .scan_en(scan_en),
        .enable(close_stage[1] | close_stage[2] | close_stage[3]),
        .d(operand_next),
        .q({operand_a1, operand_b1, operand_a2, operand_b2})
    );

    // Multiply a by the upper seven and lower six bits of b in one stage and add
    // the halves in the next, to keep each stage within the cycle.
    wire signed [18:0] upper_1 = $signed(operand_a1) * $signed(operand_b1[12:6]);
    wire signed [18:0] lower_1 = $signed(operand_a1) * $signed({1'b0, operand_b1[5:0]});
    wire signed [18:0] upper_2 = $signed(operand_a2) * $signed(operand_b2[12:6]);
    wire signed [18:0] lower_2 = $signed(operand_a2) * $signed({1'b0, operand_b2[5:0]});

    wire [18:0] partial_upper_1;
    wire [18:0] partial_lower_1;
    wire [18:0] partial_upper_2;
    wire [18:0] partial_lower_2;

    afc_register_bank #(.WIDTH(76)) u_partials (
        .clk(clk),
        .scan_en(scan_en),
        .enable(close_stage[2] | close_stage[3] | close_stage[4]),
        .d({upper_1, lower_1, upper_2, lower_2}),
        .q({partial_upper_1, partial_lower_1, partial_upper_2, partial_lower_2})
    );

    // Combine the partial products modulo 2^25. Every result fits in 25 bits,
    // although a single early-minus-late product may not.
    wire [24:0] product_1_next = {partial_upper_1, 6'd0} + {{6{partial_lower_1[18]}}, partial_lower_1};
    wire [24:0] product_2_next = {partial_upper_2, 6'd0} + {{6{partial_lower_2[18]}}, partial_lower_2};

    wire [24:0] product_1;
    wire [24:0] product_2;

    afc_register_bank #(.WIDTH(50)) u_products (
        .clk(clk),
        .scan_en(scan_en),
        .enable(close_stage[3] | close_stage[4] | close_stage[5]),
        .d({product_1_next, product_2_next}),
        .q({product_1, product_2})
    );

    // add the products, subtract for the cross product
    wire [24:0] result = close_stage[6] ? product_1 - product_2 : product_1 + product_2;

    // The prompt energy is at most 2^23, so eP >> 8 never exceeds 16 bits.
    wire [15:0] energy;
    wire [15:0] early_late;

    afc_register_bank #(.WIDTH(16)) u_energy (
        .clk(clk),
        .scan_en(scan_en),
        .enable(close_stage[4]),
        .d(result[23:8]),
        .q(energy)
    );

    afc_register_bank #(.WIDTH(16)) u_early_late (
        .clk(clk),
        .scan_en(scan_en),
        .enable(close_stage[5]),
        .d(saturate(result[24:8])),
        .q(early_late)
    );

    // hand the report to the output register
    assign report = close_stage[6];
    assign report_finger = finger_6;
    assign report_el = early_late;
    assign report_energy = energy;

    // The cross product stays within +-32760, so its saturation never acts.
    assign report_cross = result[23:8];

endmodule
