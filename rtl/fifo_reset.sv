// FIFO reset hand-shake, one side

module fifo_reset (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic pointer_rst_n,
    input  logic side_rst_n,
    input  logic peer_request,
    input  logic peer_acknowledge,
    output logic request,
    output logic acknowledge,
    output logic ready,
    output logic fifo_rst_n
);

    logic granted;
    logic released;
    logic release_next;
    logic kept;

    // See the peer's request and return it as the acknowledge
    sync_2ff #(
        .WIDTH(1)
    ) u_request_sync (
        .clk  (clk),
        .rst_n(side_rst_n),
        .d    (peer_request),
        .q    (acknowledge)
    );

    // See the peer's copy of our own request
    sync_2ff #(
        .WIDTH(1)
    ) u_acknowledge_sync (
        .clk  (clk),
        .rst_n(side_rst_n),
        .d    (peer_acknowledge),
        .q    (granted)
    );

    // Hold the request until the peer has seen it
    always_ff @(posedge clk or negedge side_rst_n) begin
        if (!side_rst_n) begin
            request <= 1'b1;
        end else if (granted) begin
            request <= 1'b0;
        end
    end

    // Leave reset only when the peer's acknowledge has dropped again, so the
    // peer's own FIFO reset has taken effect whatever the clock ratio
    assign release_next = !request & !granted & !acknowledge;

    always_ff @(posedge clk or negedge side_rst_n) begin
        if (!side_rst_n) begin
            released <= 1'b0;
        end else begin
            released <= release_next;
        end
    end

    // Keep the pointer through a reset of this side until the peer has closed its
    // port, then clear it until release, so the peer never reads the jump
    always_ff @(posedge clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            kept <= 1'b0;
        end else begin
            kept <= release_next | (kept & !granted & !acknowledge);
        end
    end

    // Close the port as soon as the peer's request is seen
    assign ready = released & !acknowledge;

    reset_bypass u_bypass (
        .test_mode  (test_mode),
        .rst_n_pin  (rst_n),
        .rst_n_local(kept),
        .rst_n_out  (fifo_rst_n)
    );

endmodule
