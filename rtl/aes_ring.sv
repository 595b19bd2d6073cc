module aes_ring import ide_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      key_inject_valid,
  output logic                      key_inject_ready,
  input  logic [127:0]              key_inject_block,
  input  logic [5:0]                key_inject_index,
  input  logic [RING_TAG_WIDTH-1:0] key_inject_tag,
  input  logic                      data_inject_valid,
  output logic                      data_inject_ready,
  input  logic [127:0]              data_inject_block,
  input  logic [5:0]                data_inject_index,
  input  logic [RING_TAG_WIDTH-1:0] data_inject_tag,
  output logic                      out_valid,
  output logic [127:0]              out_block,
  output logic [RING_TAG_WIDTH-1:0] out_tag,
  input  logic                      bank_write_valid,
  output logic                      bank_write_ready,
  input  logic [2:0]                bank_write_unit,
  input  logic [7:0]                bank_write_row,
  input  logic [127:0]              bank_write_data,
  output logic                      busy
);

  localparam int UNITS = ROUND_UNITS;
  localparam int EXIT_UNIT = (AES_ROUNDS - 1) % UNITS;
  localparam int OUTPUT_UNIT = AES_ROUNDS % UNITS;

  // slot tags, indexed by the unit the slot is in
  logic [UNITS-1:0]          slot_valid;
  logic [3:0]                slot_round [UNITS];
  logic [7:0]                slot_row [UNITS];
  logic [RING_TAG_WIDTH-1:0] slot_tag [UNITS];

  logic                      slot_free;
  logic                      key_request;
  logic                      key_accept;
  logic                      data_accept;
  logic                      accept;
  logic [127:0]              accept_block;
  logic [7:0]                accept_row;
  logic [RING_TAG_WIDTH-1:0] accept_tag;

  logic                      stage1_valid;
  logic [127:0]              stage1_block;
  logic [7:0]                stage1_row;
  logic [RING_TAG_WIDTH-1:0] stage1_tag;
  logic                      stage2_valid;
  logic [127:0]              stage2_block;

  logic                      exit_final;
  logic                      out_valid_q;
  logic [RING_TAG_WIDTH-1:0] out_tag_q;

  logic [UNITS-1:0]          read_for_slot;
  logic [UNITS-1:0]          read_enable;
  logic [7:0]                read_row [UNITS];
  logic [7:0]                bank_blocked;
  logic [UNITS-1:0]          write_grant;
  logic [127:0]              bank_data [UNITS];
  logic [127:0]              unit_state [UNITS];
  logic [127:0]              unit_next [UNITS];

  // injection, decided for the slot that reaches unit 0 two cycles later
  // the key port wins through a registered request, so neither ready looks at a valid
  assign slot_free = !slot_valid[UNITS-2] || slot_round[UNITS-2] >= 4'd13;
  assign key_inject_ready = slot_free && !bank_write_valid && key_request;
  assign data_inject_ready = slot_free && !bank_write_valid && !key_request;
  assign key_accept = key_inject_valid && key_inject_ready;
  assign data_accept = data_inject_valid && data_inject_ready;
  assign accept = key_accept || data_accept;
  assign accept_block = key_accept ? key_inject_block : data_inject_block;
  assign accept_row = bank_row(key_accept ? key_inject_index : data_inject_index, 0);
  assign accept_tag = key_accept ? key_inject_tag : data_inject_tag;

  // staging while the round 0 key is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_request <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      key_request <= key_inject_valid && !key_accept;
      stage1_valid <= accept;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage1_block <= accept_block;
      stage1_row <= accept_row;
      stage1_tag <= accept_tag;
    end
    if (stage1_valid) begin
      stage2_block <= stage1_block;
    end
  end

  // slot tags advance with the ring, a new block takes its tag at unit 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int u = 1; u < UNITS; u++) begin
        slot_valid[u] <= slot_valid[u-1] && slot_round[u-1] != 4'd14;
      end
      slot_valid[0] <= stage1_valid || (slot_valid[UNITS-1] && slot_round[UNITS-1] != 4'd14);
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 1; u < UNITS; u++) begin
      slot_round[u] <= slot_round[u-1] + 4'd1;
      slot_row[u] <= slot_row[u-1];
      slot_tag[u] <= slot_tag[u-1];
    end
    if (stage1_valid) begin
      slot_round[0] <= 4'd0;
      slot_row[0] <= stage1_row;
      slot_tag[0] <= stage1_tag;
    end else begin
      slot_round[0] <= slot_round[UNITS-1] + 4'd1;
      slot_row[0] <= slot_row[UNITS-1] + 8'd1;
      slot_tag[0] <= slot_tag[UNITS-1];
    end
  end

  // round 14 control for the exit unit, result registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exit_final <= 1'b0;
      out_valid_q <= 1'b0;
    end else begin
      exit_final <= slot_valid[(EXIT_UNIT + UNITS - 1) % UNITS] && slot_round[(EXIT_UNIT + UNITS - 1) % UNITS] == 4'd13;
      out_valid_q <= slot_valid[EXIT_UNIT] && slot_round[EXIT_UNIT] == 4'd14;
    end
  end

  always_ff @(posedge clk) begin
    out_tag_q <= slot_tag[EXIT_UNIT];
  end

  assign out_valid = out_valid_q;
  assign out_tag = out_tag_q;
  assign out_block = unit_state[OUTPUT_UNIT];

  // bank reads two cycles ahead of the round that uses the key
  for (genvar u = 0; u < UNITS; u++) begin : g_read
    localparam int SOURCE = (u + UNITS - 2) % UNITS;
    if (u == 0) begin : g_first
      assign read_for_slot[u] = slot_valid[SOURCE] && slot_round[SOURCE] <= 4'd12;
      assign read_enable[u] = accept || read_for_slot[u];
      assign read_row[u] = accept ? accept_row : slot_row[SOURCE] + 8'd1;
    end else if (u == 1) begin : g_second
      assign read_for_slot[u] = stage1_valid || (slot_valid[SOURCE] && slot_round[SOURCE] <= 4'd12);
      assign read_enable[u] = read_for_slot[u];
      assign read_row[u] = stage1_valid ? stage1_row : slot_row[SOURCE] + 8'd1;
    end else begin : g_other
      assign read_for_slot[u] = slot_valid[SOURCE] && slot_round[SOURCE] <= 4'd12;
      assign read_enable[u] = read_for_slot[u];
      assign read_row[u] = slot_row[SOURCE];
    end
  end

  // key writes take a cycle in which their bank is not read
  assign bank_blocked = {{(8 - UNITS){1'b1}}, read_for_slot};
  assign bank_write_ready = !bank_blocked[bank_write_unit];

  for (genvar u = 0; u < UNITS; u++) begin : g_bank
    assign write_grant[u] = bank_write_valid && bank_write_ready && int'(bank_write_unit) == u;

    sram_256x128 u_bank (
      .clk        (clk),
      .enable     (read_enable[u] || write_grant[u]),
      .write      (write_grant[u]),
      .address    (write_grant[u] ? bank_write_row : read_row[u]),
      .write_data (bank_write_data),
      .read_data  (bank_data[u])
    );
  end

  // round units in a closed loop
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    if (u == 0) begin : g_inject
      aes_round_unit u_round (
        .clk          (clk),
        .state_in     (unit_next[UNITS-1]),
        .round_key_in (bank_data[u]),
        .final_round  (1'b0),
        .inject       (stage2_valid),
        .inject_block (stage2_block),
        .state        (unit_state[u]),
        .state_out    (unit_next[u])
      );
    end else if (u == EXIT_UNIT) begin : g_exit
      aes_round_unit u_round (
        .clk          (clk),
        .state_in     (unit_next[u-1]),
        .round_key_in (bank_data[u]),
        .final_round  (exit_final),
        .inject       (1'b0),
        .inject_block ('0),
        .state        (unit_state[u]),
        .state_out    (unit_next[u])
      );
    end else begin : g_middle
      aes_round_unit u_round (
        .clk          (clk),
        .state_in     (unit_next[u-1]),
        .round_key_in (bank_data[u]),
        .final_round  (1'b0),
        .inject       (1'b0),
        .inject_block ('0),
        .state        (unit_state[u]),
        .state_out    (unit_next[u])
      );
    end
  end

  assign busy = |slot_valid || stage1_valid || stage2_valid || out_valid_q || key_inject_valid || data_inject_valid || bank_write_valid;

endmodule
