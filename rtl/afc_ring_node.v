// Configuration ring node

module afc_ring_node (
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output reg  [7:0]  ring_out_data,
    output reg         ring_out_frame,
    input  wire        crossing_busy,
    input  wire [75:0] mirror,
    output wire        write_launch,
    output wire [5:0]  write_address,
    output wire [7:0]  write_data
);

    reg       frame_before;
    reg [1:0] position;
    reg       for_node;
    reg       write_frame;
    reg [7:0] address;
    reg       overrun;
    reg       short_frame;
    reg [7:0] read_value;
    reg [7:0] out_data;

    // Sample the frame bit without reset, also during ring reset, so that a frame
    // cut by the reset is not taken for a new frame in the first cycle after it.
    always @(posedge ring_clk) begin
        frame_before <= ring_in_frame;
    end

    // locate the byte in the frame
    wire byte0 = ring_in_frame & ~frame_before;
    wire byte1 = ring_in_frame & ~byte0 & (position == 2'd1);
    wire byte2 = ring_in_frame & ~byte0 & (position == 2'd2);
    wire frame_end = ~ring_in_frame & frame_before;

    // decode the header
    wire [3:0] hop = ring_in_data[7:4];
    wire header_ack = ring_in_data[1];
    wire header_here = ~header_ack & (hop == 4'd0);

    // Reset the position to 3, the pass-through state, so that the rest of a cut
    // frame passes unchanged.
    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 2'd3;
            for_node <= 1'b0;
            write_frame <= 1'b0;
        end else begin
            if (byte0) begin
                position <= 2'd1;
                for_node <= header_here;
                write_frame <= ring_in_data[0];
            end else if (ring_in_frame & (position != 2'd3)) begin
                position <= position + 2'd1;
            end
        end
    end

    // hold the register address of a frame for this node
    wire address_load = byte1 & for_node;
    wire address_clk;

    afc_clock_gate u_address_gate (
        .clk(ring_clk),
        .enable(address_load),
        .test_enable(scan_en),
        .gated_clk(address_clk)
    );

    always @(posedge address_clk) begin
        address <= ring_in_data;
    end

    // classify the addressed register
    wire to_ring_flags = (address == 8'h01);
    wire to_core = ((address >= 8'h02) & (address <= 8'h05)) |
                   ((address >= 8'h08) & (address <= 8'h16)) |
                   ((address >= 8'h26) & (address <= 8'h28));

    // act on byte 2
    wire serve = byte2 & for_node;
    wire serve_read = serve & ~write_frame;
    wire serve_write = serve & write_frame;
    wire core_write = serve_write & to_core;
    wire flags_clear = serve_write & to_ring_flags;

    assign write_launch = core_write & ~crossing_busy;
    assign write_address = address[5:0];
    assign write_data = ring_in_data;

    // split the status mirror
    wire [13:0] tcxo_word = mirror[13:0];
    wire [15:0] rot_word = mirror[29:14];
    wire [15:0] ferr = mirror[45:30];
    wire [1:0]  status = mirror[47:46];
    wire [7:0]  flags0 = mirror[55:48];
    wire [3:0]  flags1 = mirror[59:56];
    wire [15:0] time_word = mirror[75:60];

    // select the read value
    always @(*) begin
        case (address)
            8'h00: read_value = 8'hA5;
            8'h01: read_value = {6'd0, short_frame, overrun};
            8'h20: read_value = tcxo_word[7:0];
            8'h21: read_value = {2'd0, tcxo_word[13:8]};
            8'h22: read_value = rot_word[7:0];
            8'h23: read_value = rot_word[15:8];
            8'h24: read_value = ferr[7:0];
            8'h25: read_value = ferr[15:8];
            8'h26: read_value = {6'd0, status};
            8'h27: read_value = flags0;
            8'h28: read_value = {4'd0, flags1};
            8'h29: read_value = time_word[7:0];
            8'h2a: read_value = time_word[15:8];
            default: read_value = 8'h00;
        endcase
    end

    // modify the header and insert read data
    always @(*) begin
        out_data = ring_in_data;
        if (byte0 & ~header_ack) begin
            if (hop != 4'd0) begin
                out_data[7:4] = hop - 4'd1;
            end else begin
                out_data[1] = 1'b1;
            end
        end
        if (serve_read) begin
            out_data = read_value;
        end
    end

    // pass every byte one cycle later
    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_out_data <= 8'd0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_data <= out_data;
            ring_out_frame <= ring_in_frame;
        end
    end

    // Keep the flags sticky. A set in the same cycle as a clear wins.
    wire overrun_set = core_write & crossing_busy;
    wire short_set = frame_end & for_node & (position != 2'd3);

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun <= 1'b0;
            short_frame <= 1'b0;
        end else begin
            overrun <= (overrun & ~(flags_clear & ring_in_data[0])) | overrun_set;
            short_frame <= (short_frame & ~(flags_clear & ring_in_data[1])) | short_set;
        end
    end

endmodule
