// Kit clock gate as a black box. Yosys drops its instances in the tile proof
// with all logic outside the cone of the check, and the proof's script fails
// if one is left, so no result rests on a model of the cell.
(* blackbox *)
module ICGx1_ASAP7_75t_R (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);
endmodule
