// Register file

module regfile #(
    parameter int SWEEPS = 8
) (
    input  logic          clk,
    input  logic          core_rst_n,
    input  logic          test_mode,
    input  logic          spi_cs_n,
    input  logic [6:0]    spi_wr_addr,
    input  logic [15:0]   spi_wr_data,
    input  logic          spi_wr_toggle,
    input  logic [6:0]    spi_rd_addr,
    output logic [15:0]   spi_rd_data,
    input  logic          sweep_start,
    input  logic          ev_short,
    input  logic          ev_blank,
    input  logic          ev_long,
    input  logic          ev_flagged,
    input  logic          ev_out_overflow,
    input  logic [3:0]    drop_gray,
    input  logic          drop_flush,
    output logic          cfg_enable,
    output logic [10:0]   cfg_length,
    output logic [7:0]    cfg_threshold,
    output logic [15:0]   cfg_gain,
    output logic [8*16-1:0] cfg_taper,
    output logic          soft_reset,
    output logic          irq
);

    localparam logic [15:0] CHIP_ID = 16'h0D1C;

    localparam logic [10:0] LENGTH_RESET    = 11'd1024;
    localparam logic [7:0]  THRESHOLD_RESET = 8'h40;
    // Reset gain gives unity at the built window with the flat taper, 2^31 / (SWEEPS * 0xFFFF)
    localparam logic [15:0] GAIN_RESET      = SWEEPS == 6 ? 16'h1555 : SWEEPS == 7 ? 16'h1249 : 16'h1000;
    localparam logic [15:0] TAPER_RESET     = 16'hFFFF;

    localparam logic [15:0] LENGTH_MIN = 16'd16;
    localparam logic [15:0] LENGTH_MAX = 16'd1024;

    function automatic logic [15:0] saturate_add(input logic [15:0] count, input logic [3:0] step);
        logic [16:0] sum;
        sum = {1'b0, count} + {13'd0, step};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    // Synchronize the write toggle, chip select and drop counts
    logic       toggle_sync;
    logic       cs_n_sync;
    logic [3:0] drop_gray_sync;
    logic       flush_sync;

    // Leave the toggle synchronizer without reset, so it follows the SPI side while the core is in reset
    sync_2ff #(.WIDTH(1)) u_toggle_sync (
        .clk  (clk),
        .rst_n(1'b1),
        .d    (spi_wr_toggle),
        .q    (toggle_sync)
    );

    sync_2ff #(.WIDTH(1)) u_cs_sync (
        .clk  (clk),
        .rst_n(core_rst_n),
        .d    (spi_cs_n),
        .q    (cs_n_sync)
    );

    sync_2ff #(.WIDTH(4)) u_drop_sync (
        .clk  (clk),
        .rst_n(core_rst_n),
        .d    (drop_gray),
        .q    (drop_gray_sync)
    );

    sync_2ff #(.WIDTH(1)) u_flush_sync (
        .clk  (clk),
        .rst_n(core_rst_n),
        .d    (drop_flush),
        .q    (flush_sync)
    );

    // Detect a completed SPI write
    logic core_ready;
    logic toggle_seen;
    logic write_now;

    // Take the toggle as seen in the first cycle after reset, so a write that completed during reset
    // is dropped and nothing is pending at release
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_ready  <= 1'b0;
            toggle_seen <= 1'b0;
        end else begin
            core_ready  <= 1'b1;
            toggle_seen <= toggle_sync;
        end
    end

    assign write_now = core_ready && (toggle_sync != toggle_seen);

    // Decode the write
    logic write_ctrl;
    logic write_cmd;
    logic write_irq_mask;
    logic write_status_clear;
    logic write_length;
    logic write_threshold;
    logic write_gain;
    logic write_taper;
    logic commit_now;
    logic count_clear;
    logic [4:0] flag_clear;

    assign write_ctrl         = write_now && (spi_wr_addr == 7'h01);
    assign write_cmd          = write_now && (spi_wr_addr == 7'h02);
    assign write_irq_mask     = write_now && (spi_wr_addr == 7'h03);
    assign write_status_clear = write_now && (spi_wr_addr == 7'h05);
    assign write_length       = write_now && (spi_wr_addr == 7'h08);
    assign write_threshold    = write_now && (spi_wr_addr == 7'h09);
    assign write_gain         = write_now && (spi_wr_addr == 7'h0A);
    assign write_taper        = write_now && (spi_wr_addr[6:3] == 4'h2);

    assign commit_now  = write_cmd && spi_wr_data[0];
    assign count_clear = write_cmd && spi_wr_data[2];
    assign flag_clear  = write_status_clear ? spi_wr_data[4:0] : 5'd0;

    // Clamp the written length
    logic [10:0] length_clamped;

    always_comb begin
        if (spi_wr_data < LENGTH_MIN) begin
            length_clamped = LENGTH_MIN[10:0];
        end else if (spi_wr_data > LENGTH_MAX) begin
            length_clamped = LENGTH_MAX[10:0];
        end else begin
            length_clamped = spi_wr_data[10:0];
        end
    end

    // Store the control registers and the soft reset pulse
    logic       ctrl_enable;
    logic [4:0] irq_mask;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ctrl_enable <= 1'b0;
            irq_mask    <= '0;
            soft_reset  <= 1'b0;
        end else begin
            if (write_ctrl) begin
                ctrl_enable <= spi_wr_data[0];
            end
            if (write_irq_mask) begin
                irq_mask <= spi_wr_data[4:0];
            end
            soft_reset <= write_cmd && spi_wr_data[1];
        end
    end

    assign cfg_enable = ctrl_enable;

    // Write the shadow set
    logic [10:0]      shadow_length;
    logic [7:0]       shadow_threshold;
    logic [15:0]      shadow_gain;
    logic [7:0][15:0] shadow_taper;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            shadow_length    <= LENGTH_RESET;
            shadow_threshold <= THRESHOLD_RESET;
            shadow_gain      <= GAIN_RESET;
            shadow_taper     <= {8{TAPER_RESET}};
        end else begin
            if (write_length) begin
                shadow_length <= length_clamped;
            end
            if (write_threshold) begin
                shadow_threshold <= spi_wr_data[7:0];
            end
            if (write_gain) begin
                shadow_gain <= spi_wr_data;
            end
            if (write_taper) begin
                shadow_taper[spi_wr_addr[2:0]] <= spi_wr_data;
            end
        end
    end

    // Copy the shadow set at a commit
    logic                  commit_pending;
    logic [10:0]           pending_length;
    logic [7:0]            pending_threshold;
    logic [15:0]           pending_gain;
    logic [SWEEPS-1:0][15:0] pending_taper;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pending_length    <= LENGTH_RESET;
            pending_threshold <= THRESHOLD_RESET;
            pending_gain      <= GAIN_RESET;
            pending_taper     <= {SWEEPS{TAPER_RESET}};
        end else if (commit_now) begin
            pending_length    <= shadow_length;
            pending_threshold <= shadow_threshold;
            pending_gain      <= shadow_gain;
            pending_taper     <= shadow_taper[SWEEPS-1:0];
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            commit_pending <= 1'b0;
        end else if (sweep_start) begin
            commit_pending <= 1'b0;
        end else if (commit_now) begin
            commit_pending <= 1'b1;
        end
    end

    // Load the active set at a sweep start
    logic [10:0]             active_length;
    logic [7:0]              active_threshold;
    logic [15:0]             active_gain;
    logic [SWEEPS-1:0][15:0] active_taper;

    // A commit in the cycle of the sweep start bypasses the pending set, so the sweep still takes it
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            active_length    <= LENGTH_RESET;
            active_threshold <= THRESHOLD_RESET;
            active_gain      <= GAIN_RESET;
            active_taper     <= {SWEEPS{TAPER_RESET}};
        end else if (sweep_start && commit_now) begin
            active_length    <= shadow_length;
            active_threshold <= shadow_threshold;
            active_gain      <= shadow_gain;
            active_taper     <= shadow_taper[SWEEPS-1:0];
        end else if (sweep_start && commit_pending) begin
            active_length    <= pending_length;
            active_threshold <= pending_threshold;
            active_gain      <= pending_gain;
            active_taper     <= pending_taper;
        end
    end

    assign cfg_length    = active_length;
    assign cfg_threshold = active_threshold;
    assign cfg_gain      = active_gain;
    assign cfg_taper     = (8*16)'(active_taper);

    // Count dropped samples from the Gray count
    logic [3:0] drop_binary;
    logic [3:0] drop_binary_last;
    logic [3:0] drop_step;
    logic       flush_last;

    assign drop_binary[3] = drop_gray_sync[3];
    assign drop_binary[2] = ^drop_gray_sync[3:2];
    assign drop_binary[1] = ^drop_gray_sync[3:1];
    assign drop_binary[0] = ^drop_gray_sync[3:0];

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            drop_binary_last <= '0;
            flush_last       <= 1'b0;
        end else begin
            drop_binary_last <= drop_binary;
            flush_last       <= flush_sync;
        end
    end

    // Add one for each change of the flush line
    assign drop_step = drop_binary - drop_binary_last + {3'd0, flush_sync ^ flush_last};

    // Set and clear the sticky flags
    logic [4:0] flags;
    logic [4:0] flag_set;

    assign flag_set = {ev_flagged, ev_out_overflow, ev_long, ev_short, drop_step != 4'd0};

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            flags <= '0;
        end else begin
            flags <= (flags | flag_set) & ~flag_clear;
        end
    end

    // Drive the interrupt from the live flags
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= |(flags & irq_mask);
        end
    end

    // Count events up to 0xFFFF
    logic [15:0] count_sweep;
    logic [15:0] count_drop;
    logic [15:0] count_short;
    logic [15:0] count_blank;
    logic [15:0] count_long;
    logic [15:0] count_flagged;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            count_sweep   <= '0;
            count_drop    <= '0;
            count_short   <= '0;
            count_blank   <= '0;
            count_long    <= '0;
            count_flagged <= '0;
        end else if (count_clear) begin
            count_sweep   <= '0;
            count_drop    <= '0;
            count_short   <= '0;
            count_blank   <= '0;
            count_long    <= '0;
            count_flagged <= '0;
        end else begin
            count_sweep   <= saturate_add(count_sweep, {3'd0, sweep_start});
            count_drop    <= saturate_add(count_drop, drop_step);
            count_short   <= saturate_add(count_short, {3'd0, ev_short});
            count_blank   <= saturate_add(count_blank, {3'd0, ev_blank});
            count_long    <= saturate_add(count_long, {3'd0, ev_long});
            count_flagged <= saturate_add(count_flagged, {3'd0, ev_flagged});
        end
    end

    // Snapshot status and counters when chip select falls
    logic        cs_n_last;
    logic        snapshot;
    logic [4:0]  snap_flags;
    logic        snap_commit_pending;
    logic [15:0] snap_sweep;
    logic [15:0] snap_drop;
    logic [15:0] snap_short;
    logic [15:0] snap_blank;
    logic [15:0] snap_long;
    logic [15:0] snap_flagged;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cs_n_last <= 1'b0;
        end else begin
            cs_n_last <= cs_n_sync;
        end
    end

    assign snapshot = cs_n_last && !cs_n_sync;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            snap_flags          <= '0;
            snap_commit_pending <= 1'b0;
            snap_sweep          <= '0;
            snap_drop           <= '0;
            snap_short          <= '0;
            snap_blank          <= '0;
            snap_long           <= '0;
            snap_flagged        <= '0;
        end else if (snapshot) begin
            snap_flags          <= flags;
            snap_commit_pending <= commit_pending;
            snap_sweep          <= count_sweep;
            snap_drop           <= count_drop;
            snap_short          <= count_short;
            snap_blank          <= count_blank;
            snap_long           <= count_long;
            snap_flagged        <= count_flagged;
        end
    end

    // Select read data for the SPI side
    always_comb begin
        spi_rd_data = '0;
        case (spi_rd_addr)
            7'h00: spi_rd_data = CHIP_ID;
            7'h01: spi_rd_data = {15'd0, ctrl_enable};
            7'h03: spi_rd_data = {11'd0, irq_mask};
            7'h04: spi_rd_data = {7'd0, snap_commit_pending, 3'd0, snap_flags};
            7'h06: spi_rd_data = 16'(SWEEPS);
            7'h08: spi_rd_data = {5'd0, shadow_length};
            7'h09: spi_rd_data = {8'd0, shadow_threshold};
            7'h0A: spi_rd_data = shadow_gain;
            7'h10,
            7'h11,
            7'h12,
            7'h13,
            7'h14,
            7'h15,
            7'h16,
            7'h17: spi_rd_data = shadow_taper[spi_rd_addr[2:0]];
            7'h20: spi_rd_data = snap_sweep;
            7'h21: spi_rd_data = snap_drop;
            7'h22: spi_rd_data = snap_short;
            7'h23: spi_rd_data = snap_blank;
            7'h24: spi_rd_data = snap_long;
            7'h25: spi_rd_data = snap_flagged;
            default: spi_rd_data = '0;
        endcase
    end

endmodule
