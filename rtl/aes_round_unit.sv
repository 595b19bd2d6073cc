module aes_round_unit (
  input  logic         clk,
  input  logic [127:0] state_in,
  input  logic [127:0] round_key_in,
  input  logic         final_round,
  input  logic         inject,
  input  logic [127:0] inject_block,
  output logic [127:0] state,
  output logic [127:0] state_out
);

  logic [127:0] round_key;
  logic [127:0] substituted;
  logic [127:0] shifted;
  logic         keep_state;
  logic         mix_enable;
  logic [127:0] key_term;

  // state and round key registers
  always_ff @(posedge clk) begin
    state <= state_in;
    round_key <= round_key_in;
  end

  // SubBytes, byte 0 in [127:120]
  for (genvar i = 0; i < 16; i++) begin : g_sbox
    aes_sbox u_sbox (
      .in_byte  (state[127 - 8 * i -: 8]),
      .out_byte (substituted[127 - 8 * i -: 8])
    );
  end

  // ShiftRows, row r of column c moves to column c - r
  for (genvar c = 0; c < 4; c++) begin : g_shift_column
    for (genvar r = 0; r < 4; r++) begin : g_shift_row
      assign shifted[127 - 8 * (4 * c + r) -: 8] = substituted[127 - 8 * (4 * ((c + r) % 4) + r) -: 8];
    end
  end

  // MixColumns as s ^ xtime(s ^ s_next) ^ column sum
  // final-round and inject selects are masks inside the AddRoundKey xor, not muxes behind it,
  // which keeps two gate levels off the round path
  assign keep_state = ~inject;
  assign mix_enable = ~(final_round | inject);
  assign key_term = round_key ^ (inject_block & {128{inject}});

  for (genvar c = 0; c < 4; c++) begin : g_mix_column
    logic [7:0] column_sum;
    assign column_sum = shifted[127 - 32 * c -: 8] ^ shifted[119 - 32 * c -: 8] ^ shifted[111 - 32 * c -: 8] ^ shifted[103 - 32 * c -: 8];
    for (genvar r = 0; r < 4; r++) begin : g_mix_row
      logic [7:0] pair;
      logic [7:0] doubled;
      logic [7:0] mix_term;
      logic [7:0] state_term;
      assign pair = shifted[127 - 8 * (4 * c + r) -: 8] ^ shifted[127 - 8 * (4 * c + (r + 1) % 4) -: 8];
      assign doubled = {pair[6:0], 1'b0} ^ (pair[7] ? 8'h1b : 8'h00);
      assign mix_term = (doubled ^ column_sum) & {8{mix_enable}};
      assign state_term = shifted[127 - 8 * (4 * c + r) -: 8] & {8{keep_state}};
      assign state_out[127 - 8 * (4 * c + r) -: 8] = state_term ^ mix_term ^ key_term[127 - 8 * (4 * c + r) -: 8];
    end
  end

endmodule
