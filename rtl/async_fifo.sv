// Asynchronous FIFO

module async_fifo #(
    parameter int DEPTH = 16,
    parameter int WIDTH = 34
) (
    input  logic                    scan_en,

    input  logic                    wr_clk,
    input  logic                    wr_rst_n,
    input  logic                    wr_en,
    input  logic [WIDTH-1:0]        wr_data,
    output logic                    wr_full,
    output logic [$clog2(DEPTH):0]  wr_free,

    input  logic                    rd_clk,
    input  logic                    rd_rst_n,
    input  logic                    rd_en,
    output logic                    rd_empty,
    output logic [WIDTH-1:0]        rd_word
);

    localparam int ADDR = $clog2(DEPTH);

    // A pointer is a lap bit over a word address of 0 to DEPTH - 1. It crosses as the
    // reflected Gray code of its count plus OFFSET, so the 2 * DEPTH codes sit symmetric
    // about 2**ADDR and the wrap changes one bit, as every other step does.
    localparam logic [ADDR:0] OFFSET = 2 ** ADDR - DEPTH;
    localparam logic [ADDR:0] WORDS  = DEPTH;

    function automatic logic [ADDR:0] advance(input logic [ADDR:0] pointer);
        if (pointer[ADDR-1:0] == ADDR'(DEPTH - 1)) begin
            return {!pointer[ADDR], {ADDR{1'b0}}};
        end
        return pointer + 1'b1;
    endfunction

    function automatic logic [ADDR:0] encode(input logic [ADDR:0] pointer);
        logic [ADDR:0] count;
        count = pointer[ADDR] ? pointer : pointer + OFFSET;
        return count ^ (count >> 1);
    endfunction

    // The synchronizers reset to zero, which no pointer sends, so zero reads as pointer 0
    function automatic logic [ADDR:0] decode(input logic [ADDR:0] code);
        logic [ADDR:0] count;
        count[ADDR] = code[ADDR];
        for (int index = ADDR - 1; index >= 0; index--) begin
            count[index] = count[index + 1] ^ code[index];
        end
        if (count[ADDR]) begin
            return count;
        end
        if (code == '0) begin
            return '0;
        end
        return count - OFFSET;
    endfunction

    logic [ADDR:0]    wr_bin;
    logic [ADDR:0]    wr_gray;
    logic [ADDR:0]    wr_bin_next;
    logic [ADDR:0]    wr_gray_next;
    logic [ADDR:0]    rd_gray_sync;
    logic [ADDR:0]    rd_bin_sync;
    logic             wr_full_next;
    logic             write;

    logic [ADDR:0]    rd_bin;
    logic [ADDR:0]    rd_gray;
    logic [ADDR:0]    rd_bin_next;
    logic [ADDR:0]    rd_gray_next;
    logic [ADDR:0]    wr_gray_sync;
    logic [ADDR:0]    wr_bin_sync;
    logic             rd_empty_next;
    logic             read;

    logic [WIDTH-1:0] words [DEPTH];

    // Step and compare the pointers
    // A power-of-two depth keeps the plain Gray code, compared as it arrives.
    assign write = wr_en & !wr_full;
    assign read  = rd_en & !rd_empty;

    if (OFFSET == 0) begin : g_plain
        assign wr_bin_next   = wr_bin + {{ADDR{1'b0}}, write};
        assign wr_gray_next  = wr_bin_next ^ (wr_bin_next >> 1);
        assign wr_full_next  = wr_gray_next == {~rd_gray_sync[ADDR:ADDR-1], rd_gray_sync[ADDR-2:0]};
        assign rd_bin_next   = rd_bin + {{ADDR{1'b0}}, read};
        assign rd_gray_next  = rd_bin_next ^ (rd_bin_next >> 1);
        assign rd_empty_next = rd_gray_next == wr_gray_sync;
    end else begin : g_offset
        assign wr_bin_next   = write ? advance(wr_bin) : wr_bin;
        assign wr_gray_next  = encode(wr_bin_next);
        assign wr_full_next  = wr_bin_next == {!rd_bin_sync[ADDR], rd_bin_sync[ADDR-1:0]};
        assign rd_bin_next   = read ? advance(rd_bin) : rd_bin;
        assign rd_gray_next  = encode(rd_bin_next);
        assign rd_empty_next = rd_bin_next == wr_bin_sync;
    end

    // Register the write pointer
    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin  <= '0;
            wr_gray <= encode('0);
            wr_full <= 1'b0;
        end else begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_gray_next;
            wr_full <= wr_full_next;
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

    // Count the free words as the write side sees them
    assign rd_bin_sync = decode(rd_gray_sync);
    assign wr_free     = wr_bin[ADDR] == rd_bin_sync[ADDR]
                       ? WORDS - wr_bin[ADDR-1:0] + rd_bin_sync[ADDR-1:0]
                       : {1'b0, rd_bin_sync[ADDR-1:0]} - wr_bin[ADDR-1:0];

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

    // Register the read pointer
    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin   <= '0;
            rd_gray  <= encode('0);
            rd_empty <= 1'b1;
        end else begin
            rd_bin   <= rd_bin_next;
            rd_gray  <= rd_gray_next;
            rd_empty <= rd_empty_next;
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

    assign wr_bin_sync = decode(wr_gray_sync);

    // Read the word
    // Addresses past DEPTH never occur. They read the last word, so that the multiplexer
    // is defined everywhere and the netlist matches the RTL without a reset state.
    assign rd_word = ({1'b0, rd_bin[ADDR-1:0]} < WORDS) ? words[rd_bin[ADDR-1:0]] : words[DEPTH-1];

endmodule
