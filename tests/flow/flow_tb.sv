// Pin comparison with release 1.0

`timescale 1ns/1ps

module flow_tb #(
  parameter int SWEEPS = 6
);

  localparam real CORE_PERIOD_NS = 8.695;
  localparam real SPI_HALF_NS = 25.0;
  localparam int SHOWN = 10;
  localparam int LENGTH = 96;

  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_CMD = 7'h02;
  localparam logic [6:0] ADDR_IRQ_MASK = 7'h03;
  localparam logic [6:0] ADDR_STATUS = 7'h04;
  localparam logic [6:0] ADDR_LENGTH = 7'h08;
  localparam logic [6:0] ADDR_GAIN = 7'h0A;
  localparam logic [6:0] ADDR_CNT_SWEEP = 7'h20;
  localparam logic [6:0] ADDR_CNT_DROP = 7'h21;
  localparam logic [6:0] ADDR_CNT_SHORT = 7'h22;
  localparam logic [6:0] ADDR_CNT_LONG = 7'h24;
  localparam logic [6:0] ADDR_CNT_FLAGGED = 7'h25;

  // Reset GAIN of each chip. The chip's gives unity at its window with the flat taper,
  // 2^31 / (SWEEPS * 0xFFFF) to the nearest, and release 1.0's is 0x1000 at any window.
  localparam longint UNITY_SCALE = 64'd1 << 31;
  localparam logic [15:0] NEW_GAIN_RESET = 16'((UNITY_SCALE + SWEEPS * 65535 / 2) / (SWEEPS * 65535));
  localparam logic [15:0] REF_GAIN_RESET = 16'h1000;

  // Pins, driven alike into both chips
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [15:0] smp_in_i = '0;
  logic [15:0] smp_in_q = '0;
  logic smp_in_valid = 1'b0;
  logic smp_in_sweep = 1'b0;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;

  wire        new_clk_out, ref_clk_out;
  wire [15:0] new_out_i, ref_out_i;
  wire [15:0] new_out_q, ref_out_q;
  wire        new_out_valid, ref_out_valid;
  wire        new_out_sweep, ref_out_sweep;
  wire        new_miso, ref_miso;
  wire        new_irq, ref_irq;

  puccoon_dic #(.SWEEPS(SWEEPS)) dut (
    .core_clk(core_clk), .rst_n(rst_n), .smp_clk(smp_clk),
    .smp_in_i(smp_in_i), .smp_in_q(smp_in_q), .smp_in_valid(smp_in_valid), .smp_in_sweep(smp_in_sweep),
    .smp_clk_out(new_clk_out), .smp_out_i(new_out_i), .smp_out_q(new_out_q),
    .smp_out_valid(new_out_valid), .smp_out_sweep(new_out_sweep),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(new_miso),
    .irq(new_irq), .test_mode(1'b0), .scan_en(1'b0)
  );

  release_puccoon_dic #(.SWEEPS(SWEEPS)) reference (
    .core_clk(core_clk), .rst_n(rst_n), .smp_clk(smp_clk),
    .smp_in_i(smp_in_i), .smp_in_q(smp_in_q), .smp_in_valid(smp_in_valid), .smp_in_sweep(smp_in_sweep),
    .smp_clk_out(ref_clk_out), .smp_out_i(ref_out_i), .smp_out_q(ref_out_q),
    .smp_out_valid(ref_out_valid), .smp_out_sweep(ref_out_sweep),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(ref_miso),
    .irq(ref_irq), .test_mode(1'b0), .scan_en(1'b0)
  );

  // Run settings
  string case_name = "";
  int seed = 1;
  real smp_period_ns = 20.0;
  real smp_phase_ns = 0.0;
  int stop_cell = 47;
  bit smp_running = 1'b1;
  int sweeps_sent = 0;
  int cells_sent = 0;

  // Generate the clocks, with core_clk edges kept off the grid of the smp_clk edges
  initial begin : core_clock
    #3.002;
    forever begin
      core_clk = 1'b1;
      #4.347;
      core_clk = 1'b0;
      #4.348;
    end
  end

  real smp_edge_ns = -1.0;

  initial begin : smp_clock
    #(5.0 + smp_phase_ns);
    forever begin
      if (!smp_running) wait (smp_running);
      smp_clk = 1'b1;
      smp_edge_ns = $realtime;
      #(smp_period_ns / 2.0);
      smp_clk = 1'b0;
      smp_edge_ns = $realtime;
      #(smp_period_ns / 2.0);
    end
  end

  // Compare the pins at the clock edges, before either chip has moved
  int differences = 0;
  int samples = 0;
  int entries = 0;
  int field_differences [string];
  bit gain_frame = 1'b0;
  bit drop_frame = 1'b0;
  bit soft_reset_sent = 1'b0;

  function automatic void differ(string field, logic [15:0] new_value, logic [15:0] ref_value, string edge_name);
    differences++;
    if (!field_differences.exists(field)) field_differences[field] = 0;
    field_differences[field]++;
    if (differences <= SHOWN)
      $display("DIFF %0.3f ns at %s: %s is %0h, release 1.0 has %0h", $realtime, edge_name, field, new_value, ref_value);
  endfunction

  function automatic void compare(string edge_name, bit with_clock);
    if (new_out_i !== ref_out_i) differ("smp_out_i", new_out_i, ref_out_i, edge_name);
    if (new_out_q !== ref_out_q) differ("smp_out_q", new_out_q, ref_out_q, edge_name);
    if (new_out_valid !== ref_out_valid) differ("smp_out_valid", 16'(new_out_valid), 16'(ref_out_valid), edge_name);
    if (new_out_sweep !== ref_out_sweep) differ("smp_out_sweep", 16'(new_out_sweep), 16'(ref_out_sweep), edge_name);
    if (new_miso !== ref_miso && !gain_frame && !drop_frame) differ("spi_miso", 16'(new_miso), 16'(ref_miso), edge_name);
    if (new_irq !== ref_irq) differ("irq", 16'(new_irq), 16'(ref_irq), edge_name);
    if (with_clock && new_clk_out !== ref_clk_out) differ("smp_clk_out", 16'(new_clk_out), 16'(ref_clk_out), edge_name);
  endfunction

  // Count the output cycles at the edge that the board captures them with
  always @(posedge smp_clk) begin
    compare("smp_clk", 1'b0);
    if (new_out_valid === 1'b1 && ref_out_valid === 1'b1) samples++;
    if (new_out_valid === 1'b1 || new_out_sweep === 1'b1) entries++;
  end

  always @(posedge core_clk) compare("core_clk", $realtime != smp_edge_ns);
  always @(negedge core_clk) compare("core_clk fall", $realtime != smp_edge_ns);
  always @(posedge spi_sck) compare("spi_sck", 1'b0);

  // Watch both output FIFOs and the read rule
  int new_peak = 0;
  int ref_peak = 0;
  int input_peak = 0;
  int held_reads = 0;
  bit holds_expected = 1'b0;
  int in_flight_left = -1;

  function automatic int new_pointer(logic [5:0] pointer);
    return pointer[5] ? 20 + int'(pointer[4:0]) : int'(pointer[4:0]);
  endfunction

  function automatic int new_count();
    return (new_pointer(dut.u_core.u_tx.u_fifo.wr_bin) - new_pointer(dut.u_core.u_tx.u_fifo.rd_bin) + 40) % 40;
  endfunction

  function automatic int ref_count();
    return int'(6'(reference.u_core.u_tx.u_fifo.wr_bin - reference.u_core.u_tx.u_fifo.rd_bin));
  endfunction

  // Count only while both sides of a FIFO are open, since a side in reset has cleared its pointer
  always @(posedge core_clk) begin
    int count;
    count = new_count();
    if (dut.u_core.u_tx.write_ready && dut.u_core.u_tx.read_ready && count > new_peak) new_peak = count;
    count = ref_count();
    if (reference.u_core.u_tx.write_ready && reference.u_core.u_tx.read_ready && count > ref_peak) ref_peak = count;
    // The input FIFO's pointers are a lap bit over a 3-bit address
    count = (int'(dut.u_core.u_rx.u_fifo.wr_bin) - int'(dut.u_core.u_rx.u_fifo.rd_bin) + 16) % 16;
    if (count > input_peak) input_peak = count;
    if (dut.u_core.u_bank.odd_slot === 1'b0 && dut.u_core.fifo_rd_empty === 1'b0 &&
        dut.u_core.output_room === 1'b0)
      held_reads++;
  end

  // Write or read a register in mode 0
  logic [23:0] reply;
  logic [23:0] ref_reply;

  task automatic spi_frame(input logic [23:0] word);
    #(2 * SPI_HALF_NS);
    spi_cs_n = 1'b0;
    for (int index = 23; index >= 0; index--) begin
      spi_mosi = word[index];
      #(SPI_HALF_NS);
      spi_sck = 1'b1;
      reply = {reply[22:0], new_miso};
      ref_reply = {ref_reply[22:0], ref_miso};
      #(SPI_HALF_NS);
      spi_sck = 1'b0;
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * SPI_HALF_NS);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    spi_frame({1'b0, address, data});
  endtask

  // Give release 1.0 the chip's reset GAIN, since rebuilt cells scale with it. MISO of this frame
  // carries each chip's own reset value, so it is checked against those instead of across the chips.
  task automatic write_gain();
    gain_frame = 1'b1;
    spi_write(ADDR_GAIN, NEW_GAIN_RESET);
    gain_frame = 1'b0;
    $display("flow: GAIN %04h written to both, the write returned %04h from the chip and %04h from release 1.0",
             NEW_GAIN_RESET, reply[15:0], ref_reply[15:0]);
    expect_reset_gain("the chip", reply, NEW_GAIN_RESET);
    expect_reset_gain("release 1.0", ref_reply, REF_GAIN_RESET);
  endtask

  function automatic void expect_reset_gain(string chip, logic [23:0] seen, logic [15:0] want);
    if (seen === {8'h00, want}) return;
    differences++;
    $display("DIFF %0.3f ns: the GAIN write returned %06h on the MISO of %s, whose reset GAIN is %04h", $realtime,
             seen, chip, want);
  endfunction

  // Read the flags and counters, which MISO then carries into the comparison
  // Release 1.0 loses one or two samples uncounted that arrive after a soft reset has acted, and
  // the chip counts them, so after a soft reset CNT_DROP may read up to 2 more than release 1.0.
  task automatic read_counters();
    logic [6:0] addresses [6] = '{ADDR_STATUS, ADDR_CNT_SWEEP, ADDR_CNT_DROP, ADDR_CNT_SHORT, ADDR_CNT_LONG,
                                  ADDR_CNT_FLAGGED};
    foreach (addresses[index]) begin
      drop_frame = soft_reset_sent && addresses[index] == ADDR_CNT_DROP;
      spi_frame({1'b1, addresses[index], 16'h0});
      $display("flow: register %02h reads %04h", addresses[index], reply[15:0]);
      if (drop_frame) expect_drops_after_soft_reset();
      drop_frame = 1'b0;
    end
  endtask

  function automatic void expect_drops_after_soft_reset();
    int extra;
    extra = int'(reply[15:0]) - int'(ref_reply[15:0]);
    $display("flow: CNT_DROP after the soft reset reads %0d, release 1.0 %0d, %0d counted here that release 1.0 loses",
             reply[15:0], ref_reply[15:0], extra);
    if (reply[23:16] === 8'h00 && ref_reply[23:16] === 8'h00 && extra >= 0 && extra <= 2) return;
    differences++;
    $display("DIFF %0.3f ns: CNT_DROP after the soft reset reads %06h, release 1.0 %06h, not 0 to 2 more", $realtime,
             reply, ref_reply);
  endfunction

  // Drive the sample lines at the falling edge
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

  // Send gapless cells of low noise with rare strong hits
  task automatic cells(input int first, input int last, input bit start);
    logic [15:0] i;
    logic [15:0] q;
    for (int number = first; number <= last; number++) begin
      i = 16'($signed($urandom_range(0, 800)) - 400);
      q = 16'($signed($urandom_range(0, 800)) - 400);
      if ($urandom_range(0, 40) == 0) begin
        i = 16'($urandom);
        q = 16'($urandom);
      end
      drive(start && number == first, 1'b1, i, q);
      cells_sent++;
    end
    if (start) sweeps_sent++;
  endtask

  task automatic sweeps(input int count);
    repeat (count) cells(0, LENGTH - 1, 1'b1);
  endtask

  // Stop smp_clk low after the falling edge that drove the last cell
  task automatic stop_smp_clk(input real stop_ns);
    smp_running = 1'b0;
    $display("flow: smp_clk stopped at %0.1f ns for %0.0f ns, release 1.0 holds %0d entries in its output FIFO",
             $realtime, stop_ns, ref_count());
    #(stop_ns);
    $display("flow: smp_clk restarts, release 1.0 holds %0d entries, the new output FIFO %0d", ref_count(),
             new_count());
    smp_running = 1'b1;
  endtask

  // Stop in mid-sweep, with entries in both FIFOs and the pipeline
  task automatic stop_in_sweep(input real stop_ns);
    sweeps(10);
    cells(0, stop_cell, 1'b1);
    stop_smp_clk(stop_ns);
    cells(stop_cell + 1, LENGTH - 1, 1'b0);
    sweeps(3);
  endtask

  // Reset the output side of both chips in mid-sweep, once for each length of reset. No pin does
  // this alone, so the synchronized reset inside smp_tx is forced, in both chips alike.
  task automatic reset_output_side();
    sweeps(9);
    for (int cycles = 2; cycles <= 12; cycles++) begin
      cells(0, 40, 1'b1);
      $display("flow: output side held in reset for %0d smp_clk cycles at %0.1f ns", cycles, $realtime);
      force dut.u_core.u_tx.output_rst_n = 1'b0;
      force reference.u_core.u_tx.output_rst_n = 1'b0;
      cells(41, 40 + cycles, 1'b0);
      release dut.u_core.u_tx.output_rst_n;
      release reference.u_core.u_tx.output_rst_n;
      cells(41 + cycles, LENGTH - 1, 1'b0);
    end
    sweeps(4);
  endtask

  // Soft reset through the register port while sweeps run
  task automatic soft_reset_in_traffic();
    fork
      sweeps(20);
      begin
        wait (sweeps_sent == 9);
        #(40 * smp_period_ns);
        $display("flow: soft reset written at %0.1f ns, in sweep %0d", $realtime, sweeps_sent + 1);
        spi_write(ADDR_CMD, 16'h0002);
        soft_reset_sent = 1'b1;
      end
    join
  endtask

  // Run the case
  initial begin : main
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("smp_phase_ns=%f", smp_phase_ns));
    void'($value$plusargs("stop_cell=%d", stop_cell));
    $display("flow: case %s, seed %0d, smp_clk phase %0.3f ns, stop after cell %0d, %0d sweeps", case_name, seed,
             smp_phase_ns, stop_cell, SWEEPS);

    #1 rst_n = 1'b0;
    #200 rst_n = 1'b1;
    #200;
    spi_write(ADDR_CTRL, 16'h0001);
    spi_write(ADDR_LENGTH, 16'(LENGTH));
    spi_write(ADDR_IRQ_MASK, 16'h001F);
    write_gain();
    spi_write(ADDR_CMD, 16'h0001);
    idle(4);

    case (case_name)
      "stop_50mhz": begin
        $display("flow: gapless sweeps of %0d cells at 50 MHz, smp_clk stopped for 2 us in mid-sweep", LENGTH);
        stop_in_sweep(2000.0);
      end
      "stop_twice_core": begin
        smp_period_ns = 2.0 * CORE_PERIOD_NS;
        $display("flow: gapless sweeps of %0d cells with smp_clk at %0.3f ns, stopped for 2 us in mid-sweep",
                 LENGTH, smp_period_ns);
        stop_in_sweep(2000.0);
      end
      "soft_reset": begin
        $display("flow: soft reset in mid-traffic, then gapless sweeps at 50 MHz");
        soft_reset_in_traffic();
      end
      "output_reset": begin
        $display("flow: output side reset in mid-traffic, then gapless sweeps at 50 MHz");
        reset_output_side();
      end
      "overfill": begin
        // Fill the input FIFO with smp_clk faster than the core, beyond the specification, and
        // stop smp_clk at sixteen points of a sweep. With 8 input entries and 12 cells in the
        // pipeline no more than 20 cells are inside, so the read rule holds nothing here either.
        smp_period_ns = 11.0;
        holds_expected = 1'b0;
        $display("flow: gapless sweeps with smp_clk at 11 ns, stopped for 600 ns at 16 points, restarted at 20 ns");
        sweeps(10);
        for (int offset = 0; offset < 16; offset++) begin
          smp_period_ns = 11.0;
          cells(0, 40 + offset, 1'b1);
          stop_smp_clk(600.0);
          smp_period_ns = 20.0;
          cells(41 + offset, LENGTH - 1, 1'b0);
        end
        sweeps(4);
      end
      default: begin
        $display("flow: unknown case '%s'", case_name);
        $display("FLOW FAIL");
        $fatal(1, "unknown case");
      end
    endcase

    idle(150);
    in_flight_left = int'(dut.u_core.u_tx.in_flight);
    read_counters();
    idle(10);

    $display("flow: %0d sweeps and %0d cells sent, %0d output entries, %0d samples compared",
             sweeps_sent, cells_sent, entries, samples);
    $display("flow: output FIFO peak %0d of 20 entries, release 1.0 peak %0d of 32, input FIFO peak %0d",
             new_peak, ref_peak, input_peak);
    foreach (field_differences[field]) $display("flow: %0d differences on %s", field_differences[field], field);
    $display("flow: %0d cells in flight after draining", in_flight_left);
    $display("flow: %0d reads held by the read rule, %s", held_reads, holds_expected ? "some expected" : "none expected");
    $display("flow: %0d pin differences", differences);
    if (differences == 0 && samples > 0 && in_flight_left == 0 && (held_reads > 0) == holds_expected)
      $display("FLOW PASS");
    else begin
      $display("FLOW FAIL");
      $error("flow: %0d pin differences, %0d samples compared", differences, samples);
    end
    $finish;
  end

  // Stop a hung run
  initial begin : watchdog
    #2000000;
    $display("FLOW FAIL");
    $fatal(1, "watchdog: no verdict after 2 ms");
  end

endmodule
