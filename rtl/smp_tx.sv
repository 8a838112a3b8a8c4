// Sample transmitter output side

module smp_tx (
    input  logic        smp_clk,
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic        core_rst_n,
    input  logic        core_pointer_rst_n,
    input  logic        entry_read,
    input  logic        wr_en,
    input  logic [33:0] wr_data,
    output logic        overflow,
    output logic        room,

    output logic [15:0] out_i,
    output logic [15:0] out_q,
    output logic        out_valid,
    output logic        out_sweep,
    output logic        smp_clk_out
);

    localparam int DEPTH = 20;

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
    logic [5:0]  free;
    logic [3:0]  in_flight;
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
        .pointer_rst_n   (core_pointer_rst_n),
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
        .pointer_rst_n   (output_rst_n),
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
        .DEPTH(DEPTH),
        .WIDTH(34)
    ) u_fifo (
        .scan_en (scan_en),
        .wr_clk  (core_clk),
        .wr_rst_n(write_rst_n),
        .wr_en   (wr_en & write_ready),
        .wr_data (wr_data),
        .wr_full (full),
        .wr_free (free),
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

    // Count the cells between the input FIFO read and the write here
    // Every entry read is written 24 cycles later, accepted or not, so the count follows the
    // pipeline's strobes alone and survives a reset of the output side. It stays at 12 or less.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            in_flight <= '0;
        end else if (entry_read && !wr_en) begin
            in_flight <= in_flight + 1'b1;
        end else if (wr_en && !entry_read) begin
            in_flight <= in_flight - 1'b1;
        end
    end

    // Let the core read while a free word waits for each cell in flight
    // The decision is registered to keep this logic off the path into the input FIFO. The core
    // reads only in the even cycle of its slot, so nothing is read in the cycle before, and a
    // write there takes one word and one cell in flight alike: the decision can only err on the
    // safe side. A closed or resetting port counts as empty, since its words are discarded.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            room <= 1'b1;
        end else begin
            room <= !write_ready || free > 6'(in_flight);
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
