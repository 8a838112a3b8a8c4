// Sample transmitter output side

module smp_tx (
    input  logic        smp_clk,
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        core_rst_n,
    input  logic        wr_en,
    input  logic [33:0] wr_data,
    output logic        overflow,

    output logic [15:0] out_i,
    output logic [15:0] out_q,
    output logic        out_valid,
    output logic        out_sweep,
    output logic        smp_clk_out
);

    logic        output_rst_n;

    logic        write_request;
    logic        write_acknowledge;
    logic        write_ready;
    logic        write_rst_n;
    logic        read_request;
    logic        read_acknowledge;
    logic        read_ready;
    logic        read_rst_n;

    logic        full;
    logic        empty;
    logic [33:0] read_word;
    logic        send;
    logic        send_sample;

    // Synchronize the output side reset
    reset_sync u_reset_sync (
        .clk       (smp_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_sync(output_rst_n)
    );

    // Hand-shake the FIFO reset
    fifo_reset u_write_reset (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .side_rst_n      (core_rst_n),
        .peer_request    (read_request),
        .peer_acknowledge(read_acknowledge),
        .request         (write_request),
        .acknowledge     (write_acknowledge),
        .ready           (write_ready),
        .fifo_rst_n      (write_rst_n)
    );

    fifo_reset u_read_reset (
        .clk             (smp_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .side_rst_n      (output_rst_n),
        .peer_request    (write_request),
        .peer_acknowledge(write_acknowledge),
        .request         (read_request),
        .acknowledge     (read_acknowledge),
        .ready           (read_ready),
        .fifo_rst_n      (read_rst_n)
    );

    // Buffer entries for the output
    async_fifo #(
        .DEPTH(32),
        .WIDTH(34)
    ) u_fifo (
        .scan_en (scan_en),
        .wr_clk  (core_clk),
        .wr_rst_n(write_rst_n),
        .wr_en   (wr_en & write_ready),
        .wr_data (wr_data),
        .wr_full (full),
        .rd_clk  (smp_clk),
        .rd_rst_n(read_rst_n),
        .rd_en   (send),
        .rd_empty(empty),
        .rd_word (read_word)
    );

    // Flag a write lost to a full FIFO
    always_ff @(posedge core_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            overflow <= 1'b0;
        end else begin
            overflow <= wr_en & write_ready & full;
        end
    end

    // Send one entry per cycle
    assign send        = !empty & read_ready;
    assign send_sample = send & read_word[32];

    always_ff @(posedge smp_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            out_valid <= 1'b0;
            out_sweep <= 1'b0;
            out_i     <= 16'd0;
            out_q     <= 16'd0;
        end else begin
            out_valid <= send_sample;
            out_sweep <= send & read_word[33];
            out_i     <= send_sample ? read_word[31:16] : 16'd0;
            out_q     <= send_sample ? read_word[15:0] : 16'd0;
        end
    end

    // Forward the inverted clock
    clock_inv u_clock_inv (
        .clk  (smp_clk),
        .clk_n(smp_clk_out)
    );

endmodule
