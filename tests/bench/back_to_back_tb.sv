// Sets across back-to-back sweeps

`timescale 1ns/1ps

module back_to_back_tb;

  // Register addresses and commands
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_CMD = 7'h02;
  localparam logic [6:0] ADDR_LENGTH = 7'h08;
  localparam logic [6:0] ADDR_THRESHOLD = 7'h09;
  localparam logic [6:0] ADDR_GAIN = 7'h0A;
  localparam logic [6:0] ADDR_TAPER = 7'h10;
  localparam logic [6:0] ADDR_CNT_SWEEP = 7'h20;
  localparam logic [6:0] ADDR_CNT_DROP = 7'h21;
  localparam logic [6:0] ADDR_CNT_SHORT = 7'h22;
  localparam logic [6:0] ADDR_CNT_BLANK = 7'h23;
  localparam logic [6:0] ADDR_CNT_LONG = 7'h24;
  localparam logic [6:0] ADDR_CNT_FLAGGED = 7'h25;
  localparam logic [15:0] CMD_COMMIT = 16'h0001;

  // Traffic
  // The last cell of each tested sweep is raised over a clean history, and the set committed inside
  // that sweep loads at the next start, which follows the last cell on the next line. Cell 8 of the
  // next sweep is raised too. The eight cells before each raised cell carry a step, which gives the
  // bin sums of the threshold cases something to compare with.
  localparam int CELLS = 64;
  localparam int NEXT_RAISED_CELL = 8;
  localparam int SUM_CELLS = 8;
  localparam logic [15:0] LEVEL_I = 16'd1000;
  localparam logic [15:0] RAISED_I = 16'd11000;
  localparam logic [15:0] RAISED_Q = -16'sd3000;
  localparam logic [15:0] START_GAIN = 16'h1555;
  localparam logic [7:0] START_THRESHOLD = 8'h40;
  localparam logic [15:0] FLAT_TAPER = 16'hFFFF;

  // Cases, each the set that the next sweep takes after the one before
  // The threshold pairs were chosen against the step in front of the raised cells. From 0x40 to
  // 0xD0 both tests drop the last cell, 0xD0 to 0x40 only the newest-sample test holds it back, and
  // 0x40 to 0x80 and back only the bin test, so a unit that reads the next threshold in either copy
  // changes the last cell's output.
  localparam int CASES = 8;
  localparam logic [15:0] CASE_GAIN [CASES] = '{16'h2AAB, 16'h1555, 16'h1555, 16'h1555,
                                                16'h1555, 16'h1555, 16'h1555, 16'h2000};
  localparam logic [7:0] CASE_THRESHOLD [CASES] = '{8'h40, 8'h40, 8'hD0, 8'h40, 8'h80, 8'h40, 8'h40, 8'h40};
  localparam logic [15:0] CASE_TAPER [CASES] = '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF,
                                                 16'hFFFF, 16'hFFFF, 16'h8000, 16'hFFFF};
  localparam int CASE_STEP [CASES] = '{0, 0, 1600, 600, 1600, 1600, 0, 0};
  localparam bit CASE_BARE [CASES] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};

  // Rates: 50 Msps twice, then smp_clk at twice the core period
  // The second pass at 50 Msps puts three idle lines before each last cell, which moves the pair by
  // about half a slot, so that every case meets the core's slots back to back at least once.
  localparam int PARTS = 2;
  localparam int RATE_PASSES [PARTS] = '{2, 1};
  localparam int RATE_GAP [2] = '{0, 3};
  localparam real RATE_PERIOD_NS = 20.0;
  localparam int PHASE_FIRST_PS = 2000;
  localparam int PHASE_WINDOW_PS = 1400;

  // Interface timing
  localparam real SPI_HALF_NS = 25.0;
  localparam real SPI_GAP_NS = 50.0;
  localparam real FRAME_EDGE_NS = SPI_HALF_NS + 46.0 * SPI_HALF_NS;
  localparam real RESET_QUIET_NS = 50.0;
  localparam int RESET_SWEEP_EDGE = 15;
  localparam int DRAIN_CYCLES = 200;
  localparam real WATCHDOG_NS = 4.0e6;

  // The harness reads the sample clock's period at every half period
  real SMP_PERIOD_NS = RATE_PERIOD_NS;

  `include "pin_harness.svh"

  typedef struct packed {
    logic [10:0] length;
    logic [15:0] gain;
    logic [7:0] raw_threshold;
    logic [7:0] bin_threshold;
    logic [7:0][15:0] taper;
  } set_t;

  typedef struct packed {
    logic flag;
    logic [31:0] data;
  } outcome_t;

  int sweeps = 6;
  bit monitor_on = 1'b0;
  bit finished = 1'b0;
  int error_count = 0;
  string part_name [PARTS] = '{"50 Msps", "full rate"};

  // Lines to drive and entries to expect: [33] sweep, [32] valid, [31:0] I and Q
  logic [33:0] lines[$];
  int lines_driven = 0;
  int lines_pushed = 0;
  logic [33:0] expected[$];
  string expected_label[$];
  bit matched[$];
  int expected_pos = 0;

  // Cases run
  int run_part[$];
  int run_kind[$];
  int run_last[$];
  int run_next[$];
  string run_name[$];
  outcome_t run_other[$];
  int tested_sent = 0;
  int tested_seen = 0;
  int pairs_sent [PARTS] = '{0, 0};
  int pairs_met [PARTS] = '{0, 0};
  int part_first [PARTS];
  int part_end [PARTS];
  int parts_by_gain = 0;
  int parts_by_taper = 0;
  int parts_by_raw = 0;
  int parts_by_bin = 0;

  // Model of the specification
  longint twiddle_re [8];
  longint twiddle_im [8];
  logic [31:0] bank [8][1024];
  bit bank_valid [8];
  int write_bank = 0;
  bit started = 1'b0;
  int cell_count = 0;
  longint sweep_magnitude [1024][8];
  set_t shadow_set;
  set_t pending_set;
  set_t active_set;
  bit pending = 1'b0;
  int sweep_count = 0;
  int flagged_count = 0;
  logic [31:0] cell_window [8];
  longint cell_sums [8];
  bit cell_pass;

  // Reads of the input FIFO, for the slot check
  // This is the bench's one look inside the chip. Whether the last cell and the next start took
  // consecutive slots can't be seen at the pins, so the read strobe is counted here.
  longint core_cycle = 0;
  longint read_cycle[$];

  always @(posedge core_clk) begin
    core_cycle++;
    if (dut.u_core.fifo_rd_en === 1'b1) read_cycle.push_back(core_cycle);
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20) $display("ERROR %0.3f ns %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("back_to_back: %0d of %0d entries out, %0d of %0d tested cells at their sweep's set, %0d of %0d last cells back to back with the next start at full rate, %0d of %0d at 50 Msps, %0d errors",
             expected_pos, expected.size(), tested_seen, tested_sent, pairs_met[1], pairs_sent[1], pairs_met[0],
             pairs_sent[0], error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
    forever #1000;
  endtask

  function automatic string describe(logic [33:0] entry);
    return $sformatf("sweep %0d valid %0d I %0d Q %0d", entry[33], entry[32], $signed(entry[31:16]),
                     $signed(entry[15:0]));
  endfunction

  function automatic string sample_text(logic [31:0] sample);
    return $sformatf("I %0d Q %0d", $signed(sample[31:16]), $signed(sample[15:0]));
  endfunction

  // Fixed-point steps
  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint magnitude(longint re, longint im);
    longint larger;
    longint smaller;
    if (re < 0) re = -re;
    if (im < 0) im = -im;
    larger = re > im ? re : im;
    smaller = re > im ? im : re;
    return larger + (smaller >>> 1);
  endfunction

  function automatic longint sample_magnitude(logic [31:0] sample);
    longint re;
    longint im;
    re = $signed(sample[31:16]);
    im = $signed(sample[15:0]);
    return magnitude(re, im);
  endfunction

  function automatic void make_twiddles();
    real angle;
    for (int m = 0; m < 8; m++) begin
      angle = -2.0 * 3.14159265358979323846 * m / sweeps;
      twiddle_re[m] = longint'($floor(131072.0 * $cos(angle) + 0.5));
      twiddle_im[m] = longint'($floor(131072.0 * $sin(angle) + 0.5));
    end
  endfunction

  function automatic void butterfly(input longint a_re, input longint a_im, input longint b_re, input longint b_im,
                                    input int twiddle, output longint u_re, output longint u_im,
                                    output longint l_re, output longint l_im);
    longint d_re;
    longint d_im;
    d_re = a_re - b_re;
    d_im = a_im - b_im;
    u_re = clamp((a_re + b_re + 1) >>> 1, -131072, 131071);
    u_im = clamp((a_im + b_im + 1) >>> 1, -131072, 131071);
    l_re = clamp((d_re * twiddle_re[twiddle] - d_im * twiddle_im[twiddle] + 131072) >>> 18, -131072, 131071);
    l_im = clamp((d_re * twiddle_im[twiddle] + d_im * twiddle_re[twiddle] + 131072) >>> 18, -131072, 131071);
  endfunction

  // Taper and transform the window
  function automatic void transform(input logic [7:0][15:0] taper, output longint bin_re [8],
                                    output longint bin_im [8]);
    longint t_re [8];
    longint t_im [8];
    longint u_re [8];
    longint u_im [8];
    longint v_re [8];
    longint v_im [8];
    longint weight;
    longint re;
    longint im;
    int m;
    for (int n = 0; n < 8; n++) begin
      t_re[n] = 0;
      t_im[n] = 0;
      bin_re[n] = 0;
      bin_im[n] = 0;
    end
    for (int n = 0; n < sweeps; n++) begin
      weight = taper[n];
      re = $signed(cell_window[n][31:16]);
      im = $signed(cell_window[n][15:0]);
      t_re[n] = (re * weight + 8192) >>> 14;
      t_im[n] = (im * weight + 8192) >>> 14;
    end

    if (sweeps == 8) begin
      for (int k = 0; k < 4; k++)
        butterfly(t_re[k], t_im[k], t_re[k+4], t_im[k+4], k, u_re[k], u_im[k], u_re[k+4], u_im[k+4]);
      for (int base = 0; base < 8; base += 4)
        for (int k = 0; k < 2; k++)
          butterfly(u_re[base+k], u_im[base+k], u_re[base+k+2], u_im[base+k+2], 2 * k, v_re[base+k], v_im[base+k],
                    v_re[base+k+2], v_im[base+k+2]);
      for (int base = 0; base < 8; base += 2)
        butterfly(v_re[base], v_im[base], v_re[base+1], v_im[base+1], 0, u_re[base], u_im[base], u_re[base+1],
                  u_im[base+1]);
      for (int k = 0; k < 8; k++) begin
        m = ((k & 1) << 2) | (k & 2) | ((k >> 2) & 1);
        bin_re[k] = u_re[m];
        bin_im[k] = u_im[m];
      end
      return;
    end

    for (int k = 0; k < sweeps; k++) begin
      re = 0;
      im = 0;
      for (int n = 0; n < sweeps; n++) begin
        m = (n * k) % sweeps;
        re += t_re[n] * twiddle_re[m] - t_im[n] * twiddle_im[m];
        im += t_re[n] * twiddle_im[m] + t_im[n] * twiddle_re[m];
      end
      bin_re[k] = clamp((re + 524288) >>> 20, -131072, 131071);
      bin_im[k] = clamp((im + 524288) >>> 20, -131072, 131071);
    end
  endfunction

  // Rebuild the newest sample from the bins that did not rise
  function automatic logic [31:0] rebuild(input longint bin_re [8], input longint bin_im [8], input bit rise [8],
                                          input logic [15:0] gain);
    longint re;
    longint im;
    longint scale;
    re = 0;
    im = 0;
    scale = gain;
    for (int k = 0; k < sweeps; k++) begin
      if (!rise[k]) begin
        re += (bin_re[k] * twiddle_re[k] - bin_im[k] * twiddle_im[k] + 65536) >>> 17;
        im += (bin_re[k] * twiddle_im[k] + bin_im[k] * twiddle_re[k] + 65536) >>> 17;
      end
    end
    re = clamp((re * scale + 8192) >>> 14, -32768, 32767);
    im = clamp((im * scale + 8192) >>> 14, -32768, 32767);
    return {re[15:0], im[15:0]};
  endfunction

  // Detect and rebuild the cell in cell_window with the given set
  function automatic outcome_t evaluate(input set_t taken, output longint magnitudes [8]);
    longint bin_re [8];
    longint bin_im [8];
    bit rise [8];
    int rises;
    longint older;
    longint newest;
    outcome_t result;
    transform(taken.taper, bin_re, bin_im);
    rises = 0;
    for (int k = 0; k < 8; k++) begin
      magnitudes[k] = 0;
      rise[k] = 1'b0;
    end
    for (int k = 0; k < sweeps; k++) begin
      magnitudes[k] = magnitude(bin_re[k], bin_im[k]);
      rise[k] = 128 * magnitudes[k] > longint'(taken.bin_threshold) * cell_sums[k];
      rises += rise[k];
    end
    older = 0;
    for (int n = 0; n < sweeps - 1; n++) older += sample_magnitude(cell_window[n]);
    newest = sample_magnitude(cell_window[sweeps-1]);
    result.flag = !cell_pass && rises > sweeps / 2 && 16 * (sweeps - 1) * newest > longint'(taken.raw_threshold) * older;
    result.data = result.flag ? rebuild(bin_re, bin_im, rise, taken.gain) : cell_window[sweeps-1];
    return result;
  endfunction

  function automatic outcome_t evaluate_only(input set_t taken);
    longint magnitudes [8];
    return evaluate(taken, magnitudes);
  endfunction

  // Load the pending set and move to the next bank at a sweep start
  function automatic void model_start();
    if (started && cell_count >= active_set.length) bank_valid[write_bank] = 1'b1;
    write_bank = (write_bank + 1) % sweeps;
    started = 1'b1;
    cell_count = 0;
    if (pending) active_set = pending_set;
    pending = 1'b0;
    sweep_count++;
  endfunction

  // Form the window of the next cell, then store its sample
  function automatic logic [31:0] model_cell(logic [31:0] sample);
    longint magnitudes [8];
    outcome_t result;
    int read_bank;
    int position;
    position = cell_count < 1023 ? cell_count : 1023;
    cell_pass = !started || cell_count < 8 || cell_count >= active_set.length;
    for (int n = 0; n < sweeps - 1; n++) begin
      read_bank = (write_bank + 1 + n) % sweeps;
      cell_window[n] = bank[read_bank][position];
      if (!bank_valid[read_bank]) cell_pass = 1'b1;
    end
    cell_window[sweeps-1] = sample;
    for (int k = 0; k < 8; k++) begin
      cell_sums[k] = 0;
      for (int earlier = cell_count - SUM_CELLS; earlier < cell_count; earlier++)
        if (earlier >= 0) cell_sums[k] += sweep_magnitude[earlier][k];
    end

    result = evaluate(active_set, magnitudes);
    if (cell_count < 1024) sweep_magnitude[cell_count] = magnitudes;
    if (cell_count < active_set.length) bank[write_bank][position] = sample;
    if (cell_count < 1024) cell_count++;
    if (result.flag) flagged_count++;
    return result.data;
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

  // Compare every output entry in order
  always @(posedge smp_clk_out) begin
    logic [33:0] seen;
    seen = {smp_out_sweep, smp_out_valid, smp_out_i, smp_out_q};
    if (monitor_on && (smp_out_sweep === 1'b1 || smp_out_valid === 1'b1)) begin
      if (expected_pos >= expected.size()) fail($sformatf("extra entry %s", describe(seen)));
      else begin
        matched.push_back(seen === expected[expected_pos]);
        if (seen !== expected[expected_pos])
          fail($sformatf("entry %0d%s: expected %s, seen %s", expected_pos, expected_label[expected_pos],
                         describe(expected[expected_pos]), describe(seen)));
        expected_pos++;
      end
    end
  end

  // Queue a line, and the entry that must leave for it; return the entry's index
  function automatic int push_line(bit sweep, bit valid, logic [31:0] sample, string label);
    logic [33:0] entry;
    lines.push_back({sweep, valid, valid ? sample : 32'h0});
    lines_pushed++;
    if (!sweep && !valid) return -1;
    if (sweep) model_start();
    entry = {sweep, valid, 32'h0};
    if (valid) entry[31:0] = model_cell(sample);
    expected.push_back(entry);
    expected_label.push_back(label);
    return expected.size() - 1;
  endfunction

  function automatic logic [31:0] level(int step);
    return {16'(LEVEL_I + step), 16'h0};
  endfunction

  // Queue a level sweep with its start on cell 0
  function automatic void push_level_sweep();
    for (int position = 0; position < CELLS; position++) void'(push_line(position == 0, 1'b1, level(0), ""));
  endfunction

  task automatic expect_read(input logic [6:0] address, input logic [15:0] want, input string label);
    logic [23:0] reply;
    spi_frame({1'b1, address, 16'h0}, reply);
    if (reply[15:0] !== want)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", label, address, reply[15:0], want));
    else $display("back_to_back: %s, register %02h reads %0d", label, address, reply[15:0]);
  endtask

  // Start a commit so that its 24th rising edge comes offset_ns after the capture of line start_line
  task automatic commit_at(input int start_line, input real offset_ns);
    real capture_ns;
    real frame_ns;
    real edge_ns;
    @(negedge smp_clk);
    #1;
    // Line start_line leaves the queue at a falling edge and is captured half a period later
    capture_ns = $realtime - 1.0 + (start_line + 1 - lines_driven) * SMP_PERIOD_NS + SMP_PERIOD_NS / 2.0;
    frame_ns = capture_ns + offset_ns - FRAME_EDGE_NS;
    if (frame_ns < $realtime || frame_ns < spi_cs_rise_ns + SPI_GAP_NS) begin
      fail($sformatf("commit %0.1f ns after a tested sweep's start can't start in time", offset_ns));
      return;
    end
    #(frame_ns - $realtime);
    spi_write(ADDR_CMD, CMD_COMMIT);
    edge_ns = spi_last_edge_ns - capture_ns;
    if (edge_ns - offset_ns > 0.01 || edge_ns - offset_ns < -0.01)
      fail($sformatf("commit's 24th rising edge %0.3f ns after the capture, not %0.3f", edge_ns, offset_ns));
  endtask

  function automatic string change_text(set_t earlier, set_t later);
    string text;
    text = "";
    if (later.gain != earlier.gain) text = {text, $sformatf(", GAIN %04h to %04h", earlier.gain, later.gain)};
    if (later.raw_threshold != earlier.raw_threshold)
      text = {text, $sformatf(", THRESHOLD %02h to %02h", earlier.raw_threshold, later.raw_threshold)};
    if (later.taper != earlier.taper)
      text = {text, $sformatf(", TAPER%0d %04h to %04h", sweeps - 1, earlier.taper[sweeps-1], later.taper[sweeps-1])};
    return text.len() > 2 ? text.substr(2, text.len() - 1) : "no change";
  endfunction

  // Run one case: clean sweeps, the tested sweep with the commit inside it, and the next sweep
  task automatic run_case(input int part, input int kind, input int gap);
    set_t own_set;
    set_t next_set;
    set_t mixed_set;
    outcome_t own;
    outcome_t other;
    int start_line;
    int last_index;
    int next_index;
    string name;
    int step;

    next_set = shadow_set;
    next_set.gain = CASE_GAIN[kind];
    next_set.raw_threshold = CASE_THRESHOLD[kind];
    next_set.bin_threshold = CASE_THRESHOLD[kind];
    next_set.taper[sweeps-1] = CASE_TAPER[kind];
    step = CASE_STEP[kind];
    name = $sformatf("%s, %s, start %s, gap %0d", part_name[part], change_text(shadow_set, next_set),
                     CASE_BARE[kind] ? "on a line of its own" : "on cell 0", gap);

    // Queue the clean sweeps, so that no raised cell of the case before is left in the window
    for (int sweep = 0; sweep < sweeps - 2; sweep++) push_level_sweep();

    // Queue the tested sweep, its step and its raised last cell
    start_line = lines_pushed;
    for (int position = 0; position < CELLS - 1; position++)
      void'(push_line(position == 0, 1'b1, level(position >= CELLS - 1 - SUM_CELLS ? step : 0), ""));
    own_set = active_set;
    for (int line = 0; line < gap; line++) void'(push_line(1'b0, 1'b0, 32'h0, ""));
    last_index = push_line(1'b0, 1'b1, {RAISED_I, RAISED_Q}, $sformatf(" (last cell, %s)", name));
    own = evaluate_only(own_set);
    if (cell_pass) fail($sformatf("%s: the last cell passes through in the model", name));

    // Tell which parts of the next set the last cell's output depends on
    other = evaluate_only(next_set);
    if (other == own) fail($sformatf("%s: the last cell leaves alike with either set", name));
    mixed_set = own_set;
    mixed_set.gain = next_set.gain;
    if (evaluate_only(mixed_set) != own) parts_by_gain++;
    mixed_set = own_set;
    mixed_set.taper = next_set.taper;
    if (evaluate_only(mixed_set) != own) parts_by_taper++;
    mixed_set = own_set;
    mixed_set.raw_threshold = next_set.raw_threshold;
    if (evaluate_only(mixed_set) != own) parts_by_raw++;
    mixed_set = own_set;
    mixed_set.bin_threshold = next_set.bin_threshold;
    if (evaluate_only(mixed_set) != own) parts_by_bin++;
    pending_set = next_set;
    pending = 1'b1;

    // Queue the next sweep, with cell 8 raised after the step
    if (CASE_BARE[kind]) void'(push_line(1'b1, 1'b0, 32'h0, ""));
    for (int position = 0; position < CELLS; position++) begin
      if (position == NEXT_RAISED_CELL) begin
        next_index = push_line(1'b0, 1'b1, {RAISED_I, RAISED_Q}, $sformatf(" (cell 8 of the next sweep, %s)", name));
        if (evaluate_only(own_set) == evaluate_only(active_set))
          fail($sformatf("%s: cell 8 of the next sweep leaves alike with either set", name));
      end
      else void'(push_line(position == 0 && !CASE_BARE[kind], 1'b1, level(position < NEXT_RAISED_CELL ? step : 0), ""));
    end
    if (active_set != next_set) fail($sformatf("%s: the model did not load the committed set", name));

    run_part.push_back(part);
    run_kind.push_back(kind);
    run_last.push_back(last_index);
    run_next.push_back(next_index);
    run_name.push_back(name);
    run_other.push_back(other);
    tested_sent += 2;
    pairs_sent[part]++;

    // Write the registers that change, then commit in the middle of the tested sweep
    if (next_set.gain != shadow_set.gain) spi_write(ADDR_GAIN, next_set.gain);
    if (next_set.raw_threshold != shadow_set.raw_threshold) spi_write(ADDR_THRESHOLD, 16'(next_set.raw_threshold));
    if (next_set.taper != shadow_set.taper)
      spi_write(ADDR_TAPER + 7'(sweeps - 1), next_set.taper[sweeps-1]);
    shadow_set = next_set;
    commit_at(start_line, CELLS / 2 * SMP_PERIOD_NS);
    $display("back_to_back: running %s", name);
    wait (lines.size() == 0);
  endtask

  // Wait until every queued entry has left
  task automatic drain();
    int waited;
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
  endtask

  // Report the cases of a part: outputs of the tested cells and the slots of each pair
  task automatic report_part(input int part);
    longint slots;
    int seen_last;
    int seen_next;
    int next_slot;
    bit kind_met [CASES];
    for (int kind = 0; kind < CASES; kind++) kind_met[kind] = 1'b0;
    for (int index = 0; index < run_part.size(); index++) begin
      if (run_part[index] != part) continue;
      slots = -1;
      if (read_cycle.size() > run_last[index] + 1)
        slots = read_cycle[run_last[index]+1] - read_cycle[run_last[index]];
      if (slots == 2) begin
        pairs_met[part]++;
        kind_met[run_kind[index]] = 1'b1;
      end
      else if (part == 1)
        fail($sformatf("%s: last cell and next start read %0d cycles apart, not 2", run_name[index], slots));
      seen_last = run_last[index] < matched.size() && matched[run_last[index]];
      seen_next = run_next[index] < matched.size() && matched[run_next[index]];
      tested_seen += seen_last + seen_next;
      $display("back_to_back: case %0d, %s: last cell %s %s (%s with the next set), start read %0d cycles later, cell 8 of the next sweep %s %s",
               index + 1, run_name[index], seen_last ? "right at" : "WRONG, expected",
               sample_text(expected[run_last[index]][31:0]), sample_text(run_other[index].data), slots,
               seen_next ? "right at" : "WRONG, expected", sample_text(expected[run_next[index]][31:0]));
    end
    for (int kind = 0; kind < CASES; kind++)
      if (!kind_met[kind]) fail($sformatf("%s: case %0d never had its last cell and next start in consecutive slots",
                                          part_name[part], kind + 1));
    $display("back_to_back: %s, %0d of %0d last cells read in the slot before the next start", part_name[part],
             pairs_met[part], pairs_sent[part]);

    // Count the entries of the part read in the slot after the one before
    next_slot = 0;
    for (int index = part_first[part] + 1; index < part_end[part] && index < read_cycle.size(); index++)
      next_slot += read_cycle[index] - read_cycle[index-1] == 2;
    $display("back_to_back: %s, %0d of %0d entries read in the slot after the one before", part_name[part], next_slot,
             part_end[part] - part_first[part] - 1);
    if (part == 1 && next_slot != part_end[part] - part_first[part] - 1) fail("full rate left an entry slot empty");
  endtask

  // Move smp_clk to twice the core period, its edges inside the phase window after core_clk's
  task automatic go_full_rate();
    int period_ps;
    longint edge_ps;
    longint rise_ps;
    longint offset_ps;
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    @(posedge core_clk);
    edge_ps = longint'($realtime * 1000.0);
    forever begin
      @(negedge smp_clk);
      #1;
      rise_ps = longint'(($realtime - 1.0 + SMP_PERIOD_NS / 2.0) * 1000.0);
      offset_ps = (rise_ps - edge_ps) % period_ps;
      if (offset_ps >= PHASE_FIRST_PS && offset_ps < PHASE_FIRST_PS + PHASE_WINDOW_PS) break;
    end
    SMP_PERIOD_NS = 2.0 * period_ps / 1000.0;
    $display("back_to_back: smp_clk now %0.3f ns, each edge %0.3f ns after a rising edge of core_clk", SMP_PERIOD_NS,
             offset_ps / 1000.0);
  endtask

  // Run the test
  initial begin : main
    string text;
    if ($value$plusargs("period_ns=%s", text)) core_period_ns = text.atoreal();
    if (!$value$plusargs("sweeps=%d", sweeps)) begin
      $display("back_to_back: +sweeps is not given");
      fail("no window length");
      finish_run();
    end
    if (sweeps < 6 || sweeps > 8) begin
      fail($sformatf("no model for %0d sweeps", sweeps));
      finish_run();
    end
    $display("back_to_back: %0d sweeps, core_clk %0.3f ns, smp_clk %0.3f ns, then %0.3f ns", sweeps, core_period_ns,
             SMP_PERIOD_NS, 2.0 * $rtoi(core_period_ns * 1000.0 + 0.5) / 1000.0);
    make_twiddles();
    for (int index = 0; index < 8; index++) bank_valid[index] = 1'b0;
    for (int index = 0; index < 8; index++)
      for (int position = 0; position < 1024; position++) bank[index][position] = 32'h0;
    active_set = '{length: 11'd1024, gain: START_GAIN, raw_threshold: START_THRESHOLD,
                   bin_threshold: START_THRESHOLD, taper: {8{FLAT_TAPER}}};
    shadow_set = active_set;
    shadow_set.length = 11'(CELLS);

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

    // Commit the first set, which the first sweep start loads
    spi_write(ADDR_CTRL, 16'h0001);
    spi_write(ADDR_LENGTH, 16'(CELLS));
    spi_write(ADDR_GAIN, START_GAIN);
    spi_write(ADDR_THRESHOLD, 16'(START_THRESHOLD));
    spi_write(ADDR_CMD, CMD_COMMIT);
    pending_set = shadow_set;
    pending = 1'b1;
    repeat (4) @(negedge smp_clk);

    // Fill the window so that the first tested sweep reads full sweeps alone
    @(posedge smp_clk);
    #1;
    push_level_sweep();

    for (int part = 0; part < PARTS; part++) begin
      if (part == 1) begin
        drain();
        go_full_rate();
      end
      part_first[part] = expected.size();
      for (int pass = 0; pass < RATE_PASSES[part]; pass++)
        for (int kind = 0; kind < CASES; kind++) run_case(part, kind, part == 0 ? RATE_GAP[pass] : 0);
      part_end[part] = expected.size();
      drain();
      report_part(part);
    end

    // Close the last sweep, then check the counters
    void'(push_line(1'b1, 1'b0, 32'h0, ""));
    drain();
    $display("back_to_back: last cells that tell the next set apart: gain %0d, taper %0d, newest-sample threshold %0d, bin threshold %0d",
             parts_by_gain, parts_by_taper, parts_by_raw, parts_by_bin);
    if (parts_by_gain == 0 || parts_by_taper == 0 || parts_by_raw == 0 || parts_by_bin == 0)
      fail("some part of the set is never told apart at a last cell");
    expect_read(ADDR_CNT_SWEEP, 16'(sweep_count), "every sweep start read");
    expect_read(ADDR_CNT_DROP, 16'h0, "no sample dropped");
    expect_read(ADDR_CNT_SHORT, 16'h0, "no short sweep");
    expect_read(ADDR_CNT_BLANK, 16'h0, "no blank sweep");
    expect_read(ADDR_CNT_LONG, 16'h0, "no long cell");
    expect_read(ADDR_CNT_FLAGGED, 16'(flagged_count), "every cell that the model flags cancelled");
    finish_run();
  end

endmodule
