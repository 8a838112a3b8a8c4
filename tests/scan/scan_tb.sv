// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

    localparam int MAX_CHAINS = 34;
    localparam int CLOCKS = 3;
    localparam realtime PERIOD = 40.0;

    logic        core_clk = 1'b0;
    logic        smp_clk = 1'b0;
    logic        spi_sck = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    logic [33:0] scan_in = '0;
    wire  [33:0] scan_out;
    wire         smp_clk_out;
    wire         spi_miso;
    wire         irq;

    puccoon_dic dut (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .smp_clk      (smp_clk),
        .smp_in_i     (scan_in[15:0]),
        .smp_in_q     (scan_in[31:16]),
        .smp_in_valid (scan_in[32]),
        .smp_in_sweep (scan_in[33]),
        .smp_clk_out  (smp_clk_out),
        .smp_out_i    (scan_out[15:0]),
        .smp_out_q    (scan_out[31:16]),
        .smp_out_valid(scan_out[32]),
        .smp_out_sweep(scan_out[33]),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .irq          (irq),
        .test_mode    (test_mode),
        .scan_en      (scan_en)
    );

    // Chains from the map
    int    chain_count;
    int    chain_clock [MAX_CHAINS];
    int    chain_in [MAX_CHAINS];
    int    chain_out [MAX_CHAINS];
    int    chain_length [MAX_CHAINS];
    string chain_group [MAX_CHAINS];
    logic  pattern [MAX_CHAINS][$];
    logic  stream [MAX_CHAINS][$];
    int    pattern_length;

    function automatic int port_index(string name);
        int bit_index;
        if ($sscanf(name, "smp_in_i[%d]", bit_index) == 1 || $sscanf(name, "smp_out_i[%d]", bit_index) == 1) begin
            return bit_index;
        end
        if ($sscanf(name, "smp_in_q[%d]", bit_index) == 1 || $sscanf(name, "smp_out_q[%d]", bit_index) == 1) begin
            return 16 + bit_index;
        end
        if (name == "smp_in_valid" || name == "smp_out_valid") return 32;
        if (name == "smp_in_sweep" || name == "smp_out_sweep") return 33;
        return -1;
    endfunction

    function automatic int clock_index(string name);
        case (name)
            "core_clk": return 0;
            "smp_clk":  return 1;
            "spi_sck":  return 2;
            default:    return -1;
        endcase
    endfunction

    task automatic read_map(string path, output int flops);
        int    file;
        string line;
        int    index;
        int    length;
        int    falling;
        string group;
        string clock;
        string port_in;
        string port_out;
        string first;
        string last;
        bit    input_used [34];
        bit    output_used [34];

        flops = 0;
        chain_count = 0;
        file = $fopen(path, "r");
        if (file == 0) $fatal(1, "scan: cannot open the chain map %s", path);
        while ($fgets(line, file) > 0) begin
            if ($sscanf(line, "%d %s %s %s %s %d %d %s %s", index, group, clock, port_in, port_out,
                        length, falling, first, last) != 9) begin
                continue;
            end
            if (chain_count >= MAX_CHAINS) $fatal(1, "scan: more than %0d chains in %s", MAX_CHAINS, path);
            chain_group[chain_count]  = group;
            chain_clock[chain_count]  = clock_index(clock);
            chain_in[chain_count]     = port_index(port_in);
            chain_out[chain_count]    = port_index(port_out);
            chain_length[chain_count] = length;
            if (chain_clock[chain_count] < 0 || chain_in[chain_count] < 0 || chain_out[chain_count] < 0 || length < 1) begin
                $fatal(1, "scan: cannot use the map line: %s", line);
            end
            if (input_used[chain_in[chain_count]] || output_used[chain_out[chain_count]]) begin
                $fatal(1, "scan: chain %0d shares a scan pin with another chain", index);
            end
            input_used[chain_in[chain_count]]   = 1'b1;
            output_used[chain_out[chain_count]] = 1'b1;
            flops += length;
            chain_count++;
        end
        $fclose(file);
        if (chain_count == 0) $fatal(1, "scan: no chains in %s", path);
    endtask

    // Draw each chain's pattern from a seed of its own, so every run repeats exactly
    task automatic make_patterns();
        for (int chain = 0; chain < chain_count; chain++) begin
            logic [31:0] state = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b);
            pattern[chain].delete();
            for (int position = 0; position < pattern_length; position++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[chain].push_back(state[7]);
            end
        end
    endtask

    // Shift every chain of one clock pin
    // The scan inputs change a quarter period ahead of the rising edge, so they
    // also meet a falling-edge flop at the head of a chain, and the outputs are
    // sampled after both edges of the cycle.
    task automatic shift(int clock, realtime phase);
        int cycles = 0;
        for (int chain = 0; chain < chain_count; chain++) begin
            if (chain_clock[chain] == clock) cycles = (chain_length[chain] + pattern_length > cycles) ?
                chain_length[chain] + pattern_length : cycles;
        end
        #(phase);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < chain_count; chain++) begin
                if (chain_clock[chain] == clock) scan_in[chain_in[chain]] = cycle < pattern_length ? pattern[chain][cycle] : 1'b0;
            end
            #(PERIOD / 4);
            set_clock(clock, 1'b1);
            #(PERIOD / 2);
            set_clock(clock, 1'b0);
            #(PERIOD / 4 - 1.0);
            for (int chain = 0; chain < chain_count; chain++) begin
                if (chain_clock[chain] == clock) stream[chain].push_back(scan_out[chain_out[chain]]);
            end
            #1.0;
        end
    endtask

    task automatic set_clock(int clock, logic value);
        case (clock)
            0: core_clk = value;
            1: smp_clk = value;
            2: spi_sck = value;
        endcase
    endtask

    // Whether the output shows the whole pattern after the given number of clocks
    function automatic bit seen_after(int chain, int delay);
        if (delay < 1 || stream[chain].size() < delay - 1 + pattern_length) return 0;
        for (int position = 0; position < pattern_length; position++) begin
            if (stream[chain][delay - 1 + position] !== pattern[chain][position]) return 0;
        end
        return 1;
    endfunction

    function automatic int first_delay_seen(int chain);
        for (int delay = 1; delay - 1 + pattern_length <= stream[chain].size(); delay++) begin
            if (seen_after(chain, delay)) return delay;
        end
        return -1;
    endfunction

    initial begin
        string map_path;
        int    expected_flops;
        int    flops;
        int    failures;
        int    delay;

        if (!$value$plusargs("map=%s", map_path)) $fatal(1, "scan: give the chain map as +map=FILE");
        if (!$value$plusargs("pattern=%d", pattern_length)) pattern_length = 64;
        read_map(map_path, flops);
        $display("scan: %0d chains, %0d flops in %s", chain_count, flops, map_path);
        if ($value$plusargs("flops=%d", expected_flops) && expected_flops != flops) begin
            $fatal(1, "scan: the map holds %0d flops, the netlist %0d", flops, expected_flops);
        end
        make_patterns();

        // Reset every flop from the pin, then shift on all three clocks at once
        #(PERIOD);
        rst_n = 1'b1;
        #(PERIOD);
        $display("scan: shifting %0d bits through every chain, test_mode = 1, scan_en = 1", pattern_length);
        fork
            shift(0, 0.0);
            shift(1, 13.0);
            shift(2, 27.0);
        join
        $display("scan: shift done at %0.1f us", $realtime / 1000.0);

        // Compare each output with its pattern
        failures = 0;
        for (int chain = 0; chain < chain_count; chain++) begin
            if (seen_after(chain, chain_length[chain])) begin
                $display("scan: chain %0d (%s, %0d flops) passes, pattern seen after %0d clocks",
                         chain, chain_group[chain], chain_length[chain], chain_length[chain]);
                continue;
            end
            failures++;
            delay = first_delay_seen(chain);
            if (delay < 0) begin
                $error("scan: chain %0d (%s, %0d flops) fails, pattern never seen on the output",
                       chain, chain_group[chain], chain_length[chain]);
            end else begin
                $error("scan: chain %0d (%s, %0d flops) fails, pattern seen after %0d clocks",
                       chain, chain_group[chain], chain_length[chain], delay);
            end
        end

        if (failures > 0) $fatal(1, "scan: %0d of %0d chains fail", failures, chain_count);
        $display("scan: all %0d chains pass", chain_count);
        $finish;
    end

endmodule
