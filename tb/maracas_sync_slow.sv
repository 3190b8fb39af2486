module maracas_sync (
  input  logic clock,
  input  logic data,
  output logic synchronized
);
  timeunit 1ns;
  timeprecision 1ps;

  logic    first;
  logic    second;
  logic    late;
  realtime changed;
  realtime last_edge;
  realtime period;
  int      late_share;
  int      late_window;
  int unsigned seed;
  int unsigned state;
  string   name;

  // Each instance draws from a generator of its own, seeded from the run's seed and its name, so
  // that a run repeats whatever order the simulator wakes the instances in.
  initial begin
    late_share = 50;
    late_window = 100;
    seed = 1;
    void'($value$plusargs("late_share=%d", late_share));
    void'($value$plusargs("late_window=%d", late_window));
    void'($value$plusargs("seed=%d", seed));
    name = $sformatf("%m");
    state = seed * 32'h9E37_79B9 + 32'h1234_5677;
    foreach (name[index])
      state = (state ^ name[index]) * 32'h0100_0193;
    if (state == 0)
      state = 1;
    late = 1'b0;
    changed = 0.0;
    last_edge = 0.0;
    period = 0.0;
  end

  // each change draws once whether it resolves late
  always @(data) begin
    changed = $realtime;
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    late = state % 100 < late_share;
  end

  // A change that lands within late_window percent of the period before an edge, and drew late,
  // is taken one edge later, as a first stage that resolved to its old value would be. The window
  // never reaches the edge after, so a change is delayed at most once.
  always @(posedge clock) begin
    if (late && first != data && $realtime - changed < period * late_window / 100.0)
      first <= first;
    else
      first <= data;
    second <= first;
    if (last_edge > 0.0)
      period = $realtime - last_edge;
    last_edge = $realtime;
  end

  assign synchronized = second;

endmodule
