// Finger back end

`include "afc_params.vh"

module afc_finger_backend #(parameter FINGERS = `AFC_FINGERS) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_valid,
    input  wire [6:0]  cfg_addr,
    input  wire [17:0] cfg_data,
    input  wire        group_valid,
    input  wire [3:0]  group_finger,
    input  wire        group_load,
    input  wire        point_valid,
    input  wire [1:0]  point_kind,
    input  wire [3:0]  point_finger,
    input  wire [9:0]  point_i,
    input  wire [9:0]  point_q,
    output reg         rep_valid,
    output reg  [3:0]  rep_finger,
    output reg  [15:0] rep_el,
    output reg  [15:0] rep_energy,
    output reg  [15:0] rep_cross
);

    // decode configuration fields
    wire [2:0] field = cfg_addr[6:4];
    wire       record_write = cfg_valid & (field == 3'd0);

    // stage the code record
    wire [17:0] stage_x;
    wire [17:0] stage_y;
    wire [17:0] stage_x_init;
    wire [15:0] stage_index;

    afc_register_bank #(.WIDTH(18)) u_stage_x (
        .clk(clk),
        .scan_en(scan_en),
        .enable(cfg_valid & (field == 3'd1)),
        .d(cfg_data),
        .q(stage_x)
    );

    afc_register_bank #(.WIDTH(18)) u_stage_y (
        .clk(clk),
        .scan_en(scan_en),
        .enable(cfg_valid & (field == 3'd2)),
        .d(cfg_data),
        .q(stage_y)
    );

    afc_register_bank #(.WIDTH(18)) u_stage_x_init (
        .clk(clk),
        .scan_en(scan_en),
        .enable(cfg_valid & (field == 3'd3)),
        .d(cfg_data),
        .q(stage_x_init)
    );

    afc_register_bank #(.WIDTH(16)) u_stage_index (
        .clk(clk),
        .scan_en(scan_en),
        .enable(cfg_valid & (field == 3'd4)),
        .d(cfg_data[15:0]),
        .q(stage_index)
    );

    // register the group event (cycle t+6)
    reg       group_active;
    reg [3:0] group_current;
    reg       group_apply;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_active <= 1'b0;
        end else begin
            group_active <= group_valid;
        end
    end

    always @(posedge clk) begin
        group_current <= group_finger;
        group_apply <= group_load;
    end

    // step the group's code
    wire [FINGERS-1:0] code_i;
    wire [FINGERS-1:0] code_q;
    wire               close_6;

    afc_code_generator #(.FINGERS(FINGERS)) u_code (
        .clk(clk),
        .scan_en(scan_en),
        .stage_x(stage_x),
        .stage_y(stage_y),
        .stage_x_init(stage_x_init),
        .stage_index(stage_index),
        .record_write(record_write),
        .record_finger(cfg_addr[3:0]),
        .group(group_active),
        .group_finger(group_current),
        .load(group_apply),
        .code_i(code_i),
        .code_q(code_q),
        .symbol_close(close_6)
    );

    // delay close and load to the points (cycles t+7 to t+10)
    wire      clear_6 = group_active & group_apply;
    reg [3:0] close_line;
    reg [3:0] clear_line;
    reg [3:0] finger_7;
    reg [3:0] finger_8;
    reg [3:0] finger_9;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_line <= 4'd0;
            clear_line <= 4'd0;
        end else begin
            close_line <= {close_line[2:0], close_6};
            clear_line <= {clear_line[2:0], clear_6};
        end
    end

    always @(posedge clk) begin
        finger_7 <= group_current;
        finger_8 <= finger_7;
        finger_9 <= finger_8;
    end

    // Start new sums with the early (t+8), prompt (t+9) and late (t+10) points.
    // Groups are three cycles apart, so at most one of these stages is set.
    wire restart = |(close_line[3:1] | clear_line[3:1]);

    wire [13:0] closed_i;
    wire [13:0] closed_q;

    afc_despreader #(.FINGERS(FINGERS)) u_despreader (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .code_i(code_i),
        .code_q(code_q),
        .point_valid(point_valid),
        .point_kind(point_kind),
        .point_finger(point_finger),
        .point_i(point_i),
        .point_q(point_q),
        .restart(restart),
        .closed_i(closed_i),
        .closed_q(closed_q)
    );

    // report the closed symbol, early sum on the bus at t+9
    wire        report;
    wire [3:0]  report_finger;
    wire [15:0] report_el;
    wire [15:0] report_energy;
    wire [15:0] report_cross;

    afc_discriminator #(.FINGERS(FINGERS)) u_discriminator (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .symbol_close(close_line[2]),
        .symbol_clear(clear_line[2]),
        .symbol_finger(finger_9),
        .closed_i(closed_i),
        .closed_q(closed_q),
        .report(report),
        .report_finger(report_finger),
        .report_el(report_el),
        .report_energy(report_energy),
        .report_cross(report_cross)
    );

    // present the report for one cycle (t+16), zero otherwise
    wire report_clk;

    // Open the gate during reset too, so that the reset value loads even where
    // a simulator sees no reset edge (reset held from time zero).
    afc_clock_gate u_report_gate (
        .clk(clk),
        .enable(report | rep_valid | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(report_clk)
    );

    always @(posedge report_clk or negedge rst_n) begin
        if (!rst_n) begin
            rep_valid <= 1'b0;
            rep_finger <= 4'd0;
            rep_el <= 16'd0;
            rep_energy <= 16'd0;
            rep_cross <= 16'd0;
        end else if (report) begin
            rep_valid <= 1'b1;
            rep_finger <= report_finger;
            rep_el <= report_el;
            rep_energy <= report_energy;
            rep_cross <= report_cross;
        end else begin
            rep_valid <= 1'b0;
            rep_finger <= 4'd0;
            rep_el <= 16'd0;
            rep_energy <= 16'd0;
            rep_cross <= 16'd0;
        end
    end

endmodule
