module ring_cdc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_request,
  output logic        ring_complete,
  output logic [2:0]  ring_result,
  output logic [15:0] ring_result_data,
  output logic        core_in_reset,

  output logic        cmd_valid,
  output logic        cmd_abort,
  input  logic        cmd_done,
  input  logic [2:0]  cmd_result,
  input  logic [15:0] cmd_result_data
);

  // reset copies, two stages
  logic core_reset_copy_n;
  logic ring_reset_copy_n;

  sync_bit #(.STAGES(2)) u_core_reset_copy (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (core_reset_copy_n)
  );

  sync_bit #(.STAGES(2)) u_ring_reset_copy (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_rst_n),
    .q     (ring_reset_copy_n)
  );

  assign core_in_reset = !core_reset_copy_n;
  assign cmd_abort = !ring_reset_copy_n;

  // both ends of the acknowledge toggle clear on either reset
  logic ring_clear_n;
  logic core_clear_n;

  assign ring_clear_n = ring_rst_n && core_reset_copy_n;
  assign core_clear_n = rst_n && ring_reset_copy_n;

  // request toggle, ring_clk to clk, three stages. Both ends clear on rst_n alone, so a command
  // that the node has taken always reaches the core, where a ring reset drops it (cmd_abort), and
  // a ring reset never clears one end alone.
  logic request_toggle;
  logic request_synced;
  logic request_seen;

  always_ff @(posedge ring_clk) begin
    if (!core_reset_copy_n) begin
      request_toggle <= 1'b0;
    end else if (ring_request) begin
      request_toggle <= !request_toggle;
    end
  end

  sync_bit #(.STAGES(3)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_toggle),
    .q     (request_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced;
    end
  end

  assign cmd_valid = rst_n && request_synced != request_seen;

  // acknowledge toggle, clk to ring_clk, three stages, result held from the toggle on
  logic        acknowledge_toggle;
  logic        acknowledge_synced;
  logic        acknowledge_seen;
  logic [2:0]  result;
  logic [15:0] result_data;

  always_ff @(posedge clk) begin
    if (!core_clear_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (cmd_done) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_done) begin
      result <= cmd_result;
      result_data <= cmd_result_data;
    end
  end

  sync_bit #(.STAGES(3)) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_clear_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_synced)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_clear_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_synced;
    end
  end

  assign ring_complete = ring_clear_n && acknowledge_synced != acknowledge_seen;
  assign ring_result = result;
  assign ring_result_data = result_data;

endmodule
