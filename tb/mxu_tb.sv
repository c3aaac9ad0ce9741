`timescale 1ns/1ps

module mxu_tb;
  import mxu_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // RUN OPTIONS
  // ---------------------------------------------------------------------------

  string test_name;
  string run_name;
  int seed;
  real period_ns;
  int node_id;
  int errors = 0;
  int test_errors = 0;
  int checks = 0;


  // ---------------------------------------------------------------------------
  // CLOCKS
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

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

  // The ring clock starts off phase with the core clock.
  task automatic ring_clock();
    #1.3;
    forever begin
      ring_clk = 1'b1;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  endtask

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // ---------------------------------------------------------------------------
  // DUT
  // ---------------------------------------------------------------------------

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic a_valid = 1'b0;
  logic [511:0] a_data = '0;
  logic a_ready;
  logic b_valid = 1'b0;
  logic [511:0] b_data = '0;
  logic b_ready;
  logic res_valid;
  logic [255:0] res_data;
  logic res_credit;
  logic ring_in_valid = 1'b0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [8:0] ring_node_id;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  assign ring_node_id = node_id[8:0];

  mxu_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .a_valid       (a_valid),
    .a_data        (a_data),
    .a_ready       (a_ready),
    .b_valid       (b_valid),
    .b_data        (b_data),
    .b_ready       (b_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_credit    (res_credit),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .ring_node_id  (ring_node_id),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // REPORTING
  // ---------------------------------------------------------------------------

  // At most 40 failures are printed for each test of a run.
  function automatic void fail(string msg);
    errors++;
    test_errors++;
    if (test_errors <= 40)
      $display("BENCH FAIL [%s] cycle %0d: %s", test_name, cycle, msg);
    else if (test_errors == 41)
      $display("BENCH FAIL [%s] further failures not printed", test_name);
  endfunction

  function automatic void note(string msg);
    $display("[%s] cycle %0d: %s", test_name, cycle, msg);
  endfunction

  // ---------------------------------------------------------------------------
  // STIMULUS GENERATORS
  // ---------------------------------------------------------------------------

  mxu_rng data_rng;
  mxu_rng stall_rng;
  mxu_rng ring_rng;


  // ---------------------------------------------------------------------------
  // OPERAND FEEDERS
  // ---------------------------------------------------------------------------

  typedef struct {
    int blk;
    bit first;
    bit last;
    int rows;               // block rows whose last chunk this beat carries
  } beat_tag_t;

  bit [511:0] a_queue [$];
  beat_tag_t a_tags [$];
  bit [511:0] b_queue [$];
  beat_tag_t b_tags [$];
  int a_budget = -1;        // beats still allowed, -1 for no limit
  int b_budget = -1;
  int a_stall_pct = 0;
  int b_stall_pct = 0;
  longint a_taken = 0;
  longint b_taken = 0;
  longint rows_ready = 0;   // result rows that the A port has let through to the array
  longint a_first_take = -1;
  longint a_last_take = -1;

  longint blk_first_a [int];
  longint blk_last_a [int];
  longint blk_last_b [int];
  int blk_a_beats [int];
  int blk_b_beats [int];
  longint blk_row0 [int];
  longint blk_done [int];
  int blk_set [int];

  // A beats: valid and data never look at ready.
  always @(posedge clk) begin
    beat_tag_t t;
    if (!rst_n) begin
      a_queue.delete();
      a_tags.delete();
      a_budget = -1;
      a_valid <= 1'b0;
    end else begin
      if (a_valid && a_ready) begin
        t = a_tags.pop_front();
        void'(a_queue.pop_front());
        a_taken++;
        rows_ready += t.rows;
        if (a_first_take < 0)
          a_first_take = cycle;
        a_last_take = cycle;
        if (a_budget > 0)
          a_budget--;
        blk_a_beats[t.blk] = blk_a_beats.exists(t.blk) ? blk_a_beats[t.blk] + 1 : 1;
        if (t.first)
          blk_first_a[t.blk] = cycle;
        if (t.last)
          blk_last_a[t.blk] = cycle;
      end
      if (a_queue.size() > 0 && a_budget != 0 && !stall_rng.chance(a_stall_pct)) begin
        a_valid <= 1'b1;
        a_data <= a_queue[0];
      end else begin
        a_valid <= 1'b0;
        a_data <= {16{stall_rng.next()}};
      end
    end
  end

  // B beats
  always @(posedge clk) begin
    beat_tag_t t;
    if (!rst_n) begin
      b_queue.delete();
      b_tags.delete();
      b_budget = -1;
      b_valid <= 1'b0;
    end else begin
      if (b_valid && b_ready) begin
        t = b_tags.pop_front();
        void'(b_queue.pop_front());
        b_taken++;
        if (b_budget > 0)
          b_budget--;
        blk_b_beats[t.blk] = blk_b_beats.exists(t.blk) ? blk_b_beats[t.blk] + 1 : 1;
        if (t.last)
          blk_last_b[t.blk] = cycle;
      end
      if (b_queue.size() > 0 && b_budget != 0 && !stall_rng.chance(b_stall_pct)) begin
        b_valid <= 1'b1;
        b_data <= b_queue[0];
      end else begin
        b_valid <= 1'b0;
        b_data <= {16{stall_rng.next()}};
      end
    end
  end

  // Stall share: cycles without an A beat taken, between the first and last one taken.
  function automatic int stall_percent();
    longint span = a_last_take - a_first_take + 1;
    if (span <= 0)
      return 0;
    return int'((100 * (span - a_taken) + span / 2) / span);
  endfunction

  // ---------------------------------------------------------------------------
  // RESULT RECEIVER AND SCOREBOARD
  // ---------------------------------------------------------------------------

  mxu_block expected [$];
  int next_blk = 0;
  int last_order = -1;
  bit credit_prompt = 1'b1;   // return the credit in the cycle the beat arrives
  int credit_pct = 100;       // chance per cycle to free a held beat
  bit credit_hold = 1'b0;     // free nothing
  logic credit_late = 1'b0;
  logic credit_push = 1'b0;   // one held beat freed by a test
  logic credit_extra = 1'b0;  // announced credits, which free no held beat
  logic credit_force = 1'b0;  // pulses during the core reset
  logic credit_free;
  bit receiver_reset = 1'b0;
  int held = 0;
  int prepaid = 0;            // beats whose credit went out before they arrived
  bit credit_in_port = 1'b0;  // res_credit captured on the last edge, counted on the next
  longint rows_received = 0;
  longint rows_discarded = 0;
  longint last_row_cycle = -1;
  bit [31:0] crc_got = 32'hFFFF_FFFF;
  bit [31:0] crc_expected = 32'hFFFF_FFFF;

  assign credit_free = ~receiver_reset & (credit_push | credit_late | (credit_prompt & rst_n & res_valid));
  assign res_credit = credit_force | credit_extra | credit_free;

  // Lowest credit count that the unit can hold. It is exact when it reads
  // eight, because then no beat is held or can be on its way and no credit
  // waits in the port register.
  function automatic int credit_mirror();
    return 8 - held - int'(credit_in_port) - int'(rows_ready - rows_received);
  endfunction

  function automatic void check_row(bit [255:0] got);
    mxu_block blk;
    int row;
    int prior;
    int still;
    string others = "";
    if (expected.size() == 0) begin
      fail($sformatf("extra result beat %064h", got));
      return;
    end
    blk = expected[0];
    row = blk.rows_seen;
    if (row == 0) begin
      blk.viable = 0;
      foreach (blk.cand[s])
        if (blk.cand_order[s] >= last_order)
          blk.viable |= 1 << s;
      if (blk.viable == 0)
        blk.viable = (1 << blk.cand.size()) - 1;
      blk_row0[blk.id] = cycle;
    end
    prior = blk.viable;
    still = 0;
    foreach (blk.cand[s])
      if (prior[s] && blk.expect_row[32 * s + row] == got)
        still |= 1 << s;
    if (still == 0) begin
      int s0 = 0;
      if (blk.cand.size() > 1)
        others = ", other sets also differ";
      while (!prior[s0])
        s0++;
      for (int col = 0; col < 8; col++)
        if (blk.value_at(s0, row, col) != got[32 * col +: 32])
          fail($sformatf("block %0d row %0d col %0d: expected %08h got %08h (%s%s)", blk.id, row, col,
                         blk.value_at(s0, row, col), got[32 * col +: 32], cfg_text(blk.cand[s0]), others));
    end else begin
      blk.viable = still;
    end
    checks++;
    crc_got = crc32_beat(crc_got, got);
    blk.rows_seen++;
    if (blk.rows_seen == 32) begin
      int s1 = 0;
      while (!blk.viable[s1])
        s1++;
      blk.chosen = s1;
      last_order = blk.cand_order[s1];
      blk_set[blk.id] = s1;
      blk_done[blk.id] = cycle;
      for (int r = 0; r < 32; r++)
        crc_expected = crc32_beat(crc_expected, blk.expect_row[32 * s1 + r]);
      void'(expected.pop_front());
    end
  endfunction

  // The scoreboard watches the pins, so rows that the receiver throws away
  // in its own reset are still checked.
  always @(posedge clk) begin
    if (!rst_n) begin
      expected.delete();
      held = 0;
      prepaid = 0;
      credit_in_port = 1'b0;
      rows_ready = rows_received;
      last_order = -1;
      credit_late <= 1'b0;
    end else begin
      if (res_valid) begin
        if (receiver_reset) begin
          rows_discarded++;
        end else if (prepaid > 0) begin
          prepaid--;
        end else begin
          if (held >= 8)
            fail("result beat arrived with eight beats held, so it was sent without a credit");
          held++;
        end
        rows_received++;
        last_row_cycle = cycle;
        check_row(res_data);
      end
      if (credit_free)
        held--;
      if (held < 0) begin
        fail("bench fault: more beats freed than held");
        held = 0;
      end
      credit_in_port = res_credit;
      credit_late <= held > 0 && !credit_hold && stall_rng.chance(credit_pct);
    end
  end

  // ---------------------------------------------------------------------------
  // RESET OUTPUT CHECKS
  // ---------------------------------------------------------------------------

  int core_reset_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_cycles++;
      if (core_reset_cycles > 8) begin
        if (a_ready !== 1'b0 || b_ready !== 1'b0)
          fail($sformatf("ready high during the core reset (a %b, b %b)", a_ready, b_ready));
        if (res_valid !== 1'b0)
          fail("res_valid high during the core reset");
      end
    end else begin
      core_reset_cycles = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // RING DRIVER AND MONITOR
  // ---------------------------------------------------------------------------

  localparam int CMD_WRITE = 1;
  localparam int CMD_READ = 2;
  localparam int CMD_RESPONSE = 3;
  localparam int REG_FORMAT = 0;
  localparam int REG_KLEN = 1;
  localparam int REG_COMMIT = 2;
  localparam int REG_STATUS = 3;
  localparam int REG_APPLIED = 4;
  localparam int REG_REVISION = 5;
  localparam bit [15:0] REVISION = 16'h0102;   // release 1.2

  typedef struct {
    bit valid;
    bit [31:0] data;
    int id;
  } ring_beat_t;

  ring_beat_t ring_pending [$];
  int ring_next_id = 0;
  int ring_noise_pct = 0;
  int ring_in_id = -1;
  bit ring_acted [int];
  bit [15:0] ring_answer [int];

  // Staged registers and known tags, as the node must hold them.
  bit [11:0] model_format = 12'h0;
  bit [7:0] model_klen = 8'd31;
  bit known_tag [bit [15:0]];
  bit [15:0] commit_log [$];

  function automatic bit [31:0] ring_word(int cmd, int addr, int node, bit [15:0] data);
    return {3'(cmd), 4'(addr), 9'(node), data};
  endfunction

  function automatic ring_beat_t ring_noise();
    ring_beat_t r;
    int kind = ring_rng.below(4);
    r.id = -1;
    r.data = ring_rng.next();
    r.valid = kind != 0;
    if (kind == 1)
      r.data[24:16] = 9'(node_id) ^ 9'(1 << ring_rng.below(9));
    else if (kind == 2) begin
      r.data[24:16] = 9'(node_id);
      r.data[31:29] = 3'(ring_rng.below(6));
      if (r.data[31:29] == 3'(CMD_WRITE) || r.data[31:29] == 3'(CMD_READ))
        r.data[31:29] = 3'(4 + ring_rng.below(4));
    end else if (kind == 3) begin
      r.data[24:16] = 9'(node_id);
      r.data[31:29] = 3'(CMD_READ);
    end
    return r;
  endfunction

  always @(posedge ring_clk) begin
    ring_beat_t r;
    if (ring_pending.size() > 0)
      r = ring_pending.pop_front();
    else if (ring_rng.chance(ring_noise_pct))
      r = ring_noise();
    else begin
      r.valid = 1'b0;
      r.data = 32'h0;
      r.id = -1;
    end
    ring_in_valid <= r.valid;
    ring_in_data <= r.data;
    ring_in_id <= r.id;
  end

  bit mon_valid = 1'b0;
  bit [31:0] mon_data = 32'h0;
  int mon_id = -1;
  int ring_low = 0;
  int ring_high = 0;
  bit ring_awake = 1'b0;
  int ring_fuzzy_acted = 0;
  int ring_fuzzy_dropped = 0;

  // Every beat leaves one cycle later, and only reads for this node change.
  always @(posedge ring_clk) begin
    bit ours;
    int cmd;
    int addr;
    bit [31:0] want;
    bit loose;
    bit match;
    bit acted;
    bit hard;
    bit fuzzy;
    string hint;

    if (!ring_rst_n) begin
      ring_low++;
      ring_high = 0;
      ring_awake = 1'b0;
    end else begin
      ring_high++;
      ring_low = 0;
    end
    hard = ring_low > 6;
    fuzzy = !hard && ((ring_low > 0) || (ring_high <= 6 && !ring_awake));

    ours = mon_valid && mon_data[24:16] == 9'(node_id);
    cmd = int'(mon_data[31:29]);
    addr = int'(mon_data[28:25]);
    want = mon_data;
    loose = 1'b0;
    if (ours && cmd == CMD_READ) begin
      want[31:29] = 3'(CMD_RESPONSE);
      case (addr)
        REG_FORMAT: want[15:0] = {4'h0, model_format};
        REG_KLEN: want[15:0] = {8'h0, model_klen};
        REG_STATUS, REG_APPLIED: loose = 1'b1;
        REG_REVISION: want[15:0] = REVISION;
        default: want[15:0] = 16'h0;
      endcase
    end
    hint = "";
    if (loose)
      hint = (addr == REG_STATUS) ? " (STATUS bits 15:3 must be 0)" : " (APPLIED must hold a committed tag)";
    match = ring_out_valid === mon_valid && ring_out_data[31:16] === want[31:16];
    if (loose && match) begin
      if (addr == REG_STATUS)
        match = ring_out_data[15:3] === 13'h0;
      else
        match = known_tag.exists(ring_out_data[15:0]);
    end else if (match) begin
      match = ring_out_data[15:0] === want[15:0];
    end

    acted = 1'b0;
    if (ring_cycle > 2) begin
      if (hard) begin
        if (ring_out_valid !== 1'b0 || ring_out_data !== 32'h0)
          fail($sformatf("ring output %b %08h during the ring reset", ring_out_valid, ring_out_data));
      end else if (fuzzy) begin
        if (match && (ring_out_valid || ring_out_data != 0)) begin
          acted = 1'b1;
          if (ring_high > 0)
            ring_awake = 1'b1;
        end else if (ring_out_valid !== 1'b0 || ring_out_data !== 32'h0) begin
          fail($sformatf("ring beat %b %08h left as %b %08h, expected %b %08h or nothing, around the ring reset",
                         mon_valid, mon_data, ring_out_valid, ring_out_data, mon_valid, want));
        end
        if (ring_high > 0 && mon_id >= 0) begin
          if (acted)
            ring_fuzzy_acted++;
          else
            ring_fuzzy_dropped++;
        end
      end else begin
        acted = 1'b1;
        if (!match)
          fail($sformatf("ring beat %b %08h left as %b %08h, expected %b %08h%s", mon_valid, mon_data,
                         ring_out_valid, ring_out_data, mon_valid, want, hint));
        else
          checks++;
      end
    end

    if (acted && ours && cmd == CMD_WRITE) begin
      case (addr)
        REG_FORMAT: model_format = mon_data[11:0];
        REG_KLEN: model_klen = mon_data[7:0];
        REG_COMMIT: commit_log.push_back(mon_data[15:0]);
        default: ;
      endcase
    end
    if (mon_id >= 0) begin
      ring_acted[mon_id] = acted;
      ring_answer[mon_id] = ring_out_data[15:0];
    end
    if (hard) begin
      model_format = 12'h0;
      model_klen = 8'd31;
    end

    mon_valid = ring_in_valid;
    mon_data = ring_in_data;
    mon_id = ring_in_id;
  end

  task automatic ring_send(bit valid, bit [31:0] data, output int id);
    ring_beat_t r;
    id = ring_next_id++;
    r.valid = valid;
    r.data = data;
    r.id = id;
    ring_pending.push_back(r);
  endtask

  task automatic ring_wait(int id, output bit acted, output bit [15:0] answer);
    int waited = 0;
    while (!ring_acted.exists(id)) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("ring beat %0d never came back", id));
        acted = 1'b0;
        answer = 16'h0;
        return;
      end
    end
    acted = ring_acted[id];
    answer = ring_answer[id];
  endtask

  task automatic ring_write(int addr, bit [15:0] data);
    int id;
    bit acted;
    bit [15:0] answer;
    if (addr == REG_COMMIT)
      known_tag[data] = 1'b1;
    ring_send(1'b1, ring_word(CMD_WRITE, addr, node_id, data), id);
    ring_wait(id, acted, answer);
    if (!acted)
      fail($sformatf("ring write to register %0d was dropped", addr));
  endtask

  task automatic ring_read(int addr, output bit [15:0] data);
    int id;
    bit acted;
    ring_send(1'b1, ring_word(CMD_READ, addr, node_id, 16'h0), id);
    ring_wait(id, acted, data);
    if (!acted)
      fail($sformatf("ring read of register %0d was dropped", addr));
  endtask

  task automatic expect_reg(int addr, bit [15:0] mask, bit [15:0] value, string what);
    bit [15:0] got;
    ring_read(addr, got);
    if ((got & mask) != (value & mask))
      fail($sformatf("%s: register %0d reads %04h, expected %04h under mask %04h", what, addr, got, value, mask));
    else
      checks++;
  endtask

  // ---------------------------------------------------------------------------
  // CONFIGURATION
  // ---------------------------------------------------------------------------

  mxu_cfg_t applied_cfg = CFG_DEFAULT;
  int set_order [bit [15:0]];
  int order_count = 0;
  bit [15:0] tag_count = 16'h0100;

  initial known_tag[16'h0] = 1'b1;

  function automatic bit [15:0] new_tag();
    tag_count = tag_count + 16'h0001 + 16'(data_rng.below(5));
    return tag_count;
  endfunction

  function automatic int order_of(mxu_cfg_t c);
    if (!set_order.exists(c.tag))
      set_order[c.tag] = order_count++;
    return set_order[c.tag];
  endfunction

  task automatic stage_and_commit(mxu_cfg_t c);
    int ids [3];
    bit acted;
    bit [15:0] answer;
    void'(order_of(c));
    known_tag[c.tag] = 1'b1;
    ring_send(1'b1, ring_word(CMD_WRITE, REG_FORMAT, node_id, {4'(data_rng.below(16)), c[11:0]}), ids[0]);
    ring_send(1'b1, ring_word(CMD_WRITE, REG_KLEN, node_id, {8'(data_rng.below(256)), c.klen}), ids[1]);
    ring_send(1'b1, ring_word(CMD_WRITE, REG_COMMIT, node_id, c.tag), ids[2]);
    foreach (ids[i]) begin
      ring_wait(ids[i], acted, answer);
      if (!acted)
        fail($sformatf("ring write %0d of a commit was dropped", i));
    end
  endtask

  task automatic wait_applied(bit [15:0] tag, int polls = 600);
    bit [15:0] got;
    for (int i = 0; i < polls; i++) begin
      ring_read(REG_APPLIED, got);
      if (got == tag) begin
        checks++;
        return;
      end
    end
    fail($sformatf("APPLIED never showed tag %04h (last %04h)", tag, got));
  endtask

  // The transfer must also close, which clears STATUS bit 1.
  task automatic apply_cfg(mxu_cfg_t c);
    bit [15:0] status;
    stage_and_commit(c);
    wait_applied(c.tag);
    for (int i = 0; i < 20; i++) begin
      ring_read(REG_STATUS, status);
      if (status[2:0] == 3'b001)
        break;
    end
    if (status[2:0] != 3'b001)
      fail($sformatf("STATUS %04h after an accepted commit was applied, expected 0001", status));
    else
      checks++;
    applied_cfg = c;
  endtask

  // ---------------------------------------------------------------------------
  // BLOCKS
  // ---------------------------------------------------------------------------

  function automatic bit [7:0] random_fp8(bit fmt, int zero_pct, int sub_pct);
    bit [7:0] x;
    if (data_rng.chance(zero_pct))
      return {data_rng.chance(50), 7'h0};
    x = 8'(data_rng.next());
    if (data_rng.chance(sub_pct))
      x = fmt ? {x[7], 5'h0, x[1:0]} : {x[7], 4'h0, x[2:0]};
    while (!fp8_finite(x, fmt))
      x = 8'(data_rng.next());
    return x;
  endfunction

  function automatic bit [7:0] random_special(bit fmt);
    if (!fmt)
      return {data_rng.chance(50), 7'h7F};
    return {data_rng.chance(50), 5'h1F, data_rng.chance(50) ? 2'b00 : 2'(1 + data_rng.below(3))};
  endfunction

  // Finite edge encodings
  function automatic bit [7:0] random_edge(bit fmt);
    bit sign = data_rng.chance(50);
    case (data_rng.below(4))
      0: return {sign, 7'h00};
      1: return fmt ? {sign, 5'h00, 2'(1 + data_rng.below(3))} : {sign, 4'h0, 3'(1 + data_rng.below(7))};
      2: return fmt ? {sign, 5'h01, 2'(data_rng.below(4))} : {sign, 4'h1, 3'(data_rng.below(8))};
      default: return fp8_largest(fmt, sign);
    endcase
  endfunction

  // A special spoils its whole dot product, so the rate per 100,000 elements
  // gives a dot product 0.6 specials on average, and about a third exactly one.
  function automatic int lone_special_rate(int k_len);
    return 30000 / k_len;
  endfunction

  function automatic bit [7:0] random_element(bit fmt, int zero_pct, int sub_pct, int special_rate, int edge_pct);
    if (data_rng.below(100000) < special_rate)
      return random_special(fmt);
    if (data_rng.chance(edge_pct))
      return random_edge(fmt);
    return random_fp8(fmt, zero_pct, sub_pct);
  endfunction

  function automatic mxu_block random_block(mxu_cfg_t c, int zero_pct = 10, int sub_pct = 5, int special_rate = 0,
                                            int edge_pct = 0);
    int k_len = (int'(c.klen) + 1) * 8;
    mxu_block blk = new(k_len);
    for (int row = 0; row < 32; row++)
      for (int k = 0; k < k_len; k++)
        blk.set_a(row, k, random_element(c.fmt_a, zero_pct, sub_pct, special_rate, edge_pct));
    for (int k = 0; k < k_len; k++)
      for (int col = 0; col < 8; col++)
        blk.set_b(k, col, random_element(c.fmt_b, zero_pct, sub_pct, special_rate, edge_pct));
    blk.add_cand(c, order_of(c));
    return blk;
  endfunction

  // SPECIAL-VALUE SWEEP
  // Every dot product of a sweep block holds exactly one special product, so
  // a fault in one lane at one product position always reaches an output.

  localparam int SWEEP_INFINITY = 0;
  localparam int SWEEP_NAN = 1;

  function automatic bit [7:0] sweep_special(bit fmt, int kind, bit sign, int mantissa);
    if (kind == SWEEP_INFINITY)
      return {sign, 5'h1F, 2'b00};
    return fmt ? {sign, 5'h1F, 2'(mantissa)} : {sign, 7'h7F};
  endfunction

  // E4M3 partner of an infinity by slot: zeros of both signs, significands 1,
  // 2, 4 and 8, then other normals that give a positive or a negative product.
  function automatic bit [7:0] sweep_partner(int slot, bit special_sign);
    bit sign = data_rng.chance(50);
    bit [7:0] x;
    case (slot)
      0: return 8'h00;
      1: return 8'h80;
      2: return {sign, 7'h01};
      3: return {sign, 7'h02};
      4: return {sign, 7'h04};
      5: return {sign, 4'(1 + data_rng.below(15)), 3'h0};
      default: begin
        x = {special_sign ^ (slot == 7), 4'(1 + data_rng.below(15)), 3'(1 + data_rng.below(7))};
        if (x[6:0] == 7'h7F)
          x[0] = 1'b0;
        return x;
      end
    endcase
  endfunction

  // With m = n / 2 and h = n mod 2, row 8g + p of an A-side block holds its
  // special in chunk (p + m + h) mod 8 at position (g + 4h + p) mod 8, so two
  // blocks put every position under every lane row without two rows sharing
  // a B element. Column c of a B-side block holds its special in chunk
  // (c + n) mod 8 at position (c + m) mod 8. Partner slots turn with m.
  function automatic mxu_block sweep_block(mxu_cfg_t c, bit side_b, int kind, int n);
    mxu_block blk = new(64);
    int h = n % 2;
    int m = n / 2;
    int kk;
    bit sign;
    for (int row = 0; row < 32; row++)
      for (int k = 0; k < 64; k++)
        blk.set_a(row, k, random_fp8(c.fmt_a, 10, 10));
    for (int k = 0; k < 64; k++)
      for (int col = 0; col < 8; col++)
        blk.set_b(k, col, random_fp8(c.fmt_b, 10, 10));
    if (!side_b) begin
      for (int row = 0; row < 32; row++) begin
        kk = 8 * ((row % 8 + m + h) % 8) + (row / 8 + 4 * h + row % 8) % 8;
        sign = 1'((row / 8 + row % 8 + m) % 2);
        blk.set_a(row, kk, sweep_special(c.fmt_a, kind, sign, 1 + m % 2));
        if (kind == SWEEP_INFINITY)
          for (int col = 0; col < 8; col++)
            blk.set_b(kk, col, sweep_partner((col + m) % 8, sign));
      end
    end else begin
      for (int col = 0; col < 8; col++) begin
        kk = 8 * ((col + n) % 8) + (col + m) % 8;
        sign = 1'((col + n) % 2);
        blk.set_b(kk, col, sweep_special(c.fmt_b, kind, sign, 1 + h));
        if (kind == SWEEP_INFINITY)
          for (int row = 0; row < 32; row++)
            blk.set_a(row, kk, sweep_partner((row / 8 + 4 * h + row % 8 + col + m) % 8, sign));
      end
    end
    blk.add_cand(c, order_of(c));
    return blk;
  endfunction

  bit tally_specials = 1'b0;
  bit special_seen [int];

  // Lone special products by side, case, lane and position
  function automatic void tally_block(mxu_block blk);
    mxu_cfg_t c = blk.cand[0];
    operand_t oa;
    operand_t ob;
    int count;
    int lone_cell;
    for (int row = 0; row < 32; row++) begin
      for (int col = 0; col < 8; col++) begin
        count = 0;
        lone_cell = -1;
        for (int k = 0; k < blk.k_len && count < 2; k++) begin
          oa = decode(blk.get_a(row, k), c.fmt_a, c.bias_a);
          ob = decode(blk.get_b(k, col), c.fmt_b, c.bias_b);
          if (oa.nan || oa.inf || ob.nan || ob.inf) begin
            count++;
            if (oa.nan || oa.inf)
              lone_cell = (ob.nan || ob.inf) ? -1 : special_cell(0, special_case(oa, ob, c.fmt_a), row, col, k % 8);
            else
              lone_cell = special_cell(1, special_case(ob, oa, c.fmt_b), row, col, k % 8);
          end
        end
        if (count == 1 && lone_cell >= 0)
          special_seen[lone_cell] = 1'b1;
      end
    end
  endfunction

  // Also counted without the partner: any lone infinity and any lone NaN.
  function automatic void report_specials();
    bit coarse [int];
    int kind;
    int place;
    foreach (special_seen[cell_index]) begin
      kind = (cell_index / 512) % SPECIAL_CASES;
      place = cell_index % 512;
      coarse[((cell_index / (512 * SPECIAL_CASES)) * 2 + (kind >= 7)) * 512 + place] = 1'b1;
    end
    note($sformatf("lone special products: %0d of %0d cases of side, kind, lane and position seen, %0d of 2048 without the partner",
                   special_seen.size(), SPECIAL_CELLS, coarse.size()));
  endfunction

  task automatic enqueue(mxu_block blk);
    beat_tag_t t;
    blk.id = next_blk++;
    blk.compute();
    if (model_range_faults != 0) begin
      fail($sformatf("reference model left the FP32 range in block %0d", blk.id));
      model_range_faults = 0;
    end
    if (tally_specials)
      tally_block(blk);
    expected.push_back(blk);
    for (int n = 0; n < blk.k_len / 2; n++) begin
      t.blk = blk.id;
      t.first = n == 0;
      t.last = n == blk.k_len / 2 - 1;
      t.rows = (n >= blk.k_len / 2 - 4) ? 8 : 0;
      a_queue.push_back(blk.a_beat[n]);
      a_tags.push_back(t);
      b_queue.push_back(blk.b_chunk[n / 4]);
      b_tags.push_back(t);
    end
  endtask

  // The block is open once its fourth beat is in on both ports, because the
  // port register and the two-entry buffer hold at most three beats.
  task automatic wait_open(mxu_block blk);
    int waited = 0;
    while (!(blk_a_beats.exists(blk.id) && blk_a_beats[blk.id] >= 4 &&
             blk_b_beats.exists(blk.id) && blk_b_beats[blk.id] >= 4)) begin
      @(posedge clk);
      if (++waited > 20000) begin
        fail($sformatf("block %0d never opened", blk.id));
        return;
      end
    end
  endtask

  task automatic wait_drained(int limit);
    int waited = 0;
    while (expected.size() > 0 || a_queue.size() > 0 || b_queue.size() > 0) begin
      @(posedge clk);
      if (++waited > limit) begin
        if (expected.size() > 0)
          fail($sformatf("missing result beats: block %0d stopped at row %0d, %0d blocks outstanding, %0d A and %0d B beats not taken",
                         expected[0].id, expected[0].rows_seen, expected.size(), a_queue.size(), b_queue.size()));
        else
          fail($sformatf("operands not taken: %0d A and %0d B beats", a_queue.size(), b_queue.size()));
        expected.delete();
        a_queue.delete();
        a_tags.delete();
        b_queue.delete();
        b_tags.delete();
        return;
      end
    end
  endtask

  task automatic idle(int n);
    repeat (n) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // RESETS
  // ---------------------------------------------------------------------------

  // Resets and forced credits change on the falling edge, away from every
  // process that samples on the rising one.
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic restart();
    @(negedge clk);
    power_up();
    applied_cfg = CFG_DEFAULT;
  endtask

  // Credits pulsed during the reset must be ignored.
  task automatic core_reset(int cycles = 16);
    @(negedge clk);
    rst_n = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      credit_force = i % 3 != 2;
    end
    credit_force = 1'b0;
    rst_n = 1'b1;
    @(posedge clk);
    @(posedge clk);
  endtask

  // After a core reset, with credits withheld, exactly eight beats must come.
  task automatic expect_eight_credits(int limit = 4000, string when = "after reset");
    longint start = rows_received;
    int waited = 0;
    credit_prompt = 1'b0;
    credit_hold = 1'b1;
    while (rows_received - start < 8 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    idle(300);
    if (rows_received - start != 8)
      fail($sformatf("%0d result beats sent against the eight credits %s", rows_received - start, when));
    else
      checks++;
    credit_hold = 1'b0;
    credit_prompt = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // RECEIVER CREDITS
  // ---------------------------------------------------------------------------

  longint arrivals [$];       // cycles of the rows received since the list was cleared

  always @(posedge clk)
    if (rst_n && res_valid)
      arrivals.push_back(cycle);

  task automatic announce_credits(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      credit_extra = 1'b1;
    end
    @(negedge clk);
    credit_extra = 1'b0;
  endtask

  // A credit pulse raised on a falling edge is captured on the next rising
  // edge and counted on the one after, which is returned.
  task automatic free_one(output longint counted_at);
    @(negedge clk);
    if (held == 0)
      fail("bench fault: a beat freed with none held");
    counted_at = cycle + 1;
    credit_push = 1'b1;
    @(negedge clk);
    credit_push = 1'b0;
  endtask

  task automatic wait_credit_eight(string what, int limit = 4000);
    int waited = 0;
    while (credit_mirror() != 8) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: the receiver never emptied (%0d held, %0d rows on their way)", what, held,
                       rows_ready - rows_received));
        return;
      end
    end
  endtask

  task automatic wait_held(int count, int limit = 4000);
    int waited = 0;
    while (held < count) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("the receiver holds %0d beats after %0d cycles, expected %0d", held, limit, count));
        return;
      end
    end
  endtask

  task automatic wait_rows_quiet(int quiet, int limit = 4000);
    int waited = 0;
    while (cycle - last_row_cycle < quiet && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // The receiver throws away what it holds and ignores beats until none can
  // still come: either every row that the A port let through has arrived,
  // or the beats owed against the credits of the moment of the reset have.
  // It then announces its eight entries, one a cycle, and leaves credits
  // withheld for the caller. The count ends at eight only if no beat is sent
  // while the announced credits return, so the A feeder pauses until then.
  task automatic reset_receiver(int cycles, output int count_left);
    int held_before;
    int owed;
    int budget_before;
    longint taken_before;
    longint discarded_before;
    int waited = 0;

    @(negedge clk);
    credit_prompt = 1'b0;
    credit_hold = 1'b1;
    receiver_reset = 1'b1;
    held_before = held;
    owed = 8 - held - prepaid;
    held = 0;
    prepaid = 0;
    discarded_before = rows_discarded;
    budget_before = a_budget;
    taken_before = a_taken;
    a_budget = 0;
    while (waited < cycles || (rows_discarded - discarded_before < owed && rows_ready != rows_received)) begin
      @(negedge clk);
      if (++waited > 4000) begin
        fail("receiver reset: beats still on their way after 4000 cycles");
        break;
      end
    end
    count_left = owed - int'(rows_discarded - discarded_before);
    note($sformatf("receiver reset for %0d cycles: %0d held and %0d arriving beats thrown away, count %0d at the announcement",
                   waited, held_before, rows_discarded - discarded_before, count_left));

    // ANNOUNCEMENT
    receiver_reset = 1'b0;
    credit_extra = 1'b1;
    repeat (8) @(negedge clk);
    credit_extra = 1'b0;
    @(negedge clk);
    if (budget_before < 0)
      a_budget = -1;
    else
      a_budget = budget_before > a_taken - taken_before ? budget_before - int'(a_taken - taken_before) : 0;
  endtask

  // With credits withheld, the receiver must end up holding exactly eight.
  task automatic expect_receiver_full(string what);
    longint start = rows_received;
    int waited = 0;
    while (held < 8 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    wait_rows_quiet(60);
    if (held != 8)
      fail($sformatf("%s: the receiver holds %0d beats with credits withheld, expected 8 (%0d arrived)", what, held,
                     rows_received - start));
    else
      checks++;
  endtask

  // ---------------------------------------------------------------------------
  // TESTS
  // ---------------------------------------------------------------------------

  task automatic test_workload(bit stalled);
    mxu_block blocks [$];
    int diff;
    longint start = cycle;
    if (stalled) begin
      a_stall_pct = 18;
      b_stall_pct = 18;
      credit_prompt = 1'b0;
      credit_pct = 45;
    end
    for (int i = 0; i < 8; i++) begin
      blocks.push_back(random_block(CFG_DEFAULT, 8, 3));
      enqueue(blocks[i]);
    end
    wait_drained(40000);
    if (!stalled) begin
      diff = int'(blk_first_a[blocks[7].id] - blk_first_a[blocks[2].id]) / 5;
      for (int i = 3; i < 8; i++)
        if (blk_first_a[blocks[i].id] - blk_first_a[blocks[i - 1].id] != 128)
          fail($sformatf("block %0d started %0d cycles after the previous one, expected 128", i,
                         blk_first_a[blocks[i].id] - blk_first_a[blocks[i - 1].id]));
      $display("FIGURE block_cycles %0d", diff);
      $display("FIGURE cycles %0d", cycle - start);
    end else begin
      $display("FIGURE stall_pct %0d", stall_percent());
      if (stall_percent() < 20)
        fail($sformatf("stalls held the array on %0d%% of cycles, the run needs 20%% or more", stall_percent()));
    end
    if (~crc_got != ~crc_expected)
      fail("result CRC differs from the expected stream");
    $display("FIGURE result_crc %0d", ~crc_got);
  endtask

  task automatic test_small_k();
    mxu_block blocks [$];
    mxu_block blk;
    mxu_cfg_t c;
    longint start;
    longint ended;
    int pace;

    // SMALL K, RESULT STREAM SETS THE PACE
    for (int kk = 8; kk <= 24; kk += 8) begin
      c = make_cfg(0, 0, 0, 0, kk, new_tag());
      apply_cfg(c);
      blocks.delete();
      for (int i = 0; i < 8; i++) begin
        blocks.push_back(random_block(c));
        enqueue(blocks[i]);
      end
      wait_drained(20000);
      pace = int'(blk_row0[blocks[7].id] - blk_row0[blocks[2].id]) / 5;
      $display("FIGURE small_k%0d_block_cycles %0d", kk, pace);
      if (pace != 32)
        fail($sformatf("K = %0d blocks follow each other every %0d cycles, expected 32", kk, pace));
      else
        checks++;
    end

    // OPERAND GAP AFTER A BLOCK
    for (int side = 0; side < 2; side++) begin
      string side_name = side ? "b" : "a";
      c = make_cfg(0, 0, 0, 0, 128, new_tag());
      if (side == 0)
        apply_cfg(c);
      blocks.delete();
      for (int i = 0; i < 3; i++)
        blocks.push_back(random_block(c));
      if (side == 0)
        a_budget = 64 + 1;
      else
        b_budget = 64 + 1;
      foreach (blocks[i])
        enqueue(blocks[i]);
      start = cycle;
      while (!blk_done.exists(blocks[0].id) && cycle - start < 3000)
        @(posedge clk);
      if (!blk_done.exists(blocks[0].id)) begin
        fail($sformatf("block results wait for the next block's operands (%s stopped)", side_name));
      end else begin
        ended = blk_last_a[blocks[0].id] > blk_last_b[blocks[0].id] ? blk_last_a[blocks[0].id] : blk_last_b[blocks[0].id];
         $display("FIGURE gap_%s_drain_cycles %0d", side_name, blk_done[blocks[0].id] - ended);
        if (blk_done[blocks[0].id] - ended > 64)
          fail($sformatf("last result of a block came %0d cycles after its last operand beat, bound 64",
                         blk_done[blocks[0].id] - ended));
        else
          checks++;
      end
      idle(50);
      a_budget = -1;
      b_budget = -1;
      wait_drained(10000);
    end

    // CREDITS WITHHELD
    c = make_cfg(1, 0, -3, 4, 8, new_tag());
    apply_cfg(c);
    credit_prompt = 1'b0;
    credit_hold = 1'b1;
    start = rows_received;
    for (int i = 0; i < 4; i++)
      enqueue(random_block(c));
    idle(400);
    if (rows_received - start != 8)
      fail($sformatf("%0d result beats sent with no credit returned, expected 8", rows_received - start));
    else
      checks++;
    credit_hold = 1'b0;
    credit_pct = 30;
    wait_drained(10000);
    credit_prompt = 1'b1;
    credit_pct = 100;
  endtask

  task automatic test_long_k();
    mxu_block blk;
    mxu_cfg_t c;
    bit [31:0] top;

    c = make_cfg(0, 0, 0, 0, 2048, new_tag());
    apply_cfg(c);
    blk = random_block(c, 5, 5);
    enqueue(blk);
    wait_open(blk);

    // LARGEST OPERANDS, BOTH BIASES +15
    c = make_cfg(1, 1, 15, 15, 2048, new_tag());
    apply_cfg(c);
    blk = new(2048);
    for (int row = 0; row < 32; row++)
      for (int k = 0; k < 2048; k++)
        blk.set_a(row, k, fp8_largest(1, row >= 24 && row[0]));
    for (int k = 0; k < 2048; k++)
      for (int col = 0; col < 8; col++)
        blk.set_b(k, col, fp8_largest(1, col == 5));
    blk.add_cand(c, order_of(c));
    enqueue(blk);
    top = blk.value_at(0, 0, 0);
    if (top != 32'h63C4_0000)
      fail($sformatf("reference model gives %08h for 2048 largest products, expected 63C40000", top));
    wait_drained(20000);
  endtask

  task automatic test_formats();
    mxu_block blk;
    mxu_cfg_t c;
    int k_len;
    tally_specials = 1'b1;
    for (int i = 0; i < 12; i++) begin
      c = make_cfg(data_rng.chance(50), data_rng.chance(50), data_rng.below(32) - 16, data_rng.below(32) - 16,
                   8 * (1 + data_rng.below(i < 6 ? 8 : 32)), new_tag());
      if (i == 0) begin
        c.bias_a = 5'h0F;
        c.bias_b = 5'h10;
      end
      apply_cfg(c);
      k_len = (int'(c.klen) + 1) * 8;
      for (int n = 0; n < 2; n++) begin
        blk = random_block(c, 10, 10, lone_special_rate(k_len), 5);
        enqueue(blk);
      end
      wait_open(blk);
    end
    wait_drained(20000);
    report_specials();
  endtask

  // Random sets, block counts, stalls, credit rates and ring traffic together.
  task automatic test_mixed();
    mxu_block blk;
    mxu_cfg_t c;
    int count;
    int special_rate;
    tally_specials = 1'b1;
    ring_noise_pct = 25;
    credit_prompt = 1'b0;
    for (int i = 0; i < 24; i++) begin
      c = make_cfg(data_rng.chance(50), data_rng.chance(50), data_rng.below(32) - 16, data_rng.below(32) - 16,
                   8 * (1 + data_rng.below(16)), new_tag());
      a_stall_pct = data_rng.below(40);
      b_stall_pct = data_rng.below(40);
      credit_pct = 5 + data_rng.below(96);
      apply_cfg(c);
      count = 1 + data_rng.below(3);
      special_rate = data_rng.chance(70) ? lone_special_rate((int'(c.klen) + 1) * 8) : 0;
      for (int n = 0; n < count; n++) begin
        blk = random_block(c, data_rng.below(30), data_rng.below(30), special_rate, data_rng.below(10));
        enqueue(blk);
      end
      wait_open(blk);
    end
    wait_drained(40000);
    report_specials();
    a_stall_pct = 0;
    b_stall_pct = 0;
    credit_prompt = 1'b1;
    ring_noise_pct = 0;
  endtask

  // Special values, the range extremes and the generated cases.
  task automatic test_specials();
    mxu_block blk;
    mxu_cfg_t c;

    // INFINITY AND NAN, E5M2
    c = make_cfg(1, 1, 0, 0, 32, new_tag());
    apply_cfg(c);
    blk = random_block(c, 10, 10);
    for (int row = 0; row < 32; row++)
      for (int k = 0; k < 32; k++)
        if (data_rng.chance(2))
          blk.set_a(row, k, {data_rng.chance(50), 5'h1F, data_rng.chance(60) ? 2'b00 : 2'(1 + data_rng.below(3))});
    for (int col = 0; col < 8; col++)
      blk.set_b(5, col, col == 3 ? 8'h00 : {col[0], 7'h3C});
    blk.set_a(0, 5, 8'h7C);        // +inf against signed B, and against zero in column 3
    blk.set_a(1, 2, 8'h7C);        // opposite infinities in different chunks
    blk.set_a(1, 20, 8'hFC);
    blk.set_a(2, 9, 8'h7D);        // NaN
    blk.set_a(3, 2, 8'h7C);        // same-sign infinities in different chunks
    blk.set_a(3, 21, 8'h7C);
    for (int col = 0; col < 8; col++) begin
      blk.set_b(2, col, 8'h44);
      blk.set_b(20, col, 8'h44);
      blk.set_b(21, col, 8'h44);
    end
    enqueue(blk);
    wait_open(blk);

    // NAN, E4M3, WITH SUBNORMALS
    c = make_cfg(0, 0, 3, -5, 64, new_tag());
    apply_cfg(c);
    blk = random_block(c, 10, 30);
    for (int row = 0; row < 32; row += 5)
      blk.set_a(row, data_rng.below(64), {data_rng.chance(50), 7'h7F});
    blk.set_b(17, 6, 8'hFF);
    enqueue(blk);
    wait_open(blk);

    // MIXED FORMATS, SUBNORMAL HEAVY
    c = make_cfg(0, 1, -7, 9, 48, new_tag());
    apply_cfg(c);
    blk = random_block(c, 5, 60);
    enqueue(blk);
    wait_open(blk);

    // LONE SMALLEST PRODUCTS AT BIAS -16, AND CANCELLATION
    c = make_cfg(1, 1, -16, -16, 8, new_tag());
    apply_cfg(c);
    blk = new(8);
    blk.set_a(5, 3, 8'h01);
    blk.set_b(3, 2, 8'h01);
    blk.set_a(9, 0, 8'h3C);        // exact cancellation gives +0
    blk.set_a(9, 1, 8'h3C);
    blk.set_b(0, 4, 8'h40);
    blk.set_b(1, 4, 8'hC0);
    blk.set_a(12, 6, 8'h81);       // a tiny product beside a large one is cut off
    blk.set_a(12, 7, 8'h7B);
    blk.set_b(6, 7, 8'h01);
    blk.set_b(7, 7, 8'h7B);
    blk.add_cand(c, order_of(c));
    enqueue(blk);
    if (blk.value_at(0, 5, 2) != 32'h1F80_0000)
      fail($sformatf("reference model gives %08h for the smallest product, expected 1F800000", blk.value_at(0, 5, 2)));
    if (blk.value_at(0, 9, 4) != 32'h0)
      fail($sformatf("reference model gives %08h for a cancelled sum, expected 0", blk.value_at(0, 9, 4)));
    wait_open(blk);

    c = make_cfg(0, 0, -16, -16, 8, new_tag());
    apply_cfg(c);
    blk = new(8);
    for (int row = 0; row < 8; row++)
      blk.set_a(row * 4 + 1, row, 8'h01);
    for (int col = 0; col < 8; col++)
      blk.set_b(col, col, {col[1], 7'h01});
    blk.add_cand(c, order_of(c));
    enqueue(blk);
    wait_open(blk);

    // WIDE EXPONENT SPREAD, LONG SUMS
    c = make_cfg(1, 1, 0, 0, 256, new_tag());
    apply_cfg(c);
    blk = random_block(c, 20, 20);
    enqueue(blk);
    wait_drained(20000);

    // LONE SPECIAL PRODUCTS IN EVERY LANE AND POSITION
    tally_specials = 1'b1;
    c = make_cfg(1, 0, data_rng.below(32) - 16, data_rng.below(32) - 16, 64, new_tag());
    apply_cfg(c);
    for (int n = 0; n < 16; n++)
      enqueue(sweep_block(c, 1'b0, SWEEP_INFINITY, n));
    for (int n = 0; n < 4; n++) begin
      blk = sweep_block(c, 1'b0, SWEEP_NAN, n);
      enqueue(blk);
    end
    wait_open(blk);

    c = make_cfg(0, 1, data_rng.below(32) - 16, data_rng.below(32) - 16, 64, new_tag());
    apply_cfg(c);
    for (int n = 0; n < 16; n++)
      enqueue(sweep_block(c, 1'b1, SWEEP_INFINITY, n));
    for (int n = 0; n < 16; n++) begin
      blk = sweep_block(c, 1'b1, SWEEP_NAN, n);
      enqueue(blk);
    end
    wait_open(blk);

    c = make_cfg(0, 0, data_rng.below(32) - 16, data_rng.below(32) - 16, 64, new_tag());
    apply_cfg(c);
    for (int n = 0; n < 2; n++)
      enqueue(sweep_block(c, 1'b0, SWEEP_NAN, n));
    for (int n = 0; n < 16; n += 2) begin
      blk = sweep_block(c, 1'b1, SWEEP_NAN, n);
      enqueue(blk);
    end
    wait_drained(20000);
    report_specials();
    if (special_seen.size() != SPECIAL_CELLS)
      fail($sformatf("the special-value sweep left %0d of %0d cases unvisited", SPECIAL_CELLS - special_seen.size(),
                     SPECIAL_CELLS));
    else
      checks++;
  endtask

  typedef struct {
    bit [511:0] a;
    bit [511:0] b;
    bit [31:0] want;
    int k_len;
    int line_no;
    mxu_cfg_t cfg;
  } case_t;

  // Lines of a case file written by the reference model
  task automatic read_case_file(string path, ref case_t cases [$]);
    int fd;
    string line;
    int line_no = 0;
    int fmt_a;
    int fmt_b;
    int bias_a;
    int bias_b;
    int k8m1;
    case_t one;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("%s not found, no generated case checked", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      line_no++;
      if (line.len() < 2 || line[0] == "#")
        continue;
      if ($sscanf(line, "%h %h %h %h %h %h %h %h", fmt_a, fmt_b, bias_a, bias_b, k8m1, one.a, one.b, one.want) != 8) begin
        fail($sformatf("%s line %0d unreadable", path, line_no));
        continue;
      end
      if (k8m1 > 7) begin
        fail($sformatf("%s line %0d: K %0d exceeds the 64 elements of a line", path, line_no, (k8m1 + 1) * 8));
        continue;
      end
      one.k_len = (k8m1 + 1) * 8;
      one.line_no = line_no;
      one.cfg = make_cfg(fmt_a[0], fmt_b[0], bias_a, bias_b, one.k_len, 16'h0);
      cases.push_back(one);
    end
    $fclose(fd);
  endtask

  task automatic run_cases_file();
    string path;
    case_t all [$];
    case_t sweep [$];
    case_t groups [bit [11:0]][$];
    int model_diffs = 0;

    if (!$value$plusargs("cases=%s", path))
      path = "tests/cases/dot_cases.txt";
    read_case_file(path, all);
    foreach (all[i])
      groups[all[i].cfg[11:0]].push_back(all[i]);
    note($sformatf("%0d generated cases in %0d format groups", all.size(), groups.size()));

    // Trailing zero chunks leave a sum unchanged, so each group runs at its
    // longest K, up to eight cases a block on rows 0 to 7 and columns 0 to 7.
    foreach (groups[key]) begin
      int k_max = 8;
      for (int i = 0; i < groups[key].size(); i++)
        if (groups[key][i].k_len > k_max)
          k_max = groups[key][i].k_len;
      for (int first = 0; first < groups[key].size(); first += 8) begin
        mxu_block blk = new(k_max);
        mxu_cfg_t c;
        c[11:0] = key;
        c.klen = 8'(k_max / 8 - 1);
        c.tag = new_tag();
        for (int i = 0; i < 8 && first + i < groups[key].size(); i++) begin
          case_t one = groups[key][first + i];
          for (int k = 0; k < one.k_len; k++) begin
            blk.set_a(i, k, one.a[8 * k +: 8]);
            blk.set_b(k, i, one.b[8 * k +: 8]);
          end
        end
        if (first == 0 || c.klen != applied_cfg.klen || c[11:0] != applied_cfg[11:0])
          apply_cfg(c);
        else
          c = applied_cfg;
        blk.add_cand(c, order_of(c));
        enqueue(blk);
        for (int i = 0; i < 8 && first + i < groups[key].size(); i++) begin
          case_t one = groups[key][first + i];
          if (blk.value_at(0, i, i) != one.want) begin
            model_diffs++;
            fail($sformatf("%s line %0d: file expects %08h, bench model gives %08h (%s)", path, one.line_no,
                           one.want, blk.value_at(0, i, i), cfg_text(c)));
          end else begin
            checks++;
          end
        end
        wait_open(blk);
      end
    end

    // LEADING-ONE SWEEP
    // Each case fills a whole block, so that every lane of every tile
    // normalizes a sum with its leading one on each bit of the magnitude.
    read_case_file("tests/cases/normalize_cases.txt", sweep);
    foreach (sweep[n]) begin
      mxu_block blk = new(sweep[n].k_len);
      mxu_cfg_t c = sweep[n].cfg;
      for (int k = 0; k < sweep[n].k_len; k++) begin
        for (int row = 0; row < 32; row++)
          blk.set_a(row, k, sweep[n].a[8 * k +: 8]);
        for (int col = 0; col < 8; col++)
          blk.set_b(k, col, sweep[n].b[8 * k +: 8]);
      end
      if (c.klen != applied_cfg.klen || c[11:0] != applied_cfg[11:0]) begin
        c.tag = new_tag();
        apply_cfg(c);
      end else begin
        c = applied_cfg;
      end
      blk.add_cand(c, order_of(c));
      enqueue(blk);
      if (blk.value_at(0, 0, 0) != sweep[n].want) begin
        model_diffs++;
        fail($sformatf("normalize_cases.txt line %0d: file expects %08h, bench model gives %08h", sweep[n].line_no,
                       sweep[n].want, blk.value_at(0, 0, 0)));
      end else begin
        checks++;
      end
    end

    wait_drained(20000);
    note($sformatf("generated cases: %0d checked, %0d disagree with the bench model", all.size() + sweep.size(),
                   model_diffs));
  endtask

  task automatic test_core_reset();
    mxu_block blocks [$];
    mxu_block blk;
    mxu_cfg_t s1;
    mxu_cfg_t s2;
    mxu_cfg_t s3;
    bit [15:0] status;

    s1 = make_cfg(1, 0, 2, -3, 64, new_tag());
    apply_cfg(s1);

    // MID-TRAFFIC
    for (int i = 0; i < 6; i++) begin
      blocks.push_back(random_block(s1));
      enqueue(blocks[i]);
    end
    while (!(blk_a_beats.exists(blocks[1].id) && blk_a_beats[blocks[1].id] >= 10))
      @(posedge clk);
    note("core reset in mid-traffic");
    core_reset();
    for (int i = 0; i < 3; i++)
      enqueue(random_block(s1));
    expect_eight_credits();
    wait_drained(10000);

    // MID-DRAIN
    blocks.delete();
    for (int i = 0; i < 2; i++) begin
      blocks.push_back(random_block(s1));
      enqueue(blocks[i]);
    end
    while (!(expected.size() > 0 && expected[0].id == blocks[0].id && expected[0].rows_seen >= 10))
      @(posedge clk);
    note("core reset in mid-drain");
    core_reset(12);
    for (int i = 0; i < 2; i++)
      enqueue(random_block(s1));
    wait_drained(10000);

    // COMMIT DURING THE CORE RESET
    s2 = make_cfg(0, 1, -9, 6, 40, new_tag());
    void'(order_of(s2));
    @(negedge clk);
    rst_n = 1'b0;
    stage_and_commit(s2);
    ring_read(REG_STATUS, status);
    if (status[0])
      fail($sformatf("STATUS %04h during the core reset, expected bit 0 clear", status));
    else
      checks++;
    @(negedge clk);
    rst_n = 1'b1;
    idle(2);
    wait_applied(s2.tag);
    applied_cfg = s2;
    for (int i = 0; i < 2; i++)
      enqueue(random_block(s2));
    wait_drained(10000);

    // CORE RESET WHILE A TRANSFER IS OPEN
    s3 = make_cfg(1, 1, 5, 0, 40, new_tag());
    blk = random_block(s2);
    a_budget = 6;
    enqueue(blk);
    wait_open(blk);
    stage_and_commit(s3);
    ring_read(REG_STATUS, status);
    if (!status[1])
      fail($sformatf("STATUS %04h: no transfer open while a block holds the set back", status));
    note("core reset with a transfer open");
    core_reset();
    wait_applied(s3.tag);
    applied_cfg = s3;
    for (int i = 0; i < 2; i++)
      enqueue(random_block(s3));
    wait_drained(10000);
  endtask

  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic test_ring_reset();
    mxu_block blk;
    mxu_cfg_t s1;
    mxu_cfg_t s2;
    mxu_cfg_t s3;
    bit [15:0] got;
    int first_id;
    int id;
    int acted_count;
    bit acted;
    bit [15:0] answer;
    bit seen;

    ring_noise_pct = 40;

    // REGISTERS AFTER POWER-UP
    expect_reg(REG_FORMAT, 16'hFFFF, 16'h0000, "FORMAT after reset");
    expect_reg(REG_KLEN, 16'hFFFF, 16'd31, "KLEN after reset");
    expect_reg(REG_COMMIT, 16'hFFFF, 16'h0000, "COMMIT read");
    expect_reg(REG_APPLIED, 16'hFFFF, 16'h0000, "APPLIED after reset");
    expect_reg(REG_REVISION, 16'hFFFF, REVISION, "REVISION after reset");
    for (int addr = 6; addr < 16; addr++)
      expect_reg(addr, 16'hFFFF, 16'h0000, "unused register");
    idle(60);
    expect_reg(REG_STATUS, 16'hFFFF, 16'h0001, "STATUS after power-up");

    // WRITES AND READS
    ring_send(1'b1, ring_word(CMD_WRITE, REG_FORMAT, node_id, 16'hF5A6), id);
    ring_send(1'b1, ring_word(CMD_READ, REG_FORMAT, node_id, 16'h0), id);
    ring_wait(id, acted, answer);
    if (answer != 16'h05A6)
      fail($sformatf("FORMAT read right after its write gives %04h, expected 05A6", answer));
    ring_write(REG_KLEN, 16'hAB3C);
    expect_reg(REG_KLEN, 16'hFFFF, 16'h003C, "KLEN upper bits");
    ring_write(REG_STATUS, 16'hFFFF);
    ring_write(REG_APPLIED, 16'h1234);
    ring_write(9, 16'h4321);
    expect_reg(REG_STATUS, 16'hFFFF, 16'h0001, "STATUS after a write");
    expect_reg(REG_APPLIED, 16'hFFFF, 16'h0000, "APPLIED after a write");
    expect_reg(9, 16'hFFFF, 16'h0000, "unused register after a write");
    for (int bit_no = 0; bit_no < 9; bit_no++) begin
      ring_send(1'b1, ring_word(CMD_WRITE, REG_FORMAT, node_id ^ (1 << bit_no), 16'h0FFF), id);
      ring_send(1'b1, ring_word(CMD_READ, REG_FORMAT, node_id ^ (1 << bit_no), 16'h0), id);
      ring_send(1'b1, ring_word(CMD_WRITE, REG_COMMIT, node_id ^ (1 << bit_no), 16'h7777), id);
    end
    ring_send(1'b0, ring_word(CMD_WRITE, REG_FORMAT, node_id, 16'h0111), id);
    ring_send(1'b0, ring_word(CMD_READ, REG_FORMAT, node_id, 16'h0), id);
    ring_wait(id, acted, answer);
    expect_reg(REG_FORMAT, 16'hFFFF, 16'h05A6, "FORMAT after beats for other nodes");
    expect_reg(REG_STATUS, 16'h0006, 16'h0000, "STATUS after commits for other nodes");

    // RING RESET UNDER TRAFFIC
    s1 = make_cfg(0, 1, -4, 7, 32, new_tag());
    apply_cfg(s1);
    for (int i = 0; i < 14; i++)
      enqueue(random_block(s1));
    idle(100);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (10) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    first_id = ring_next_id;
    for (int i = 0; i < 8; i++) begin
      if (i % 2 == 0)
        ring_send(1'b1, ring_word(CMD_WRITE, REG_FORMAT, node_id, 16'(12'h200 + i)), id);
      else
        ring_send(1'b1, ring_word(CMD_READ, REG_FORMAT, node_id, 16'h0), id);
    end
    ring_wait(id, acted, answer);
    seen = 1'b0;
    acted_count = 0;
    for (int i = first_id; i <= id; i++) begin
      if (ring_acted[i])
        acted_count++;
      if (ring_acted[i] && !seen) begin
        seen = 1'b1;
        note($sformatf("first ring beat acted on was beat %0d after the ring reset pin rose", i - first_id));
      end else if (!ring_acted[i] && seen)
        fail($sformatf("ring beat %0d after the reset dropped after an earlier one was taken", i - first_id));
    end
    if (acted_count == 0)
      fail("no ring beat acted on in the eight cycles after the ring reset");
    else
      checks++;
    expect_reg(REG_KLEN, 16'hFFFF, 16'd31, "KLEN after the ring reset");
    expect_reg(REG_APPLIED, 16'hFFFF, 16'h0000, "APPLIED after the ring reset");
    idle(40);
    expect_reg(REG_STATUS, 16'hFFFF, 16'h0001, "STATUS after the ring reset");
    wait_drained(20000);

    // A LATER CORE RESET BRINGS THE DEFAULTS IN
    for (int i = 0; i < 3; i++)
      enqueue(random_block(s1));
    idle(10);
    core_reset();
    void'(order_of(CFG_DEFAULT));
    for (int i = 0; i < 2; i++)
      enqueue(random_block(CFG_DEFAULT));
    wait_drained(20000);
    expect_reg(REG_APPLIED, 16'hFFFF, 16'h0000, "APPLIED after the defaults came back");

    // TRANSFER IN FLIGHT AT A RING RESET
    // The open block holds the transfer back until the ring reset drops it.
    s2 = make_cfg(1, 1, 3, -2, 40, new_tag());
    s3 = make_cfg(0, 1, -6, 1, 40, new_tag());
    apply_cfg(s2);
    blk = random_block(s2);
    a_budget = 6;
    enqueue(blk);
    wait_open(blk);
    stage_and_commit(s3);
    ring_read(REG_STATUS, got);
    if (!got[1])
      fail($sformatf("STATUS %04h: no transfer open while a block holds the set back", got));
    note("ring reset with a transfer open");
    ring_reset_pulse();
    expect_reg(REG_APPLIED, 16'hFFFF, 16'h0000, "APPLIED after a ring reset that dropped a transfer");
    idle(40);
    expect_reg(REG_STATUS, 16'hFFFF, 16'h0001, "STATUS after a ring reset that dropped a transfer");

    // COMMIT AND RING RESET TOGETHER
    // A commit comes 0 to 4 ring cycles after the reset pin falls, or 0 to 6
    // after it rises, so that one commit meets the first and one the last
    // cycle of the reset in the node. A commit that is not forwarded must
    // leave nothing pending. The open block keeps every forwarded commit in
    // the node until the next ring reset drops it.
    acted_count = 0;
    for (int delay = 0; delay < 5; delay++) begin
      s3 = make_cfg(delay % 2, 1, delay - 4, 3, 40, new_tag());
      known_tag[s3.tag] = 1'b1;
      ring_write(REG_FORMAT, {4'h0, s3[11:0]});
      ring_write(REG_KLEN, {8'h0, s3.klen});
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      repeat (delay) @(posedge ring_clk);
      ring_send(1'b1, ring_word(CMD_WRITE, REG_COMMIT, node_id, s3.tag), id);
      ring_wait(id, acted, answer);
      acted_count += acted;
      while (ring_low < 10)
        @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (8) @(posedge ring_clk);
      note($sformatf("commit %0d ring cycles after the ring reset pin fell: %s", delay, acted ? "forwarded" : "dropped"));
      expect_reg(REG_APPLIED, 16'hFFFF, 16'h0000, "APPLIED after a commit met the start of a ring reset");
      idle(40);
      expect_reg(REG_STATUS, 16'hFFFF, 16'h0001, "STATUS after a commit met the start of a ring reset");
    end
    if (acted_count == 0 || acted_count == 5)
      fail($sformatf("the commits did not straddle the start of the ring reset (%0d of 5 forwarded)", acted_count));
    else
      checks++;

    acted_count = 0;
    for (int delay = 0; delay < 7; delay++) begin
      s3 = CFG_DEFAULT;
      s3.tag = new_tag();
      known_tag[s3.tag] = 1'b1;
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      while (ring_low < 10)
        @(negedge ring_clk);
      ring_rst_n = 1'b1;
      repeat (delay) @(posedge ring_clk);
      ring_send(1'b1, ring_word(CMD_WRITE, REG_COMMIT, node_id, s3.tag), id);
      ring_wait(id, acted, answer);
      acted_count += acted;
      repeat (8) @(posedge ring_clk);
      note($sformatf("commit %0d ring cycles after the ring reset pin rose: %s", delay, acted ? "forwarded" : "dropped"));
      idle(40);
      if (acted) begin
        expect_reg(REG_STATUS, 16'h0003, 16'h0003, "STATUS after a commit taken at the end of a ring reset");
      end else begin
        expect_reg(REG_APPLIED, 16'hFFFF, 16'h0000, "APPLIED after a commit met the end of a ring reset");
        expect_reg(REG_STATUS, 16'hFFFF, 16'h0001, "STATUS after a commit met the end of a ring reset");
      end
    end
    if (acted_count == 0 || acted_count == 7)
      fail($sformatf("the commits did not straddle the end of the ring reset (%0d of 7 forwarded)", acted_count));
    else
      checks++;
    ring_reset_pulse();
    a_budget = -1;
    for (int i = 0; i < 2; i++)
      enqueue(random_block(s2));
    wait_drained(20000);
    expect_reg(REG_APPLIED, 16'hFFFF, 16'h0000, "APPLIED after blocks that follow lost commits");

    // THE NODE COMMITS AGAIN
    s3 = make_cfg(1, 0, -1, 7, 16, new_tag());
    apply_cfg(s3);
    enqueue(random_block(s3));
    wait_drained(20000);
    ring_noise_pct = 0;
  endtask

  // Sets committed under traffic: every block must be wholly one set, in commit order.
  task automatic test_config_traffic();
    mxu_block blocks [$];
    mxu_block blk;
    mxu_cfg_t sets [6];
    mxu_cfg_t short_sets [4];
    mxu_cfg_t long_sets [4];
    bit [15:0] status;
    int used_new;
    int k_len = 64;
    longint gap;
    int applied_between;
    string spacing;

    for (int i = 0; i < 6; i++)
      sets[i] = make_cfg(data_rng.chance(50), data_rng.chance(50), i - 3, 2 * i - 6, k_len, new_tag());
    ring_noise_pct = 20;
    apply_cfg(sets[0]);

    // CHANGE DURING TRAFFIC
    void'(order_of(sets[1]));
    for (int i = 0; i < 10; i++) begin
      blk = random_block(sets[0]);
      blk.add_cand(sets[1], order_of(sets[1]));
      blocks.push_back(blk);
      enqueue(blk);
    end
    wait_open(blocks[2]);
    stage_and_commit(sets[1]);
    wait_applied(sets[1].tag);
    applied_cfg = sets[1];
    wait_drained(20000);
    used_new = 0;
    foreach (blocks[i])
      if (blk_set.exists(blocks[i].id) && blk_set[blocks[i].id] == 1)
        used_new++;
    note($sformatf("%0d of 10 blocks used the set committed during traffic", used_new));
    if (used_new == 0)
      fail("no block used the set committed during traffic");

    // COMMIT DURING AN OPEN TRANSFER, AND ONE REFUSED
    blocks.delete();
    blk = random_block(sets[1]);
    a_budget = 10;
    enqueue(blk);
    wait_open(blk);
    stage_and_commit(sets[2]);
    ring_read(REG_STATUS, status);
    if (status[2:1] != 2'b01)
      fail($sformatf("STATUS %04h after a commit held back by an open block, expected bit 1 set and bit 2 clear", status));
    stage_and_commit(sets[3]);
    ring_read(REG_STATUS, status);
    if (status[2:1] != 2'b01)
      fail($sformatf("STATUS %04h after a commit during an open transfer, expected it accepted", status));
    stage_and_commit(sets[4]);
    ring_read(REG_STATUS, status);
    if (status[2:1] != 2'b11)
      fail($sformatf("STATUS %04h after a commit with the pending register full, expected bit 2 set", status));
    else
      checks++;
    ring_write(REG_FORMAT, 16'h0FFF);
    ring_write(REG_KLEN, 16'h0000);
    expect_reg(REG_APPLIED, 16'hFFFF, sets[1].tag, "APPLIED while a block holds the new set back");
    a_budget = -1;
    for (int i = 0; i < 6; i++) begin
      mxu_block next = random_block(sets[2]);
      next.add_cand(sets[3], order_of(sets[3]));
      next.add_cand(sets[4], order_of(sets[4]));
      blocks.push_back(next);
      enqueue(next);
    end
    wait_applied(sets[3].tag);
    applied_cfg = sets[3];
    wait_drained(20000);
    foreach (blocks[i])
      if (blk_set.exists(blocks[i].id) && blk_set[blocks[i].id] == 2)
        fail($sformatf("block %0d was computed with the refused set", blocks[i].id));
    expect_reg(REG_STATUS, 16'h0007, 16'h0005, "STATUS after the refusal");

    // THE NEXT ACCEPTED COMMIT CLEARS THE REFUSAL
    apply_cfg(sets[5]);
    blk = random_block(sets[5]);
    enqueue(blk);
    wait_drained(10000);

    // K = 8 TRAFFIC, FORMAT, KLEN AND COMMIT IN CONSECUTIVE RING BEATS
    for (int i = 0; i < 4; i++)
      short_sets[i] = make_cfg(i % 2, i / 2, 5 - 3 * i, 2 * i - 4, 8, new_tag());
    apply_cfg(short_sets[0]);
    for (int phase = 1; phase < 4; phase++) begin
      blocks.delete();
      for (int i = 0; i < 10; i++) begin
        blk = random_block(short_sets[phase - 1]);
        blk.add_cand(short_sets[phase], order_of(short_sets[phase]));
        blocks.push_back(blk);
        enqueue(blk);
      end
      wait_open(blocks[1]);
      stage_and_commit(short_sets[phase]);
      wait_applied(short_sets[phase].tag);
      applied_cfg = short_sets[phase];
      wait_drained(20000);
      used_new = 0;
      foreach (blocks[i])
        if (blk_set.exists(blocks[i].id) && blk_set[blocks[i].id] == 1)
          used_new++;
      note($sformatf("K = 8: %0d of 10 blocks used set %0d, committed during traffic", used_new, phase));
      if (used_new == 0)
        fail($sformatf("K = 8: no block used set %0d, committed during traffic", phase));
    end

    // SETS APPLIED BETWEEN BACK-TO-BACK BLOCKS
    // A data advance needs only both beats and a valid set, so a set applied
    // between two blocks may take the one cycle between them and no more.
    // Row 0 of a block leaves a fixed time after its launch, so the spacing
    // of row 0 shows every cycle lost between launches.
    for (int i = 0; i < 4; i++)
      long_sets[i] = make_cfg(i / 2, i % 2, 2 * i - 3, 4 - i, 128, new_tag());
    apply_cfg(long_sets[0]);
    blocks.delete();
    for (int i = 0; i < 12; i++) begin
      blk = random_block(long_sets[0]);
      for (int s = 1; s < 4; s++)
        blk.add_cand(long_sets[s], order_of(long_sets[s]));
      blocks.push_back(blk);
      enqueue(blk);
    end
    wait_open(blocks[1]);
    for (int s = 1; s < 4; s++) begin
      stage_and_commit(long_sets[s]);
      wait_applied(long_sets[s].tag);
    end
    applied_cfg = long_sets[3];
    wait_drained(20000);
    spacing = "";
    for (int i = 1; i < 12; i++) begin
      if (!blk_set.exists(blocks[i].id) || !blk_set.exists(blocks[i - 1].id))
        continue;
      gap = blk_row0[blocks[i].id] - blk_row0[blocks[i - 1].id];
      applied_between = blocks[i].cand_order[blk_set[blocks[i].id]] - blocks[i - 1].cand_order[blk_set[blocks[i - 1].id]];
      spacing = {spacing, $sformatf(" %0d/%0d", gap, applied_between)};
      if (gap > 64 + applied_between)
        fail($sformatf("block %0d followed the previous one after %0d cycles with %0d sets applied between, expected at most %0d",
                       i, gap, applied_between, 64 + applied_between));
      else
        checks++;
    end
    note($sformatf("row 0 spacing and sets applied between back-to-back blocks:%s", spacing));
    if (blk_set[blocks[11].id] != 3)
      fail("the last set committed during back-to-back blocks never reached a block");
    ring_noise_pct = 0;
  endtask

  // Announces a credit in each stretch in which the mirror shows eight,
  // once the first block has started to leave, until the blocks are done.
  task automatic announce_in_traffic(int blocks, int most, output int announced);
    mxu_block first;
    bit stretch_used = 1'b0;
    int waited = 0;
    announced = 0;
    for (int i = 0; i < blocks; i++) begin
      mxu_block blk = random_block(applied_cfg);
      if (i == 0)
        first = blk;
      enqueue(blk);
    end
    while (expected.size() > 0 && waited < 20000) begin
      @(negedge clk);
      waited++;
      if (credit_mirror() != 8) begin
        stretch_used = 1'b0;
      end else if (!stretch_used && announced < most && blk_row0.exists(first.id)) begin
        credit_extra = 1'b1;
        @(negedge clk);
        credit_extra = 1'b0;
        announced++;
        stretch_used = 1'b1;
      end
    end
    wait_drained(20000);
  endtask

  task automatic test_credit_cap();
    mxu_cfg_t c;
    mxu_block blk;
    longint counted_at;
    longint start;
    longint read_at;
    int announced;
    int latency;
    int first_read;
    int offset;
    int want;
    string what;
    bit offsets_seen [int];

    // AT REST
    wait_credit_eight("at rest");
    announce_credits(3);
    idle(4);
    announce_credits(1);
    for (int i = 0; i < 2; i++)
      enqueue(random_block(applied_cfg));
    expect_eight_credits(4000, "after credits announced at rest");
    wait_drained(10000);

    // IN TRAFFIC
    announce_in_traffic(5, 3, announced);
    note($sformatf("%0d credits announced in traffic at a count of eight", announced));
    if (announced < 3)
      fail($sformatf("only %0d stretches at a count of eight in traffic", announced));
    wait_credit_eight("after traffic");
    for (int i = 0; i < 2; i++)
      enqueue(random_block(applied_cfg));
    expect_eight_credits(4000, "after credits announced in traffic");
    wait_drained(10000);

    // IN STALLED TRAFFIC
    a_stall_pct = 18;
    b_stall_pct = 18;
    credit_prompt = 1'b0;
    credit_pct = 45;
    announce_in_traffic(5, 3, announced);
    note($sformatf("%0d credits announced in stalled traffic at a count of eight", announced));
    if (announced < 3)
      fail($sformatf("only %0d stretches at a count of eight in stalled traffic", announced));
    a_stall_pct = 0;
    b_stall_pct = 0;
    credit_prompt = 1'b1;
    credit_pct = 100;
    wait_credit_eight("after stalled traffic");
    for (int i = 0; i < 2; i++)
      enqueue(random_block(applied_cfg));
    expect_eight_credits(4000, "after credits announced in stalled traffic");
    wait_drained(10000);

    // FROM A READ TO ITS BEAT
    // At a count of zero with rows waiting, a credit brings a read on the
    // edge that counts it.
    c = make_cfg(0, 0, 0, 0, 8, new_tag());
    apply_cfg(c);
    wait_credit_eight("before the latency run");
    credit_prompt = 1'b0;
    credit_hold = 1'b1;
    enqueue(random_block(c));
    wait_held(8);
    wait_rows_quiet(40);
    arrivals.delete();
    free_one(counted_at);
    while (arrivals.size() == 0 && cycle - counted_at < 200)
      @(negedge clk);
    if (arrivals.size() != 1) begin
      fail($sformatf("%0d beats came for one credit at a count of zero", arrivals.size()));
      latency = 0;
    end else begin
      latency = int'(arrivals[0] - counted_at);
      note($sformatf("a beat arrives %0d edges after its read", latency));
    end
    credit_hold = 1'b0;
    wait_drained(5000);

    // ON THE EDGE OF THE FIRST READ
    // A block from rest is first read a fixed number of edges after its
    // first A beat is taken, which trial 0 measures. Each later trial
    // withholds credits and announces one credit, counted a few edges
    // before, on or after that read. Up to and on it the count is eight, so
    // the credit is dropped and eight beats come. After it the count is
    // below eight, so nine come and the receiver takes one of them as paid
    // for.
    first_read = 0;
    for (int trial = 0; trial < 7; trial++) begin
      wait_credit_eight($sformatf("before trial %0d", trial));
      credit_prompt = 1'b0;
      credit_hold = 1'b1;
      blk = random_block(c);
      start = rows_received;
      arrivals.delete();
      enqueue(blk);
      while (!blk_first_a.exists(blk.id))
        @(negedge clk);
      if (trial > 0) begin
        counted_at = blk_first_a[blk.id] + first_read + trial - 4;
        while (cycle + 1 < counted_at)
          @(negedge clk);
        if (cycle + 1 != counted_at)
          fail($sformatf("trial %0d: the credit could not be timed", trial));
        credit_extra = 1'b1;
        @(negedge clk);
        credit_extra = 1'b0;
      end
      while (arrivals.size() == 0)
        @(negedge clk);
      read_at = arrivals[0] - latency;
      want = 8;
      what = "no credit announced";
      if (trial == 0) begin
        first_read = int'(read_at - blk_first_a[blk.id]);
        note($sformatf("a block from rest is first read %0d edges after its first A beat", first_read));
      end else begin
        offset = int'(counted_at - read_at);
        offsets_seen[offset] = 1'b1;
        what = $sformatf("credit counted %0d edges after the first read at a count of eight", offset);
        if (offset > 0) begin
          want = 9;
          prepaid++;
        end
      end
      wait_rows_quiet(60);
      credit_hold = 1'b0;
      if (rows_received - start != want) begin
        fail($sformatf("trial %0d, %s: %0d beats with credits withheld, expected %0d", trial, what,
                       rows_received - start, want));

        // A core reset restores the count, so that the next trial starts at eight.
        core_reset();
        continue;
      end
      checks++;
      wait_drained(5000);
      if (prepaid != 0)
        fail("bench fault: a paid-for beat never came");
      prepaid = 0;
    end
    if (!(offsets_seen.exists(-1) && offsets_seen.exists(0) && offsets_seen.exists(1)))
      fail("the trials missed the edge of the first read");
    credit_prompt = 1'b1;
    c = CFG_DEFAULT;
    c.tag = new_tag();
    apply_cfg(c);
  endtask

  // The receiver is reset alone twice while blocks run: once while rows
  // arrive, and once after a block with beats still held, when the count
  // is above zero. Each time exactly eight beats must come against the
  // announced credits.
  task automatic test_consumer_reset();
    mxu_block blocks [$];
    int count_left;
    longint counted_at;

    // The A feeder stops short of the last chunk of block 2, so that no row
    // of it can be read before the second reset.
    credit_prompt = 1'b0;
    credit_pct = 50;
    for (int i = 0; i < 5; i++) begin
      blocks.push_back(random_block(applied_cfg));
      enqueue(blocks[i]);
    end
    a_budget = 3 * blocks[2].k_len / 2 - 4;

    // WHILE ROWS ARRIVE
    while (!(expected.size() > 0 && expected[0].id == blocks[0].id && expected[0].rows_seen >= 12))
      @(negedge clk);
    reset_receiver(6, count_left);
    expect_receiver_full("after a receiver reset while rows arrive");
    credit_hold = 1'b0;

    // WITH BEATS HELD AFTER A BLOCK
    // Once block 1 is complete the receiver frees beats only down to four
    // held, so that the count is four at the reset.
    while (!(expected.size() > 0 && expected[0].id == blocks[2].id))
      @(negedge clk);
    credit_hold = 1'b1;
    wait_rows_quiet(20);
    while (held > 4)
      free_one(counted_at);
    idle(2);
    if (rows_ready != rows_received)
      fail($sformatf("bench fault: %0d rows on their way at the second receiver reset", rows_ready - rows_received));
    reset_receiver(6, count_left);
    if (count_left == 0)
      fail("the second receiver reset met a count of zero");
    a_budget = -1;
    expect_receiver_full("after a receiver reset with the count above zero");
    credit_hold = 1'b0;

    // LATER BLOCKS
    wait_drained(20000);
    for (int i = 0; i < 2; i++)
      enqueue(random_block(applied_cfg));
    wait_drained(20000);
    credit_prompt = 1'b1;
    credit_pct = 100;
    note($sformatf("%0d rows thrown away by the receiver, all checked at the pins", rows_discarded));
    if (rows_discarded == 0)
      fail("no row arrived during a receiver reset");

    // CREDITS WITHHELD
    wait_credit_eight("after the receiver resets");
    for (int i = 0; i < 2; i++)
      enqueue(random_block(applied_cfg));
    expect_eight_credits(4000, "after the receiver resets");
    wait_drained(10000);
  endtask

  // REVISION reads 0x0102, including in the first cycle the node acts after
  // a ring reset, and the addresses above it read 0.
  task automatic test_revision();
    int id;
    int first_id;
    int first_acted;
    bit acted;
    bit [15:0] answer;
    bit [15:0] applied;

    ring_noise_pct = 20;
    ring_read(REG_APPLIED, applied);

    // REGISTER MAP
    expect_reg(REG_REVISION, 16'hFFFF, REVISION, "REVISION");
    for (int addr = 6; addr < 16; addr++)
      expect_reg(addr, 16'hFFFF, 16'h0000, "unused register");
    ring_send(1'b1, ring_word(CMD_READ, REG_REVISION, node_id, 16'hFFFF), id);
    ring_wait(id, acted, answer);
    if (answer != REVISION)
      fail($sformatf("REVISION read with data bits set gives %04h", answer));
    else
      checks++;

    // WRITES ARE IGNORED
    ring_write(REG_FORMAT, 16'h0A5C);
    ring_write(REG_KLEN, 16'h0013);
    ring_write(REG_REVISION, 16'hFFFF);
    ring_write(REG_REVISION, 16'h0000);
    expect_reg(REG_REVISION, 16'hFFFF, REVISION, "REVISION after writes");
    ring_send(1'b1, ring_word(CMD_WRITE, REG_REVISION, node_id, 16'h5AA5), id);
    ring_send(1'b1, ring_word(CMD_READ, REG_REVISION, node_id, 16'h0), id);
    ring_wait(id, acted, answer);
    if (answer != REVISION)
      fail($sformatf("REVISION read right after a write to it gives %04h", answer));
    else
      checks++;
    expect_reg(REG_FORMAT, 16'hFFFF, 16'h0A5C, "FORMAT after writes to REVISION");
    expect_reg(REG_KLEN, 16'hFFFF, 16'h0013, "KLEN after writes to REVISION");
    expect_reg(REG_APPLIED, 16'hFFFF, applied, "APPLIED after writes to REVISION");
    idle(40);
    expect_reg(REG_STATUS, 16'hFFFF, 16'h0001, "STATUS after writes to REVISION");

    // FIRST CYCLE AFTER A RING RESET
    // Reads go out back to back from three cycles before the reset pin
    // rises. Those that meet the reset are dropped, not forwarded, and the
    // first one taken must already see 0x0102.
    ring_noise_pct = 0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (7) @(negedge ring_clk);
    first_id = ring_next_id;
    for (int i = 0; i < 14; i++)
      ring_send(1'b1, ring_word(CMD_READ, REG_REVISION, node_id, 16'h0), id);
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_wait(id, acted, answer);
    first_acted = -1;
    for (int i = first_id; i <= id; i++) begin
      if (ring_acted[i]) begin
        if (first_acted < 0) begin
          first_acted = i - first_id;
          if (ring_answer[i] != REVISION)
            fail($sformatf("REVISION reads %04h in the first cycle the node acts after a ring reset", ring_answer[i]));
          else
            checks++;
        end
      end else if (first_acted >= 0) begin
        fail($sformatf("read %0d after the ring reset dropped after an earlier one was taken", i - first_id));
      end
    end
    if (first_acted < 0)
      fail("no read taken after the ring reset");
    else
      note($sformatf("reads 0 to %0d were dropped, and read %0d, sent on ring edge %0d after the reset pin rose, was the first taken",
                     first_acted - 1, first_acted, first_acted - 2));
    if (first_acted < 3)
      fail($sformatf("read %0d, sent during the ring reset, was taken", first_acted));
    expect_reg(REG_REVISION, 16'hFFFF, REVISION, "REVISION after the ring reset");
    expect_reg(REG_FORMAT, 16'hFFFF, 16'h0000, "FORMAT after the ring reset");
  endtask

  // ---------------------------------------------------------------------------
  // RUN
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    idle(200);
    if (expected.size() != 0)
      fail($sformatf("%0d blocks still expected at the end", expected.size()));
    note($sformatf("%0d checks, %0d result rows, %0d A beats, %0d failures", checks, rows_received, a_taken, errors));
    if (checks == 0)
      fail("nothing was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL [%s] %0d failures", test_name, errors);
    $finish;
  endtask

  task automatic watchdog();
    #200000;
    fail($sformatf("watchdog: run still going at %0t, %0d blocks outstanding", $realtime, expected.size()));
    $display("BENCH FAIL [%s] %0d failures", test_name, errors);
    $finish;
  endtask

  // Options and generators are set up before any clock runs.
  initial begin
    int part_start = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.833;
    if (!$value$plusargs("node=%h", node_id))
      node_id = (test_name == "ring_reset") ? 'h15A : 'h0A5;
    data_rng = new(64'(seed) * 64'h1000_0001);
    stall_rng = new(64'(seed) * 64'h2000_0003 + 64'h55);
    ring_rng = new(64'(seed) * 64'h3000_0007 + 64'hAA);
    fork
      core_clock();
      ring_clock();
      watchdog();
    join_none
    #1;
    power_up();

    // A run may name several tests, separated by commas, each of which
    // starts from power-up.
    run_name = test_name;
    for (int i = 0; i <= run_name.len(); i++) begin
      if (i == run_name.len() || run_name[i] == ",") begin
        if (part_start > 0)
          restart();
        test_name = run_name.substr(part_start, i - 1);
        test_errors = 0;
        part_start = i + 1;
        case (test_name)
          "workload": test_workload(1'b0);
          "stalled": test_workload(1'b1);
          "small_k": test_small_k();
          "long_k": test_long_k();
          "formats": test_formats();
          "mixed": test_mixed();
          "specials": test_specials();
          "cases": run_cases_file();
          "core_reset": test_core_reset();
          "ring_reset": test_ring_reset();
          "config_traffic": test_config_traffic();
          "credit_cap": test_credit_cap();
          "consumer_reset": test_consumer_reset();
          "revision": test_revision();
          default: fail($sformatf("unknown test %s", test_name));
        endcase
      end
    end
    test_name = run_name;
    finish_run();
  end

endmodule
