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

  // the bank trees hash the message with the low three bits of the last key
  // byte cleared, and stage 2 adds those bits back, so eight keys that differ
  // only there take eight banks
  logic [7:0]              length_low;
  logic [3:0]              length_high;
  logic [23:0]             last_byte;
  logic [MESSAGE_BITS-1:0] bank_message;
  logic [2:0]              last_bits_next;

  // length decode, in two groups
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      length_low[i] = key_length[2:0] == 3'(i);
    end
    for (int i = 0; i < 4; i++) begin
      length_high[i] = key_length[4:3] == 2'(i);
    end
  end

  always_comb begin
    bank_message = message;
    last_bits_next = '0;
    for (int i = 0; i < 24; i++) begin
      last_byte[i] = length_low[(i + 1) % 8] & length_high[(i + 1) / 8];
      bank_message[8 * (24 - i) +: 3] = message[8 * (24 - i) +: 3] & ~{3{last_byte[i]}};
      last_bits_next |= last_byte[i] ? key_data[8 * i +: 3] : 3'b0;
    end
  end

  logic [PARTS-1:0][HASH_BITS-1:0] part_next;

  for (genvar p = 0; p < PARTS; p++) begin : g_part
    for (genvar i = 0; i < HASH_BITS; i++) begin : g_tree
      localparam logic [MESSAGE_BITS-1:0] TAPS = part_taps(6'(i), 2'(p));
      if (i < 3) begin : g_bank
        assign part_next[p][i] = ^(bank_message & TAPS);
      end
      else begin : g_field
        assign part_next[p][i] = ^(message & TAPS);
      end
    end
  end

  // stage 1: partial sums
  logic                            stage_valid;
  logic                            stage_clk;
  logic [PARTS-1:0][HASH_BITS-1:0] part_sum;
  logic [2:0]                      last_bits;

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
    last_bits <= last_bits_next;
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
    hash_bank <= hash_value[2:0] ^ last_bits;
    hash_word <= hash_value[10:3];
    hash_bits <= hash_value[46:11];
  end

endmodule
