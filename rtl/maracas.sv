module maracas #(
  parameter int LANES = 8
) (
  input  logic         pat0_valid,
  output logic         pat0_ready,
  input  logic         pat0_last,
  input  logic [7:0]   pat0_tag,
  input  logic [255:0] pat0_data,

  input  logic         pat1_valid,
  output logic         pat1_ready,
  input  logic         pat1_last,
  input  logic [7:0]   pat1_tag,
  input  logic [255:0] pat1_data,

  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic         cand_last,
  input  logic [7:0]   cand_tag,
  input  logic [1:0]   cand_width,
  input  logic [1:0]   cand_height,
  input  logic [17:0]  cand_mv0_x,
  input  logic [17:0]  cand_mv0_y,
  input  logic [17:0]  cand_mv1_x,
  input  logic [17:0]  cand_mv1_y,

  input  logic         tpl_valid,
  output logic         tpl_ready,
  input  logic         tpl_last,
  input  logic [7:0]   tpl_tag,
  input  logic [127:0] tpl_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [7:0]   res_tag,
  output logic [3:0]   res_count,
  output logic [23:0]  res_order,
  output logic [127:0] res_cost,
  output logic [15:0]  res_refined_cost,
  output logic [17:0]  res_mv0_x,
  output logic [17:0]  res_mv0_y,
  output logic [17:0]  res_mv1_x,
  output logic [17:0]  res_mv1_y,
  output logic         res_error,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic         ring_in_done,
  input  logic [3:0]   ring_in_hop,
  input  logic [3:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic         ring_out_done,
  output logic [3:0]   ring_out_hop,
  output logic [3:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 24'd0;

  // resets
  logic reset;
  logic reset_early;
  logic ring_reset;
  logic handshake_reset;

  maracas_reset_sync core_reset_sync (
    .clock       (clk),
    .reset_n     (rst_n),
    .reset_early (reset_early),
    .reset       (reset)
  );

  maracas_reset_sync ring_reset_sync (
    .clock       (ring_clk),
    .reset_n     (ring_rst_n),
    .reset_early (),
    .reset       (ring_reset)
  );

  maracas_reset_sync handshake_reset_sync (
    .clock       (clk),
    .reset_n     (ring_rst_n),
    .reset_early (),
    .reset       (handshake_reset)
  );

  // patch write
  logic [1:0][1:0]       patch_write_enable;
  logic [1:0][7:0]       patch_write_address;
  logic [1:0][255:0]     patch_write_data;
  logic [1:0][1:0]       patch_full;
  logic [1:0][1:0][7:0]  patch_tag;
  logic [1:0][1:0][8:0]  patch_beats;
  logic                  patch_release;
  logic                  patch_release_buffer;

  maracas_patch_write patch_write_0 (
    .clock          (clk),
    .reset          (reset),
    .reset_early    (reset_early),
    .test_enable    (scan_en),
    .in_valid       (pat0_valid),
    .in_ready       (pat0_ready),
    .in_last        (pat0_last),
    .in_tag         (pat0_tag),
    .in_data        (pat0_data),
    .write_enable   (patch_write_enable[0]),
    .write_address  (patch_write_address[0]),
    .write_data     (patch_write_data[0]),
    .buffer_full    (patch_full[0]),
    .buffer_tag     (patch_tag[0]),
    .buffer_beats   (patch_beats[0]),
    .release_valid  (patch_release),
    .release_buffer (patch_release_buffer)
  );

  maracas_patch_write patch_write_1 (
    .clock          (clk),
    .reset          (reset),
    .reset_early    (reset_early),
    .test_enable    (scan_en),
    .in_valid       (pat1_valid),
    .in_ready       (pat1_ready),
    .in_last        (pat1_last),
    .in_tag         (pat1_tag),
    .in_data        (pat1_data),
    .write_enable   (patch_write_enable[1]),
    .write_address  (patch_write_address[1]),
    .write_data     (patch_write_data[1]),
    .buffer_full    (patch_full[1]),
    .buffer_tag     (patch_tag[1]),
    .buffer_beats   (patch_beats[1]),
    .release_valid  (patch_release),
    .release_buffer (patch_release_buffer)
  );

  // patch buffers, ram 2 buffer + bank
  logic [1:0][3:0]        patch_read_enable;
  logic [1:0][3:0][7:0]   patch_read_address;
  logic [1:0][3:0][127:0] patch_read_data;

  for (genvar list = 0; list < 2; list++) begin : patch_list
    for (genvar ram = 0; ram < 4; ram++) begin : patch_bank
      maracas_patch_ram patch_ram (
        .clock         (clk),
        .test_enable   (scan_en),
        .write_enable  (patch_write_enable[list][ram / 2]),
        .write_address (patch_write_address[list]),
        .write_data    (patch_write_data[list][128 * (ram % 2) +: 128]),
        .read_enable   (patch_read_enable[list][ram]),
        .read_address  (patch_read_address[list][ram]),
        .read_data     (patch_read_data[list][ram])
      );
    end
  end

  // template queue
  logic         template_ram_write_enable;
  logic [6:0]   template_ram_write_address;
  logic [127:0] template_ram_write_data;
  logic         template_ram_read_enable;
  logic [6:0]   template_ram_read_address;
  logic [127:0] template_ram_read_data;
  logic         template_valid;
  logic [7:0]   template_tag;
  logic [2:0]   template_beats;
  logic [4:0]   templates_queued;
  logic         template_start;
  logic         template_write;
  logic [2:0]   template_word;
  logic [127:0] template_data;

  maracas_template_queue template_queue (
    .clock             (clk),
    .reset             (reset),
    .reset_early       (reset_early),
    .test_enable       (scan_en),
    .in_valid          (tpl_valid),
    .in_ready          (tpl_ready),
    .in_last           (tpl_last),
    .in_tag            (tpl_tag),
    .in_data           (tpl_data),
    .ram_write_enable  (template_ram_write_enable),
    .ram_write_address (template_ram_write_address),
    .ram_write_data    (template_ram_write_data),
    .ram_read_enable   (template_ram_read_enable),
    .ram_read_address  (template_ram_read_address),
    .ram_read_data     (template_ram_read_data),
    .head_valid        (template_valid),
    .head_tag          (template_tag),
    .head_beats        (template_beats),
    .queued            (templates_queued),
    .copy_start        (template_start),
    .template_write    (template_write),
    .template_word     (template_word),
    .template_data     (template_data)
  );

  for (genvar half = 0; half < 2; half++) begin : template_half
    maracas_template_ram template_ram (
      .clock         (clk),
      .test_enable   (scan_en),
      .write_enable  (template_ram_write_enable),
      .write_address (template_ram_write_address),
      .write_data    (template_ram_write_data[64 * half +: 64]),
      .read_enable   (template_ram_read_enable),
      .read_address  (template_ram_read_address),
      .read_data     (template_ram_read_data[64 * half +: 64])
    );
  end

  // sequencer
  logic             issue_valid;
  logic             issue_buffer;
  logic [2:0]       issue_candidate;
  logic [1:0]       issue_width;
  logic [1:0]       issue_height;
  logic [1:0][2:0]  issue_offset_x;
  logic [1:0][2:0]  issue_offset_y;
  logic [1:0][3:0]  issue_phase_x;
  logic [1:0][3:0]  issue_phase_y;
  logic [1:0]       block_width;
  logic             cost_valid;
  logic [15:0]      cost;
  logic             sort_clear;
  logic             sort_insert;
  logic [2:0]       sort_index;
  logic [7:0][15:0] sorted_cost;
  logic [7:0][2:0]  sorted_index;
  logic             result_write;
  logic [7:0]       result_tag;
  logic [3:0]       result_count;
  logic [23:0]      result_order;
  logic [127:0]     result_cost;
  logic [15:0]      result_refined_cost;
  logic [17:0]      result_mv0_x;
  logic [17:0]      result_mv0_y;
  logic [17:0]      result_mv1_x;
  logic [17:0]      result_mv1_y;
  logic             result_error;
  logic [1:0]       results_queued;
  logic [31:0]      results_delivered;
  logic             hold;
  logic             busy;
  logic [15:0]      search_cycles;
  logic             error_valid;
  logic [6:0]       error_causes;

  maracas_sequencer sequencer (
    .clock                (clk),
    .reset                (reset),
    .reset_early          (reset_early),
    .test_enable          (scan_en),
    .cand_valid           (cand_valid),
    .cand_ready           (cand_ready),
    .cand_last            (cand_last),
    .cand_tag             (cand_tag),
    .cand_width           (cand_width),
    .cand_height          (cand_height),
    .cand_mv0_x           (cand_mv0_x),
    .cand_mv0_y           (cand_mv0_y),
    .cand_mv1_x           (cand_mv1_x),
    .cand_mv1_y           (cand_mv1_y),
    .patch0_full          (patch_full[0]),
    .patch0_tag           (patch_tag[0]),
    .patch0_beats         (patch_beats[0]),
    .patch1_full          (patch_full[1]),
    .patch1_tag           (patch_tag[1]),
    .patch1_beats         (patch_beats[1]),
    .patch_release        (patch_release),
    .patch_release_buffer (patch_release_buffer),
    .template_valid       (template_valid),
    .template_tag         (template_tag),
    .template_beats       (template_beats),
    .template_start       (template_start),
    .template_write       (template_write),
    .template_word        (template_word),
    .block_width          (block_width),
    .results_queued       (results_queued),
    .hold                 (hold),
    .issue_valid          (issue_valid),
    .issue_buffer         (issue_buffer),
    .issue_candidate      (issue_candidate),
    .issue_width          (issue_width),
    .issue_height         (issue_height),
    .issue_offset_x0      (issue_offset_x[0]),
    .issue_offset_y0      (issue_offset_y[0]),
    .issue_phase_x0       (issue_phase_x[0]),
    .issue_phase_y0       (issue_phase_y[0]),
    .issue_offset_x1      (issue_offset_x[1]),
    .issue_offset_y1      (issue_offset_y[1]),
    .issue_phase_x1       (issue_phase_x[1]),
    .issue_phase_y1       (issue_phase_y[1]),
    .cost_valid           (cost_valid),
    .cost                 (cost),
    .sort_clear           (sort_clear),
    .sort_insert          (sort_insert),
    .sort_index           (sort_index),
    .sorted_cost          (sorted_cost),
    .sorted_index         (sorted_index),
    .result_write         (result_write),
    .result_tag           (result_tag),
    .result_count         (result_count),
    .result_order         (result_order),
    .result_cost          (result_cost),
    .result_refined_cost  (result_refined_cost),
    .result_mv0_x         (result_mv0_x),
    .result_mv0_y         (result_mv0_y),
    .result_mv1_x         (result_mv1_x),
    .result_mv1_y         (result_mv1_y),
    .result_error         (result_error),
    .busy                 (busy),
    .search_cycles        (search_cycles),
    .error_valid          (error_valid),
    .error_causes         (error_causes)
  );

  // patch read and interpolation, one per list
  logic [1:0]                  filter_clock;
  logic [1:0]                  prediction_clock;
  logic [1:0][LANES:0][9:0]    lane_row0;
  logic [1:0][LANES:0][9:0]    lane_row1;
  logic [1:0][3:0]             lane_phase_along;
  logic [1:0][3:0]             lane_phase_across;
  logic [1:0]                  group_valid;
  logic [1:0]                  group_first;
  logic [1:0]                  group_last;
  logic [1:0]                  group_strip;
  logic [1:0][1:0]             group_index;
  logic [1:0][LANES-1:0][9:0]  prediction;

  for (genvar list = 0; list < 2; list++) begin : read_list
    maracas_patch_read #(
      .LANES (LANES)
    ) patch_read (
      .clock             (clk),
      .reset             (reset),
      .scan_enable       (scan_en),
      .issue_valid       (issue_valid),
      .issue_buffer      (issue_buffer),
      .issue_candidate   (issue_candidate),
      .issue_width       (issue_width),
      .issue_height      (issue_height),
      .issue_offset_x    (issue_offset_x[list]),
      .issue_offset_y    (issue_offset_y[list]),
      .issue_phase_x     (issue_phase_x[list]),
      .issue_phase_y     (issue_phase_y[list]),
      .read_enable       (patch_read_enable[list]),
      .read_address      (patch_read_address[list]),
      .read_data         (patch_read_data[list]),
      .filter_clock      (filter_clock[list]),
      .prediction_clock  (prediction_clock[list]),
      .lane_row0         (lane_row0[list]),
      .lane_row1         (lane_row1[list]),
      .lane_phase_along  (lane_phase_along[list]),
      .lane_phase_across (lane_phase_across[list]),
      .group_valid       (group_valid[list]),
      .group_first       (group_first[list]),
      .group_last        (group_last[list]),
      .group_strip       (group_strip[list]),
      .group_index       (group_index[list])
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : interp_lane
      maracas_interp interp (
        .filter_clock     (filter_clock[list]),
        .prediction_clock (prediction_clock[list]),
        .row0_sample      (lane_row0[list][lane]),
        .row0_next        (lane_row0[list][lane + 1]),
        .row1_sample      (lane_row1[list][lane]),
        .row1_next        (lane_row1[list][lane + 1]),
        .phase_along      (lane_phase_along[list]),
        .phase_across     (lane_phase_across[list]),
        .prediction       (prediction[list][lane])
      );
    end
  end

  maracas_sad #(
    .LANES (LANES)
  ) sad (
    .clock            (clk),
    .reset            (reset),
    .scan_enable      (scan_en),
    .template_write   (template_write),
    .template_word    (template_word),
    .template_data    (template_data),
    .block_width      (block_width),
    .group_valid      (group_valid),
    .group_first      (group_first),
    .group_last       (group_last),
    .group_strip      (group_strip),
    .group_index      (group_index),
    .prediction0      (prediction[0]),
    .prediction1      (prediction[1]),
    .cost_valid       (cost_valid),
    .cost             (cost)
  );

  // sorter and results
  maracas_sorter sorter (
    .clock        (clk),
    .reset        (reset),
    .test_enable  (scan_en),
    .clear        (sort_clear),
    .insert       (sort_insert),
    .insert_cost  (cost),
    .insert_index (sort_index),
    .cost         (sorted_cost),
    .index        (sorted_index)
  );

  maracas_result result (
    .clock              (clk),
    .reset              (reset),
    .test_enable        (scan_en),
    .write              (result_write),
    .write_tag          (result_tag),
    .write_count        (result_count),
    .write_order        (result_order),
    .write_cost         (result_cost),
    .write_refined_cost (result_refined_cost),
    .write_mv0_x        (result_mv0_x),
    .write_mv0_y        (result_mv0_y),
    .write_mv1_x        (result_mv1_x),
    .write_mv1_y        (result_mv1_y),
    .write_error        (result_error),
    .queued             (results_queued),
    .delivered          (results_delivered),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_tag            (res_tag),
    .res_count          (res_count),
    .res_order          (res_order),
    .res_cost           (res_cost),
    .res_refined_cost   (res_refined_cost),
    .res_mv0_x          (res_mv0_x),
    .res_mv0_y          (res_mv0_y),
    .res_mv1_x          (res_mv1_x),
    .res_mv1_y          (res_mv1_y),
    .res_error          (res_error)
  );

  // register ring
  maracas_ring ring (
    .ring_clock       (ring_clk),
    .ring_reset       (ring_reset),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_done     (ring_in_done),
    .ring_in_hop      (ring_in_hop),
    .ring_in_addr     (ring_in_addr),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_write   (ring_out_write),
    .ring_out_done    (ring_out_done),
    .ring_out_hop     (ring_out_hop),
    .ring_out_addr    (ring_out_addr),
    .ring_out_data    (ring_out_data),
    .clock            (clk),
    .reset            (reset),
    .handshake_reset  (handshake_reset),
    .busy             (busy),
    .templates_queued (templates_queued),
    .results_queued   (results_queued),
    .blocks           (results_delivered),
    .cycles           (search_cycles),
    .error_valid      (error_valid),
    .error_causes     (error_causes),
    .hold             (hold)
  );

endmodule
