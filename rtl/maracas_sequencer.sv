module maracas_sequencer (
  input  logic                   clock,
  input  logic                   reset,
  input  logic                   reset_early,
  input  logic                   test_enable,

  input  logic                   cand_valid,
  output logic                   cand_ready,
  input  logic                   cand_last,
  input  logic [7:0]             cand_tag,
  input  logic [1:0]             cand_width,
  input  logic [1:0]             cand_height,
  input  logic [17:0]            cand_mv0_x,
  input  logic [17:0]            cand_mv0_y,
  input  logic [17:0]            cand_mv1_x,
  input  logic [17:0]            cand_mv1_y,

  input  logic [1:0]             patch0_full,
  input  logic [1:0][7:0]        patch0_tag,
  input  logic [1:0][8:0]        patch0_beats,
  input  logic [1:0]             patch1_full,
  input  logic [1:0][7:0]        patch1_tag,
  input  logic [1:0][8:0]        patch1_beats,
  output logic                   patch_release,
  output logic                   patch_release_buffer,

  input  logic                   template_valid,
  input  logic [7:0]             template_tag,
  input  logic [2:0]             template_beats,
  output logic                   template_start,
  input  logic                   template_write,
  input  logic [2:0]             template_word,
  output logic [1:0]             block_width,

  input  logic [1:0]             results_queued,
  input  logic                   hold,

  output logic                   issue_valid,
  output logic                   issue_buffer,
  output logic [2:0]             issue_candidate,
  output logic [1:0]             issue_width,
  output logic [1:0]             issue_height,
  output logic [2:0]             issue_offset_x0,
  output logic [2:0]             issue_offset_y0,
  output logic [3:0]             issue_phase_x0,
  output logic [3:0]             issue_phase_y0,
  output logic [2:0]             issue_offset_x1,
  output logic [2:0]             issue_offset_y1,
  output logic [3:0]             issue_phase_x1,
  output logic [3:0]             issue_phase_y1,

  input  logic                   cost_valid,
  input  logic [15:0]            cost,

  output logic                   sort_clear,
  output logic                   sort_insert,
  output logic [2:0]             sort_index,
  input  logic [7:0][15:0]       sorted_cost,
  input  logic [7:0][2:0]        sorted_index,

  output logic                   result_write,
  output logic [7:0]             result_tag,
  output logic [3:0]             result_count,
  output logic [23:0]            result_order,
  output logic [127:0]           result_cost,
  output logic [15:0]            result_refined_cost,
  output logic [17:0]            result_mv0_x,
  output logic [17:0]            result_mv0_y,
  output logic [17:0]            result_mv1_x,
  output logic [17:0]            result_mv1_y,
  output logic                   result_error,

  output logic                   busy,
  output logic [15:0]            search_cycles,
  output logic                   error_valid,
  output logic [6:0]             error_causes
);

  // datapath depth, used only by the latency assertions
  localparam int DEPTH = 8;

  localparam logic [15:0] COST_UNREACHABLE = 16'hFFFF;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    SEARCH,
    FINISH
  } state_type;

  typedef enum logic [1:0] {
    CANDIDATES,
    ROUND_1,
    ROUND_2,
    ROUND_3
  } phase_type;

  // candidate skid and store
  logic         beat_valid;
  logic         beat_pop;
  logic         beat_last;
  logic [7:0]   beat_tag;
  logic [1:0]   beat_width;
  logic [1:0]   beat_height;
  logic [71:0]  beat_vector;

  logic [7:0][71:0] store_vector;
  logic [3:0]   store_beats;
  logic         store_complete;
  logic         store_mixed;
  logic         store_release;
  logic [7:0]   store_tag;
  logic [1:0]   store_width;
  logic [1:0]   store_height;

  maracas_skid #(
    .WIDTH (85)
  ) skid (
    .clock       (clock),
    .reset       (reset),
    .reset_early (reset_early),
    .test_enable (test_enable),
    .in_valid    (cand_valid),
    .in_ready    (cand_ready),
    .in_data     ({cand_last, cand_tag, cand_width, cand_height,
                   cand_mv0_x, cand_mv0_y, cand_mv1_x, cand_mv1_y}),
    .out_valid   (beat_valid),
    .out_pop     (beat_pop),
    .out_data    ({beat_last, beat_tag, beat_width, beat_height, beat_vector})
  );

  // beats past the eighth are taken and dropped
  assign beat_pop = beat_valid && !store_complete;

  always_ff @(posedge clock) begin
    if (reset) begin
      store_beats <= 4'd0;
      store_complete <= 1'b0;
      store_mixed <= 1'b0;
    end else if (store_release) begin
      store_beats <= 4'd0;
      store_complete <= 1'b0;
      store_mixed <= 1'b0;
    end else if (beat_pop) begin
      if (store_beats != 4'd15)
        store_beats <= store_beats + 4'd1;
      if (beat_last)
        store_complete <= 1'b1;
      if (store_beats != 4'd0 && (beat_width != store_width || beat_height != store_height))
        store_mixed <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (beat_pop && store_beats == 4'd0) begin
      store_tag <= beat_tag;
      store_width <= beat_width;
      store_height <= beat_height;
    end
    if (beat_pop && !store_beats[3])
      store_vector[store_beats[2:0]] <= beat_vector;
  end

  // block start
  state_type    state;
  phase_type    phase;
  logic         search_buffer;
  logic         start;
  logic [3:0]   count;
  logic [1:0]   width_code;
  logic [1:0]   height_code;
  logic [3:0]   evaluation_cycles;
  logic [2:0]   template_expected;
  logic [6:0]   causes;

  logic [7:0]   block_tag;
  logic [3:0]   block_count;
  logic [1:0]   block_height;
  logic [3:0]   block_evaluation_cycles;
  logic         block_error;

  assign start = state == IDLE
              && patch0_full[search_buffer]
              && patch1_full[search_buffer]
              && template_valid
              && store_complete
              && results_queued != 2'd2
              && !hold;

  // size code 3 is searched as 32
  assign count = store_beats[3] ? 4'd8 : store_beats;
  assign width_code = (store_width == 2'd3) ? 2'd2 : store_width;
  assign height_code = (store_height == 2'd3) ? 2'd2 : store_height;
  assign evaluation_cycles = ((width_code == 2'd2) ? 4'd4 : 4'd2) + ((height_code == 2'd2) ? 4'd4 : 4'd2);

  always_comb begin
    case ({width_code, height_code})
      4'b0000, 4'b0001, 4'b0100: template_expected = 3'd2;
      4'b0101:                   template_expected = 3'd3;
      4'b1010:                   template_expected = 3'd5;
      default:                   template_expected = 3'd4;
    endcase
  end

  assign causes[0] = store_tag != patch0_tag[search_buffer]
                  || store_tag != patch1_tag[search_buffer]
                  || store_tag != template_tag;
  assign causes[1] = patch0_beats[search_buffer] != {count, 5'd0};
  assign causes[2] = patch1_beats[search_buffer] != {count, 5'd0};
  assign causes[3] = template_beats != template_expected;
  assign causes[4] = store_width == 2'd3 || store_height == 2'd3;
  assign causes[5] = store_mixed;
  assign causes[6] = store_beats > 4'd8;

  assign sort_clear = start;
  assign busy = state != IDLE;

  always_ff @(posedge clock) begin
    if (start) begin
      block_tag <= store_tag;
      block_count <= count;
      block_width <= width_code;
      block_height <= height_code;
      block_evaluation_cycles <= evaluation_cycles;
      block_error <= |causes;
      error_causes <= causes;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      template_start <= 1'b0;
      error_valid <= 1'b0;
    end else begin
      template_start <= start;
      error_valid <= start && |causes;
    end
  end

  // evaluation issue
  logic         launch;
  logic         launch_next;
  logic         launch_neighbour;
  logic [3:0]   launch_index;
  logic [2:0]   launch_candidate;
  logic [7:0][15:0] store_fraction;
  logic [15:0]  base_fraction;
  logic signed [6:0] launch_x;
  logic signed [6:0] launch_y;
  logic         template_done;
  logic         phase_done;
  logic [3:0]   issued;
  logic [3:0]   phase_total;
  logic [3:0]   timer;
  logic [3:0]   returned;

  logic [71:0]  base_vector;
  logic [2:0]   refine_candidate;
  logic signed [6:0] centre_x;
  logic signed [6:0] centre_y;
  logic signed [6:0] next_x;
  logic signed [6:0] next_y;
  logic signed [6:0] step;
  logic signed [6:0] next_step;
  logic [15:0]  best_cost;
  logic [1:0]   best_direction;
  logic         moved;
  logic [15:0]  returned_cost;
  logic [3:0]   unreachable;
  logic         issue_neighbour;
  logic [1:0]   issue_direction;
  logic signed [6:0] issue_x;
  logic signed [6:0] issue_y;
  logic [15:0]  cycle_count;

  assign template_done = state == LOAD && template_write && template_word == 3'd4;
  assign phase_total = (phase == CANDIDATES) ? block_count : 4'd4;
  assign launch_next = state == SEARCH && timer == 4'd0 && issued != phase_total;
  assign step = (phase == ROUND_3) ? 7'sd4 : 7'sd16;
  assign next_step = (phase == ROUND_2) ? 7'sd4 : 7'sd16;

  // next centre after a round
  always_comb begin
    next_x = centre_x;
    next_y = centre_y;
    if (phase == CANDIDATES) begin
      next_x = 7'sd0;
      next_y = 7'sd0;
    end else if (moved) begin
      case (best_direction)
        2'd0: next_x = centre_x - step;
        2'd1: next_x = centre_x + step;
        2'd2: next_y = centre_y - step;
        default: next_y = centre_y + step;
      endcase
    end
  end

  // low four bits of each vector component
  always_comb begin
    for (int entry = 0; entry < 8; entry++)
      store_fraction[entry] = {store_vector[entry][57:54], store_vector[entry][39:36],
                               store_vector[entry][21:18], store_vector[entry][3:0]};
  end

  assign base_fraction = {base_vector[57:54], base_vector[39:36], base_vector[21:18], base_vector[3:0]};

  // window offset 3 + ((v + e) >> 4) - (v >> 4) and phase (v + e) & 15
  function automatic logic [6:0] position(input logic [3:0] fraction, input logic signed [6:0] offset);
    logic signed [7:0] sum;
    logic [2:0] window;
    sum = $signed({4'd0, fraction}) + 8'(offset);
    window = 3'd3 + 3'(sum >>> 4);
    return {window, sum[3:0]};
  endfunction

  // what is issued next
  // a candidate has e = 0 and the first neighbour of round 1 e = (-16, 0), so
  // their phases come straight from the store with constant window offsets and
  // only the later neighbours go through the adders
  logic [2:0]  store_entry;
  logic [15:0] entry_fraction;
  logic [27:0] launch_bundle;

  assign entry_fraction = store_fraction[store_entry];

  always_comb begin
    launch = 1'b0;
    launch_neighbour = 1'b0;
    launch_index = issued;
    launch_candidate = issued[2:0];
    store_entry = issued[2:0];
    launch_x = 7'sd0;
    launch_y = 7'sd0;
    if (template_done) begin
      launch = 1'b1;
      launch_index = 4'd0;
      launch_candidate = 3'd0;
      store_entry = 3'd0;
    end else if (phase_done && phase != ROUND_3) begin
      launch = 1'b1;
      launch_neighbour = 1'b1;
      launch_index = 4'd0;
      launch_candidate = (phase == CANDIDATES) ? sorted_index[0] : refine_candidate;
      store_entry = sorted_index[0];
      launch_x = next_x - next_step;
      launch_y = next_y;
    end else if (launch_next && phase == CANDIDATES) begin
      launch = 1'b1;
    end else if (launch_next) begin
      launch = 1'b1;
      launch_neighbour = 1'b1;
      launch_candidate = refine_candidate;
      launch_x = centre_x;
      launch_y = centre_y;
      case (issued[1:0])
        2'd1: launch_x = centre_x + step;
        2'd2: launch_y = centre_y - step;
        default: launch_y = centre_y + step;
      endcase
    end
  end

  always_comb begin
    if (!launch_neighbour)
      launch_bundle = {3'd3, entry_fraction[15:12], 3'd3, entry_fraction[11:8],
                       3'd3, entry_fraction[7:4], 3'd3, entry_fraction[3:0]};
    else if (phase == CANDIDATES)
      launch_bundle = {3'd2, entry_fraction[15:12], 3'd3, entry_fraction[11:8],
                       3'd4, entry_fraction[7:4], 3'd3, entry_fraction[3:0]};
    else
      launch_bundle = {position(base_fraction[15:12], launch_x), position(base_fraction[11:8], launch_y),
                       position(base_fraction[7:4], -launch_x), position(base_fraction[3:0], -launch_y)};
  end

  always_ff @(posedge clock) begin
    if (reset)
      issue_valid <= 1'b0;
    else
      issue_valid <= launch;
  end

  always_ff @(posedge clock) begin
    if (launch) begin
      issue_buffer <= search_buffer;
      issue_candidate <= launch_candidate;
      issue_width <= block_width;
      issue_height <= block_height;
      {issue_offset_x0, issue_phase_x0, issue_offset_y0, issue_phase_y0,
       issue_offset_x1, issue_phase_x1, issue_offset_y1, issue_phase_y1} <= launch_bundle;
      issue_neighbour <= launch_neighbour;
      issue_direction <= launch_index[1:0];
      issue_x <= launch_x;
      issue_y <= launch_y;
    end
  end

  // a neighbour whose vector leaves 18 bits gets the unreachable cost
  function automatic logic outside(input logic [17:0] vector, input logic signed [6:0] offset);
    logic signed [18:0] sum;
    sum = 19'($signed(vector)) + 19'(offset);
    return sum < -19'sd131072 || sum > 19'sd131071;
  endfunction

  always_ff @(posedge clock) begin
    if (issue_valid && issue_neighbour)
      unreachable[issue_direction] <= outside(base_vector[71:54], issue_x)
                                   || outside(base_vector[53:36], issue_y)
                                   || outside(base_vector[35:18], -issue_x)
                                   || outside(base_vector[17:0], -issue_y);
  end

  // costs in issue order
  assign sort_insert = cost_valid && state == SEARCH && phase == CANDIDATES;
  assign sort_index = returned[2:0];
  assign returned_cost = unreachable[returned[1:0]] ? COST_UNREACHABLE : cost;
  assign store_release = phase_done && phase == CANDIDATES;

  always_ff @(posedge clock) begin
    if (reset) begin
      state <= IDLE;
      phase <= CANDIDATES;
      search_buffer <= 1'b0;
      issued <= 4'd0;
      timer <= 4'd0;
      returned <= 4'd0;
      phase_done <= 1'b0;
      patch_release <= 1'b0;
    end else begin
      patch_release <= 1'b0;
      phase_done <= 1'b0;

      if (launch) begin
        issued <= launch_index + 4'd1;
        timer <= block_evaluation_cycles - 4'd1;
      end else if (timer != 4'd0) begin
        timer <= timer - 4'd1;
      end

      if (state == SEARCH && cost_valid) begin
        if (returned == phase_total - 4'd1) begin
          returned <= 4'd0;
          phase_done <= 1'b1;
        end else begin
          returned <= returned + 4'd1;
        end
      end

      case (state)
        IDLE: begin
          if (start)
            state <= LOAD;
        end
        LOAD: begin
          if (template_done) begin
            state <= SEARCH;
            phase <= CANDIDATES;
            returned <= 4'd0;
          end
        end
        SEARCH: begin
          if (phase_done && phase == ROUND_3)
            state <= FINISH;
          else if (phase_done)
            phase <= phase_type'(phase + 2'd1);
        end
        default: begin
          state <= IDLE;
          patch_release <= 1'b1;
          search_buffer <= !search_buffer;
        end
      endcase
    end
  end

  assign patch_release_buffer = !search_buffer;

  // round compare and centre select
  always_ff @(posedge clock) begin
    if (phase_done) begin
      centre_x <= next_x;
      centre_y <= next_y;
      moved <= 1'b0;
      if (phase == CANDIDATES) begin
        base_vector <= store_vector[sorted_index[0]];
        refine_candidate <= sorted_index[0];
        best_cost <= sorted_cost[0];
      end
    end else if (state == SEARCH && cost_valid && phase != CANDIDATES && returned_cost < best_cost) begin
      best_cost <= returned_cost;
      best_direction <= returned[1:0];
      moved <= 1'b1;
    end
  end

  // block time from the first issue
  always_ff @(posedge clock) begin
    if (template_done)
      cycle_count <= 16'd0;
    else if (state == SEARCH)
      cycle_count <= cycle_count + 16'd1;
  end

  always_ff @(posedge clock) begin
    if (reset)
      search_cycles <= 16'd0;
    else if (state == FINISH)
      search_cycles <= cycle_count;
  end

  // result
  assign result_write = state == FINISH;
  assign result_tag = block_tag;
  assign result_count = block_count;
  assign result_order = sorted_index;
  assign result_cost = sorted_cost;
  assign result_refined_cost = best_cost;
  assign result_mv0_x = base_vector[71:54] + 18'($signed(centre_x));
  assign result_mv0_y = base_vector[53:36] + 18'($signed(centre_y));
  assign result_mv1_x = base_vector[35:18] - 18'($signed(centre_x));
  assign result_mv1_y = base_vector[17:0] - 18'($signed(centre_y));
  assign result_error = block_error;

  // datapath latency L = E + DEPTH + 1
  // every cost returns in SEARCH, and after a reset a block needs a whole patch
  // load to get there, so the state guard keeps older issues out of the check
  latency_4: assert property (@(posedge clock) disable iff (reset !== 1'b0)
    !($past(issue_valid && block_evaluation_cycles == 4'd4, 4 + DEPTH) && state == SEARCH) || cost_valid);
  latency_6: assert property (@(posedge clock) disable iff (reset !== 1'b0)
    !($past(issue_valid && block_evaluation_cycles == 4'd6, 6 + DEPTH) && state == SEARCH) || cost_valid);
  latency_8: assert property (@(posedge clock) disable iff (reset !== 1'b0)
    !($past(issue_valid && block_evaluation_cycles == 4'd8, 8 + DEPTH) && state == SEARCH) || cost_valid);
  cost_after_issue: assert property (@(posedge clock) disable iff (reset !== 1'b0)
    !cost_valid || state == SEARCH
                && ($past(issue_valid && block_evaluation_cycles == 4'd4, 4 + DEPTH)
                 || $past(issue_valid && block_evaluation_cycles == 4'd6, 6 + DEPTH)
                 || $past(issue_valid && block_evaluation_cycles == 4'd8, 8 + DEPTH)));

endmodule
