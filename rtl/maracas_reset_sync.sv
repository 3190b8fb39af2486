module maracas_reset_sync (
  input  logic clock,
  input  logic reset_n,
  output logic reset_early,
  output logic reset
);

  logic released;

  maracas_sync release_sync (
    .clock        (clock),
    .data         (reset_n),
    .synchronized (released)
  );

  // early reset leads by one cycle, both end together
  always_ff @(posedge clock) begin
    reset_early <= !released;
    reset <= !released && reset_early;
  end

endmodule
