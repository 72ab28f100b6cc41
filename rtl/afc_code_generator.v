// Scrambling code generators

module afc_code_generator #(
    parameter FINGERS = 8
) (
    input  wire               clk,
    input  wire               scan_en,
    input  wire [17:0]        stage_x,
    input  wire [17:0]        stage_y,
    input  wire [17:0]        stage_x_init,
    input  wire [15:0]        stage_index,
    input  wire               record_write,
    input  wire [3:0]         record_finger,
    input  wire               group,
    input  wire [3:0]         group_finger,
    input  wire               load,
    output wire [FINGERS-1:0] code_i,
    output wire [FINGERS-1:0] code_q,
    output wire               symbol_close
);

    // Finger numbers at or above FINGERS never arrive, so reads use only the low bits.
    localparam SELECT_WIDTH = FINGERS > 8 ? 4 : 3;
    localparam [15:0] LAST_INDEX = 16'd38399;
    localparam [17:0] ALL_ONES = 18'h3ffff;

    // bit 0 of x and of y within a state word
    localparam X = 34;
    localparam Y = 16;

    function [17:0] step_x;
        input [17:0] value;
        begin
            step_x = {value[7] ^ value[0], value[17:1]};
        end
    endfunction

    function [17:0] step_y;
        input [17:0] value;
        begin
            step_y = {value[10] ^ value[7] ^ value[5] ^ value[0], value[17:1]};
        end
    endfunction

    wire [51:0] pending [0:FINGERS-1];
    wire [17:0] pending_x_init [0:FINGERS-1];
    wire [51:0] state [0:FINGERS-1];
    wire [17:0] x_init [0:FINGERS-1];
    wire [51:0] next_state;

    genvar f;
    generate
        for (f = 0; f < FINGERS; f = f + 1) begin : g_finger
            wire own_group = group & (group_finger == f);

            // hold the pending record until a group loads it
            afc_register_bank #(.WIDTH(70)) u_pending (
                .clk(clk),
                .scan_en(scan_en),
                .enable(record_write & (record_finger == f)),
                .d({stage_x, stage_y, stage_index, stage_x_init}),
                .q({pending[f], pending_x_init[f]})
            );

            // keep x, y and the chip index
            afc_register_bank #(.WIDTH(52)) u_state (
                .clk(clk),
                .scan_en(scan_en),
                .enable(own_group),
                .d(next_state),
                .q(state[f])
            );

            afc_register_bank #(.WIDTH(18)) u_x_init (
                .clk(clk),
                .scan_en(scan_en),
                .enable(own_group & load),
                .d(pending_x_init[f]),
                .q(x_init[f])
            );

            // form the chip of the current state
            assign code_i[f] = state[f][X + 0] ^ state[f][Y + 0];
            assign code_q[f] = state[f][X + 4] ^ state[f][X + 6] ^ state[f][X + 15] ^
                               state[f][Y + 5] ^ state[f][Y + 6] ^ state[f][Y + 8] ^ state[f][Y + 9] ^
                               state[f][Y + 10] ^ state[f][Y + 11] ^ state[f][Y + 12] ^ state[f][Y + 13] ^
                               state[f][Y + 14] ^ state[f][Y + 15];
        end
    endgenerate

    // select the finger of the group
    wire [SELECT_WIDTH-1:0] select = group_finger[SELECT_WIDTH-1:0];
    wire [17:0] x = state[select][X + 17:X];
    wire [17:0] y = state[select][Y + 17:Y];
    wire [15:0] index = state[select][15:0];
    wire [17:0] first_x = x_init[select];

    // step once, or restart the radio frame after index 38399
    wire wrap = index == LAST_INDEX;
    wire [17:0] stepped_x = wrap ? first_x : step_x(x);
    wire [17:0] stepped_y = wrap ? ALL_ONES : step_y(y);
    wire [15:0] stepped_index = wrap ? 16'd0 : index + 16'd1;

    // load the pending record or take the stepped state
    assign next_state = load ? pending[select] : {stepped_x, stepped_y, stepped_index};

    // Flag a step out of the last chip of a symbol. Index 38399 is 0x95ff, so the
    // radio-frame wrap closes by the same rule.
    assign symbol_close = group & ~load & (&index[7:0]);

endmodule
