module gate_level_enable_race;
  reg clock = 1'b0;
  integer cycle = 0;
  integer differ = 0;
  wire [7:0] count_n;
  wire [7:0] count = ~count_n;
  wire [7:0] count_next = count + 8'd1;
  wire enable_n;
  wire enable = ~enable_n;
  wire gated_clock;
  reg [7:0] gated_sample = 8'd0;
  reg [7:0] plain_sample = 8'd0;

  always #5 clock = ~clock;

  genvar i;
  for (i = 0; i < 8; i = i + 1) begin : count_bits
    DFFHQNx1_ASAP7_75t_R flop (.QN(count_n[i]), .D(count_next[i]), .CLK(clock));
  end
  DFFHQNx1_ASAP7_75t_R enable_flop (.QN(enable_n), .D(~enable), .CLK(clock));

  ICGx1_ASAP7_75t_R gate (.GCLK(gated_clock), .ENA(enable), .SE(1'b0), .CLK(clock));

  // the same register twice, once on the gated clock and once with the enable in its logic
  always @(posedge gated_clock)
    gated_sample <= count;

  always @(posedge clock)
    if (enable)
      plain_sample <= count;

  always @(negedge clock) begin
    cycle = cycle + 1;
    if (cycle > 2 && gated_sample != plain_sample) begin
      differ = differ + 1;
      $display("cycle %0d: enable %b, count %0d, gated sample %0d, plain sample %0d", cycle, enable, count,
               gated_sample, plain_sample);
    end
    if (cycle == 12) begin
      if (differ)
        $display("CASE FAIL in %0d cycles", differ);
      else
        $display("CASE PASS");
      $finish;
    end
  end
endmodule
