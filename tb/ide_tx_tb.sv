`timescale 1ns/1ps

module ide_tx_tb;

  localparam int SCRIPT_WORDS = 131072;
  localparam int MAX_TLPS = 65536;
  localparam int MAX_ERRORS = 20;
  localparam longint WATCHDOG_CYCLES = 1000000;
  localparam int STUCK_CYCLES = 40000;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_TLP = 8'h01;
  localparam logic [7:0] OP_WAIT = 8'h02;
  localparam logic [7:0] OP_TL_IDLE = 8'h03;
  localparam logic [7:0] OP_DRAIN = 8'h04;
  localparam logic [7:0] OP_DL_READY = 8'h05;
  localparam logic [7:0] OP_TL_GAPS = 8'h06;
  localparam logic [7:0] OP_WAIT_TL_COUNT = 8'h07;
  localparam logic [7:0] OP_SET_COUNT = 8'h08;
  localparam logic [7:0] OP_MEASURE_START = 8'h09;
  localparam logic [7:0] OP_FIGURE_BUSY = 8'h0A;
  localparam logic [7:0] OP_LATENCY_MARK = 8'h0B;
  localparam logic [7:0] OP_FIGURE_LATENCY = 8'h0C;
  localparam logic [7:0] OP_FIGURE_TIME = 8'h0D;
  localparam logic [7:0] OP_CASE = 8'h0E;
  localparam logic [7:0] OP_CLOCK = 8'h0F;
  localparam logic [7:0] OP_RING = 8'h10;
  localparam logic [7:0] OP_POLL = 8'h11;
  localparam logic [7:0] OP_CMD_RETRY = 8'h12;
  localparam logic [7:0] OP_IMPLY = 8'h13;
  localparam logic [7:0] OP_ORDER = 8'h14;
  localparam logic [7:0] OP_TLP_SLOT = 8'h15;
  localparam logic [7:0] OP_SLOT_CHANGE = 8'h16;
  localparam logic [7:0] OP_CUT_OUTCOME = 8'h17;
  localparam logic [7:0] OP_CUT_SUMMARY = 8'h18;
  localparam logic [7:0] OP_IF = 8'h19;
  localparam logic [7:0] OP_CORE_RESET = 8'h20;
  localparam logic [7:0] OP_CORE_RESET_WAIT = 8'h21;
  localparam logic [7:0] OP_RING_RESET = 8'h22;
  localparam logic [7:0] OP_RING_RESET_FRAME = 8'h23;
  localparam logic [7:0] OP_CMD_RESET = 8'h24;
  localparam logic [7:0] OP_CMD_TLP = 8'h25;

  localparam int RING_CHECK = 1;
  localparam int RING_MAY_DROP = 2;
  localparam int RING_STORE = 4;

  // clocks and resets

  real period_ns = 1.0;
  real nominal_period_ns = 1.0;
  real ring_phase_ns = 0.3;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    nominal_period_ns = period_ns;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(ring_phase_ns);
    forever #4.0 ring_clk = ~ring_clk;
  end

  // dut

  logic tl_valid = 1'b0;
  logic tl_ready;
  logic tl_sop = 1'b0;
  logic tl_eop = 1'b0;
  logic [31:0] tl_data = '0;
  logic [2:0] tl_stream = '0;
  logic dl_valid;
  logic dl_ready = 1'b0;
  logic dl_sop;
  logic dl_eop;
  logic [31:0] dl_data;
  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_frame;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  ide_tx dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .tl_valid(tl_valid),
    .tl_ready(tl_ready),
    .tl_sop(tl_sop),
    .tl_eop(tl_eop),
    .tl_data(tl_data),
    .tl_stream(tl_stream),
    .dl_valid(dl_valid),
    .dl_ready(dl_ready),
    .dl_sop(dl_sop),
    .dl_eop(dl_eop),
    .dl_data(dl_data),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .scan_mode(scan_mode)
  );

  // shared state

  logic [31:0] script [SCRIPT_WORDS];
  string test_name = "";
  int error_count = 0;
  int case_number = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  int tlps_checked = 0;
  int frames_sent = 0;
  bit finished = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;
  logic [31:0] vars [4];
  int count_offset = 0;
  bit verbose = 1'b0;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  task automatic fail(string message);
    error_count++;
    if (error_count <= MAX_ERRORS)
      $display("ERROR cycle %0d (%0t) case %0d: %s", cycle, $realtime, case_number, message);
    if (error_count == MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d tlps checked, %0d ring frames, %0d clk cycles, %0d errors",
             test_name, tlps_checked, frames_sent, cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // script layout of a tlp

  function automatic int tlp_beats(int index);
    return int'(script[index][15:0]);
  endfunction

  function automatic int tlp_alternatives(int index);
    return index + 2 + tlp_beats(index);
  endfunction

  function automatic int op_length(int index);
    logic [7:0] opcode = script[index][31:24];
    int position;
    int count;
    case (opcode)
      OP_TLP: begin
        position = tlp_alternatives(index);
        count = int'(script[position]);
        position++;
        for (int i = 0; i < count; i++)
          position += 3 + int'(script[position][15:0]);
        return position - index;
      end
      OP_SET_COUNT: return 3;
      OP_RING: return 4;
      OP_POLL: return 4;
      OP_CMD_RETRY: return 3;
      OP_IMPLY: return 5;
      OP_ORDER: return 3;
      OP_TLP_SLOT: return 2;
      OP_SLOT_CHANGE: return 1 + int'(script[index][15:0]);
      OP_CUT_OUTCOME: return 1;
      OP_IF: return 3;
      OP_RING_RESET: return 2;
      OP_RING_RESET_FRAME: return 6;
      OP_CMD_RESET: return 4;
      OP_CMD_TLP: return 3 + op_length(index + 3);
      default: return 1;
    endcase
  endfunction

  function automatic int substream_of(int index);
    return 3 * int'(script[index + 1][15:8]) + int'(script[index + 1][7:0]);
  endfunction

  // expected tlps

  localparam int QUEUE_DEPTH = 1024;
  int expected_entry [24][QUEUE_DEPTH];
  int expected_head [24];
  int expected_tail [24];
  int core_epoch = 0;
  longint unsigned next_count [48];
  int tlp_index_of_sequence [MAX_TLPS];
  int tlp_epoch [MAX_TLPS];
  int outstanding [$];
  int leave_rank [MAX_TLPS];
  int leave_slot [MAX_TLPS];
  int leave_count = 0;

  function automatic bit may_pass(int later, int earlier);
    int later_substream = substream_of(tlp_index_of_sequence[later]);
    int earlier_substream = substream_of(tlp_index_of_sequence[earlier]);
    if (earlier_substream % 3 == 0)
      return 1'b0;
    if (later_substream % 3 == 0)
      return 1'b1;
    return later_substream != earlier_substream;
  endfunction

  task automatic expect_tlp(int index);
    int sequence_number = int'(script[index + 1][31:16]);
    int alternatives = int'(script[tlp_alternatives(index)]);
    tlp_index_of_sequence[sequence_number] = index;
    tlp_epoch[sequence_number] = core_epoch;
    if (alternatives > 0) begin
      expected_push(substream_of(index), index);
      outstanding.push_back(sequence_number);
    end
  endtask

  function automatic int expected_size(int s);
    return expected_tail[s] - expected_head[s];
  endfunction

  function automatic int expected_first(int s);
    return expected_entry[s][expected_head[s] % QUEUE_DEPTH];
  endfunction

  task automatic expected_push(int s, int index);
    if (expected_size(s) == QUEUE_DEPTH)
      fail("expected tlp queue overflow");
    expected_entry[s][expected_tail[s] % QUEUE_DEPTH] = index;
    expected_tail[s]++;
  endtask

  function automatic bit expected_empty();
    for (int s = 0; s < 24; s++)
      if (expected_size(s) != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // tl driver and rst_n control

  int tl_queue [$];
  int tl_current = -1;
  int tl_beat = 0;
  int tl_done_count = 0;
  int tl_gap_percent = 0;
  bit core_reset_request = 1'b0;
  int core_reset_length = 0;
  int core_reset_sync = 0;
  bit core_reset_fragment = 1'b0;
  int core_reset_counter = 40;
  int core_reset_flush = 0;
  bit core_in_reset = 1'b1;
  bit power_up = 1'b1;
  bit latency_armed = 1'b0;
  longint latency_start = -1;

  task automatic present_next_beat();
    if (tl_current < 0 && tl_queue.size() != 0) begin
      tl_current = tl_queue.pop_front();
      tl_beat = 0;
    end
    if (tl_current < 0 || (tl_gap_percent != 0 && chance(tl_gap_percent))) begin
      tl_valid <= 1'b0;
      tl_sop <= 1'b0;
      tl_eop <= 1'b0;
      tl_data <= next_random();
      tl_stream <= 3'(next_random());
    end else begin
      tl_valid <= 1'b1;
      tl_sop <= tl_beat == 0;
      tl_eop <= tl_beat == tlp_beats(tl_current) - 1;
      tl_data <= script[tl_current + 2 + tl_beat];
      tl_stream <= tl_beat == 0 ? script[tl_current + 1][10:8] : 3'(next_random());
    end
  endtask

  always @(posedge clk) begin
    automatic bit accepted = tl_valid && tl_ready;
    automatic bit holding = tl_valid && !tl_ready;
    cycle <= cycle + 1;

    if (!rst_n && tl_ready)
      fail("tl_ready is high during rst_n");

    if (accepted) begin
      if (tl_sop && latency_armed) begin
        latency_armed = 1'b0;
        latency_start = cycle;
      end
      if (tl_eop) begin
        tl_current = -1;
        tl_done_count++;
      end else begin
        tl_beat++;
      end
    end

    if (core_in_reset) begin
      if (core_reset_counter > 0)
        core_reset_counter--;
      if (core_reset_counter == 0) begin
        rst_n <= 1'b1;
        core_in_reset = 1'b0;
        power_up = 1'b0;
        if (!core_reset_fragment && tl_current >= 0) begin
          tl_current = -1;
          tl_done_count++;
        end
        for (int i = 0; i < core_reset_flush; i++) begin
          void'(tl_queue.pop_front());
          tl_done_count++;
        end
        core_reset_flush = 0;
        present_next_beat();
      end
    end else begin
      if (!holding)
        present_next_beat();
      // a synchronized reset starts right after an accepted beat, so that tl_ready would still be high without it
      if (core_reset_request) begin
        automatic bit first = accepted && tl_current >= 0 && tl_beat == 0;
        automatic bit middle = accepted && tl_current >= 0 && tl_beat != 0;
        if (core_reset_sync == 0 || (core_reset_sync == 1 && first) || (core_reset_sync == 2 && middle)) begin
          if (core_reset_sync != 0) begin
            tl_valid <= 1'b1;
            tl_sop <= tl_beat == 0;
            tl_eop <= tl_beat == tlp_beats(tl_current) - 1;
            tl_data <= script[tl_current + 2 + tl_beat];
            tl_stream <= script[tl_current + 1][10:8];
          end
          if (verbose)
            $display("cycle %0d: rst_n asserted for %0d cycles, tlp %0d beat %0d offered", cycle, core_reset_length,
                     tl_current >= 0 ? int'(script[tl_current + 1][31:16]) : -1, tl_beat);
          rst_n <= 1'b0;
          core_in_reset = 1'b1;
          core_reset_request = 1'b0;
          core_reset_counter = core_reset_length;
          core_reset_flush = tl_queue.size();
          core_epoch++;
        end
      end
    end
  end

  // dl back-pressure

  int dl_mode = 0;
  int dl_percent = 100;

  always @(posedge clk) begin
    case (dl_mode)
      0: dl_ready <= 1'b0;
      1: dl_ready <= 1'b1;
      default: dl_ready <= chance(dl_percent);
    endcase
  end

  // dl monitor

  logic [31:0] out_beats [140];
  int out_count = 0;
  int reset_cycles = 0;
  bit held_valid = 1'b0;
  logic [33:0] held_beat = '0;
  bit measuring = 1'b0;
  longint busy_count = 0;
  longint first_eop_cycle = -1;
  longint last_eop_cycle = -1;
  longint busy_at_first = 0;
  longint busy_at_last = 0;
  realtime first_eop_time = 0;
  realtime last_eop_time = 0;
  bit latency_waiting = 1'b0;
  longint latency_cycles = -1;
  bit idle_window = 1'b0;

  function automatic string substream_name(int s);
    return $sformatf("substream %0d (stream %0d class %0d)", s, s / 3, s % 3);
  endfunction

  task automatic check_order(int sequence_number);
    int kept [$];
    foreach (outstanding[i]) begin
      automatic int other = outstanding[i];
      if (other == sequence_number)
        continue;
      kept.push_back(other);
      if (other < sequence_number && tlp_epoch[other] == tlp_epoch[sequence_number] && !may_pass(sequence_number, other))
        fail($sformatf("tlp %0d (%s) left ahead of tlp %0d (%s)", sequence_number,
                       substream_name(substream_of(tlp_index_of_sequence[sequence_number])), other,
                       substream_name(substream_of(tlp_index_of_sequence[other]))));
    end
    outstanding = kept;
  endtask

  // returns the alternative whose slot and count fit, -1 if none
  function automatic int find_alternative(int index, int slot, int s);
    int position = tlp_alternatives(index);
    int count = int'(script[position]);
    position++;
    for (int i = 0; i < count; i++) begin
      if (int'(script[position][31:24]) == slot && {script[position + 1], script[position + 2]} == next_count[2 * s + slot])
        return position;
      position += 3 + int'(script[position][15:0]);
    end
    return -1;
  endfunction

  function automatic int alternative_by_content(int index, int length);
    int position = tlp_alternatives(index);
    int count = int'(script[position]);
    position++;
    for (int i = 0; i < count; i++) begin
      automatic bit same = int'(script[position][15:0]) == length;
      for (int k = 0; k < length && same; k++)
        same = script[position + 3 + k] == out_beats[k];
      if (same)
        return position;
      position += 3 + int'(script[position][15:0]);
    end
    return -1;
  endfunction

  task automatic finish_tlp(bit complete);
    logic [31:0] prefix = out_beats[0];
    int stream = int'(prefix[15:8]);
    int tlp_class = int'(prefix[19:16]);
    int slot = int'(prefix[22]);
    int s = 3 * stream + tlp_class;
    int index;
    int sequence_number;
    int position;
    int length;
    if (prefix[31:24] != 8'h93 || prefix[23] != 1'b1 || prefix[21:20] != 2'b00 || prefix[7:0] != 8'h00
        || stream > 7 || tlp_class > 2) begin
      fail($sformatf("bad ide prefix %08x", prefix));
      return;
    end
    if (expected_size(s) == 0) begin
      fail($sformatf("unexpected tlp on %s, prefix %08x header %08x", substream_name(s), prefix, out_beats[1]));
      return;
    end
    index = expected_first(s);
    sequence_number = int'(script[index + 1][31:16]);
    position = find_alternative(index, slot, s);
    if (position < 0) begin
      automatic int other = alternative_by_content(index, out_count);
      if (other >= 0)
        fail($sformatf("tlp %0d on %s used slot %0d count %0h, expected count %0h of that slot (iv reuse or skipped count)",
                       sequence_number, substream_name(s), slot, {script[other + 1], script[other + 2]},
                       next_count[2 * s + slot]));
      else
        fail($sformatf("tlp %0d on %s: no expected form with slot %0d count %0h, first word out %08x",
                       sequence_number, substream_name(s), slot, next_count[2 * s + slot], out_beats[0]));
      expected_head[s]++;
      check_order(sequence_number);
      return;
    end
    length = int'(script[position][15:0]);
    if (verbose) begin
      string ending = complete ? "complete" : "cut";
      $display("cycle %0d: tlp %0d out on %s slot %0d count %0h, %0d beats, %s", cycle, sequence_number,
               substream_name(s), slot, next_count[2 * s + slot], out_count, ending);
    end
    if (complete && out_count != length)
      fail($sformatf("tlp %0d on %s has %0d beats, expected %0d", sequence_number, substream_name(s), out_count, length));
    for (int k = 0; k < out_count && k < length; k++)
      if (out_beats[k] != script[position + 3 + k]) begin
        fail($sformatf("tlp %0d on %s beat %0d is %08x, expected %08x (slot %0d count %0h)", sequence_number,
                       substream_name(s), k, out_beats[k], script[position + 3 + k], slot, next_count[2 * s + slot]));
        break;
      end
    expected_head[s]++;
    next_count[2 * s + slot]++;
    if (complete) begin
      tlps_checked++;
      leave_rank[sequence_number] = leave_count++;
      leave_slot[sequence_number] = slot;
      check_order(sequence_number);
    end
  endtask

  task automatic flush_expected();
    int kept [$];
    if (out_count != 0)
      finish_tlp(1'b0);
    out_count = 0;
    for (int s = 0; s < 24; s++)
      while (expected_size(s) != 0 && tlp_epoch[int'(script[expected_first(s) + 1][31:16])] < core_epoch)
        expected_head[s]++;
    foreach (outstanding[i])
      if (tlp_epoch[outstanding[i]] == core_epoch)
        kept.push_back(outstanding[i]);
    outstanding = kept;
  endtask

  task automatic take_beat();
    if (dl_sop != (out_count == 0)) begin
      fail($sformatf("dl_sop is %0d on beat %0d of a tlp", dl_sop, out_count));
      if (dl_sop)
        out_count = 0;
    end
    if (out_count >= 140) begin
      fail("tlp longer than 140 beats");
      out_count = 0;
    end
    out_beats[out_count] = dl_data;
    out_count++;
    busy_count++;
    if (latency_waiting && out_count >= 2 && out_count == 2 + (out_beats[1][29] ? 4 : 3)) begin
      latency_waiting = 1'b0;
      latency_cycles = cycle - latency_start;
    end
    if (dl_eop) begin
      finish_tlp(1'b1);
      out_count = 0;
      if (measuring) begin
        if (first_eop_cycle < 0) begin
          first_eop_cycle = cycle;
          busy_at_first = busy_count;
          first_eop_time = $realtime;
        end
        last_eop_cycle = cycle;
        busy_at_last = busy_count;
        last_eop_time = $realtime;
      end
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (!power_up) begin
        if (reset_cycles == 1 && dl_valid && dl_ready)
          take_beat();
        if (reset_cycles == 1)
          flush_expected();
        if (reset_cycles > 1 && dl_valid)
          fail("dl_valid is high after the first cycle of rst_n");
      end
      held_valid = 1'b0;
    end else begin
      reset_cycles = 0;
      if (held_valid && (!dl_valid || {dl_sop, dl_eop, dl_data} != held_beat))
        fail("dl beat changed before it was accepted");
      held_valid = dl_valid && !dl_ready;
      held_beat = {dl_sop, dl_eop, dl_data};
      if (dl_valid && dl_ready)
        take_beat();
    end
    if (!power_up && scan_out != 8'h00)
      fail($sformatf("scan_out is %02x with scan_mode low", scan_out));
  end

  // ring

  logic ring_in_frame_sampled = 1'b0;
  bit ring_power_up = 1'b1;
  bit ring_check_frame = 1'b1;
  bit command_sent = 1'b0;
  bit signal_command = 1'b0;
  logic [7:0] frame_out [6];
  bit frame_present [6];

  // a reset that falls exactly on the sampling edge is judged at the next edge, since in zero-delay
  // simulation the flop clear behind ring_out_frame has not run yet at that instant
  realtime ring_rst_fall = -1.0;
  always @(negedge ring_rst_n)
    ring_rst_fall = $realtime;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (!ring_rst_n && ring_out_frame && $realtime != ring_rst_fall)
      fail("ring_out_frame is high during ring_rst_n");
    if (!ring_power_up && ring_rst_n && !ring_in_frame_sampled && (ring_out_frame || ring_out_data != 8'h00))
      fail($sformatf("ring output %0d/%02x without an input frame", ring_out_frame, ring_out_data));
    ring_in_frame_sampled <= ring_in_frame;
  end

  // inputs change at negedges and the forwarded bytes are sampled there too, so nothing races the ring_clk edge
  task automatic ring_frame(input logic [7:0] b0, input logic [7:0] b1, input logic [31:0] data, input bit start_now);
    logic [7:0] bytes [6];
    bytes[0] = b0;
    bytes[1] = b1;
    bytes[2] = data[31:24];
    bytes[3] = data[23:16];
    bytes[4] = data[15:8];
    bytes[5] = data[7:0];
    for (int k = 0; k < 7; k++) begin
      if (!(start_now && k == 0))
        @(negedge ring_clk);
      if (k >= 1) begin
        frame_present[k - 1] = ring_out_frame;
        frame_out[k - 1] = ring_out_data;
      end
      if (k < 6) begin
        ring_in_frame = 1'b1;
        ring_in_data = bytes[k];
        if (k == 5 && signal_command)
          command_sent = 1'b1;
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'(next_random());
      end
    end
    frames_sent++;
  endtask

  // checks the forwarded frame and returns the data of a hop 0 read
  task automatic check_frame(input logic [7:0] b0, input logic [7:0] b1, input logic [31:0] data, input int flags,
                             output logic [31:0] value);
    logic [7:0] expected [6];
    bit executed = b0[7:6] <= 2'd1 && b0[5:0] == 6'd0;
    bit missing = 1'b0;
    int present = 0;
    expected[0] = b0[7:6] <= 2'd1 ? (b0[5:0] == 6'd0 ? 8'h80 : b0 - 8'd1) : b0;
    expected[1] = b1;
    expected[2] = data[31:24];
    expected[3] = data[23:16];
    expected[4] = data[15:8];
    expected[5] = data[7:0];
    value = {frame_out[2], frame_out[3], frame_out[4], frame_out[5]};
    for (int k = 0; k < 6; k++) begin
      if (frame_present[k])
        present++;
      if (frame_present[k] && missing)
        fail($sformatf("frame %02x %02x: byte %0d forwarded after a byte was dropped", b0, b1, k));
      if (!frame_present[k])
        missing = 1'b1;
      else if (!(executed && b0[7:6] == 2'd0 && k >= 2) && frame_out[k] != expected[k])
        fail($sformatf("frame %02x %02x: byte %0d forwarded as %02x, expected %02x", b0, b1, k, frame_out[k], expected[k]));
    end
    if (ring_check_frame && present != 6 && !((flags & RING_MAY_DROP) != 0 && present == 0))
      fail($sformatf("frame %02x %02x: %0d of 6 bytes forwarded", b0, b1, present));
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    ring_frame(8'h00, address, next_random(), 1'b0);
    check_frame(8'h00, address, 32'h0, 0, value);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    ring_frame(8'h40, address, data, 1'b0);
    check_frame(8'h40, address, data, 0, value);
  endtask

  task automatic poll_status(output logic [31:0] status);
    int reads = 0;
    do begin
      register_read(8'h02, status);
      reads++;
    end while (status[0] && reads < 100);
    if (status[0])
      fail("STATUS busy after 100 reads");
  endtask

  function automatic logic [31:0] with_offset(logic [31:0] value);
    logic [31:0] adjusted = value;
    adjusted[15:8] = value[15:8] + 8'(count_offset);
    return adjusted;
  endfunction

  // resets from the script

  task automatic core_reset(int length, int sync, bit fragment);
    int waited = 0;
    core_reset_length = length;
    core_reset_sync = sync;
    core_reset_fragment = fragment;
    core_reset_request = 1'b1;
    while (core_reset_request && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (core_reset_request) begin
      fail("no beat offered to hold at the start of rst_n");
      core_reset_sync = 0;
      wait (!core_reset_request);
    end
  endtask

  task automatic ring_reset(int length, int offset_ps);
    @(posedge ring_clk);
    #(real'(offset_ps) / 1000.0);
    ring_rst_n = 1'b0;
    count_offset = 0;
    @(posedge ring_clk);
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // script interpreter

  task automatic wait_until_tl_idle();
    int waited = 0;
    while ((tl_queue.size() != 0 || tl_current >= 0) && waited < STUCK_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (tl_queue.size() != 0 || tl_current >= 0) begin
      fail($sformatf("tl_* still busy after %0d cycles, %0d tlps queued, tl_ready %0d", waited, tl_queue.size(), tl_ready));
      finish_run();
    end
  endtask

  task automatic drain();
    int waited = 0;
    wait_until_tl_idle();
    while ((!expected_empty() || out_count != 0) && waited < STUCK_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (!expected_empty()) begin
      for (int s = 0; s < 24; s++)
        if (expected_size(s) != 0)
          fail($sformatf("%0d tlps never left on %s within %0d cycles, first is tlp %0d", expected_size(s),
                         substream_name(s), STUCK_CYCLES, int'(script[expected_first(s) + 1][31:16])));
      finish_run();
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic run_ring_op(int pc);
    logic [31:0] word = script[pc];
    int flags = int'(word[23:16]);
    logic [31:0] value;
    ring_frame(word[15:8], word[7:0], script[pc + 1], 1'b0);
    check_frame(word[15:8], word[7:0], script[pc + 1], flags, value);
    if ((flags & RING_CHECK) != 0 && frame_present[5] && ((value ^ script[pc + 2]) & script[pc + 3]) != 0)
      fail($sformatf("register %02x reads %08x, expected %08x under mask %08x", word[7:0], value, script[pc + 2],
                     script[pc + 3]));
    if ((flags & RING_STORE) != 0)
      vars[(flags >> 4) & 3] = value;
  endtask

  task automatic run_poll(int pc);
    logic [31:0] status;
    int result;
    poll_status(status);
    result = int'(status[7:4]);
    if (!script[pc + 3][result])
      fail($sformatf("command result %0d, allowed set %04x (STATUS %08x)", result, script[pc + 3][15:0], status));
    if (((status ^ with_offset(script[pc + 1])) & script[pc + 2]) != 0)
      fail($sformatf("STATUS %08x, expected %08x under mask %08x", status, with_offset(script[pc + 1]), script[pc + 2]));
    vars[script[pc][1:0]] = status;
  endtask

  task automatic run_retry(int pc);
    logic [31:0] status;
    int attempts = 0;
    do begin
      if (attempts > 0) begin
        count_offset++;
        repeat (40) @(posedge clk);
      end
      register_write(8'h01, script[pc + 1]);
      poll_status(status);
      attempts++;
    end while (script[pc][int'(status[7:4])] && attempts < int'(script[pc + 2]));
    if (status[7:4] != 4'd0)
      fail($sformatf("command %08x ends with result %0d after %0d attempts", script[pc + 1], status[7:4], attempts));
  endtask

  // loads cut by ring_rst_n

  int cut_offset_ps = 0;
  int cut_errors = 0;
  int cuts = 0;
  int cuts_invalid = 0;
  int cuts_new_key = 0;
  int cuts_failed = 0;
  string cut_pattern = "";

  task automatic cut_outcome(logic [23:0] argument);
    bit valid = vars[argument[1:0]][2 + int'(argument[8])];
    cuts++;
    if (error_count > cut_errors) begin
      cuts_failed++;
      cut_pattern = {cut_pattern, "x"};
      $display("load cut %0.3f ns after its last byte fails, query shows slot %0s", real'(cut_offset_ps) / 1000.0,
               valid ? "valid" : "invalid");
    end else if (valid) begin
      cuts_new_key++;
      cut_pattern = {cut_pattern, "n"};
    end else begin
      cuts_invalid++;
      cut_pattern = {cut_pattern, "i"};
    end
  endtask

  task automatic cut_summary();
    $display("load cuts: %s (i slot invalid, n new key, x failed)", cut_pattern);
    $display("load cuts by ring_rst_n: %0d, slot invalid %0d, new key %0d, failed %0d", cuts, cuts_invalid, cuts_new_key,
             cuts_failed);
    if (cuts == 0)
      fail("no load was cut");
    cut_pattern = "";
    cuts = 0;
    cuts_invalid = 0;
    cuts_new_key = 0;
    cuts_failed = 0;
  endtask

  // kind 0 asserts ring_rst_n offset ps after the edge that takes the last byte, kind 2 after the
  // falling edge before it
  task automatic run_command_reset(int pc);
    int kind = int'(script[pc][1:0]);
    int offset = int'(script[pc + 2]);
    int core_length = int'(script[pc + 3][31:16]);
    int ring_length = int'(script[pc + 3][15:0]);
    logic [31:0] value;
    if (kind == 0) begin
      cut_offset_ps = offset;
      cut_errors = error_count;
    end
    command_sent = 1'b0;
    signal_command = 1'b1;
    fork
      begin
        ring_frame(8'h40, 8'h01, script[pc + 1], 1'b0);
        signal_command = 1'b0;
      end
      begin
        wait (command_sent);
        if (kind == 0 || kind == 2) begin
          if (kind == 0)
            @(posedge ring_clk);
          #(real'(offset) / 1000.0);
          ring_rst_n = 1'b0;
          count_offset = 0;
          @(posedge ring_clk);
          repeat (ring_length) @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end else begin
          repeat (offset) @(posedge clk);
          if (kind == 3)
            fork
              begin
                #(period_ns * 0.3);
                ring_rst_n = 1'b0;
                count_offset = 0;
                @(posedge ring_clk);
                repeat (ring_length) @(negedge ring_clk);
                ring_rst_n = 1'b1;
              end
            join_none
          core_reset(core_length, 0, 1'b0);
          wait (!core_in_reset);
        end
      end
    join
    wait (ring_rst_n && !core_in_reset);
    ring_check_frame = kind == 1;
    check_frame(8'h40, 8'h01, script[pc + 1], 0, value);
    ring_check_frame = 1'b1;
  endtask

  // the tlp op that follows is queued offset clk cycles after the command's last byte
  task automatic run_command_tlp(int pc);
    logic [31:0] value;
    command_sent = 1'b0;
    signal_command = 1'b1;
    fork
      begin
        ring_frame(8'h40, 8'h01, script[pc + 1], 1'b0);
        signal_command = 1'b0;
      end
      begin
        wait (command_sent);
        repeat (int'(script[pc + 2])) @(posedge clk);
        expect_tlp(pc + 3);
        tl_queue.push_back(pc + 3);
      end
    join
    check_frame(8'h40, 8'h01, script[pc + 1], 0, value);
  endtask

  task automatic run_ring_reset_frame(int pc);
    logic [31:0] value;
    logic [7:0] bytes [6];
    bytes[0] = script[pc + 1][15:8];
    bytes[1] = script[pc + 1][7:0];
    bytes[2] = script[pc + 2][31:24];
    bytes[3] = script[pc + 2][23:16];
    bytes[4] = script[pc + 2][15:8];
    bytes[5] = script[pc + 2][7:0];
    for (int k = 0; k < 7; k++) begin
      @(negedge ring_clk);
      if (k >= 1) begin
        frame_present[k - 1] = ring_out_frame;
        frame_out[k - 1] = ring_out_data;
      end
      if (k == 1) begin
        ring_rst_n = 1'b0;
        count_offset = 0;
      end
      if (k < 6) begin
        ring_in_frame = 1'b1;
        ring_in_data = bytes[k];
      end else begin
        ring_in_frame = 1'b0;
        ring_in_data = 8'(next_random());
      end
    end
    ring_check_frame = 1'b0;
    check_frame(bytes[0], bytes[1], script[pc + 2], 0, value);
    ring_check_frame = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_frame(script[pc + 3][15:8], script[pc + 3][7:0], 32'h0, 1'b1);
    check_frame(script[pc + 3][15:8], script[pc + 3][7:0], 32'h0, RING_MAY_DROP, value);
    if (frame_present[5] && ((value ^ script[pc + 4]) & script[pc + 5]) != 0)
      fail($sformatf("read in the first cycle after ring_rst_n gives %08x, expected %08x", value, script[pc + 4]));
  endtask

  task automatic run_script();
    int pc = 0;
    forever begin
      logic [31:0] word = script[pc];
      logic [23:0] argument = word[23:0];
      int skip = 0;
      case (word[31:24])
        OP_END: return;
        OP_CASE: begin
          case_number = int'(argument);
          $display("case %0d at cycle %0d", case_number, cycle);
        end
        OP_CLOCK: begin
          period_ns = argument == 0 ? nominal_period_ns : real'(argument) / 1000.0;
          $display("clk period %0.3f ns from cycle %0d", period_ns, cycle);
        end
        OP_TLP: begin
          expect_tlp(pc);
          tl_queue.push_back(pc);
        end
        OP_WAIT: repeat (int'(argument)) @(posedge clk);
        OP_TL_IDLE: wait_until_tl_idle();
        OP_DRAIN: drain();
        OP_DL_READY: begin
          dl_mode = int'(argument[1:0]);
          dl_percent = int'(argument[15:8]);
        end
        OP_TL_GAPS: tl_gap_percent = int'(argument);
        OP_WAIT_TL_COUNT: begin
          int waited = 0;
          while (tl_done_count < int'(argument) && waited < STUCK_CYCLES) begin
            @(posedge clk);
            waited++;
          end
          if (tl_done_count < int'(argument))
            fail($sformatf("only %0d tlps accepted, waiting for %0d", tl_done_count, argument));
        end
        OP_SET_COUNT: next_count[argument[5:0]] = {script[pc + 1], script[pc + 2]};
        OP_MEASURE_START: begin
          measuring = 1'b1;
          first_eop_cycle = -1;
          last_eop_cycle = -1;
        end
        OP_FIGURE_BUSY: begin
          real percent = 0.0;
          if (last_eop_cycle > first_eop_cycle && first_eop_cycle >= 0)
            percent = 100.0 * real'(busy_at_last - busy_at_first) / real'(last_eop_cycle - first_eop_cycle);
          else
            fail("no window for the busy figure");
          if (argument[7:0] == 8'd0) begin
            $display("FIGURE tx_busy_pct %0.2f", percent);
            $display("FIGURE workload_start_ns %0.1f", first_eop_time);
            $display("FIGURE workload_end_ns %0.1f", last_eop_time);
          end else begin
            $display("FIGURE tx_busy_3dw_pct %0.2f", percent);
          end
          if (argument[8] && percent < 99.5)
            fail($sformatf("busy %0.2f%% over %0d cycles, below 99.5%%", percent, last_eop_cycle - first_eop_cycle));
          measuring = 1'b0;
        end
        OP_LATENCY_MARK: begin
          latency_armed = 1'b1;
          latency_waiting = 1'b1;
          latency_cycles = -1;
        end
        OP_FIGURE_LATENCY: begin
          $display("FIGURE first_ciphertext_cycles %0d", latency_cycles);
          if (latency_cycles < 0 || latency_cycles > longint'(argument))
            fail($sformatf("first ciphertext after %0d cycles, limit %0d", latency_cycles, argument));
        end
        OP_FIGURE_TIME: begin
          idle_window = argument == 0;
          if (argument == 0)
            $display("FIGURE idle_start_ns %0.1f", $realtime);
          else
            $display("FIGURE idle_end_ns %0.1f", $realtime);
        end
        OP_RING: run_ring_op(pc);
        OP_POLL: run_poll(pc);
        OP_CMD_RETRY: run_retry(pc);
        OP_IMPLY: begin
          int a = int'(argument[7:4]);
          int b = int'(argument[3:0]);
          if ((vars[a] & script[pc + 1]) == script[pc + 2] && (vars[b] & script[pc + 3]) != script[pc + 4])
            fail($sformatf("%08x under %08x is %08x, so %08x under %08x must be %08x", vars[a], script[pc + 1],
                           script[pc + 2], vars[b], script[pc + 3], script[pc + 4]));
        end
        OP_ORDER: begin
          int first = int'(script[pc + 1]);
          int second = int'(script[pc + 2]);
          if (leave_rank[first] < 0 || leave_rank[second] < 0)
            fail($sformatf("tlp %0d or tlp %0d never left whole", first, second));
          else if (leave_rank[second] < leave_rank[first])
            fail($sformatf("tlp %0d left ahead of tlp %0d, which needed no parking and may pass it", second, first));
        end
        OP_TLP_SLOT: begin
          int sequence_number = int'(script[pc + 1]);
          if (leave_rank[sequence_number] < 0)
            fail($sformatf("tlp %0d never left whole", sequence_number));
          else
            vars[argument[1:0]] = 32'(leave_slot[sequence_number]);
        end
        OP_SLOT_CHANGE: begin
          string pattern = "";
          int changes = 0;
          bit kept = 1'b1;
          for (int i = 0; i < int'(argument[15:0]); i++) begin
            int sequence_number = int'(script[pc + 1 + i][31:8]);
            bit old_slot = script[pc + 1 + i][0];
            bit now_kept = leave_rank[sequence_number] >= 0 && leave_slot[sequence_number] == int'(old_slot);
            pattern = {pattern, leave_rank[sequence_number] < 0 ? "-" : (now_kept ? "o" : "n")};
            if (leave_rank[sequence_number] < 0 || (now_kept && !kept))
              changes = 2;
            else if (now_kept != kept)
              changes++;
            kept = now_kept;
          end
          $display("slots over the sweep: %s (o old slot, n new slot)", pattern);
          if (changes != 1 || pattern[0] != "o")
            fail($sformatf("slots over the sweep are %s, expected the old slot up to one step and the new slot after it",
                           pattern));
        end
        OP_IF: begin
          if ((vars[argument[1:0]] & script[pc + 1]) != script[pc + 2])
            skip = op_length(pc + 3);
        end
        OP_CUT_OUTCOME: cut_outcome(argument);
        OP_CUT_SUMMARY: cut_summary();
        OP_CORE_RESET: begin
          core_reset(int'(argument[15:0]), int'(argument[17:16]), argument[18]);
          if (argument[19])
            wait (!core_in_reset);
        end
        OP_CORE_RESET_WAIT: wait (!core_in_reset);
        OP_RING_RESET: ring_reset(int'(argument), int'(script[pc + 1]));
        OP_RING_RESET_FRAME: run_ring_reset_frame(pc);
        OP_CMD_RESET: run_command_reset(pc);
        OP_CMD_TLP: run_command_tlp(pc);
        default: begin
          fail($sformatf("unknown script word %08x at %0d", word, pc));
          return;
        end
      endcase
      pc += op_length(pc) + skip;
    end
  endtask

  // run

  initial begin
    int file;
    int seed;
    string path;
    for (int i = 0; i < 48; i++)
      next_count[i] = 0;
    for (int i = 0; i < MAX_TLPS; i++) begin
      leave_rank[i] = -1;
      leave_slot[i] = -1;
    end
    for (int i = 0; i < 24; i++) begin
      expected_head[i] = 0;
      expected_tail[i] = 0;
    end
    for (int i = 0; i < 4; i++)
      vars[i] = '0;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h9E37_79B9 * (seed + 1);
    path = {"tests/cases/", test_name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot read %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $fclose(file);
    for (int i = 0; i < SCRIPT_WORDS; i++)
      script[i] = '0;
    $readmemh(path, script);

    repeat (4) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_power_up = 1'b0;
    wait (!core_in_reset);
    repeat (60) @(posedge clk);
    run_script();
    drain();
    finish_run();
  end

  initial begin
    wait (cycle > WATCHDOG_CYCLES);
    fail($sformatf("watchdog after %0d cycles", WATCHDOG_CYCLES));
    finish_run();
  end

endmodule
