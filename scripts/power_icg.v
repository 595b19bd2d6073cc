// Yosys gives no module for a clock_gating_integrated_cell, so the ASAP7
// clock gates are written here from their Liberty statetable: a latch that is
// transparent while CLK is low, and GCLK = CLK & latch.
`define POWER_ICG(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @* \
    if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`POWER_ICG(ICGx1_ASAP7_75t_R)
`POWER_ICG(ICGx2_ASAP7_75t_R)
`POWER_ICG(ICGx2p67DC_ASAP7_75t_R)
`POWER_ICG(ICGx3_ASAP7_75t_R)
`POWER_ICG(ICGx4_ASAP7_75t_R)
`POWER_ICG(ICGx4DC_ASAP7_75t_R)
`POWER_ICG(ICGx5_ASAP7_75t_R)
`POWER_ICG(ICGx5p33DC_ASAP7_75t_R)
`POWER_ICG(ICGx6p67DC_ASAP7_75t_R)
`POWER_ICG(ICGx8DC_ASAP7_75t_R)
