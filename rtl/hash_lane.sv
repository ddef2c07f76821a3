module hash_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         key_valid,
  input  logic [191:0] key_data,
  input  logic [4:0]   key_length,
  output logic         hash_valid,
  output logic [2:0]   hash_bank,
  output logic [7:0]   hash_word,
  output logic [35:0]  hash_bits
);

  localparam int MESSAGE_BITS = 200;
  localparam int HASH_BITS = 47;
  localparam logic [63:0] POLYNOMIAL = 64'h42F0E1EBA9EA3693;

  // message bit n has degree n, so its share of the hash is x^(n+64) mod P,
  // and the taps of hash bit i are bit i of those shares
  function automatic logic [MESSAGE_BITS-1:0] hash_taps(input logic [5:0] hash_bit);
    logic [63:0] column;
    logic [MESSAGE_BITS-1:0] taps;
    column = POLYNOMIAL;
    for (int n = 0; n < MESSAGE_BITS; n++) begin
      taps[n] = column[hash_bit];
      column = {column[62:0], 1'b0} ^ (column[63] ? POLYNOMIAL : 64'd0);
    end
    return taps;
  endfunction

  // key byte 0 first, then the length byte
  logic [MESSAGE_BITS-1:0] message;

  always_comb begin
    message = '0;
    message[4:0] = key_length;
    for (int i = 0; i < 24; i++) begin
      message[8 * (24 - i) +: 8] = key_data[8 * i +: 8];
    end
  end

  // the bank, word and bits come from hash bits 3 to 46
  localparam int LOW_BIT = 3;
  localparam int HASH_WIDTH = HASH_BITS - LOW_BIT;
  localparam int NIBBLES = HASH_WIDTH / 4;
  localparam logic [63:0] SUBSTITUTION = 64'h2174_8FE3_DA09_B65C;

  // the bank: each of the eleven nibbles of hash bits 46 to 3 goes through a 4-bit substitution, and bank
  // bit b is the XOR of bit (b + i) mod 4 of substituted nibble i over all nibbles. The substitution is not
  // linear, so no fixed pattern of key bits keeps eight keys in a few banks, as an XOR of key bits would
  // for keys that rise by a fixed step
  function automatic logic [2:0] bank_of(input logic [HASH_WIDTH-1:0] hash);
    logic [2:0] bank;
    logic [3:0] substituted;
    bank = '0;
    for (int i = 0; i < NIBBLES; i++) begin
      substituted = SUBSTITUTION[4 * hash[4 * i +: 4] +: 4];
      for (int b = 0; b < 3; b++) begin
        bank[b] ^= substituted[(b + i) % 4];
      end
    end
    return bank;
  endfunction

  logic [HASH_WIDTH-1:0] hash_next;

  for (genvar i = 0; i < HASH_WIDTH; i++) begin : g_tree
    localparam logic [MESSAGE_BITS-1:0] TAPS = hash_taps(6'(i + LOW_BIT));
    assign hash_next[i] = ^(message & TAPS);
  end

  // stage 1: the hash
  logic                  stage_valid;
  logic                  stage_clk;
  logic [HASH_WIDTH-1:0] hash_value;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end
    else begin
      stage_valid <= key_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    hash_value <= hash_next;
  end

  // stage 2: bank, word and bit indices
  logic hash_clk;

  clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (stage_valid),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      hash_valid <= 1'b0;
    end
    else begin
      hash_valid <= stage_valid;
    end
  end

  always_ff @(posedge hash_clk) begin
    hash_bank <= bank_of(hash_value);
    hash_word <= hash_value[7:0];
    hash_bits <= hash_value[43:8];
  end

endmodule
