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

  // four parts of each tree in stage 1, joined in stage 2
  localparam int PARTS = 4;
  localparam int PART_BITS = (MESSAGE_BITS + PARTS - 1) / PARTS;

  function automatic logic [MESSAGE_BITS-1:0] part_taps(input logic [5:0] hash_bit, input logic [1:0] part);
    logic [MESSAGE_BITS-1:0] taps;
    taps = hash_taps(hash_bit);
    for (int n = 0; n < MESSAGE_BITS; n++) begin
      if (n / PART_BITS != int'(part)) taps[n] = 1'b0;
    end
    return taps;
  endfunction

  // the bank: bit i is bit i of the hash of the message with bits 0 to 2 of every key byte cleared (h'),
  // XOR bit i of every key byte, so that eight keys that differ only in the three low bits of any one byte
  // take eight banks. Both terms are XORs of message bits, so each bank bit is one tree with these taps
  function automatic logic [MESSAGE_BITS-1:0] bank_taps(input logic [5:0] hash_bit, input logic [1:0] part);
    logic [MESSAGE_BITS-1:0] taps;
    taps = part_taps(hash_bit, part);
    for (int n = 8; n < MESSAGE_BITS; n++) begin
      if (n % 8 < 3) taps[n] = (n % 8 == int'(hash_bit)) && (n / PART_BITS == int'(part));
    end
    return taps;
  endfunction

  logic [PARTS-1:0][HASH_BITS-1:0] part_next;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    for (genvar i = 0; i < HASH_BITS; i++) begin : g_tree
      localparam logic [MESSAGE_BITS-1:0] TAPS = (i < 3) ? bank_taps(6'(i), 2'(p)) : part_taps(6'(i), 2'(p));
      assign part_next[p][i] = ^(message & TAPS);
    end
  end

  // stage 1: partial sums
  logic                            stage_valid;
  logic                            stage_clk;
  logic [PARTS-1:0][HASH_BITS-1:0] part_sum;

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
    part_sum <= part_next;
  end

  // stage 2: bank, word and bit indices
  logic                 hash_clk;
  logic [HASH_BITS-1:0] hash_value;

  assign hash_value = part_sum[0] ^ part_sum[1] ^ part_sum[2] ^ part_sum[3];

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
    hash_bank <= hash_value[2:0];
    hash_word <= hash_value[10:3];
    hash_bits <= hash_value[46:11];
  end

endmodule
