module latency_tb;
  timeprecision 10fs;

  import rop_packets_pkg::*;
  import rop_model_pkg::*;

  localparam int BOUND = 12;  // clocks from the span on the partition pins

  // CLOCKS
  real  clk_period;
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  initial begin
    clk_period = 0.9375;
    void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // DUT
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
  logic [39:0]  scan_out;
  logic         setup_valid;
  logic         setup_ready;
  logic         setup_start;
  logic [255:0] setup_data;
  logic         tex_miss_valid;
  logic         tex_miss_ready;
  logic [63:0]  tex_miss_data;
  logic         tex_fill_valid;
  logic         tex_fill_ready;
  logic [4:0]   tex_fill_tag;
  logic [255:0] tex_fill_data;
  logic         resolve_valid;
  logic         resolve_ready;
  logic         resolve_last;
  logic [15:0]  resolve_tile;
  logic [255:0] resolve_data;
  logic         cfg_req;
  logic         cfg_ack;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [31:0]  cfg_rdata;

  rop dut (.*);

  // PROBES
  logic [3:0]   span_valid;
  logic [1:0]   span_kind [4];
  logic [15:0]  buffer_read;        // processor * 2 + parity
  logic [6:0]   buffer_address [16];

  assign span_valid[0] = dut.u_part0.span_valid;
  assign span_valid[1] = dut.u_part1.span_valid;
  assign span_valid[2] = dut.u_part2.span_valid;
  assign span_valid[3] = dut.u_part3.span_valid;
  assign span_kind[0]  = dut.u_part0.span_data[1:0];
  assign span_kind[1]  = dut.u_part1.span_data[1:0];
  assign span_kind[2]  = dut.u_part2.span_data[1:0];
  assign span_kind[3]  = dut.u_part3.span_data[1:0];

  assign buffer_read[0]     = dut.u_part0.u_proc0.u_buffer0.read_enable;
  assign buffer_read[1]     = dut.u_part0.u_proc0.u_buffer1.read_enable;
  assign buffer_read[2]     = dut.u_part0.u_proc1.u_buffer0.read_enable;
  assign buffer_read[3]     = dut.u_part0.u_proc1.u_buffer1.read_enable;
  assign buffer_read[4]     = dut.u_part1.u_proc0.u_buffer0.read_enable;
  assign buffer_read[5]     = dut.u_part1.u_proc0.u_buffer1.read_enable;
  assign buffer_read[6]     = dut.u_part1.u_proc1.u_buffer0.read_enable;
  assign buffer_read[7]     = dut.u_part1.u_proc1.u_buffer1.read_enable;
  assign buffer_read[8]     = dut.u_part2.u_proc0.u_buffer0.read_enable;
  assign buffer_read[9]     = dut.u_part2.u_proc0.u_buffer1.read_enable;
  assign buffer_read[10]    = dut.u_part2.u_proc1.u_buffer0.read_enable;
  assign buffer_read[11]    = dut.u_part2.u_proc1.u_buffer1.read_enable;
  assign buffer_read[12]    = dut.u_part3.u_proc0.u_buffer0.read_enable;
  assign buffer_read[13]    = dut.u_part3.u_proc0.u_buffer1.read_enable;
  assign buffer_read[14]    = dut.u_part3.u_proc1.u_buffer0.read_enable;
  assign buffer_read[15]    = dut.u_part3.u_proc1.u_buffer1.read_enable;
  assign buffer_address[0]  = dut.u_part0.u_proc0.u_buffer0.read_addr;
  assign buffer_address[1]  = dut.u_part0.u_proc0.u_buffer1.read_addr;
  assign buffer_address[2]  = dut.u_part0.u_proc1.u_buffer0.read_addr;
  assign buffer_address[3]  = dut.u_part0.u_proc1.u_buffer1.read_addr;
  assign buffer_address[4]  = dut.u_part1.u_proc0.u_buffer0.read_addr;
  assign buffer_address[5]  = dut.u_part1.u_proc0.u_buffer1.read_addr;
  assign buffer_address[6]  = dut.u_part1.u_proc1.u_buffer0.read_addr;
  assign buffer_address[7]  = dut.u_part1.u_proc1.u_buffer1.read_addr;
  assign buffer_address[8]  = dut.u_part2.u_proc0.u_buffer0.read_addr;
  assign buffer_address[9]  = dut.u_part2.u_proc0.u_buffer1.read_addr;
  assign buffer_address[10] = dut.u_part2.u_proc1.u_buffer0.read_addr;
  assign buffer_address[11] = dut.u_part2.u_proc1.u_buffer1.read_addr;
  assign buffer_address[12] = dut.u_part3.u_proc0.u_buffer0.read_addr;
  assign buffer_address[13] = dut.u_part3.u_proc0.u_buffer1.read_addr;
  assign buffer_address[14] = dut.u_part3.u_proc1.u_buffer0.read_addr;
  assign buffer_address[15] = dut.u_part3.u_proc1.u_buffer1.read_addr;

  // MEASUREMENT
  longint cycle;
  bit     armed;
  int     expected_address [8];
  longint span_cycle [4];
  longint read_cycle [8];
  int     failures;

  always @(negedge clk) begin
    cycle++;
    if (armed) begin
      for (int p = 0; p < 4; p++) begin
        if (span_cycle[p] < 0 && span_valid[p] && span_kind[p] == 2'd0) begin
          span_cycle[p] = cycle;
        end
      end
      for (int k = 0; k < 8; k++) begin
        for (int parity = 0; parity < 2; parity++) begin
          if (read_cycle[k] < 0 && span_cycle[k / 2] >= 0 && buffer_read[2 * k + parity]
              && int'(buffer_address[2 * k + parity]) == expected_address[k]) begin
            read_cycle[k] = cycle;
          end
        end
      end
    end
  end

  // SETUP SENDER
  bit    queue_start [$];
  beat_t queue_data [$];

  always @(negedge clk) begin
    if (rst_n && queue_data.size() != 0) begin
      setup_valid = 1'b1;
      setup_start = queue_start[0];
      setup_data  = queue_data[0];
      if (setup_ready) begin
        void'(queue_start.pop_front());
        void'(queue_data.pop_front());
      end
    end else begin
      setup_valid = 1'b0;
    end
  end

  function automatic void send_triangle(triangle_t triangle);
    beat_t beats [3];
    triangle_beats(triangle, beats);
    queue_start.push_back(1'b1);
    queue_data.push_back(beats[0]);
    queue_start.push_back(1'b0);
    queue_data.push_back(beats[1]);
    queue_start.push_back(1'b0);
    queue_data.push_back(beats[2]);
  endfunction

  function automatic void send_beat(beat_t beat);
    queue_start.push_back(1'b1);
    queue_data.push_back(beat);
  endfunction

  // FABRIC
  texture_memory memory;
  logic [25:0]   request_line [$];
  logic [3:0]    request_number [$];
  longint        request_cycle [$];
  int            fill_beat;

  always @(negedge clk) begin
    if (rst_n && tex_miss_valid) begin
      request_line.push_back(tex_miss_data[25:0]);
      request_number.push_back(tex_miss_data[63:60]);
      request_cycle.push_back(cycle);
    end
    tex_fill_valid = 1'b0;
    if (rst_n && request_line.size() != 0 && cycle >= request_cycle[0] + 8) begin
      tex_fill_valid = 1'b1;
      tex_fill_tag   = {request_number[0], 1'(fill_beat)};
      tex_fill_data  = memory.fill_beat(request_line[0], 1'(fill_beat));
      if (tex_fill_ready) begin
        fill_beat++;
        if (fill_beat == 2) begin
          fill_beat = 0;
          void'(request_line.pop_front());
          void'(request_number.pop_front());
          void'(request_cycle.pop_front());
        end
      end
    end
  end

  // LONE SPAN
  // Row y, columns 0 to 31, so every processor's first pixel is at address y * 4
  task automatic measure(input string what, input int row);
    triangle_t triangle = rectangle(0, 31, row, row, 32'hFFFF_FFFF, 0);
    triangle.u    = 128;
    triangle.v    = 6 * 256 + 128;
    triangle.u_dx = 256;
    for (int k = 0; k < 8; k++) begin
      expected_address[k] = row * 4;
      read_cycle[k] = -1;
    end
    for (int p = 0; p < 4; p++) begin
      span_cycle[p] = -1;
    end
    armed = 1'b1;
    send_triangle(triangle);
    repeat (200) @(negedge clk);
    armed = 1'b0;
    for (int k = 0; k < 8; k++) begin
      longint latency = read_cycle[k] - span_cycle[k / 2];
      if (span_cycle[k / 2] < 0 || read_cycle[k] < 0) begin
        $display("LATENCY %s processor %0d: no read seen", what, k);
        failures++;
      end else begin
        $display("LATENCY %s processor %0d: %0d clocks", what, k, latency);
        if (latency > BOUND) begin
          failures++;
        end
      end
    end
  endtask

  initial begin
    render_state_t state;
    triangle_t warm;
    memory = new();
    cycle          = 0;
    armed          = 1'b0;
    failures       = 0;
    fill_beat      = 0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    setup_valid    = 1'b0;
    setup_start    = 1'b0;
    setup_data     = '0;
    tex_miss_ready = 1'b1;
    tex_fill_valid = 1'b0;
    tex_fill_tag   = '0;
    tex_fill_data  = '0;
    resolve_ready  = 1'b1;
    cfg_req        = 1'b0;
    cfg_write      = 1'b0;
    cfg_addr       = '0;
    cfg_wdata      = '0;
    rst_n          = 1'b0;
    reg_rst_n      = 1'b0;
    repeat (8) @(negedge clk);
    rst_n     = 1'b1;
    reg_rst_n = 1'b1;
    repeat (200) @(negedge clk);

    state = plain_state();
    send_beat(state_beat(state));
    send_beat(tile_begin_beat(0, 0, 64'h0));
    repeat (100) @(negedge clk);
    measure("untextured", 5);

    // Lines fetched by a first span, then the same lines read by a lone one
    state.texture      = 1'b1;
    state.texture_base = 32'h0010_0000;
    send_beat(state_beat(state));
    warm = rectangle(0, 31, 6, 6, 32'hFFFF_FFFF, 0);
    warm.u    = 128;
    warm.v    = 6 * 256 + 128;
    warm.u_dx = 256;
    send_triangle(warm);
    repeat (400) @(negedge clk);
    measure("textured", 7);

    send_beat(tile_end_beat());
    repeat (300) @(negedge clk);
    if (failures == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL");
    end
    $finish;
  end

endmodule
