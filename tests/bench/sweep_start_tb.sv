// Detector sums after a sweep start of its own

`timescale 1ns/1ps

module sweep_start_tb;

  // Register addresses and commands
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_CMD = 7'h02;
  localparam logic [6:0] ADDR_LENGTH = 7'h08;
  localparam logic [6:0] ADDR_CNT_FLAGGED = 7'h25;
  localparam logic [15:0] CMD_COMMIT = 16'h0001;

  // Traffic
  // Every sweep starts on a line of its own after a last cell at a high level, so the detector sees
  // that cell's bins again at the sweep start. Its running sums of the new sweep must still start
  // from zero, or bin 0 of a spike over a zero background no longer rises and the spike is rebuilt
  // from bin 0 instead of leaving as zero.
  localparam int CELLS = 48;
  localparam int SWEEPS_SENT = 14;

  // Send the first spike after the mask has let go at 6, 7 and 8 sweeps
  localparam int FIRST_SPIKE_SWEEP = 8;
  localparam logic [15:0] LAST_CELL_I = 16'd20000;
  localparam logic [15:0] SPIKE_I = 16'h2000;
  localparam logic [15:0] SPIKE_Q = 16'hF000;

  // Interface timing
  localparam real SMP_PERIOD_NS = 20.0;
  localparam real SPI_HALF_NS = 25.0;
  localparam real SPI_GAP_NS = 50.0;
  localparam real RESET_QUIET_NS = 50.0;
  localparam int RESET_SWEEP_EDGE = 15;
  localparam int DRAIN_CYCLES = 200;
  localparam real WATCHDOG_NS = 200000.0;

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
  bit monitor_on = 1'b0;
  bit finished = 1'b0;
  int error_count = 0;
  real spi_cs_rise_ns = -1.0e6;

  // Lines to drive and entries to expect: [33] sweep, [32] valid, [31:0] I and Q
  logic [33:0] lines[$];
  logic [33:0] expected[$];
  int expected_pos = 0;
  int spikes_sent = 0;
  int spikes_seen = 0;

  // Entries of the spikes, which must leave as zero
  bit spike_entry[int];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 10) $display("ERROR %0.3f ns %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("sweep_start: %0d of %0d entries out, %0d spikes cancelled, %0d errors", expected_pos,
             expected.size(), spikes_seen, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
    forever #1000;
  endtask

  function automatic string describe(logic [33:0] entry);
    return $sformatf("sweep %0d valid %0d I %0d Q %0d", entry[33], entry[32], $signed(entry[31:16]),
                     $signed(entry[15:0]));
  endfunction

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

  // Drive one line at each falling edge of smp_clk
  always @(negedge smp_clk) begin
    logic [33:0] line;
    line = lines.size() > 0 ? lines.pop_front() : 34'h0;
    {smp_in_sweep, smp_in_valid, smp_in_i, smp_in_q} = line;
  end

  // Compare every output entry in order
  always @(posedge smp_clk_out) begin
    logic [33:0] seen;
    seen = {smp_out_sweep, smp_out_valid, smp_out_i, smp_out_q};
    if (monitor_on && (smp_out_sweep === 1'b1 || smp_out_valid === 1'b1)) begin
      if (expected_pos >= expected.size()) fail($sformatf("extra entry %s", describe(seen)));
      else begin
        if (seen !== expected[expected_pos])
          fail($sformatf("entry %0d: expected %s, seen %s", expected_pos, describe(expected[expected_pos]),
                         describe(seen)));
        else if (spike_entry.exists(expected_pos))
          spikes_seen++;
        expected_pos++;
      end
    end
  end

  // Queue a line, and the entry that must leave for it
  function automatic void push_line(bit sweep, bit valid, logic [15:0] i, logic [15:0] q, bit cancelled);
    lines.push_back({sweep, valid, i, q});
    if (cancelled) spike_entry[expected.size()] = 1'b1;
    expected.push_back({sweep, valid, valid && !cancelled ? {i, q} : 32'h0});
  endfunction

  // Queue a sweep: its start alone, zeros, a spike, and the last cell at a high level
  function automatic void push_sweep(int spike_cell);
    push_line(1'b1, 1'b0, 16'h0, 16'h0, 1'b0);
    for (int index = 0; index < CELLS; index++) begin
      if (index == spike_cell) push_line(1'b0, 1'b1, SPIKE_I, SPIKE_Q, 1'b1);
      else if (index == CELLS - 1) push_line(1'b0, 1'b1, LAST_CELL_I, 16'h0, 1'b0);
      else push_line(1'b0, 1'b1, 16'h0, 16'h0, 1'b0);
    end
  endfunction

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

  task automatic expect_read(input logic [6:0] address, input logic [15:0] want, input string label);
    logic [23:0] reply;
    spi_frame({1'b1, address, 16'h0}, reply);
    if (reply[15:0] !== want)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", label, address, reply[15:0], want));
  endtask

  // Run the test
  initial begin : main
    string text;
    int waited;
    if ($value$plusargs("period_ns=%s", text)) core_period_ns = text.atoreal();
    $display("sweep_start: core_clk %0.3f ns, smp_clk %0.3f ns", core_period_ns, SMP_PERIOD_NS);

    // Give rst_n and the SPI frame reset an edge, so that both act from any start state
    #1;
    rst_n = 1'b0;
    #1;
    spi_cs_n = 1'b1;
    spi_cs_rise_ns = $realtime;
    clocks_running = 1'b1;
    repeat (8) @(negedge smp_clk);
    monitor_on = 1'b1;
    #(RESET_QUIET_NS);
    rst_n = 1'b1;
    repeat (RESET_SWEEP_EDGE) @(negedge smp_clk);

    $display("sweep_start: cancellation on, %0d cells per sweep", CELLS);
    spi_write(ADDR_CTRL, 16'h0001);
    spi_write(ADDR_LENGTH, 16'(CELLS));
    spi_write(ADDR_CMD, CMD_COMMIT);

    // Space the spikes by more than the eight cells of the running sums, so that each meets only zeros
    $display("sweep_start: %0d sweeps, each started alone, spikes from sweep %0d on", SWEEPS_SENT,
             FIRST_SPIKE_SWEEP);
    @(posedge smp_clk);
    #1;
    for (int sweep = 0; sweep < SWEEPS_SENT; sweep++) begin
      if (sweep >= FIRST_SPIKE_SWEEP && sweep % 2 == 0) begin
        push_sweep(10 + 10 * spikes_sent);
        spikes_sent++;
      end
      else push_sweep(-1);
    end

    // Close the last sweep, then wait for every entry
    push_line(1'b1, 1'b0, 16'h0, 16'h0, 1'b0);
    wait (lines.size() == 0);
    waited = 0;
    while (expected_pos < expected.size() && waited < DRAIN_CYCLES) begin
      @(negedge smp_clk);
      waited++;
    end
    if (expected_pos < expected.size())
      fail($sformatf("%0d entries never left, first %s", expected.size() - expected_pos,
                     describe(expected[expected_pos])));
    repeat (20) @(negedge smp_clk);

    $display("sweep_start: %0d spikes sent, reading CNT_FLAGGED", spikes_sent);
    expect_read(ADDR_CNT_FLAGGED, 16'(spikes_sent), "every spike cancelled");
    if (spikes_seen != spikes_sent) fail($sformatf("%0d of %0d spikes left as zero", spikes_seen, spikes_sent));
    finish_run();
  end

endmodule
