// Stream partition

`include "afc_params.vh"

module afc_stream #(
    parameter FINGERS = `AFC_FINGERS
) (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire [31:0] smp_data,
    input  wire        smp_valid,
    input  wire [15:0] rot_word,
    input  wire        tim_valid,
    input  wire [3:0]  tim_finger,
    input  wire [7:0]  tim_step,
    input  wire        cfg_valid,
    input  wire [6:0]  cfg_addr,
    input  wire [17:0] cfg_data,
    output reg  [9:0]  chip_i,
    output reg  [9:0]  chip_q,
    output reg  [3:0]  chip_finger,
    output reg         chip_valid,
    output wire        rep_valid,
    output wire [3:0]  rep_finger,
    output wire [15:0] rep_el,
    output wire [15:0] rep_energy,
    output wire [15:0] rep_cross,
    output reg         pstat_gap,
    output reg         pstat_drop,
    output reg         pstat_clamp,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // east-edge input registers
    reg [15:0] rot_east;
    reg        tim_east_valid;
    reg [3:0]  tim_east_finger;
    reg [7:0]  tim_east_step;
    reg        cfg_east_valid;
    reg [6:0]  cfg_east_addr;
    reg [17:0] cfg_east_data;

    // westward pipeline
    wire       rot_change;
    reg        rot_changed;
    reg [15:0] rot_west1;
    reg [15:0] rot_west2;
    reg        step_west_valid;
    reg [3:0]  step_west_finger;
    reg [7:0]  step_west_value;

    // points for the back end
    reg        point_valid;
    reg [1:0]  point_kind;
    reg [3:0]  point_finger;
    reg [9:0]  point_i;
    reg [9:0]  point_q;

    wire        window_start;
    wire        window_second;
    wire        pair_valid;
    wire [31:0] pair_data;
    wire        gap;
    wire        drop;

    wire signed [7:0] cosine_even;
    wire signed [7:0] sine_even;
    wire signed [7:0] cosine_odd;
    wire signed [7:0] sine_odd;

    wire        sample_valid;
    wire [31:0] sample_data;

    wire        fetch_valid;
    wire [3:0]  fetch_finger;
    wire [10:0] fetch_frame;
    wire        boundary;

    wire        group_valid;
    wire [3:0]  group_finger;
    wire        group_load;
    wire [16:0] group_position;
    wire        clamp;

    wire        read0;
    wire        read1;
    wire [7:0]  read_address0;
    wire [7:0]  read_address1;
    wire        align_valid;
    wire [1:0]  align_kind;
    wire        align_lower;
    wire [1:0]  align_shift;
    wire [3:0]  align_finger;
    wire [5:0]  align_mu;
    wire        event_valid;
    wire [3:0]  event_finger;
    wire        event_load;

    wire        bank0_read;
    wire        bank0_write;
    wire [7:0]  bank0_address;
    wire        bank1_read;
    wire        bank1_write;
    wire [7:0]  bank1_address;
    wire [63:0] write_data;
    wire [63:0] capture0;
    wire [63:0] capture1;

    wire        aligned_valid;
    wire [1:0]  aligned_kind;
    wire [3:0]  aligned_finger;
    wire [5:0]  aligned_mu;
    wire [63:0] aligned_samples;

    wire        result_valid;
    wire [1:0]  result_kind;
    wire [3:0]  result_finger;
    wire [9:0]  result_i;
    wire [9:0]  result_q;
    wire        result_prompt;

    // register the control inputs at the east edge
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_east <= 16'd0;
            rot_changed <= 1'b0;
            tim_east_valid <= 1'b0;
            step_west_valid <= 1'b0;
            cfg_east_valid <= 1'b0;
        end else begin
            rot_east <= rot_word;
            rot_changed <= rot_change;
            tim_east_valid <= tim_valid;
            step_west_valid <= tim_east_valid;
            cfg_east_valid <= cfg_valid;
        end
    end

    // Compare rot_east rather than rot_word, to keep the compare off the input
    // path. The gate then stays open a cycle longer for rot_west2.
    wire rot_clk;

    assign rot_change = (rot_east != rot_west1);

    afc_clock_gate u_rot_gate (
        .clk(core_clk),
        .enable(rot_change | rot_changed | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(rot_clk)
    );

    always @(posedge rot_clk or negedge rst_n) begin
        if (!rst_n) begin
            rot_west1 <= 16'd0;
            rot_west2 <= 16'd0;
        end else begin
            rot_west1 <= rot_east;
            rot_west2 <= rot_west1;
        end
    end

    // timing steps, read only with their valid
    wire step_clk;

    afc_clock_gate u_step_gate (
        .clk(core_clk),
        .enable(tim_valid | tim_east_valid),
        .test_enable(scan_en),
        .gated_clk(step_clk)
    );

    always @(posedge step_clk) begin
        tim_east_finger <= tim_finger;
        tim_east_step <= tim_step;
        step_west_finger <= tim_east_finger;
        step_west_value <= tim_east_step;
    end

    // configuration beats, read only with their valid
    wire cfg_clk;

    afc_clock_gate u_cfg_gate (
        .clk(core_clk),
        .enable(cfg_valid),
        .test_enable(scan_en),
        .gated_clk(cfg_clk)
    );

    always @(posedge cfg_clk) begin
        cfg_east_addr <= cfg_addr;
        cfg_east_data <= cfg_data;
    end

    // sample input, NCO and derotator
    afc_sample_input u_sample_input (
        .clk(core_clk),
        .rst_n(rst_n),
        .smp_data(smp_data),
        .smp_valid(smp_valid),
        .window_start(window_start),
        .window_second(window_second),
        .pair_valid(pair_valid),
        .pair_data(pair_data),
        .gap(gap),
        .drop(drop)
    );

    afc_nco u_nco (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .window_start(window_start),
        .window_second(window_second),
        .rotation(rot_west2),
        .cosine_even(cosine_even),
        .sine_even(sine_even),
        .cosine_odd(cosine_odd),
        .sine_odd(sine_odd)
    );

    afc_derotator u_derotator (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .pair_valid(pair_valid),
        .pair_data(pair_data),
        .cosine_even(cosine_even),
        .sine_even(sine_even),
        .cosine_odd(cosine_odd),
        .sine_odd(sine_odd),
        .sample_valid(sample_valid),
        .sample_data(sample_data)
    );

    // finger timing and read schedule
    afc_slot_scheduler #(
        .FINGERS(FINGERS)
    ) u_slot_scheduler (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .fetch_valid(fetch_valid),
        .fetch_finger(fetch_finger),
        .fetch_frame(fetch_frame),
        .boundary(boundary)
    );

    afc_finger_timing #(
        .FINGERS(FINGERS)
    ) u_finger_timing (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cfg_valid(cfg_east_valid),
        .cfg_addr(cfg_east_addr),
        .cfg_data(cfg_east_data),
        .step_valid(step_west_valid),
        .step_finger(step_west_finger),
        .step_value(step_west_value),
        .fetch_valid(fetch_valid),
        .fetch_finger(fetch_finger),
        .fetch_frame(fetch_frame),
        .boundary(boundary),
        .group_valid(group_valid),
        .group_finger(group_finger),
        .group_load(group_load),
        .group_position(group_position),
        .clamp(clamp)
    );

    afc_read_sequencer u_read_sequencer (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .group_valid(group_valid),
        .group_finger(group_finger),
        .group_load(group_load),
        .group_position(group_position),
        .read0(read0),
        .read1(read1),
        .read_address0(read_address0),
        .read_address1(read_address1),
        .align_valid(align_valid),
        .align_kind(align_kind),
        .align_lower(align_lower),
        .align_shift(align_shift),
        .align_finger(align_finger),
        .align_mu(align_mu),
        .event_valid(event_valid),
        .event_finger(event_finger),
        .event_load(event_load)
    );

    // history
    afc_history_write u_history_write (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .sample_valid(sample_valid),
        .sample_data(sample_data),
        .read0(read0),
        .read1(read1),
        .read_address0(read_address0),
        .read_address1(read_address1),
        .bank0_read(bank0_read),
        .bank0_write(bank0_write),
        .bank0_address(bank0_address),
        .bank1_read(bank1_read),
        .bank1_write(bank1_write),
        .bank1_address(bank1_address),
        .write_data(write_data)
    );

    afc_history_bank u_bank0 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .read(bank0_read),
        .write(bank0_write),
        .address(bank0_address),
        .write_data(write_data),
        .read_data(capture0)
    );

    afc_history_bank u_bank1 (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .read(bank1_read),
        .write(bank1_write),
        .address(bank1_address),
        .write_data(write_data),
        .read_data(capture1)
    );

    // interpolator
    afc_align u_align (
        .clk(core_clk),
        .rst_n(rst_n),
        .capture0(capture0),
        .capture1(capture1),
        .align_valid(align_valid),
        .align_kind(align_kind),
        .align_lower(align_lower),
        .align_shift(align_shift),
        .align_finger(align_finger),
        .align_mu(align_mu),
        .point_valid(aligned_valid),
        .point_kind(aligned_kind),
        .point_finger(aligned_finger),
        .point_mu(aligned_mu),
        .samples(aligned_samples)
    );

    afc_farrow u_farrow (
        .clk(core_clk),
        .rst_n(rst_n),
        .align_valid(aligned_valid),
        .align_kind(aligned_kind),
        .align_finger(aligned_finger),
        .align_mu(aligned_mu),
        .samples(aligned_samples),
        .result_valid(result_valid),
        .result_kind(result_kind),
        .result_finger(result_finger),
        .result_i(result_i),
        .result_q(result_q)
    );

    // points for the back end, early in t+8, prompt in t+9, late in t+10
    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            point_valid <= 1'b0;
        end else begin
            point_valid <= result_valid;
        end
    end

    always @(posedge core_clk) begin
        point_kind <= result_kind;
        point_finger <= result_finger;
        point_i <= result_i;
        point_q <= result_q;
    end

    afc_finger_backend #(
        .FINGERS(FINGERS)
    ) u_backend (
        .clk(core_clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cfg_valid(cfg_east_valid),
        .cfg_addr(cfg_east_addr),
        .cfg_data(cfg_east_data),
        .group_valid(event_valid),
        .group_finger(event_finger),
        .group_load(event_load),
        .point_valid(point_valid),
        .point_kind(point_kind),
        .point_finger(point_finger),
        .point_i(point_i),
        .point_q(point_q),
        .rep_valid(rep_valid),
        .rep_finger(rep_finger),
        .rep_el(rep_el),
        .rep_energy(rep_energy),
        .rep_cross(rep_cross)
    );

    // prompt chip and status pulses at the east edge
    assign result_prompt = result_valid & (result_kind == 2'd1);

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_valid <= 1'b0;
            pstat_gap <= 1'b0;
            pstat_drop <= 1'b0;
            pstat_clamp <= 1'b0;
        end else begin
            chip_valid <= result_prompt;
            pstat_gap <= gap;
            pstat_drop <= drop;
            pstat_clamp <= clamp;
        end
    end

    // Keep the chip gate open for the cycle after a chip, so that the data
    // returns to zero. Open it during reset too, so that the reset value loads
    // even where a simulator sees no reset edge (reset held from time zero).
    wire chip_clk;

    afc_clock_gate u_chip_gate (
        .clk(core_clk),
        .enable(result_prompt | chip_valid | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(chip_clk)
    );

    always @(posedge chip_clk or negedge rst_n) begin
        if (!rst_n) begin
            chip_finger <= 4'd0;
            chip_i <= 10'd0;
            chip_q <= 10'd0;
        end else begin
            chip_finger <= result_prompt ? result_finger : 4'd0;
            chip_i <= result_prompt ? result_i : 10'd0;
            chip_q <= result_prompt ? result_q : 10'd0;
        end
    end

    // Tie the scan outputs low. The chains are stitched after synthesis.
    assign scan_out = 8'd0;

endmodule
