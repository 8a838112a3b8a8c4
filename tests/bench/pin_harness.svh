// Pins, clocks and SPI frames of the pin-level benches

  // From the bench: SMP_PERIOD_NS, SPI_HALF_NS, SPI_GAP_NS, WATCHDOG_NS, fail() and finish_run()

  // Pins
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic spi_sck = 1'b0;
  logic rst_n = 1'b1;
  logic [15:0] smp_in_i = '0;
  logic [15:0] smp_in_q = '0;
  logic smp_in_valid = 1'b0;
  logic smp_in_sweep = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire smp_clk_out;
  wire [15:0] smp_out_i;
  wire [15:0] smp_out_q;
  wire smp_out_valid;
  wire smp_out_sweep;
  wire spi_miso;
  wire irq;

  puccoon_dic dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .smp_clk(smp_clk),
    .smp_in_i(smp_in_i),
    .smp_in_q(smp_in_q),
    .smp_in_valid(smp_in_valid),
    .smp_in_sweep(smp_in_sweep),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .smp_clk_out(smp_clk_out),
    .smp_out_i(smp_out_i),
    .smp_out_q(smp_out_q),
    .smp_out_valid(smp_out_valid),
    .smp_out_sweep(smp_out_sweep),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  real core_period_ns = 8.695;
  bit clocks_running = 1'b0;
  real spi_cs_rise_ns = -1.0e6;
  real spi_last_edge_ns = 0.0;

  // Generate the clocks
  // Keep core_clk edges 2 ps off the 5 ps grid of smp_clk and spi_sck, so that no two edges of
  // asynchronous clocks fall at one instant.
  initial begin : core_clock
    int period_ps;
    wait (clocks_running);
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    #0.002;
    forever begin
      core_clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      core_clk = 1'b0;
      #((period_ps - period_ps / 2) / 1000.0);
    end
  end

  initial begin : smp_clock
    wait (clocks_running);
    forever begin
      smp_clk = 1'b1;
      #(SMP_PERIOD_NS / 2.0);
      smp_clk = 1'b0;
      #(SMP_PERIOD_NS / 2.0);
    end
  end

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: no verdict after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // Drive one SPI frame in mode 0 and return what MISO shifted out
  task automatic spi_frame(input logic [23:0] word, output logic [23:0] reply);
    real gap_ns;
    reply = '0;
    gap_ns = spi_cs_rise_ns + SPI_GAP_NS - $realtime;
    if (gap_ns > 0.0) #(gap_ns);
    spi_cs_n = 1'b0;
    spi_mosi = word[23];
    #(SPI_HALF_NS);
    for (int index = 0; index < 24; index++) begin
      reply = {reply[22:0], spi_miso};
      spi_sck = 1'b1;
      if (index == 23) spi_last_edge_ns = $realtime;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
      if (index < 23) spi_mosi = word[22 - index];
      #(SPI_HALF_NS);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise_ns = $realtime;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [23:0] reply;
    spi_frame({1'b0, address, data}, reply);
  endtask
