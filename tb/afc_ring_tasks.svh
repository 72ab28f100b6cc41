// Ring access tasks

// Drive one frame and collect what the node passes on. Bytes go out on the
// falling edge of ring_clk and the node's output for a byte is taken at the
// next falling edge, which checks the one-cycle latency. The task returns
// with the line idle for one cycle, so frames sent back to back have a
// single idle cycle between them.
task automatic ring_frame(input integer length, input [7:0] byte0, input [7:0] byte1, input [7:0] byte2,
                          output [7:0] out0, output [7:0] out1, output [7:0] out2);
  integer index;
  reg [7:0] sent;
  reg [7:0] previous;
  out0 = 8'h00;
  out1 = 8'h00;
  out2 = 8'h00;
  previous = 8'h00;

  for (index = 0; index <= length; index = index + 1) begin
    @(negedge ring_clk);

    // check the line state passed on from the previous cycle
    if (index == 0) begin
      if (ring_out_frame !== ring_in_frame) begin
        $display("ERROR %0t ring: ring_out_frame %b before frame start, expected %b", $time, ring_out_frame, ring_in_frame);
        errors = errors + 1;
      end
    end else begin
      if (ring_out_frame !== 1'b1) begin
        $display("ERROR %0t ring: ring_out_frame %b for byte %0d, expected 1", $time, ring_out_frame, index - 1);
        errors = errors + 1;
      end
      if (index == 1)
        out0 = ring_out_data;
      else if (index == 2)
        out1 = ring_out_data;
      else if (index == 3)
        out2 = ring_out_data;
      else if (ring_out_data !== previous) begin
        $display("ERROR %0t ring: byte %0d came back %h, sent %h", $time, index - 1, ring_out_data, previous);
        errors = errors + 1;
      end
    end

    // present the next byte or end the frame
    if (index < length) begin
      if (index == 0)
        sent = byte0;
      else if (index == 1)
        sent = byte1;
      else if (index == 2)
        sent = byte2;
      else
        sent = {index[3:0], ~index[3:0]};
      ring_in_frame = 1'b1;
      ring_in_data = sent;
      previous = sent;
    end else begin
      ring_in_frame = 1'b0;
      ring_in_data = 8'h00;
    end
  end
endtask

// Check the header and address of a returned frame
task automatic ring_check_header(input [3:0] hop, input [7:0] byte0, input [7:0] address,
                                 input [7:0] out0, input [7:0] out1);
  reg [7:0] expected;
  if (hop == 4'd0)
    expected = byte0 | 8'h02;
  else
    expected = {hop - 4'd1, byte0[3:0]};
  if (out0 !== expected) begin
    $display("ERROR %0t ring: header came back %h, expected %h (hop %0d, address %h)", $time, out0, expected, hop, address);
    errors = errors + 1;
  end
  if (out1 !== address) begin
    $display("ERROR %0t ring: address byte came back %h, expected %h", $time, out1, address);
    errors = errors + 1;
  end
endtask

task automatic ring_write(input [3:0] hop, input [7:0] address, input [7:0] data);
  reg [7:0] byte0;
  reg [7:0] out0;
  reg [7:0] out1;
  reg [7:0] out2;
  byte0 = {hop, 2'b00, 1'b0, 1'b1};
  ring_frame(3, byte0, address, data, out0, out1, out2);
  ring_check_header(hop, byte0, address, out0, out1);
  if (out2 !== data) begin
    $display("ERROR %0t ring: write data came back %h, sent %h (address %h)", $time, out2, data, address);
    errors = errors + 1;
  end

  // keep writes apart so that the crossing is idle again
  repeat (8) @(negedge ring_clk);
endtask

task automatic ring_read(input [3:0] hop, input [7:0] address, output [7:0] data);
  reg [7:0] byte0;
  reg [7:0] out0;
  reg [7:0] out1;
  reg [7:0] out2;
  byte0 = {hop, 2'b00, 1'b0, 1'b0};
  ring_frame(3, byte0, address, 8'h00, out0, out1, out2);
  ring_check_header(hop, byte0, address, out0, out1);
  data = out2;
  repeat (8) @(negedge ring_clk);
endtask
