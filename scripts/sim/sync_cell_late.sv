// Two-stage synchronizer that takes some input changes one edge late
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_q;
  logic stage2_q;
  logic held_q = 1'b0;
  integer seed;
  integer late_percent;

  // Each instance draws its own seed from the shared stream, mixed with the run's seed
  initial begin
    integer run_seed;
    if (!$value$plusargs("late_seed=%d", run_seed)) run_seed = 1;
    if (!$value$plusargs("late_percent=%d", late_percent)) late_percent = 0;
    seed = $random + run_seed * 7919;
  end

  // A change that the first stage would take is held back at most one edge
  always @(posedge clk) begin
    if ((d !== stage1_q) && !held_q && ((($random(seed) % 100) + 100) % 100 < late_percent)) begin
      held_q <= 1'b1;
    end else begin
      stage1_q <= d;
      held_q <= 1'b0;
    end
    stage2_q <= stage1_q;
  end

  assign q = stage2_q;

endmodule
