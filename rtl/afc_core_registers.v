// Core register file

module afc_core_registers (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        write,
    input  wire [5:0]  write_address,
    input  wire [7:0]  write_data,
    input  wire [3:0]  pstat_gap,
    input  wire [3:0]  pstat_drop,
    input  wire [3:0]  pstat_clamp,
    output reg  [1:0]  ctrl,
    output wire [7:0]  dll_gain,
    output wire [7:0]  fll_gain,
    output wire [7:0]  energy_floor,
    output wire [16:0] staged_delay,
    output wire [17:0] staged_x,
    output wire [17:0] staged_y,
    output wire [17:0] staged_x_init,
    output wire [15:0] staged_index,
    output wire        assign_start,
    output reg  [7:0]  flags0,
    output reg  [3:0]  flags1,
    output reg         restarted,
    output reg         stat_alarm
);

    reg        delay_high;
    reg [1:0]  x_high;
    reg [1:0]  y_high;
    reg [1:0]  x_init_high;
    wire [7:0] delay0;
    wire [7:0] delay1;
    wire [7:0] x0;
    wire [7:0] x1;
    wire [7:0] y0;
    wire [7:0] y1;
    wire [7:0] x_init0;
    wire [7:0] x_init1;
    wire [7:0] index0;
    wire [7:0] index1;

    // decode the write address
    wire select_ctrl = write & (write_address == 6'h02);
    wire select_dll_gain = write & (write_address == 6'h03);
    wire select_fll_gain = write & (write_address == 6'h04);
    wire select_energy_floor = write & (write_address == 6'h05);
    wire select_delay0 = write & (write_address == 6'h08);
    wire select_delay1 = write & (write_address == 6'h09);
    wire select_delay2 = write & (write_address == 6'h0A);
    wire select_x0 = write & (write_address == 6'h0B);
    wire select_x1 = write & (write_address == 6'h0C);
    wire select_x2 = write & (write_address == 6'h0D);
    wire select_y0 = write & (write_address == 6'h0E);
    wire select_y1 = write & (write_address == 6'h0F);
    wire select_y2 = write & (write_address == 6'h10);
    wire select_x_init0 = write & (write_address == 6'h11);
    wire select_x_init1 = write & (write_address == 6'h12);
    wire select_x_init2 = write & (write_address == 6'h13);
    wire select_index0 = write & (write_address == 6'h14);
    wire select_index1 = write & (write_address == 6'h15);
    wire select_assign = write & (write_address == 6'h16);
    wire select_status = write & (write_address == 6'h26);
    wire select_flags0 = write & (write_address == 6'h27);
    wire select_flags1 = write & (write_address == 6'h28);

    // loop gains and energy floor
    afc_load_register #(.WIDTH(8), .RESET_VALUE(8'h10)) u_dll_gain (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(select_dll_gain),
        .d(write_data),
        .q(dll_gain)
    );

    afc_load_register #(.WIDTH(8), .RESET_VALUE(8'h79)) u_fll_gain (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(select_fll_gain),
        .d(write_data),
        .q(fll_gain)
    );

    afc_load_register #(.WIDTH(8), .RESET_VALUE(8'h01)) u_energy_floor (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(select_energy_floor),
        .d(write_data),
        .q(energy_floor)
    );

    // staging bytes
    afc_load_register #(.WIDTH(8)) u_delay0 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(select_delay0),
        .d(write_data),
        .q(delay0)
    );

    afc_load_register #(.WIDTH(8)) u_delay1 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(select_delay1),
        .d(write_data),
        .q(delay1)
    );

    afc_load_register #(.WIDTH(8)) u_x0 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(select_x0),
        .d(write_data),
        .q(x0)
    );

    afc_load_register #(.WIDTH(8)) u_x1 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(select_x1),
        .d(write_data),
        .q(x1)
    );

    afc_load_register #(.WIDTH(8)) u_y0 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(select_y0),
        .d(write_data),
        .q(y0)
    );

    afc_load_register #(.WIDTH(8)) u_y1 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(select_y1),
        .d(write_data),
        .q(y1)
    );

    afc_load_register #(.WIDTH(8)) u_x_init0 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(select_x_init0),
        .d(write_data),
        .q(x_init0)
    );

    afc_load_register #(.WIDTH(8)) u_x_init1 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(select_x_init1),
        .d(write_data),
        .q(x_init1)
    );

    afc_load_register #(.WIDTH(8)) u_index0 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(select_index0),
        .d(write_data),
        .q(index0)
    );

    afc_load_register #(.WIDTH(8)) u_index1 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(select_index1),
        .d(write_data),
        .q(index1)
    );

    // Load the narrow registers through an enable, because a clock gate would
    // cost more than it saves on one or two bits.
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl <= 2'd0;
            delay_high <= 1'b0;
            x_high <= 2'd0;
            y_high <= 2'd0;
            x_init_high <= 2'd0;
        end else begin
            if (select_ctrl) begin
                ctrl <= write_data[1:0];
            end
            if (select_delay2) begin
                delay_high <= write_data[0];
            end
            if (select_x2) begin
                x_high <= write_data[1:0];
            end
            if (select_y2) begin
                y_high <= write_data[1:0];
            end
            if (select_x_init2) begin
                x_init_high <= write_data[1:0];
            end
        end
    end

    assign staged_delay = {delay_high, delay1, delay0};
    assign staged_x = {x_high, x1, x0};
    assign staged_y = {y_high, y1, y0};
    assign staged_x_init = {x_init_high, x_init1, x_init0};
    assign staged_index = {index1, index0};

    assign assign_start = select_assign;

    // Keep the flags sticky. A set in the same cycle as a clear wins.
    wire [7:0] flags0_clear = select_flags0 ? write_data : 8'd0;
    wire [3:0] flags1_clear = select_flags1 ? write_data[3:0] : 4'd0;
    wire [7:0] flags0_next = (flags0 & ~flags0_clear) | {pstat_drop, pstat_gap};
    wire [3:0] flags1_next = (flags1 & ~flags1_clear) | pstat_clamp;

    // Clock the flags only for a set or a clear. The alarm is the OR of the
    // flags, so it holds with them. Open the gate during reset too, so that the
    // reset value loads even where a simulator sees no reset edge.
    wire flags_load = (|pstat_gap) | (|pstat_drop) | (|pstat_clamp) | select_flags0 | select_flags1;
    wire flags_clk;

    afc_clock_gate u_flags_gate (
        .clk(core_clk),
        .enable(flags_load | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(flags_clk)
    );

    always @(posedge flags_clk or negedge rst_n) begin
        if (!rst_n) begin
            flags0 <= 8'd0;
            flags1 <= 4'd0;
            stat_alarm <= 1'b0;
        end else begin
            flags0 <= flags0_next;
            flags1 <= flags1_next;
            stat_alarm <= (|flags0_next) | (|flags1_next);
        end
    end

    // mark every core reset until software clears it
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            restarted <= 1'b1;
        end else begin
            if (select_status & write_data[1]) begin
                restarted <= 1'b0;
            end
        end
    end

endmodule
