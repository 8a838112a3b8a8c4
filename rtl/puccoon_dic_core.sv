// Canceller core

module puccoon_dic_core #(
    parameter int SWEEPS = 6
) (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        smp_clk,
    input  logic [15:0] smp_in_i,
    input  logic [15:0] smp_in_q,
    input  logic        smp_in_valid,
    input  logic        smp_in_sweep,
    output logic        smp_clk_out,
    output logic [15:0] smp_out_i,
    output logic [15:0] smp_out_q,
    output logic        smp_out_valid,
    output logic        smp_out_sweep,
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq,
    input  logic        test_mode,
    input  logic        scan_en
);

    // Synchronize the core reset
    logic core_rst_n;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_sync(core_rst_n)
    );

    // Stretch the soft reset over 16 cycles
    logic       soft_reset;
    logic       soft_hold;
    logic [3:0] hold_count;
    logic       dp_rst_n;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            soft_hold  <= 1'b0;
            hold_count <= '0;
        end else if (soft_reset) begin
            soft_hold  <= 1'b1;
            hold_count <= '0;
        end else if (soft_hold) begin
            soft_hold  <= (hold_count != 4'd15);
            hold_count <= hold_count + 4'd1;
        end
    end

    // Take the datapath reset from the pin in test mode
    reset_bypass u_datapath_bypass (
        .test_mode  (test_mode),
        .rst_n_pin  (rst_n),
        .rst_n_local(core_rst_n && !soft_hold),
        .rst_n_out  (dp_rst_n)
    );

    // Connect the register port
    logic [6:0]  spi_rd_addr;
    logic [15:0] spi_rd_data;
    logic [6:0]  spi_wr_addr;
    logic [15:0] spi_wr_data;
    logic        spi_wr_toggle;

    spi_slave u_spi (
        .spi_sck  (spi_sck),
        .spi_cs_n (spi_cs_n),
        .spi_mosi (spi_mosi),
        .rst_n    (rst_n),
        .test_mode(test_mode),
        .spi_miso (spi_miso),
        .rd_addr  (spi_rd_addr),
        .rd_data  (spi_rd_data),
        .wr_addr  (spi_wr_addr),
        .wr_data  (spi_wr_data),
        .wr_toggle(spi_wr_toggle)
    );

    logic        sweep_start;
    logic        ev_short;
    logic        ev_blank;
    logic        ev_long;
    logic        ev_flagged;
    logic        out_overflow;
    logic [3:0]  drop_gray;
    logic        drop_flush;
    logic        cfg_enable;
    logic [10:0] cfg_length;
    logic [7:0]  cfg_threshold;
    logic [15:0] cfg_gain;
    logic [8*16-1:0] cfg_taper;

    regfile #(.SWEEPS(SWEEPS)) u_regfile (
        .clk            (core_clk),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
        .spi_cs_n       (spi_cs_n),
        .spi_wr_addr    (spi_wr_addr),
        .spi_wr_data    (spi_wr_data),
        .spi_wr_toggle  (spi_wr_toggle),
        .spi_rd_addr    (spi_rd_addr),
        .spi_rd_data    (spi_rd_data),
        .sweep_start    (sweep_start),
        .ev_short       (ev_short),
        .ev_blank       (ev_blank),
        .ev_long        (ev_long),
        .ev_flagged     (ev_flagged),
        .ev_out_overflow(out_overflow),
        .drop_gray      (drop_gray),
        .drop_flush     (drop_flush),
        .cfg_enable     (cfg_enable),
        .cfg_length     (cfg_length),
        .cfg_threshold  (cfg_threshold),
        .cfg_gain       (cfg_gain),
        .cfg_taper      (cfg_taper),
        .soft_reset     (soft_reset),
        .irq            (irq)
    );

    // Receive samples into the input FIFO
    logic        fifo_rd_en;
    logic        fifo_rd_empty;
    logic [33:0] fifo_rd_data;
    logic        output_room;

    smp_rx u_rx (
        .smp_clk           (smp_clk),
        .core_clk          (core_clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .in_i              (smp_in_i),
        .in_q              (smp_in_q),
        .in_valid          (smp_in_valid),
        .in_sweep          (smp_in_sweep),
        .core_rst_n        (dp_rst_n),
        .core_pointer_rst_n(core_rst_n),
        .rd_en             (fifo_rd_en),
        .rd_empty          (fifo_rd_empty),
        .rd_data           (fifo_rd_data),
        .drop_gray         (drop_gray),
        .drop_flush        (drop_flush)
    );

    // Store the sweeps and form the window, cycle 4
    logic                   win_valid;
    logic                   win_sample;
    logic                   win_sweep;
    logic                   win_pass;
    logic [SWEEPS*32-1:0]   win_x;

    bank_ctrl #(.SWEEPS(SWEEPS)) u_bank (
        .clk        (core_clk),
        .dp_rst_n   (dp_rst_n),
        .scan_en    (scan_en),
        .rd_en      (fifo_rd_en),
        .rd_empty   (fifo_rd_empty),
        .rd_data    (fifo_rd_data),
        .output_room(output_room),
        .cfg_enable (cfg_enable),
        .cfg_length (cfg_length),
        .sweep_start(sweep_start),
        .ev_short   (ev_short),
        .ev_blank   (ev_blank),
        .ev_long    (ev_long),
        .win_valid  (win_valid),
        .win_sample (win_sample),
        .win_sweep  (win_sweep),
        .win_pass   (win_pass),
        .win_x      (win_x)
    );

    // Taper the window, cycle 7
    logic                 taper_valid;
    logic                 taper_sample;
    logic                 taper_sweep;
    logic                 taper_pass;
    logic [31:0]          taper_newest;
    logic [SWEEPS*36-1:0] taper_t;

    taper #(.SWEEPS(SWEEPS)) u_taper (
        .clk       (core_clk),
        .dp_rst_n  (dp_rst_n),
        .scan_en   (scan_en),
        .in_valid  (win_valid),
        .in_sample (win_sample),
        .in_sweep  (win_sweep),
        .in_pass   (win_pass),
        .in_x      (win_x),
        .cfg_taper (cfg_taper),
        .out_valid (taper_valid),
        .out_sample(taper_sample),
        .out_sweep (taper_sweep),
        .out_pass  (taper_pass),
        .out_newest(taper_newest),
        .out_t     (taper_t)
    );

    // Transform across slow time, cycle 13
    logic                 transform_valid;
    logic                 transform_sample;
    logic                 transform_sweep;
    logic                 transform_pass;
    logic [31:0]          transform_newest;
    logic [SWEEPS*36-1:0] transform_bins;

    // Use the FFT for eight sweeps and the DFT bank for fewer
    if (SWEEPS == 8) begin : g_fft
        fft8 u_transform (
            .clk       (core_clk),
            .dp_rst_n  (dp_rst_n),
            .scan_en   (scan_en),
            .in_valid  (taper_valid),
            .in_sample (taper_sample),
            .in_sweep  (taper_sweep),
            .in_pass   (taper_pass),
            .in_newest (taper_newest),
            .in_t      (taper_t),
            .out_valid (transform_valid),
            .out_sample(transform_sample),
            .out_sweep (transform_sweep),
            .out_pass  (transform_pass),
            .out_newest(transform_newest),
            .out_bins  (transform_bins)
        );
    end else begin : g_dft
        dft_bank #(.SWEEPS(SWEEPS)) u_transform (
            .clk       (core_clk),
            .dp_rst_n  (dp_rst_n),
            .scan_en   (scan_en),
            .in_valid  (taper_valid),
            .in_sample (taper_sample),
            .in_sweep  (taper_sweep),
            .in_pass   (taper_pass),
            .in_newest (taper_newest),
            .in_t      (taper_t),
            .out_valid (transform_valid),
            .out_sample(transform_sample),
            .out_sweep (transform_sweep),
            .out_pass  (transform_pass),
            .out_newest(transform_newest),
            .out_bins  (transform_bins)
        );
    end

    // Detect interference, cycle 18
    logic              detect_valid;
    logic              detect_sample;
    logic              detect_sweep;
    logic              detect_pass;
    logic [31:0]       detect_newest;
    logic [SWEEPS-1:0] detect_rise;
    logic              detect_flag;

    detector #(.SWEEPS(SWEEPS)) u_detector (
        .clk          (core_clk),
        .dp_rst_n     (dp_rst_n),
        .scan_en      (scan_en),
        .raw_valid    (win_valid),
        .raw_sweep    (win_sweep),
        .raw_x        (win_x),
        .in_valid     (transform_valid),
        .in_sample    (transform_sample),
        .in_sweep     (transform_sweep),
        .in_pass      (transform_pass),
        .in_newest    (transform_newest),
        .in_bins      (transform_bins),
        .cfg_threshold(cfg_threshold),
        .out_valid    (detect_valid),
        .out_sample   (detect_sample),
        .out_sweep    (detect_sweep),
        .out_pass     (detect_pass),
        .out_newest   (detect_newest),
        .out_rise     (detect_rise),
        .out_flag     (detect_flag)
    );

    // Null the risen bins and rebuild, cycle 24
    logic        null_valid;
    logic [33:0] null_entry;

    nuller #(.SWEEPS(SWEEPS)) u_nuller (
        .clk       (core_clk),
        .dp_rst_n  (dp_rst_n),
        .scan_en   (scan_en),
        .bins_valid(transform_valid),
        .in_bins   (transform_bins),
        .in_valid  (detect_valid),
        .in_sample (detect_sample),
        .in_sweep  (detect_sweep),
        .in_pass   (detect_pass),
        .in_flag   (detect_flag),
        .in_newest (detect_newest),
        .in_rise   (detect_rise),
        .cfg_gain  (cfg_gain),
        .out_valid (null_valid),
        .out_entry (null_entry),
        .ev_flagged(ev_flagged)
    );

    // Send entries through the output FIFO
    smp_tx u_tx (
        .smp_clk           (smp_clk),
        .core_clk          (core_clk),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .core_rst_n        (dp_rst_n),
        .core_pointer_rst_n(core_rst_n),
        .entry_read        (fifo_rd_en),
        .wr_en             (null_valid),
        .wr_data           (null_entry),
        .overflow          (out_overflow),
        .room              (output_room),
        .out_i             (smp_out_i),
        .out_q             (smp_out_q),
        .out_valid         (smp_out_valid),
        .out_sweep         (smp_out_sweep),
        .smp_clk_out       (smp_clk_out)
    );

endmodule
