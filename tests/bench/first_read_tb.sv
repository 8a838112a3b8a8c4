// First register access after each reset

`timescale 1ns/1ps

module first_read_tb;

  // Register addresses and commands
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CMD = 7'h02;
  localparam logic [6:0] ADDR_WINDOW = 7'h06;
  localparam logic [6:0] ADDR_GAIN = 7'h0A;
  localparam logic [15:0] CMD_SOFT_RESET = 16'h0002;
  localparam logic [15:0] GAIN_WRITTEN = 16'h0ACE;

  // Interface timing
  localparam real SMP_PERIOD_NS = 20.0;
  localparam real SPI_HALF_NS = 25.0;
  localparam real SPI_GAP_NS = 50.0;
  localparam real RESET_LOW_NS = 200.0;
  localparam real WATCHDOG_NS = 2.0e6;

  // The frame clear acts on the rise of rst_n while spi_cs_n is high, so the first frame starts
  // at least FIRST_FRAME_NS after the rise. A frame cut while rst_n is low leaves the bit counter
  // where a power-up could.
  localparam real FIRST_FRAME_NS = 10.0;
  localparam real RISE_OFFSETS_NS[4] = '{10.0, 20.0, 40.0, 80.0};
  localparam int LOW_CUT_BITS = 5;
  localparam real SOFT_GAPS_NS[3] = '{50.0, 60.0, 100.0};
  localparam int CUT_BITS[4] = '{1, 8, 12, 23};

  `include "pin_harness.svh"

  int sweeps = 6;
  bit finished = 1'b0;
  int error_count = 0;
  int checked = 0;
  logic [15:0] gain_reset;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) $display("ERROR %0.3f ns %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("first_read: %0d first frames checked, %0d errors", checked, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
    forever #1000;
  endtask

  // Read a register in a full frame and compare
  task automatic expect_read(input logic [6:0] address, input logic [15:0] want, input string label);
    logic [23:0] reply;
    spi_frame({1'b1, address, 16'h0}, reply);
    if (reply[15:0] !== want)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", label, address, reply[15:0], want));
  endtask

  // The first frame after a reset, then the other register in the next
  task automatic first_frame(input bit window_first, input logic [15:0] gain_want, input string label);
    if (window_first) begin
      expect_read(ADDR_WINDOW, 16'(sweeps), {label, ", WINDOW in the first frame"});
      expect_read(ADDR_GAIN, gain_want, {label, ", GAIN in the next frame"});
    end
    else begin
      expect_read(ADDR_GAIN, gain_want, {label, ", GAIN in the first frame"});
      expect_read(ADDR_WINDOW, 16'(sweeps), {label, ", WINDOW in the next frame"});
    end
    checked++;
  endtask

  // Drive a frame cut after some rising edges
  task automatic cut_frame(input logic [23:0] word, input int bits);
    real gap_ns;
    gap_ns = spi_cs_rise_ns + SPI_GAP_NS - $realtime;
    if (gap_ns > 0.0) #(gap_ns);
    spi_cs_n = 1'b0;
    spi_mosi = word[23];
    #(SPI_HALF_NS);
    for (int index = 0; index < bits; index++) begin
      spi_sck = 1'b1;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
      spi_mosi = word[22 - index];
      #(SPI_HALF_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise_ns = $realtime;
  endtask

  // Pulse rst_n with a frame cut inside the pulse, spi_cs_n high and spi_sck still for 50 ns
  // before the rise, and the first frame offset_ns after it
  task automatic reset_pulse(input real offset_ns);
    wait (spi_cs_n === 1'b1);
    #(SPI_GAP_NS);
    rst_n = 1'b0;
    cut_frame({1'b1, ADDR_WINDOW, 16'h0}, LOW_CUT_BITS);
    #(RESET_LOW_NS);
    rst_n = 1'b1;
    spi_cs_rise_ns = $realtime - SPI_GAP_NS + offset_ns;
  endtask

  // Run the test
  initial begin : main
    string text;
    if ($value$plusargs("period_ns=%s", text)) core_period_ns = text.atoreal();
    void'($value$plusargs("sweeps=%d", sweeps));
    gain_reset = 16'($rtoi(2.0 ** 31 / (sweeps * 65535.0) + 0.5));
    $display("first_read: core_clk %0.3f ns, %0d sweeps, reset GAIN %04h", core_period_ns, sweeps, gain_reset);

    // Power-up: rst_n low from the start, spi_cs_n high
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    spi_cs_rise_ns = $realtime;
    clocks_running = 1'b1;
    #(RESET_LOW_NS);
    rst_n = 1'b1;
    spi_cs_rise_ns = $realtime - SPI_GAP_NS + FIRST_FRAME_NS;
    first_frame(1'b1, gain_reset, "power-up rst_n");

    // rst_n after a GAIN write and a frame cut in the pulse, with the first frame at each offset
    foreach (RISE_OFFSETS_NS[index]) begin
      for (int order = 0; order < 2; order++) begin
        spi_write(ADDR_GAIN, GAIN_WRITTEN);
        reset_pulse(RISE_OFFSETS_NS[index]);
        first_frame(order == 0, gain_reset, $sformatf("rst_n, frame %0.1f ns after the rise", RISE_OFFSETS_NS[index]));
      end
    end

    // Outside the interface: the first frame at the instant of the rise, shown and not counted
    begin
      logic [23:0] reply;
      reset_pulse(0.0);
      spi_frame({1'b1, ADDR_WINDOW, 16'h0}, reply);
      $display("first_read: outside the interface: WINDOW in a frame at the instant of the rise reads %04h",
               reply[15:0]);
      expect_read(ADDR_WINDOW, 16'(sweeps), "the frame after that one");
    end

    // Soft reset, with the first frame at each gap after it; the register file keeps GAIN
    spi_write(ADDR_GAIN, GAIN_WRITTEN);
    foreach (SOFT_GAPS_NS[index]) begin
      for (int order = 0; order < 2; order++) begin
        spi_write(ADDR_CMD, CMD_SOFT_RESET);
        spi_cs_rise_ns = spi_cs_rise_ns - SPI_GAP_NS + SOFT_GAPS_NS[index];
        first_frame(order == 0, GAIN_WRITTEN, $sformatf("soft reset, frame %0.1f ns after it", SOFT_GAPS_NS[index]));
      end
    end

    // SPI frame reset: a write cut short, then the first full frame
    foreach (CUT_BITS[index]) begin
      for (int order = 0; order < 2; order++) begin
        cut_frame({1'b0, ADDR_GAIN, 16'h0BAD}, CUT_BITS[index]);
        first_frame(order == 0, GAIN_WRITTEN, $sformatf("frame cut after %0d bits", CUT_BITS[index]));
      end
    end

    expect_read(ADDR_ID, 16'h0D1C, "ID at the end");
    finish_run();
  end

endmodule
