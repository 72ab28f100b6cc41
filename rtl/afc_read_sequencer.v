// History read sequencer

module afc_read_sequencer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        group_valid,
    input  wire [3:0]  group_finger,
    input  wire        group_load,
    input  wire [16:0] group_position,
    output wire        read0,
    output wire        read1,
    output wire [7:0]  read_address0,
    output wire [7:0]  read_address1,
    output wire        align_valid,
    output wire [1:0]  align_kind,
    output wire        align_lower,
    output wire [1:0]  align_shift,
    output wire [3:0]  align_finger,
    output wire [5:0]  align_mu,
    output reg         event_valid,
    output reg  [3:0]  event_finger,
    output reg         event_load
);

    reg        read_second;
    reg        read_third;
    reg [7:0]  next_pair;
    reg        base_odd;
    reg [1:0]  base_shift;
    reg [5:0]  base_mu;
    reg [3:0]  base_finger;
    reg        base_load;

    reg        early;
    reg        prompt;
    reg        late;
    reg        context_odd;
    reg [1:0]  context_shift;
    reg [5:0]  context_mu;
    reg [3:0]  context_finger;
    reg        context_load;

    wire [10:0] first_sample;
    wire [7:0]  pair;
    wire        odd;
    wire        base_clk;
    wire        context_clk;

    // first word a = floor((x-5)/4) of the group, cycle t-1
    assign first_sample = group_position[16:6] - 11'd5;
    assign pair = first_sample[10:3];
    assign odd = first_sample[2];

    // Read words a and a+1 in cycle t, a+2 in t+1 and a+3 in t+2 at the
    // macro. The wrapper registers the request, so it is issued a cycle early.
    assign read0 = group_valid | (read_second & ~base_odd) | (read_third & base_odd);
    assign read1 = group_valid | (read_second & base_odd) | (read_third & ~base_odd);
    assign read_address0 = group_valid ? (pair + {7'd0, odd}) : (next_pair + {7'd0, read_third});
    assign read_address1 = group_valid ? pair : next_pair;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_second <= 1'b0;
            read_third <= 1'b0;
        end else begin
            read_second <= group_valid;
            read_third <= read_second;
        end
    end

    afc_clock_gate u_base_gate (
        .clk(clk),
        .enable(group_valid),
        .test_enable(scan_en),
        .gated_clk(base_clk)
    );

    always @(posedge base_clk) begin
        next_pair <= pair + 8'd1;
        base_odd <= odd;
        base_shift <= first_sample[1:0];
        base_mu <= group_position[5:0];
        base_finger <= group_finger;
        base_load <= group_load;
    end

    // hold the group while its three windows pass the capture registers
    afc_clock_gate u_context_gate (
        .clk(clk),
        .enable(read_third),
        .test_enable(scan_en),
        .gated_clk(context_clk)
    );

    always @(posedge context_clk) begin
        context_odd <= base_odd;
        context_shift <= base_shift;
        context_mu <= base_mu;
        context_finger <= base_finger;
        context_load <= base_load;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early <= 1'b0;
            prompt <= 1'b0;
            late <= 1'b0;
        end else begin
            early <= read_third;
            prompt <= early;
            late <= prompt;
        end
    end

    // The lower word of the window is in bank a%2 for the early and late
    // points and in the other bank for the prompt.
    assign align_valid = early | prompt | late;
    assign align_kind = {late, prompt};
    assign align_lower = context_odd ^ prompt;
    assign align_shift = context_shift;
    assign align_finger = context_finger;
    assign align_mu = context_mu;

    // group event, cycle t+5
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_valid <= 1'b0;
        end else begin
            event_valid <= late;
        end
    end

    // Clock the copy in the early cycle, the one after the context loads, so
    // that it follows the context exactly.
    wire event_clk;

    afc_clock_gate u_event_gate (
        .clk(clk),
        .enable(early),
        .test_enable(scan_en),
        .gated_clk(event_clk)
    );

    always @(posedge event_clk) begin
        event_finger <= context_finger;
        event_load <= context_load;
    end

endmodule
