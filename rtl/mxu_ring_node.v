// Register ring node with the ring side of the configuration handshake.
module mxu_ring_node (
    input  wire        ring_clk,
    input  wire        reset,
    input  wire  [8:0] node_id,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    output reg         out_valid,
    output reg  [31:0] out_data,
    input  wire        core_valid,       // clk domain
    input  wire        acknowledge,      // clk domain
    output reg         request,
    output reg  [19:0] transfer_set      // {klen, bias_b, bias_a, fmt_b, fmt_a}
);

    // CROSSINGS FROM THE CORE
    wire valid_sync;
    wire acknowledge_sync;

    mxu_sync u_valid_sync (
        .clk (ring_clk),
        .d   (core_valid),
        .q   (valid_sync)
    );

    mxu_sync u_acknowledge_sync (
        .clk (ring_clk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // RESET
    // The transfer register returns to its defaults one ring cycle after
    // the request falls, because the core may still sample it for a few
    // core cycles until its synchronized request follows.
    reg  reset_late;
    wire resetting = reset | reset_late;

    always @(posedge ring_clk) begin
        reset_late <= reset;
    end

    // PACKET DECODE
    wire  [2:0] command = in_data[31:29];
    wire  [3:0] address = in_data[28:25];
    wire  [8:0] target = in_data[24:16];
    wire [15:0] value = in_data[15:0];
    wire        mine = in_valid & (target == node_id) & ~resetting;
    wire        write = mine & (command == 3'd1);
    wire        read = mine & (command == 3'd2);

    // STAGING AND PENDING REGISTERS
    reg [11:0] format;                   // {bias_b, bias_a, fmt_b, fmt_a}
    reg  [7:0] klen;
    reg        pending_full;
    reg [19:0] pending_set;
    reg [15:0] pending_tag;
    reg        refused;
    reg [15:0] transfer_tag;
    reg [15:0] applied;
    reg        acknowledged;

    wire transfer_open = request | acknowledge_sync;
    wire closing = acknowledged & ~transfer_open;
    wire resend = ~transfer_open & ~valid_sync & ~resetting;
    wire move = ~transfer_open & valid_sync & pending_full & ~resetting;
    wire commit = write & (address == 4'd2);
    wire accept = commit & ~pending_full;

    always @(posedge ring_clk) begin
        if (resetting) begin
            format <= 12'd0;
            klen <= 8'd31;
        end else if (write) begin
            if (address == 4'd0)
                format <= value[11:0];
            if (address == 4'd1)
                klen <= value[7:0];
        end
    end

    always @(posedge ring_clk) begin
        if (resetting) begin
            pending_full <= 1'b0;
            refused <= 1'b0;
        end else begin
            if (accept)
                pending_full <= 1'b1;
            else if (move)
                pending_full <= 1'b0;
            if (commit)
                refused <= pending_full;
        end
        if (accept) begin
            pending_set <= {klen, format};
            pending_tag <= value;
        end
    end

    // TRANSFER
    always @(posedge ring_clk) begin
        if (resetting) begin
            request <= 1'b0;
            acknowledged <= 1'b0;
            applied <= 16'd0;
        end else begin
            request <= (request & ~acknowledge_sync) | resend | move;
            acknowledged <= (acknowledged | (request & acknowledge_sync)) & ~closing;
            if (closing)
                applied <= transfer_tag;
        end
    end

    always @(posedge ring_clk) begin
        if (reset_late) begin
            transfer_set <= {8'd31, 12'd0};
            transfer_tag <= 16'd0;
        end else if (move) begin
            transfer_set <= pending_set;
            transfer_tag <= pending_tag;
        end
    end

    // READ AND FORWARD
    localparam [15:0] REVISION = 16'h0102;    // major, minor

    reg [15:0] read_value;

    always @(*) begin
        case (address)
            4'd0: read_value = {4'd0, format};
            4'd1: read_value = {8'd0, klen};
            4'd3: read_value = {13'd0, refused, pending_full | transfer_open, valid_sync};
            4'd4: read_value = applied;
            4'd5: read_value = REVISION;
            default: read_value = 16'd0;
        endcase
    end

    always @(posedge ring_clk) begin
        if (resetting) begin
            out_valid <= 1'b0;
            out_data <= 32'd0;
        end else begin
            out_valid <= in_valid;
            out_data <= read ? {3'd3, in_data[28:16], read_value} : in_data;
        end
    end

endmodule
