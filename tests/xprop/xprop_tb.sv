// Control outputs known after reset

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam real SMP_PERIOD_NS = 20.0;
  localparam real SPI_HALF_NS = 25.0;

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] smp_in_i = '0;
  logic [15:0] smp_in_q = '0;
  logic smp_in_valid = 1'b0;
  logic smp_in_sweep = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire smp_clk_out;
  wire [15:0] smp_out_i;
  wire [15:0] smp_out_q;
  wire smp_out_valid;
  wire smp_out_sweep;
  wire spi_miso;
  wire irq;

  int errors = 0;
  int checks = 0;
  bit checking = 1'b0;

  puccoon_dic dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .smp_clk(smp_clk),
    .smp_in_i(smp_in_i),
    .smp_in_q(smp_in_q),
    .smp_in_valid(smp_in_valid),
    .smp_in_sweep(smp_in_sweep),
    .smp_clk_out(smp_clk_out),
    .smp_out_i(smp_out_i),
    .smp_out_q(smp_out_q),
    .smp_out_valid(smp_out_valid),
    .smp_out_sweep(smp_out_sweep),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0)
  );

  // Clocks
  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  initial begin
    #3.3;
    forever #(SMP_PERIOD_NS / 2.0) smp_clk = ~smp_clk;
  end

  // Check the control outputs and the zeroed data on every falling edge of smp_clk
  always @(negedge smp_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown({smp_out_valid, smp_out_sweep, irq, spi_miso, smp_clk_out})) begin
        errors++;
        if (errors <= 10)
          $display("xprop: at %0.1f ns a control output is unknown: valid %b sweep %b irq %b miso %b clk_out %b",
                   $realtime, smp_out_valid, smp_out_sweep, irq, spi_miso, smp_clk_out);
      end
      if (smp_out_valid === 1'b0 && $isunknown({smp_out_i, smp_out_q})) begin
        errors++;
        if (errors <= 10) $display("xprop: at %0.1f ns output data unknown while not valid", $realtime);
      end
    end
  end

  // Send one SPI frame, most significant bit first
  task automatic spi_frame(input logic [23:0] frame);
    spi_cs_n = 1'b0;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      spi_mosi = frame[bit_index];
      #SPI_HALF_NS spi_sck = 1'b1;
      #SPI_HALF_NS spi_sck = 1'b0;
    end
    #SPI_HALF_NS spi_cs_n = 1'b1;
    #(2 * SPI_HALF_NS);
  endtask

  initial begin
    // Hold reset from the start, then check from the second smp_clk edge on
    repeat (2) @(negedge smp_clk);
    checking = 1'b1;
    repeat (10) @(negedge smp_clk);
    rst_n = 1'b1;
    $display("xprop: reset released at %0.1f ns", $realtime);

    // Enable cancellation and the interrupt mask, then run two short sweeps
    repeat (20) @(negedge smp_clk);
    spi_frame({1'b0, 7'h03, 16'h001F});
    spi_frame({1'b0, 7'h01, 16'h0001});
    spi_frame({1'b1, 7'h04, 16'h0000});
    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int range_cell = 0; range_cell < 40; range_cell++) begin
        @(negedge smp_clk);
        smp_in_sweep = range_cell == 0;
        smp_in_valid = 1'b1;
        smp_in_i = 16'(range_cell * 97 + sweep);
        smp_in_q = 16'(range_cell * 31 - sweep);
      end
      @(negedge smp_clk);
      smp_in_valid = 1'b0;
      smp_in_sweep = 1'b0;
      repeat (30) @(negedge smp_clk);
    end

    // Reset again in the middle of traffic
    smp_in_valid = 1'b1;
    smp_in_sweep = 1'b1;
    @(negedge smp_clk);
    smp_in_sweep = 1'b0;
    repeat (5) @(negedge smp_clk);
    rst_n = 1'b0;
    repeat (5) @(negedge smp_clk);
    rst_n = 1'b1;
    smp_in_valid = 1'b0;
    repeat (100) @(negedge smp_clk);

    $display("xprop: %0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 300) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end

endmodule
