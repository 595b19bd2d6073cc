module ide_keyslot import ide_pkg::*; (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   lookup_valid,
  input  logic [4:0]             lookup_substream,
  output logic                   lookup_ready,
  output logic                   lookup_done,
  output logic                   lookup_slot,
  output logic                   lookup_discard,
  output logic [95:0]            lookup_iv,

  input  logic                   commit_valid,
  input  logic                   commit_park,
  input  logic [5:0]             commit_index,
  input  logic                   release_valid,
  input  logic [5:0]             release_index,
  input  logic                   complete_valid,
  input  logic [5:0]             complete_index,
  output logic [KEY_INDEXES-1:0] inflight_nonzero,
  output logic [KEY_INDEXES-1:0] parked_nonzero,

  input  logic                   cmd_valid,
  input  logic [1:0]             cmd_op,
  input  logic [4:0]             cmd_substream,
  input  logic                   cmd_slot,
  input  logic [31:0]            cmd_iv_fixed,
  input  logic [63:0]            cmd_counter,
  input  logic                   cmd_abort,
  output logic                   cmd_done,
  output logic [2:0]             cmd_result,
  output logic [15:0]            cmd_result_data,

  output logic                   keyexp_start,
  output logic [5:0]             keyexp_index,
  input  logic                   keyexp_busy,
  input  logic                   keyexp_done
);

  localparam logic [1:0] OP_LOAD = 2'd1;
  localparam logic [1:0] OP_SWITCH = 2'd2;
  localparam logic [1:0] OP_QUERY = 2'd3;

  localparam logic [2:0] RESULT_DONE = 3'd0;
  localparam logic [2:0] RESULT_ACTIVE = 3'd1;
  localparam logic [2:0] RESULT_BUSY = 3'd2;
  localparam logic [2:0] RESULT_PENDING = 3'd3;
  localparam logic [2:0] RESULT_INVALID = 3'd4;
  localparam logic [2:0] RESULT_BAD = 3'd6;

  typedef enum logic [2:0] {
    CMD_IDLE,
    CMD_EXECUTE,
    CMD_WRITE_COUNT,
    CMD_WRITE_IV,
    CMD_START,
    CMD_EXPAND
  } command_t;

  // per substream and slot state
  logic [SUBSTREAMS-1:0]  active;
  logic [SUBSTREAMS-1:0]  pending;
  logic [SUBSTREAMS-1:0]  target;
  logic [KEY_INDEXES-1:0] slot_valid;
  logic [7:0]             drop_count [SUBSTREAMS];

  // command latch
  command_t    command_state;
  logic [1:0]  op;
  logic [4:0]  substream;
  logic        slot;
  logic [5:0]  index;
  logic        bad;
  logic        held;
  logic        query_clear;
  logic        load_fits;
  logic        load_accept;
  logic        switch_accept;
  logic        port_free;
  logic        count_write;
  logic        iv_write;

  // lookup pipeline
  logic        lookup_slot0;
  logic        stage1_valid;
  logic [4:0]  stage1_substream;
  logic        stage1_slot;
  logic        stage1_slot_valid;
  logic        stage2_valid;
  logic [4:0]  stage2_substream;
  logic        stage2_slot;
  logic        stage2_slot_valid;
  logic        stage2_exhausted;
  logic [63:0] stage2_count;
  logic [63:0] bank_data [2];
  logic        count_exhausted;
  logic        discard;

  assign index = {substream, slot};
  assign bad = op == 2'd0 || substream > 5'd23;
  assign held = inflight_nonzero[index] || parked_nonzero[index];

  // slot lookup, a pending switch is applied by the first TLP that reaches it
  assign lookup_slot0 = pending[lookup_substream] ? target[lookup_substream] : active[lookup_substream];
  assign count_exhausted = &bank_data[stage1_slot];
  assign discard = !stage2_slot_valid || stage2_exhausted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= lookup_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      stage1_substream <= lookup_substream;
      stage1_slot <= lookup_slot0;
      stage1_slot_valid <= slot_valid[{lookup_substream, lookup_slot0}];
    end
    if (stage1_valid) begin
      stage2_substream <= stage1_substream;
      stage2_slot <= stage1_slot;
      stage2_slot_valid <= stage1_slot_valid;
      stage2_exhausted <= count_exhausted;
      stage2_count <= bank_data[stage1_slot];
    end
  end

  assign lookup_done = stage2_valid;
  assign lookup_slot = stage2_slot;
  assign lookup_discard = discard;
  assign lookup_iv = {bank_data[stage2_slot][63:32], stage2_count};

  // counter banks: row s holds the count, row 32 + s holds IV_FIXED in the upper half
  assign port_free = !stage1_valid && !stage2_valid;
  assign count_write = command_state == CMD_WRITE_COUNT && port_free;
  assign iv_write = command_state == CMD_WRITE_IV && port_free;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       read0;
    logic       read1;
    logic       write2;
    logic       write_command;
    logic [6:0] address;
    logic [63:0] write_data;

    assign read0 = lookup_valid && lookup_slot0 == 1'(b);
    assign read1 = stage1_valid && stage1_slot == 1'(b);
    assign write2 = stage2_valid && stage2_slot == 1'(b) && !discard;
    assign write_command = (count_write || iv_write) && slot == 1'(b);

    always_comb begin
      if (read0) begin
        address = {2'b00, lookup_substream};
      end else if (read1) begin
        address = {2'b01, stage1_substream};
      end else if (write2) begin
        address = {2'b00, stage2_substream};
      end else begin
        address = {1'b0, iv_write, substream};
      end
      write_data = write2 ? stage2_count + 64'd1 : (iv_write ? {cmd_iv_fixed, 32'h0000_0000} : cmd_counter);
    end

    sram_128x64 u_counter (
      .clk        (clk),
      .enable     (read0 || read1 || write2 || write_command),
      .write      (write2 || write_command),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_data[b])
    );
  end

  // commands, executed one at a time while no lookup starts
  assign lookup_ready = command_state == CMD_IDLE || command_state == CMD_START || command_state == CMD_EXPAND;
  assign query_clear = command_state == CMD_EXECUTE && !cmd_abort && !bad && op == OP_QUERY;
  assign load_fits = command_state == CMD_EXECUTE && !bad && op == OP_LOAD && slot != active[substream] && !held && !(pending[substream] && target[substream] == slot);
  assign load_accept = load_fits && !cmd_abort;
  assign switch_accept = command_state == CMD_EXECUTE && !cmd_abort && !bad && op == OP_SWITCH && slot != active[substream] && slot_valid[index] && !held && !pending[substream];
  assign keyexp_start = command_state == CMD_START && !cmd_abort && !keyexp_busy;
  assign keyexp_index = index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= CMD_IDLE;
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      // a command that arrives while a reset is dropping commands is still taken, so that a load
      // among them invalidates its slot in CMD_EXECUTE, and then dropped with no result
      if (cmd_abort && command_state != CMD_IDLE) begin
        command_state <= CMD_IDLE;
      end else begin
        unique case (command_state)
          CMD_IDLE: begin
            if (cmd_valid) begin
              command_state <= CMD_EXECUTE;
            end
          end
          CMD_EXECUTE: begin
            if (load_accept) begin
              command_state <= CMD_WRITE_COUNT;
            end else begin
              command_state <= CMD_IDLE;
              cmd_done <= 1'b1;
            end
          end
          CMD_WRITE_COUNT: begin
            if (port_free) begin
              command_state <= CMD_WRITE_IV;
            end
          end
          CMD_WRITE_IV: begin
            if (port_free) begin
              command_state <= CMD_START;
            end
          end
          CMD_START: begin
            if (!keyexp_busy) begin
              command_state <= CMD_EXPAND;
            end
          end
          CMD_EXPAND: begin
            if (keyexp_done) begin
              command_state <= CMD_IDLE;
              cmd_done <= 1'b1;
            end
          end
          default: begin
            command_state <= CMD_IDLE;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_state == CMD_IDLE && cmd_valid) begin
      op <= cmd_op;
      substream <= cmd_substream;
      slot <= cmd_slot;
    end
    if (command_state == CMD_EXECUTE) begin
      cmd_result_data <= '0;
      if (bad) begin
        cmd_result <= RESULT_BAD;
      end else if (op == OP_QUERY) begin
        cmd_result <= RESULT_DONE;
        cmd_result_data <= {drop_count[substream], 4'h0, slot_valid[{substream, 1'b1}], slot_valid[{substream, 1'b0}], pending[substream], active[substream]};
      end else if (slot == active[substream]) begin
        cmd_result <= RESULT_ACTIVE;
      end else if (op == OP_SWITCH && !slot_valid[index]) begin
        cmd_result <= RESULT_INVALID;
      end else if (held) begin
        cmd_result <= RESULT_BUSY;
      end else if (pending[substream] && (op == OP_SWITCH || target[substream] == slot)) begin
        cmd_result <= RESULT_PENDING;
      end else begin
        cmd_result <= RESULT_DONE;
      end
    end
  end

  // substream state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= '0;
      pending <= '0;
      target <= '0;
      slot_valid <= '0;
    end else begin
      if (lookup_valid && pending[lookup_substream]) begin
        active[lookup_substream] <= target[lookup_substream];
        pending[lookup_substream] <= 1'b0;
      end
      if (switch_accept) begin
        pending[substream] <= 1'b1;
        target[substream] <= slot;
      end
      // a load that would be accepted invalidates its slot even when a reset drops it
      if (load_fits) begin
        slot_valid[index] <= 1'b0;
      end
      if (command_state == CMD_EXPAND && keyexp_done && !cmd_abort) begin
        slot_valid[index] <= 1'b1;
      end
      if (stage2_valid && stage2_slot_valid && stage2_exhausted) begin
        slot_valid[{stage2_substream, stage2_slot}] <= 1'b0;
      end
    end
  end

  // discard counts, a discard in the cycle of a query is counted after it
  for (genvar s = 0; s < SUBSTREAMS; s++) begin : g_drop
    logic       clear;
    logic       increment;
    logic [7:0] count;
    assign clear = query_clear && substream == 5'(s);
    assign increment = stage2_valid && discard && stage2_substream == 5'(s);
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
      end else if (clear) begin
        count <= {7'd0, increment};
      end else if (increment && count != 8'hff) begin
        count <= count + 8'd1;
      end
    end
    assign drop_count[s] = count;
  end

  // TLPs in flight and parked per substream and slot
  logic       event_commit;
  logic       event_park;
  logic [5:0] event_commit_index;
  logic       event_release;
  logic [5:0] event_release_index;

  // issue and release are registered and counted one cycle late, which keeps the hold-off
  // decisions out of the count update. The nonzero flags add the registered event, so that
  // every reader sees the same count as without the register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_commit <= 1'b0;
      event_release <= 1'b0;
    end else begin
      event_commit <= commit_valid;
      event_release <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_park <= commit_park;
    event_commit_index <= commit_index;
    event_release_index <= release_index;
  end

  for (genvar i = 0; i < KEY_INDEXES; i++) begin : g_count
    logic       direct_in;
    logic       park_in;
    logic       release_out;
    logic       complete_out;
    logic [5:0] inflight;
    logic [6:0] parked;
    assign direct_in = event_commit && !event_park && event_commit_index == 6'(i);
    assign park_in = event_commit && event_park && event_commit_index == 6'(i);
    assign release_out = event_release && event_release_index == 6'(i);
    assign complete_out = complete_valid && complete_index == 6'(i);
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inflight <= '0;
        parked <= '0;
      end else begin
        inflight <= inflight + 6'(direct_in) + 6'(release_out) - 6'(complete_out);
        parked <= parked + 7'(park_in) - 7'(release_out);
      end
    end
    assign inflight_nonzero[i] = inflight != 6'd0 || direct_in || release_out;
    assign parked_nonzero[i] = park_in || (parked != 7'd0 && !(release_out && parked == 7'd1));
  end

endmodule
