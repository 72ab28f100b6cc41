// Otaru-AFC top level

module otaru_afc (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire [31:0] smp0_data,
    input  wire        smp0_valid,
    input  wire [31:0] smp1_data,
    input  wire        smp1_valid,
    input  wire [31:0] smp2_data,
    input  wire        smp2_valid,
    input  wire [31:0] smp3_data,
    input  wire        smp3_valid,
    output reg  [9:0]  chip0_i,
    output reg  [9:0]  chip0_q,
    output reg  [3:0]  chip0_finger,
    output reg         chip0_valid,
    output reg  [9:0]  chip1_i,
    output reg  [9:0]  chip1_q,
    output reg  [3:0]  chip1_finger,
    output reg         chip1_valid,
    output reg  [9:0]  chip2_i,
    output reg  [9:0]  chip2_q,
    output reg  [3:0]  chip2_finger,
    output reg         chip2_valid,
    output reg  [9:0]  chip3_i,
    output reg  [9:0]  chip3_q,
    output reg  [3:0]  chip3_finger,
    output reg         chip3_valid,
    output wire [13:0] tcxo_word,
    output wire        tcxo_load,
    output wire        stat_window,
    output wire        stat_hold,
    output wire        stat_alarm,
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    wire        rst_n;
    wire        ring_reset_n;
    wire [15:0] rot_word;
    wire        interval_close;
    wire        loop_update;
    wire        settled;
    wire        write_launch;
    wire [5:0]  write_address;
    wire [7:0]  write_data;
    wire        write_busy;
    wire [75:0] mirror;
    wire [15:0] time_word;
    wire        core_write;
    wire [5:0]  core_write_address;
    wire [7:0]  core_write_data;
    wire [1:0]  ctrl;
    wire [7:0]  dll_gain;
    wire [7:0]  fll_gain;
    wire [7:0]  energy_floor;
    wire [16:0] staged_delay;
    wire [17:0] staged_x;
    wire [17:0] staged_y;
    wire [17:0] staged_x_init;
    wire [15:0] staged_index;
    wire        assign_start;
    wire        boundary_guard;
    wire        sender_busy;
    wire [7:0]  flags0;
    wire [3:0]  flags1;
    wire        restarted;
    wire [1:0]  cfg_valid;
    wire [6:0]  cfg_addr;
    wire [17:0] cfg_data;
    wire        tim0_valid;
    wire [3:0]  tim0_finger;
    wire [7:0]  tim0_step;
    wire        tim1_valid;
    wire [3:0]  tim1_finger;
    wire [7:0]  tim1_step;
    wire [15:0] ferr;
    wire        update;
    wire [9:0]  stream0_chip_i;
    wire [9:0]  stream0_chip_q;
    wire [3:0]  stream0_chip_finger;
    wire        stream0_chip_valid;
    wire        stream0_rep_valid;
    wire [3:0]  stream0_rep_finger;
    wire [15:0] stream0_rep_el;
    wire [15:0] stream0_rep_energy;
    wire [15:0] stream0_rep_cross;
    wire        stream0_pstat_gap;
    wire        stream0_pstat_drop;
    wire        stream0_pstat_clamp;
    wire [7:0]  stream0_scan_out;
    wire [9:0]  stream1_chip_i;
    wire [9:0]  stream1_chip_q;
    wire [3:0]  stream1_chip_finger;
    wire        stream1_chip_valid;
    wire        stream1_rep_valid;
    wire [3:0]  stream1_rep_finger;
    wire [15:0] stream1_rep_el;
    wire [15:0] stream1_rep_energy;
    wire [15:0] stream1_rep_cross;
    wire        stream1_pstat_gap;
    wire        stream1_pstat_drop;
    wire        stream1_pstat_clamp;
    wire [7:0]  stream1_scan_out;
    wire [9:0]  stream2_chip_i;
    wire [9:0]  stream2_chip_q;
    wire [3:0]  stream2_chip_finger;
    wire        stream2_chip_valid;
    wire        stream2_rep_valid;
    wire [3:0]  stream2_rep_finger;
    wire [15:0] stream2_rep_el;
    wire [15:0] stream2_rep_energy;
    wire [15:0] stream2_rep_cross;
    wire        stream2_pstat_gap;
    wire        stream2_pstat_drop;
    wire        stream2_pstat_clamp;
    wire [7:0]  stream2_scan_out;
    wire [9:0]  stream3_chip_i;
    wire [9:0]  stream3_chip_q;
    wire [3:0]  stream3_chip_finger;
    wire        stream3_chip_valid;
    wire        stream3_rep_valid;
    wire [3:0]  stream3_rep_finger;
    wire [15:0] stream3_rep_el;
    wire [15:0] stream3_rep_energy;
    wire [15:0] stream3_rep_cross;
    wire        stream3_pstat_gap;
    wire        stream3_pstat_drop;
    wire        stream3_pstat_clamp;
    wire [7:0]  stream3_scan_out;

    // synchronize both resets
    afc_reset_sync u_core_reset (
        .clk(core_clk),
        .pin_rst_n(core_rst_n),
        .test_mode(test_mode),
        .rst_n(rst_n)
    );

    afc_reset_sync u_ring_reset (
        .clk(ring_clk),
        .pin_rst_n(ring_rst_n),
        .test_mode(test_mode),
        .rst_n(ring_reset_n)
    );

    // stream 0, carrier 0 antenna 0
    afc_stream u_stream0 (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .smp_data(smp0_data),
        .smp_valid(smp0_valid),
        .rot_word(rot_word),
        .tim_valid(tim0_valid),
        .tim_finger(tim0_finger),
        .tim_step(tim0_step),
        .cfg_valid(cfg_valid[0]),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .chip_i(stream0_chip_i),
        .chip_q(stream0_chip_q),
        .chip_finger(stream0_chip_finger),
        .chip_valid(stream0_chip_valid),
        .rep_valid(stream0_rep_valid),
        .rep_finger(stream0_rep_finger),
        .rep_el(stream0_rep_el),
        .rep_energy(stream0_rep_energy),
        .rep_cross(stream0_rep_cross),
        .pstat_gap(stream0_pstat_gap),
        .pstat_drop(stream0_pstat_drop),
        .pstat_clamp(stream0_pstat_clamp),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[7:0]),
        .scan_out(stream0_scan_out)
    );

    // stream 1, carrier 0 antenna 1
    afc_stream u_stream1 (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .smp_data(smp1_data),
        .smp_valid(smp1_valid),
        .rot_word(rot_word),
        .tim_valid(tim0_valid),
        .tim_finger(tim0_finger),
        .tim_step(tim0_step),
        .cfg_valid(cfg_valid[0]),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .chip_i(stream1_chip_i),
        .chip_q(stream1_chip_q),
        .chip_finger(stream1_chip_finger),
        .chip_valid(stream1_chip_valid),
        .rep_valid(stream1_rep_valid),
        .rep_finger(stream1_rep_finger),
        .rep_el(stream1_rep_el),
        .rep_energy(stream1_rep_energy),
        .rep_cross(stream1_rep_cross),
        .pstat_gap(stream1_pstat_gap),
        .pstat_drop(stream1_pstat_drop),
        .pstat_clamp(stream1_pstat_clamp),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(stream0_scan_out),
        .scan_out(stream1_scan_out)
    );

    // stream 2, carrier 1 antenna 0
    afc_stream u_stream2 (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .smp_data(smp2_data),
        .smp_valid(smp2_valid),
        .rot_word(rot_word),
        .tim_valid(tim1_valid),
        .tim_finger(tim1_finger),
        .tim_step(tim1_step),
        .cfg_valid(cfg_valid[1]),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .chip_i(stream2_chip_i),
        .chip_q(stream2_chip_q),
        .chip_finger(stream2_chip_finger),
        .chip_valid(stream2_chip_valid),
        .rep_valid(stream2_rep_valid),
        .rep_finger(stream2_rep_finger),
        .rep_el(stream2_rep_el),
        .rep_energy(stream2_rep_energy),
        .rep_cross(stream2_rep_cross),
        .pstat_gap(stream2_pstat_gap),
        .pstat_drop(stream2_pstat_drop),
        .pstat_clamp(stream2_pstat_clamp),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(stream1_scan_out),
        .scan_out(stream2_scan_out)
    );

    // stream 3, carrier 1 antenna 1
    afc_stream u_stream3 (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .smp_data(smp3_data),
        .smp_valid(smp3_valid),
        .rot_word(rot_word),
        .tim_valid(tim1_valid),
        .tim_finger(tim1_finger),
        .tim_step(tim1_step),
        .cfg_valid(cfg_valid[1]),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .chip_i(stream3_chip_i),
        .chip_q(stream3_chip_q),
        .chip_finger(stream3_chip_finger),
        .chip_valid(stream3_chip_valid),
        .rep_valid(stream3_rep_valid),
        .rep_finger(stream3_rep_finger),
        .rep_el(stream3_rep_el),
        .rep_energy(stream3_rep_energy),
        .rep_cross(stream3_rep_cross),
        .pstat_gap(stream3_pstat_gap),
        .pstat_drop(stream3_pstat_drop),
        .pstat_clamp(stream3_pstat_clamp),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(stream2_scan_out),
        .scan_out(stream3_scan_out)
    );

    // Run chains 0 to 7 through the four partitions. Scan insertion adds the
    // top's own flops and chain 8 later, so chain 8 reads 0 and scan_in[8] is
    // left unread here.
    assign scan_out = {1'b0, stream3_scan_out};

    // window phase and interval strobes
    afc_top_time_base u_time_base (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .stat_window(stat_window),
        .interval_close(interval_close),
        .loop_update(loop_update),
        .settled(settled),
        .boundary_guard(boundary_guard),
        .time_word(time_word)
    );

    // configuration ring
    afc_ring_node u_ring_node (
        .ring_clk(ring_clk),
        .rst_n(ring_reset_n),
        .scan_en(scan_en),
        .ring_in_data(ring_in_data),
        .ring_in_frame(ring_in_frame),
        .ring_out_data(ring_out_data),
        .ring_out_frame(ring_out_frame),
        .crossing_busy(write_busy),
        .mirror(mirror),
        .write_launch(write_launch),
        .write_address(write_address),
        .write_data(write_data)
    );

    afc_ring_crossing u_crossing (
        .ring_clk(ring_clk),
        .ring_rst_n(ring_reset_n),
        .core_clk(core_clk),
        .core_rst_n(rst_n),
        .scan_en(scan_en),
        .write_launch(write_launch),
        .write_address(write_address),
        .write_data(write_data),
        .write_busy(write_busy),
        .mirror(mirror),
        .core_write(core_write),
        .core_write_address(core_write_address),
        .core_write_data(core_write_data),
        .core_hold(sender_busy),
        .snapshot_enable(settled),
        .snapshot({time_word, flags1, flags0, restarted, stat_hold, ferr, rot_word, tcxo_word})
    );

    // core registers and finger configuration
    afc_core_registers u_registers (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .write(core_write),
        .write_address(core_write_address),
        .write_data(core_write_data),
        .pstat_gap({stream3_pstat_gap, stream2_pstat_gap, stream1_pstat_gap, stream0_pstat_gap}),
        .pstat_drop({stream3_pstat_drop, stream2_pstat_drop, stream1_pstat_drop, stream0_pstat_drop}),
        .pstat_clamp({stream3_pstat_clamp, stream2_pstat_clamp, stream1_pstat_clamp, stream0_pstat_clamp}),
        .ctrl(ctrl),
        .dll_gain(dll_gain),
        .fll_gain(fll_gain),
        .energy_floor(energy_floor),
        .staged_delay(staged_delay),
        .staged_x(staged_x),
        .staged_y(staged_y),
        .staged_x_init(staged_x_init),
        .staged_index(staged_index),
        .assign_start(assign_start),
        .flags0(flags0),
        .flags1(flags1),
        .restarted(restarted),
        .stat_alarm(stat_alarm)
    );

    afc_config_sender u_config_sender (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .start(assign_start),
        .boundary_guard(boundary_guard),
        .assign_enable(core_write_data[7]),
        .assign_carrier(core_write_data[4]),
        .assign_finger(core_write_data[3:0]),
        .staged_delay(staged_delay),
        .staged_x(staged_x),
        .staged_y(staged_y),
        .staged_x_init(staged_x_init),
        .staged_index(staged_index),
        .cfg_valid(cfg_valid),
        .cfg_addr(cfg_addr),
        .cfg_data(cfg_data),
        .busy(sender_busy)
    );

    // timing loops of both carriers
    afc_timing_loops u_timing0 (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enable(ctrl[0]),
        .gain(dll_gain),
        .rep_valid_a(stream0_rep_valid),
        .rep_finger_a(stream0_rep_finger),
        .rep_el_a(stream0_rep_el),
        .rep_valid_b(stream1_rep_valid),
        .rep_finger_b(stream1_rep_finger),
        .rep_el_b(stream1_rep_el),
        .tim_valid(tim0_valid),
        .tim_finger(tim0_finger),
        .tim_step(tim0_step)
    );

    afc_timing_loops u_timing1 (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .enable(ctrl[0]),
        .gain(dll_gain),
        .rep_valid_a(stream2_rep_valid),
        .rep_finger_a(stream2_rep_finger),
        .rep_el_a(stream2_rep_el),
        .rep_valid_b(stream3_rep_valid),
        .rep_finger_b(stream3_rep_finger),
        .rep_el_b(stream3_rep_el),
        .tim_valid(tim1_valid),
        .tim_finger(tim1_finger),
        .tim_step(tim1_step)
    );

    // frequency error and crystal loop
    afc_frequency_error u_frequency_error (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .close(interval_close),
        .enable(ctrl[1]),
        .energy_floor(energy_floor),
        .rep_cross0(stream0_rep_cross),
        .rep_cross1(stream1_rep_cross),
        .rep_cross2(stream2_rep_cross),
        .rep_cross3(stream3_rep_cross),
        .rep_energy0(stream0_rep_energy),
        .rep_energy1(stream1_rep_energy),
        .rep_energy2(stream2_rep_energy),
        .rep_energy3(stream3_rep_energy),
        .rep_valid({stream3_rep_valid, stream2_rep_valid, stream1_rep_valid, stream0_rep_valid}),
        .ferr(ferr),
        .update(update)
    );

    afc_crystal_loop u_crystal_loop (
        .core_clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .start(loop_update),
        .update(update),
        .ferr(ferr),
        .fll_gain(fll_gain),
        .rot_word(rot_word),
        .tcxo_word(tcxo_word),
        .tcxo_load(tcxo_load),
        .stat_hold(stat_hold)
    );

    // register the prompt chips once more at the east edge
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            chip0_valid <= 1'b0;
            chip1_valid <= 1'b0;
            chip2_valid <= 1'b0;
            chip3_valid <= 1'b0;
        end else begin
            chip0_valid <= stream0_chip_valid;
            chip1_valid <= stream1_chip_valid;
            chip2_valid <= stream2_chip_valid;
            chip3_valid <= stream3_chip_valid;
        end
    end

    // A partition drives its chip data to 0 outside a chip, so each gate opens
    // for the chip and the cycle after it. Open the gates during reset too, so
    // that the reset value loads even where a simulator sees no reset edge
    // (reset held from time zero).
    wire chip0_clk;
    wire chip1_clk;
    wire chip2_clk;
    wire chip3_clk;

    afc_clock_gate u_chip0_gate (
        .clk(core_clk),
        .enable(stream0_chip_valid | chip0_valid | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(chip0_clk)
    );

    afc_clock_gate u_chip1_gate (
        .clk(core_clk),
        .enable(stream1_chip_valid | chip1_valid | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(chip1_clk)
    );

    afc_clock_gate u_chip2_gate (
        .clk(core_clk),
        .enable(stream2_chip_valid | chip2_valid | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(chip2_clk)
    );

    afc_clock_gate u_chip3_gate (
        .clk(core_clk),
        .enable(stream3_chip_valid | chip3_valid | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(chip3_clk)
    );

    always @(posedge chip0_clk or negedge rst_n) begin
        if (!rst_n) begin
            chip0_i <= 10'd0;
            chip0_q <= 10'd0;
            chip0_finger <= 4'd0;
        end else begin
            chip0_i <= stream0_chip_i;
            chip0_q <= stream0_chip_q;
            chip0_finger <= stream0_chip_finger;
        end
    end

    always @(posedge chip1_clk or negedge rst_n) begin
        if (!rst_n) begin
            chip1_i <= 10'd0;
            chip1_q <= 10'd0;
            chip1_finger <= 4'd0;
        end else begin
            chip1_i <= stream1_chip_i;
            chip1_q <= stream1_chip_q;
            chip1_finger <= stream1_chip_finger;
        end
    end

    always @(posedge chip2_clk or negedge rst_n) begin
        if (!rst_n) begin
            chip2_i <= 10'd0;
            chip2_q <= 10'd0;
            chip2_finger <= 4'd0;
        end else begin
            chip2_i <= stream2_chip_i;
            chip2_q <= stream2_chip_q;
            chip2_finger <= stream2_chip_finger;
        end
    end

    always @(posedge chip3_clk or negedge rst_n) begin
        if (!rst_n) begin
            chip3_i <= 10'd0;
            chip3_q <= 10'd0;
            chip3_finger <= 4'd0;
        end else begin
            chip3_i <= stream3_chip_i;
            chip3_q <= stream3_chip_q;
            chip3_finger <= stream3_chip_finger;
        end
    end

endmodule
