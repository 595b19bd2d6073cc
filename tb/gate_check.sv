module ide_tx_gate_check (
  input logic       clk,
  input logic       rst_n,
  input bit         idle_window,
  input logic [5:0] gated_clk
);

  localparam string NAMES [6] = '{"u_gate_ring", "u_gate_keyexp", "u_gate_ghash", "u_gate_cipher", "u_gate_payload",
                                  "u_gate_holdoff"};

  // the reset synchronizer and the gate latch may take the first cycles of rst_n
  localparam int OPEN_FROM = 3;

  int rises [6];
  int seen [6];
  bit reported [6];
  int reset_cycles = 0;
  bit must_open = 1'b0;
  bit must_close = 1'b0;

  for (genvar i = 0; i < 6; i++) begin : g_gate
    int count = 0;
    always @(posedge gated_clk[i])
      count++;
    assign rises[i] = count;
  end

  initial
    for (int i = 0; i < 6; i++) begin
      seen[i] = 0;
      reported[i] = 1'b0;
    end

  // a gate output rises only with clk, so at the falling edge the count holds the cycle just ended
  always @(negedge clk) begin
    for (int i = 0; i < 6; i++) begin
      automatic int edges = rises[i] - seen[i];
      seen[i] = rises[i];
      if (must_open && edges != 1 && !reported[i]) begin
        reported[i] = 1'b1;
        ide_tx_tb.fail($sformatf("clock gate %s gave %0d edges in cycle %0d of rst_n, expected 1", NAMES[i], edges,
                                 reset_cycles));
      end
      if (must_close && edges != 0 && !reported[i]) begin
        reported[i] = 1'b1;
        ide_tx_tb.fail($sformatf("clock gate %s open in the idle window", NAMES[i]));
      end
    end

    reset_cycles = rst_n ? 0 : reset_cycles + 1;
    if ((!must_open && !rst_n && reset_cycles >= OPEN_FROM) || (!must_close && idle_window))
      for (int i = 0; i < 6; i++)
        reported[i] = 1'b0;
    must_open = !rst_n && reset_cycles >= OPEN_FROM;
    must_close = idle_window;
  end

endmodule

bind ide_tx_tb ide_tx_gate_check u_gate_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .idle_window (idle_window),
  .gated_clk   ({dut.u_gate_holdoff.gated_clk, dut.u_gate_payload.gated_clk, dut.u_gate_cipher.gated_clk,
                 dut.u_gate_ghash.gated_clk, dut.u_gate_keyexp.gated_clk, dut.u_gate_ring.gated_clk})
);
