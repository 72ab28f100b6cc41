// History write path

module afc_history_write (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        sample_valid,
    input  wire [31:0] sample_data,
    input  wire        read0,
    input  wire        read1,
    input  wire [7:0]  read_address0,
    input  wire [7:0]  read_address1,
    output wire        bank0_read,
    output wire        bank0_write,
    output wire [7:0]  bank0_address,
    output wire        bank1_read,
    output wire        bank1_write,
    output wire [7:0]  bank1_address,
    output reg  [63:0] write_data
);

    reg [9:0]  pair_count;
    reg [31:0] first_half;
    reg [8:0]  write_word;
    reg        write_pending;

    wire first_load;
    wire word_load;
    wire count_clk;
    wire first_clk;
    wire word_clk;
    wire write_now;

    // count the windows, whose bit 0 picks the half of the word
    // Open the gate during reset too, so that the reset value loads even where
    // a simulator sees no reset edge (reset held from time zero).
    afc_clock_gate u_count_gate (
        .clk(clk),
        .enable(sample_valid | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(count_clk)
    );

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_count <= 10'd0;
        end else begin
            pair_count <= pair_count + 10'd1;
        end
    end

    assign first_load = sample_valid & ~pair_count[0];
    assign word_load = sample_valid & pair_count[0];

    afc_clock_gate u_first_gate (
        .clk(clk),
        .enable(first_load),
        .test_enable(scan_en),
        .gated_clk(first_clk)
    );

    afc_clock_gate u_word_gate (
        .clk(clk),
        .enable(word_load),
        .test_enable(scan_en),
        .gated_clk(word_clk)
    );

    // hold the even window until the odd one completes the word
    always @(posedge first_clk) begin
        first_half <= sample_data;
    end

    // write register
    always @(posedge word_clk) begin
        write_data <= {sample_data, first_half};
        write_word <= pair_count[9:1];
    end

    // Write in the first cycle in which the word's bank is not read. The read
    // schedule keeps a bank busy for at most three cycles in a row, so the
    // word always leaves long before the next one completes.
    assign write_now = write_pending & ~(write_word[0] ? read1 : read0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
        end else if (word_load) begin
            write_pending <= 1'b1;
        end else if (write_now) begin
            write_pending <= 1'b0;
        end
    end

    // bank ports, reads first
    assign bank0_read = read0;
    assign bank1_read = read1;
    assign bank0_write = write_now & ~write_word[0];
    assign bank1_write = write_now & write_word[0];
    assign bank0_address = read0 ? read_address0 : write_word[8:1];
    assign bank1_address = read1 ? read_address1 : write_word[8:1];

endmodule
