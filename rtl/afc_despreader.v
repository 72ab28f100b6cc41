// Pilot despreader

module afc_despreader #(
    parameter FINGERS = 8
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire [FINGERS-1:0] code_i,
    input  wire [FINGERS-1:0] code_q,
    input  wire               point_valid,
    input  wire [1:0]         point_kind,
    input  wire [3:0]         point_finger,
    input  wire [9:0]         point_i,
    input  wire [9:0]         point_q,
    input  wire               restart,
    output wire [13:0]        closed_i,
    output wire [13:0]        closed_q
);

    // Finger numbers at or above FINGERS never arrive, so reads use only the low bits.
    localparam SELECT_WIDTH = FINGERS > 8 ? 4 : 3;
    localparam [1:0] EARLY = 2'd0;
    localparam [1:0] PROMPT = 2'd1;
    localparam [1:0] LATE = 2'd2;

    // despread the point by the finger's chip
    wire [SELECT_WIDTH-1:0] point_select = point_finger[SELECT_WIDTH-1:0];
    wire chip_i = code_i[point_select];
    wire chip_q = code_q[point_select];
    wire [11:0] wide_i = {{2{point_i[9]}}, point_i};
    wire [11:0] wide_q = {{2{point_q[9]}}, point_q};
    wire [11:0] point_sum = wide_i + wide_q;
    wire [11:0] point_difference = wide_i - wide_q;

    reg [11:0] value_i;
    reg [11:0] value_q;

    // apply ZI and ZQ as signs
    always @* begin
        case ({chip_i, chip_q})
            2'b00: begin
                value_i = point_sum;
                value_q = -point_difference;
            end
            2'b01: begin
                value_i = point_difference;
                value_q = point_sum;
            end
            2'b10: begin
                value_i = -point_difference;
                value_q = -point_sum;
            end
            default: begin
                value_i = -point_sum;
                value_q = point_difference;
            end
        endcase
    end

    // read the sum that the point adds to, I in the upper half
    // The sum is read in the point's own cycle, a cycle before the add. The sum written in that cycle
    // belongs to the previous slot, which is another finger or another kind, because each finger's
    // early, prompt and late points come once a frame in slots of their own.
    wire [39:0] early [0:FINGERS-1];
    wire [39:0] prompt [0:FINGERS-1];
    wire [39:0] late [0:FINGERS-1];
    reg  [39:0] point_sum_read;

    always @* begin
        case (point_kind)
            EARLY: point_sum_read = early[point_select];
            PROMPT: point_sum_read = prompt[point_select];
            default: point_sum_read = late[point_select];
        endcase
    end

    // register the despread point
    reg        despread_valid;
    reg [1:0]  despread_kind;
    reg [3:0]  despread_finger;
    reg        despread_restart;
    reg [11:0] despread_i;
    reg [11:0] despread_q;
    reg [39:0] selected;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            despread_valid <= 1'b0;
        end else begin
            despread_valid <= point_valid;
        end
    end

    always @(posedge clk) begin
        despread_kind <= point_kind;
        despread_finger <= point_finger;
        despread_restart <= restart;
        despread_i <= value_i;
        despread_q <= value_q;
        selected <= point_sum_read;
    end

    // pass the reduced sums that this add replaces
    assign closed_i = selected[39:26];
    assign closed_q = selected[19:6];

    // add the point, or start a new symbol with it
    wire [19:0] base_i = despread_restart ? 20'd0 : selected[39:20];
    wire [19:0] base_q = despread_restart ? 20'd0 : selected[19:0];
    wire [19:0] sum_i = base_i + {{8{despread_i[11]}}, despread_i};
    wire [19:0] sum_q = base_q + {{8{despread_q[11]}}, despread_q};

    // keep early, prompt and late sums for every finger
    genvar f;
    generate
        for (f = 0; f < FINGERS; f = f + 1) begin : g_finger
            wire hit = despread_valid & (despread_finger == f);

            afc_register_bank #(.WIDTH(40)) u_early (
                .clk(clk),
                .scan_en(scan_en),
                .enable(hit & (despread_kind == EARLY)),
                .d({sum_i, sum_q}),
                .q(early[f])
            );

            afc_register_bank #(.WIDTH(40)) u_prompt (
                .clk(clk),
                .scan_en(scan_en),
                .enable(hit & (despread_kind == PROMPT)),
                .d({sum_i, sum_q}),
                .q(prompt[f])
            );

            afc_register_bank #(.WIDTH(40)) u_late (
                .clk(clk),
                .scan_en(scan_en),
                .enable(hit & (despread_kind == LATE)),
                .d({sum_i, sum_q}),
                .q(late[f])
            );
        end
    endgenerate

endmodule
