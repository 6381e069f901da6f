// behavioural model of the kit's larger integrated clock gate, which has the function of the
// ICGx2 at a higher drive, for the project's own simulations
module ICGx4DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx2_ASAP7_75t_L u_model (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
