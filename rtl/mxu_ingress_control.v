// Valid, ready and buffer bookkeeping for one operand stream.
module mxu_ingress_control (
    input  wire       clk,
    input  wire       reset,
    input  wire       valid,             // pin
    output reg        ready,             // pin
    input  wire       config_valid,
    input  wire       pop,
    output wire       available,
    output wire [1:0] entry_write,
    output wire       use_port,
    output wire       head
);

    // PORT REGISTER
    reg port_valid;

    always @(posedge clk) begin
        if (reset)
            port_valid <= 1'b0;
        else
            port_valid <= valid & ready;
    end

    // BUFFER
    reg [1:0] count;
    reg       empty;
    reg       write_pointer;
    reg       read_pointer;

    wire [1:0] count_next = count + {1'b0, port_valid} - {1'b0, pop};

    always @(posedge clk) begin
        if (reset) begin
            count <= 2'd0;
            empty <= 1'b1;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            count <= count_next;
            empty <= count_next == 2'd0;
            write_pointer <= write_pointer ^ port_valid;
            read_pointer <= read_pointer ^ pop;
        end
    end

    assign available = port_valid | ~empty;
    assign entry_write = {port_valid & write_pointer, port_valid & ~write_pointer};
    assign use_port = empty;
    assign head = read_pointer;

    // READY
    // Ready is set for the next edge only if count + port_valid - pop +
    // ready <= 1, that is, if the buffer after this edge plus the beat that
    // ready may take at this edge leaves one entry free. A beat taken at the
    // next edge is written into the buffer two edges from now at the
    // earliest, so it finds that entry even if nothing is popped meanwhile.
    // By induction count + port_valid + ready never exceeds 2, so the buffer
    // never overflows and no transferred beat is lost, whatever the
    // sequencer pops. With a pop every cycle the sum is 0 + 1 - 1 + 1 and
    // ready stays 1.
    wire [2:0] held = {1'b0, count} + {2'b0, port_valid} + {2'b0, ready};
    wire ready_if_pop = held <= 3'd2;
    wire ready_if_hold = held <= 3'd1;

    always @(posedge clk) begin
        if (reset)
            ready <= 1'b0;
        else
            ready <= config_valid & (pop ? ready_if_pop : ready_if_hold);
    end

endmodule
