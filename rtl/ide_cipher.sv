module ide_cipher import ide_pkg::*; #(
  parameter int PAYLOAD_DEPTH = 32,
  parameter int KEYSTREAM_DEPTH = 8,
  parameter int EGRESS_DEPTH = 8
) (
  input  logic                           clk_payload,
  input  logic                           clk_cipher,
  input  logic                           rst_n,

  input  logic [1:0]                     pay_write,
  input  logic [31:0]                    pay_data0,
  input  logic [31:0]                    pay_data1,
  input  logic                           pay_first,
  input  logic [1:0]                     pay_last,
  output logic [$clog2(PAYLOAD_DEPTH):0] pay_level,
  input  logic                           load_push,
  input  logic [5:0]                     load_index,
  output logic                           load_space,

  input  logic                           ring_out_valid,
  input  logic [127:0]                   ring_out_block,
  input  logic [RING_TAG_WIDTH-1:0]      ring_out_tag,
  output logic                           credit_return,

  output logic                           load_valid,
  input  logic                           load_ready,
  output logic [5:0]                     load_key_index,
  output logic                           digit_valid,
  input  logic                           digit_ready,
  output logic [31:0]                    digit,
  output logic [1:0]                     digit_position,
  output logic                           digit_block_end,
  output logic                           digit_last,

  input  logic                           egress_pop,
  output logic                           egress_valid,
  output logic                           egress_first,
  output logic                           egress_last,
  output logic [31:0]                    egress_data,
  output logic                           ej0_valid,
  output logic [95:0]                    ej0,
  input  logic                           ej0_taken,

  output logic                           payload_active,
  output logic                           cipher_active
);

  localparam int PAYLOAD_WIDTH = $clog2(PAYLOAD_DEPTH);
  localparam int KEYSTREAM_WIDTH = $clog2(KEYSTREAM_DEPTH);
  localparam int EGRESS_WIDTH = $clog2(EGRESS_DEPTH);
  localparam int LOAD_DEPTH = 8;

  typedef enum logic [2:0] {
    ST_PREFIX,
    ST_HEADER,
    ST_PAYLOAD,
    ST_PAD,
    ST_LENGTH
  } state_t;

  // payload FIFO, up to two writes per cycle
  logic [33:0]              pay_memory [PAYLOAD_DEPTH];
  logic [PAYLOAD_WIDTH-1:0] pay_write_pointer;
  logic [PAYLOAD_WIDTH-1:0] pay_read_pointer;
  logic [PAYLOAD_WIDTH:0]   pay_count;
  logic                     pay_pop;
  logic                     head_valid;
  logic                     head_first;
  logic                     head_last;
  logic [31:0]              head_data;

  assign pay_level = pay_count;
  assign head_valid = pay_count != '0;
  assign {head_first, head_last, head_data} = pay_memory[pay_read_pointer];

  always_ff @(posedge clk_payload) begin
    if (!rst_n) begin
      pay_write_pointer <= '0;
      pay_read_pointer <= '0;
      pay_count <= '0;
    end else begin
      pay_write_pointer <= pay_write_pointer + PAYLOAD_WIDTH'(pay_write[0]) + PAYLOAD_WIDTH'(pay_write[1]);
      pay_read_pointer <= pay_read_pointer + PAYLOAD_WIDTH'(pay_pop);
      pay_count <= pay_count + (PAYLOAD_WIDTH + 1)'(pay_write[0]) + (PAYLOAD_WIDTH + 1)'(pay_write[1]) - (PAYLOAD_WIDTH + 1)'(pay_pop);
    end
  end

  always_ff @(posedge clk_payload) begin
    if (pay_write[0]) begin
      pay_memory[pay_write_pointer] <= {pay_first, pay_last[0], pay_data0};
    end
    if (pay_write[1]) begin
      pay_memory[pay_write_pointer + PAYLOAD_WIDTH'(1)] <= {1'b0, pay_last[1], pay_data1};
    end
  end

  // key indexes of issued TLPs for the hash-subkey loads
  logic [5:0] load_memory [LOAD_DEPTH];
  logic [2:0] load_write_pointer;
  logic [2:0] load_read_pointer;
  logic [3:0] load_count;
  logic       load_pop;

  assign load_valid = load_count != 4'd0;
  assign load_key_index = load_memory[load_read_pointer];
  assign load_pop = load_valid && load_ready;
  assign load_space = load_count <= 4'(LOAD_DEPTH - 2);

  always_ff @(posedge clk_payload) begin
    if (!rst_n) begin
      load_write_pointer <= '0;
      load_read_pointer <= '0;
      load_count <= '0;
    end else begin
      load_write_pointer <= load_write_pointer + 3'(load_push);
      load_read_pointer <= load_read_pointer + 3'(load_pop);
      load_count <= load_count + 4'(load_push) - 4'(load_pop);
    end
  end

  always_ff @(posedge clk_payload) begin
    if (load_push) begin
      load_memory[load_write_pointer] <= load_index;
    end
  end

  // keystream FIFO, data blocks of a TLP then its E(K, J0)
  logic [128:0]               keystream_memory [KEYSTREAM_DEPTH];
  logic [KEYSTREAM_WIDTH-1:0] keystream_write_pointer;
  logic [KEYSTREAM_WIDTH-1:0] keystream_read_pointer;
  logic [KEYSTREAM_WIDTH:0]   keystream_count;
  logic                       keystream_push;
  logic                       keystream_pop;
  logic                       keystream_valid;
  logic                       keystream_j0;
  logic [127:0]               keystream_block;

  assign keystream_push = ring_out_valid && ring_out_tag[15:14] != TAG_KIND_HASH_SUBKEY;
  assign keystream_valid = keystream_count != '0;
  assign {keystream_j0, keystream_block} = keystream_memory[keystream_read_pointer];

  always_ff @(posedge clk_cipher) begin
    if (!rst_n) begin
      keystream_write_pointer <= '0;
      keystream_read_pointer <= '0;
      keystream_count <= '0;
    end else begin
      keystream_write_pointer <= keystream_write_pointer + KEYSTREAM_WIDTH'(keystream_push);
      keystream_read_pointer <= keystream_read_pointer + KEYSTREAM_WIDTH'(keystream_pop);
      keystream_count <= keystream_count + (KEYSTREAM_WIDTH + 1)'(keystream_push) - (KEYSTREAM_WIDTH + 1)'(keystream_pop);
    end
  end

  always_ff @(posedge clk_cipher) begin
    if (keystream_push) begin
      keystream_memory[keystream_write_pointer] <= {ring_out_tag[15:14] == TAG_KIND_J0, ring_out_block};
    end
  end

  // egress FIFO
  logic [33:0]             egress_memory [EGRESS_DEPTH];
  logic [EGRESS_WIDTH-1:0] egress_write_pointer;
  logic [EGRESS_WIDTH-1:0] egress_read_pointer;
  logic [EGRESS_WIDTH:0]   egress_count;
  logic                    egress_push;
  logic                    egress_space;
  logic [33:0]             egress_word;

  assign egress_space = egress_count != (EGRESS_WIDTH + 1)'(EGRESS_DEPTH);
  assign egress_valid = egress_count != '0;
  assign {egress_first, egress_last, egress_data} = egress_memory[egress_read_pointer];

  always_ff @(posedge clk_cipher) begin
    if (!rst_n) begin
      egress_write_pointer <= '0;
      egress_read_pointer <= '0;
      egress_count <= '0;
    end else begin
      egress_write_pointer <= egress_write_pointer + EGRESS_WIDTH'(egress_push);
      egress_read_pointer <= egress_read_pointer + EGRESS_WIDTH'(egress_pop);
      egress_count <= egress_count + (EGRESS_WIDTH + 1)'(egress_push) - (EGRESS_WIDTH + 1)'(egress_pop);
    end
  end

  always_ff @(posedge clk_cipher) begin
    if (egress_push) begin
      egress_memory[egress_write_pointer] <= egress_word;
    end
  end

  // tlp sequencing, header and ciphertext to GHASH and the egress, pad and lengths to GHASH alone
  // a TLP without payload can end before its E(K, J0) leaves the ring, so the J0 blocks still due are counted
  state_t      state;
  logic [1:0]  header_index;
  logic        hdr4;
  logic        hdr4_now;
  logic [7:0]  payload_count;
  logic [1:0]  position;
  logic        prefix_moved;
  logic [2:0]  j0_due;
  logic        j0_room;
  logic        digit_free;
  logic        move_prefix;
  logic        header_step;
  logic        payload_step;
  logic        pad_step;
  logic        length_step;
  logic        j0_take;
  logic        header_end;
  logic [31:0] key_word;
  logic [31:0] cipher_word;
  logic [31:0] length_word;
  logic        digit_load;
  logic [31:0] digit_next;
  logic [1:0]  position_next;
  logic        block_end_next;

  assign digit_free = !digit_valid || digit_ready;
  assign move_prefix = head_valid && head_first && egress_space && (state == ST_PREFIX || ((state == ST_PAD || state == ST_LENGTH) && !prefix_moved));
  assign j0_room = j0_due != 3'd7;
  assign header_step = state == ST_HEADER && head_valid && digit_free && egress_space && j0_room;
  assign payload_step = state == ST_PAYLOAD && head_valid && keystream_valid && j0_due == 3'd0 && digit_free && egress_space;
  assign pad_step = state == ST_PAD && digit_free;
  assign length_step = state == ST_LENGTH && digit_free;
  assign j0_take = j0_due != 3'd0 && keystream_valid && keystream_j0 && !ej0_valid;

  assign hdr4_now = header_index == 2'd0 ? head_data[29] : hdr4;
  assign header_end = header_index == 2'd3 || (header_index == 2'd2 && !hdr4_now);
  assign key_word = keystream_block[127 - 32 * payload_count[1:0] -: 32];
  assign cipher_word = head_data ^ key_word;
  assign length_word = position == 2'd1 ? (hdr4 ? 32'd128 : 32'd96) : (position == 2'd3 ? {19'd0, payload_count, 5'd0} : 32'd0);

  assign pay_pop = move_prefix || header_step || payload_step;
  assign keystream_pop = (payload_step && (payload_count[1:0] == 2'd3 || head_last)) || j0_take;
  assign credit_return = keystream_pop;
  assign egress_push = pay_pop;
  assign egress_word = {move_prefix, head_last && !move_prefix, payload_step ? cipher_word : head_data};

  always_comb begin
    digit_load = header_step || payload_step || pad_step || length_step;
    digit_next = 32'd0;
    position_next = position;
    block_end_next = position == 2'd3;
    if (header_step) begin
      digit_next = head_data;
      position_next = header_index;
      block_end_next = header_end;
    end else if (payload_step) begin
      digit_next = cipher_word;
      position_next = payload_count[1:0];
      block_end_next = payload_count[1:0] == 2'd3;
    end else if (length_step) begin
      digit_next = length_word;
    end
  end

  always_ff @(posedge clk_cipher) begin
    if (!rst_n) begin
      state <= ST_PREFIX;
      prefix_moved <= 1'b0;
      j0_due <= '0;
      digit_valid <= 1'b0;
    end else begin
      j0_due <= j0_due + 3'((header_step || payload_step) && head_last) - 3'(j0_take);
      if (digit_load) begin
        digit_valid <= 1'b1;
      end else if (digit_ready) begin
        digit_valid <= 1'b0;
      end
      unique case (state)
        ST_PREFIX: begin
          if (move_prefix) begin
            state <= ST_HEADER;
          end
        end
        ST_HEADER: begin
          if (header_step && head_last) begin
            state <= ST_LENGTH;
          end else if (header_step && header_end) begin
            state <= ST_PAYLOAD;
          end
        end
        ST_PAYLOAD: begin
          if (payload_step && head_last) begin
            state <= payload_count[1:0] == 2'd3 ? ST_LENGTH : ST_PAD;
          end
        end
        ST_PAD: begin
          if (move_prefix) begin
            prefix_moved <= 1'b1;
          end
          if (pad_step && position == 2'd3) begin
            state <= ST_LENGTH;
          end
        end
        ST_LENGTH: begin
          if (move_prefix) begin
            prefix_moved <= 1'b1;
          end
          if (length_step && position == 2'd3) begin
            state <= prefix_moved || move_prefix ? ST_HEADER : ST_PREFIX;
            prefix_moved <= 1'b0;
          end
        end
        default: begin
          state <= ST_PREFIX;
        end
      endcase
    end
  end

  always_ff @(posedge clk_cipher) begin
    if (digit_load) begin
      digit <= digit_next;
      digit_position <= position_next;
      digit_block_end <= block_end_next;
      digit_last <= length_step && position == 2'd3;
    end
    if (move_prefix && state == ST_PREFIX || length_step && position == 2'd3) begin
      header_index <= 2'd0;
      payload_count <= 8'd0;
    end
    if (header_step) begin
      header_index <= header_index + 2'd1;
      if (header_index == 2'd0) begin
        hdr4 <= head_data[29];
      end
    end
    if (payload_step) begin
      payload_count <= payload_count + 8'd1;
    end
    if (payload_step && head_last) begin
      position <= payload_count[1:0] + 2'd1;
    end else if (header_step && head_last) begin
      position <= 2'd0;
    end else if (pad_step || length_step) begin
      position <= position + 2'd1;
    end
  end

  // E(K, J0) for the MAC
  always_ff @(posedge clk_cipher) begin
    if (!rst_n) begin
      ej0_valid <= 1'b0;
    end else if (j0_take) begin
      ej0_valid <= 1'b1;
    end else if (ej0_taken) begin
      ej0_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_cipher) begin
    if (j0_take) begin
      ej0 <= keystream_block[127:32];
    end
  end

  assign payload_active = pay_count != '0 || load_count != 4'd0;
  assign cipher_active = state != ST_PREFIX || head_valid || keystream_valid || digit_valid || ej0_valid || j0_due != 3'd0 || egress_valid;

endmodule
