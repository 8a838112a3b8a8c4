// Chip top with pad ring

module puccoon_dic #(
    parameter int SWEEPS = 6
) (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        smp_clk,
    input  wire [15:0] smp_in_i,
    input  wire [15:0] smp_in_q,
    input  wire        smp_in_valid,
    input  wire        smp_in_sweep,
    output wire        smp_clk_out,
    output wire [15:0] smp_out_i,
    output wire [15:0] smp_out_q,
    output wire        smp_out_valid,
    output wire        smp_out_sweep,
    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq,
    input  wire        test_mode,
    input  wire        scan_en
);

    // Core side of the pads
    wire        core_clk_core;
    wire        rst_n_core;
    wire        smp_clk_core;
    wire [15:0] smp_in_i_core;
    wire [15:0] smp_in_q_core;
    wire        smp_in_valid_core;
    wire        smp_in_sweep_core;
    wire        smp_clk_out_core;
    wire [15:0] smp_out_i_core;
    wire [15:0] smp_out_q_core;
    wire        smp_out_valid_core;
    wire        smp_out_sweep_core;
    wire        spi_sck_core;
    wire        spi_cs_n_core;
    wire        spi_mosi_core;
    wire        spi_miso_core;
    wire        irq_core;
    wire        test_mode_core;
    wire        scan_en_core;

    // West edge, south to north
    pad_in  u_pad_smp_in_i_15   (.pad(smp_in_i[15]), .p2c(smp_in_i_core[15]));
    pad_in  u_pad_smp_in_i_14   (.pad(smp_in_i[14]), .p2c(smp_in_i_core[14]));
    pad_in  u_pad_smp_in_i_13   (.pad(smp_in_i[13]), .p2c(smp_in_i_core[13]));
    pad_in  u_pad_smp_in_i_12   (.pad(smp_in_i[12]), .p2c(smp_in_i_core[12]));
    pad_in  u_pad_smp_in_i_11   (.pad(smp_in_i[11]), .p2c(smp_in_i_core[11]));
    pad_in  u_pad_smp_in_i_10   (.pad(smp_in_i[10]), .p2c(smp_in_i_core[10]));
    pad_in  u_pad_smp_in_i_9    (.pad(smp_in_i[9]), .p2c(smp_in_i_core[9]));
    pad_in  u_pad_smp_in_i_8    (.pad(smp_in_i[8]), .p2c(smp_in_i_core[8]));
    (* keep *)
    pad_vdd u_pad_vdd_west ();
    (* keep *)
    pad_vss u_pad_vss_west ();
    (* keep *)
    pad_iovdd u_pad_iovdd_west ();
    (* keep *)
    pad_iovss u_pad_iovss_west ();
    pad_in  u_pad_smp_in_i_7    (.pad(smp_in_i[7]), .p2c(smp_in_i_core[7]));
    pad_in  u_pad_smp_in_i_6    (.pad(smp_in_i[6]), .p2c(smp_in_i_core[6]));
    pad_in  u_pad_smp_in_i_5    (.pad(smp_in_i[5]), .p2c(smp_in_i_core[5]));
    pad_in  u_pad_smp_in_i_4    (.pad(smp_in_i[4]), .p2c(smp_in_i_core[4]));
    pad_in  u_pad_smp_in_i_3    (.pad(smp_in_i[3]), .p2c(smp_in_i_core[3]));
    pad_in  u_pad_smp_in_i_2    (.pad(smp_in_i[2]), .p2c(smp_in_i_core[2]));
    pad_in  u_pad_smp_in_i_1    (.pad(smp_in_i[1]), .p2c(smp_in_i_core[1]));
    pad_in  u_pad_smp_in_i_0    (.pad(smp_in_i[0]), .p2c(smp_in_i_core[0]));
    pad_in  u_pad_smp_in_valid  (.pad(smp_in_valid), .p2c(smp_in_valid_core));
    pad_in  u_pad_smp_in_sweep  (.pad(smp_in_sweep), .p2c(smp_in_sweep_core));
    pad_in  u_pad_smp_in_q_15   (.pad(smp_in_q[15]), .p2c(smp_in_q_core[15]));
    pad_in  u_pad_smp_clk       (.pad(smp_clk), .p2c(smp_clk_core));

    // North edge, west to east
    pad_in  u_pad_smp_in_q_14   (.pad(smp_in_q[14]), .p2c(smp_in_q_core[14]));
    pad_in  u_pad_smp_in_q_13   (.pad(smp_in_q[13]), .p2c(smp_in_q_core[13]));
    pad_in  u_pad_smp_in_q_12   (.pad(smp_in_q[12]), .p2c(smp_in_q_core[12]));
    pad_in  u_pad_smp_in_q_11   (.pad(smp_in_q[11]), .p2c(smp_in_q_core[11]));
    pad_in  u_pad_smp_in_q_10   (.pad(smp_in_q[10]), .p2c(smp_in_q_core[10]));
    pad_in  u_pad_smp_in_q_9    (.pad(smp_in_q[9]), .p2c(smp_in_q_core[9]));
    pad_in  u_pad_smp_in_q_8    (.pad(smp_in_q[8]), .p2c(smp_in_q_core[8]));
    pad_in  u_pad_smp_in_q_7    (.pad(smp_in_q[7]), .p2c(smp_in_q_core[7]));
    pad_in  u_pad_smp_in_q_6    (.pad(smp_in_q[6]), .p2c(smp_in_q_core[6]));
    pad_in  u_pad_smp_in_q_5    (.pad(smp_in_q[5]), .p2c(smp_in_q_core[5]));
    pad_in  u_pad_smp_in_q_4    (.pad(smp_in_q[4]), .p2c(smp_in_q_core[4]));
    pad_in  u_pad_smp_in_q_3    (.pad(smp_in_q[3]), .p2c(smp_in_q_core[3]));
    pad_in  u_pad_smp_in_q_2    (.pad(smp_in_q[2]), .p2c(smp_in_q_core[2]));
    pad_in  u_pad_smp_in_q_1    (.pad(smp_in_q[1]), .p2c(smp_in_q_core[1]));
    pad_in  u_pad_smp_in_q_0    (.pad(smp_in_q[0]), .p2c(smp_in_q_core[0]));
    pad_in  u_pad_spi_sck       (.pad(spi_sck), .p2c(spi_sck_core));
    pad_in  u_pad_spi_cs_n      (.pad(spi_cs_n), .p2c(spi_cs_n_core));
    pad_in  u_pad_spi_mosi      (.pad(spi_mosi), .p2c(spi_mosi_core));
    pad_out u_pad_spi_miso      (.c2p(spi_miso_core), .pad(spi_miso));
    pad_out u_pad_irq           (.c2p(irq_core), .pad(irq));
    (* keep *)
    pad_vdd u_pad_vdd_north ();
    (* keep *)
    pad_vss u_pad_vss_north ();
    (* keep *)
    pad_iovdd u_pad_iovdd_north ();
    (* keep *)
    pad_iovss u_pad_iovss_north ();

    // East edge, north to south
    (* keep *)
    pad_vdd u_pad_vdd_east ();
    (* keep *)
    pad_vss u_pad_vss_east ();
    (* keep *)
    pad_iovdd u_pad_iovdd_east ();
    (* keep *)
    pad_iovss u_pad_iovss_east ();
    pad_out u_pad_smp_out_i_15  (.c2p(smp_out_i_core[15]), .pad(smp_out_i[15]));
    pad_out u_pad_smp_out_i_14  (.c2p(smp_out_i_core[14]), .pad(smp_out_i[14]));
    pad_out u_pad_smp_out_i_13  (.c2p(smp_out_i_core[13]), .pad(smp_out_i[13]));
    pad_out u_pad_smp_out_i_12  (.c2p(smp_out_i_core[12]), .pad(smp_out_i[12]));
    pad_out u_pad_smp_out_i_11  (.c2p(smp_out_i_core[11]), .pad(smp_out_i[11]));
    pad_out u_pad_smp_out_i_10  (.c2p(smp_out_i_core[10]), .pad(smp_out_i[10]));
    pad_out u_pad_smp_out_i_9   (.c2p(smp_out_i_core[9]), .pad(smp_out_i[9]));
    pad_out u_pad_smp_out_i_8   (.c2p(smp_out_i_core[8]), .pad(smp_out_i[8]));
    pad_out u_pad_smp_out_i_7   (.c2p(smp_out_i_core[7]), .pad(smp_out_i[7]));
    pad_out u_pad_smp_out_i_6   (.c2p(smp_out_i_core[6]), .pad(smp_out_i[6]));
    pad_out u_pad_smp_out_i_5   (.c2p(smp_out_i_core[5]), .pad(smp_out_i[5]));
    pad_out u_pad_smp_out_i_4   (.c2p(smp_out_i_core[4]), .pad(smp_out_i[4]));
    pad_out u_pad_smp_out_i_3   (.c2p(smp_out_i_core[3]), .pad(smp_out_i[3]));
    pad_out u_pad_smp_out_i_2   (.c2p(smp_out_i_core[2]), .pad(smp_out_i[2]));
    pad_out u_pad_smp_out_i_1   (.c2p(smp_out_i_core[1]), .pad(smp_out_i[1]));
    pad_out u_pad_smp_out_i_0   (.c2p(smp_out_i_core[0]), .pad(smp_out_i[0]));
    pad_out u_pad_smp_out_valid (.c2p(smp_out_valid_core), .pad(smp_out_valid));
    pad_out u_pad_smp_out_sweep (.c2p(smp_out_sweep_core), .pad(smp_out_sweep));
    pad_out u_pad_smp_out_q_15  (.c2p(smp_out_q_core[15]), .pad(smp_out_q[15]));
    pad_out u_pad_smp_clk_out   (.c2p(smp_clk_out_core), .pad(smp_clk_out));

    // South edge, west to east
    pad_in  u_pad_core_clk      (.pad(core_clk), .p2c(core_clk_core));
    pad_in  u_pad_rst_n         (.pad(rst_n), .p2c(rst_n_core));
    pad_in  u_pad_test_mode     (.pad(test_mode), .p2c(test_mode_core));
    pad_in  u_pad_scan_en       (.pad(scan_en), .p2c(scan_en_core));
    pad_out u_pad_smp_out_q_0   (.c2p(smp_out_q_core[0]), .pad(smp_out_q[0]));
    pad_out u_pad_smp_out_q_1   (.c2p(smp_out_q_core[1]), .pad(smp_out_q[1]));
    pad_out u_pad_smp_out_q_2   (.c2p(smp_out_q_core[2]), .pad(smp_out_q[2]));
    pad_out u_pad_smp_out_q_3   (.c2p(smp_out_q_core[3]), .pad(smp_out_q[3]));
    pad_out u_pad_smp_out_q_4   (.c2p(smp_out_q_core[4]), .pad(smp_out_q[4]));
    pad_out u_pad_smp_out_q_5   (.c2p(smp_out_q_core[5]), .pad(smp_out_q[5]));
    pad_out u_pad_smp_out_q_6   (.c2p(smp_out_q_core[6]), .pad(smp_out_q[6]));
    (* keep *)
    pad_vdd u_pad_vdd_south ();
    (* keep *)
    pad_vss u_pad_vss_south ();
    (* keep *)
    pad_iovdd u_pad_iovdd_south ();
    (* keep *)
    pad_iovss u_pad_iovss_south ();
    pad_out u_pad_smp_out_q_7   (.c2p(smp_out_q_core[7]), .pad(smp_out_q[7]));
    pad_out u_pad_smp_out_q_8   (.c2p(smp_out_q_core[8]), .pad(smp_out_q[8]));
    pad_out u_pad_smp_out_q_9   (.c2p(smp_out_q_core[9]), .pad(smp_out_q[9]));
    pad_out u_pad_smp_out_q_10  (.c2p(smp_out_q_core[10]), .pad(smp_out_q[10]));
    pad_out u_pad_smp_out_q_11  (.c2p(smp_out_q_core[11]), .pad(smp_out_q[11]));
    pad_out u_pad_smp_out_q_12  (.c2p(smp_out_q_core[12]), .pad(smp_out_q[12]));
    pad_out u_pad_smp_out_q_13  (.c2p(smp_out_q_core[13]), .pad(smp_out_q[13]));
    pad_out u_pad_smp_out_q_14  (.c2p(smp_out_q_core[14]), .pad(smp_out_q[14]));

    // Connect the core
    puccoon_dic_core #(.SWEEPS(SWEEPS)) u_core (
        .core_clk     (core_clk_core),
        .rst_n        (rst_n_core),
        .smp_clk      (smp_clk_core),
        .smp_in_i     (smp_in_i_core),
        .smp_in_q     (smp_in_q_core),
        .smp_in_valid (smp_in_valid_core),
        .smp_in_sweep (smp_in_sweep_core),
        .smp_clk_out  (smp_clk_out_core),
        .smp_out_i    (smp_out_i_core),
        .smp_out_q    (smp_out_q_core),
        .smp_out_valid(smp_out_valid_core),
        .smp_out_sweep(smp_out_sweep_core),
        .spi_sck      (spi_sck_core),
        .spi_cs_n     (spi_cs_n_core),
        .spi_mosi     (spi_mosi_core),
        .spi_miso     (spi_miso_core),
        .irq          (irq_core),
        .test_mode    (test_mode_core),
        .scan_en      (scan_en_core)
    );

endmodule
