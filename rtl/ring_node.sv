module ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  output logic         cmd_request,
  output logic [1:0]   cmd_op,
  output logic [4:0]   cmd_substream,
  output logic         cmd_slot,
  output logic [255:0] cmd_key,
  output logic [31:0]  cmd_iv_fixed,
  output logic [63:0]  cmd_counter,
  input  logic         cmd_complete,
  input  logic [2:0]   cmd_result,
  input  logic [15:0]  cmd_result_data,
  input  logic         core_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h1DE7_0001;
  localparam logic [3:0]  RESULT_RESET = 4'd5;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CMD = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_RESULT_DATA = 8'h03;
  localparam logic [7:0] ADDRESS_IV_FIXED = 8'h10;
  localparam logic [7:0] ADDRESS_COUNTER_HI = 8'h11;
  localparam logic [7:0] ADDRESS_COUNTER_LO = 8'h12;

  // frame position and the operation decoded from byte 0
  logic        armed;
  logic        taking;
  logic [2:0]  position;
  logic        execute;
  logic        write_op;
  logic [7:0]  address;
  logic [31:0] read_shift;
  logic [23:0] write_shift;
  logic [31:0] write_value;
  logic        write_now;
  logic        staging_address;

  // registers
  logic        busy;
  logic [3:0]  last_result;
  logic [7:0]  completed;
  logic        overrun;
  logic [15:0] result_data;
  logic [31:0] status;
  logic [31:0] read_value;

  assign status = {14'd0, core_in_reset, overrun, completed, last_result, 3'd0, busy};

  always_comb begin
    unique case (ring_in_data)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_STATUS: read_value = status;
      ADDRESS_RESULT_DATA: read_value = {16'd0, result_data};
      ADDRESS_IV_FIXED: read_value = cmd_iv_fixed;
      ADDRESS_COUNTER_HI: read_value = cmd_counter[63:32];
      ADDRESS_COUNTER_LO: read_value = cmd_counter[31:0];
      default: read_value = 32'd0;
    endcase
  end

  // a frame already running when the reset ends is dropped whole, so that no partial frame is
  // forwarded or executed, and frames are taken once ring_in_frame has been seen low
  assign taking = ring_in_frame && armed;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      armed <= 1'b0;
    end else if (!ring_in_frame) begin
      armed <= 1'b1;
    end
  end

  // forward with one cycle of latency, executing frames addressed to this node
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= '0;
      execute <= 1'b0;
      ring_out_frame <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_frame <= taking;
      if (!taking) begin
        position <= '0;
        ring_out_data <= '0;
      end else begin
        if (position != 3'd7) begin
          position <= position + 3'd1;
        end
        ring_out_data <= ring_in_data;
        if (position == 3'd0) begin
          execute <= !ring_in_data[7] && ring_in_data[5:0] == 6'd0;
          if (!ring_in_data[7]) begin
            ring_out_data <= ring_in_data[5:0] == 6'd0 ? 8'h80 : {ring_in_data[7:6], ring_in_data[5:0] - 6'd1};
          end
        end else if (position >= 3'd2 && position <= 3'd5 && execute && !write_op) begin
          ring_out_data <= read_shift[31:24];
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (taking && position == 3'd0) begin
      write_op <= ring_in_data[6];
    end
    if (taking && position == 3'd1) begin
      address <= ring_in_data;
      read_shift <= read_value;
    end else if (taking) begin
      read_shift <= {read_shift[23:0], 8'h00};
    end
    if (taking) begin
      write_shift <= {write_shift[15:0], ring_in_data};
    end
  end

  // register writes complete with the sixth byte
  assign write_value = {write_shift, ring_in_data};
  assign write_now = taking && position == 3'd5 && execute && write_op;
  assign staging_address = address == ADDRESS_CMD || address[7:3] == 5'b00001 || address == ADDRESS_IV_FIXED || address == ADDRESS_COUNTER_HI || address == ADDRESS_COUNTER_LO;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      busy <= 1'b0;
      last_result <= '0;
      completed <= '0;
      overrun <= 1'b0;
      result_data <= '0;
      cmd_request <= 1'b0;
    end else begin
      cmd_request <= 1'b0;
      if (busy && core_in_reset) begin
        busy <= 1'b0;
        last_result <= RESULT_RESET;
        completed <= completed + 8'd1;
        result_data <= '0;
      end else if (cmd_complete) begin
        busy <= 1'b0;
        last_result <= {1'b0, cmd_result};
        completed <= completed + 8'd1;
        result_data <= cmd_result_data;
      end
      if (write_now && staging_address && busy) begin
        overrun <= 1'b1;
      end else if (write_now && address == ADDRESS_CMD) begin
        overrun <= 1'b0;
        if (core_in_reset) begin
          last_result <= RESULT_RESET;
          completed <= completed + 8'd1;
          result_data <= '0;
        end else begin
          busy <= 1'b1;
          cmd_request <= 1'b1;
        end
      end
    end
  end

  // command and staging registers, held while busy
  always_ff @(posedge ring_clk) begin
    if (write_now && !busy) begin
      if (address == ADDRESS_CMD) begin
        cmd_substream <= write_value[4:0];
        cmd_slot <= write_value[8];
        cmd_op <= write_value[17:16];
      end
      // key word by constant selects, because yosys turns a variable part select into one with a
      // negative base, which verilator then simulates wrongly in the netlist
      if (address[7:3] == 5'b00001) begin
        for (int word = 0; word < 8; word++) begin
          if (address[2:0] == word) begin
            cmd_key[255 - 32 * word -: 32] <= write_value;
          end
        end
      end
      if (address == ADDRESS_IV_FIXED) begin
        cmd_iv_fixed <= write_value;
      end
      if (address == ADDRESS_COUNTER_HI) begin
        cmd_counter[63:32] <= write_value;
      end
      if (address == ADDRESS_COUNTER_LO) begin
        cmd_counter[31:0] <= write_value;
      end
    end
  end

endmodule
