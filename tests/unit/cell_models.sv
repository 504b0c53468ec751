// ============================================================================
// cell_models.sv      Behavioural kit cells for the unit testbenches
// ============================================================================

module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
