// Asynchronous FIFO

module async_fifo #(
    parameter int DEPTH = 16,
    parameter int WIDTH = 34
) (
    input  logic             scan_en,

    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,

    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_en,
    output logic             rd_empty,
    output logic [WIDTH-1:0] rd_word
);

    localparam int ADDR = $clog2(DEPTH);

    logic [ADDR:0]    wr_bin;
    logic [ADDR:0]    wr_gray;
    logic [ADDR:0]    wr_bin_next;
    logic [ADDR:0]    wr_gray_next;
    logic [ADDR:0]    rd_gray_sync;
    logic             write;

    logic [ADDR:0]    rd_bin;
    logic [ADDR:0]    rd_gray;
    logic [ADDR:0]    rd_bin_next;
    logic [ADDR:0]    rd_gray_next;
    logic [ADDR:0]    wr_gray_sync;
    logic             read;

    logic [WIDTH-1:0] words [DEPTH];

    // Advance the write pointer
    assign write        = wr_en & !wr_full;
    assign wr_bin_next  = wr_bin + {{ADDR{1'b0}}, write};
    assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin  <= '0;
            wr_gray <= '0;
            wr_full <= 1'b0;
        end else begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_gray_next;
            wr_full <= wr_gray_next == {~rd_gray_sync[ADDR:ADDR-1], rd_gray_sync[ADDR-2:0]};
        end
    end

    sync_2ff #(
        .WIDTH(ADDR + 1)
    ) u_rd_gray_sync (
        .clk  (wr_clk),
        .rst_n(wr_rst_n),
        .d    (rd_gray),
        .q    (rd_gray_sync)
    );

    // Store each word behind its own clock gate
    for (genvar index = 0; index < DEPTH; index++) begin : g_word
        logic             word_clk;
        logic [WIDTH-1:0] word;

        clock_gate u_clock_gate (
            .clk        (wr_clk),
            .enable     (write && wr_bin[ADDR-1:0] == ADDR'(index)),
            .test_enable(scan_en),
            .gclk       (word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= wr_data;
        end

        assign words[index] = word;
    end

    // Advance the read pointer
    assign read         = rd_en & !rd_empty;
    assign rd_bin_next  = rd_bin + {{ADDR{1'b0}}, read};
    assign rd_gray_next = rd_bin_next ^ (rd_bin_next >> 1);

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin   <= '0;
            rd_gray  <= '0;
            rd_empty <= 1'b1;
        end else begin
            rd_bin   <= rd_bin_next;
            rd_gray  <= rd_gray_next;
            rd_empty <= rd_gray_next == wr_gray_sync;
        end
    end

    sync_2ff #(
        .WIDTH(ADDR + 1)
    ) u_wr_gray_sync (
        .clk  (rd_clk),
        .rst_n(rd_rst_n),
        .d    (wr_gray),
        .q    (wr_gray_sync)
    );

    assign rd_word = words[rd_bin[ADDR-1:0]];

endmodule
