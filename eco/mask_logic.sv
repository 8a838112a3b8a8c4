// Valid-sweep mask cells for the closed netlist

module mask_logic #(
    parameter int SWEEPS = 6
) (
    input  logic              clk,
    input  logic              bank_rst_n,
    input  logic              core_rst_n,
    input  logic              entry_valid,
    input  logic              rd_sample,
    input  logic              rd_sweep,
    input  logic              enable_read,
    input  logic              started,
    input  logic              below_length,
    input  logic [10:0]       cell_count,
    input  logic [SWEEPS-1:0] write_bank,
    input  logic [10:0]       cfg_length,
    input  logic              core_ready,
    input  logic              toggle_sync,
    input  logic              toggle_seen,
    input  logic [6:0]        wr_addr,
    input  logic              wr_clear,
    input  logic              cs_n_sync,
    input  logic              cs_n_last,
    input  logic [6:0]        rd_addr,
    input  logic [4:0]        bit_count,
    input  logic              miso_frozen,
    output logic              cell_pass,
    output logic              miso_next
);

    // Decode the entry
    logic entry_sweep;
    logic entry_sample;

    assign entry_sweep  = entry_valid && rd_sweep;
    assign entry_sample = entry_valid && rd_sample;

    // Record the cells that the ending sweep stored in its bank
    logic [10:0] stored_count;
    logic [10:0] valid_length [SWEEPS];

    assign stored_count = below_length ? cell_count : cfg_length;

    always_ff @(posedge clk or negedge bank_rst_n) begin
        if (!bank_rst_n) begin
            valid_length <= '{default: '0};
        end else if (entry_sweep && started) begin
            for (int bank = 0; bank < SWEEPS; bank++) begin
                if (write_bank[bank]) begin
                    valid_length[bank] <= stored_count;
                end
            end
        end
    end

    // Compare the count with each bank's valid length one cycle ahead
    logic [SWEEPS-1:0] bank_holds;

    always_ff @(posedge clk or negedge bank_rst_n) begin
        if (!bank_rst_n) begin
            bank_holds <= '0;
        end else begin
            for (int bank = 0; bank < SWEEPS; bank++) begin
                bank_holds[bank] <= cell_count < valid_length[bank];
            end
        end
    end

    // Decide pass-through
    logic banks_ready;
    logic cell_open;

    assign banks_ready = &(bank_holds | write_bank);
    assign cell_open   = !rd_sweep && enable_read && started && cell_count >= 11'd8 && below_length;
    assign cell_pass   = !cell_open || !banks_ready;

    // Flag the cells that only the mask passes
    logic ev_masked;

    always_ff @(posedge clk or negedge bank_rst_n) begin
        if (!bank_rst_n) begin
            ev_masked <= 1'b0;
        end else begin
            ev_masked <= entry_sample && cell_open && !banks_ready;
        end
    end

    // Count them up to 0xFFFF
    logic        count_clear;
    logic [15:0] count_masked;

    assign count_clear = core_ready && (toggle_sync != toggle_seen) && wr_addr == 7'h02 && wr_clear;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            count_masked <= '0;
        end else if (count_clear) begin
            count_masked <= '0;
        end else if (ev_masked && count_masked != 16'hFFFF) begin
            count_masked <= count_masked + 16'd1;
        end
    end

    // Snapshot the count when chip select falls
    logic [15:0] snap_masked;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            snap_masked <= '0;
        end else if (cs_n_last && !cs_n_sync) begin
            snap_masked <= count_masked;
        end
    end

    // Add the count to the read data of address 0x26, where the frozen logic reads 0
    logic [3:0] miso_index;

    assign miso_index = 4'(5'd23 - bit_count);
    assign miso_next  = miso_frozen ||
                        (bit_count >= 5'd8 && bit_count <= 5'd23 && rd_addr == 7'h26 && snap_masked[miso_index]);

endmodule
