// SPI register port

module spi_slave (
    input  logic        spi_sck,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    input  logic        rst_n,
    input  logic        test_mode,
    output logic        spi_miso,
    output logic [6:0]  rd_addr,
    input  logic [15:0] rd_data,
    output logic [6:0]  wr_addr,
    output logic [15:0] wr_data,
    output logic        wr_toggle
);

    logic        frame_rst_n;
    logic [4:0]  bit_count;
    logic [14:0] shift;
    logic        read_frame;
    logic        frame_end;
    logic [3:0]  miso_index;
    logic        miso_bit;

    // Clear the frame while chip select is high. In test mode the pin reset clears it instead, for scan.
    // The clear is held off while rst_n is low, so it acts on the rise of rst_n even when spi_cs_n has been
    // high since power-up. Two-state simulation from a random start needs that edge.
    assign frame_rst_n = test_mode ? rst_n : !(spi_cs_n && rst_n);

    // Count rising edges up to the end of the frame
    assign frame_end = (bit_count == 5'd24);

    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= '0;
        end else if (!frame_end) begin
            bit_count <= bit_count + 5'd1;
        end
    end

    // Shift in MOSI, most significant bit first
    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            shift <= '0;
        end else if (!frame_end) begin
            shift <= {shift[13:0], spi_mosi};
        end
    end

    // Capture the command and address at the 8th rising edge
    always_ff @(posedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            read_frame <= 1'b0;
            rd_addr    <= '0;
        end else if (bit_count == 5'd7) begin
            read_frame <= shift[6];
            rd_addr    <= {shift[5:0], spi_mosi};
        end
    end

    // Load the holding register at the 24th rising edge of a write
    always_ff @(posedge spi_sck or negedge rst_n) begin
        if (!rst_n) begin
            wr_addr   <= '0;
            wr_data   <= '0;
            wr_toggle <= 1'b0;
        end else if (bit_count == 5'd23 && !read_frame) begin
            wr_addr   <= rd_addr;
            wr_data   <= {shift, spi_mosi};
            wr_toggle <= !wr_toggle;
        end
    end

    // Send the addressed register after the address, bit 15 first
    assign miso_index = 4'(5'd23 - bit_count);

    always_ff @(negedge spi_sck or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            miso_bit <= 1'b0;
        end else if (bit_count >= 5'd8 && bit_count <= 5'd23) begin
            miso_bit <= rd_data[miso_index];
        end else begin
            miso_bit <= 1'b0;
        end
    end

    // Gate MISO with chip select, so it is low between frames also during rst_n
    assign spi_miso = miso_bit && !spi_cs_n;

endmodule
