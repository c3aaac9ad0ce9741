// Synchronized reset, fanned out through one register per branch.
module mxu_reset_pipe #(
    parameter BRANCHES = 1
) (
    input  wire                clk,
    input  wire                reset_n,       // asynchronous pin
    output reg  [BRANCHES-1:0] reset          // synchronous, active high
);

    wire reset_n_sync;
    reg  reset_root;

    mxu_sync u_sync (
        .clk (clk),
        .d   (reset_n),
        .q   (reset_n_sync)
    );

    always @(posedge clk) begin
        reset_root <= ~reset_n_sync;
        reset <= {BRANCHES{reset_root}};
    end

endmodule
