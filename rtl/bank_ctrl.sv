// Bank controller

module bank_ctrl #(
    parameter int SWEEPS = 8
) (
    input  logic                 clk,
    input  logic                 dp_rst_n,
    input  logic                 scan_en,
    output logic                 rd_en,
    input  logic                 rd_empty,
    input  logic [33:0]          rd_data,
    input  logic                 output_room,
    input  logic                 cfg_enable,
    input  logic [10:0]          cfg_length,
    output logic                 sweep_start,
    output logic                 ev_short,
    output logic                 ev_blank,
    output logic                 ev_long,
    output logic                 win_valid,
    output logic                 win_sample,
    output logic                 win_sweep,
    output logic                 win_pass,
    output logic [SWEEPS*32-1:0] win_x
);

    localparam int LANES = SWEEPS - 1;

    // Toggle the slot phase
    logic odd_slot;

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            odd_slot <= 1'b0;
        end else begin
            odd_slot <= !odd_slot;
        end
    end

    // Read on the even phase while the output FIFO has room
    assign rd_en = !odd_slot && !rd_empty && output_room;

    // Mark the entry in the read register
    logic entry_valid;
    logic enable_read;

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            entry_valid <= 1'b0;
            enable_read <= 1'b0;
        end else begin
            entry_valid <= rd_en;
            enable_read <= cfg_enable;
        end
    end

    logic entry_sweep;
    logic entry_sample;

    assign entry_sweep  = entry_valid && rd_data[33];
    assign entry_sample = entry_valid && rd_data[32];
    assign sweep_start  = entry_sweep;

    // Track the range and the banks
    logic [10:0]       cell_count;
    logic              count_zero;
    logic              below_length;
    logic              started;
    logic [SWEEPS-1:0] write_bank;
    logic [SWEEPS-1:0] next_bank;
    logic [SWEEPS-1:0] bank_valid;
    logic              count_below;
    logic              count_stored;

    assign count_zero   = cell_count == 11'd0;
    assign count_below  = cell_count < cfg_length;
    assign count_stored = started && count_below;

    // Compare the count with the length one cycle ahead
    // An entry sees a result one cycle old. Entries come at most every second cycle, and the
    // length changes only at the edge ending cycle 1 of a sweep start, so the result is current
    // and at a sweep start it still holds the ending sweep's length.
    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            below_length <= 1'b0;
        end else begin
            below_length <= count_below;
        end
    end

    // Count cells and move the oldest bank
    // Bit 10 is set only at 1024, where the count saturates.
    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            cell_count <= '0;
            started    <= 1'b0;
            write_bank <= SWEEPS'(1);
            next_bank  <= SWEEPS'(2);
            bank_valid <= '0;
        end else if (entry_sweep) begin
            cell_count <= {10'd0, rd_data[32]};
            started    <= 1'b1;
            write_bank <= next_bank;
            next_bank  <= {next_bank[SWEEPS-2:0], next_bank[SWEEPS-1]};
            if (started && !count_zero && !below_length) begin
                bank_valid <= bank_valid | write_bank;
            end
        end else if (entry_sample && !cell_count[10]) begin
            cell_count <= cell_count + 11'd1;
        end
    end

    // Flag short, blank and long sweeps
    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            ev_short <= 1'b0;
            ev_blank <= 1'b0;
            ev_long  <= 1'b0;
        end else begin
            ev_short <= entry_sweep && started && !count_zero && below_length;
            ev_blank <= entry_sweep && started && count_zero;
            ev_long  <= entry_sample && !rd_data[33] && started && !below_length;
        end
    end

    // Place the cell
    logic              cell_odd;
    logic [8:0]        cell_word;
    logic [SWEEPS-1:0] cell_bank;

    assign cell_odd  = !rd_data[33] && cell_count[0];
    assign cell_word = rd_data[33] ? 9'd0 : cell_count[9:1];
    assign cell_bank = rd_data[33] ? next_bank : write_bank;

    // Decide pass-through
    logic banks_ready;
    logic cell_pass;

    assign banks_ready = &(bank_valid | write_bank);
    assign cell_pass   = rd_data[33] || !enable_read || !started || cell_count < 11'd8 ||
                         !below_length || !banks_ready;

    // Delay the entry to cycle 2
    logic              valid_c2;
    logic              sample_c2;
    logic              sweep_c2;
    logic              pass_c2;
    logic              stage2_clk;
    logic [31:0]       newest_c2;
    logic [SWEEPS-1:0] bank_c2;
    logic              odd_c2;

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            valid_c2  <= 1'b0;
            sample_c2 <= 1'b0;
            sweep_c2  <= 1'b0;
            pass_c2   <= 1'b0;
        end else begin
            valid_c2  <= entry_valid;
            sample_c2 <= entry_sample;
            sweep_c2  <= entry_sweep;
            pass_c2   <= cell_pass;
        end
    end

    clock_gate u_stage2_gate (
        .clk        (clk),
        .enable     (entry_sample),
        .test_enable(scan_en),
        .gclk       (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        newest_c2 <= rd_data[31:0];
        bank_c2   <= cell_bank;
        odd_c2    <= cell_odd;
    end

    // Delay the entry to cycle 3
    logic              valid_c3;
    logic              sample_c3;
    logic              sweep_c3;
    logic              pass_c3;
    logic              stage3_clk;
    logic [31:0]       newest_c3;
    logic [SWEEPS-1:0] lane_bank_c3 [LANES];

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            valid_c3  <= 1'b0;
            sample_c3 <= 1'b0;
            sweep_c3  <= 1'b0;
            pass_c3   <= 1'b0;
        end else begin
            valid_c3  <= valid_c2;
            sample_c3 <= sample_c2;
            sweep_c3  <= sweep_c2;
            pass_c3   <= pass_c2;
        end
    end

    clock_gate u_stage3_gate (
        .clk        (clk),
        .enable     (sample_c2),
        .test_enable(scan_en),
        .gclk       (stage3_clk)
    );

    // Point lane n at bank p + 1 + n
    always_ff @(posedge stage3_clk) begin
        newest_c3 <= newest_c2;
        for (int lane = 0; lane < LANES; lane++) begin
            for (int source = 0; source < SWEEPS; source++) begin
                lane_bank_c3[lane][source] <= bank_c2[(source + SWEEPS - 1 - lane) % SWEEPS];
            end
        end
    end

    // Launch address, data and mask on the falling edge
    // The macro needs up to 1.06 ns of input hold at the slow corner. Launching half a cycle
    // ahead of its clock gives that hold without delay cells. These inputs do not depend on the
    // bank, so the banks facing one channel (0 to 3 west, 4 and up east) share one set.
    localparam int CHANNELS = (SWEEPS + 3) / 4;

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
        logic        port_clk;
        logic [8:0]  sram_addr;
        logic [31:0] sram_data;
        logic        sram_mask_high;
        logic        sram_mask_low;

        // Gate the port registers with the read of cycle 0
        // The gate's latch closes at the edge that starts cycle 1, before the falling edge that
        // loads these registers, so the enable must be known one cycle early.
        clock_gate u_port_gate (
            .clk        (clk),
            .enable     (rd_en),
            .test_enable(scan_en),
            .gclk       (port_clk)
        );

        always_ff @(negedge port_clk) begin
            sram_addr      <= cell_word;
            sram_data      <= rd_data[31:0];
            sram_mask_high <= cell_odd;
            sram_mask_low  <= !cell_odd;
        end
    end

    // Build the banks
    logic [31:0] bank_half [SWEEPS];

    for (genvar bank = 0; bank < SWEEPS; bank++) begin : g_bank
        logic        resume_write;
        logic        resume_read;
        logic        sram_men;
        logic        sram_wen;
        logic        sram_ren;
        logic [63:0] sram_dout;
        logic        read_done;
        logic        read_clk;
        logic [63:0] read_word;
        logic        read_half;

        // Prepare the access of a sample that continues the sweep
        // These registers leave only the sweep and sample bits of the entry to the half-cycle
        // path into the falling-edge registers.
        always_ff @(posedge clk or negedge dp_rst_n) begin
            if (!dp_rst_n) begin
                resume_write <= 1'b0;
                resume_read  <= 1'b0;
            end else begin
                resume_write <= count_stored && write_bank[bank];
                resume_read  <= count_stored && !write_bank[bank] && !cell_count[0];
            end
        end

        // Launch the enables on the falling edge
        // Cell 0 of a new sweep goes into the next bank and is always stored, because the
        // register file holds no length below 16.
        always_ff @(negedge clk or negedge dp_rst_n) begin
            if (!dp_rst_n) begin
                sram_men <= 1'b0;
                sram_wen <= 1'b0;
                sram_ren <= 1'b0;
            end else begin
                sram_men <= entry_sample && (rd_data[33] || resume_write || resume_read);
                sram_wen <= entry_sample && (rd_data[33] ? next_bank[bank] : resume_write);
                sram_ren <= entry_sample && (rd_data[33] ? !next_bank[bank] : resume_read);
            end
        end

        bank_sram u_sram (
            .clk (clk),
            .men (sram_men),
            .wen (sram_wen),
            .ren (sram_ren),
            .addr(g_channel[bank / 4].sram_addr),
            .din ({2{g_channel[bank / 4].sram_data}}),
            .bm  ({{32{g_channel[bank / 4].sram_mask_high}},
                   {32{g_channel[bank / 4].sram_mask_low}}}),
            .dout(sram_dout)
        );

        // Capture the read word
        always_ff @(posedge clk or negedge dp_rst_n) begin
            if (!dp_rst_n) begin
                read_done <= 1'b0;
            end else begin
                read_done <= sram_ren;
            end
        end

        clock_gate u_read_gate (
            .clk        (clk),
            .enable     (read_done),
            .test_enable(scan_en),
            .gclk       (read_clk)
        );

        // Keep this path free of logic, because the read data arrives late in the cycle
        always_ff @(posedge read_clk) begin
            read_word <= sram_dout;
        end

        // Select the half of the cell
        always_ff @(posedge stage3_clk) begin
            read_half <= odd_c2;
        end

        assign bank_half[bank] = read_half ? read_word[63:32] : read_word[31:0];
    end

    // Rotate into slow-time order
    logic [31:0] window_next [LANES];

    always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
            window_next[lane] = '0;
            for (int source = 0; source < SWEEPS; source++) begin
                window_next[lane] = window_next[lane] |
                                    ({32{lane_bank_c3[lane][source]}} & bank_half[source]);
            end
        end
    end

    // Load the window registers
    logic window_clk;

    always_ff @(posedge clk or negedge dp_rst_n) begin
        if (!dp_rst_n) begin
            win_valid  <= 1'b0;
            win_sample <= 1'b0;
            win_sweep  <= 1'b0;
            win_pass   <= 1'b0;
        end else begin
            win_valid  <= valid_c3;
            win_sample <= sample_c3;
            win_sweep  <= sweep_c3;
            win_pass   <= pass_c3;
        end
    end

    clock_gate u_window_gate (
        .clk        (clk),
        .enable     (sample_c3),
        .test_enable(scan_en),
        .gclk       (window_clk)
    );

    always_ff @(posedge window_clk) begin
        for (int lane = 0; lane < LANES; lane++) begin
            win_x[32*lane +: 32] <= window_next[lane];
        end
        win_x[32*LANES +: 32] <= newest_c3;
    end

endmodule
