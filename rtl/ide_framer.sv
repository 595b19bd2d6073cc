module ide_framer import ide_pkg::*; #(
  parameter int PAYLOAD_DEPTH = 32
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              tl_valid,
  input  logic                              tl_sop,
  input  logic                              tl_eop,
  input  logic [31:0]                       tl_data,
  input  logic [2:0]                        tl_stream,
  output logic                              ready_q,

  output logic                              lookup_valid,
  output logic [4:0]                        lookup_substream,
  input  logic                              lookup_ready,
  input  logic                              lookup_done,
  input  logic                              lookup_slot,
  input  logic                              lookup_discard,
  input  logic [95:0]                       lookup_iv,

  input  logic [KEY_INDEXES-1:0]            inflight_nonzero,
  input  logic [KEY_INDEXES-1:0]            parked_nonzero,
  output logic                              commit_valid,
  output logic                              commit_park,
  output logic [5:0]                        commit_index,
  output logic                              release_valid,
  output logic [5:0]                        release_index,

  output logic                              park_valid,
  output logic                              park_queue,
  output logic                              park_first,
  output logic                              park_last,
  output logic [31:0]                       park_data,
  output logic [95:0]                       park_iv,
  output logic [5:0]                        park_index,
  output logic [2:0]                        park_stream,
  output logic [1:0]                        park_class,
  output logic                              park_hdr4,
  input  logic [1:0]                        head_valid,
  input  logic [1:0][5:0]                   head_index,
  input  logic [1:0][2:0]                   head_stream,
  input  logic [1:0][1:0]                   head_class,
  input  logic [1:0]                        head_hdr4,
  input  logic [1:0][95:0]                  head_iv,
  input  logic [1:0]                        queue_room,
  input  logic [1:0]                        queue_write_busy,
  output logic [1:0]                        release_grant,
  output logic                              release_read_allowed,
  input  logic                              release_data_valid,
  input  logic [63:0]                       release_data,
  input  logic                              release_two,
  input  logic                              release_last,

  output logic [1:0]                        pay_write,
  output logic [31:0]                       pay_data0,
  output logic [31:0]                       pay_data1,
  output logic                              pay_first,
  output logic [1:0]                        pay_last,
  input  logic [$clog2(PAYLOAD_DEPTH):0]    pay_level,
  output logic                              load_push,
  output logic [5:0]                        load_index,
  input  logic                              load_space,

  output logic                              desc_push,
  output logic [95:0]                       desc_iv,
  output logic [5:0]                        desc_index,
  output logic                              token_data,
  output logic                              token_j0,
  input  logic                              desc_space,
  input  logic                              token_space
);

  localparam int BEAT_DEPTH = 8;
  localparam int HEADER_DEPTH = 4;
  localparam int LEVEL_WIDTH = $clog2(PAYLOAD_DEPTH) + 1;

  typedef enum logic [1:0] {
    DEST_DIRECT,
    DEST_PARK,
    DEST_DISCARD
  } dest_t;

  typedef enum logic [1:0] {
    LOOK_IDLE,
    LOOK_COUNT,
    LOOK_RESULT,
    LOOK_DECIDE
  } look_t;

  typedef enum logic [1:0] {
    OWNER_NONE,
    OWNER_DIRECT,
    OWNER_QUEUE
  } owner_t;

  function automatic logic [1:0] tlp_class(logic [31:0] dw0);
    logic [2:0] fmt;
    logic [4:0] kind;
    fmt = dw0[31:29];
    kind = dw0[28:24];
    if ((kind == 5'b00000 && fmt[1]) || kind[4:3] == 2'b10) begin
      return 2'd0;
    end else if (kind == 5'b01010) begin
      return 2'd2;
    end else begin
      return 2'd1;
    end
  endfunction

  function automatic logic [31:0] prefix_word(logic slot, logic [1:0] class_code, logic [2:0] stream);
    return {8'h93, 1'b1, slot, 2'b00, 2'b00, class_code, 5'b00000, stream, 8'h00};
  endfunction

  // data token for the block that starts after beat b, counted from DW0
  function automatic logic needs_block(logic [7:0] beat, logic hdr4, logic last);
    logic [7:0] offset;
    offset = beat - (hdr4 ? 8'd3 : 8'd2);
    return !last && beat >= (hdr4 ? 8'd3 : 8'd2) && offset[1:0] == 2'b00;
  endfunction

  // input register
  logic        in_valid;
  logic        in_sop;
  logic        in_eop;
  logic [31:0] in_data;
  logic [2:0]  in_stream;
  logic        in_packet;
  logic        accept;

  assign accept = tl_valid && ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_sop <= tl_sop;
      in_eop <= tl_eop;
      in_data <= tl_data;
      in_stream <= tl_stream;
    end
  end

  // beats after a reset are dropped up to the next start of packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
    end else if (in_valid) begin
      if (in_sop) begin
        in_packet <= !in_eop;
      end else if (in_eop) begin
        in_packet <= 1'b0;
      end
    end
  end

  // beat buffer
  logic [32:0] beat_memory [BEAT_DEPTH];
  logic [2:0]  beat_write;
  logic [2:0]  beat_read;
  logic [3:0]  beat_count;
  logic [3:0]  beat_count_next;
  logic        beat_push;
  logic        beat_pop;
  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_eop;

  assign beat_push = in_valid && (in_sop || in_packet);
  assign beat_valid = beat_count != 4'd0;
  assign beat_data = beat_memory[beat_read][31:0];
  assign beat_eop = beat_memory[beat_read][32];
  assign beat_count_next = beat_count + 4'(beat_push) - 4'(beat_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write <= '0;
      beat_read <= '0;
      beat_count <= '0;
      ready_q <= 1'b0;
    end else begin
      beat_write <= beat_write + 3'(beat_push);
      beat_read <= beat_read + 3'(beat_pop);
      beat_count <= beat_count_next;
      ready_q <= beat_count_next + 4'(accept) <= 4'(BEAT_DEPTH - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      beat_memory[beat_write] <= {in_eop, in_data};
    end
  end

  // header buffer
  logic [10:0] header_memory [HEADER_DEPTH];
  logic [1:0]  header_write;
  logic [1:0]  header_read;
  logic [2:0]  header_count;
  logic        header_push;
  logic        header_pop;
  logic [1:0]  in_class;
  logic [4:0]  in_substream;
  logic [4:0]  header_substream;
  logic [1:0]  header_class;
  logic [2:0]  header_stream;
  logic        header_hdr4;

  assign header_push = in_valid && in_sop;
  assign in_class = tlp_class(in_data);
  assign in_substream = {1'b0, in_stream, 1'b0} + {2'b00, in_stream} + {3'b000, in_class};
  assign {header_hdr4, header_class, header_stream, header_substream} = header_memory[header_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write <= '0;
      header_read <= '0;
      header_count <= '0;
    end else begin
      header_write <= header_write + 2'(header_push);
      header_read <= header_read + 2'(header_pop);
      header_count <= header_count + 3'(header_push) - 3'(header_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (header_push) begin
      header_memory[header_write] <= {in_data[29], in_class, in_stream, in_substream};
    end
  end

  // slot lookup and hold-off decision
  look_t       look_state;
  logic        decision_valid;
  dest_t       decision_dest;
  logic        decision_queue;
  logic [4:0]  decision_substream;
  logic        decision_slot;
  logic [1:0]  decision_class;
  logic [2:0]  decision_stream;
  logic        decision_hdr4;
  logic [95:0] decision_iv;
  logic        decision_take;

  logic [SUBSTREAMS-1:0] queue_of;
  logic [1:0][6:0]       queue_entries;
  logic [1:0][6:0]       queue_posted;

  logic        parked_any;
  logic [1:0]  follow;
  logic [1:0]  queue_free;
  logic [1:0]  queue_empty;
  logic        other_busy;
  logic        resolve;
  logic        resolve_park;
  logic        resolve_queue;

  // streamer state
  logic        current_valid;
  dest_t       current_dest;
  logic        current_queue;
  logic        park_valid_q;
  logic        park_queue_q;
  logic        park_last_q;

  assign header_pop = look_state == LOOK_IDLE && header_count != 3'd0 && lookup_ready && (!decision_valid || decision_take);
  assign lookup_valid = header_pop;
  assign lookup_substream = header_substream;

  assign parked_any = parked_nonzero[{decision_substream, 1'b0}] || parked_nonzero[{decision_substream, 1'b1}];
  assign other_busy = inflight_nonzero[{decision_substream, !decision_slot}];

  for (genvar q = 0; q < 2; q++) begin : g_queue_state
    assign follow[q] = (parked_any && queue_of[decision_substream] == 1'(q)) || queue_posted[q] != 7'd0;
    assign queue_free[q] = queue_room[q] && !queue_write_busy[q] && !(current_valid && current_dest == DEST_PARK && current_queue == 1'(q)) && !(park_valid_q && park_queue_q == 1'(q));
    assign queue_empty[q] = queue_entries[q] == 7'd0;
  end

  always_comb begin
    resolve = 1'b0;
    resolve_park = 1'b0;
    resolve_queue = 1'b0;
    if (follow[0] && follow[1]) begin
      resolve = 1'b0;
    end else if (follow[0]) begin
      resolve = queue_free[0];
      resolve_park = 1'b1;
      resolve_queue = 1'b0;
    end else if (follow[1]) begin
      resolve = queue_free[1];
      resolve_park = 1'b1;
      resolve_queue = 1'b1;
    end else if (other_busy) begin
      resolve_park = 1'b1;
      if (queue_empty[0] && queue_free[0]) begin
        resolve = 1'b1;
        resolve_queue = 1'b0;
      end else if (queue_empty[1] && queue_free[1]) begin
        resolve = 1'b1;
        resolve_queue = 1'b1;
      end
    end else begin
      resolve = 1'b1;
    end
  end

  assign commit_valid = look_state == LOOK_DECIDE && resolve;
  assign commit_park = resolve_park;
  assign commit_index = {decision_substream, decision_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_state <= LOOK_IDLE;
      decision_valid <= 1'b0;
    end else begin
      if (decision_take) begin
        decision_valid <= 1'b0;
      end
      unique case (look_state)
        LOOK_IDLE: begin
          if (header_pop) begin
            look_state <= LOOK_COUNT;
          end
        end
        LOOK_COUNT: begin
          look_state <= LOOK_RESULT;
        end
        LOOK_RESULT: begin
          if (lookup_done && lookup_discard) begin
            decision_valid <= 1'b1;
            look_state <= LOOK_IDLE;
          end else if (lookup_done) begin
            look_state <= LOOK_DECIDE;
          end
        end
        LOOK_DECIDE: begin
          if (resolve) begin
            decision_valid <= 1'b1;
            look_state <= LOOK_IDLE;
          end
        end
        default: begin
          look_state <= LOOK_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (header_pop) begin
      decision_substream <= header_substream;
      decision_class <= header_class;
      decision_stream <= header_stream;
      decision_hdr4 <= header_hdr4;
    end
    if (look_state == LOOK_RESULT && lookup_done) begin
      decision_slot <= lookup_slot;
      decision_iv <= lookup_iv;
      decision_dest <= lookup_discard ? DEST_DISCARD : DEST_DIRECT;
    end
    if (commit_valid) begin
      decision_dest <= resolve_park ? DEST_PARK : DEST_DIRECT;
      decision_queue <= resolve_queue;
    end
  end

  // issue port: queue releases and direct TLPs into the payload FIFO, one TLP at a time
  owner_t      owner;
  logic [7:0]  issue_beat;
  logic        issue_hdr4;
  logic        read_pending;
  logic [LEVEL_WIDTH+1:0] payload_used;
  logic        space_one;
  logic        space_two;
  logic [1:0]  queue_request;
  logic        direct_request;
  logic [1:0]  grant_queue;
  logic        grant_direct;
  logic        grant_any;
  logic        grant_index_queue;

  logic [5:0]  current_index;
  logic [1:0]  current_class;
  logic [2:0]  current_stream;
  logic        current_hdr4;
  logic [95:0] current_iv;
  logic        current_started;
  logic [7:0]  current_beat;
  logic        current_finish;
  logic        direct_pop;
  logic        park_pop;
  logic        discard_pop;

  assign payload_used = (LEVEL_WIDTH + 2)'(pay_level) + (LEVEL_WIDTH + 2)'(pay_write[0]) + (LEVEL_WIDTH + 2)'(pay_write[1]) + (read_pending ? (LEVEL_WIDTH + 2)'(2) : '0);
  assign space_one = payload_used + (LEVEL_WIDTH + 2)'(1) <= (LEVEL_WIDTH + 2)'(PAYLOAD_DEPTH);
  assign space_two = payload_used + (LEVEL_WIDTH + 2)'(2) <= (LEVEL_WIDTH + 2)'(PAYLOAD_DEPTH);

  for (genvar q = 0; q < 2; q++) begin : g_request
    assign queue_request[q] = head_valid[q] && !inflight_nonzero[head_index[q] ^ 6'd1];
  end

  assign direct_request = current_valid && current_dest == DEST_DIRECT && !current_started && beat_valid;
  assign grant_any = owner == OWNER_NONE && space_two && desc_space && load_space && token_space;
  assign grant_queue[0] = grant_any && queue_request[0];
  assign grant_queue[1] = grant_any && queue_request[1] && !queue_request[0];
  assign grant_direct = grant_any && direct_request && queue_request == 2'b00;
  assign grant_index_queue = !queue_request[0];
  assign release_grant = grant_queue;
  assign release_read_allowed = owner == OWNER_QUEUE && space_two && token_space;

  assign release_valid = grant_queue != 2'b00;
  assign release_index = head_index[grant_index_queue];

  // counter-block descriptor and tokens
  logic        issue_push;
  logic [5:0]  issue_index;
  logic        desc_push_q;
  logic        desc_direct;
  logic        desc_queue;
  logic        data_beat0;
  logic        data_beat1;

  assign issue_push = grant_queue != 2'b00 || grant_direct;
  assign issue_index = grant_direct ? current_index : head_index[grant_index_queue];

  // the descriptor is pushed one cycle after the grant to keep the grant off the enables of
  // the descriptor memory. current_* and the queue head hold for that cycle, and the first
  // token of the TLP follows later still.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_push_q <= 1'b0;
    end else begin
      desc_push_q <= issue_push;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_push) begin
      desc_direct <= grant_direct;
      desc_queue <= grant_index_queue;
    end
  end

  assign desc_push = desc_push_q;
  assign desc_iv = desc_direct ? current_iv : head_iv[desc_queue];
  assign desc_index = desc_direct ? current_index : head_index[desc_queue];

  assign data_beat0 = needs_block(issue_beat, issue_hdr4, release_two ? 1'b0 : release_last);
  assign data_beat1 = needs_block(issue_beat + 8'd1, issue_hdr4, release_last);

  always_comb begin
    token_data = 1'b0;
    token_j0 = 1'b0;
    if (direct_pop) begin
      token_data = needs_block(current_beat, current_hdr4, beat_eop);
      token_j0 = beat_eop;
    end else if (owner == OWNER_QUEUE && release_data_valid) begin
      token_data = data_beat0 || (release_two && data_beat1);
      token_j0 = release_last;
    end
  end

  // streamer
  assign discard_pop = current_valid && current_dest == DEST_DISCARD && beat_valid;
  assign park_pop = current_valid && current_dest == DEST_PARK && beat_valid && !(park_valid_q && park_last_q);
  assign direct_pop = owner == OWNER_DIRECT && beat_valid && space_one && token_space;
  assign beat_pop = discard_pop || park_pop || direct_pop || grant_direct;
  assign current_finish = (discard_pop || park_pop || direct_pop) && beat_eop;
  assign decision_take = decision_valid && (!current_valid || current_finish);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_started <= 1'b0;
    end else begin
      if (decision_take) begin
        current_valid <= 1'b1;
        current_started <= 1'b0;
      end else if (current_finish) begin
        current_valid <= 1'b0;
      end else if (grant_direct) begin
        current_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decision_take) begin
      current_dest <= decision_dest;
      current_queue <= decision_queue;
      current_index <= {decision_substream, decision_slot};
      current_class <= decision_class;
      current_stream <= decision_stream;
      current_hdr4 <= decision_hdr4;
      current_iv <= decision_iv;
      current_beat <= 8'd0;
    end else if (beat_pop) begin
      current_beat <= current_beat + 8'd1;
    end
  end

  // issue owner
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= OWNER_NONE;
      read_pending <= 1'b0;
    end else begin
      read_pending <= release_read_allowed;
      unique case (owner)
        OWNER_NONE: begin
          if (grant_queue != 2'b00) begin
            owner <= OWNER_QUEUE;
          end else if (grant_direct) begin
            owner <= OWNER_DIRECT;
          end
        end
        OWNER_DIRECT: begin
          if (current_finish) begin
            owner <= OWNER_NONE;
          end
        end
        OWNER_QUEUE: begin
          if (release_data_valid && release_last) begin
            owner <= OWNER_NONE;
          end
        end
        default: begin
          owner <= OWNER_NONE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (grant_queue != 2'b00) begin
      issue_beat <= 8'd0;
      issue_hdr4 <= head_hdr4[grant_index_queue];
    end else if (owner == OWNER_QUEUE && release_data_valid) begin
      issue_beat <= issue_beat + (release_two ? 8'd2 : 8'd1);
    end
  end

  // payload FIFO write register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pay_write <= 2'b00;
      load_push <= 1'b0;
    end else begin
      load_push <= issue_push;
      if (grant_direct) begin
        pay_write <= 2'b11;
      end else if (grant_queue != 2'b00 || direct_pop) begin
        pay_write <= 2'b01;
      end else if (owner == OWNER_QUEUE && release_data_valid) begin
        pay_write <= release_two ? 2'b11 : 2'b01;
      end else begin
        pay_write <= 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    load_index <= issue_index;
    if (grant_direct) begin
      pay_data0 <= prefix_word(current_index[0], current_class, current_stream);
      pay_data1 <= beat_data;
      pay_first <= 1'b1;
      pay_last <= 2'b00;
    end else if (grant_queue != 2'b00) begin
      pay_data0 <= prefix_word(head_index[grant_index_queue][0], head_class[grant_index_queue], head_stream[grant_index_queue]);
      pay_first <= 1'b1;
      pay_last <= 2'b00;
    end else if (direct_pop) begin
      pay_data0 <= beat_data;
      pay_first <= 1'b0;
      pay_last <= {1'b0, beat_eop};
    end else begin
      pay_data0 <= release_data[63:32];
      pay_data1 <= release_data[31:0];
      pay_first <= 1'b0;
      pay_last <= release_two ? {release_last, 1'b0} : {1'b0, release_last};
    end
  end

  // park register towards the hold-off queues
  logic park_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid_q <= 1'b0;
    end else begin
      park_valid_q <= park_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (park_pop) begin
      park_queue_q <= current_queue;
      park_first_q <= current_beat == 8'd0;
      park_last_q <= beat_eop;
      park_data <= beat_data;
    end
  end

  assign park_valid = park_valid_q;
  assign park_queue = park_queue_q;
  assign park_first = park_first_q;
  assign park_last = park_last_q;
  assign park_iv = current_iv;
  assign park_index = current_index;
  assign park_stream = current_stream;
  assign park_class = current_class;
  assign park_hdr4 = current_hdr4;

  // queue membership for the ordering rule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_entries <= '0;
      queue_posted <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        queue_entries[q] <= queue_entries[q] + 7'(commit_valid && commit_park && resolve_queue == 1'(q)) - 7'(grant_queue[q]);
        queue_posted[q] <= queue_posted[q] + 7'(commit_valid && commit_park && resolve_queue == 1'(q) && decision_class == 2'd0) - 7'(grant_queue[q] && head_class[q] == 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_of <= '0;
    end else if (commit_valid && commit_park) begin
      queue_of[decision_substream] <= resolve_queue;
    end
  end

endmodule
