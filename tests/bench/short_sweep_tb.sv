// Sets around a short sweep

`timescale 1ns/1ps

module short_sweep_tb;

  // Register addresses and commands
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_CMD = 7'h02;
  localparam logic [6:0] ADDR_LENGTH = 7'h08;
  localparam logic [6:0] ADDR_GAIN = 7'h0A;
  localparam logic [6:0] ADDR_CNT_SHORT = 7'h22;
  localparam logic [6:0] ADDR_CNT_FLAGGED = 7'h25;
  localparam logic [15:0] CMD_COMMIT = 16'h0001;

  // Traffic
  // Level sweeps of 48 cells, each raised cell over a clean history. A raised cell is cancelled and
  // rebuilt from bin 0 alone, to r at GAIN 0x4000 and to 2r at 0x8000, so its value names the gain
  // that its sweep took.
  localparam int CELLS = 48;
  localparam logic [15:0] LEVEL_I = 16'd1000;
  localparam logic [15:0] RAISED_I = 16'd11000;
  localparam logic [15:0] GAIN_LOW = 16'h4000;
  localparam logic [15:0] GAIN_HIGH = 16'h8000;

  // The shortest sweep with a processed cell: cells 0 to 7 pass, cell 8 is processed
  localparam int SHORT_CELLS = 9;
  localparam int SHORT_RAISED_CELL = 8;
  localparam int LONG_RAISED_CELL = 20;

  // Commit phases, as the 24th rising edge less the capture of the short sweep's start. From 90 ns
  // the core has read that start; the next start is captured 180 ns after it.
  localparam int PHASE_FIRST_NS = 90;
  localparam int PHASE_LAST_NS = 140;
  localparam int PHASE_STEP_NS = 10;

  // Interface timing
  localparam real SMP_PERIOD_NS = 20.0;
  localparam real SPI_HALF_NS = 25.0;
  localparam real SPI_GAP_NS = 50.0;
  localparam real FRAME_EDGE_NS = SPI_HALF_NS + 46.0 * SPI_HALF_NS;
  localparam real RESET_QUIET_NS = 50.0;
  localparam int RESET_SWEEP_EDGE = 15;
  localparam int DRAIN_CYCLES = 200;
  localparam real WATCHDOG_NS = 2.0e6;

  `include "pin_harness.svh"

  // Tags of the expected entries
  typedef enum int {EXACT, REFERENCE, AT_LOW, AT_HIGH} tag_t;

  int sweeps = 6;
  bit monitor_on = 1'b0;
  bit finished = 1'b0;
  int error_count = 0;

  // Lines to drive and entries to expect: [33] sweep, [32] valid, [31:0] I and Q
  logic [33:0] lines[$];
  int lines_driven = 0;
  int lines_pushed = 0;
  logic [33:0] expected[$];
  tag_t expected_tag[$];
  string expected_label[$];
  int expected_pos = 0;
  int raised_sent = 0;
  int raised_seen = 0;
  int short_sent = 0;
  logic [31:0] reference_data = 'x;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) $display("ERROR %0.3f ns %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("short_sweep: %0d of %0d entries out, %0d of %0d raised cells at their sweep's gain, %0d errors",
             expected_pos, expected.size(), raised_seen, raised_sent, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
    forever #1000;
  endtask

  function automatic string describe(logic [33:0] entry);
    return $sformatf("sweep %0d valid %0d I %0d Q %0d", entry[33], entry[32], $signed(entry[31:16]),
                     $signed(entry[15:0]));
  endfunction

  // Drive one line at each falling edge of smp_clk
  always @(negedge smp_clk) begin
    logic [33:0] line;
    line = 34'h0;
    if (lines.size() > 0) begin
      line = lines.pop_front();
      lines_driven++;
    end
    {smp_in_sweep, smp_in_valid, smp_in_i, smp_in_q} = line;
  end

  // Check a raised cell against the gain that its sweep must take
  function automatic void check_raised(int index, logic [31:0] data);
    logic [31:0] want;
    case (expected_tag[index])
      REFERENCE: begin
        reference_data = data;
        if (data === {RAISED_I, 16'h0} || data === 32'h0)
          fail($sformatf("entry %0d (%s): reference cell not rebuilt, I %0d Q %0d", index,
                         expected_label[index], $signed(data[31:16]), $signed(data[15:0])));
        else raised_seen++;
        $display("short_sweep: reference cell rebuilt to I %0d Q %0d at GAIN 0x4000", $signed(data[31:16]),
                 $signed(data[15:0]));
        return;
      end
      AT_LOW: want = reference_data;
      AT_HIGH: want = {reference_data[30:16], 1'b0, reference_data[14:0], 1'b0};
      default: return;
    endcase
    if (data !== want)
      fail($sformatf("entry %0d (%s): raised cell reads I %0d Q %0d, expected I %0d Q %0d at GAIN %s", index,
                     expected_label[index], $signed(data[31:16]), $signed(data[15:0]), $signed(want[31:16]),
                     $signed(want[15:0]), expected_tag[index] == AT_LOW ? "0x4000" : "0x8000"));
    else raised_seen++;
  endfunction

  // Compare every output entry in order
  always @(posedge smp_clk_out) begin
    logic [33:0] seen;
    seen = {smp_out_sweep, smp_out_valid, smp_out_i, smp_out_q};
    if (monitor_on && (smp_out_sweep === 1'b1 || smp_out_valid === 1'b1)) begin
      if (expected_pos >= expected.size()) fail($sformatf("extra entry %s", describe(seen)));
      else begin
        if (expected_tag[expected_pos] == EXACT) begin
          if (seen !== expected[expected_pos])
            fail($sformatf("entry %0d: expected %s, seen %s", expected_pos, describe(expected[expected_pos]),
                           describe(seen)));
        end
        else if (seen[33:32] !== expected[expected_pos][33:32])
          fail($sformatf("entry %0d: expected %s, seen %s", expected_pos, describe(expected[expected_pos]),
                         describe(seen)));
        else check_raised(expected_pos, seen[31:0]);
        expected_pos++;
      end
    end
  end

  // Queue a line, and the entry that must leave for it
  function automatic void push_line(bit sweep, logic [15:0] i, tag_t tag, string label);
    lines.push_back({sweep, 1'b1, i, 16'h0});
    lines_pushed++;
    expected.push_back({sweep, 1'b1, i, 16'h0});
    expected_tag.push_back(tag);
    expected_label.push_back(label);
    if (tag != EXACT) raised_sent++;
  endfunction

  // Queue a sweep start without a cell
  function automatic void push_bare_start();
    lines.push_back({1'b1, 1'b0, 32'h0});
    lines_pushed++;
    expected.push_back({1'b1, 1'b0, 32'h0});
    expected_tag.push_back(EXACT);
    expected_label.push_back("");
  endfunction

  // Queue a level sweep with its start on cell 0 and at most one raised cell; return its start line
  function automatic int push_sweep(int cells, int raised_cell, tag_t tag, string label);
    int start;
    start = lines_pushed;
    for (int index = 0; index < cells; index++) begin
      if (index == raised_cell) push_line(index == 0, RAISED_I, tag, label);
      else push_line(index == 0, LEVEL_I, EXACT, "");
    end
    return start;
  endfunction

  function automatic tag_t gain_tag(logic [15:0] gain);
    return gain == GAIN_LOW ? AT_LOW : AT_HIGH;
  endfunction

  task automatic expect_read(input logic [6:0] address, input logic [15:0] want, input string label);
    logic [23:0] reply;
    spi_frame({1'b1, address, 16'h0}, reply);
    if (reply[15:0] !== want)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", label, address, reply[15:0], want));
  endtask

  // Start a commit so that its 24th rising edge comes offset_ns after the capture of line start_line
  task automatic commit_at(input int start_line, input int offset_ns);
    real capture_ns;
    real frame_ns;
    real edge_ns;
    @(negedge smp_clk);
    #1;
    // Line start_line leaves the queue at a falling edge and is captured half a period later
    capture_ns = $realtime - 1.0 + (start_line + 1 - lines_driven) * SMP_PERIOD_NS + SMP_PERIOD_NS / 2.0;
    frame_ns = capture_ns + offset_ns - FRAME_EDGE_NS;
    if (frame_ns < $realtime || frame_ns < spi_cs_rise_ns + SPI_GAP_NS) begin
      fail($sformatf("commit %0d ns after a short sweep's start can't start in time", offset_ns));
      return;
    end
    #(frame_ns - $realtime);
    spi_write(ADDR_CMD, CMD_COMMIT);
    edge_ns = spi_last_edge_ns - capture_ns;
    if (edge_ns - offset_ns > 0.01 || edge_ns - offset_ns < -0.01)
      fail($sformatf("commit's 24th rising edge %0.3f ns after the capture, not %0d", edge_ns, offset_ns));
  endtask

  // Run the test
  initial begin : main
    string text;
    int waited;
    int short_start;
    logic [15:0] gain;
    logic [15:0] next_gain;
    if ($value$plusargs("period_ns=%s", text)) core_period_ns = text.atoreal();
    if (!$value$plusargs("sweeps=%d", sweeps)) begin
      $display("short_sweep: +sweeps is not given");
      fail("no window length");
      finish_run();
    end
    $display("short_sweep: %0d sweeps, core_clk %0.3f ns, smp_clk %0.3f ns", sweeps, core_period_ns,
             SMP_PERIOD_NS);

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

    gain = GAIN_LOW;
    spi_write(ADDR_CTRL, 16'h0001);
    spi_write(ADDR_LENGTH, 16'(CELLS));
    spi_write(ADDR_GAIN, gain);
    spi_write(ADDR_CMD, CMD_COMMIT);

    // Fill the window, then take r from cell 8 of a full sweep
    @(posedge smp_clk);
    #1;
    for (int sweep = 0; sweep <= sweeps; sweep++) void'(push_sweep(CELLS, -1, EXACT, ""));
    void'(push_sweep(CELLS, SHORT_RAISED_CELL, REFERENCE, "reference"));

    // A commit inside the short sweep: the full sweep before it and the short sweep keep their set,
    // and the next sweep takes the committed one. Raise cell 8 of the short sweep in the first part
    // and of the next sweep in the second, each over a clean history.
    for (int offset = PHASE_FIRST_NS; offset <= PHASE_LAST_NS; offset += PHASE_STEP_NS) begin
      for (int part = 0; part < 2; part++) begin
        next_gain = gain == GAIN_LOW ? GAIN_HIGH : GAIN_LOW;
        for (int sweep = 0; sweep < sweeps; sweep++) void'(push_sweep(CELLS, -1, EXACT, ""));
        void'(push_sweep(CELLS, LONG_RAISED_CELL, gain_tag(gain),
                         $sformatf("%0d ns, full sweep before the short one", offset)));
        short_start = push_sweep(SHORT_CELLS, part == 0 ? SHORT_RAISED_CELL : -1, gain_tag(gain),
                                 $sformatf("%0d ns, short sweep", offset));
        short_sent++;
        void'(push_sweep(CELLS, part == 1 ? SHORT_RAISED_CELL : -1, gain_tag(next_gain),
                         $sformatf("%0d ns, sweep after the short one", offset)));
        spi_write(ADDR_GAIN, next_gain);
        commit_at(short_start, offset);
        $display("short_sweep: phase %0d ns, %s, GAIN %04h to %04h", offset,
                 part == 0 ? "cell 8 of the short sweep" : "cell 8 of the next sweep", gain, next_gain);
        gain = next_gain;
        wait (lines.size() == 0);
      end
    end

    // Close the last sweep, then wait for every entry
    push_bare_start();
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

    $display("short_sweep: %0d short sweeps and %0d raised cells sent, reading the counters", short_sent,
             raised_sent);
    expect_read(ADDR_CNT_SHORT, 16'(short_sent), "every short sweep counted");
    expect_read(ADDR_CNT_FLAGGED, 16'(raised_sent), "every raised cell cancelled");
    finish_run();
  end

endmodule
