// Slot scheduler

`include "afc_params.vh"

module afc_slot_scheduler #(
    parameter FINGERS = `AFC_FINGERS
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    output wire        fetch_valid,
    output wire [3:0]  fetch_finger,
    output wire [10:0] fetch_frame,
    output wire        boundary
);

    reg [1:0]  lead_slot;
    reg [3:0]  lead_group;
    reg [10:0] lead_frame;

    wire frame_end;
    wire frame_clk;

    // Run the frame counters three cycles ahead of the cycle number, so the
    // finger state of group t is fetched in cycle t-3.
    assign frame_end = (lead_slot == 2'd2) && (lead_group == 4'd11);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_slot <= 2'd0;
            lead_group <= 4'd1;
        end else if (lead_slot != 2'd2) begin
            lead_slot <= lead_slot + 2'd1;
        end else if (frame_end) begin
            lead_slot <= 2'd0;
            lead_group <= 4'd0;
        end else begin
            lead_slot <= 2'd0;
            lead_group <= lead_group + 4'd1;
        end
    end

    // Open the gate during reset too, so that the reset value loads even where
    // a simulator sees no reset edge (reset held from time zero).
    afc_clock_gate u_frame_gate (
        .clk(clk),
        .enable(frame_end | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(frame_clk)
    );

    always @(posedge frame_clk or negedge rst_n) begin
        if (!rst_n) begin
            lead_frame <= 11'd0;
        end else begin
            lead_frame <= lead_frame + 11'd1;
        end
    end

    assign fetch_valid = (lead_slot == 2'd0) && (lead_group < FINGERS[3:0]);
    assign fetch_finger = lead_group;
    assign fetch_frame = lead_frame;

    // cycle 36k-3 of a frame k that starts a symbol period
    assign boundary = (lead_slot == 2'd0) && (lead_group == 4'd0) && (lead_frame[7:0] == 8'd0);

endmodule
