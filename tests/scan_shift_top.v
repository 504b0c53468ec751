// ==============================================================================
// scan_shift_top.v -- die pins held as in shift mode
// ==============================================================================

module scan_shift_top (
  input        core_clk,
  input  [3:0] scan_in,
  output [3:0] scan_out
);

  // The tester holds rst_n high and spi_cs_n idle while it shifts.
  arneb_sru chip (
    .core_clk  (core_clk),
    .tx_clk    (1'b0),
    .rst_n     (1'b1),
    .rxa_clk   (1'b0),
    .rxa_data  (2'b00),
    .rxa_frame (1'b0),
    .txa_clk   (),
    .txa_data  (),
    .txa_frame (),
    .rxb_clk   (1'b0),
    .rxb_data  (2'b00),
    .rxb_frame (1'b0),
    .txb_clk   (),
    .txb_data  (),
    .txb_frame (),
    .spi_sck   (1'b0),
    .spi_cs_n  (1'b1),
    .spi_mosi  (1'b0),
    .spi_miso  (),
    .vcxo_ctrl (),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
