module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] chain;

  // asserted at once, released after two clock edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      chain <= 2'b00;
    end else begin
      chain <= {chain[0], 1'b1};
    end
  end

  // scan shift drives the reset from the pin
  assign rst_n_out = scan_mode ? rst_n_in : chain[1];

endmodule
