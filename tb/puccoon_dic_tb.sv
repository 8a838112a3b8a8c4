// puccoon_dic testbench

`timescale 1ns/1ps

module puccoon_dic_tb #(
  // Sweeps per window of the design. The sign-off bench must leave the design's parameters alone, so a
  // run at 7 or 8 sweeps adds a top that sets the design's SWEEPS to the same value.
  parameter int SWEEPS = 6
);

  // Register addresses
  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_CMD = 7'h02;
  localparam logic [6:0] ADDR_IRQ_MASK = 7'h03;
  localparam logic [6:0] ADDR_STATUS = 7'h04;
  localparam logic [6:0] ADDR_STATUS_CLEAR = 7'h05;
  localparam logic [6:0] ADDR_WINDOW = 7'h06;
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
  localparam logic [6:0] ADDR_CNT_MASKED = 7'h26;

  // Commands
  localparam logic [15:0] CMD_COMMIT = 16'h0001;
  localparam logic [15:0] CMD_SOFT_RESET = 16'h0002;
  localparam logic [15:0] CMD_CNT_CLEAR = 16'h0004;

  // Event file operations
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_RESET = 8'h04;

  // Interface bounds
  localparam int WRITE_EFFECT_CYCLES = 6;
  localparam int IRQ_CYCLES = WRITE_EFFECT_CYCLES + 1;
  localparam int SOFT_RESET_CORE_CYCLES = WRITE_EFFECT_CYCLES + 16;
  localparam int SOFT_RESET_SMP_CYCLES = 4;
  localparam int FIFO_MIN_SMP_CYCLES = 3;
  localparam int FIFO_MAX_SMP_CYCLES = 6;
  localparam int FIFO_MIN_CORE_CYCLES = 2;
  localparam int FIFO_MAX_CORE_CYCLES = 3;
  localparam int CORE_LATENCY_CYCLES = 24;
  localparam real SPI_HALF_NS = 25.0;
  localparam real SPI_GAP_NS = 50.0;
  localparam real MISO_VALID_NS = 20.0;

  // A sweep start 11 smp_clk plus 9 core_clk cycles after rst_n rises must be kept. At 20 ns and
  // 8.695 ns that is 298.3 ns, so the 15th rising edge of smp_clk after the rise is the first.
  localparam int RESET_SWEEP_EDGE = 15;

  // Reset GAIN: unity at the window with the flat taper, 2^31 / (SWEEPS * 0xFFFF) to the nearest
  localparam longint UNITY_SCALE = 64'd1 << 31;
  localparam logic [15:0] GAIN_RESET = 16'((UNITY_SCALE + SWEEPS * 65535 / 2) / (SWEEPS * 65535));

  // Gain of set B in the commit test. Bin 0 of the raised cell is 8000, 8500 or 9000 under set A
  // and 5250, 5750 or 6250 under set B at 6, 7 or 8 sweeps.
  localparam logic [15:0] GAIN_B = SWEEPS == 6 ? 16'd6241 : SWEEPS == 7 ? 16'd6055 : 16'd5898;

  // Scoreboard margins
  localparam int IN_FLIGHT_CYCLES = 32;
  localparam int SOFT_OVERLAP_CYCLES = 20;
  localparam int ERROR_LIMIT = 10;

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

  // Run settings
  string test_name = "";
  int seed = 1;
  real core_period_ns = 8.695;
  real smp_period_ns = 20.0;
  real core_high_ns = 4.347;
  real core_low_ns = 4.348;
  real smp_high_ns = 10.0;
  real smp_low_ns = 10.0;
  real core_phase_ns = 0.0;
  real smp_phase_ns = 0.0;
  real watchdog_ns = 5.0e6;
  bit core_running = 1'b0;
  bit smp_running = 1'b0;
  bit file_run = 1'b0;
  bit own_run = 1'b0;
  bit throughput_run = 1'b0;
  bit monitor_on = 1'b0;
  bit status_quiet = 1'b0;
  bit core_held = 1'b0;
  bit finished = 1'b0;
  bit verbose = 1'b0;
  int error_count = 0;

  // Clock and input history
  longint core_edges = 0;
  longint smp_edges = 0;
  real smp_rise_ns = 0.0;
  int input_entries = 0;
  int input_history[$];

  // Expected entries: [35] data don't care, [34] segment break, [33] sweep, [32] valid, [31:0] I and Q
  logic [35:0] expected[$];
  real expected_time[$];
  int expected_pos = 0;
  int markers_passed = 0;
  int resets_seen = 0;
  real reset_time[$];
  bit reset_soft[$];
  longint reset_edge[$];

  // Output statistics
  int output_entries = 0;
  int output_samples = 0;
  int output_sweeps = 0;
  longint first_sample_edge = -1;
  longint last_sample_edge = -1;
  real latency_min_ns = 1.0e9;
  real latency_max_ns = 0.0;

  // Case files
  logic [35:0] stim[$];
  logic [55:0] events[$];
  int stim_line = -1;
  bit zero_events_done = 1'b0;
  bit events_done = 1'b0;

  // Register port state
  real spi_cs_rise_ns = -1.0e6;
  real spi_edge24_ns = 0.0;
  longint spi_edge24_core = 0;
  logic [15:0] register_model[128];
  bit register_known[128];
  logic [4:0] irq_mask_model = '0;
  longint irq_mask_edge = 0;

  // Own traffic
  typedef enum logic [1:0] {EXACT, REFERENCE, SAME, TWICE} tag_t;

  typedef struct packed {
    logic accepted;
    logic droppable;
    logic flagged;
    tag_t tag;
    logic sweep;
    logic valid;
    logic [15:0] i;
    logic [15:0] q;
  } line_t;

  line_t manual_lines[$];
  tag_t expected_tag[$];
  logic [31:0] expected_input[$];
  bit expected_droppable[$];
  logic [31:0] reference_data = '0;
  bit traffic_on = 1'b0;
  longint traffic_start_edge = 0;
  bit traffic_new_sweep = 1'b1;
  int traffic_length = 32;
  int traffic_cell = 0;
  int traffic_gap_percent = 20;

  // Report errors and the verdict
  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("%s: %0d output entries, %0d errors", test_name, output_entries, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
    // Hold the caller here, so that nothing prints after the verdict.
    forever #1000;
  endtask

  function automatic string describe(logic [35:0] entry);
    return $sformatf("sweep %0d valid %0d I %0d Q %0d (%09h)", entry[33], entry[32],
                     $signed(entry[31:16]), $signed(entry[15:0]), entry[35:0]);
  endfunction

  // Generate the clocks
  initial begin : core_clock
    wait (core_running);
    #(core_phase_ns);
    forever begin
      if (!core_running) wait (core_running);
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin : smp_clock
    wait (smp_running);
    #(smp_phase_ns);
    forever begin
      if (!smp_running) wait (smp_running);
      smp_clk = 1'b1;
      #(smp_high_ns);
      smp_clk = 1'b0;
      #(smp_low_ns);
    end
  end

  // Count edges and input entries
  always @(posedge core_clk) core_edges++;

  always @(posedge smp_clk) begin
    smp_edges++;
    smp_rise_ns = $realtime;
    if (smp_in_valid || smp_in_sweep) input_entries++;
    input_history.push_back(input_entries);
  end

  // Stop on the watchdog or the error limit
  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
        finish_run();
      end
    end
  end

  initial begin : error_limit
    wait (error_count >= ERROR_LIMIT);
    $display("stopping after %0d errors", error_count);
    finish_run();
  end

  // Match output entries against the expected ones
  function automatic void note_reset(bit from_command);
    reset_time.push_back($realtime);
    reset_soft.push_back(from_command);
    reset_edge.push_back(smp_edges);
    resets_seen++;
    if (own_run) begin
      expected.push_back(36'h4_0000_0000);
      expected_time.push_back(-1.0);
      expected_tag.push_back(EXACT);
      expected_input.push_back('0);
      expected_droppable.push_back(1'b0);
    end
  endfunction

  function automatic int in_flight_bound(int reset_index);
    longint last = reset_edge[reset_index] + 4;
    longint first = reset_edge[reset_index] - IN_FLIGHT_CYCLES;
    if (last > input_history.size()) last = input_history.size();
    if (first < 1) return input_history.size() == 0 ? 0 : input_history[last - 1];
    return input_history[last - 1] - input_history[first - 1];
  endfunction

  // End the segment before reset number markers_passed: any prefix of it may have left.
  function automatic void close_segment();
    int lost = 0;
    int bound;
    while (expected_pos < expected.size() && !expected[expected_pos][34]) begin
      if (!expected_droppable[expected_pos]) lost++;
      expected_pos++;
    end
    bound = in_flight_bound(markers_passed);
    if (lost > bound)
      fail($sformatf("reset %0d at %0.3f ns: %0d entries from before it never left, at most %0d were in flight",
                     markers_passed + 1, reset_time[markers_passed], lost, bound));
    if (expected_pos >= expected.size()) begin
      fail($sformatf("reset %0d at %0.3f ns has no segment break in the expected entries",
                     markers_passed + 1, reset_time[markers_passed]));
      markers_passed++;
      return;
    end
    expected_pos++;
    markers_passed++;
  endfunction

  // Close the segments of resets whose overlap window is over.
  function automatic void settle_segments();
    while (resets_seen > markers_passed &&
           $realtime > reset_time[markers_passed] + SOFT_OVERLAP_CYCLES * smp_period_ns)
      close_segment();
  endfunction

  function automatic bit entry_matches(logic [35:0] want, logic [33:0] seen);
    if (want[33:32] !== seen[33:32]) return 1'b0;
    if (want[35]) return 1'b1;
    return want[31:0] === seen[31:0];
  endfunction

  // Compare an entry whose value the bench only knows relative to an earlier cancelled one
  function automatic void check_tag(int index, logic [31:0] data);
    logic [31:0] twice;
    case (expected_tag[index])
      REFERENCE: begin
        reference_data = data;
        if (data === expected_input[index] || data === 32'h0)
          fail($sformatf("entry %0d: reference cell not rebuilt, I %0d Q %0d", index, $signed(data[31:16]),
                         $signed(data[15:0])));
      end
      SAME: if (data !== reference_data)
        fail($sformatf("entry %0d: cell of the same sweep reads %08h, the reference %08h", index, data, reference_data));
      TWICE: begin
        twice = {reference_data[30:16], 1'b0, reference_data[14:0], 1'b0};
        if (data !== twice)
          fail($sformatf("entry %0d: cell after the new gain reads %08h, expected %08h", index, data, twice));
      end
      default: ;
    endcase
  endfunction

  function automatic void check_latency(int index);
    real latency;
    real low;
    real high;
    if (expected_time[index] < 0.0) return;
    latency = $realtime - smp_period_ns / 2.0 - expected_time[index];
    if (latency < latency_min_ns) latency_min_ns = latency;
    if (latency > latency_max_ns) latency_max_ns = latency;
    low = FIFO_MIN_SMP_CYCLES * smp_period_ns + (CORE_LATENCY_CYCLES + FIFO_MIN_CORE_CYCLES) * core_period_ns;
    high = FIFO_MAX_SMP_CYCLES * smp_period_ns + (CORE_LATENCY_CYCLES + FIFO_MAX_CORE_CYCLES) * core_period_ns;
    if (latency < low - 0.01 || latency > high + 0.01)
      fail($sformatf("latency: entry %0d took %0.3f ns from input to output edge, outside %0.3f to %0.3f ns",
                     index, latency, low, high));
  endfunction

  function automatic void score(logic [33:0] seen);
    bit window;
    forever begin
      if (expected_pos < expected.size() && expected[expected_pos][34]) begin
        if (resets_seen > markers_passed) begin
          expected_pos++;
          markers_passed++;
          continue;
        end
        fail($sformatf("extra entry before the reset that ends its segment: %s", describe({2'b00, seen})));
        return;
      end
      if (resets_seen > markers_passed) begin
        window = reset_soft[markers_passed] &&
                 $realtime <= reset_time[markers_passed] + SOFT_OVERLAP_CYCLES * smp_period_ns;
        if (window && expected_pos < expected.size() && entry_matches(expected[expected_pos], seen)) begin
          check_latency(expected_pos);
          check_tag(expected_pos, seen[31:0]);
          expected_pos++;
          return;
        end
        close_segment();
        continue;
      end
      if (expected_pos < expected.size() && expected_droppable[expected_pos] &&
          !entry_matches(expected[expected_pos], seen)) begin
        // Pass over an entry that the closed input may drop; its test checks the drop count
        expected_pos++;
        continue;
      end
      if (expected_pos >= expected.size()) begin
        fail($sformatf("extra entry after all %0d expected: %s", expected.size(), describe({2'b00, seen})));
        return;
      end
      if (!entry_matches(expected[expected_pos], seen))
        fail($sformatf("entry %0d: expected %s, seen %s", expected_pos,
                       describe(expected[expected_pos]), describe({2'b00, seen})));
      else begin
        check_latency(expected_pos);
        check_tag(expected_pos, seen[31:0]);
      end
      expected_pos++;
      return;
    end
  endfunction

  function automatic int outstanding();
    int count = 0;
    for (int index = expected_pos; index < expected.size(); index++)
      if (!expected[index][34] && !expected_droppable[index]) count++;
    return count;
  endfunction

  // Check the output pins
  always @(posedge smp_clk_out) begin
    if (monitor_on) begin
      // Leave unknown data to the scoreboard, since a don't-care entry may carry it.
      if ($isunknown({smp_out_sweep, smp_out_valid}))
        fail("smp_out_valid or smp_out_sweep unknown");
      if (smp_out_valid !== 1'b1 && (smp_out_i !== 16'h0 || smp_out_q !== 16'h0))
        fail($sformatf("output data not zero while smp_out_valid is low: I %04h Q %04h", smp_out_i, smp_out_q));
      if (!rst_n && (smp_out_valid !== 1'b0 || smp_out_sweep !== 1'b0))
        fail("output entry while rst_n is low");
      else if (smp_out_valid === 1'b1 || smp_out_sweep === 1'b1) begin
        output_entries++;
        if (smp_out_sweep === 1'b1) output_sweeps++;
        if (smp_out_valid === 1'b1) begin
          output_samples++;
          if (first_sample_edge < 0) first_sample_edge = core_edges;
          last_sample_edge = core_edges;
        end
        if (verbose) $display("%0.3f ns out %s, next expected %0d", $realtime,
                              describe({2'b00, smp_out_sweep, smp_out_valid, smp_out_i, smp_out_q}), expected_pos);
        score({smp_out_sweep, smp_out_valid, smp_out_i, smp_out_q});
      end
    end
  end

  always @(posedge smp_clk) begin
    #0.5;
    if (monitor_on && smp_clk_out !== 1'b0) fail("smp_clk_out is not low after a rising edge of smp_clk");
  end

  always @(negedge smp_clk) begin
    #0.5;
    if (monitor_on && smp_clk_out !== 1'b1) fail("smp_clk_out is not high after a falling edge of smp_clk");
  end

  always @(negedge smp_clk) begin
    if (monitor_on && spi_cs_n && $realtime > spi_cs_rise_ns + MISO_VALID_NS && spi_miso !== 1'b0)
      fail("spi_miso not low while spi_cs_n is high");
  end

  always @(negedge core_clk) begin
    if (monitor_on && $isunknown(irq)) fail("irq unknown");
    if (monitor_on && irq_mask_model == 5'd0 && core_edges > irq_mask_edge + IRQ_CYCLES && irq !== 1'b0)
      fail("irq high while IRQ_MASK is zero");
  end

  // Check the bench's own release of rst_n against the board's duty: spi_cs_n high and spi_sck still
  // for RESET_QUIET_NS before the rise. spi_cs_n may fall at the instant of the rise.
  localparam real RESET_QUIET_NS = 50.0;
  real sck_edge_ns = -1.0e6;
  real cs_fall_ns = -1.0e6;
  real cs_rise_ns = -1.0e6;

  always @(spi_sck) sck_edge_ns = $realtime;
  always @(negedge spi_cs_n) cs_fall_ns = $realtime;
  always @(posedge spi_cs_n) cs_rise_ns = $realtime;

  // Judge 1 ps after the rise, so that every edge of the same instant has been noted whatever the order.
  always @(posedge rst_n) begin
    real rise_ns;
    rise_ns = $realtime;
    #0.001;
    if (sck_edge_ns > rise_ns - RESET_QUIET_NS)
      fail($sformatf("rst_n rose %0.3f ns after an edge of spi_sck, less than %0.0f ns", rise_ns - sck_edge_ns,
                     RESET_QUIET_NS));
    if ((spi_cs_n !== 1'b1 && cs_fall_ns < rise_ns) || cs_rise_ns > rise_ns - RESET_QUIET_NS)
      fail($sformatf("rst_n rose with spi_cs_n low in the %0.0f ns before", RESET_QUIET_NS));
  end

  // Model the register values
  function automatic void registers_reset();
    for (int address = 0; address < 128; address++) begin
      register_model[address] = 16'h0;
      register_known[address] = 1'b1;
    end
    register_model[ADDR_ID] = 16'h0D1C;
    register_model[ADDR_LENGTH] = 16'd1024;
    register_model[ADDR_THRESHOLD] = 16'h0040;
    register_model[ADDR_GAIN] = GAIN_RESET;
    register_model[ADDR_WINDOW] = 16'(SWEEPS);
    for (int n = 0; n < 8; n++) register_model[ADDR_TAPER + n] = 16'hFFFF;
    register_known[ADDR_STATUS] = 1'b0;
    for (int address = ADDR_CNT_SWEEP; address <= ADDR_CNT_FLAGGED; address++) register_known[address] = 1'b0;
    irq_mask_model = 5'd0;
    irq_mask_edge = core_edges - IRQ_CYCLES - 1;
  endfunction

  function automatic void register_write(logic [6:0] address, logic [15:0] data);
    case (address)
      ADDR_CTRL: register_model[address] = {15'd0, data[0]};
      ADDR_IRQ_MASK: register_model[address] = {11'd0, data[4:0]};
      ADDR_THRESHOLD: register_model[address] = {8'd0, data[7:0]};
      ADDR_GAIN: register_model[address] = data;
      ADDR_LENGTH: begin
        // The bench does not decide between bits 10:0 and the whole word for a clamp above bit 10.
        register_known[address] = data[15:11] == 5'd0;
        register_model[address] = data < 16 ? 16'd16 : data > 1024 ? 16'd1024 : data;
      end
      default: begin
        if (address >= ADDR_TAPER && address < ADDR_TAPER + 8) register_model[address] = data;
      end
    endcase
  endfunction

  // Drive the register port
  function automatic void frame_done(logic [23:0] word);
    spi_edge24_ns = $realtime;
    spi_edge24_core = core_edges;
    if (word[23] || !rst_n || core_held) return;
    register_write(word[22:16], word[15:0]);
    if (word[22:16] == ADDR_IRQ_MASK) begin
      irq_mask_model = word[4:0];
      irq_mask_edge = core_edges;
    end
    if (word[22:16] == ADDR_CMD && word[1]) begin
      note_reset(1'b1);
      traffic_on = 1'b0;
    end
  endfunction

  // Drive one frame in mode 0 and check MISO against its timing: each bit must be settled
  // MISO_VALID_NS after the falling edge and hold until the next falling edge.
  task automatic spi_frame(input logic [23:0] word, input int bits, input real half_ns, input real hold_ns,
                           output logic [23:0] reply);
    logic settled;
    real gap_ns;
    reply = '0;
    gap_ns = spi_cs_rise_ns + SPI_GAP_NS - $realtime;
    if (gap_ns > 0.0) #(gap_ns);
    if (monitor_on && spi_miso !== 1'b0) fail("spi_miso not low while spi_cs_n is high");
    spi_cs_n = 1'b0;
    spi_mosi = word[23];
    #(MISO_VALID_NS);
    settled = spi_miso;
    #(half_ns - MISO_VALID_NS);
    for (int index = 0; index < bits; index++) begin
      if (index < 24 && spi_miso !== settled)
        fail($sformatf("MISO bit %0d changed between %0.0f ns after the falling edge and the rising edge",
                       23 - index, MISO_VALID_NS));
      spi_sck = 1'b1;
      if (index < 24) reply = {reply[22:0], settled};
      if (index == 23) frame_done(word);
      #(half_ns);
      if (index < 24 && spi_miso !== settled)
        fail($sformatf("MISO bit %0d changed before the falling edge", 23 - index));
      spi_sck = 1'b0;
      if (index + 1 < bits) begin
        spi_mosi = index + 1 < 24 ? word[22 - index] : 1'($urandom);
        #(MISO_VALID_NS);
        settled = spi_miso;
        #(half_ns - MISO_VALID_NS);
      end
    end
    if (hold_ns > half_ns) #(hold_ns - half_ns);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise_ns = $realtime;
    if (bits >= 24 && reply[23:16] !== 8'h00)
      fail($sformatf("MISO bits 23:16 are %02h, not zero", reply[23:16]));
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data, input string label);
    logic [23:0] reply;
    bit known;
    logic [15:0] previous;
    known = register_known[address] && rst_n && !core_held;
    previous = register_model[address];
    spi_frame({1'b0, address, data}, 24, SPI_HALF_NS, SPI_HALF_NS, reply);
    if (known && reply[15:0] !== previous)
      fail($sformatf("%s: write of %04h to %02h returned %04h on MISO, the value before the write is %04h",
                     label, data, address, reply[15:0], previous));
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] value);
    logic [23:0] reply;
    spi_frame({1'b1, address, 16'h0}, 24, SPI_HALF_NS, SPI_HALF_NS, reply);
    value = reply[15:0];
    if (address == ADDR_STATUS && status_quiet && core_edges > irq_mask_edge + IRQ_CYCLES &&
        irq !== |(value[4:0] & irq_mask_model))
      fail($sformatf("irq is %b with STATUS %04h and IRQ_MASK %02h on a quiet stream", irq, value, irq_mask_model));
  endtask

  task automatic expect_read(input logic [6:0] address, input logic [15:0] want, input string label);
    logic [15:0] value;
    spi_read(address, value);
    if (value !== want)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", label, address, value, want));
  endtask

  task automatic expect_model(input logic [6:0] address, input string label);
    expect_read(address, register_model[address], label);
  endtask

  // Wait until irq shows want, at most IRQ_CYCLES core cycles after the last write's 24th edge.
  task automatic expect_irq(input logic want, input string label);
    while (irq !== want) begin
      if (core_edges - spi_edge24_core >= IRQ_CYCLES) begin
        fail($sformatf("%s: irq not %b within %0d core cycles of the write", label, want, IRQ_CYCLES));
        return;
      end
      @(negedge core_clk);
    end
    repeat (20) @(negedge core_clk);
    if (irq !== want) fail($sformatf("%s: irq did not stay %b", label, want));
  endtask

  // Apply rst_n
  function automatic void on_reset_fall();
    if (monitor_on) note_reset(1'b0);
    registers_reset();
    traffic_on = 1'b0;
  endfunction

  task automatic pulse_reset(input int low_cycles);
    #1;
    rst_n = 1'b0;
    on_reset_fall();
    repeat (low_cycles) @(negedge smp_clk);
    rst_n = 1'b1;
  endtask

  // Drive sample lines
  function automatic void drive_line(line_t line);
    smp_in_sweep = line.sweep;
    smp_in_valid = line.valid;
    smp_in_i = line.i;
    smp_in_q = line.q;
    if (verbose && (line.sweep || line.valid))
      $display("%0.3f ns in %s, accepted %0d, expected %0d", $realtime, describe({2'b00, line.sweep, line.valid, line.i, line.q}),
               line.accepted, expected.size());
    if (own_run && line.accepted && (line.sweep || line.valid)) begin
      expected.push_back({line.tag != EXACT, 1'b0, line.sweep, line.valid,
                          line.valid && !line.flagged ? {line.i, line.q} : 32'h0});
      expected_time.push_back($realtime + smp_low_ns);
      expected_tag.push_back(line.tag);
      expected_input.push_back({line.i, line.q});
      expected_droppable.push_back(line.droppable);
    end
  endfunction

  function automatic line_t make_line(bit sweep, bit valid, logic [15:0] i, logic [15:0] q, bit accepted);
    line_t line;
    line.accepted = accepted;
    line.droppable = 1'b0;
    line.flagged = 1'b0;
    line.tag = EXACT;
    line.sweep = sweep;
    line.valid = valid;
    line.i = i;
    line.q = q;
    return line;
  endfunction

  function automatic line_t idle_line();
    return make_line(1'b0, 1'b0, 16'($urandom), 16'($urandom), 1'b0);
  endfunction

  function automatic void traffic_step();
    bit blank;
    bit first_cell;
    if (traffic_new_sweep) begin
      traffic_length = $urandom_range(16, 56);
      blank = $urandom_range(0, 9) == 0;
      first_cell = !blank && $urandom_range(0, 3) != 0;
      drive_line(make_line(1'b1, first_cell, 16'($urandom), 16'($urandom), 1'b1));
      traffic_cell = first_cell ? 1 : 0;
      traffic_new_sweep = blank;
      return;
    end
    if ($urandom_range(0, 99) < traffic_gap_percent) begin
      drive_line(idle_line());
      return;
    end
    drive_line(make_line(1'b0, 1'b1, 16'($urandom), 16'($urandom), 1'b1));
    traffic_cell++;
    if (traffic_cell >= traffic_length) traffic_new_sweep = 1'b1;
  endfunction

  always @(negedge smp_clk) begin
    if (own_run) begin
      if (manual_lines.size() > 0) drive_line(manual_lines.pop_front());
      else if (traffic_on && smp_edges + 1 >= traffic_start_edge) traffic_step();
      else drive_line(idle_line());
    end
  end

  // Start traffic with a sweep start captured at the given rising edge of smp_clk.
  function automatic void start_traffic(longint edge_number);
    traffic_start_edge = edge_number;
    traffic_new_sweep = 1'b1;
    traffic_on = 1'b1;
  endfunction

  // Leave control changes a little after the falling edge, so that the line driver has run.
  task automatic after_fall();
    @(negedge smp_clk);
    #1;
  endtask

  task automatic wait_lines();
    while (manual_lines.size() > 0) after_fall();
  endtask

  task automatic wait_drained(input int limit_cycles, input string label);
    int waited = 0;
    settle_segments();
    while (outstanding() > 0 && waited < limit_cycles) begin
      after_fall();
      waited++;
      settle_segments();
    end
    if (outstanding() > 0)
      fail($sformatf("%s: %0d expected entries not out after %0d cycles, next %s", label, outstanding(),
                     limit_cycles, describe(expected[expected_pos])));
    repeat (8) after_fall();
  endtask

  // Find the first smp_clk rising edge at or after a time
  function automatic longint edge_at(real time_ns);
    longint steps = 0;
    while (smp_rise_ns + steps * smp_period_ns < time_ns - 0.001) steps++;
    return smp_edges + steps;
  endfunction

  // Load a case
  typedef logic [63:0] words_t[$];

  function automatic words_t read_words(string name, bit required);
    words_t words;
    int file;
    logic [63:0] word;
    string path = {"tests/cases/", test_name, SWEEPS == 6 ? "" : $sformatf("_n%0d", SWEEPS), name};
    file = $fopen(path, "r");
    if (file == 0) begin
      if (required) fail($sformatf("cannot open %s", path));
      return words;
    end
    while ($fscanf(file, "%h\n", word) == 1) words.push_back(word);
    if (!$feof(file)) fail($sformatf("%s: unreadable line after %0d lines", path, words.size()));
    $fclose(file);
    return words;
  endfunction

  task automatic load_case();
    words_t words;
    words = read_words(".stim.hex", 1'b1);
    foreach (words[index]) stim.push_back(words[index][35:0]);
    words = read_words(".expect.hex", 1'b1);
    foreach (words[index]) begin
      expected.push_back(words[index][35:0]);
      expected_time.push_back(-1.0);
      expected_tag.push_back(EXACT);
      expected_input.push_back('0);
      expected_droppable.push_back(1'b0);
    end
    words = read_words(".events.hex", 1'b0);
    foreach (words[index]) events.push_back(words[index][55:0]);
    if (stim.size() == 0 || expected.size() == 0)
      fail($sformatf("case %s has %0d stimulus lines and %0d expected entries", test_name, stim.size(), expected.size()));
    if (error_count > 0) finish_run();
    $display("%s: %0d lines, %0d events, %0d expected entries%s", test_name, stim.size(), events.size(),
             expected.size(), case_finding(test_name));
  endtask

  function automatic string case_finding(string name);
    case (name)
      "rst_traffic": return ", finding 1: rst_n in mid-traffic";
      "interference": return ", finding 2: clean sweeps after a hit";
      "spi": return ", finding 3: every frame with the earliest cs_n rise";
      "soft_traffic": return ", finding 5: soft reset in mid-traffic";
      "throughput": return ", finding 6: gapless sweeps at twice the core period";
      "blank_short": return ", finding 7: blank sweeps";
      default: return "";
    endcase
  endfunction

  task automatic run_event(input int index);
    logic [55:0] event_word;
    logic [7:0] op;
    logic [6:0] address;
    logic [15:0] data;
    logic [15:0] value;
    event_word = events[index];
    op = event_word[31:24];
    address = event_word[22:16];
    data = event_word[15:0];
    if (event_word[23]) fail($sformatf("event %0d: address %02h out of range", index, event_word[23:16]));
    case (op)
      OP_WRITE: spi_write(address, data, $sformatf("event %0d", index));
      OP_READ: begin
        spi_read(address, value);
        if (value !== data)
          fail($sformatf("event %0d (line %0d): register %02h reads %04h, expected %04h", index,
                         event_word[55:32], address, value, data));
      end
      OP_RESET: pulse_reset(data);
      default: fail($sformatf("event %0d: unknown op %02h", index, op));
    endcase
  endtask

  task automatic play_case();
    status_quiet = 1'b1;
    fork
      begin : event_runner
        for (int index = 0; index < events.size(); index++) begin
          if (events[index][55:32] > 0) begin
            zero_events_done = 1'b1;
            wait (stim_line >= int'(events[index][55:32]));
          end
          run_event(index);
        end
        zero_events_done = 1'b1;
        events_done = 1'b1;
      end
    join_none
    wait (zero_events_done);
    for (int line = 0; line < stim.size(); line++) begin
      @(negedge smp_clk);
      smp_in_sweep = stim[line][33];
      smp_in_valid = stim[line][32];
      smp_in_i = stim[line][31:16];
      smp_in_q = stim[line][15:0];
      stim_line = line;
    end
    @(negedge smp_clk);
    smp_in_sweep = 1'b0;
    smp_in_valid = 1'b0;
    smp_in_i = 16'h0;
    smp_in_q = 16'h0;
    wait (events_done);
    wait_drained(400, "end of case");
  endtask

  // Check the register port, counters, interrupt and a hit after reset
  task automatic run_port();
    logic [23:0] reply;
    logic [15:0] value;
    logic [15:0] lengths[10] = '{16'd5, 16'd1000, 16'd1025, 16'h07FF, 16'd17, 16'd15, 16'd16, 16'd0, 16'd1023, 16'd1024};
    logic [6:0] ignored[12] = '{ADDR_ID, ADDR_CTRL, ADDR_CMD, ADDR_THRESHOLD, ADDR_STATUS_CLEAR, ADDR_CNT_MASKED,
                                ADDR_WINDOW, 7'h07, 7'h41, 7'h49, 7'h53, 7'h7F};
    int cuts[6] = '{1, 7, 8, 9, 16, 23};
    status_quiet = 1'b1;

    $display("port: reset values");
    for (int address = 0; address < 128; address++)
      if (register_known[address] && (address < 8'h28 || address == 8'h30 || address == 8'h40 || address == 8'h7F))
        expect_model(7'(address), "reset value");
    expect_read(ADDR_STATUS, 16'h0000, "reset value");
    for (int address = ADDR_CNT_SWEEP; address <= ADDR_CNT_FLAGGED; address++)
      expect_read(7'(address), 16'h0000, "reset value");
    expect_read(ADDR_WINDOW, 16'(SWEEPS), "WINDOW reads the window length");
    expect_read(ADDR_GAIN, GAIN_RESET, "reset GAIN, unity at the window with the flat taper");

    $display("port: write, read back and the value before each write");
    spi_write(ADDR_CTRL, 16'hFFFF, "CTRL");
    expect_model(ADDR_CTRL, "CTRL bit 0 only");
    spi_write(ADDR_CTRL, 16'h0000, "CTRL");
    expect_model(ADDR_CTRL, "CTRL cleared");
    spi_write(ADDR_IRQ_MASK, 16'hFFFF, "IRQ_MASK");
    expect_model(ADDR_IRQ_MASK, "IRQ_MASK bits 4:0 only");
    spi_write(ADDR_IRQ_MASK, 16'h0000, "IRQ_MASK");
    expect_model(ADDR_IRQ_MASK, "IRQ_MASK cleared");
    foreach (lengths[index]) begin
      spi_write(ADDR_LENGTH, lengths[index], "LENGTH");
      expect_model(ADDR_LENGTH, $sformatf("LENGTH after writing %0d", lengths[index]));
    end
    spi_write(ADDR_THRESHOLD, 16'hA5C3, "THRESHOLD");
    expect_model(ADDR_THRESHOLD, "THRESHOLD bits 7:0 only");
    spi_write(ADDR_GAIN, 16'hBEEF, "GAIN");
    expect_model(ADDR_GAIN, "GAIN");
    for (int n = 0; n < 8; n++) spi_write(7'(ADDR_TAPER + n), 16'h1357 + 16'(n) * 16'h2111, "TAPER");
    for (int n = 0; n < 8; n++) expect_model(7'(ADDR_TAPER + n), "TAPER");

    $display("port: writes that must be ignored");
    spi_write(ADDR_ID, 16'hFFFF, "ID");
    spi_write(ADDR_STATUS, 16'h01FF, "STATUS");
    spi_write(ADDR_CNT_SWEEP, 16'h1234, "CNT_SWEEP");
    spi_write(ADDR_CNT_MASKED, 16'hFFFF, "CNT_MASKED");
    spi_write(ADDR_WINDOW, 16'hFFFF, "WINDOW");
    spi_write(ADDR_WINDOW, 16'h0008, "WINDOW");
    spi_write(7'h07, 16'hFFFF, "unlisted");
    spi_write(7'h41, 16'h0001, "alias of CTRL");
    spi_write(7'h49, 16'h0011, "alias of THRESHOLD");
    spi_write(7'h53, 16'h0000, "alias of TAPER3");
    spi_write(7'h7F, 16'hFFFF, "unlisted");
    spi_write(ADDR_CMD, 16'h0000, "CMD");
    spi_write(ADDR_STATUS_CLEAR, 16'h0000, "STATUS_CLEAR");
    foreach (ignored[index]) expect_model(ignored[index], "after an ignored write");
    expect_model(7'(ADDR_TAPER + 3), "TAPER3 after a write to its alias");
    expect_read(ADDR_STATUS, 16'h0000, "STATUS after an ignored write");
    expect_read(ADDR_CNT_SWEEP, 16'h0000, "CNT_SWEEP after an ignored write");
    expect_read(ADDR_WINDOW, 16'(SWEEPS), "WINDOW after writes");

    $display("port: frame variants");
    spi_write(ADDR_GAIN, 16'h1357, "finding 3: back-to-back write");
    expect_model(ADDR_GAIN, "finding 3: read right after the earliest cs_n rise");
    spi_frame({1'b0, ADDR_GAIN, 16'h2468}, 32, SPI_HALF_NS, SPI_HALF_NS, reply);
    expect_model(ADDR_GAIN, "rising edges after the 24th");
    expect_model(ADDR_THRESHOLD, "rising edges after the 24th");
    foreach (cuts[index]) begin
      spi_frame({1'b0, ADDR_GAIN, 16'h5A5A}, cuts[index], SPI_HALF_NS, SPI_HALF_NS, reply);
      expect_model(ADDR_GAIN, $sformatf("frame reset: write cut after %0d bits", cuts[index]));
    end
    spi_frame({1'b1, ADDR_ID, 16'h0000}, 12, SPI_HALF_NS, SPI_HALF_NS, reply);
    spi_write(ADDR_GAIN, 16'h0F0F, "frame reset: write after a cut read");
    expect_model(ADDR_GAIN, "frame reset: write after a cut read");
    spi_frame({1'b0, ADDR_THRESHOLD, 16'h0021}, 24, 500.0, 2000.0, reply);
    expect_model(ADDR_THRESHOLD, "slow clock and late cs_n rise");
    spi_frame({1'b1, ADDR_THRESHOLD, 16'h0000}, 24, 250.0, 250.0, reply);
    if (reply[15:0] !== 16'h0021) fail($sformatf("slow read: THRESHOLD reads %04h, expected 0021", reply[15:0]));

    $display("port: restore the shadow set");
    spi_write(ADDR_THRESHOLD, 16'h0040, "restore");
    spi_write(ADDR_GAIN, GAIN_RESET, "restore");
    for (int n = 0; n < 8; n++) spi_write(7'(ADDR_TAPER + n), 16'hFFFF, "restore");

    $display("port: finding 7: drops, commit, long, blank and short sweeps");
    status_quiet = 1'b0;
    for (int n = 0; n < 3; n++) manual_lines.push_back(make_line(1'b0, 1'b1, 16'(n + 1), 16'(n + 7), 1'b0));
    wait_lines();
    wait_drained(100, "drops");
    status_quiet = 1'b1;
    spi_write(ADDR_LENGTH, 16'd16, "LENGTH");
    spi_write(ADDR_CMD, CMD_COMMIT, "commit");
    expect_read(ADDR_STATUS, 16'h0101, "DROP flag and COMMIT_PENDING");
    expect_model(ADDR_LENGTH, "shadow LENGTH");
    status_quiet = 1'b0;
    push_sweep(1'b1, 16, 2, 1'b1);
    push_sweep(1'b1, 20, 3, 1'b1);
    manual_lines.push_back(make_line(1'b1, 1'b0, 16'h7FFF, 16'h8000, 1'b1));
    manual_lines.push_back(make_line(1'b1, 1'b0, 16'h1234, 16'h5678, 1'b1));
    push_sweep(1'b0, 5, 1, 1'b1);
    push_sweep(1'b1, 16, 0, 1'b1);
    wait_lines();
    wait_drained(200, "counted sweeps");
    status_quiet = 1'b1;
    expect_read(ADDR_STATUS, 16'h0007, "DROP, SHORT and LONG after the commit has loaded");
    expect_read(ADDR_CNT_SWEEP, 16'd6, "finding 7: CNT_SWEEP counts blank sweep starts");
    expect_read(ADDR_CNT_DROP, 16'd3, "CNT_DROP");
    expect_read(ADDR_CNT_SHORT, 16'd1, "CNT_SHORT");
    expect_read(ADDR_CNT_BLANK, 16'd2, "finding 7: CNT_BLANK");
    expect_read(ADDR_CNT_LONG, 16'd4, "CNT_LONG");
    expect_read(ADDR_CNT_FLAGGED, 16'd0, "CNT_FLAGGED");
    expect_read(ADDR_CNT_MASKED, 16'd0, "CNT_MASKED");
    spi_write(ADDR_CMD, CMD_CNT_CLEAR, "CNT_CLEAR");
    for (int address = ADDR_CNT_SWEEP; address <= ADDR_CNT_MASKED; address++)
      expect_read(7'(address), 16'h0000, "after CNT_CLEAR");
    expect_read(ADDR_STATUS, 16'h0007, "flags after CNT_CLEAR");

    $display("port: interrupt follows flags and mask");
    spi_write(ADDR_IRQ_MASK, 16'h0001, "IRQ_MASK");
    expect_irq(1'b1, "DROP unmasked");
    spi_write(ADDR_IRQ_MASK, 16'h0018, "IRQ_MASK");
    expect_irq(1'b0, "only clear flags unmasked");
    spi_write(ADDR_IRQ_MASK, 16'h0004, "IRQ_MASK");
    expect_irq(1'b1, "LONG unmasked");
    spi_write(ADDR_IRQ_MASK, 16'h0002, "IRQ_MASK");
    expect_irq(1'b1, "SHORT unmasked");
    spi_write(ADDR_IRQ_MASK, 16'h001F, "IRQ_MASK");
    expect_irq(1'b1, "all unmasked");
    spi_write(ADDR_STATUS_CLEAR, 16'h0001, "STATUS_CLEAR");
    expect_read(ADDR_STATUS, 16'h0006, "DROP cleared");
    spi_write(ADDR_STATUS_CLEAR, 16'h0006, "STATUS_CLEAR");
    expect_irq(1'b0, "all flags cleared");
    expect_read(ADDR_STATUS, 16'h0000, "all flags cleared");
    expect_model(ADDR_STATUS_CLEAR, "STATUS_CLEAR reads 0");

    $display("port: STATUS from the snapshot while DROP rises in the frame, irq from the live flag");
    spi_write(ADDR_IRQ_MASK, 16'h0001, "IRQ_MASK");
    spi_write(ADDR_CMD, CMD_SOFT_RESET, "soft reset");
    wait_until(spi_edge24_ns + SOFT_RESET_CORE_CYCLES * core_period_ns + SOFT_RESET_SMP_CYCLES * smp_period_ns);
    repeat (2) after_fall();
    status_quiet = 1'b0;
    fork
      spi_read(ADDR_STATUS, value);
      begin
        wait (spi_cs_n === 1'b0);
        #300;
        manual_lines.push_back(make_line(1'b0, 1'b1, 16'h0123, 16'h4567, 1'b0));
        wait (irq === 1'b1 || spi_cs_n === 1'b1);
        if (irq !== 1'b1) fail("irq did not follow the DROP flag while a frame was open");
      end
    join
    if (value !== 16'h0000) fail($sformatf("snapshot: STATUS reads %04h, the flag rose after the frame began", value));
    repeat (20) after_fall();
    status_quiet = 1'b1;
    expect_read(ADDR_CNT_DROP, 16'd1, "CNT_DROP after the soft reset");
    expect_read(ADDR_STATUS, 16'h0001, "DROP after the soft reset");
    spi_write(ADDR_STATUS_CLEAR, 16'h0001, "STATUS_CLEAR");
    expect_irq(1'b0, "DROP cleared");

    $display("port: counters stop at 0xFFFF");
    status_quiet = 1'b0;
    repeat (65540) manual_lines.push_back(make_line(1'b0, 1'b1, 16'($urandom), 16'($urandom), 1'b0));
    wait_lines();
    repeat (20) after_fall();
    status_quiet = 1'b1;
    expect_read(ADDR_CNT_DROP, 16'hFFFF, "CNT_DROP saturated");
    spi_write(ADDR_STATUS_CLEAR, 16'h0001, "STATUS_CLEAR");
    expect_irq(1'b0, "DROP cleared");

    $display("port: findings 1 and 2: a hit after a soft reset and the clean sweeps after it");
    spi_write(ADDR_IRQ_MASK, 16'h0010, "IRQ_MASK");
    spi_write(ADDR_CTRL, 16'h0001, "ENABLE");
    spi_write(ADDR_LENGTH, 16'd96, "LENGTH");
    spi_write(ADDR_CMD, CMD_COMMIT, "commit");
    status_quiet = 1'b0;
    repeat (9) push_hit_sweep(96, -1, 1'b0);
    wait_lines();
    wait_drained(200, "clean history");
    spi_write(ADDR_CMD, CMD_SOFT_RESET, "soft reset");
    spi_write(ADDR_CMD, CMD_COMMIT, "commit after the soft reset");
    for (int sweep = 0; sweep < 10; sweep++)
      push_hit_sweep(96, sweep < SWEEPS ? 10 + 9 * sweep : -1, sweep == SWEEPS - 1);
    wait_lines();
    wait_drained(200, "hit sweeps");
    status_quiet = 1'b1;
    expect_read(ADDR_CNT_FLAGGED, 16'd1, "finding 2: exactly one cell cancelled");
    expect_read(ADDR_STATUS, 16'h0010, "FLAGGED");
    if (irq !== 1'b1) fail("irq low with FLAGGED set and unmasked");

    // Cancelled cells rebuild to r * GAIN / 2^14, so a GAIN of 0x4000 returns r and 0x8000 returns 2r.
    $display("port: cells in flight keep the gain of their sweep across a commit");
    spi_write(ADDR_GAIN, 16'h4000, "GAIN");
    spi_write(ADDR_CMD, CMD_COMMIT, "commit");
    spi_write(ADDR_GAIN, 16'h8000, "GAIN");
    status_quiet = 1'b0;
    repeat (8) push_level_sweep(96, -1, EXACT, -1, EXACT);
    push_level_sweep(96, 20, REFERENCE, 95, SAME);
    push_level_sweep(96, 40, TWICE, -1, EXACT);
    push_level_sweep(96, 60, TWICE, -1, EXACT);
    push_level_sweep(96, 80, SAME, -1, EXACT);
    wait (manual_lines.size() == 4 * 96 - 1);
    spi_write(ADDR_CMD, CMD_COMMIT, "commit in the middle of a sweep");
    spi_write(ADDR_GAIN, 16'h4000, "GAIN");

    // Commit about 125 ns after the next sweep start is captured: after the core reads it, before its
    // load strobe reaches the nulling stage.
    wait (manual_lines.size() == 2 * 96 + 52);
    spi_write(ADDR_CMD, CMD_COMMIT, "commit right after a sweep start");
    wait_lines();
    wait_drained(200, "gain sweeps");
    status_quiet = 1'b1;
  endtask

  // Push a gapless sweep at a constant level with up to two raised cells. A raised cell over a clean
  // history has every bin but bin 0 rise, so it is cancelled and rebuilt from bin 0 alone.
  task automatic push_level_sweep(input int cells, input int first_cell, input tag_t first_tag,
                                  input int second_cell, input tag_t second_tag);
    line_t line;
    for (int index = 0; index < cells; index++) begin
      line = make_line(index == 0, 1'b1, 16'd1000, 16'd0, 1'b1);
      if (index == first_cell || index == second_cell) begin
        line.i = 16'd11000;
        line.tag = index == first_cell ? first_tag : second_tag;
      end
      manual_lines.push_back(line);
    end
  endtask

  // Push a sweep of samples with a few gaps; the sweep start carries cell 0 or stands alone.
  task automatic push_sweep(input bit with_cell, input int cells, input int gaps, input bit accepted);
    int placed = 0;
    manual_lines.push_back(make_line(1'b1, with_cell, 16'($urandom), 16'($urandom), accepted));
    if (with_cell) placed = 1;
    while (placed < cells) begin
      if (gaps > 0 && $urandom_range(0, 3) == 0) begin
        manual_lines.push_back(idle_line());
        gaps--;
      end
      manual_lines.push_back(make_line(1'b0, 1'b1, 16'($urandom), 16'($urandom), accepted));
      placed++;
    end
  endtask

  // Push a gapless sweep of zeros with one spike. A spike whose window holds only zeros and whose
  // eight neighbours below are zero raises every bin, so a cancelled spike leaves as zero.
  task automatic push_hit_sweep(input int cells, input int hit_cell, input bit cancelled);
    line_t line;
    for (int index = 0; index < cells; index++) begin
      line = make_line(index == 0, 1'b1, 16'h0, 16'h0, 1'b1);
      if (index == hit_cell) begin
        line.i = 16'h2000;
        line.q = 16'hF000;
        line.flagged = cancelled;
      end
      manual_lines.push_back(line);
    end
  endtask

  task automatic wait_until(input real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  // Apply each reset alone in mid-traffic, with an access right after it
  task automatic run_resets();
    logic [23:0] reply;
    logic [15:0] value;
    int cuts[4] = '{1, 8, 16, 23};

    $display("resets: finding 4: writes while rst_n holds the core in reset");
    status_quiet = 1'b1;
    rst_n = 1'b0;
    on_reset_fall();
    repeat (2) after_fall();
    spi_write(ADDR_CTRL, 16'h0001, "write in reset");
    spi_write(ADDR_IRQ_MASK, 16'h001F, "write in reset");
    spi_write(ADDR_CMD, CMD_COMMIT, "commit in reset");
    wait_until(spi_cs_rise_ns + RESET_QUIET_NS);
    after_fall();
    rst_n = 1'b1;
    repeat (4) after_fall();
    expect_read(ADDR_CTRL, 16'h0000, "finding 4: CTRL after a write in reset");
    expect_read(ADDR_IRQ_MASK, 16'h0000, "finding 4: IRQ_MASK after a write in reset");
    expect_read(ADDR_STATUS, 16'h0000, "finding 4: nothing pending after a commit in reset");

    $display("resets: pass-through traffic");
    status_quiet = 1'b0;
    after_fall();
    start_traffic(smp_edges + 2);
    repeat (150) after_fall();

    $display("resets: SPI frame reset alone in mid-traffic");
    foreach (cuts[index]) begin
      spi_frame({1'b0, ADDR_IRQ_MASK, 16'h001F}, cuts[index], SPI_HALF_NS, SPI_HALF_NS, reply);
      expect_model(ADDR_IRQ_MASK, $sformatf("frame reset after %0d bits, then a frame at once", cuts[index]));
    end
    spi_write(ADDR_GAIN, 16'h0BAD, "write after a frame reset");
    spi_frame({1'b1, ADDR_ID, 16'h0}, 5, SPI_HALF_NS, SPI_HALF_NS, reply);
    expect_model(ADDR_GAIN, "finding 3: a completed write survives the next frame's reset");
    repeat (40) after_fall();

    $display("resets: rst_n alone in mid-traffic, then a frame and a sweep start at once");
    repeat ($urandom_range(0, 30)) after_fall();
    traffic_on = 1'b0;
    rst_n = 1'b0;
    on_reset_fall();
    repeat (6) after_fall();
    rst_n = 1'b1;
    start_traffic(smp_edges + RESET_SWEEP_EDGE);
    spi_write(ADDR_THRESHOLD, 16'h0055, "frame started as rst_n rises");
    expect_model(ADDR_WINDOW, "WINDOW right after rst_n");
    expect_model(ADDR_GAIN, "reset GAIN right after rst_n");
    expect_model(ADDR_THRESHOLD, "read after rst_n");
    expect_model(ADDR_ID, "read after rst_n");
    repeat (100) after_fall();
    traffic_on = 1'b0;
    wait_drained(100, "sweep started right after rst_n");

    $display("resets: finding 5: soft reset alone in mid-traffic, then a frame and a sweep start at once");
    start_traffic(smp_edges + 1);
    repeat ($urandom_range(60, 90)) after_fall();
    spi_write(ADDR_CMD, CMD_SOFT_RESET, "soft reset in traffic");
    start_traffic(edge_at(spi_edge24_ns + SOFT_RESET_CORE_CYCLES * core_period_ns + SOFT_RESET_SMP_CYCLES * smp_period_ns));
    spi_write(ADDR_GAIN, 16'h0ACE, "finding 5: write right after the soft reset");
    expect_model(ADDR_WINDOW, "WINDOW right after the soft reset");
    expect_model(ADDR_GAIN, "finding 5: read right after the soft reset");
    expect_model(ADDR_THRESHOLD, "register file kept through the soft reset");
    repeat (100) after_fall();
    traffic_on = 1'b0;
    wait_drained(100, "sweep started right after the soft reset");

    $display("resets: finding 4: writes while core_clk is stopped after rst_n");
    status_quiet = 1'b1;
    core_running = 1'b0;
    repeat (2) after_fall();
    rst_n = 1'b0;
    on_reset_fall();
    repeat (3) after_fall();
    rst_n = 1'b1;
    core_held = 1'b1;
    repeat (RESET_SWEEP_EDGE + 4) after_fall();
    status_quiet = 1'b0;
    push_sweep(1'b1, 12, 0, 1'b0);
    spi_write(ADDR_CTRL, 16'h0001, "write while the core is in reset");
    spi_write(ADDR_IRQ_MASK, 16'h001F, "write while the core is in reset");
    spi_write(ADDR_CMD, CMD_COMMIT, "commit while the core is in reset");
    wait_lines();
    fork
      begin
        spi_write(ADDR_THRESHOLD, 16'h0033, "finding 4: write as the core leaves reset");
        expect_model(ADDR_WINDOW, "WINDOW right after the core leaves reset");
        expect_model(ADDR_GAIN, "reset GAIN right after the core leaves reset");
      end
      begin
        // Restart core_clk so that the core leaves reset about two cycles before the 24th rising edge.
        wait (spi_cs_n === 1'b0);
        #(SPI_HALF_NS + 23 * 2 * SPI_HALF_NS - 3.4 * core_period_ns);
        core_running = 1'b1;
        repeat (2) @(posedge core_clk);
        core_held = 1'b0;
      end
    join
    repeat (20) after_fall();
    status_quiet = 1'b1;
    expect_read(ADDR_CTRL, 16'h0000, "finding 4: CTRL written while the core was in reset");
    expect_read(ADDR_IRQ_MASK, 16'h0000, "finding 4: IRQ_MASK written while the core was in reset");
    spi_read(ADDR_STATUS, value);
    if ((value & 16'h01FE) !== 16'h0000)
      fail($sformatf("finding 4: STATUS reads %04h after a commit while the core was in reset", value));
    expect_model(ADDR_THRESHOLD, "finding 4: write in the first cycles after the core's reset");
    status_quiet = 1'b0;
    after_fall();
    start_traffic(smp_edges + 1);
    repeat (120) after_fall();

    $display("resets: rst_n with smp_clk stopped");
    traffic_on = 1'b0;
    wait_drained(100, "before smp_clk stops");
    smp_running = 1'b0;
    #(3 * smp_period_ns);
    rst_n = 1'b0;
    on_reset_fall();
    #(5 * smp_period_ns);
    rst_n = 1'b1;
    spi_write(ADDR_GAIN, 16'h1111, "write with smp_clk stopped");
    expect_model(ADDR_GAIN, "read with smp_clk stopped");
    smp_running = 1'b1;
    after_fall();
    start_traffic(smp_edges + RESET_SWEEP_EDGE - 1);
    repeat (120) after_fall();
    traffic_on = 1'b0;
    wait_drained(100, "sweep after smp_clk restarts");
  endtask

  // Push samples that the closed input drops and counts
  task automatic push_drops(input int count);
    for (int index = 0; index < count; index++) begin
      if ($urandom_range(0, 3) == 0) manual_lines.push_back(idle_line());
      manual_lines.push_back(make_line(1'b0, 1'b1, 16'($urandom), 16'($urandom), 1'b0));
    end
  endtask

  task automatic expect_drops(input logic [15:0] want, input string label);
    wait_lines();
    repeat (20) after_fall();
    expect_read(ADDR_CNT_DROP, want, label);
  endtask

  task automatic wait_soft_reset();
    wait_until(spi_edge24_ns + SOFT_RESET_CORE_CYCLES * core_period_ns + SOFT_RESET_SMP_CYCLES * smp_period_ns);
    repeat (2) after_fall();
  endtask

  // Apply resets in the orders that run_resets leaves out
  task automatic run_reset_orders();
    $display("resets: rst_n while a soft reset is in progress, then a frame and a sweep start at once");
    status_quiet = 1'b0;
    start_traffic(smp_edges + 1);
    repeat ($urandom_range(60, 90)) after_fall();
    spi_write(ADDR_CMD, CMD_SOFT_RESET, "soft reset in traffic");
    wait_until(spi_edge24_ns + (WRITE_EFFECT_CYCLES + 1) * core_period_ns);
    rst_n = 1'b0;
    on_reset_fall();
    repeat (3) after_fall();
    rst_n = 1'b1;
    start_traffic(smp_edges + RESET_SWEEP_EDGE);
    spi_write(ADDR_THRESHOLD, 16'h0066, "frame started as rst_n rises");
    expect_model(ADDR_WINDOW, "WINDOW right after rst_n ended a soft reset");
    expect_model(ADDR_GAIN, "reset GAIN right after rst_n ended a soft reset");
    expect_model(ADDR_THRESHOLD, "read after rst_n ended a soft reset");
    repeat (100) after_fall();
    traffic_on = 1'b0;
    wait_drained(100, "sweep started right after rst_n ended a soft reset");

    $display("resets: drops counted across a soft reset and a count clear");
    status_quiet = 1'b1;
    pulse_reset(4);
    repeat (RESET_SWEEP_EDGE) after_fall();
    push_drops(37);
    expect_drops(16'd37, "drops before the first sweep start");
    spi_write(ADDR_CMD, CMD_SOFT_RESET, "soft reset");
    wait_soft_reset();
    push_drops(19);
    expect_drops(16'd56, "drops across a soft reset");
    spi_write(ADDR_CMD, CMD_CNT_CLEAR, "CNT_CLEAR");
    repeat (4) after_fall();
    push_drops(23);
    expect_drops(16'd23, "drops after CNT_CLEAR");

    $display("resets: irq falls with rst_n while core_clk is stopped");
    spi_write(ADDR_IRQ_MASK, 16'h0001, "IRQ_MASK");
    expect_irq(1'b1, "DROP unmasked");
    core_running = 1'b0;
    #(3 * core_period_ns);
    rst_n = 1'b0;
    on_reset_fall();
    #2;
    if (irq !== 1'b0) fail("irq still high with rst_n low and core_clk stopped");
    #(3 * smp_period_ns);
    rst_n = 1'b1;
    core_held = 1'b1;
    after_fall();
    core_running = 1'b1;
    repeat (2) @(posedge core_clk);
    core_held = 1'b0;
    repeat (RESET_SWEEP_EDGE) after_fall();
    push_drops(5);
    expect_drops(16'd5, "drops after rst_n");

    $display("resets: drop count across rst_n with smp_clk stopped");
    smp_running = 1'b0;
    #(3 * smp_period_ns);
    rst_n = 1'b0;
    on_reset_fall();
    #(5 * smp_period_ns);
    rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    expect_read(ADDR_CNT_DROP, 16'd0, "CNT_DROP after rst_n with smp_clk stopped");
    smp_running = 1'b1;
    repeat (RESET_SWEEP_EDGE) after_fall();
    push_drops(21);
    expect_drops(16'd21, "drops after smp_clk restarts");

    $display("resets: output bus low as soon as rst_n falls with smp_clk stopped");
    status_quiet = 1'b0;
    start_traffic(smp_edges + 1);
    repeat (60) after_fall();
    do begin
      @(posedge smp_clk);
      #1;
    end while (smp_out_valid !== 1'b1);
    smp_running = 1'b0;
    #(smp_period_ns);
    rst_n = 1'b0;
    on_reset_fall();
    #2;
    if ({smp_out_valid, smp_out_sweep, smp_out_i, smp_out_q} !== '0)
      fail($sformatf("output bus not low with rst_n low and smp_clk stopped: valid %b sweep %b I %04h Q %04h",
                     smp_out_valid, smp_out_sweep, smp_out_i, smp_out_q));
    #(3 * smp_period_ns);
    rst_n = 1'b1;
    smp_running = 1'b1;
    after_fall();
    start_traffic(smp_edges + RESET_SWEEP_EDGE - 1);
    repeat (100) after_fall();
    traffic_on = 1'b0;
    wait_drained(100, "sweep after smp_clk restarts");
  endtask

  // Count the drops of a soft reset whose latest effect comes just before an smp_clk edge. The sample
  // captured at that edge arrives after the soft reset has acted, so it and every sample after it up
  // to the next sweep start must be counted.
  task automatic run_soft_reset_edge();
    int cells = 64;
    int sweeps = 5;
    int reset_sweep = 2;
    int lead_ps;
    int first_cell;
    int want;
    real core_ns;
    real start_ns;
    real capture_ns;
    real edge_ns;
    real effect_ns;
    real frame_ns;
    logic [15:0] value;

    $display("resets: soft reset acting just before a sample edge in gapless sweeps");
    status_quiet = 1'b1;
    spi_write(ADDR_LENGTH, 16'(cells), "LENGTH");
    spi_write(ADDR_CMD, CMD_COMMIT, "commit");
    spi_write(ADDR_CMD, CMD_CNT_CLEAR, "CNT_CLEAR");
    expect_read(ADDR_CNT_DROP, 16'd0, "CNT_DROP after CNT_CLEAR");

    // Note a core_clk edge and the falling edge of smp_clk before the first line
    @(posedge core_clk);
    core_ns = $realtime;
    after_fall();
    start_ns = $realtime - 1.0;

    // Keep the 24th spi_sck edge on the 5 ps grid, with the write's latest effect 0.5 ns before the
    // sample edge
    lead_ps = WRITE_EFFECT_CYCLES * $rtoi(core_period_ns * 1000.0 + 0.5) + 500;
    lead_ps = (lead_ps + 4) / 5 * 5;

    // The chip acts on the write at the fourth core_clk edge after the 24th spi_sck edge. Take the
    // first sample edge from cell 8 on at which that comes over 0.5 ns after the edge before, so that
    // the samples up to that one are still in flight and the count is exact.
    for (first_cell = 8; first_cell < cells / 2; first_cell++) begin
      capture_ns = start_ns + (reset_sweep * cells + first_cell + 1) * smp_period_ns + smp_low_ns;
      edge_ns = capture_ns - lead_ps / 1000.0;
      effect_ns = core_ns;
      while (effect_ns < edge_ns) effect_ns += core_period_ns;
      effect_ns += 3 * core_period_ns;
      if (effect_ns > capture_ns - smp_period_ns + 0.5) break;
    end
    if (first_cell >= cells / 2) begin
      fail("soft reset before a sample edge: no cell of the first half fits the core_clk phase");
      return;
    end
    want = cells - first_cell;

    // Queue the sweeps, with no line expected out from the 24th edge to the next sweep start
    status_quiet = 1'b0;
    for (int line = 0; line < sweeps * cells; line++)
      manual_lines.push_back(make_line(line % cells == 0, 1'b1, 16'($urandom), 16'($urandom),
                                       start_ns + (line + 1) * smp_period_ns < edge_ns ||
                                       line >= (reset_sweep + 1) * cells));

    // Start the frame so that its 24th rising edge falls at edge_ns
    frame_ns = edge_ns - SPI_HALF_NS - 23 * 2 * SPI_HALF_NS;
    if (frame_ns < $realtime || frame_ns < spi_cs_rise_ns + SPI_GAP_NS)
      fail("soft reset before a sample edge can't start in time");
    wait_until(frame_ns);
    spi_write(ADDR_CMD, CMD_SOFT_RESET, "soft reset before a sample edge");
    if (spi_edge24_ns < edge_ns - 0.001 || spi_edge24_ns > edge_ns + 0.001)
      fail($sformatf("soft reset before a sample edge: 24th spi_sck edge at %0.3f ns, planned at %0.3f ns",
                     spi_edge24_ns, edge_ns));
    $display("resets: 24th spi_sck edge at %0.3f ns, latest effect at %0.3f ns, cell %0d captured at %0.3f ns",
             spi_edge24_ns, spi_edge24_ns + WRITE_EFFECT_CYCLES * core_period_ns, first_cell, capture_ns);

    // Read the count once the reopened sweeps are out
    wait_lines();
    wait_drained(200, "sweeps after the soft reset before a sample edge");
    status_quiet = 1'b1;
    spi_read(ADDR_CNT_DROP, value);
    $display("resets: CNT_DROP reads %0d, %0d samples captured from cell %0d to the next sweep start",
             value, want, first_cell);
    if (value !== 16'(want))
      fail($sformatf("soft reset before a sample edge: CNT_DROP reads %0d, expected %0d from %0.3f ns to the next sweep start",
                     value, want, capture_ns));
  endtask

  // Queue one-cell sweeps, one at each smp_clk edge, of which the first ones may meet the closed input
  task automatic push_sweep_starts(input int droppable_lines, input int total_lines);
    line_t line;
    for (int index = 0; index < total_lines; index++) begin
      line = make_line(1'b1, 1'b1, 16'($urandom), 16'($urandom), 1'b1);
      line.droppable = index < droppable_lines;
      manual_lines.push_back(line);
    end
  endtask

  // Require that each sweep start sent either left at the output or was counted in CNT_DROP
  task automatic check_reopen(input string label, input int sent, input int sweeps_before);
    logic [15:0] value;
    int left;
    wait_lines();
    wait_drained(200, label);
    status_quiet = 1'b1;
    spi_read(ADDR_CNT_DROP, value);
    left = output_sweeps - sweeps_before;
    $display("resets: %s: %0d sweep starts sent, %0d left at the output, CNT_DROP reads %0d", label, sent, left,
             value);
    if (left + int'(value) != sent)
      fail($sformatf("%s: %0d sweep starts sent, %0d left at the output and CNT_DROP reads %0d, %0d not accounted for",
                     label, sent, left, value, sent - left - int'(value)));
  endtask

  // Send a sweep start at every smp_clk edge across the input's reopening, after rst_n and after a soft
  // reset. Each one must leave once or be counted as dropped, the last one before the port opens as well.
  task automatic run_reopen_counts();
    int after_open = 16;
    int sweeps_before;
    longint first_edge;
    longint open_edge;

    $display("resets: a sweep start at every smp_clk edge from the third after rst_n rises");
    status_quiet = 1'b1;
    wait_drained(100, "before the reopening after rst_n");
    rst_n = 1'b0;
    on_reset_fall();
    repeat (4) after_fall();

    // Raise rst_n just after a falling edge, so the next line is captured at the second rising edge
    rst_n = 1'b1;
    status_quiet = 1'b0;
    sweeps_before = output_sweeps;
    manual_lines.push_back(idle_line());
    push_sweep_starts(RESET_SWEEP_EDGE - 3, RESET_SWEEP_EDGE - 3 + after_open);
    check_reopen("after rst_n", RESET_SWEEP_EDGE - 3 + after_open, sweeps_before);

    $display("resets: a sweep start at every smp_clk edge from the first after a soft reset acts");
    spi_write(ADDR_CMD, CMD_CNT_CLEAR, "CNT_CLEAR");
    expect_read(ADDR_CNT_DROP, 16'd0, "CNT_DROP after CNT_CLEAR");
    status_quiet = 1'b0;
    sweeps_before = output_sweeps;
    spi_write(ADDR_CMD, CMD_SOFT_RESET, "soft reset");
    after_fall();

    // Keep the input idle up to the first edge after the soft reset's latest effect. The line driven at
    // this falling edge is already out, so the first one queued now is captured at the second rising edge.
    first_edge = edge_at(spi_edge24_ns + WRITE_EFFECT_CYCLES * core_period_ns + 1.0);
    if (first_edge < smp_edges + 2) first_edge = smp_edges + 2;
    open_edge = edge_at(spi_edge24_ns + SOFT_RESET_CORE_CYCLES * core_period_ns + SOFT_RESET_SMP_CYCLES * smp_period_ns);
    repeat (first_edge - smp_edges - 2) manual_lines.push_back(idle_line());
    push_sweep_starts(int'(open_edge - first_edge), int'(open_edge - first_edge) + after_open);
    $display("resets: 24th spi_sck edge at %0.3f ns, sweep starts from %0.3f ns, the input open by %0.3f ns",
             spi_edge24_ns, smp_rise_ns + (first_edge - smp_edges) * smp_period_ns,
             smp_rise_ns + (open_edge - smp_edges) * smp_period_ns);
    check_reopen("after a soft reset", int'(open_edge - first_edge) + after_open, sweeps_before);
  endtask

  // In test mode every reset comes from rst_n, so the input side counts drops from the first edge after it
  task automatic run_test_mode();
    logic [15:0] value;

    $display("resets: test_mode: drops counted from the first smp_clk edge after rst_n rises");
    status_quiet = 1'b1;
    wait_drained(100, "before test_mode");

    // Stop checking the sample outputs, which carry scan data in test mode on the netlist
    monitor_on = 1'b0;
    rst_n = 1'b0;
    on_reset_fall();
    test_mode = 1'b1;
    repeat (4) after_fall();
    push_drops(21);

    // Raise rst_n just after the first line is driven, so that the next edge captures it
    @(negedge smp_clk);
    #1;
    rst_n = 1'b1;
    wait_lines();
    repeat (20) after_fall();

    // The SPI frame reset also comes from rst_n, so one frame is left until the next pulse
    spi_read(ADDR_CNT_DROP, value);
    if (value !== 16'd21)
      fail($sformatf("test_mode: CNT_DROP reads %0d after 21 drops from the first edge after rst_n", value));

    $display("resets: leave test_mode under rst_n");
    rst_n = 1'b0;
    on_reset_fall();
    test_mode = 1'b0;
    repeat (4) after_fall();
    monitor_on = 1'b1;
    rst_n = 1'b1;
    repeat (RESET_SWEEP_EDGE) after_fall();
    expect_model(ADDR_ID, "first frame after test_mode");
    expect_model(ADDR_WINDOW, "WINDOW after test_mode");
    expect_model(ADDR_GAIN, "reset GAIN after test_mode");
    expect_read(ADDR_CNT_DROP, 16'd0, "CNT_DROP after leaving test_mode");
    status_quiet = 1'b0;
    start_traffic(smp_edges + 1);
    repeat (100) after_fall();
    traffic_on = 1'b0;
    wait_drained(100, "sweep after test_mode");
  endtask

  // Lines that arrive during a read frame
  line_t burst[$];

  // Read a register in the frame in which the burst arrives. The read must return the value from before.

  task automatic read_across(input logic [6:0] address, input string label, output logic [15:0] earlier,
                             output logic [15:0] later);
    logic [15:0] during;
    spi_read(address, earlier);
    fork
      spi_read(address, during);
      begin
        wait (spi_cs_n === 1'b0);
        #100;
        while (burst.size() > 0) manual_lines.push_back(burst.pop_front());
      end
    join
    wait_lines();
    wait_drained(200, label);
    spi_read(address, later);
    if (during !== earlier)
      fail($sformatf("snapshot: %s reads %04h in the frame in which it changed, %04h before it", label, during, earlier));
  endtask

  task automatic count_across(input logic [6:0] address, input logic [15:0] change, input string label);
    logic [15:0] earlier;
    logic [15:0] later;
    read_across(address, label, earlier, later);
    if (later !== earlier + change)
      fail($sformatf("%s reads %04h after the burst, %04h before it, expected %0d more", label, later, earlier, change));
  endtask

  task automatic flag_across(input logic [15:0] flag, input string label);
    logic [15:0] earlier;
    logic [15:0] later;
    spi_write(ADDR_STATUS_CLEAR, 16'h001F, "STATUS_CLEAR");
    read_across(ADDR_STATUS, label, earlier, later);
    if ((earlier & flag) !== 16'h0 || (later & flag) !== flag)
      fail($sformatf("%s: STATUS reads %04h before the burst and %04h after it", label, earlier, later));
  endtask

  // Queue a sweep of zeros with an optional spike
  function automatic void burst_sweep(input int cells, input int hit_cell, input bit cancelled);
    line_t line;
    for (int index = 0; index < cells; index++) begin
      line = make_line(index == 0, 1'b1, 16'h0, 16'h0, 1'b1);
      if (index == hit_cell) begin
        line.i = 16'h2000;
        line.q = 16'hF000;
        line.flagged = cancelled;
      end
      burst.push_back(line);
    end
  endfunction

  // Read each counter and STATUS in a frame during which its event arrives
  task automatic run_snapshots();
    logic [15:0] earlier;
    logic [15:0] later;

    $display("port: counters and STATUS from the snapshot while their events arrive in the frame");
    status_quiet = 1'b0;
    pulse_reset(4);
    repeat (RESET_SWEEP_EDGE) after_fall();
    spi_write(ADDR_CTRL, 16'h0001, "ENABLE");
    spi_write(ADDR_LENGTH, 16'd32, "LENGTH");
    spi_write(ADDR_CMD, CMD_COMMIT, "commit");
    burst_sweep(32, -1, 1'b0);
    read_across(ADDR_STATUS, "COMMIT_PENDING", earlier, later);
    if (earlier !== 16'h0100 || later !== 16'h0000)
      fail($sformatf("COMMIT_PENDING: STATUS reads %04h before the sweep start and %04h after it", earlier, later));
    burst_sweep(32, -1, 1'b0);
    count_across(ADDR_CNT_SWEEP, 16'd1, "CNT_SWEEP");
    burst_sweep(36, -1, 1'b0);
    count_across(ADDR_CNT_LONG, 16'd4, "CNT_LONG");
    burst_sweep(33, -1, 1'b0);
    flag_across(16'h0004, "LONG");

    // Build the history, so that a spike in the ninth sweep is cancelled
    repeat (4) push_hit_sweep(32, -1, 1'b0);
    wait_lines();
    burst_sweep(32, 8, 1'b1);
    count_across(ADDR_CNT_FLAGGED, 16'd1, "CNT_FLAGGED");
    burst_sweep(32, 17, 1'b1);
    flag_across(16'h0010, "FLAGGED");

    // Blank and short sweeps are counted at the next sweep start
    burst_sweep(5, -1, 1'b0);
    burst_sweep(32, -1, 1'b0);
    count_across(ADDR_CNT_SHORT, 16'd1, "CNT_SHORT");
    burst_sweep(5, -1, 1'b0);
    burst_sweep(32, -1, 1'b0);
    flag_across(16'h0002, "SHORT");
    burst.push_back(make_line(1'b1, 1'b0, 16'h0, 16'h0, 1'b1));
    burst_sweep(32, -1, 1'b0);
    count_across(ADDR_CNT_BLANK, 16'd1, "CNT_BLANK");

    spi_write(ADDR_CMD, CMD_SOFT_RESET, "soft reset");
    wait_soft_reset();
    for (int index = 0; index < 3; index++) burst.push_back(make_line(1'b0, 1'b1, 16'(index), 16'h0, 1'b0));
    count_across(ADDR_CNT_DROP, 16'd3, "CNT_DROP");
  endtask

  // Push a level sweep with one raised cell, checked by its tag
  task automatic push_raised_sweep(input int cells, input int raised_cell, input tag_t tag);
    line_t line;
    for (int index = 0; index < cells; index++) begin
      line = make_line(index == 0, 1'b1, 16'd1000, 16'd0, 1'b1);
      if (index == raised_cell) begin
        line.i = 16'd11000;
        line.tag = tag;
        line.flagged = tag == EXACT;
      end
      manual_lines.push_back(line);
    end
  endtask

  // Time a commit so that its 24th rising edge comes offset_ns after the capture of line start_line of
  // the total_lines last pushed
  task automatic commit_at(input int start_line, input int total_lines, input real offset_ns);
    int ahead;
    real capture_ns;
    real frame_ns;
    after_fall();
    ahead = start_line - (total_lines - manual_lines.size());
    capture_ns = $realtime - 1.0 + (ahead + 1) * smp_period_ns + smp_low_ns;
    frame_ns = capture_ns + offset_ns - SPI_HALF_NS - 23 * 2 * SPI_HALF_NS;
    if (frame_ns < $realtime || frame_ns < spi_cs_rise_ns + SPI_GAP_NS)
      fail($sformatf("commit %0.0f ns around a sweep start can't start in time", offset_ns));
    wait_until(frame_ns);
    spi_write(ADDR_CMD, CMD_COMMIT, $sformatf("commit %0.0f ns around a sweep start", offset_ns));
  endtask

  // Commits around sweep starts load the whole set at that start or the next. Set A (newest taper
  // 0xFFFF, GAIN 0x1000) and set B (newest taper 0x8000, GAIN_B) rebuild the raised cell to the same value,
  // while a sweep that took the taper of one and the gain of the other would not.
  task automatic run_commit_flight();
    int cells = 256;
    int commits = 18;
    int total;
    int starts[$];

    $display("port: commits around a sweep start load the whole set at that start or the next");
    status_quiet = 1'b0;
    pulse_reset(4);
    repeat (RESET_SWEEP_EDGE) after_fall();
    spi_write(ADDR_CTRL, 16'h0001, "ENABLE");
    spi_write(ADDR_LENGTH, 16'(cells), "LENGTH");

    // Write set A's gain, which is the reset GAIN only at eight sweeps
    spi_write(ADDR_GAIN, 16'h1000, "GAIN of set A");
    spi_write(ADDR_CMD, CMD_COMMIT, "commit");
    repeat (8) push_level_sweep(cells, -1, EXACT, -1, EXACT);
    wait_lines();

    total = 0;
    for (int sweep = 0; sweep <= commits + 1; sweep++) begin
      starts.push_back(total);
      push_raised_sweep(cells, 12 + 10 * (sweep % 8), sweep == 0 ? REFERENCE : SAME);
      total += cells;
    end

    // Step the commit's 24th edge from 10 ns before the capture of a sweep start to 75 ns after it
    for (int commit = 1; commit <= commits; commit++) begin
      wait (total - manual_lines.size() >= starts[commit - 1] + 4);
      spi_write(7'(ADDR_TAPER + SWEEPS - 1), commit % 2 ? 16'h8000 : 16'hFFFF, "newest TAPER");
      spi_write(ADDR_GAIN, commit % 2 ? GAIN_B : 16'h1000, "GAIN");
      commit_at(starts[commit], total, -10.0 + 5.0 * (commit - 1));
    end

    // A threshold that raises bin 0 too, committed after the core has read the sweep start and
    // before its threshold reaches the bin test, must wait for the next sweep
    wait (total - manual_lines.size() >= starts[commits] + 4);
    spi_write(ADDR_THRESHOLD, 16'h0018, "THRESHOLD");
    commit_at(starts[commits + 1], total, 90.0);
    wait_lines();
    push_raised_sweep(cells, 12 + 10 * ((commits + 2) % 8), EXACT);
    wait_lines();
    wait_drained(200, "commits around sweep starts");
  endtask

  // After a soft reset a blank sweep leaves its bank unread until a full sweep rewrites it. Blank each
  // position in turn, with a spike in every sweep that is cancelled only when every read bank is valid.
  task automatic run_blank_banks();
    int cells = 80;
    bit processed;

    $display("port: a blank sweep at each position after a soft reset");
    status_quiet = 1'b0;
    spi_write(ADDR_LENGTH, 16'(cells), "LENGTH");
    spi_write(ADDR_THRESHOLD, 16'h0040, "THRESHOLD");
    spi_write(ADDR_CMD, CMD_COMMIT, "commit");
    for (int blank = 1; blank <= SWEEPS; blank++) begin
      spi_write(ADDR_CMD, CMD_SOFT_RESET, "soft reset");
      wait_soft_reset();
      for (int sweep = 1; sweep <= blank + SWEEPS; sweep++) begin
        // Process a sweep only when its older sweeps since the reset were full
        processed = sweep >= SWEEPS && (blank < sweep - (SWEEPS - 1) || blank > sweep);
        if (sweep == blank) manual_lines.push_back(make_line(1'b1, 1'b0, 16'h0, 16'h0, 1'b1));
        else push_hit_sweep(cells, 8 + 9 * (sweep % 8), processed);
      end
      wait_lines();
      wait_drained(200, $sformatf("blank sweep %0d after a soft reset", blank));
    end
  endtask

  // Run the test
  initial begin : main
    string text;
    int period_ps;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%s", text)) core_period_ns = text.atoreal();
    throughput_run = test_name == "throughput";
    own_run = test_name == "port" || test_name == "resets";
    file_run = !own_run;

    // Split each period into whole picoseconds so that smp_clk is exactly twice core_clk
    // in the throughput run.
    period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    core_period_ns = period_ps / 1000.0;
    core_high_ns = (period_ps / 2) / 1000.0;
    core_low_ns = (period_ps - period_ps / 2) / 1000.0;
    if (throughput_run) smp_period_ns = 2.0 * core_period_ns;
    smp_high_ns = smp_period_ns / 2.0;
    smp_low_ns = smp_period_ns - smp_high_ns;
    // Keep every core_clk edge 2 ps off the 5 ps grid that smp_clk and spi_sck edges lie on. Edges of
    // asynchronous clocks at exactly one instant are resolved in an order of the simulator's own choosing.
    smp_phase_ns = 5 * ((seed * 61 + 13) % 100 * $rtoi(smp_period_ns * 1000.0) / 500) / 1000.0;
    core_phase_ns = (5 * ((seed * 37) % 100 * period_ps / 500) + 2) / 1000.0;
    $display("%s: core_clk %0.3f ns, smp_clk %0.3f ns, seed %0d", test_name, core_period_ns, smp_period_ns, seed);

    if (test_name == "") begin
      fail("no +test given");
      finish_run();
    end
    if (file_run) begin
      load_case();
      watchdog_ns = (stim.size() + 2000) * smp_period_ns + events.size() * 2000.0;
    end
    else watchdog_ns = 4.0e6;

    // Give rst_n and the SPI frame reset an edge, so that both act from any start state.
    registers_reset();
    #1;
    rst_n = 1'b0;
    #1;
    spi_cs_n = 1'b1;
    core_running = 1'b1;
    smp_running = 1'b1;
    repeat (4) @(negedge smp_clk);
    monitor_on = 1'b1;
    repeat (4) @(negedge smp_clk);
    #1;
    rst_n = 1'b1;
    repeat (20) @(negedge smp_clk);

    if (test_name == "port") begin
      run_port();
      run_snapshots();
      run_commit_flight();
      run_blank_banks();
    end
    else if (test_name == "resets") begin
      run_reopen_counts();
      run_resets();
      run_reset_orders();
      run_soft_reset_edge();
      run_test_mode();
    end
    else play_case();

    settle_segments();
    while (resets_seen > markers_passed) close_segment();
    if (outstanding() > 0)
      fail($sformatf("%0d expected entries never left, first %s", outstanding(), describe(expected[expected_pos])));
    else if (expected_pos < expected.size())
      fail($sformatf("the expected entries have more segment breaks than the %0d resets", resets_seen));
    if (own_run)
      $display("%s: latency from input edge to output edge %0.3f to %0.3f ns", test_name, latency_min_ns, latency_max_ns);
    if (throughput_run) begin
      if (output_samples < 2) fail("finding 6: fewer than two output samples");
      else begin
        $display("%s: finding 6: %0d samples over %0d core cycles", test_name, output_samples,
                 last_sample_edge - first_sample_edge);
        $display("FIGURE cycles_per_cell %0.4f", real'(last_sample_edge - first_sample_edge) / real'(output_samples - 1));
      end
    end
    finish_run();
  end

endmodule
