// Testbench hash and key crafting

package pag_tb_hash;

  import pag_pkg::*;

  typedef logic [3:0] nibble_table_t [16];

  localparam nibble_table_t SBOX = '{
    4'hC, 4'h5, 4'h6, 4'hB, 4'h9, 4'h0, 4'hA, 4'hD,
    4'h3, 4'hE, 4'hF, 4'h8, 4'h4, 4'h7, 4'h1, 4'h2
  };

  // fields of one hash value
  typedef struct packed {
    logic [7:0] index3;
    logic [7:0] index2;
    logic [7:0] index1;
    logic [7:0] index0;
    logic [1:0] rotation;
    logic [1:0] home;
    logic [7:0] set;
  } fields_t;

  // Static methods keep Verilator from inlining the rounds at every call
  class hash_function;

    static function logic [95:0] rotl(input logic [95:0] x, input int n);
      return (x << n) | (x >> (96 - n));
    endfunction

    static function logic [95:0] substitute(input logic [95:0] x);
      logic [95:0] y;
      for (int j = 0; j < 24; j++) begin
        y[4*j +: 4] = SBOX[x[4*j +: 4]];
      end
      return y;
    endfunction

    static function logic [95:0] substitute_inverse(input logic [95:0] x);
      logic [95:0] y;
      for (int j = 0; j < 24; j++) begin
        for (int v = 0; v < 16; v++) begin
          if (SBOX[v] == x[4*j +: 4]) begin
            y[4*j +: 4] = 4'(v);
          end
        end
      end
      return y;
    endfunction

    static function logic [95:0] mix(input logic [95:0] y);
      return y ^ rotl(y, 19) ^ rotl(y, 58);
    endfunction

    // Apply the mix 31 times to invert it. Over GF(2) and modulo x^96 - 1,
    // (1 + x^19 + x^58)^32 = 1 + x^32 + x^32 = 1, so 32 mixes are the identity.
    static function logic [95:0] mix_inverse(input logic [95:0] y);
      logic [95:0] z;
      z = y;
      for (int n = 0; n < 31; n++) begin
        z = mix(z);
      end
      return z;
    endfunction

    static function logic [95:0] round_key1(input logic [127:0] seed);
      return {seed[31:0], seed[127:64]};
    endfunction

    static function logic [95:0] round_key2(input logic [127:0] seed);
      return {seed[63:0], seed[127:96]};
    endfunction

    static function logic [47:0] hash(input logic [127:0] seed, input logic [95:0] key);
      logic [95:0] x0;
      logic [95:0] x1;
      logic [95:0] x2;
      logic [95:0] x3;
      x0 = key ^ seed[95:0];
      x1 = mix(substitute(x0)) ^ round_key1(seed);
      x2 = mix(substitute(x1)) ^ round_key2(seed);
      x3 = substitute(x2);
      return x3[47:0] ^ x3[95:48];
    endfunction

    // Run the rounds backwards from a last state whose halves give h
    static function logic [95:0] key_for_hash(input logic [127:0] seed, input logic [47:0] h,
                                                input logic [47:0] upper);
      logic [95:0] x0;
      logic [95:0] x1;
      logic [95:0] x2;
      logic [95:0] x3;
      x3 = {upper, h ^ upper};
      x2 = substitute_inverse(x3);
      x1 = substitute_inverse(mix_inverse(x2 ^ round_key2(seed)));
      x0 = substitute_inverse(mix_inverse(x1 ^ round_key1(seed)));
      return x0 ^ seed[95:0];
    endfunction

    static function fields_t fields(input logic [47:0] h);
      fields_t f;
      f.index0 = h[7:0];
      f.index1 = h[15:8];
      f.index2 = h[23:16];
      f.index3 = h[31:24];
      f.rotation = h[33:32];
      f.home = h[35:34];
      f.set = 8'(h[36 +: SET_BITS]);
      return f;
    endfunction

    static function logic [7:0] row_index(input logic [47:0] h, input int row);
      return h[8*row +: 8];
    endfunction

    // Put fields back together, upper bits of h free
    static function logic [47:0] compose(input logic [31:0] indexes, input logic [1:0] rotation,
                                            input logic [1:0] home, input logic [7:0] set,
                                            input logic [47:0] filler);
      logic [47:0] h;
      h = filler;
      h[31:0] = indexes;
      h[33:32] = rotation;
      h[35:34] = home;
      h[36 +: SET_BITS] = set[SET_BITS-1:0];
      return h;
    endfunction

    // key macro of a set (4 ways use both macros)
    static function int key_macro(input logic [7:0] set);
      if (EXACT_WAYS == 1) begin
        return int'(set[7]);
      end
      if (EXACT_WAYS == 2) begin
        return int'(set[6]);
      end
      return 2;
    endfunction


    // Tell whether two records dispatched in one cycle stall one lane
    static function bit conflict(input logic [95:0] key_a, input logic [47:0] h_a,
                                    input logic [95:0] key_b, input logic [47:0] h_b);
      fields_t a;
      fields_t b;
      a = fields(h_a);
      b = fields(h_b);
      if (a.rotation == b.rotation) begin
        for (int row = 0; row < 4; row++) begin
          if (row_index(h_a, row) != row_index(h_b, row) &&
              row_index(h_a, row)[7] == row_index(h_b, row)[7]) begin
            return 1'b1;
          end
        end
      end
      if (a.home == b.home && key_a != key_b) begin
        if (key_macro(a.set) == 2 || key_macro(a.set) == key_macro(b.set)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

  endclass

endpackage
