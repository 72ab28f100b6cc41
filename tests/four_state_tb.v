// Four-state control check bench

`timescale 1ps/1ps

module four_state_tb;

    parameter CYCLES = 9800;
    parameter CORE_HALF = 3617;
    parameter RING_HALF = 25000;

    reg         core_clk;
    reg         core_rst_n;
    reg  [31:0] smp_data [0:3];
    reg  [3:0]  smp_valid;
    wire [9:0]  chip_i [0:3];
    wire [9:0]  chip_q [0:3];
    wire [3:0]  chip_finger [0:3];
    wire [3:0]  chip_valid;
    wire [13:0] tcxo_word;
    wire        tcxo_load;
    wire        stat_window;
    wire        stat_hold;
    wire        stat_alarm;
    reg         ring_clk;
    reg         ring_rst_n;
    reg  [7:0]  ring_in_data;
    reg         ring_in_frame;
    wire [7:0]  ring_out_data;
    wire        ring_out_frame;
    wire [8:0]  scan_out;

    otaru_afc dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .smp0_data(smp_data[0]),
        .smp0_valid(smp_valid[0]),
        .smp1_data(smp_data[1]),
        .smp1_valid(smp_valid[1]),
        .smp2_data(smp_data[2]),
        .smp2_valid(smp_valid[2]),
        .smp3_data(smp_data[3]),
        .smp3_valid(smp_valid[3]),
        .chip0_i(chip_i[0]),
        .chip0_q(chip_q[0]),
        .chip0_finger(chip_finger[0]),
        .chip0_valid(chip_valid[0]),
        .chip1_i(chip_i[1]),
        .chip1_q(chip_q[1]),
        .chip1_finger(chip_finger[1]),
        .chip1_valid(chip_valid[1]),
        .chip2_i(chip_i[2]),
        .chip2_q(chip_q[2]),
        .chip2_finger(chip_finger[2]),
        .chip2_valid(chip_valid[2]),
        .chip3_i(chip_i[3]),
        .chip3_q(chip_q[3]),
        .chip3_finger(chip_finger[3]),
        .chip3_valid(chip_valid[3]),
        .tcxo_word(tcxo_word),
        .tcxo_load(tcxo_load),
        .stat_window(stat_window),
        .stat_hold(stat_hold),
        .stat_alarm(stat_alarm),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .ring_in_data(ring_in_data),
        .ring_in_frame(ring_in_frame),
        .ring_out_data(ring_out_data),
        .ring_out_frame(ring_out_frame),
        .scan_en(1'b0),
        .test_mode(1'b0),
        .scan_in(9'd0),
        .scan_out(scan_out)
    );

    // clocks, the ring one on its own phase
    initial begin
        core_clk = 1'b0;
        forever #(CORE_HALF) core_clk = ~core_clk;
    end

    initial begin
        ring_clk = 1'b0;
        #1300;
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    // partition control ports as the top sees them
    wire [3:0] rep_valid = {dut.u_stream3.rep_valid, dut.u_stream2.rep_valid, dut.u_stream1.rep_valid, dut.u_stream0.rep_valid};
    wire [3:0] part_chip_valid = {dut.u_stream3.chip_valid, dut.u_stream2.chip_valid, dut.u_stream1.chip_valid, dut.u_stream0.chip_valid};
    wire [3:0] pstat_gap = {dut.u_stream3.pstat_gap, dut.u_stream2.pstat_gap, dut.u_stream1.pstat_gap, dut.u_stream0.pstat_gap};
    wire [3:0] pstat_drop = {dut.u_stream3.pstat_drop, dut.u_stream2.pstat_drop, dut.u_stream1.pstat_drop, dut.u_stream0.pstat_drop};
    wire [3:0] pstat_clamp = {dut.u_stream3.pstat_clamp, dut.u_stream2.pstat_clamp, dut.u_stream1.pstat_clamp, dut.u_stream0.pstat_clamp};
    wire [3:0] part_tim_valid = {dut.u_stream3.tim_valid, dut.u_stream2.tim_valid, dut.u_stream1.tim_valid, dut.u_stream0.tim_valid};
    wire [3:0] part_cfg_valid = {dut.u_stream3.cfg_valid, dut.u_stream2.cfg_valid, dut.u_stream1.cfg_valid, dut.u_stream0.cfg_valid};
    wire [7:0] part_scan_out = dut.u_stream3.scan_out;

    integer core_armed;
    integer ring_armed;
    integer cycle;
    integer failures;
    integer checks;
    integer chips_seen;
    integer gaps_seen;
    integer drops_seen;

    task check;
        input [8*24-1:0] name;
        input [31:0] value;
        input integer width;
        integer bit_index;
        begin
            checks = checks + 1;
            for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
                if (value[bit_index] === 1'bx || value[bit_index] === 1'bz) begin
                    failures = failures + 1;
                    if (failures <= 20)
                        $display("four_state: FAIL %0s[%0d] is %b in cycle %0d (%0t ps)", name, bit_index, value[bit_index], cycle, $time);
                end
            end
        end
    endtask

    // sample the core controls before each rising edge
    always @(negedge core_clk) begin
        if (core_armed) begin
            check("chip_valid", chip_valid, 4);
            check("tcxo_load", tcxo_load, 1);
            check("stat_window", stat_window, 1);
            check("stat_hold", stat_hold, 1);
            check("stat_alarm", stat_alarm, 1);
            check("scan_out", scan_out, 9);
            check("u_stream*.chip_valid", part_chip_valid, 4);
            check("u_stream*.rep_valid", rep_valid, 4);
            check("u_stream*.pstat_gap", pstat_gap, 4);
            check("u_stream*.pstat_drop", pstat_drop, 4);
            check("u_stream*.pstat_clamp", pstat_clamp, 4);
            check("u_stream*.tim_valid", part_tim_valid, 4);
            check("u_stream*.cfg_valid", part_cfg_valid, 4);
            check("u_stream3.scan_out", part_scan_out, 8);
        end
    end

    always @(negedge ring_clk) begin
        if (ring_armed)
            check("ring_out_frame", ring_out_frame, 1);
    end

    // count cycles, cycle 0 starting at the second rising edge after the reset pin rises
    always @(posedge core_clk) begin
        if (!core_rst_n)
            cycle = -2;
        else
            cycle = cycle + 1;
    end

    // one beat a window at a moving phase, with some gaps and doubles
    reg [31:0] lfsr;
    integer window;
    integer phase;
    integer stream;
    reg beats_on;

    // Place beats by stat_window, which marks the cycle in which phase 0 of a window is presented.
    always @(posedge core_clk) begin
        if (beats_on) begin
            lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
            if (stat_window) begin
                phase = 1;
            end else if (phase == 8) begin
                phase = 0;
                window = window + 1;
            end else begin
                phase = phase + 1;
            end
            for (stream = 0; stream < 4; stream = stream + 1) begin
                smp_data[stream] <= lfsr ^ (stream * 32'h01010101);
                smp_valid[stream] <= ((window + stream) % 31 != 5) & (phase == (window * 5 + stream) % 9)
                                     | ((window % 41 == 7) & (phase == 8));
            end
        end
    end

    // ring frames
    task ring_frame;
        input [7:0] header;
        input [7:0] address;
        input [7:0] data;
        input integer length;
        integer index;
        begin
            for (index = 0; index < length; index = index + 1) begin
                @(negedge ring_clk);
                ring_in_frame = 1'b1;
                ring_in_data = (index == 0) ? header : (index == 1) ? address : data;
            end
            @(negedge ring_clk);
            ring_in_frame = 1'b0;
            ring_in_data = 8'd0;
            repeat (16) @(negedge ring_clk);
        end
    endtask

    task ring_write;
        input [7:0] address;
        input [7:0] data;
        begin
            ring_frame(8'h01, address, data, 3);
        end
    endtask

    // sequence
    initial begin
        core_armed = 0;
        ring_armed = 0;
        failures = 0;
        checks = 0;
        cycle = -1000000;
        lfsr = 32'h1234_5678;
        window = 0;
        phase = 0;
        beats_on = 1'b0;
        smp_valid = 4'd0;
        smp_data[0] = 32'd0;
        smp_data[1] = 32'd0;
        smp_data[2] = 32'd0;
        smp_data[3] = 32'd0;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        ring_in_frame = 1'b0;
        ring_in_data = 8'd0;

        // Assert both resets before the first clock edge, so that no flop is set
        // by clocking unknown state before the reset acts.
        #1;
        $display("four_state: asserting core and ring resets");
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        @(posedge core_clk);
        core_armed = 1;
        @(posedge ring_clk);
        ring_armed = 1;
        repeat (4) @(posedge ring_clk);

        // release the ring reset, then the core reset
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (10) @(negedge core_clk);
        core_rst_n = 1'b1;
        @(posedge core_clk);
        beats_on = 1'b1;
        $display("four_state: resets released, core cycle 0 follows");

        // read ID, pass a frame to the next node, send a short frame
        ring_frame(8'h00, 8'h00, 8'h00, 3);
        ring_frame(8'h21, 8'h02, 8'h03, 3);
        ring_frame(8'h00, 8'h26, 8'h00, 2);

        // enable both loops, assign finger 0 of carrier 0 and finger 3 of carrier 1
        ring_write(8'h02, 8'h03);
        ring_write(8'h08, 8'h00);
        ring_write(8'h09, 8'h10);
        ring_write(8'h0A, 8'h00);
        ring_write(8'h0B, 8'h01);
        ring_write(8'h0E, 8'hFF);
        ring_write(8'h0F, 8'hFF);
        ring_write(8'h10, 8'h03);
        ring_write(8'h11, 8'h01);
        ring_write(8'h16, 8'h80);
        ring_write(8'h16, 8'h93);

        // read and clear the flags, read the ring flags
        ring_frame(8'h00, 8'h27, 8'h00, 3);
        ring_write(8'h27, 8'hFF);
        ring_frame(8'h00, 8'h01, 8'h00, 3);
        $display("four_state: ring frames sent by core cycle %0d", cycle);

        wait (cycle >= CYCLES);
        @(negedge core_clk);
        $display("four_state: %0d cycles, %0d samples checked, %0d unknown bits", cycle, checks, failures);
        $display("four_state: %0d prompt chips, %0d gap and %0d drop pulses, stat_hold %b, tcxo_word %0d",
                 chips_seen, gaps_seen, drops_seen, stat_hold, tcxo_word);

        // A run in which no finger started has not exercised the back end.
        if (chips_seen == 0) begin
            $display("four_state: FAIL no prompt chip left the top, so the assignments did not land");
            failures = failures + 1;
        end
        if (failures == 0)
            $display("four_state: PASS");
        else
            $display("four_state: FAIL");
        $finish;
    end

    // count prompt chips and status pulses, and report progress
    initial begin
        chips_seen = 0;
        gaps_seen = 0;
        drops_seen = 0;
    end

    always @(negedge core_clk) begin
        if (chip_valid[0] === 1'b1 || chip_valid[3] === 1'b1)
            chips_seen = chips_seen + 1;
        if (pstat_gap !== 4'd0)
            gaps_seen = gaps_seen + 1;
        if (pstat_drop !== 4'd0)
            drops_seen = drops_seen + 1;
    end

    always @(negedge core_clk) begin
        if (cycle > 0 && cycle % 2000 == 0)
            $display("four_state: cycle %0d, chip_valid seen %0d, unknown bits so far %0d", cycle, chips_seen, failures);
    end

endmodule
