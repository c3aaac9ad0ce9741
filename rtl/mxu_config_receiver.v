// Core side of the configuration handshake.
module mxu_config_receiver (
    input  wire clk,
    input  wire reset,
    input  wire request,                 // ring_clk domain
    input  wire apply,
    output wire offer,
    output reg  acknowledge
);

    wire request_sync;

    mxu_sync u_request_sync (
        .clk (clk),
        .d   (request),
        .q   (request_sync)
    );

    always @(posedge clk) begin
        if (reset)
            acknowledge <= 1'b0;
        else if (apply)
            acknowledge <= 1'b1;
        else if (!request_sync)
            acknowledge <= 1'b0;
    end

    assign offer = request_sync & ~acknowledge;

endmodule
