// Input FIFO pop of the tile against the pop of the mutant, which the runner
// writes as MUTANT_VALUE from the mutated line of the RTL. The check is bound
// into the unchanged tile. Its inputs are free and its outputs open, so that
// Yosys drops all logic outside the cone of the check before the proof.
`include "mutant.svh"

module mutant_top_99_check (
  input  logic fifo_not_empty,
  input  logic run_q,
  input  logic last_slot,
  input  logic pop
);

  always_comb begin
    assert (pop == (`MUTANT_VALUE));
  end

endmodule

bind pda_tile mutant_top_99_check u_mutant_check (
  .fifo_not_empty (fifo_not_empty),
  .run_q          (run_q),
  .last_slot      (last_slot),
  .pop            (pop)
);

module mutant_top_99
  import pda_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       smp_valid,
  input  logic                       smp_first,
  input  logic [4*SAMPLE_BITS-1:0]   smp_data,
  input  logic                       cfg_we,
  input  logic [TABLE_ADDR_BITS-1:0] cfg_addr,
  input  logic [SAMPLE_BITS-1:0]     cfg_wdata,
  input  logic                       scan_en,
  input  logic [1:0]                 scan_in
);

  pda_tile u_tile (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_first (smp_first),
    .smp_data  (smp_data),
    .smp_taken (),
    .rec_valid (),
    .rec_well  (),
    .rec_frame (),
    .rec_data  (),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  ()
  );

endmodule
