// ==============================================================================
// scan_cells.v -- cells that the Liberty import leaves out
// ==============================================================================

// The enable latch is open while CLK is low, as in the kit's cell.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule

// The bond pad has no function, only its pin.
module bondpad_70x70 (
  inout pad
);
endmodule
