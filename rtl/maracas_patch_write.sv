module maracas_patch_write (
  input  logic                  clock,
  input  logic                  reset,
  input  logic                  reset_early,
  input  logic                  test_enable,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic                  in_last,
  input  logic [7:0]            in_tag,
  input  logic [255:0]          in_data,

  output logic [1:0]            write_enable,
  output logic [7:0]            write_address,
  output logic [255:0]          write_data,

  output logic [1:0]            buffer_full,
  output logic [1:0][7:0]       buffer_tag,
  output logic [1:0][8:0]       buffer_beats,
  input  logic                  release_valid,
  input  logic                  release_buffer
);

  logic         beat_valid;
  logic         beat_last;
  logic [7:0]   beat_tag;
  logic         pop;
  logic         load_buffer;
  logic [8:0]   beats;
  logic [8:0]   beats_next;

  maracas_skid #(
    .WIDTH (265)
  ) skid (
    .clock       (clock),
    .reset       (reset),
    .reset_early (reset_early),
    .test_enable (test_enable),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     ({in_last, in_tag, in_data}),
    .out_valid   (beat_valid),
    .out_pop     (pop),
    .out_data    ({beat_last, beat_tag, write_data})
  );

  // beats past word 255 are taken and dropped
  assign pop = beat_valid && !buffer_full[load_buffer];
  assign write_address = beats[7:0];
  assign write_enable[0] = pop && !beats[8] && !load_buffer;
  assign write_enable[1] = pop && !beats[8] && load_buffer;
  assign beats_next = (beats == 9'h1FF) ? beats : beats + 9'd1;

  always_ff @(posedge clock) begin
    if (reset) begin
      load_buffer <= 1'b0;
      beats <= 9'd0;
      buffer_full <= 2'b00;
    end else begin
      if (pop) begin
        beats <= beat_last ? 9'd0 : beats_next;
        if (beat_last) begin
          load_buffer <= !load_buffer;
          buffer_full[load_buffer] <= 1'b1;
        end
      end
      if (release_valid)
        buffer_full[release_buffer] <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (pop && beats == 9'd0)
      buffer_tag[load_buffer] <= beat_tag;
    if (pop && beat_last)
      buffer_beats[load_buffer] <= beats_next;
  end

endmodule
