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
    input  wire [1:0]         advance,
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
                .enable(own_group & (load | (|advance))),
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

    // detect the radio-frame end in either step
    wire wrap_first = index == LAST_INDEX;
    wire wrap_second = index == LAST_INDEX - 16'd1;

    // step once
    wire [17:0] single_x = wrap_first ? first_x : step_x(x);
    wire [17:0] single_y = wrap_first ? ALL_ONES : step_y(y);
    wire [15:0] single_index = wrap_first ? 16'd0 : index + 16'd1;

    // step twice
    wire [17:0] double_x = wrap_first ? step_x(first_x) : wrap_second ? first_x : step_x(step_x(x));
    wire [17:0] double_y = wrap_first ? step_y(ALL_ONES) : wrap_second ? ALL_ONES : step_y(step_y(y));
    wire [15:0] double_index = wrap_first ? 16'd1 : wrap_second ? 16'd0 : index + 16'd2;

    // load the pending record or take the stepped state
    wire [51:0] stepped = advance[1] ? {double_x, double_y, double_index} : {single_x, single_y, single_index};

    assign next_state = load ? pending[select] : stepped;

    // Flag a step out of the last chips of a symbol. Index 38399 is 0x95ff, so the
    // radio-frame wrap closes by the same rule.
    assign symbol_close = group & ~load & (advance[1] | (advance[0] & index[0])) & (&index[7:1]);

endmodule
