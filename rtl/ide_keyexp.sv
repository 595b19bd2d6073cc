module ide_keyexp import ide_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  input  logic [255:0]              key,
  input  logic [5:0]                key_index,
  output logic                      busy,
  output logic                      done,
  output logic                      bank_write_valid,
  input  logic                      bank_write_ready,
  output logic [2:0]                bank_write_unit,
  output logic [7:0]                bank_write_row,
  output logic [127:0]              bank_write_data,
  output logic                      key_inject_valid,
  input  logic                      key_inject_ready,
  output logic [127:0]              key_inject_block,
  output logic [5:0]                key_inject_index,
  output logic [RING_TAG_WIDTH-1:0] key_inject_tag,
  input  logic                      ring_out_valid,
  input  logic [127:0]              ring_out_block,
  input  logic [RING_TAG_WIDTH-1:0] ring_out_tag,
  output logic                      hkey_write_valid,
  input  logic                      hkey_write_ready,
  output logic [6:0]                hkey_write_row,
  output logic [63:0]               hkey_write_data
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_KEYS,
    INJECT,
    WAIT_SUBKEY,
    WRITE_SUBKEY_HIGH,
    WRITE_SUBKEY_LOW
  } phase_t;

  phase_t        phase;
  logic [3:0]    round;
  logic [5:0]    index;
  logic          done_q;
  logic [255:0]  window;
  logic [31:0]   last_word;
  logic [31:0]   rotated;
  logic [31:0]   substituted;
  logic [31:0]   temp;
  logic [127:0]  next_key;
  logic [RING_TAG_WIDTH-1:0] subkey_tag;
  logic          subkey_arrives;

  // round keys r and r+1 sit in the window, key r+2 is built from them
  assign last_word = window[31:0];
  assign rotated = round[0] ? last_word : {last_word[23:0], last_word[31:24]};

  for (genvar i = 0; i < 4; i++) begin : g_sbox
    aes_sbox u_sbox (
      .in_byte  (rotated[31 - 8 * i -: 8]),
      .out_byte (substituted[31 - 8 * i -: 8])
    );
  end

  assign temp = round[0] ? substituted : substituted ^ {8'h01 << round[3:1], 24'h000000};
  assign next_key[127:96] = window[255:224] ^ temp;
  assign next_key[95:64] = window[223:192] ^ next_key[127:96];
  assign next_key[63:32] = window[191:160] ^ next_key[95:64];
  assign next_key[31:0] = window[159:128] ^ next_key[63:32];

  // H comes back from the ring under its own tag
  assign subkey_tag = {TAG_KIND_HASH_SUBKEY, 8'h00, index};
  assign subkey_arrives = ring_out_valid && ring_out_tag == subkey_tag;

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      done_q <= 1'b0;
    end else begin
      done_q <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= WRITE_KEYS;
          end
        end
        WRITE_KEYS: begin
          if (bank_write_ready && round == 4'd14) begin
            phase <= INJECT;
          end
        end
        INJECT: begin
          if (key_inject_ready) begin
            phase <= WAIT_SUBKEY;
          end
        end
        WAIT_SUBKEY: begin
          if (subkey_arrives) begin
            phase <= WRITE_SUBKEY_HIGH;
          end
        end
        WRITE_SUBKEY_HIGH: begin
          if (hkey_write_ready) begin
            phase <= WRITE_SUBKEY_LOW;
          end
        end
        WRITE_SUBKEY_LOW: begin
          if (hkey_write_ready) begin
            phase <= IDLE;
            done_q <= 1'b1;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      window <= key;
      index <= key_index;
      round <= 4'd0;
    end
    if (phase == WRITE_KEYS && bank_write_ready) begin
      window <= {window[127:0], next_key};
      round <= round + 4'd1;
    end
    if (phase == WAIT_SUBKEY && subkey_arrives) begin
      window[255:128] <= ring_out_block;
    end
  end

  assign busy = phase != IDLE;
  assign done = done_q;

  // round key writes
  assign bank_write_valid = phase == WRITE_KEYS;
  assign bank_write_unit = 3'(bank_unit(int'(round)));
  assign bank_write_row = bank_row(index, int'(round));
  assign bank_write_data = window[255:128];

  // zero block for H = E(K, 0)
  assign key_inject_valid = phase == INJECT;
  assign key_inject_block = '0;
  assign key_inject_index = index;
  assign key_inject_tag = subkey_tag;

  // H into the hash-subkey bank, high half first
  assign hkey_write_valid = phase == WRITE_SUBKEY_HIGH || phase == WRITE_SUBKEY_LOW;
  assign hkey_write_row = {index, phase == WRITE_SUBKEY_LOW};
  assign hkey_write_data = phase == WRITE_SUBKEY_LOW ? window[191:128] : window[255:192];

endmodule
