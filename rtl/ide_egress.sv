module ide_egress (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         egress_valid,
  input  logic         egress_first,
  input  logic         egress_last,
  input  logic [31:0]  egress_data,
  output logic         egress_pop,

  input  logic         s_valid,
  input  logic [127:0] s_value,
  output logic         s_ready,
  input  logic         ej0_valid,
  input  logic [95:0]  ej0,
  output logic         ej0_taken,
  input  logic         load_accepted,
  output logic         ghash_active,

  output logic         dl_valid,
  output logic         dl_sop,
  output logic         dl_eop,
  output logic [31:0]  dl_data,
  input  logic         dl_ready,

  output logic         complete_valid,
  output logic [5:0]   complete_index
);

  typedef enum logic [1:0] {
    ST_WORDS,
    ST_MAC0,
    ST_MAC1,
    ST_MAC2
  } state_t;

  state_t      state;
  logic        advance;
  logic        word_load;
  logic        mac_ready;
  logic [95:0] mac;
  logic [4:0]  substream;
  logic [3:0]  ghash_count;
  logic [5:0]  index;

  assign advance = !dl_valid || dl_ready;
  assign word_load = state == ST_WORDS && advance && egress_valid;
  assign mac_ready = s_valid && ej0_valid;
  assign mac = s_value[127:32] ^ ej0;
  assign egress_pop = word_load;
  assign s_ready = state == ST_MAC2 && advance;
  assign ej0_taken = s_ready;
  assign substream = {egress_data[10:8], 1'b0} + {2'b00, egress_data[10:8]} + {3'b000, egress_data[17:16]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_WORDS;
      dl_valid <= 1'b0;
    end else begin
      unique case (state)
        ST_WORDS: begin
          if (word_load && egress_last) begin
            state <= ST_MAC0;
          end
          if (advance) begin
            dl_valid <= egress_valid;
          end
        end
        ST_MAC0: begin
          if (advance && mac_ready) begin
            state <= ST_MAC1;
          end
          if (advance) begin
            dl_valid <= mac_ready;
          end
        end
        ST_MAC1: begin
          if (advance) begin
            state <= ST_MAC2;
          end
        end
        ST_MAC2: begin
          if (advance) begin
            state <= ST_WORDS;
          end
        end
        default: begin
          state <= ST_WORDS;
        end
      endcase
    end
  end

  // frame flags are control outputs, so they clear with the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dl_sop <= 1'b0;
      dl_eop <= 1'b0;
    end else if (advance) begin
      dl_sop <= state == ST_WORDS && egress_valid && egress_first;
      dl_eop <= state == ST_MAC2;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      unique case (state)
        ST_WORDS: begin
          dl_data <= egress_data;
        end
        ST_MAC0: begin
          dl_data <= mac[95:64];
        end
        ST_MAC1: begin
          dl_data <= mac[63:32];
        end
        default: begin
          dl_data <= mac[31:0];
        end
      endcase
    end
    if (word_load && egress_first) begin
      index <= {substream, egress_data[22]};
    end
  end

  // the in-flight count drops one cycle after the MAC is accepted, which keeps dl_ready off the count logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= dl_valid && dl_ready && dl_eop;
    end
  end

  always_ff @(posedge clk) begin
    complete_index <= index;
  end

  // TLPs whose hash subkey is loaded and whose S is not yet taken keep the GHASH clock running
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ghash_count <= '0;
    end else begin
      ghash_count <= ghash_count + 4'(load_accepted) - 4'(s_ready);
    end
  end

  assign ghash_active = ghash_count != 4'd0;

endmodule
