// Browallia-ROP top: setup, walk and distribution, texture unit, four partitions, write-out and registers.
module rop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains 24 to 38 take the top's core domain and 39 its register domain, connected by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out,

  input  logic         setup_valid,
  output logic         setup_ready,
  input  logic         setup_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] setup_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         tex_miss_valid,
  input  logic         tex_miss_ready,
  output logic [63:0]  tex_miss_data,
  input  logic         tex_fill_valid,
  output logic         tex_fill_ready,
  input  logic [4:0]   tex_fill_tag,
  input  logic [255:0] tex_fill_data,

  output logic         resolve_valid,
  input  logic         resolve_ready,
  output logic         resolve_last,
  output logic [15:0]  resolve_tile,
  output logic [255:0] resolve_data,

  input  logic         cfg_req,
  output logic         cfg_ack,
  input  logic         cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  // RESET TREE
  logic       rst_intake_n;
  logic       rst_walker_n;
  logic       rst_distributor_n;
  logic       rst_texture_n;
  logic       rst_resolve_n;
  logic       rst_register_n;
  logic       rst_corridor_n;
  logic [3:0] rst_part_n;

  reset_tree u_reset (
    .clk              (clk),
    .rst_pin_n        (rst_n),
    .test_mode        (test_mode),
    .rst_intake_n     (rst_intake_n),
    .rst_walker_n     (rst_walker_n),
    .rst_distributor_n(rst_distributor_n),
    .rst_texture_n    (rst_texture_n),
    .rst_resolve_n    (rst_resolve_n),
    .rst_register_n   (rst_register_n),
    .rst_corridor_n   (rst_corridor_n),
    .rst_part_n       (rst_part_n)
  );

  // SETUP INTAKE
  logic         beat_valid;
  logic         beat_ready;
  logic [1:0]   beat_index;
  logic [1:0]   beat_kind;
  logic         beat_last;
  logic [239:0] beat_data;
  logic         intake_idle;

  setup_intake u_intake (
    .clk        (clk),
    .rst_n      (rst_intake_n),
    .scan_en    (scan_en),
    .setup_valid(setup_valid),
    .setup_ready(setup_ready),
    .setup_start(setup_start),
    .setup_data (setup_data[239:0]),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_index (beat_index),
    .beat_kind  (beat_kind),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .idle       (intake_idle)
  );

  // EDGE WALKER
  logic         row_valid;
  logic         row_ready;
  logic [1:0]   row_kind;
  logic [4:0]   row_y;
  logic [19:0]  row_left;
  logic [19:0]  row_right;
  logic [143:0] row_value;
  logic [143:0] row_step;
  logic [133:0] row_packet;
  logic         walker_idle;

  edge_walker u_walker (
    .clk       (clk),
    .rst_n     (rst_walker_n),
    .scan_en   (scan_en),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_index(beat_index),
    .beat_kind (beat_kind),
    .beat_last (beat_last),
    .beat_data (beat_data),
    .row_valid (row_valid),
    .row_ready (row_ready),
    .row_kind  (row_kind),
    .row_y     (row_y),
    .row_left  (row_left),
    .row_right (row_right),
    .row_value (row_value),
    .row_step  (row_step),
    .row_packet(row_packet),
    .idle      (walker_idle)
  );

  // SPAN DISTRIBUTOR
  logic         cmd_valid;
  logic         cmd_ready;
  logic         cmd_invalidate;
  logic [4:0]   cmd_x_first;
  logic [4:0]   cmd_x_last;
  logic [23:0]  cmd_u;
  logic [23:0]  cmd_v;
  logic [23:0]  cmd_du;
  logic [23:0]  cmd_dv;
  logic [25:0]  cmd_base;
  logic [3:0]   cmd_width_log2;
  logic [3:0]   cmd_height_log2;
  logic         cmd_clamp_u;
  logic         cmd_clamp_v;
  logic         span_source_valid;
  logic [211:0] span_source_data;
  logic [3:0]   span_credit;
  logic [15:0]  state_busy;
  logic         tile_end_valid;
  logic [15:0]  tile_end_position;
  logic         distributor_idle;

  span_distributor u_distributor (
    .clk              (clk),
    .rst_n            (rst_distributor_n),
    .scan_en          (scan_en),
    .row_valid        (row_valid),
    .row_ready        (row_ready),
    .row_kind         (row_kind),
    .row_y            (row_y),
    .row_left         (row_left),
    .row_right        (row_right),
    .row_value        (row_value),
    .row_step         (row_step),
    .row_packet       (row_packet),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_invalidate   (cmd_invalidate),
    .cmd_x_first      (cmd_x_first),
    .cmd_x_last       (cmd_x_last),
    .cmd_u            (cmd_u),
    .cmd_v            (cmd_v),
    .cmd_du           (cmd_du),
    .cmd_dv           (cmd_dv),
    .cmd_base         (cmd_base),
    .cmd_width_log2   (cmd_width_log2),
    .cmd_height_log2  (cmd_height_log2),
    .cmd_clamp_u      (cmd_clamp_u),
    .cmd_clamp_v      (cmd_clamp_v),
    .span_valid       (span_source_valid),
    .span_data        (span_source_data),
    .span_credit      (span_credit),
    .state_busy       (state_busy),
    .tile_end_valid   (tile_end_valid),
    .tile_end_position(tile_end_position),
    .idle             (distributor_idle)
  );

  // TEXTURE UNIT
  logic        texel_source_valid;
  logic [2:0]  texel_source_proc;
  logic [31:0] texel_source_data;
  logic [7:0]  texel_credit;
  logic        texture_busy;
  logic        drain_active;
  logic        miss_event;
  logic        sample_event;

  texture_unit u_texture (
    .clk            (clk),
    .rst_n          (rst_texture_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_invalidate (cmd_invalidate),
    .cmd_x_first    (cmd_x_first),
    .cmd_x_last     (cmd_x_last),
    .cmd_u          (cmd_u),
    .cmd_v          (cmd_v),
    .cmd_du         (cmd_du),
    .cmd_dv         (cmd_dv),
    .cmd_base       (cmd_base),
    .cmd_width_log2 (cmd_width_log2),
    .cmd_height_log2(cmd_height_log2),
    .cmd_clamp_u    (cmd_clamp_u),
    .cmd_clamp_v    (cmd_clamp_v),
    .texel_valid    (texel_source_valid),
    .texel_proc     (texel_source_proc),
    .texel_data     (texel_source_data),
    .texel_credit   (texel_credit),
    .tex_miss_valid (tex_miss_valid),
    .tex_miss_ready (tex_miss_ready),
    .tex_miss_data  (tex_miss_data),
    .tex_fill_valid (tex_fill_valid),
    .tex_fill_ready (tex_fill_ready),
    .tex_fill_tag   (tex_fill_tag),
    .tex_fill_data  (tex_fill_data),
    .busy           (texture_busy),
    .drain_active   (drain_active),
    .miss_event     (miss_event),
    .sample_event   (sample_event)
  );

  // RESOLVE CONTROLLER
  logic         resolve_cmd_valid;
  logic         resolve_cmd_parity;
  logic [6:0]   resolve_cmd_addr;
  logic         release_valid;
  logic         release_parity;
  logic [255:0] read_data;
  logic [7:0]   tile_done;
  logic         write_out_active;
  logic         resolve_idle;

  resolve_controller u_resolve (
    .clk              (clk),
    .rst_n            (rst_resolve_n),
    .scan_en          (scan_en),
    .tile_done        (tile_done),
    .tile_end_valid   (tile_end_valid),
    .tile_end_position(tile_end_position),
    .cmd_valid        (resolve_cmd_valid),
    .cmd_parity       (resolve_cmd_parity),
    .cmd_addr         (resolve_cmd_addr),
    .release_valid    (release_valid),
    .release_parity   (release_parity),
    .read_data        (read_data),
    .resolve_valid    (resolve_valid),
    .resolve_ready    (resolve_ready),
    .resolve_last     (resolve_last),
    .resolve_tile     (resolve_tile),
    .resolve_data     (resolve_data),
    .active           (write_out_active),
    .idle             (resolve_idle)
  );

  // REGISTER BLOCK
  logic       count_enable;
  logic [7:0] pixel_passed;
  logic       status_idle;

  register_block u_registers (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .cfg_req         (cfg_req),
    .cfg_ack         (cfg_ack),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr[11:2]),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .clk             (clk),
    .rst_n           (rst_register_n),
    .status_idle     (status_idle),
    .status_write_out(write_out_active),
    .status_texture  (texture_busy),
    .status_drain    (drain_active),
    .tile_written    (release_valid),
    .pixel_passed    (pixel_passed),
    .texture_miss    (miss_event),
    .texture_sample  (sample_event),
    .count_enable    (count_enable)
  );

  // OUTBOUND CORRIDORS
  // Source register, one midpoint per corridor (upper for P0 and P1, lower for
  // P2 and P3), then the partition's port register.
  logic         span_mid_valid [2];
  logic [211:0] span_mid_data  [2];
  logic         texel_mid_valid [2];
  logic [34:0]  texel_mid_data  [2];
  logic [10:0]  resolve_mid    [2];
  logic         config_source;
  logic         config_mid     [2];

  pipe_register #(
    .WIDTH(1)
  ) u_config_source (
    .clk     (clk),
    .rst_n   (rst_corridor_n),
    .data_in (count_enable),
    .data_out(config_source)
  );

  for (genvar c = 0; c < 2; c++) begin : g_corridor
    pipe_stage #(
      .WIDTH(212)
    ) u_span_mid (
      .clk      (clk),
      .rst_n    (rst_corridor_n),
      .scan_en  (scan_en),
      .valid_in (span_source_valid),
      .data_in  (span_source_data),
      .valid_out(span_mid_valid[c]),
      .data_out (span_mid_data[c])
    );

    pipe_stage #(
      .WIDTH(35)
    ) u_texel_mid (
      .clk      (clk),
      .rst_n    (rst_corridor_n),
      .scan_en  (scan_en),
      .valid_in (texel_source_valid),
      .data_in  ({texel_source_proc, texel_source_data}),
      .valid_out(texel_mid_valid[c]),
      .data_out (texel_mid_data[c])
    );

    pipe_register #(
      .WIDTH(11)
    ) u_resolve_mid (
      .clk     (clk),
      .rst_n   (rst_corridor_n),
      .data_in ({release_valid, release_parity, resolve_cmd_valid, resolve_cmd_parity, resolve_cmd_addr}),
      .data_out(resolve_mid[c])
    );

    pipe_register #(
      .WIDTH(1)
    ) u_config_mid (
      .clk     (clk),
      .rst_n   (rst_corridor_n),
      .data_in (config_source),
      .data_out(config_mid[c])
    );
  end

  // PARTITIONS
  // Status bits of partition p: [0] span credit, [2:1] texel credits, [4:3] tiles
  // done, [6:5] pixels passed, [10:7] state entries busy, [11] idle.
  logic [63:0] part_resolve_data [4];
  logic [11:0] part_status       [4];
  logic [11:0] return_status     [4];
  logic [3:0]  part_idle;

  pixel_pair u_part0 (
    .clk                   (clk),
    .rst_n                 (rst_part_n[0]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[5:0]),
    .scan_out              (scan_out[5:0]),
    .part_index            (2'd0),
    .span_valid            (span_mid_valid[0]),
    .span_data             (span_mid_data[0]),
    .span_credit           (part_status[0][0]),
    .texel_valid           (texel_mid_valid[0]),
    .texel_proc            (texel_mid_data[0][34:32]),
    .texel_data            (texel_mid_data[0][31:0]),
    .texel_credit          (part_status[0][2:1]),
    .resolve_cmd_valid     (resolve_mid[0][8]),
    .resolve_cmd_parity    (resolve_mid[0][7]),
    .resolve_cmd_addr      (resolve_mid[0][6:0]),
    .resolve_release       (resolve_mid[0][10]),
    .resolve_release_parity(resolve_mid[0][9]),
    .resolve_data          (part_resolve_data[0]),
    .config_count_enable   (config_mid[0]),
    .status_tile_done      (part_status[0][4:3]),
    .status_passed         (part_status[0][6:5]),
    .status_state_busy     (part_status[0][10:7]),
    .status_idle           (part_status[0][11])
  );

  pixel_pair u_part1 (
    .clk                   (clk),
    .rst_n                 (rst_part_n[1]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[11:6]),
    .scan_out              (scan_out[11:6]),
    .part_index            (2'd1),
    .span_valid            (span_mid_valid[0]),
    .span_data             (span_mid_data[0]),
    .span_credit           (part_status[1][0]),
    .texel_valid           (texel_mid_valid[0]),
    .texel_proc            (texel_mid_data[0][34:32]),
    .texel_data            (texel_mid_data[0][31:0]),
    .texel_credit          (part_status[1][2:1]),
    .resolve_cmd_valid     (resolve_mid[0][8]),
    .resolve_cmd_parity    (resolve_mid[0][7]),
    .resolve_cmd_addr      (resolve_mid[0][6:0]),
    .resolve_release       (resolve_mid[0][10]),
    .resolve_release_parity(resolve_mid[0][9]),
    .resolve_data          (part_resolve_data[1]),
    .config_count_enable   (config_mid[0]),
    .status_tile_done      (part_status[1][4:3]),
    .status_passed         (part_status[1][6:5]),
    .status_state_busy     (part_status[1][10:7]),
    .status_idle           (part_status[1][11])
  );

  pixel_pair u_part2 (
    .clk                   (clk),
    .rst_n                 (rst_part_n[2]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[17:12]),
    .scan_out              (scan_out[17:12]),
    .part_index            (2'd2),
    .span_valid            (span_mid_valid[1]),
    .span_data             (span_mid_data[1]),
    .span_credit           (part_status[2][0]),
    .texel_valid           (texel_mid_valid[1]),
    .texel_proc            (texel_mid_data[1][34:32]),
    .texel_data            (texel_mid_data[1][31:0]),
    .texel_credit          (part_status[2][2:1]),
    .resolve_cmd_valid     (resolve_mid[1][8]),
    .resolve_cmd_parity    (resolve_mid[1][7]),
    .resolve_cmd_addr      (resolve_mid[1][6:0]),
    .resolve_release       (resolve_mid[1][10]),
    .resolve_release_parity(resolve_mid[1][9]),
    .resolve_data          (part_resolve_data[2]),
    .config_count_enable   (config_mid[1]),
    .status_tile_done      (part_status[2][4:3]),
    .status_passed         (part_status[2][6:5]),
    .status_state_busy     (part_status[2][10:7]),
    .status_idle           (part_status[2][11])
  );

  pixel_pair u_part3 (
    .clk                   (clk),
    .rst_n                 (rst_part_n[3]),
    .scan_en               (scan_en),
    .test_mode             (test_mode),
    .scan_in               (scan_in[23:18]),
    .scan_out              (scan_out[23:18]),
    .part_index            (2'd3),
    .span_valid            (span_mid_valid[1]),
    .span_data             (span_mid_data[1]),
    .span_credit           (part_status[3][0]),
    .texel_valid           (texel_mid_valid[1]),
    .texel_proc            (texel_mid_data[1][34:32]),
    .texel_data            (texel_mid_data[1][31:0]),
    .texel_credit          (part_status[3][2:1]),
    .resolve_cmd_valid     (resolve_mid[1][8]),
    .resolve_cmd_parity    (resolve_mid[1][7]),
    .resolve_cmd_addr      (resolve_mid[1][6:0]),
    .resolve_release       (resolve_mid[1][10]),
    .resolve_release_parity(resolve_mid[1][9]),
    .resolve_data          (part_resolve_data[3]),
    .config_count_enable   (config_mid[1]),
    .status_tile_done      (part_status[3][4:3]),
    .status_passed         (part_status[3][6:5]),
    .status_state_busy     (part_status[3][10:7]),
    .status_idle           (part_status[3][11])
  );

  // RETURN MIDPOINTS
  for (genvar p = 0; p < 4; p++) begin : g_return
    pipe_register #(
      .WIDTH(12)
    ) u_return_mid (
      .clk     (clk),
      .rst_n   (rst_corridor_n),
      .data_in (part_status[p]),
      .data_out(return_status[p])
    );

    assign span_credit[p] = return_status[p][0];
    assign texel_credit[2*p+1:2*p] = return_status[p][2:1];
    assign tile_done[2*p+1:2*p] = return_status[p][4:3];
    assign pixel_passed[2*p+1:2*p] = return_status[p][6:5];
    assign state_busy[4*p+3:4*p] = return_status[p][10:7];
    assign part_idle[p] = return_status[p][11];
  end

  assign scan_out[39:24] = 16'd0;

  // WRITE-OUT DATA
  assign read_data = {part_resolve_data[3], part_resolve_data[2], part_resolve_data[1], part_resolve_data[0]};

  // IDLE
  // A span or texel in a partition port register shows in status_idle only two
  // clocks later, after the midpoint has already dropped it, so idle must hold
  // for three clocks in a row before STATUS reports it.
  logic       idle_now;
  logic [2:0] idle_history;

  assign idle_now = intake_idle
                  & walker_idle
                  & distributor_idle
                  & ~texture_busy
                  & resolve_idle
                  & (&part_idle)
                  & ~span_mid_valid[0] & ~span_mid_valid[1]
                  & ~texel_mid_valid[0] & ~texel_mid_valid[1]
                  & ~resolve_mid[0][8] & ~resolve_mid[1][8]
                  & ~resolve_mid[0][10] & ~resolve_mid[1][10];

  always_ff @(posedge clk) begin
    if (!rst_corridor_n) begin
      idle_history <= '0;
    end else begin
      idle_history <= {idle_history[1:0], idle_now};
    end
  end

  assign status_idle = &idle_history;

endmodule
