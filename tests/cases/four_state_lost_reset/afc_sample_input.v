// Sample input

module afc_sample_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] smp_data,
    input  wire        smp_valid,
    output wire        window_start,
    output wire        window_second,
    output wire        pair_valid,
    output wire [31:0] pair_data,
    output reg         gap,
    output reg         drop
);

    reg [31:0] beat_data;
    reg        beat_valid;
    reg [3:0]  beat_phase;
    reg        beat_seen;

    wire first_cycle;
    wire last_cycle;
    wire earlier;
    wire accept;

    // register the beat at the west edge
    always @(posedge clk) begin
        beat_data <= smp_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= smp_valid;
        end
    end

    // Count the window phase of the registered beat. The reset value 9 marks
    // cycle 0, in which the register holds no beat and no window ends.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_phase <= 4'd9;
        end else if (beat_phase >= 4'd8) begin
            beat_phase <= 4'd0;
        end else begin
            beat_phase <= beat_phase + 4'd1;
        end
    end

    assign first_cycle = (beat_phase == 4'd0);
    assign last_cycle = (beat_phase == 4'd8);
    assign window_start = (beat_phase >= 4'd8);
    assign window_second = first_cycle;

    // file the beat by window
    assign earlier = beat_seen & ~first_cycle;
    assign accept = beat_valid & ~earlier;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_seen <= 1'b0;
        end else begin
            beat_seen <= beat_valid | earlier;
        end
    end

    // give zero samples for a window without a beat
    assign pair_valid = accept | (last_cycle & ~beat_valid & ~earlier);
    assign pair_data = beat_data & {32{accept}};

    // flag a gap or a dropped beat
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap <= 1'b0;
        end else begin
            gap <= last_cycle & ~beat_valid & ~earlier;
            drop <= beat_valid & earlier;
        end
    end

endmodule
