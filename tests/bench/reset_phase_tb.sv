// Mask count and soft reset around a sweep start

`timescale 1ns/1ps

module reset_phase_tb;

  // Register addresses and commands
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_CMD = 7'h02;
  localparam logic [6:0] ADDR_LENGTH = 7'h08;
  localparam logic [6:0] ADDR_CNT_DROP = 7'h21;
  localparam logic [6:0] ADDR_CNT_SHORT = 7'h22;
  localparam logic [6:0] ADDR_CNT_BLANK = 7'h23;
  localparam logic [6:0] ADDR_CNT_FLAGGED = 7'h25;
  localparam logic [6:0] ADDR_CNT_MASKED = 7'h26;
  localparam logic [15:0] CMD_COMMIT = 16'h0001;
  localparam logic [15:0] CMD_SOFT_RESET = 16'h0002;

  // Traffic
  // Cell 0 of every sweep rides on its sweep start and carries the sweep's tag. Cells 0 to 7
  // always pass through, so the tag names each sweep at the output.
  localparam int CELLS = 48;
  localparam int LEAD_SWEEPS = 2;
  localparam logic [15:0] SPIKE_I = 16'h2000;
  localparam logic [15:0] SPIKE_Q = 16'hF000;

  // Turn cancellation on in a pause of sweep 2, before its cell 20
  // The input stops while the write takes effect, so that the first cell read with ENABLE at 1
  // is known exactly.
  localparam int ENABLE_SWEEP = 2;
  localparam int ENABLE_CELL = 20;

  // Soft reset phases, as the 24th rising edge less the capture of the cut sweep's start
  localparam int PHASE_FIRST_NS = -40;
  localparam int PHASE_LAST_NS = 80;
  localparam int PHASE_STEP_NS = 5;

  // Interface timing
  localparam real SMP_PERIOD_NS = 20.0;
  localparam real SPI_HALF_NS = 25.0;
  localparam real SPI_GAP_NS = 50.0;
  localparam real FRAME_EDGE_NS = SPI_HALF_NS + 46.0 * SPI_HALF_NS;
  localparam real RESET_QUIET_NS = 50.0;
  localparam int RESET_SWEEP_EDGE = 15;
  localparam int SETTLE_CYCLES = 20;
  localparam int DRAIN_CYCLES = 80;
  localparam real WATCHDOG_NS = 3.0e6;

  `include "pin_harness.svh"

  int sweeps = 6;
  int masked = 1;
  bit monitor_on = 1'b0;
  bit finished = 1'b0;
  int error_count = 0;
  int phases_checked = 0;
  real mark_capture_ns = 0.0;

  // Lines to drive: [34] mark, [33] sweep, [32] valid, [31:0] I and Q
  logic [34:0] lines[$];
  int sweeps_tagged = 0;

  // Lines of the current record with their sweep numbers, and the entries seen at the output
  logic [33:0] sent[$];
  int sent_number[$];
  bit sent_spike[$];
  logic [33:0] seen[$];

  // Counter values at the last read
  int last_masked = 0;
  int last_flagged = 0;
  int last_drop = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) $display("ERROR %0.3f ns %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("reset_phase: rst_n record and %0d phases checked, %0d errors", phases_checked, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
    forever #1000;
  endtask

  function automatic string describe(logic [33:0] entry);
    return $sformatf("sweep %0d valid %0d I %0d Q %0d", entry[33], entry[32], $signed(entry[31:16]),
                     $signed(entry[15:0]));
  endfunction

  // Drive one line at each falling edge of smp_clk, and note when the marked one is captured
  always @(negedge smp_clk) begin
    logic [34:0] line;
    line = lines.size() > 0 ? lines.pop_front() : 35'h0;
    if (line[34]) mark_capture_ns = $realtime + SMP_PERIOD_NS / 2.0;
    {smp_in_sweep, smp_in_valid, smp_in_i, smp_in_q} = line[33:0];
  end

  // Record every output entry
  always @(posedge smp_clk_out) begin
    if (monitor_on && (smp_out_sweep !== 1'b0 || smp_out_valid !== 1'b0))
      seen.push_back({smp_out_sweep, smp_out_valid, smp_out_i, smp_out_q});
  end

  // Start a record
  function automatic void new_record();
    sent.delete();
    sent_number.delete();
    sent_spike.delete();
    seen.delete();
  endfunction

  // Queue a line and note it in the record
  function automatic void push_line(bit sweep, bit valid, logic [15:0] i, logic [15:0] q, int number, bit spike,
                                    bit mark);
    lines.push_back({mark, sweep, valid, i, q});
    sent.push_back({sweep, valid, i, q});
    sent_number.push_back(number);
    sent_spike.push_back(spike);
  endfunction

  // Place the spikes, each in a range cell of its own
  // Sweep N - 2 is the last one that the mask must pass after a reset, and N - 1 the first to be
  // cancelled.
  function automatic int spike_cell(int number);
    if (number == 0) return 10;
    if (number == sweeps - 2) return 20;
    if (number == sweeps - 1) return 30;
    if (number == sweeps + 1) return 40;
    return -1;
  endfunction

  // Queue cells first to last - 1 of a sweep, zero apart from the tag and the spike
  function automatic void push_cells(int number, int first, int last, bit mark);
    for (int index = first; index < last; index++) begin
      if (index == 0) begin
        sweeps_tagged++;
        push_line(1'b1, 1'b1, 16'(sweeps_tagged), 16'(number), number, 1'b0, mark);
      end
      else if (index == spike_cell(number)) push_line(1'b0, 1'b1, SPIKE_I, SPIKE_Q, number, 1'b1, 1'b0);
      else push_line(1'b0, 1'b1, 16'h0, 16'h0, number, 1'b0, 1'b0);
    end
  endfunction

  function automatic void push_sweep(int number);
    push_cells(number, 0, CELLS, 1'b0);
  endfunction

  task automatic spi_read(input logic [6:0] address, output int value);
    logic [23:0] reply;
    spi_frame({1'b1, address, 16'h0}, reply);
    if ($isunknown(reply[15:0])) begin
      fail($sformatf("register %02h reads %04h", address, reply[15:0]));
      value = -1;
    end
    else value = int'(reply[15:0]);
  endtask

  task automatic expect_read(input logic [6:0] address, input int want, input string label);
    int value;
    spi_read(address, value);
    if (value != want) fail($sformatf("%s: register %02h reads %0d, expected %0d", label, address, value, want));
  endtask

  // Wait until every queued line has left the chip
  task automatic drain();
    wait (lines.size() == 0);
    repeat (DRAIN_CYCLES) @(negedge smp_clk);
  endtask

  // Check the entries from the first sweep after a reset
  // A spike of sweep N - 1 or later must leave changed and every other line unchanged. A spike of
  // an earlier sweep that leaves changed is counted as early.
  task automatic check_tail(input string label, input int seen_from, input int sent_from, output int cancelled,
                            output int early, output string spikes);
    int first;
    int number;
    logic [33:0] want;
    logic [33:0] got;
    cancelled = 0;
    early = 0;
    spikes = "";
    first = sent_number[sent_from];
    for (int index = 0; sent_from + index < sent.size(); index++) begin
      want = sent[sent_from + index];
      got = seen[seen_from + index];
      number = sent_number[sent_from + index] - first;
      if (sent_spike[sent_from + index]) begin
        if (got[33:32] === want[33:32] && !$isunknown(got) && got[31:0] !== want[31:0]) begin
          spikes = {spikes, $sformatf(" %0d cancelled", number)};
          if (number >= sweeps - 1) cancelled++;
          else begin
            early++;
            fail($sformatf("%s: spike of sweep %0d after the reset cancelled, %s", label, number, describe(got)));
          end
        end
        else begin
          spikes = {spikes, $sformatf(" %0d %s", number, got === want ? "passed" : "garbled")};
          if (got !== want || number >= sweeps - 1)
            fail($sformatf("%s: spike of sweep %0d after the reset left as %s", label, number, describe(got)));
        end
      end
      else if (got !== want)
        fail($sformatf("%s: line %0d of sweep %0d after the reset: expected %s, seen %s", label, sent_from + index,
                       number, describe(want), describe(got)));
    end
  endtask

  // Read the counters and check the change since the last read
  task automatic read_counters(input string label, input int want_masked, input int want_flagged, output int masked_change,
                               output int flagged_change, output int drop_change);
    int value;
    spi_read(ADDR_CNT_MASKED, value);
    masked_change = value - last_masked;
    last_masked = value;
    spi_read(ADDR_CNT_FLAGGED, value);
    flagged_change = value - last_flagged;
    last_flagged = value;
    spi_read(ADDR_CNT_DROP, value);
    drop_change = value - last_drop;
    last_drop = value;
    if (masked_change != want_masked)
      fail($sformatf("%s: CNT_MASKED rose by %0d, expected %0d", label, masked_change, want_masked));
    if (flagged_change != want_flagged)
      fail($sformatf("%s: CNT_FLAGGED rose by %0d, expected %0d", label, flagged_change, want_flagged));
  endtask

  // Run one soft reset whose 24th rising edge falls offset_ns after the capture of a sweep start
  task automatic run_phase(int offset_ns);
    real capture_ns;
    real measured_ns;
    int cut_line;
    int next_line;
    int kept;
    int first;
    int cancelled;
    int early;
    int masked_change;
    int flagged_change;
    int drop_change;
    int want_masked;
    string label;
    string spikes;
    string first_name;
    label = $sformatf("phase %0d ns", offset_ns);
    new_record();

    // Queue lead sweeps, the sweep to cut and N + 2 sweeps after it
    @(posedge smp_clk);
    #1;
    capture_ns = $realtime - 1.0 + SMP_PERIOD_NS * (lines.size() + 1 + LEAD_SWEEPS * CELLS);
    for (int number = -LEAD_SWEEPS - 1; number < -1; number++) push_sweep(number);
    cut_line = sent.size();
    push_cells(-1, 0, CELLS, 1'b1);
    next_line = sent.size();
    for (int number = 0; number < sweeps + 2; number++) push_sweep(number);

    // Start the frame so that its 24th rising edge falls at the phase
    if (capture_ns + offset_ns - FRAME_EDGE_NS < $realtime) fail($sformatf("%s: too late to start the frame", label));
    else #(capture_ns + offset_ns - FRAME_EDGE_NS - $realtime);
    spi_write(ADDR_CMD, CMD_SOFT_RESET);
    drain();
    measured_ns = spi_last_edge_ns - mark_capture_ns;
    if (measured_ns < offset_ns - 0.01 || measured_ns > offset_ns + 0.01)
      fail($sformatf("%s: 24th rising edge came %0.3f ns after the capture", label, measured_ns));

    // Split the output into the entries that left before the reset and whole sweeps after it
    // The entries that left before the reset must be the first ones sent, and those after it every
    // line from a sweep start on. The cut sweep may only open the sweeps after the reset if its
    // start was captured at or after the 24th rising edge.
    kept = 0;
    while (kept < cut_line && kept < seen.size() && seen[kept] === sent[kept]) kept++;
    first = sent.size() - (seen.size() - kept);
    if (first == next_line) first_name = "the next sweep";
    else if (first == cut_line) first_name = "the cut sweep";
    else first_name = $sformatf("line %0d", first);
    if (first != next_line && (first != cut_line || offset_ns > 0)) begin
      fail($sformatf("%s: %0d entries out, %0d of them before the reset, so the sweeps after it start at %s", label,
                     seen.size(), kept, first_name));
      for (int index = kept; index < seen.size() && index < kept + 4; index++)
        $display("reset_phase:   entry %0d: %s", index, describe(seen[index]));
      cancelled = 0;
      early = 0;
      spikes = " unchecked";
    end
    else check_tail(label, kept, first, cancelled, early, spikes);

    // Check the counters
    want_masked = masked ? (sweeps - 1) * (CELLS - 8) : 0;
    read_counters(label, want_masked, 2, masked_change, flagged_change, drop_change);
    $display("reset_phase: phase %0d ns: %0d of %0d lines out before the reset (%0d lost before the cut sweep), first sweep after it %s, CNT_MASKED +%0d, CNT_FLAGGED +%0d, CNT_DROP +%0d, spikes%s, pre-reset sweep valid: %s",
             offset_ns, kept, cut_line, cut_line - kept, first_name, masked_change, flagged_change, drop_change, spikes,
             early > 0 || masked_change < want_masked ? "yes" : "no");
    phases_checked++;
  endtask

  // Run the test
  initial begin : main
    string text;
    int cancelled;
    int early;
    int masked_change;
    int flagged_change;
    int drop_change;
    int want_masked;
    string spikes;
    if ($value$plusargs("period_ns=%s", text)) core_period_ns = text.atoreal();
    void'($value$plusargs("sweeps=%d", sweeps));
    void'($value$plusargs("masked=%d", masked));
    $display("reset_phase: core_clk %0.3f ns, smp_clk %0.3f ns, %0d sweeps, valid-sweep mask %s", core_period_ns,
             SMP_PERIOD_NS, sweeps, masked ? "on" : "off");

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

    // Program the length and leave ENABLE at its reset value
    $display("reset_phase: %0d cells per sweep, ENABLE left at 0", CELLS);
    expect_read(ADDR_CTRL, 0, "CTRL after rst_n");
    spi_write(ADDR_LENGTH, 16'(CELLS));
    spi_write(ADDR_CMD, CMD_COMMIT);

    // Send sweeps 0 and 1 and the start of sweep 2 with ENABLE at 0
    new_record();
    @(posedge smp_clk);
    #1;
    for (int number = 0; number < ENABLE_SWEEP; number++) push_sweep(number);
    push_cells(ENABLE_SWEEP, 0, ENABLE_CELL, 1'b0);
    wait (lines.size() == 0);
    repeat (SETTLE_CYCLES) @(negedge smp_clk);
    expect_read(ADDR_CNT_MASKED, 0, "cells read with ENABLE at 0");

    // Write ENABLE in the pause, then send the rest
    $display("reset_phase: ENABLE written before cell %0d of sweep %0d", ENABLE_CELL, ENABLE_SWEEP);
    spi_write(ADDR_CTRL, 16'h0001);
    repeat (SETTLE_CYCLES) @(negedge smp_clk);
    @(posedge smp_clk);
    #1;
    push_cells(ENABLE_SWEEP, ENABLE_CELL, CELLS, 1'b0);
    for (int number = ENABLE_SWEEP + 1; number < sweeps + 2; number++) push_sweep(number);
    drain();

    // Check every entry and the mask count after rst_n
    if (seen.size() != sent.size()) fail($sformatf("after rst_n: %0d entries out for %0d lines", seen.size(), sent.size()));
    else check_tail("after rst_n", 0, 0, cancelled, early, spikes);
    want_masked = masked ? (CELLS - ENABLE_CELL) + (sweeps - 2 - ENABLE_SWEEP) * (CELLS - 8) : 0;
    read_counters("after rst_n", want_masked, 2, masked_change, flagged_change, drop_change);
    $display("reset_phase: after rst_n: %0d entries out, CNT_MASKED %0d (expected %0d), CNT_FLAGGED %0d, CNT_DROP %0d, spikes%s",
             seen.size(), masked_change, want_masked, flagged_change, drop_change, spikes);
    if (drop_change != 0) fail($sformatf("after rst_n: CNT_DROP %0d", drop_change));

    // Step the soft reset across the capture of a sweep start
    $display("reset_phase: soft reset from %0d to %0d ns around a sweep start, %0d sweeps after it", PHASE_FIRST_NS,
             PHASE_LAST_NS, sweeps + 2);
    for (int offset_ns = PHASE_FIRST_NS; offset_ns <= PHASE_LAST_NS; offset_ns += PHASE_STEP_NS) run_phase(offset_ns);

    // A cut sweep is neither short nor blank
    expect_read(ADDR_CNT_SHORT, 0, "no short sweep");
    expect_read(ADDR_CNT_BLANK, 0, "no blank sweep");
    finish_run();
  end

endmodule
