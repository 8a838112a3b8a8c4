// Detector inputs held for the second cycle

`timescale 1ns/1ps

`define DETECTOR puccoon_dic_tb.dut.u_core.u_detector

module bins_hold_check;

  // Widen the ports to the eight-sweep size, so one module serves 6, 7 and 8 sweeps
  wire          clk = `DETECTOR.clk;
  wire          raw_valid = `DETECTOR.raw_valid;
  wire          in_valid = `DETECTOR.in_valid;
  wire [255:0]  raw_x = 256'(`DETECTOR.raw_x);
  wire [287:0]  in_bins = 288'(`DETECTOR.in_bins);

  // Select the odd bins, which the detector reads in the cycle after in_valid
  logic [287:0] odd_mask;

  initial begin
    odd_mask = '0;
    for (int k = 1; k < 8; k += 2) begin
      odd_mask[36*k +: 36] = '1;
    end
  end

  logic [255:0] raw_first;
  logic [287:0] bins_first;
  bit raw_second = 1'b0;
  bit bins_second = 1'b0;
  int raw_entries = 0;
  int bin_entries = 0;
  int violations = 0;

  // Compare the second cycle of each entry with its first
  always @(posedge clk) begin
    if (raw_second) begin
      raw_entries++;
      if (raw_valid === 1'b1) begin
        violations++;
        $display("ERROR: bins hold: raw_valid high in two consecutive cycles at %0t", $time);
      end
      if (raw_x !== raw_first) begin
        violations++;
        $display("ERROR: bins hold: raw_x changed from %h to %h in the cycle after raw_valid, at %0t",
                 raw_first, raw_x, $time);
      end
    end
    if (bins_second) begin
      bin_entries++;
      if (in_valid === 1'b1) begin
        violations++;
        $display("ERROR: bins hold: in_valid high in two consecutive cycles at %0t", $time);
      end
      if ((in_bins & odd_mask) !== (bins_first & odd_mask)) begin
        violations++;
        $display("ERROR: bins hold: odd bins of in_bins changed from %h to %h in the cycle after in_valid, at %0t",
                 bins_first & odd_mask, in_bins & odd_mask, $time);
      end
    end
    raw_second = raw_valid === 1'b1;
    bins_second = in_valid === 1'b1;
    raw_first = raw_x;
    bins_first = in_bins;
  end

  // Report the counts and fail a run that checked nothing
  final begin
    $display("bins hold: %0d raw entries and %0d bin entries held, %0d violations, SWEEPS=%0d",
             raw_entries, bin_entries, violations, $bits(`DETECTOR.raw_x) / 32);
    if (violations != 0) begin
      $display("ERROR: bins hold: %0d violations", violations);
    end
    if (raw_entries == 0 || bin_entries == 0) begin
      $display("ERROR: bins hold: no entry checked");
    end
  end

endmodule
