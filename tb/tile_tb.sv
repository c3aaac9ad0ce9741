`timescale 1ns/1ps

module mxu_tile_tb;

    // OPTIONS
    string test_name;
    int seed;
    real period_ns;
    int errors = 0;
    int checks = 0;
    longint cycle = 0;

    // CLOCK
    logic clk = 1'b0;

    task automatic core_clock();
        int period_ps = int'(period_ns * 1000.0 + 0.5);
        int high_ps = period_ps / 2;
        forever begin
            #((period_ps - high_ps) / 1000.0);
            clk = 1'b1;
            #(high_ps / 1000.0);
            clk = 1'b0;
        end
    endtask

    always @(posedge clk)
        cycle <= cycle + 1;

    // DUT
    logic rst_in = 1'b1;
    logic [21:0] ctl_in = '0;
    logic [127:0] a_in = '0;
    logic [127:0] b_in = '0;
    logic [191:0] drain_in = '0;
    wire rst_out;
    wire [21:0] ctl_out;
    wire [127:0] a_out;
    wire [127:0] b_out;
    wire [255:0] drain_out;
    wire [3:0] scan_out;

    mxu_tile dut (
        .clk       (clk),
        .rst_in    (rst_in),
        .rst_out   (rst_out),
        .ctl_in    (ctl_in),
        .ctl_out   (ctl_out),
        .a_in      (a_in),
        .a_out     (a_out),
        .b_in      (b_in),
        .b_out     (b_out),
        .drain_in  (drain_in),
        .drain_out (drain_out),
        .scan_en   (1'b0),
        .scan_in   (4'd0),
        .scan_out  (scan_out)
    );

    // REPORTING
    function automatic void fail(string msg);
        errors++;
        $error("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, msg);
    endfunction

    function automatic void note(string msg);
        $display("[%s] cycle %0d: %s", test_name, cycle, msg);
    endfunction

    // STIMULUS
    logic [63:0] rng_state;

    function automatic logic [31:0] random_word();
        rng_state = rng_state * 64'd6364136223846793005 + 64'd1442695040888963407;
        return rng_state[63:32];
    endfunction

    // E4M3 with the exponent field kept to 6..9, so that every dot product
    // of a beat is exact in FP32 and the model can work on integers.
    function automatic logic [7:0] random_operand();
        logic [31:0] r = random_word();
        return {r[0], 4'(6 + r[5:4]), r[10:8]};
    endfunction

    function automatic logic [63:0] random_row();
        logic [63:0] row;
        for (int k = 0; k < 8; k++)
            row[8*k +: 8] = random_operand();
        return row;
    endfunction

    function automatic logic [21:0] control(bit go, bit idle, bit first, bit last, int group,
                                            bit drain_load, int drain_group, bit drain_row);
        logic [21:0] bundle = '0;
        bundle[0] = go;
        bundle[1] = idle;
        bundle[2] = first;
        bundle[3] = last;
        bundle[5:4] = 2'(group);
        bundle[18] = drain_load;
        bundle[20:19] = 2'(drain_group);
        bundle[21] = drain_row;
        return bundle;
    endfunction

    // REFERENCE MODEL
    // Operands in units of 2^-4, products and sums in units of 2^-8.
    function automatic longint operand_value(logic [7:0] x);
        longint magnitude = longint'(8 + x[2:0]) <<< (x[6:3] - 6);
        return x[7] ? -magnitude : magnitude;
    endfunction

    function automatic logic [31:0] dot_product(logic [63:0] a_row, logic [63:0] b_column);
        longint sum = 0;
        longint magnitude;
        int leading = 0;
        for (int k = 0; k < 8; k++)
            sum += operand_value(a_row[8*k +: 8]) * operand_value(b_column[8*k +: 8]);
        if (sum == 0)
            return 32'h0;
        magnitude = (sum < 0) ? -sum : sum;
        for (int p = 0; p < 40; p++)
            if (magnitude[p])
                leading = p;
        return {sum < 0, 8'(127 + leading - 8), 23'((magnitude << (23 - leading)) & 64'h7F_FFFF)};
    endfunction

    logic [63:0] shadow_model [4][2];     // per row group and lane row, {lane (i, 1), lane (i, 0)}
    logic [63:0] drain_model;
    bit drain_known = 0;
    logic t0_reset = 1'b1;
    logic [21:0] t0_control = '0;

    // With rst_in at 1 in T0 the drain register must not load.
    always @(posedge clk) begin
        if (t0_control[18] && !t0_reset) begin
            drain_model <= shadow_model[t0_control[20:19]][t0_control[21]];
            drain_known <= 1'b1;
        end
        t0_reset <= rst_in;
        t0_control <= ctl_in;
    end

    // PORT CHECKS
    always @(negedge clk) begin
        if (a_out !== a_in || b_out !== b_in || ctl_out !== ctl_in || rst_out !== rst_in)
            fail("a pass-through output differs from its input");
        if (drain_out[191:0] !== drain_in)
            fail("drain chain from the west not passed on");
        if (drain_known) begin
            checks++;
            if (drain_out[255:192] !== drain_model)
                fail($sformatf("drain register %016h, expected %016h (reset in T0 %b, load %b, group %0d, row %0d)",
                               drain_out[255:192], drain_model, t0_reset, t0_control[18],
                               t0_control[20:19], t0_control[21]));
        end
        drain_in <= {random_word(), random_word(), random_word(), random_word(), random_word(), random_word()};
    end

    // SEQUENCES
    task automatic idle_cycles(int count, bit go);
        repeat (count) begin
            @(negedge clk);
            ctl_in <= control(go, 1'b1, 1'b0, 1'b0, 0, 1'b0, 0, 1'b0);
        end
    endtask

    // One block with K = 8: a beat for each row group, then idle advances
    // until the last beat has reached its shadow entry.
    task automatic run_block();
        logic [63:0] b_columns [2];
        logic [63:0] a_rows [2];
        for (int j = 0; j < 2; j++)
            b_columns[j] = random_row();
        for (int g = 0; g < 4; g++) begin
            for (int i = 0; i < 2; i++)
                a_rows[i] = random_row();
            @(negedge clk);
            a_in <= {a_rows[1], a_rows[0]};
            b_in <= {b_columns[1], b_columns[0]};
            ctl_in <= control(1'b1, 1'b0, 1'b1, 1'b1, g, 1'b0, 0, 1'b0);
            for (int i = 0; i < 2; i++)
                shadow_model[g][i] = {dot_product(a_rows[i], b_columns[1]), dot_product(a_rows[i], b_columns[0])};
        end
        idle_cycles(8, 1'b1);
        idle_cycles(2, 1'b0);
    endtask

    // Every shadow entry in turn, with go low.
    task automatic drain_all();
        for (int g = 0; g < 4; g++)
            for (int i = 0; i < 2; i++) begin
                @(negedge clk);
                a_in <= {random_row(), random_row()};
                ctl_in <= control(1'b0, 1'b1, 1'b0, 1'b0, 0, 1'b1, g, 1'(i));
            end
        idle_cycles(3, 1'b0);
    endtask

    // Reset with a drain load and a beat in the bundle on every cycle,
    // reading each shadow entry in turn.
    task automatic reset_with_loads(int cycles);
        logic [63:0] held = drain_model;
        bit differs = 0;
        for (int n = 0; n < cycles; n++) begin
            @(negedge clk);
            rst_in <= 1'b1;
            a_in <= {random_row(), random_row()};
            b_in <= {random_row(), random_row()};
            ctl_in <= control(1'b1, 1'b0, n[0], n[1], n, 1'b1, n % 4, 1'((n / 4) % 2));
            if (shadow_model[n % 4][(n / 4) % 2] != held)
                differs = 1;
        end
        if (!differs)
            fail("bench fault: no shadow entry read during reset differs from the drain register");
        @(negedge clk);
        rst_in <= 1'b0;
        ctl_in <= control(1'b0, 1'b1, 1'b0, 1'b0, 0, 1'b0, 0, 1'b0);
        idle_cycles(3, 1'b0);
    endtask

    task automatic test_drain_reset();
        run_block();
        drain_all();
        reset_with_loads(8);
        run_block();
        drain_all();
        reset_with_loads(3);
        idle_cycles(4, 1'b0);
    endtask

    // RUN
    task automatic finish_run();
        note($sformatf("%0d checks, %0d failures", checks, errors));
        if (checks == 0)
            fail("nothing was checked");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL [%s] %0d failures", test_name, errors);
        $finish;
    endtask

    task automatic watchdog();
        #2000;
        fail("watchdog: run still going");
        $display("BENCH FAIL [%s] %0d failures", test_name, errors);
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "drain_reset";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.833;
        rng_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
        fork
            core_clock();
            watchdog();
        join_none
        idle_cycles(4, 1'b0);
        @(negedge clk);
        rst_in <= 1'b0;
        case (test_name)
            "drain_reset": test_drain_reset();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
