// Sample receiver input side

module smp_rx (
    input  logic        smp_clk,
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,

    input  logic [15:0] in_i,
    input  logic [15:0] in_q,
    input  logic        in_valid,
    input  logic        in_sweep,

    input  logic        core_rst_n,
    input  logic        core_pointer_rst_n,
    input  logic        rd_en,
    output logic        rd_empty,
    output logic [33:0] rd_data,

    output logic [3:0]  drop_gray,
    output logic        drop_flush
);

    logic        input_rst_n;
    logic        capture_valid;
    logic        capture_sweep;
    logic [15:0] capture_i;
    logic [15:0] capture_q;

    logic        write_request;
    logic        write_acknowledge;
    logic        write_ready;
    logic        write_rst_n;
    logic        read_request;
    logic        read_acknowledge;
    logic        read_ready;
    logic        read_rst_n;

    logic        armed;
    logic        entry;
    logic        write;
    logic        drop;
    logic        full;
    logic        empty;
    logic [3:0]  drop_count;
    logic        written;
    logic        acknowledged;

    logic        read;
    logic        read_clk;
    logic [33:0] read_word;

    // Synchronize the input side reset
    reset_sync u_reset_sync (
        .clk       (smp_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_sync(input_rst_n)
    );

    // Capture the input bus
    always_ff @(posedge smp_clk or negedge input_rst_n) begin
        if (!input_rst_n) begin
            capture_valid <= 1'b0;
            capture_sweep <= 1'b0;
        end else begin
            capture_valid <= in_valid;
            capture_sweep <= in_sweep;
        end
    end

    always_ff @(posedge smp_clk) begin
        capture_i <= in_i;
        capture_q <= in_q;
    end

    // Hand-shake the FIFO reset
    fifo_reset u_write_reset (
        .clk             (smp_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .pointer_rst_n   (input_rst_n),
        .side_rst_n      (input_rst_n),
        .peer_request    (read_request),
        .peer_acknowledge(read_acknowledge),
        .request         (write_request),
        .acknowledge     (write_acknowledge),
        .ready           (write_ready),
        .fifo_rst_n      (write_rst_n)
    );

    fifo_reset u_read_reset (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .pointer_rst_n   (core_pointer_rst_n),
        .side_rst_n      (core_rst_n),
        .peer_request    (write_request),
        .peer_acknowledge(write_acknowledge),
        .request         (read_request),
        .acknowledge     (read_acknowledge),
        .ready           (read_ready),
        .fifo_rst_n      (read_rst_n)
    );

    // Drop samples until a sweep start
    assign entry = capture_valid | capture_sweep;
    assign write = entry & write_ready & !full & (armed | capture_sweep);
    assign drop  = entry & !write;

    always_ff @(posedge smp_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            armed <= 1'b0;
        end else if (write & capture_sweep) begin
            armed <= 1'b1;
        end
    end

    // Count drops in Gray code
    assign drop_count = drop_gray ^ (drop_gray >> 1) ^ (drop_gray >> 2) ^ (drop_gray >> 3);

    always_ff @(posedge smp_clk or negedge input_rst_n) begin
        if (!input_rst_n) begin
            drop_gray <= 4'd0;
        end else if (drop) begin
            drop_gray <= (drop_count + 4'd1) ^ ((drop_count + 4'd1) >> 1);
        end
    end

    // Count the sample written as the read side's request is seen
    // It was captured after the read side entered reset and is discarded with the
    // FIFO. The drop count may step at the same edge, so this one toggles a line
    // of its own.
    always_ff @(posedge smp_clk or negedge input_rst_n) begin
        if (!input_rst_n) begin
            written      <= 1'b0;
            acknowledged <= 1'b0;
            drop_flush   <= 1'b0;
        end else begin
            written      <= write;
            acknowledged <= write_acknowledge;
            if (written & write_acknowledge & !acknowledged) begin
                drop_flush <= !drop_flush;
            end
        end
    end

    // Buffer entries for the core
    async_fifo #(
        .DEPTH(8),
        .WIDTH(34)
    ) u_fifo (
        .scan_en (scan_en),
        .wr_clk  (smp_clk),
        .wr_rst_n(write_rst_n),
        .wr_en   (write),
        .wr_data ({capture_sweep, capture_valid, capture_i, capture_q}),
        .wr_full (full),
        .rd_clk  (core_clk),
        .rd_rst_n(read_rst_n),
        .rd_en   (read),
        .rd_empty(empty),
        .rd_word (read_word)
    );

    // Load the read register
    assign rd_empty = empty | !read_ready;
    assign read     = rd_en & !rd_empty;

    clock_gate u_read_gate (
        .clk        (core_clk),
        .enable     (read),
        .test_enable(scan_en),
        .gclk       (read_clk)
    );

    always_ff @(posedge read_clk) begin
        rd_data <= read_word;
    end

endmodule
