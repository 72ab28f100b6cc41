// Read and write latency probe

`timescale 1ps/1ps

module latency_probe_tb;

    parameter CORE_HALF = 3617;
    parameter RING_HALF = 25000;

    // groups of the assigned fingers start at frame 256
    parameter FIRST_GROUP_CYCLE = 9216;
    parameter FRAMES = 34;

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

    // clocks
    initial begin
        core_clk = 1'b0;
        forever #(CORE_HALF) core_clk = ~core_clk;
    end

    initial begin
        ring_clk = 1'b0;
        #1300;
        forever #(RING_HALF) ring_clk = ~ring_clk;
    end

    // Parity of the first word a of each finger's groups, one bit a finger, for
    // carrier 0 and carrier 1.
    reg [7:0] parity0;
    reg [7:0] parity1;

    // count cycles, cycle 0 starting at the second rising edge after the reset pin rises
    integer cycle;
    always @(posedge core_clk) begin
        if (!core_rst_n)
            cycle <= -2;
        else
            cycle <= cycle + 1;
    end

    wire binning = (cycle >= FIRST_GROUP_CYCLE + 36);
    reg  finish;
    integer errors;

    // check the window phase against the cycle count
    always @(negedge core_clk) begin
        if (cycle >= 0 && stat_window !== (cycle % 9 == 0)) begin
            errors = errors + 1;
            $display("probe: ERROR stat_window is %b in cycle %0d", stat_window, cycle);
        end
    end

    // Drive the beats of cycle c at the edge that starts it. The beat of the
    // second window of word n sits at phase (n/2 + 3s) mod 10 for stream s,
    // where 9 leaves the window without a beat.
    reg [31:0] lfsr;
    integer next;
    integer window;
    integer phase;
    integer word;
    integer stream;
    integer beat_phase;

    always @(posedge core_clk) begin
        next = cycle + 1;
        lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        for (stream = 0; stream < 4; stream = stream + 1) begin
            smp_data[stream] <= lfsr ^ (stream * 32'h01010101);
            if (!core_rst_n || next < 0) begin
                smp_valid[stream] <= 1'b0;
            end else begin
                window = next / 9;
                phase = next % 9;
                word = window / 2;
                if (window % 2 == 0)
                    beat_phase = (word * 7 + stream) % 9;
                else
                    beat_phase = (word / 2 + 3 * stream) % 10;
                smp_valid[stream] <= (phase == beat_phase);
            end
        end
    end

    // one probe per stream
    probe_stream probe0 (
        .clk(core_clk), .cycle(cycle), .binning(binning), .finish(finish), .stream(2'd0), .parity(parity0),
        .group_valid(dut.u_stream0.u_read_sequencer.group_valid),
        .group_finger(dut.u_stream0.u_read_sequencer.group_finger),
        .group_odd(dut.u_stream0.u_read_sequencer.odd),
        .read_address0(dut.u_stream0.u_read_sequencer.read_address0),
        .read_address1(dut.u_stream0.u_read_sequencer.read_address1),
        .men0(dut.u_stream0.u_bank0.u_sram.A_MEN), .ren0(dut.u_stream0.u_bank0.u_sram.A_REN),
        .wen0(dut.u_stream0.u_bank0.u_sram.A_WEN), .addr0(dut.u_stream0.u_bank0.u_sram.A_ADDR),
        .din0(dut.u_stream0.u_bank0.u_sram.A_DIN), .dout0(dut.u_stream0.u_bank0.u_sram.A_DOUT),
        .men1(dut.u_stream0.u_bank1.u_sram.A_MEN), .ren1(dut.u_stream0.u_bank1.u_sram.A_REN),
        .wen1(dut.u_stream0.u_bank1.u_sram.A_WEN), .addr1(dut.u_stream0.u_bank1.u_sram.A_ADDR),
        .din1(dut.u_stream0.u_bank1.u_sram.A_DIN), .dout1(dut.u_stream0.u_bank1.u_sram.A_DOUT),
        .smp_valid(smp_valid[0]), .chip_valid(chip_valid[0]), .chip_finger(chip_finger[0])
    );

    probe_stream probe1 (
        .clk(core_clk), .cycle(cycle), .binning(binning), .finish(finish), .stream(2'd1), .parity(parity0),
        .group_valid(dut.u_stream1.u_read_sequencer.group_valid),
        .group_finger(dut.u_stream1.u_read_sequencer.group_finger),
        .group_odd(dut.u_stream1.u_read_sequencer.odd),
        .read_address0(dut.u_stream1.u_read_sequencer.read_address0),
        .read_address1(dut.u_stream1.u_read_sequencer.read_address1),
        .men0(dut.u_stream1.u_bank0.u_sram.A_MEN), .ren0(dut.u_stream1.u_bank0.u_sram.A_REN),
        .wen0(dut.u_stream1.u_bank0.u_sram.A_WEN), .addr0(dut.u_stream1.u_bank0.u_sram.A_ADDR),
        .din0(dut.u_stream1.u_bank0.u_sram.A_DIN), .dout0(dut.u_stream1.u_bank0.u_sram.A_DOUT),
        .men1(dut.u_stream1.u_bank1.u_sram.A_MEN), .ren1(dut.u_stream1.u_bank1.u_sram.A_REN),
        .wen1(dut.u_stream1.u_bank1.u_sram.A_WEN), .addr1(dut.u_stream1.u_bank1.u_sram.A_ADDR),
        .din1(dut.u_stream1.u_bank1.u_sram.A_DIN), .dout1(dut.u_stream1.u_bank1.u_sram.A_DOUT),
        .smp_valid(smp_valid[1]), .chip_valid(chip_valid[1]), .chip_finger(chip_finger[1])
    );

    probe_stream probe2 (
        .clk(core_clk), .cycle(cycle), .binning(binning), .finish(finish), .stream(2'd2), .parity(parity1),
        .group_valid(dut.u_stream2.u_read_sequencer.group_valid),
        .group_finger(dut.u_stream2.u_read_sequencer.group_finger),
        .group_odd(dut.u_stream2.u_read_sequencer.odd),
        .read_address0(dut.u_stream2.u_read_sequencer.read_address0),
        .read_address1(dut.u_stream2.u_read_sequencer.read_address1),
        .men0(dut.u_stream2.u_bank0.u_sram.A_MEN), .ren0(dut.u_stream2.u_bank0.u_sram.A_REN),
        .wen0(dut.u_stream2.u_bank0.u_sram.A_WEN), .addr0(dut.u_stream2.u_bank0.u_sram.A_ADDR),
        .din0(dut.u_stream2.u_bank0.u_sram.A_DIN), .dout0(dut.u_stream2.u_bank0.u_sram.A_DOUT),
        .men1(dut.u_stream2.u_bank1.u_sram.A_MEN), .ren1(dut.u_stream2.u_bank1.u_sram.A_REN),
        .wen1(dut.u_stream2.u_bank1.u_sram.A_WEN), .addr1(dut.u_stream2.u_bank1.u_sram.A_ADDR),
        .din1(dut.u_stream2.u_bank1.u_sram.A_DIN), .dout1(dut.u_stream2.u_bank1.u_sram.A_DOUT),
        .smp_valid(smp_valid[2]), .chip_valid(chip_valid[2]), .chip_finger(chip_finger[2])
    );

    probe_stream probe3 (
        .clk(core_clk), .cycle(cycle), .binning(binning), .finish(finish), .stream(2'd3), .parity(parity1),
        .group_valid(dut.u_stream3.u_read_sequencer.group_valid),
        .group_finger(dut.u_stream3.u_read_sequencer.group_finger),
        .group_odd(dut.u_stream3.u_read_sequencer.odd),
        .read_address0(dut.u_stream3.u_read_sequencer.read_address0),
        .read_address1(dut.u_stream3.u_read_sequencer.read_address1),
        .men0(dut.u_stream3.u_bank0.u_sram.A_MEN), .ren0(dut.u_stream3.u_bank0.u_sram.A_REN),
        .wen0(dut.u_stream3.u_bank0.u_sram.A_WEN), .addr0(dut.u_stream3.u_bank0.u_sram.A_ADDR),
        .din0(dut.u_stream3.u_bank0.u_sram.A_DIN), .dout0(dut.u_stream3.u_bank0.u_sram.A_DOUT),
        .men1(dut.u_stream3.u_bank1.u_sram.A_MEN), .ren1(dut.u_stream3.u_bank1.u_sram.A_REN),
        .wen1(dut.u_stream3.u_bank1.u_sram.A_WEN), .addr1(dut.u_stream3.u_bank1.u_sram.A_ADDR),
        .din1(dut.u_stream3.u_bank1.u_sram.A_DIN), .dout1(dut.u_stream3.u_bank1.u_sram.A_DOUT),
        .smp_valid(smp_valid[3]), .chip_valid(chip_valid[3]), .chip_finger(chip_finger[3])
    );

    // ring writes, spaced so that the crossing is idle again
    task ring_write;
        input [7:0] address;
        input [7:0] data;
        input integer spacing;
        integer index;
        begin
            for (index = 0; index < 3; index = index + 1) begin
                @(negedge ring_clk);
                ring_in_frame = 1'b1;
                ring_in_data = (index == 0) ? 8'h01 : (index == 1) ? address : data;
            end
            @(negedge ring_clk);
            ring_in_frame = 1'b0;
            ring_in_data = 8'd0;
            repeat (spacing) @(negedge ring_clk);
        end
    endtask

    // Delay of finger f: 64 + 16f samples, 4 more for an odd first word, so that
    // a = floor((x-5)/4) has the parity asked for.
    task assign_finger;
        input carrier;
        input [3:0] finger;
        input odd;
        begin
            ring_write(8'h09, 8'd16 + {finger, 2'b00} + {7'd0, odd}, 9);
            ring_write(8'h16, {1'b1, 2'b00, carrier, finger}, 17);
        end
    endtask

    integer finger;

    initial begin
        errors = 0;
        finish = 1'b0;
        lfsr = 32'hC0FF_EE01;
        cycle = -1000000;
        smp_valid = 4'd0;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        ring_in_frame = 1'b0;
        ring_in_data = 8'd0;
        if (!$value$plusargs("parity0=%h", parity0))
            parity0 = 8'h00;
        if (!$value$plusargs("parity1=%h", parity1))
            parity1 = 8'hFF;
        $display("probe: first-word parity %b on carrier 0 and %b on carrier 1 (finger 7 first)", parity0, parity1);

        // reset both domains before the first clock edge
        #1;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (10) @(negedge core_clk);
        core_rst_n = 1'b1;

        // stage a code record, then assign every finger of both carriers
        ring_write(8'h08, 8'h00, 9);
        ring_write(8'h0A, 8'h00, 9);
        ring_write(8'h0B, 8'h01, 9);
        ring_write(8'h0E, 8'hFF, 9);
        ring_write(8'h0F, 8'hFF, 9);
        ring_write(8'h10, 8'h03, 9);
        ring_write(8'h11, 8'h01, 9);
        for (finger = 0; finger < 8; finger = finger + 1) begin
            assign_finger(1'b0, finger, parity0[finger]);
            assign_finger(1'b1, finger, parity1[finger]);
        end
        $display("probe: 16 fingers assigned by cycle %0d", cycle);
        if (cycle > FIRST_GROUP_CYCLE - 48) begin
            errors = errors + 1;
            $display("probe: ERROR the assignments landed too late for frame 256");
        end

        wait (cycle >= FIRST_GROUP_CYCLE + 36 * FRAMES);
        @(negedge core_clk);
        finish = 1'b1;
        #1;
        @(negedge core_clk);
        $display("probe: done at cycle %0d with %0d errors in the bench", cycle, errors);
        $finish;
    end

endmodule

// Probe of one stream
module probe_stream (
    input wire        clk,
    input wire signed [31:0] cycle,
    input wire        binning,
    input wire        finish,
    input wire [1:0]  stream,
    input wire [7:0]  parity,
    input wire        group_valid,
    input wire [3:0]  group_finger,
    input wire        group_odd,
    input wire [7:0]  read_address0,
    input wire [7:0]  read_address1,
    input wire        men0,
    input wire        ren0,
    input wire        wen0,
    input wire [7:0]  addr0,
    input wire [63:0] din0,
    input wire [63:0] dout0,
    input wire        men1,
    input wire        ren1,
    input wire        wen1,
    input wire [7:0]  addr1,
    input wire [63:0] din1,
    input wire [63:0] dout1,
    input wire        smp_valid,
    input wire        chip_valid,
    input wire [3:0]  chip_finger
);

    integer errors;

    // group starts and prompt chips
    reg         expect_start;
    reg  [3:0]  expect_finger;
    reg  [7:0]  expect_address0;
    reg  [7:0]  expect_address1;
    integer     start_cycle [0:15];
    integer     read_count [0:15];
    integer     read_max [0:15];
    integer     read_min [0:15];

    // words: completion, write and the first read after it
    integer     complete_cycle [0:511];
    integer     complete_bin [0:511];
    reg  [63:0] written_data [0:511];
    reg         written [0:511];
    integer     bin_count [0:19];
    integer     bin_max [0:19];
    reg         beat_seen;
    reg         verify [0:1];
    reg  [63:0] verify_data [0:1];
    reg  [8:0]  verify_word [0:1];
    integer     verified;

    integer index;
    integer latency;
    integer window;
    integer phase;
    integer word;
    integer bank;

    initial begin
        errors = 0;
        verified = 0;
        expect_start = 1'b0;
        beat_seen = 1'b0;
        verify[0] = 1'b0;
        verify[1] = 1'b0;
        for (index = 0; index < 16; index = index + 1) begin
            start_cycle[index] = -1;
            read_count[index] = 0;
            read_max[index] = 0;
            read_min[index] = 1000;
        end
        for (index = 0; index < 512; index = index + 1) begin
            complete_cycle[index] = -1;
            written[index] = 1'b0;
        end
        for (index = 0; index < 20; index = index + 1) begin
            bin_count[index] = 0;
            bin_max[index] = 0;
        end
    end

    task error;
        input [8*64-1:0] text;
        input integer value;
        begin
            errors = errors + 1;
            if (errors <= 10)
                $display("probe: ERROR stream %0d cycle %0d: %0s %0d", stream, cycle, text, value);
        end
    endtask

    // write of one bank, then the check of the first read of that word after it
    task bank_access;
        input integer number;
        input men;
        input ren;
        input wen;
        input [7:0] address;
        input [63:0] din;
        input [63:0] dout;
        integer slot;
        begin
            if (verify[number]) begin
                verify[number] = 1'b0;
                if (dout !== verify_data[number])
                    error("first read after the write returned other data, word", verify_word[number]);
                else
                    verified = verified + 1;
            end
            slot = {address, number[0]};
            if (men && wen) begin
                if (complete_cycle[slot] < 0) begin
                    error("write of a word that has not completed, word", slot);
                end else begin
                    // A read presented in the next cycle is the first to return the word.
                    latency = cycle + 1 - complete_cycle[slot];
                    if (complete_bin[slot] >= 0) begin
                        bin_count[complete_bin[slot]] = bin_count[complete_bin[slot]] + 1;
                        if (latency > bin_max[complete_bin[slot]])
                            bin_max[complete_bin[slot]] = latency;
                    end
                    complete_cycle[slot] = -1;
                    written[slot] = 1'b1;
                    written_data[slot] = din;
                end
            end else if (men && ren && written[slot]) begin
                written[slot] = 1'b0;
                verify[number] = 1'b1;
                verify_data[number] = written_data[slot];
                verify_word[number] = slot;
            end
        end
    endtask

    always @(negedge clk) begin
        if (cycle >= 0 && !finish) begin

            // confirm the group start at the macro pins
            if (expect_start) begin
                expect_start = 1'b0;
                if (!(men0 === 1'b1 && ren0 === 1'b1 && addr0 === expect_address0 &&
                      men1 === 1'b1 && ren1 === 1'b1 && addr1 === expect_address1)) begin
                    error("macro pins do not hold the first read of finger", expect_finger);
                end else begin
                    if (start_cycle[expect_finger] >= 0)
                        error("no prompt chip for the previous group of finger", expect_finger);
                    start_cycle[expect_finger] = cycle;
                end
            end
            if (group_valid === 1'b1) begin
                expect_start = 1'b1;
                expect_finger = group_finger;
                expect_address0 = read_address0;
                expect_address1 = read_address1;
                if (group_odd !== parity[group_finger[2:0]])
                    error("first word of the group has the wrong parity, finger", group_finger);
            end

            // prompt chip at the top's east edge
            if (chip_valid === 1'b1) begin
                if (start_cycle[chip_finger] < 0) begin
                    error("prompt chip without a group start, finger", chip_finger);
                end else begin
                    latency = cycle - start_cycle[chip_finger];
                    start_cycle[chip_finger] = -1;
                    read_count[chip_finger] = read_count[chip_finger] + 1;
                    if (latency > read_max[chip_finger])
                        read_max[chip_finger] = latency;
                    if (latency < read_min[chip_finger])
                        read_min[chip_finger] = latency;
                end
            end

            // completion of a word: its second window's beat, or that window's end
            window = cycle / 9;
            phase = cycle % 9;
            if (phase == 0)
                beat_seen = 1'b0;
            if (window % 2 == 1) begin
                word = (window / 2) % 512;
                bank = word % 2;
                if (!beat_seen && (smp_valid === 1'b1 || phase == 8)) begin
                    if (complete_cycle[word] >= 0)
                        error("word was never written before its next completion, word", word);
                    complete_cycle[word] = cycle;
                    complete_bin[word] = binning ? 10 * bank + (smp_valid === 1'b1 ? phase : 9) : -1;
                end
            end
            if (smp_valid === 1'b1)
                beat_seen = 1'b1;

            // writes and reads at the macro pins
            bank_access(0, men0, ren0, wen0, addr0, din0, dout0);
            bank_access(1, men1, ren1, wen1, addr1, din1, dout1);
        end
    end

    // report
    always @(posedge finish) begin
        for (index = 0; index < 16; index = index + 1) begin
            if (start_cycle[index] >= 0 && cycle - start_cycle[index] > 40)
                error("group start never left the top, finger", index);
        end
        for (index = 0; index < 512; index = index + 1) begin
            if (complete_cycle[index] >= 0 && cycle - complete_cycle[index] > 40)
                error("completed word was never written, word", index);
        end
        for (index = 0; index < 16; index = index + 1) begin
            if (read_count[index] > 0)
                $display("READ stream %0d finger %0d groups %0d min %0d max %0d", stream, index, read_count[index], read_min[index], read_max[index]);
        end
        for (index = 0; index < 20; index = index + 1) begin
            $display("WRITE stream %0d parity %b bank %0d phase %0d words %0d max %0d",
                     stream, parity, index / 10, index % 10, bin_count[index], bin_max[index]);
        end
        $display("VERIFIED stream %0d first reads after a write %0d", stream, verified);
        $display("ERRORS stream %0d %0d", stream, errors);
    end

endmodule
