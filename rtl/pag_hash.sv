// Key hash

module pag_hash (
  input  logic         clk,
  input  logic [95:0]  key,
  input  logic [127:0] seed,
  output logic [47:0]  hash
);

  logic [95:0] round_key1;
  logic [95:0] round_key2;
  logic [95:0] whitened;
  logic [95:0] round1;
  logic [95:0] round2;
  logic [95:0] substituted;

  // Look up one S-box nibble
  function automatic logic [3:0] sbox(input logic [3:0] nibble);
    logic [3:0] result;
    case (nibble)
      4'h0: result = 4'hC;
      4'h1: result = 4'h5;
      4'h2: result = 4'h6;
      4'h3: result = 4'hB;
      4'h4: result = 4'h9;
      4'h5: result = 4'h0;
      4'h6: result = 4'hA;
      4'h7: result = 4'hD;
      4'h8: result = 4'h3;
      4'h9: result = 4'hE;
      4'hA: result = 4'hF;
      4'hB: result = 4'h8;
      4'hC: result = 4'h4;
      4'hD: result = 4'h7;
      4'hE: result = 4'h1;
      default: result = 4'h2;
    endcase
    return result;
  endfunction

  // Substitute all 24 nibbles
  function automatic logic [95:0] substitute(input logic [95:0] value);
    logic [95:0] result;
    for (int j = 0; j < 24; j++) begin
      result[4*j +: 4] = sbox(value[4*j +: 4]);
    end
    return result;
  endfunction

  // Mix with rotations by 19 and 58
  function automatic logic [95:0] mix(input logic [95:0] value);
    return value ^ {value[76:0], value[95:77]} ^ {value[37:0], value[95:38]};
  endfunction

  assign round_key1 = {seed[31:0], seed[127:64]};
  assign round_key2 = {seed[63:0], seed[127:96]};

  // Run round 1
  assign whitened = key ^ seed[95:0];

  always_ff @(posedge clk) begin
    round1 <= mix(substitute(whitened)) ^ round_key1;
  end

  // Run rounds 2 and 3 and fold
  assign round2 = mix(substitute(round1)) ^ round_key2;
  assign substituted = substitute(round2);

  always_ff @(posedge clk) begin
    hash <= substituted[47:0] ^ substituted[95:48];
  end

endmodule
