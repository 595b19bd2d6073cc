package ide_pkg;

  parameter int ROUND_UNITS = 4;

  localparam int SUBSTREAMS = 24;
  localparam int KEY_INDEXES = 48;
  localparam int RING_TAG_WIDTH = 16;

  // aes-256 rounds, round 0 is AddRoundKey alone
  localparam int AES_ROUNDS = 15;
  localparam int ROWS_PER_KEY = (AES_ROUNDS + ROUND_UNITS - 1) / ROUND_UNITS;

  // accept cycle to out_valid: two staging cycles, then rounds 0 to 14 one per cycle
  localparam int AES_LATENCY = 2 + AES_ROUNDS;

  // tag kinds in tag[15:14]
  localparam logic [1:0] TAG_KIND_DATA = 2'b00;
  localparam logic [1:0] TAG_KIND_J0 = 2'b01;
  localparam logic [1:0] TAG_KIND_HASH_SUBKEY = 2'b10;

  function automatic int bank_unit(int round);
    return round % ROUND_UNITS;
  endfunction

  function automatic logic [7:0] bank_row(logic [5:0] key_index, int round);
    return 8'(int'(key_index) * ROWS_PER_KEY + round / ROUND_UNITS);
  endfunction

endpackage
