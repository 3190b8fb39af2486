module maracas_template_queue (
  input  logic         clock,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         test_enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_last,
  input  logic [7:0]   in_tag,
  input  logic [127:0] in_data,

  output logic         ram_write_enable,
  output logic [6:0]   ram_write_address,
  output logic [127:0] ram_write_data,
  output logic         ram_read_enable,
  output logic [6:0]   ram_read_address,
  input  logic [127:0] ram_read_data,

  output logic         head_valid,
  output logic [7:0]   head_tag,
  output logic [2:0]   head_beats,
  output logic [4:0]   queued,
  input  logic         copy_start,

  output logic         template_write,
  output logic [2:0]   template_word,
  output logic [127:0] template_data
);

  localparam int SLOTS = 24;
  localparam int WORDS = 5;

  logic         beat_valid;
  logic         beat_last;
  logic [7:0]   beat_tag;
  logic         pop;
  logic [4:0]   write_slot;
  logic [6:0]   write_base;
  logic [2:0]   beats;
  logic [2:0]   beats_next;
  logic [4:0]   read_slot;
  logic [6:0]   read_base;
  logic [4:0]   filled;
  logic         slot_done;
  logic         slot_free;
  logic [7:0]   slot_tag [SLOTS];
  logic [2:0]   slot_beats [SLOTS];

  logic         copy_active;
  logic [2:0]   copy_word;
  logic [2:0]   copy_beats;
  logic         fetch_valid;
  logic [2:0]   fetch_word;
  logic         data_clock;

  maracas_skid #(
    .WIDTH (137)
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
    .out_data    ({beat_last, beat_tag, ram_write_data})
  );

  // slot write
  assign pop = beat_valid && filled != SLOTS[4:0];
  assign slot_done = pop && beat_last;
  assign beats_next = (beats == 3'd7) ? beats : beats + 3'd1;
  assign ram_write_enable = pop && beats < WORDS[2:0];
  assign ram_write_address = write_base + {4'd0, beats};

  always_ff @(posedge clock) begin
    if (reset) begin
      write_slot <= 5'd0;
      write_base <= 7'd0;
      beats <= 3'd0;
    end else if (pop) begin
      beats <= beat_last ? 3'd0 : beats_next;
      if (beat_last) begin
        write_slot <= (write_slot == SLOTS[4:0] - 5'd1) ? 5'd0 : write_slot + 5'd1;
        write_base <= (write_slot == SLOTS[4:0] - 5'd1) ? 7'd0 : write_base + WORDS[6:0];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (pop && beats == 3'd0)
      slot_tag[write_slot] <= beat_tag;
    if (slot_done)
      slot_beats[write_slot] <= beats_next;
  end

  // occupancy
  assign slot_free = copy_active && copy_word == WORDS[2:0] - 3'd1;
  assign head_valid = filled != 5'd0;
  // read_slot never passes 23; the guard keeps the unused codes defined
  assign head_tag = (read_slot < SLOTS[4:0]) ? slot_tag[read_slot] : 8'd0;
  assign head_beats = (read_slot < SLOTS[4:0]) ? slot_beats[read_slot] : 3'd0;
  assign queued = filled;

  always_ff @(posedge clock) begin
    if (reset) begin
      filled <= 5'd0;
      read_slot <= 5'd0;
      read_base <= 7'd0;
    end else begin
      if (slot_done && !slot_free)
        filled <= filled + 5'd1;
      else if (slot_free && !slot_done)
        filled <= filled - 5'd1;
      if (slot_free) begin
        read_slot <= (read_slot == SLOTS[4:0] - 5'd1) ? 5'd0 : read_slot + 5'd1;
        read_base <= (read_slot == SLOTS[4:0] - 5'd1) ? 7'd0 : read_base + WORDS[6:0];
      end
    end
  end

  // copy of the head slot into the template register
  assign ram_read_enable = copy_active;

  always_ff @(posedge clock) begin
    if (reset) begin
      copy_active <= 1'b0;
      fetch_valid <= 1'b0;
      template_write <= 1'b0;
    end else begin
      if (copy_start)
        copy_active <= 1'b1;
      else if (slot_free)
        copy_active <= 1'b0;
      fetch_valid <= copy_active;
      template_write <= fetch_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (copy_start) begin
      copy_word <= 3'd0;
      copy_beats <= head_beats;
      ram_read_address <= read_base;
    end else if (copy_active) begin
      copy_word <= copy_word + 3'd1;
      ram_read_address <= ram_read_address + 7'd1;
    end
    fetch_word <= copy_word;
    template_word <= fetch_word;
  end

  maracas_clock_gate data_gate (
    .clock       (clock),
    .enable      (fetch_valid),
    .test_enable (test_enable),
    .gated_clock (data_clock)
  );

  // words the packet did not carry load as zero
  always_ff @(posedge data_clock) begin
    template_data <= (fetch_word < copy_beats) ? ram_read_data : 128'd0;
  end

  start_when_idle: assert property (@(posedge clock) disable iff (reset !== 1'b0) !copy_start || !copy_active && head_valid);

endmodule
