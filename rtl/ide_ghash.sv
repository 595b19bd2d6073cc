module ide_ghash import ide_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hkey_write_valid,
  output logic         hkey_write_ready,
  input  logic [6:0]   hkey_write_row,
  input  logic [63:0]  hkey_write_data,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [5:0]   load_key_index,
  input  logic         digit_valid,
  output logic         digit_ready,
  input  logic [31:0]  digit,
  input  logic [1:0]   digit_position,
  input  logic         digit_block_end,
  input  logic         digit_last,
  output logic         s_valid,
  input  logic         s_ready,
  output logic [127:0] s_value
);

  // multiply by x^shift modulo x^128 + x^7 + x^2 + x + 1, coefficient of x^0 in bit 127
  function automatic logic [127:0] times_x_power(logic [127:0] value, int shift);
    logic [127:0] result;
    result = value >> shift;
    for (int k = 0; k < shift; k++) begin
      result = result ^ ({128{value[shift - 1 - k]}} & (128'he1 << (120 - k)));
    end
    return result;
  endfunction

  logic         load_accept;
  logic         read_low;
  logic         capture_low;
  logic [5:0]   load_index;
  logic         write_grant;
  logic [63:0]  bank_data;
  logic         subkey_next_full;
  logic [127:0] subkey_next;
  logic [127:0] subkey;

  logic         digit_accept;
  logic         first_of_tlp;
  logic         block_start;
  logic         carry_clear;
  logic [127:0] carry;
  logic [127:0] partial;
  logic [127:0] power;
  logic         armed;
  logic         transfer;
  logic [31:0]  multiplier;
  logic [127:0] powers [32];
  logic [31:0]  terms [128];
  logic [127:0] product;
  logic [127:0] partial_next;
  logic         s_valid_q;
  logic [127:0] s_value_q;

  // hash-subkey bank, writes from the key expander take precedence over loads
  assign load_ready = !subkey_next_full && !read_low && !capture_low && !hkey_write_valid;
  assign load_accept = load_valid && load_ready;
  assign hkey_write_ready = !read_low;
  assign write_grant = hkey_write_valid && hkey_write_ready;

  sram_128x64 u_hkey_bank (
    .clk        (clk),
    .enable     (load_accept || read_low || write_grant),
    .write      (write_grant),
    .address    (write_grant ? hkey_write_row : (read_low ? {load_index, 1'b1} : {load_key_index, 1'b0})),
    .write_data (hkey_write_data),
    .read_data  (bank_data)
  );

  // next H, two rows after a load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_low <= 1'b0;
      capture_low <= 1'b0;
      subkey_next_full <= 1'b0;
    end else begin
      read_low <= load_accept;
      capture_low <= read_low;
      if (capture_low) begin
        subkey_next_full <= 1'b1;
      end else if (transfer) begin
        subkey_next_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_accept) begin
      load_index <= load_key_index;
    end
    if (read_low) begin
      subkey_next[127:64] <= bank_data;
    end
    if (capture_low) begin
      subkey_next[63:0] <= bank_data;
    end
  end

  // digit handshake, a TLP starts once its H is in place
  assign digit_ready = (!first_of_tlp || armed) && !(s_valid_q && digit_last);
  assign digit_accept = digit_valid && digit_ready;

  // next H moves in with the last digit of a TLP, or later when it arrives late
  assign transfer = subkey_next_full && ((digit_accept && digit_last) || (first_of_tlp && !armed));

  // the previous block's sum is shifted out a word per digit, so no position select or
  // first-block mask sits in the loop. It is cleared while a TLP waits for H and with its last digit.
  assign carry_clear = (first_of_tlp && !armed) || (digit_accept && digit_last);
  assign multiplier = digit ^ carry[127:96];

  // digit times H x^(32 position), reduced as it goes
  for (genvar j = 0; j < 32; j++) begin : g_power
    assign powers[j] = times_x_power(power, j);
  end

  for (genvar i = 0; i < 128; i++) begin : g_term
    for (genvar j = 0; j < 32; j++) begin : g_digit_bit
      assign terms[i][j] = powers[j][i] & multiplier[31 - j];
    end
    assign product[i] = ^terms[i];
  end

  assign partial_next = (partial & {128{!block_start}}) ^ product;

  // accumulator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_of_tlp <= 1'b1;
      block_start <= 1'b1;
      armed <= 1'b0;
    end else begin
      if (transfer) begin
        armed <= 1'b1;
      end else if (digit_accept && digit_last) begin
        armed <= 1'b0;
      end
      if (digit_accept) begin
        first_of_tlp <= digit_last;
        block_start <= digit_block_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      subkey <= subkey_next;
      power <= subkey_next;
    end else if (digit_accept) begin
      power <= digit_block_end ? subkey : times_x_power(power, 32);
    end
    if (digit_accept) begin
      partial <= partial_next;
    end
    if (carry_clear) begin
      carry <= '0;
    end else if (digit_accept) begin
      carry <= digit_block_end ? partial_next : {carry[95:0], 32'h0000_0000};
    end
  end

  // result S, held until taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid_q <= 1'b0;
    end else if (digit_accept && digit_last) begin
      s_valid_q <= 1'b1;
    end else if (s_ready) begin
      s_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (digit_accept && digit_last) begin
      s_value_q <= partial_next;
    end
  end

  assign s_valid = s_valid_q;
  assign s_value = s_value_q;

endmodule
