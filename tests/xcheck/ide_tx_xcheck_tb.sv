`timescale 1ns/1ps

module ide_tx_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 40;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 1000;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst_n;
  reg ring_rst_n;

  wire        tl_ready;
  wire        dl_valid;
  wire        dl_sop;
  wire        dl_eop;
  wire [31:0] dl_data;
  wire [7:0]  ring_out_data;
  wire        ring_out_frame;
  wire [7:0]  scan_out;

  always #0.5 clk = ~clk;
  always #4.0 ring_clk = ~ring_clk;

  ide_tx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .tl_valid       (1'b0),
    .tl_sop         (1'b0),
    .tl_eop         (1'b0),
    .tl_data        (32'h0),
    .tl_stream      (3'd0),
    .tl_ready       (tl_ready),
    .dl_valid       (dl_valid),
    .dl_sop         (dl_sop),
    .dl_eop         (dl_eop),
    .dl_data        (dl_data),
    .dl_ready       (1'b1),
    .ring_in_data   (8'h00),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .scan_en        (1'b0),
    .scan_mode      (1'b0)
  );

  // resets
  // both resets start as X and fall just after time zero, so asynchronous clears see an edge
  initial begin
    #0.001 rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
  end

  initial begin
    #0.001 ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
  end

  // error counts and first failure times
  integer samples [0:10];
  integer errors [0:10];
  real    first_error [0:10];

  task automatic note(input integer index, input bit bad);
    samples[index] = samples[index] + 1;
    if (bad) begin
      if (errors[index] == 0) begin
        first_error[index] = $realtime;
      end
      errors[index] = errors[index] + 1;
    end
  endtask

  function automatic bit unknown1(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  function automatic bit unknown8(input logic [7:0] value);
    return (^value) === 1'bx;
  endfunction

  function automatic bit unknown32(input logic [31:0] value);
    return (^value) === 1'bx;
  endfunction

  initial begin
    for (int i = 0; i <= 10; i++) begin
      samples[i] = 0;
      errors[i] = 0;
      first_error[i] = 0.0;
    end
  end

  // core domain samples
  // outputs are sampled 0.1 ns ahead of each rising edge, where the neighbour takes them
  integer core_cycle = 0;
  integer core_after = 0;

  initial begin
    #0.4;
    forever begin
      if (rst_n !== 1'b1) begin
        note(0, tl_ready !== 1'b0);
        if (core_cycle >= 1) begin
          note(1, dl_valid !== 1'b0);
        end
      end else if (core_after < CHECK_CYCLES) begin
        note(3, unknown1(tl_ready));
        note(4, unknown1(dl_valid));
        note(5, unknown1(dl_sop));
        note(6, unknown1(dl_eop));
        note(7, dl_valid === 1'b1 && unknown32(dl_data));
        note(8, unknown8(scan_out));
        core_after = core_after + 1;
      end
      core_cycle = core_cycle + 1;
      #1.0;
    end
  end

  // ring domain samples
  initial begin
    #3.6;
    forever begin
      if (ring_rst_n !== 1'b1) begin
        note(2, ring_out_frame !== 1'b0);
      end else begin
        note(9, unknown1(ring_out_frame));
        note(10, unknown8(ring_out_data));
      end
      #8.0;
    end
  end

  // results
  task automatic report(input integer index, input string what);
    if (samples[index] == 0) begin
      $display("FAIL %s: never sampled", what);
    end else if (errors[index] == 0) begin
      $display("PASS %s: %0d samples", what, samples[index]);
    end else begin
      $display("FAIL %s: %0d of %0d samples, first at %.1f ns", what, errors[index], samples[index], first_error[index]);
    end
  endtask

  initial begin
    wait (core_after == CHECK_CYCLES);
    #0.1;
    report(0, "tl_ready low in rst_n");
    report(1, "dl_valid low in rst_n from its second cycle");
    report(2, "ring_out_frame low in ring_rst_n");
    report(3, "tl_ready known after reset");
    report(4, "dl_valid known after reset");
    report(5, "dl_sop known after reset");
    report(6, "dl_eop known after reset");
    report(7, "dl_data known while dl_valid");
    report(8, "scan_out known after reset");
    report(9, "ring_out_frame known after reset");
    report(10, "ring_out_data known after reset");
    $display("END");
    $finish(0);
  end

endmodule
