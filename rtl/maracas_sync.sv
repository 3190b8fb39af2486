module maracas_sync (
  input  logic clock,
  input  logic data,
  output logic synchronized
);

  logic first;
  logic second;

  always_ff @(posedge clock) begin
    first <= data;
    second <= first;
  end

  assign synchronized = second;

endmodule
