module maracas_offset_check (
  input logic              clock,
  input logic              reset,
  input logic              issue_valid,
  input logic              issue_neighbour,
  input logic [1:0]        issue_direction,
  input logic signed [6:0] issue_x,
  input logic signed [6:0] issue_y
);

  // a neighbour lies one step from its round's centre (left, right, up, down), and that centre
  // is on the sample grid, at most one whole-sample move from (0, 0) for a step of 16 and two for 4
  function automatic logic reached(input logic [1:0] direction, input logic signed [6:0] x,
                                   input logic signed [6:0] y);
    int step;
    int reach;
    int centre_x;
    int centre_y;
    if ($isunknown({direction, x, y}))
      return 1'b0;
    for (int round = 0; round < 2; round++) begin
      step = (round == 0) ? 16 : 4;
      reach = (round == 0) ? 16 : 32;
      centre_x = int'(x);
      centre_y = int'(y);
      case (direction)
        2'd0: centre_x = centre_x + step;
        2'd1: centre_x = centre_x - step;
        2'd2: centre_y = centre_y + step;
        default: centre_y = centre_y - step;
      endcase
      if (centre_x % 16 == 0 && centre_y % 16 == 0
          && (centre_x < 0 ? -centre_x : centre_x) + (centre_y < 0 ? -centre_y : centre_y) <= reach)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // the out-of-range flags are written only at these issues
  neighbour_offset_reached: assert property (@(posedge clock) disable iff (reset !== 1'b0)
    issue_valid && issue_neighbour |-> reached(issue_direction, issue_x, issue_y))
    else $error("sequencer issued neighbour %0d at offset (%0d, %0d), which the search cannot reach",
                issue_direction, issue_x, issue_y);

endmodule

bind maracas_sequencer maracas_offset_check offset_check (
  .clock           (clock),
  .reset           (reset),
  .issue_valid     (issue_valid),
  .issue_neighbour (issue_neighbour),
  .issue_direction (issue_direction),
  .issue_x         (issue_x),
  .issue_y         (issue_y)
);
