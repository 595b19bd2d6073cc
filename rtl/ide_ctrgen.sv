module ide_ctrgen import ide_pkg::*; #(
  parameter int KEYSTREAM_DEPTH = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      desc_push,
  input  logic [95:0]               desc_iv,
  input  logic [5:0]                desc_index,
  input  logic                      token_data,
  input  logic                      token_j0,
  output logic                      desc_space,
  output logic                      token_space,
  input  logic                      credit_return,

  output logic                      data_inject_valid,
  input  logic                      data_inject_ready,
  output logic [127:0]              data_inject_block,
  output logic [5:0]                data_inject_index,
  output logic [RING_TAG_WIDTH-1:0] data_inject_tag
);

  localparam int TOKEN_DEPTH = 16;
  localparam int CREDIT_WIDTH = $clog2(KEYSTREAM_DEPTH) + 1;

  // descriptors of issued TLPs
  logic [101:0] desc_memory [2];
  logic         desc_write;
  logic         desc_read;
  logic [1:0]   desc_count;
  logic [95:0]  iv;
  logic [5:0]   key_index;

  // one token per data block, then one for J0
  logic         token_memory [TOKEN_DEPTH];
  logic [3:0]   token_write;
  logic [3:0]   token_read;
  logic [4:0]   token_count;
  logic [1:0]   token_push;
  logic         token_j0_head;

  logic [5:0]   counter;
  logic [CREDIT_WIDTH-1:0] credits;
  logic         accept;
  logic         tlp_end;

  assign {iv, key_index} = desc_memory[desc_read];
  assign token_j0_head = token_memory[token_read];
  assign token_push = 2'(token_data) + 2'(token_j0);
  assign desc_space = desc_count != 2'd2;
  assign token_space = token_count <= 5'(TOKEN_DEPTH - 4);

  assign data_inject_valid = desc_count != 2'd0 && token_count != 5'd0 && credits != '0;
  assign data_inject_block = {iv, 26'd0, token_j0_head ? 6'd1 : counter};
  assign data_inject_index = key_index;
  assign data_inject_tag = {token_j0_head ? TAG_KIND_J0 : TAG_KIND_DATA, 14'd0};
  assign accept = data_inject_valid && data_inject_ready;
  assign tlp_end = accept && token_j0_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_write <= 1'b0;
      desc_read <= 1'b0;
      desc_count <= '0;
      token_write <= '0;
      token_read <= '0;
      token_count <= '0;
      counter <= 6'd2;
      credits <= CREDIT_WIDTH'(KEYSTREAM_DEPTH);
    end else begin
      desc_write <= desc_write ^ desc_push;
      desc_read <= desc_read ^ tlp_end;
      desc_count <= desc_count + 2'(desc_push) - 2'(tlp_end);
      token_write <= token_write + 4'(token_push);
      token_read <= token_read + 4'(accept);
      token_count <= token_count + 5'(token_push) - 5'(accept);
      credits <= credits - CREDIT_WIDTH'(accept) + CREDIT_WIDTH'(credit_return);
      if (tlp_end) begin
        counter <= 6'd2;
      end else if (accept) begin
        counter <= counter + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (desc_push) begin
      desc_memory[desc_write] <= {desc_iv, desc_index};
    end
    if (token_data) begin
      token_memory[token_write] <= 1'b0;
    end
    if (token_j0) begin
      token_memory[token_write + 4'(token_data)] <= 1'b1;
    end
  end

endmodule
