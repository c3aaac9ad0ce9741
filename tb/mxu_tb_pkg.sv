`timescale 1ns/1ps

package mxu_tb_pkg;

  // ---------------------------------------------------------------------------
  // CONFIGURATION SET
  // ---------------------------------------------------------------------------

  // The low twelve bits follow the FORMAT register.
  typedef struct packed {
    bit [15:0] tag;
    bit [7:0]  klen;    // K/8 - 1
    bit [4:0]  bias_b;
    bit [4:0]  bias_a;
    bit        fmt_b;
    bit        fmt_a;
  } mxu_cfg_t;

  localparam mxu_cfg_t CFG_DEFAULT = '{tag: 16'h0000, klen: 8'd31, bias_b: 5'd0, bias_a: 5'd0,
                                       fmt_b: 1'b0, fmt_a: 1'b0};

  function automatic mxu_cfg_t make_cfg(bit fmt_a, bit fmt_b, int bias_a, int bias_b, int k, bit [15:0] tag);
    mxu_cfg_t c;
    c.fmt_a = fmt_a;
    c.fmt_b = fmt_b;
    c.bias_a = bias_a[4:0];
    c.bias_b = bias_b[4:0];
    c.klen = 8'(k / 8 - 1);
    c.tag = tag;
    return c;
  endfunction

  function automatic string cfg_text(mxu_cfg_t c);
    return $sformatf("fmt %0d/%0d bias %0d/%0d K %0d tag %04h", c.fmt_a, c.fmt_b,
                     $signed(c.bias_a), $signed(c.bias_b), (int'(c.klen) + 1) * 8, c.tag);
  endfunction

  // ---------------------------------------------------------------------------
  // RANDOM NUMBERS
  // ---------------------------------------------------------------------------

  // Own generator, so that data and stalls do not depend on the simulator's seed.
  class mxu_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      repeat (4)
        void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int n);
      bit [31:0] value;
      value = next();
      return int'(value % n);
    endfunction

    function bit chance(int pct);
      return below(100) < pct;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // NUMBER FORMATS
  // ---------------------------------------------------------------------------

  typedef struct {
    bit sign;
    int sig;
    int exp;
    bit nan;
    bit inf;
  } operand_t;

  function automatic operand_t decode(bit [7:0] x, bit fmt, bit [4:0] bias);
    operand_t o;
    int b = $signed(bias);
    int field_e;
    int field_m;
    o.sign = x[7];
    o.nan = 1'b0;
    o.inf = 1'b0;
    if (!fmt) begin
      field_e = int'(x[6:3]);
      field_m = int'(x[2:0]);
      o.nan = (field_e == 15) && (field_m == 7);
      o.sig = (field_e > 0) ? 8 + field_m : field_m;
      o.exp = (field_e > 0) ? field_e - 10 + b : -9 + b;
    end else begin
      field_e = int'(x[6:2]);
      field_m = int'(x[1:0]);
      o.inf = (field_e == 31) && (field_m == 0);
      o.nan = (field_e == 31) && (field_m != 0);
      o.sig = (field_e > 0) ? 8 + 2 * field_m : 2 * field_m;
      o.exp = (field_e > 0) ? field_e - 18 + b : -17 + b;
    end
    return o;
  endfunction

  function automatic bit is_zero(operand_t o);
    return !o.nan && !o.inf && o.sig == 0;
  endfunction

  function automatic bit fp8_finite(bit [7:0] x, bit fmt);
    return fmt ? (x[6:2] != 5'h1F) : (x[6:0] != 7'h7F);
  endfunction

  function automatic bit [7:0] fp8_largest(bit fmt, bit sign);
    return {sign, fmt ? 7'h7B : 7'h7E};
  endfunction

  // ---------------------------------------------------------------------------
  // LONE SPECIAL PRODUCTS
  // ---------------------------------------------------------------------------

  // Cases of a dot product whose only special product has one special
  // operand: infinity against zero, against significands 1, 2, 4 and 8, or
  // against another finite operand with a positive or negative product, and
  // NaN from an E5M2 or an E4M3 operand.
  localparam int SPECIAL_CASES = 9;
  localparam int SPECIAL_CELLS = 2 * SPECIAL_CASES * 8 * 8 * 8;

  function automatic int special_case(operand_t own, operand_t other, bit fmt);
    if (own.nan)
      return fmt ? 7 : 8;
    case (other.sig)
      0: return 0;
      1: return 1;
      2: return 2;
      4: return 3;
      8: return 4;
      default: return (own.sign ^ other.sign) ? 6 : 5;
    endcase
  endfunction

  // Operand side, case, block row within its row group, column and product position.
  function automatic int special_cell(bit side, int kind, int row, int col, int k);
    return (((int'(side) * SPECIAL_CASES + kind) * 8 + row % 8) * 8 + col) * 8 + k;
  endfunction

  // ---------------------------------------------------------------------------
  // ACCUMULATION
  // ---------------------------------------------------------------------------

  localparam bit [31:0] FP32_NAN = 32'h7FC0_0000;
  localparam bit [31:0] FP32_POS_INF = 32'h7F80_0000;
  localparam bit [31:0] FP32_NEG_INF = 32'hFF80_0000;

  int model_range_faults = 0;

  // One K chunk: eight products and the accumulator (none when first is set).
  function automatic bit [31:0] acc_step(bit [31:0] acc, bit first, bit [63:0] a, bit [63:0] b, mxu_cfg_t c);
    bit any_nan = 1'b0;
    bit pos_inf = 1'b0;
    bit neg_inf = 1'b0;
    bit used [9];
    bit neg [9];
    int top [9];
    longint window [9];
    bit have = 1'b0;
    int top_max = 0;
    longint sum = 0;
    longint mag;
    int lead;
    int res_exp;
    longint sig;
    longint rest;
    longint half;
    int shift;

    for (int k = 0; k < 8; k++) begin
      operand_t oa = decode(a[8*k +: 8], c.fmt_a, c.bias_a);
      operand_t ob = decode(b[8*k +: 8], c.fmt_b, c.bias_b);
      bit prod_sign = oa.sign ^ ob.sign;
      used[k] = 1'b0;
      if (oa.nan || ob.nan || (oa.inf && is_zero(ob)) || (ob.inf && is_zero(oa)))
        any_nan = 1'b1;
      else if (oa.inf || ob.inf) begin
        if (prod_sign)
          neg_inf = 1'b1;
        else
          pos_inf = 1'b1;
      end else if (oa.sig * ob.sig != 0) begin
        used[k] = 1'b1;
        neg[k] = prod_sign;
        top[k] = oa.exp + ob.exp + 7;
        window[k] = longint'(oa.sig * ob.sig) << 20;
      end
    end

    used[8] = 1'b0;
    if (!first) begin
      if (acc[30:23] == 8'hFF) begin
        if (acc[22:0] != 0)
          any_nan = 1'b1;
        else if (acc[31])
          neg_inf = 1'b1;
        else
          pos_inf = 1'b1;
      end else if (acc[30:23] != 0) begin
        used[8] = 1'b1;
        neg[8] = acc[31];
        top[8] = int'(acc[30:23]) - 127;
        window[8] = longint'({1'b1, acc[22:0]}) << 4;
      end else if (acc[22:0] != 0) begin
        model_range_faults++;
      end
    end

    if (any_nan || (pos_inf && neg_inf))
      return FP32_NAN;
    if (pos_inf)
      return FP32_POS_INF;
    if (neg_inf)
      return FP32_NEG_INF;

    for (int t = 0; t < 9; t++) begin
      if (used[t] && (!have || top[t] > top_max)) begin
        top_max = top[t];
        have = 1'b1;
      end
    end
    if (!have)
      return 32'h0;

    for (int t = 0; t < 9; t++) begin
      if (used[t] && top_max - top[t] < 28) begin
        mag = window[t] >> (top_max - top[t]);
        sum = neg[t] ? sum - mag : sum + mag;
      end
    end
    if (sum == 0)
      return 32'h0;

    mag = (sum < 0) ? -sum : sum;
    lead = 0;
    for (int i = 0; i < 40; i++)
      if (mag[i])
        lead = i;
    res_exp = top_max - 27 + lead;
    if (lead <= 23) begin
      sig = mag << (23 - lead);
    end else begin
      shift = lead - 23;
      sig = mag >> shift;
      rest = mag & ((longint'(1) << shift) - 1);
      half = longint'(1) << (shift - 1);
      if (rest > half || (rest == half && sig[0]))
        sig = sig + 1;
      if (sig == (longint'(1) << 24)) begin
        sig = longint'(1) << 23;
        res_exp = res_exp + 1;
      end
    end
    if (res_exp + 127 < 1 || res_exp + 127 > 254) begin
      model_range_faults++;
      return 32'hDEAD_BEEF;
    end
    return {sum < 0, 8'(res_exp + 127), sig[22:0]};
  endfunction

  // A whole dot product, element k of each vector in bits 8k+7:8k.
  function automatic bit [31:0] dot(bit [7:0] a [], bit [7:0] b [], int k_len, mxu_cfg_t c);
    bit [31:0] acc = 32'h0;
    bit [63:0] chunk_a;
    bit [63:0] chunk_b;
    for (int kc = 0; kc < k_len / 8; kc++) begin
      for (int k = 0; k < 8; k++) begin
        chunk_a[8*k +: 8] = a[8*kc + k];
        chunk_b[8*k +: 8] = b[8*kc + k];
      end
      acc = acc_step(acc, kc == 0, chunk_a, chunk_b, c);
    end
    return acc;
  endfunction

  // ---------------------------------------------------------------------------
  // RESULT CRC
  // ---------------------------------------------------------------------------

  // Running CRC-32 (zlib), without the final inversion.
  function automatic bit [31:0] crc32_beat(bit [31:0] crc, bit [255:0] beat);
    for (int i = 0; i < 32; i++) begin
      crc = crc ^ {24'h0, beat[8*i +: 8]};
      for (int j = 0; j < 8; j++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return crc;
  endfunction

  // ---------------------------------------------------------------------------
  // BLOCK
  // ---------------------------------------------------------------------------

  // One 32x8 output block: operands as beats, and the expected rows for each
  // set the block may have been computed with.
  class mxu_block;
    int id;
    int k_len;
    mxu_cfg_t cand [$];
    int cand_order [$];
    bit [511:0] a_beat [];
    bit [511:0] b_chunk [];
    bit [255:0] expect_row [];
    int viable;
    int chosen;
    int rows_seen;

    function new(int k_len);
      this.k_len = k_len;
      a_beat = new[k_len / 2];
      b_chunk = new[k_len / 8];
      foreach (a_beat[n])
        a_beat[n] = '0;
      foreach (b_chunk[n])
        b_chunk[n] = '0;
      viable = 0;
      chosen = -1;
      rows_seen = 0;
    endfunction

    function void add_cand(mxu_cfg_t c, int order);
      cand.push_back(c);
      cand_order.push_back(order);
    endfunction

    function void set_a(int row, int k, bit [7:0] x);
      a_beat[4 * (k / 8) + row / 8][64 * (row % 8) + 8 * (k % 8) +: 8] = x;
    endfunction

    function bit [7:0] get_a(int row, int k);
      return a_beat[4 * (k / 8) + row / 8][64 * (row % 8) + 8 * (k % 8) +: 8];
    endfunction

    function void set_b(int k, int col, bit [7:0] x);
      b_chunk[k / 8][64 * col + 8 * (k % 8) +: 8] = x;
    endfunction

    function bit [7:0] get_b(int k, int col);
      return b_chunk[k / 8][64 * col + 8 * (k % 8) +: 8];
    endfunction

    function bit [31:0] value_at(int set, int row, int col);
      return expect_row[32 * set + row][32 * col +: 32];
    endfunction

    function void compute();
      bit [31:0] acc;
      expect_row = new[32 * cand.size()];
      foreach (cand[s]) begin
        for (int row = 0; row < 32; row++) begin
          for (int col = 0; col < 8; col++) begin
            acc = 32'h0;
            for (int kc = 0; kc < k_len / 8; kc++)
              acc = acc_step(acc, kc == 0, a_beat[4 * kc + row / 8][64 * (row % 8) +: 64],
                             b_chunk[kc][64 * col +: 64], cand[s]);
            expect_row[32 * s + row][32 * col +: 32] = acc;
          end
        end
      end
    endfunction
  endclass

endpackage
