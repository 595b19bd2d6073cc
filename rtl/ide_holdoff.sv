module ide_holdoff (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              park_valid,
  input  logic              park_queue,
  input  logic              park_first,
  input  logic              park_last,
  input  logic [31:0]       park_data,
  input  logic [95:0]       park_iv,
  input  logic [5:0]        park_index,
  input  logic [2:0]        park_stream,
  input  logic [1:0]        park_class,
  input  logic              park_hdr4,

  output logic [1:0]        head_valid,
  output logic [1:0][5:0]   head_index,
  output logic [1:0][2:0]   head_stream,
  output logic [1:0][1:0]   head_class,
  output logic [1:0]        head_hdr4,
  output logic [1:0][95:0]  head_iv,
  output logic [1:0]        queue_room,
  output logic [1:0]        queue_write_busy,

  input  logic [1:0]        release_grant,
  input  logic              release_read_allowed,
  output logic              release_data_valid,
  output logic [63:0]       release_data,
  output logic              release_two,
  output logic              release_last,

  output logic              busy
);

  // a maximum TLP takes two metadata rows and 66 data rows
  localparam logic [8:0] ROOM_LIMIT = 9'd188;

  typedef enum logic [2:0] {
    HEAD_EMPTY,
    HEAD_META,
    HEAD_COUNT_READ,
    HEAD_COUNT,
    HEAD_READY,
    HEAD_RELEASE
  } head_t;

  logic [1:0]        output_valid;
  logic [1:0]        output_two;
  logic [1:0]        output_last;
  logic [1:0][63:0]  read_data;
  logic [1:0]        queue_busy;

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic        here;
    logic        write_count;
    logic        write_pair;
    logic        write_meta;
    logic        write_any;
    logic        read_any;
    logic [8:0]  read_row;
    logic [8:0]  write_row;
    logic [63:0] write_word;

    logic        writing;
    logic        meta_pending;
    logic [8:0]  base;
    logic [8:0]  row;
    logic        pair_valid;
    logic [31:0] pair_data;
    logic [7:0]  beats;
    logic [31:0] meta_iv_fixed;
    logic [11:0] meta_info;
    logic [8:0]  write_pointer;
    logic [8:0]  read_pointer;
    logic [6:0]  stored;

    head_t       head_state;
    logic [7:0]  head_beats;
    logic [95:0] head_iv_q;
    logic [11:0] head_info;
    logic        valid_q;
    logic        two_q;
    logic        last_q;
    logic [6:0]  rows_left;
    logic [8:0]  release_row;
    logic [8:0]  used;

    assign here = park_valid && park_queue == 1'(q);
    assign write_count = here && park_first;
    assign write_pair = here && !park_first && (pair_valid || park_last);
    assign write_meta = meta_pending;
    assign write_any = write_count || write_pair || write_meta;

    always_comb begin
      if (write_count) begin
        write_row = write_pointer + 9'd1;
        write_word = park_iv[63:0];
      end else if (write_pair) begin
        write_row = row;
        write_word = pair_valid ? {pair_data, park_data} : {park_data, 32'h0000_0000};
      end else begin
        write_row = base;
        write_word = {meta_iv_fixed, 12'h000, meta_info, beats};
      end
    end

    // parking, one beat per cycle, metadata row written after the last beat
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        writing <= 1'b0;
        meta_pending <= 1'b0;
        pair_valid <= 1'b0;
        write_pointer <= '0;
        stored <= '0;
      end else begin
        if (write_count) begin
          writing <= 1'b1;
          pair_valid <= 1'b1;
        end else if (here) begin
          pair_valid <= !pair_valid && !park_last;
          meta_pending <= park_last;
        end else if (write_meta) begin
          meta_pending <= 1'b0;
          writing <= 1'b0;
          write_pointer <= row;
        end
        stored <= stored + 7'(write_meta) - 7'(head_state == HEAD_EMPTY && read_any);
      end
    end

    always_ff @(posedge clk) begin
      if (write_count) begin
        base <= write_pointer;
        row <= write_pointer + 9'd2;
        pair_data <= park_data;
        beats <= 8'd1;
        meta_iv_fixed <= park_iv[95:64];
        meta_info <= {park_hdr4, park_class, park_stream, park_index};
      end else if (here) begin
        beats <= beats + 8'd1;
        if (!pair_valid) begin
          pair_data <= park_data;
        end
        if (write_pair) begin
          row <= row + 9'd1;
        end
      end
    end

    // head: metadata rows, then data rows at one row per cycle
    always_comb begin
      read_any = 1'b0;
      read_row = read_pointer;
      if (!write_any) begin
        unique case (head_state)
          HEAD_EMPTY: begin
            read_any = stored != 7'd0;
            read_row = read_pointer;
          end
          HEAD_META, HEAD_COUNT_READ: begin
            read_any = 1'b1;
            read_row = read_pointer + 9'd1;
          end
          HEAD_RELEASE: begin
            read_any = release_read_allowed && rows_left != 7'd0;
            read_row = release_row;
          end
          default: begin
            read_any = 1'b0;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_state <= HEAD_EMPTY;
        read_pointer <= '0;
        valid_q <= 1'b0;
      end else begin
        valid_q <= head_state == HEAD_RELEASE && read_any;
        unique case (head_state)
          HEAD_EMPTY: begin
            if (read_any) begin
              head_state <= HEAD_META;
            end
          end
          HEAD_META: begin
            head_state <= read_any ? HEAD_COUNT : HEAD_COUNT_READ;
          end
          HEAD_COUNT_READ: begin
            if (read_any) begin
              head_state <= HEAD_COUNT;
            end
          end
          HEAD_COUNT: begin
            head_state <= HEAD_READY;
          end
          HEAD_READY: begin
            if (release_grant[q]) begin
              head_state <= HEAD_RELEASE;
            end
          end
          HEAD_RELEASE: begin
            if (read_any && rows_left == 7'd1) begin
              head_state <= HEAD_EMPTY;
              read_pointer <= release_row + 9'd1;
            end
          end
          default: begin
            head_state <= HEAD_EMPTY;
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (head_state == HEAD_META) begin
        head_iv_q[95:64] <= read_data[q][63:32];
        head_info <= read_data[q][19:8];
        head_beats <= read_data[q][7:0];
      end
      if (head_state == HEAD_COUNT) begin
        head_iv_q[63:0] <= read_data[q];
      end
      if (head_state == HEAD_READY) begin
        rows_left <= 7'(({1'b0, head_beats} + 9'd1) >> 1);
        release_row <= read_pointer + 9'd2;
      end else if (head_state == HEAD_RELEASE && read_any) begin
        rows_left <= rows_left - 7'd1;
        release_row <= release_row + 9'd1;
        two_q <= !(rows_left == 7'd1 && head_beats[0]);
        last_q <= rows_left == 7'd1;
      end
    end

    sram_256x64 u_buffer (
      .clk        (clk),
      .enable     (write_any || read_any),
      .write      (write_any),
      .address    (write_any ? write_row[7:0] : read_row[7:0]),
      .write_data (write_word),
      .read_data  (read_data[q])
    );

    assign {head_hdr4[q], head_class[q], head_stream[q], head_index[q]} = head_info;
    assign head_iv[q] = head_iv_q;
    assign output_valid[q] = valid_q;
    assign output_two[q] = two_q;
    assign output_last[q] = last_q;
    assign used = write_pointer - read_pointer;
    assign head_valid[q] = head_state == HEAD_READY;
    assign queue_room[q] = used <= ROOM_LIMIT;
    assign queue_write_busy[q] = writing;
    assign queue_busy[q] = writing || stored != 7'd0 || head_state != HEAD_EMPTY || valid_q;
  end

  assign release_data_valid = output_valid != 2'b00;
  assign release_data = output_valid[1] ? read_data[1] : read_data[0];
  assign release_two = output_valid[1] ? output_two[1] : output_two[0];
  assign release_last = output_valid[1] ? output_last[1] : output_last[0];
  assign busy = queue_busy != 2'b00 || park_valid;

endmodule
