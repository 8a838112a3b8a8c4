// Operand holds of the taper and the FFT

`timescale 1ns/1ps

`define CORE puccoon_dic_tb.dut.u_core

module operand_hold_check #(
  parameter int SWEEPS = 6
);

  wire core_clk = `CORE.core_clk;

  // The taper reads win_x in the cycle after win_valid
  wire          win_valid = `CORE.win_valid;
  wire          win_sample = `CORE.win_sample;
  wire [255:0]  win_x = 256'(`CORE.win_x);

  logic [255:0] entry_x;
  logic         entry_open = 1'b0;
  logic         entry_sample;
  int           entries = 0;
  int           blank_entries = 0;
  int           violations = 0;

  initial begin
    #0;
    if ($bits(`CORE.win_x) != 32 * SWEEPS) begin
      violations++;
      $error("operand hold: the check is set for %0d sweeps, the design has %0d", SWEEPS, $bits(`CORE.win_x) / 32);
    end
  end

  // Compare at the falling edge, half a cycle from every register load
  always @(negedge core_clk) begin
    if (entry_open) begin
      entries++;
      if (!entry_sample) blank_entries++;
      if (win_x !== entry_x) begin
        violations++;
        $error("operand hold: win_x changed in the cycle after an entry, from %0h to %0h", entry_x, win_x);
      end
    end
    entry_open = win_valid === 1'b1;
    entry_sample = win_sample === 1'b1;
    entry_x = win_x;
  end

  // The FFT reads the im parts of sweeps 0, 2, 3, 4, 6 and 7 in the cycle after
  // taper_valid, and its own held re parts of pairs 2 and 3 in the cycle after
  // that, which needs taper_valid low in the second cycle
  int transform_entries = 0;

  if (SWEEPS == 8) begin : g_fft
    localparam int READ [6] = '{0, 2, 3, 4, 6, 7};

    wire         taper_valid = `CORE.taper_valid;
    wire [287:0] taper_t = `CORE.taper_t;

    logic [17:0] entry_im [6];
    logic [17:0] im [6];
    logic        transform_open = 1'b0;

    for (genvar index = 0; index < 6; index++) begin : g_read
      assign im[index] = taper_t[36*READ[index] +: 18];
    end

    always @(negedge core_clk) begin
      if (transform_open) begin
        transform_entries++;
        if (taper_valid !== 1'b0) begin
          violations++;
          $error("operand hold: taper_valid high in two consecutive cycles");
        end
        for (int index = 0; index < 6; index++) begin
          if (im[index] !== entry_im[index]) begin
            violations++;
            $error("operand hold: im part of taper sweep %0d changed in the cycle after taper_valid, from %0h to %0h",
                   READ[index], entry_im[index], im[index]);
          end
        end
      end
      transform_open = taper_valid === 1'b1;
      entry_im = im;
    end
  end

  // Report the counts, failing a run that checked nothing
  final begin
    if (entries == 0 || (SWEEPS == 8 && transform_entries == 0)) begin
      $error("operand hold: no entry checked");
    end
    if (SWEEPS == 8) begin
      $display("operand hold: %0d entries held at the taper, %0d without a sample, %0d at the FFT, %0d changes",
               entries, blank_entries, transform_entries, violations);
    end else begin
      $display("operand hold: %0d entries held at the taper, %0d without a sample, %0d changes",
               entries, blank_entries, violations);
    end
  end

endmodule
