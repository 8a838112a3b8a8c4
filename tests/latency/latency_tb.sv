// Core latency check

`timescale 1ns/1ps

module latency_tb;

  localparam real CORE_PERIOD_NS = 8.695;
  localparam real SPI_HALF_NS = 25.0;

  // Core pins
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [15:0] smp_in_i = '0;
  logic [15:0] smp_in_q = '0;
  logic smp_in_valid = 1'b0;
  logic smp_in_sweep = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  wire smp_clk_out;
  wire [15:0] smp_out_i;
  wire [15:0] smp_out_q;
  wire smp_out_valid;
  wire smp_out_sweep;
  wire spi_miso;
  wire irq;

  puccoon_dic_core dut (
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

  // Run settings
  int latency = 24;
  int seed = 1;
  real smp_period_ns = 20.0;
  bit smp_running = 1'b1;
  bit compare_data = 1'b0;
  int errors = 0;

  // Generate the clocks, with core_clk edges kept off the 5 ps grid of the other edges
  initial begin : core_clock
    #3.002;
    forever begin
      core_clk = 1'b1;
      #4.347;
      core_clk = 1'b0;
      #4.348;
    end
  end

  initial begin : smp_clock
    #5;
    forever begin
      if (!smp_running) wait (smp_running);
      smp_clk = 1'b1;
      #(smp_period_ns / 2.0);
      smp_clk = 1'b0;
      #(smp_period_ns / 2.0);
    end
  end

  // Record reads and writes at the core's handshakes
  longint core_edge = 0;
  longint read_edges[$];
  logic [33:0] read_entries[$];
  bit entry_pending = 1'b0;
  int reads = 0;
  int writes = 0;

  always @(posedge core_clk) begin
    core_edge++;
    if (entry_pending) read_entries.push_back(dut.fifo_rd_data);
    entry_pending = 1'b0;
    if (dut.fifo_rd_en === 1'b1) begin
      read_edges.push_back(core_edge);
      entry_pending = 1'b1;
      reads++;
    end
    if (dut.null_valid === 1'b1) check_write(dut.null_entry);
  end

  // Count input FIFO overflows, to show that the full state was reached
  int drops = 0;
  logic [3:0] drop_code = '0;

  always @(posedge core_clk) begin
    if (dut.drop_gray !== drop_code) drops++;
    drop_code = dut.drop_gray;
  end

  function automatic void report(string message);
    errors++;
    if (errors <= 10) $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void check_write(logic [33:0] written);
    longint read_edge;
    logic [33:0] read_entry;
    writes++;
    if (read_edges.size() == 0 || read_entries.size() == 0) begin
      report($sformatf("output FIFO write at core edge %0d with no entry read before it", core_edge));
      return;
    end
    read_edge = read_edges.pop_front();
    read_entry = read_entries.pop_front();
    if (core_edge - read_edge != latency)
      report($sformatf("entry %0d read at core edge %0d written at %0d: %0d cycles, expected %0d",
                       writes, read_edge, core_edge, core_edge - read_edge, latency));
    if (written[33:32] !== read_entry[33:32])
      report($sformatf("entry %0d: sweep and valid %b written, %b read", writes, written[33:32], read_entry[33:32]));
    if (compare_data && read_entry[32] && written[31:0] !== read_entry[31:0])
      report($sformatf("entry %0d: pass-through data %08h written, %08h read", writes, written[31:0], read_entry[31:0]));
  endfunction

  // Write a register
  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [23:0] word;
    word = {1'b0, address, data};
    #(2 * SPI_HALF_NS);
    spi_cs_n = 1'b0;
    for (int index = 23; index >= 0; index--) begin
      spi_mosi = word[index];
      #(SPI_HALF_NS);
      spi_sck = 1'b1;
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
    spi_cs_n = 1'b1;
    #(2 * SPI_HALF_NS);
  endtask

  task automatic configure(input bit enable, input int length);
    spi_write(7'h01, {15'd0, enable});
    spi_write(7'h08, 16'(length));
    spi_write(7'h02, 16'h0001);
  endtask

  // Drive sample lines
  task automatic drive(input bit sweep, input bit valid, input logic [15:0] i, input logic [15:0] q);
    @(negedge smp_clk);
    smp_in_sweep = sweep;
    smp_in_valid = valid;
    smp_in_i = i;
    smp_in_q = q;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive(1'b0, 1'b0, 16'($urandom), 16'($urandom));
  endtask

  // Drive one sweep: a start with or without cell 0, then cells with gaps of the given chance.
  task automatic sweep(input int cells, input int gap_percent, input bit spikes);
    logic [15:0] i;
    logic [15:0] q;
    bit first_cell;
    first_cell = cells > 0 && $urandom_range(0, 3) != 0;
    drive(1'b1, first_cell, 16'($urandom_range(0, 400)), 16'($urandom_range(0, 400)));
    for (int index = first_cell ? 1 : 0; index < cells; index++) begin
      while ($urandom_range(0, 99) < gap_percent) drive(1'b0, 1'b0, 16'($urandom), 16'($urandom));
      i = 16'($signed($urandom_range(0, 800)) - 400);
      q = 16'($signed($urandom_range(0, 800)) - 400);
      if (spikes && $urandom_range(0, 40) == 0) begin
        i = 16'($urandom);
        q = 16'($urandom);
      end
      drive(1'b0, 1'b1, i, q);
    end
  endtask

  task automatic drain();
    idle(60);
  endtask

  // Run the phases
  initial begin : main
    void'($value$plusargs("latency=%d", latency));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("latency: expecting %0d core cycles from input FIFO read to output FIFO write", latency);

    #1 rst_n = 1'b0;
    #1 spi_cs_n = 1'b1;
    #200 rst_n = 1'b1;
    #200;

    $display("latency: pass-through, random gaps, short, long and blank sweeps");
    configure(1'b0, 64);
    compare_data = 1'b1;
    repeat (12) begin
      sweep($urandom_range(0, 3) == 0 ? 0 : $urandom_range(1, 110), $urandom_range(0, 60), 1'b0);
    end
    drain();
    compare_data = 1'b0;

    $display("latency: cancellation on, full and gapless sweeps with hits");
    configure(1'b1, 64);
    repeat (12) sweep(64, 0, 1'b1);
    repeat (6) sweep(64, 20, 1'b1);
    drain();

    $display("latency: length changes");
    configure(1'b1, 16);
    repeat (10) sweep($urandom_range(8, 30), 10, 1'b1);
    configure(1'b1, 1024);
    repeat (2) sweep(1100, 0, 1'b1);
    sweep(0, 0, 1'b0);
    configure(1'b1, 40);
    repeat (10) sweep(40, 5, 1'b1);
    drain();

    $display("latency: input faster than the core, the input FIFO full");
    smp_period_ns = 11.0;
    repeat (3) sweep(64, 0, 1'b1);
    repeat (3) sweep(64, 10, 1'b1);
    drain();
    $display("latency: %0d drop counts seen", drops);
    if (drops == 0) report("the input FIFO never overflowed in the fast phase");

    $display("latency: smp_clk at twice the core period");
    smp_period_ns = 2.0 * CORE_PERIOD_NS;
    repeat (10) sweep(40, 0, 1'b1);
    drain();

    $display("latency: smp_clk stopped with entries in the pipeline");
    smp_period_ns = 20.0;
    repeat (3) sweep(40, 0, 1'b1);
    smp_running = 1'b0;
    #3000;
    smp_running = 1'b1;
    repeat (3) sweep(40, 30, 1'b1);
    drain();

    if (read_edges.size() != 0)
      report($sformatf("%0d entries read from the input FIFO were never written to the output FIFO", read_edges.size()));
    if (writes < 1000) report($sformatf("only %0d entries checked", writes));
    $display("latency: %0d entries read, %0d written, %0d errors", reads, writes, errors);
    if (errors != 0) begin
      $display("LATENCY FAIL");
      $error("latency check failed");
    end
    else $display("LATENCY PASS");
    $finish;
  end

  // Stop a hung run
  initial begin : watchdog
    #5000000;
    $display("LATENCY FAIL");
    $error("watchdog: no verdict after 5 ms");
    $finish;
  end

endmodule
