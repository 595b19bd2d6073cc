module ide_tx import ide_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        tl_valid,
  input  logic        tl_sop,
  input  logic        tl_eop,
  input  logic [31:0] tl_data,
  input  logic [2:0]  tl_stream,
  output logic        tl_ready,

  output logic        dl_valid,
  output logic        dl_sop,
  output logic        dl_eop,
  output logic [31:0] dl_data,
  input  logic        dl_ready,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_en,
  input  logic        scan_mode
);

  localparam int PAYLOAD_DEPTH = 32;
  localparam int KEYSTREAM_DEPTH = 8;
  localparam int EGRESS_DEPTH = 8;

  // resets
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // scan chains are stitched after synthesis, the tails are tied until then
  logic [7:0] chain_tail;

  assign chain_tail = 8'h00;
  assign scan_out = chain_tail & {8{scan_mode}};

  // framer and key slots
  logic        ready_q;
  logic        lookup_valid;
  logic [4:0]  lookup_substream;
  logic        lookup_ready;
  logic        lookup_done;
  logic        lookup_slot;
  logic        lookup_discard;
  logic [95:0] lookup_iv;
  logic [KEY_INDEXES-1:0] inflight_nonzero;
  logic [KEY_INDEXES-1:0] parked_nonzero;
  logic        commit_valid;
  logic        commit_park;
  logic [5:0]  commit_index;
  logic        release_valid;
  logic [5:0]  release_index;
  logic        complete_valid;
  logic [5:0]  complete_index;

  logic        park_valid;
  logic        park_queue;
  logic        park_first;
  logic        park_last;
  logic [31:0] park_data;
  logic [95:0] park_iv;
  logic [5:0]  park_index;
  logic [2:0]  park_stream;
  logic [1:0]  park_class;
  logic        park_hdr4;
  logic [1:0]  head_valid;
  logic [1:0][5:0]  head_index;
  logic [1:0][2:0]  head_stream;
  logic [1:0][1:0]  head_class;
  logic [1:0]       head_hdr4;
  logic [1:0][95:0] head_iv;
  logic [1:0]  queue_room;
  logic [1:0]  queue_write_busy;
  logic [1:0]  release_grant;
  logic        release_read_allowed;
  logic        release_data_valid;
  logic [63:0] release_data;
  logic        release_two;
  logic        release_last;
  logic        holdoff_busy;

  logic [1:0]  pay_write;
  logic [31:0] pay_data0;
  logic [31:0] pay_data1;
  logic        pay_first;
  logic [1:0]  pay_last;
  logic [$clog2(PAYLOAD_DEPTH):0] pay_level;
  logic        load_push;
  logic [5:0]  load_index;
  logic        load_space;

  logic        desc_push;
  logic [95:0] desc_iv;
  logic [5:0]  desc_index;
  logic        token_data;
  logic        token_j0;
  logic        desc_space;
  logic        token_space;
  logic        credit_return;

  assign tl_ready = ready_q && rst_n;

  ide_framer #(.PAYLOAD_DEPTH(PAYLOAD_DEPTH)) u_framer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .tl_valid             (tl_valid),
    .tl_sop               (tl_sop),
    .tl_eop               (tl_eop),
    .tl_data              (tl_data),
    .tl_stream            (tl_stream),
    .ready_q              (ready_q),
    .lookup_valid         (lookup_valid),
    .lookup_substream     (lookup_substream),
    .lookup_ready         (lookup_ready),
    .lookup_done          (lookup_done),
    .lookup_slot          (lookup_slot),
    .lookup_discard       (lookup_discard),
    .lookup_iv            (lookup_iv),
    .inflight_nonzero     (inflight_nonzero),
    .parked_nonzero       (parked_nonzero),
    .commit_valid         (commit_valid),
    .commit_park          (commit_park),
    .commit_index         (commit_index),
    .release_valid        (release_valid),
    .release_index        (release_index),
    .park_valid           (park_valid),
    .park_queue           (park_queue),
    .park_first           (park_first),
    .park_last            (park_last),
    .park_data            (park_data),
    .park_iv              (park_iv),
    .park_index           (park_index),
    .park_stream          (park_stream),
    .park_class           (park_class),
    .park_hdr4            (park_hdr4),
    .head_valid           (head_valid),
    .head_index           (head_index),
    .head_stream          (head_stream),
    .head_class           (head_class),
    .head_hdr4            (head_hdr4),
    .head_iv              (head_iv),
    .queue_room           (queue_room),
    .queue_write_busy     (queue_write_busy),
    .release_grant        (release_grant),
    .release_read_allowed (release_read_allowed),
    .release_data_valid   (release_data_valid),
    .release_data         (release_data),
    .release_two          (release_two),
    .release_last         (release_last),
    .pay_write            (pay_write),
    .pay_data0            (pay_data0),
    .pay_data1            (pay_data1),
    .pay_first            (pay_first),
    .pay_last             (pay_last),
    .pay_level            (pay_level),
    .load_push            (load_push),
    .load_index           (load_index),
    .load_space           (load_space),
    .desc_push            (desc_push),
    .desc_iv              (desc_iv),
    .desc_index           (desc_index),
    .token_data           (token_data),
    .token_j0             (token_j0),
    .desc_space           (desc_space),
    .token_space          (token_space)
  );

  // commands between the register ring and the key slots
  logic         ring_request;
  logic         ring_complete;
  logic [2:0]   ring_result;
  logic [15:0]  ring_result_data;
  logic         core_in_reset;
  logic [1:0]   staged_op;
  logic [4:0]   staged_substream;
  logic         staged_slot;
  logic [255:0] staged_key;
  logic [31:0]  staged_iv_fixed;
  logic [63:0]  staged_counter;
  logic         cmd_valid;
  logic         cmd_abort;
  logic         cmd_done;
  logic [2:0]   cmd_result;
  logic [15:0]  cmd_result_data;
  logic         ring_frame_q;

  ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_core_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_frame_q),
    .cmd_request     (ring_request),
    .cmd_op          (staged_op),
    .cmd_substream   (staged_substream),
    .cmd_slot        (staged_slot),
    .cmd_key         (staged_key),
    .cmd_iv_fixed    (staged_iv_fixed),
    .cmd_counter     (staged_counter),
    .cmd_complete    (ring_complete),
    .cmd_result      (ring_result),
    .cmd_result_data (ring_result_data),
    .core_in_reset   (core_in_reset)
  );

  // gated by the synchronizer output, which clears asynchronously, so that no port-to-port path
  // from the asynchronous ring_rst_n remains for the 4 ns output budget
  assign ring_out_frame = ring_frame_q && ring_core_rst_n;

  ring_cdc u_ring_cdc (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_core_rst_n),
    .ring_request     (ring_request),
    .ring_complete    (ring_complete),
    .ring_result      (ring_result),
    .ring_result_data (ring_result_data),
    .core_in_reset    (core_in_reset),
    .cmd_valid        (cmd_valid),
    .cmd_abort        (cmd_abort),
    .cmd_done         (cmd_done),
    .cmd_result       (cmd_result),
    .cmd_result_data  (cmd_result_data)
  );

  logic       keyexp_start;
  logic [5:0] keyexp_index;
  logic       keyexp_busy;
  logic       keyexp_done;

  ide_keyslot u_keyslot (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .lookup_valid     (lookup_valid),
    .lookup_substream (lookup_substream),
    .lookup_ready     (lookup_ready),
    .lookup_done      (lookup_done),
    .lookup_slot      (lookup_slot),
    .lookup_discard   (lookup_discard),
    .lookup_iv        (lookup_iv),
    .commit_valid     (commit_valid),
    .commit_park      (commit_park),
    .commit_index     (commit_index),
    .release_valid    (release_valid),
    .release_index    (release_index),
    .complete_valid   (complete_valid),
    .complete_index   (complete_index),
    .inflight_nonzero (inflight_nonzero),
    .parked_nonzero   (parked_nonzero),
    .cmd_valid        (cmd_valid),
    .cmd_op           (staged_op),
    .cmd_substream    (staged_substream),
    .cmd_slot         (staged_slot),
    .cmd_iv_fixed     (staged_iv_fixed),
    .cmd_counter      (staged_counter),
    .cmd_abort        (cmd_abort),
    .cmd_done         (cmd_done),
    .cmd_result       (cmd_result),
    .cmd_result_data  (cmd_result_data),
    .keyexp_start     (keyexp_start),
    .keyexp_index     (keyexp_index),
    .keyexp_busy      (keyexp_busy),
    .keyexp_done      (keyexp_done)
  );

  // clock gates near the root, held open while the core is in reset
  logic ring_busy;
  logic ghash_active;
  logic payload_active;
  logic cipher_active;
  logic ring_out_valid;
  logic load_valid;
  logic digit_valid;
  logic enable_ring;
  logic enable_keyexp;
  logic enable_ghash;
  logic enable_cipher;
  logic enable_payload;
  logic enable_holdoff;
  logic clk_ring;
  logic clk_keyexp;
  logic clk_ghash;
  logic clk_cipher;
  logic clk_payload;
  logic clk_holdoff;

  assign enable_ring = !core_rst_n || ring_busy;
  assign enable_keyexp = !core_rst_n || keyexp_busy || keyexp_start;
  assign enable_ghash = !core_rst_n || ghash_active || load_valid || digit_valid || keyexp_busy;
  assign enable_cipher = !core_rst_n || cipher_active || ring_out_valid;
  assign enable_payload = !core_rst_n || payload_active || pay_write != 2'b00 || load_push;
  assign enable_holdoff = !core_rst_n || holdoff_busy;

  clock_gate u_gate_ring (
    .clk         (clk),
    .enable      (enable_ring),
    .test_enable (scan_en),
    .gated_clk   (clk_ring)
  );

  clock_gate u_gate_keyexp (
    .clk         (clk),
    .enable      (enable_keyexp),
    .test_enable (scan_en),
    .gated_clk   (clk_keyexp)
  );

  clock_gate u_gate_ghash (
    .clk         (clk),
    .enable      (enable_ghash),
    .test_enable (scan_en),
    .gated_clk   (clk_ghash)
  );

  clock_gate u_gate_cipher (
    .clk         (clk),
    .enable      (enable_cipher),
    .test_enable (scan_en),
    .gated_clk   (clk_cipher)
  );

  clock_gate u_gate_payload (
    .clk         (clk),
    .enable      (enable_payload),
    .test_enable (scan_en),
    .gated_clk   (clk_payload)
  );

  clock_gate u_gate_holdoff (
    .clk         (clk),
    .enable      (enable_holdoff),
    .test_enable (scan_en),
    .gated_clk   (clk_holdoff)
  );

  ide_holdoff u_holdoff (
    .clk                  (clk_holdoff),
    .rst_n                (core_rst_n),
    .park_valid           (park_valid),
    .park_queue           (park_queue),
    .park_first           (park_first),
    .park_last            (park_last),
    .park_data            (park_data),
    .park_iv              (park_iv),
    .park_index           (park_index),
    .park_stream          (park_stream),
    .park_class           (park_class),
    .park_hdr4            (park_hdr4),
    .head_valid           (head_valid),
    .head_index           (head_index),
    .head_stream          (head_stream),
    .head_class           (head_class),
    .head_hdr4            (head_hdr4),
    .head_iv              (head_iv),
    .queue_room           (queue_room),
    .queue_write_busy     (queue_write_busy),
    .release_grant        (release_grant),
    .release_read_allowed (release_read_allowed),
    .release_data_valid   (release_data_valid),
    .release_data         (release_data),
    .release_two          (release_two),
    .release_last         (release_last),
    .busy                 (holdoff_busy)
  );

  // counter blocks, AES ring and key expander
  logic                      data_inject_valid;
  logic                      data_inject_ready;
  logic [127:0]              data_inject_block;
  logic [5:0]                data_inject_index;
  logic [RING_TAG_WIDTH-1:0] data_inject_tag;
  logic                      key_inject_valid;
  logic                      key_inject_ready;
  logic [127:0]              key_inject_block;
  logic [5:0]                key_inject_index;
  logic [RING_TAG_WIDTH-1:0] key_inject_tag;
  logic [127:0]              ring_out_block;
  logic [RING_TAG_WIDTH-1:0] ring_out_tag;
  logic                      bank_write_valid;
  logic                      bank_write_ready;
  logic [2:0]                bank_write_unit;
  logic [7:0]                bank_write_row;
  logic [127:0]              bank_write_data;
  logic                      hkey_write_valid;
  logic                      hkey_write_ready;
  logic [6:0]                hkey_write_row;
  logic [63:0]               hkey_write_data;

  ide_ctrgen #(.KEYSTREAM_DEPTH(KEYSTREAM_DEPTH)) u_ctrgen (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .desc_push         (desc_push),
    .desc_iv           (desc_iv),
    .desc_index        (desc_index),
    .token_data        (token_data),
    .token_j0          (token_j0),
    .desc_space        (desc_space),
    .token_space       (token_space),
    .credit_return     (credit_return),
    .data_inject_valid (data_inject_valid),
    .data_inject_ready (data_inject_ready),
    .data_inject_block (data_inject_block),
    .data_inject_index (data_inject_index),
    .data_inject_tag   (data_inject_tag)
  );

  aes_ring u_ring (
    .clk               (clk_ring),
    .rst_n             (core_rst_n),
    .key_inject_valid  (key_inject_valid),
    .key_inject_ready  (key_inject_ready),
    .key_inject_block  (key_inject_block),
    .key_inject_index  (key_inject_index),
    .key_inject_tag    (key_inject_tag),
    .data_inject_valid (data_inject_valid),
    .data_inject_ready (data_inject_ready),
    .data_inject_block (data_inject_block),
    .data_inject_index (data_inject_index),
    .data_inject_tag   (data_inject_tag),
    .out_valid         (ring_out_valid),
    .out_block         (ring_out_block),
    .out_tag           (ring_out_tag),
    .bank_write_valid  (bank_write_valid),
    .bank_write_ready  (bank_write_ready),
    .bank_write_unit   (bank_write_unit),
    .bank_write_row    (bank_write_row),
    .bank_write_data   (bank_write_data),
    .busy              (ring_busy)
  );

  ide_keyexp u_keyexp (
    .clk              (clk_keyexp),
    .rst_n            (core_rst_n),
    .start            (keyexp_start),
    .key              (staged_key),
    .key_index        (keyexp_index),
    .busy             (keyexp_busy),
    .done             (keyexp_done),
    .bank_write_valid (bank_write_valid),
    .bank_write_ready (bank_write_ready),
    .bank_write_unit  (bank_write_unit),
    .bank_write_row   (bank_write_row),
    .bank_write_data  (bank_write_data),
    .key_inject_valid (key_inject_valid),
    .key_inject_ready (key_inject_ready),
    .key_inject_block (key_inject_block),
    .key_inject_index (key_inject_index),
    .key_inject_tag   (key_inject_tag),
    .ring_out_valid   (ring_out_valid),
    .ring_out_block   (ring_out_block),
    .ring_out_tag     (ring_out_tag),
    .hkey_write_valid (hkey_write_valid),
    .hkey_write_ready (hkey_write_ready),
    .hkey_write_row   (hkey_write_row),
    .hkey_write_data  (hkey_write_data)
  );

  // cipher, GHASH and egress
  logic         load_ready;
  logic [5:0]   load_key_index;
  logic         digit_ready;
  logic [31:0]  digit;
  logic [1:0]   digit_position;
  logic         digit_block_end;
  logic         digit_last;
  logic         s_valid;
  logic         s_ready;
  logic [127:0] s_value;
  logic         egress_pop;
  logic         egress_valid;
  logic         egress_first;
  logic         egress_last;
  logic [31:0]  egress_data;
  logic         ej0_valid;
  logic [95:0]  ej0;
  logic         ej0_taken;

  ide_cipher #(
    .PAYLOAD_DEPTH   (PAYLOAD_DEPTH),
    .KEYSTREAM_DEPTH (KEYSTREAM_DEPTH),
    .EGRESS_DEPTH    (EGRESS_DEPTH)
  ) u_cipher (
    .clk_payload     (clk_payload),
    .clk_cipher      (clk_cipher),
    .rst_n           (core_rst_n),
    .pay_write       (pay_write),
    .pay_data0       (pay_data0),
    .pay_data1       (pay_data1),
    .pay_first       (pay_first),
    .pay_last        (pay_last),
    .pay_level       (pay_level),
    .load_push       (load_push),
    .load_index      (load_index),
    .load_space      (load_space),
    .ring_out_valid  (ring_out_valid),
    .ring_out_block  (ring_out_block),
    .ring_out_tag    (ring_out_tag),
    .credit_return   (credit_return),
    .load_valid      (load_valid),
    .load_ready      (load_ready),
    .load_key_index  (load_key_index),
    .digit_valid     (digit_valid),
    .digit_ready     (digit_ready),
    .digit           (digit),
    .digit_position  (digit_position),
    .digit_block_end (digit_block_end),
    .digit_last      (digit_last),
    .egress_pop      (egress_pop),
    .egress_valid    (egress_valid),
    .egress_first    (egress_first),
    .egress_last     (egress_last),
    .egress_data     (egress_data),
    .ej0_valid       (ej0_valid),
    .ej0             (ej0),
    .ej0_taken       (ej0_taken),
    .payload_active  (payload_active),
    .cipher_active   (cipher_active)
  );

  ide_ghash u_ghash (
    .clk              (clk_ghash),
    .rst_n            (core_rst_n),
    .hkey_write_valid (hkey_write_valid),
    .hkey_write_ready (hkey_write_ready),
    .hkey_write_row   (hkey_write_row),
    .hkey_write_data  (hkey_write_data),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_key_index   (load_key_index),
    .digit_valid      (digit_valid),
    .digit_ready      (digit_ready),
    .digit            (digit),
    .digit_position   (digit_position),
    .digit_block_end  (digit_block_end),
    .digit_last       (digit_last),
    .s_valid          (s_valid),
    .s_ready          (s_ready),
    .s_value          (s_value)
  );

  ide_egress u_egress (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .egress_valid   (egress_valid),
    .egress_first   (egress_first),
    .egress_last    (egress_last),
    .egress_data    (egress_data),
    .egress_pop     (egress_pop),
    .s_valid        (s_valid),
    .s_value        (s_value),
    .s_ready        (s_ready),
    .ej0_valid      (ej0_valid),
    .ej0            (ej0),
    .ej0_taken      (ej0_taken),
    .load_accepted  (load_valid && load_ready),
    .ghash_active   (ghash_active),
    .dl_valid       (dl_valid),
    .dl_sop         (dl_sop),
    .dl_eop         (dl_eop),
    .dl_data        (dl_data),
    .dl_ready       (dl_ready),
    .complete_valid (complete_valid),
    .complete_index (complete_index)
  );

endmodule
