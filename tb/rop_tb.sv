module rop_tb;
  timeprecision 10fs;

  import rop_packets_pkg::*;
  import rop_model_pkg::*;
  import rop_stimulus_pkg::*;

  // CLOCKS AND RESETS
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

  // Started off the core clock's grid so the two domains slide past each other
  initial begin
    reg_clk = 1'b0;
    #1.3;
    forever #2.5 reg_clk = ~reg_clk;
  end

  // DUT PORTS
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

  // RANDOM NUMBERS
  function automatic logic [31:0] random_word();
    return stimulus.random_word();
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus.random_range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return stimulus.chance(percent);
  endfunction

  // ERRORS
  int error_count;
  int printed_errors;

  function automatic void fail(string message);
    error_count++;
    if (printed_errors < 30) begin
      printed_errors++;
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endfunction

  // SHARED STATE
  stimulus_source stimulus;
  texture_memory memory;
  rop_model      model;
  string         test_name;
  longint        cycle;
  longint        watchdog_cycles;
  bit            started;        // first core reset has acted, outputs are judged from here
  bit            reg_started;

  // SETUP SENDER
  bit     setup_offered;
  int     setup_gap_percent;     // chance of an idle clock before offering a beat
  bit     setup_alternate;       // at least one idle clock after every transfer
  bit     setup_pause;
  bit     pause_after_triangle_start;
  longint setup_last_transfer;
  longint setup_transfers;
  longint setup_ready_toggles;
  longint setup_ready_alternations;  // ready changed on two clocks in a row
  logic   setup_ready_previous;
  logic   setup_ready_earlier;
  logic [2:0] setup_ready_phase;     // setup_ready two clocks ago, one clock ago, now
  bit     setup_phase_driven;        // offer chance taken from setup_phase_percent
  int     setup_phase_percent [8];   // indexed by setup_ready_phase

  // RESOLVE RECEIVER
  int     resolve_beat;          // index of the next beat in the expected tile
  logic   resolve_ready_history [2];
  int     resolve_drop_percent;  // chance per clock of starting a low stretch
  int     resolve_drop_longest;
  int     resolve_low_left;
  bit     resolve_hold;          // test holds resolve_ready low
  int     resolve_low_period;    // ready low in every clock with cycle mod period = period - 1
  longint resolve_ready_clocks;  // clocks driven with resolve_ready high
  longint resolve_last_ready [$];  // resolve_ready_clocks when each tile's last beat was seen
  longint tiles_resolved;
  longint tiles_done_count;      // since the last clear of TILES_DONE
  longint resolve_last_cycles [$];
  int     pixel_errors;

  // TEXTURE FABRIC
  class fill_request;
    logic [25:0] line;
    int          number;
    longint      request_cycle;
    int          ready_clocks;
    int          beats_done;
    bit          stale;
  endclass

  fill_request fabric_queue [$];
  logic   miss_ready_history [2];
  int     miss_drop_percent;
  int     miss_drop_longest;
  int     miss_low_left;
  bit     miss_hold;
  int     next_request_number;
  int     fabric_latency;
  int     fill_stall_percent;
  int     fill_junk_percent;
  bit     fill_offered;
  bit     fill_junk;
  logic [4:0] fill_tag_held;
  beat_t  fill_data_held;
  longint miss_requests;
  longint miss_count;            // since the last clear of TEX_MISSES
  longint fill_transfers;
  longint fill_back_to_back;
  longint junk_beats;
  longint fabric_late;
  longint last_fill_cycle;

  // RESET TRACKING
  logic   rst_n_previous;
  longint reset_fall_cycle;
  longint reset_rise_cycle;
  bit     reset_flush_pending;
  bit     reset_active;          // from the fall until 16 clocks after the rise
  bit     drain_watch;
  bit     drain_seen_ready;
  longint drain_start;
  bit     first_ready_watch;
  bit     first_ready_transfer;
  longint core_resets;

  // REGISTER PORT
  logic   cfg_ack_previous;
  logic   reg_rst_n_previous;
  bit     reg_access_active;
  bit     core_reset_in_access;
  longint reg_accesses;
  longint last_ack_cycle;

  function automatic void flush_sender();
    stimulus.flush_sender();
    setup_offered = 1'b0;
  endfunction

  // READY PATTERNS
  function automatic logic next_ready(bit hold, int percent, int longest, ref int low_left);
    if (hold) begin
      return 1'b0;
    end
    if (low_left > 0) begin
      low_left--;
      return 1'b0;
    end
    if (percent > 0 && chance(percent)) begin
      low_left = random_range(0, longest - 1);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // RESOLVE SCOREBOARD
  function automatic void check_resolve_beat();
    tile_image image;
    int row;
    if (!resolve_ready_history[1]) begin
      fail("resolve_valid high without resolve_ready two clocks before");
    end
    if (model.finished.size() == 0) begin
      fail($sformatf("resolve beat with no tile expected (tile %04h)", resolve_tile));
      return;
    end
    image = model.finished[0];
    row = resolve_beat / 4;
    if (resolve_tile !== image.position) begin
      fail($sformatf("beat %0d: resolve_tile %04h, expected %04h", resolve_beat, resolve_tile, image.position));
    end
    if (resolve_last !== (resolve_beat == 127)) begin
      fail($sformatf("beat %0d: resolve_last %0b", resolve_beat, resolve_last));
    end
    for (int k = 0; k < 8; k++) begin
      int column = 8 * (resolve_beat % 4) + k;
      logic [31:0] expected = image.color[row * 32 + column];
      if (resolve_data[32*k +: 32] !== expected) begin
        pixel_errors++;
        fail($sformatf("tile %04h pixel (%0d,%0d): %08h, expected %08h", image.position, column, row,
                       resolve_data[32*k +: 32], expected));
      end
    end
    resolve_beat++;
    if (resolve_beat == 128) begin
      void'(model.finished.pop_front());
      resolve_beat = 0;
      tiles_resolved++;
      tiles_done_count++;
      resolve_last_cycles.push_back(cycle);
      resolve_last_ready.push_back(resolve_ready_clocks);
    end
  endfunction

  // MISS REQUESTS
  function automatic void take_miss_request();
    fill_request request;
    int outstanding = 0;
    if (!miss_ready_history[1]) begin
      fail("tex_miss_valid high without tex_miss_ready two clocks before");
    end
    if (tex_miss_data[59:26] != 0) begin
      fail($sformatf("tex_miss_data bits [59:26] not zero: %016h", tex_miss_data));
    end
    if (int'(tex_miss_data[63:60]) != next_request_number) begin
      fail($sformatf("request number %0d, expected %0d", tex_miss_data[63:60], next_request_number));
    end
    if (drain_watch && drain_seen_ready) begin
      fail("miss request inside the fill drain window");
    end
    foreach (fabric_queue[i]) begin
      if (!fabric_queue[i].stale) begin
        outstanding++;
      end
    end
    if (outstanding >= 16) begin
      fail("more than 16 miss requests outstanding");
    end
    request = new();
    request.line          = tex_miss_data[25:0];
    request.number        = int'(tex_miss_data[63:60]);
    request.request_cycle = cycle;
    request.ready_clocks  = 0;
    request.beats_done    = 0;
    request.stale         = 1'b0;
    fabric_queue.push_back(request);
    next_request_number = (int'(tex_miss_data[63:60]) + 1) % 16;
    miss_requests++;
    miss_count++;
  endfunction

  // FILL DRIVER
  function automatic void drive_fill();
    int most_waited = 0;
    if (tex_fill_ready) begin
      foreach (fabric_queue[i]) begin
        fabric_queue[i].ready_clocks++;
      end
    end
    foreach (fabric_queue[i]) begin
      if (fabric_queue[i].ready_clocks > most_waited) begin
        most_waited = fabric_queue[i].ready_clocks;
      end
      if (fabric_queue[i].ready_clocks == 128 && !(i == 0 && fabric_queue[i].beats_done == 1 && fill_offered && !fill_junk)) begin
        fabric_late++;
      end
    end

    if (!fill_offered && fabric_queue.size() != 0) begin
      fill_request head = fabric_queue[0];
      bit due = (cycle - head.request_cycle >= fabric_latency) || head.ready_clocks >= 80;
      bit stall = most_waited < 60 && fill_stall_percent > 0 && chance(fill_stall_percent);
      if (due && !stall) begin
        if (!head.stale && !drain_watch && fill_junk_percent > 0 && chance(fill_junk_percent)) begin
          fill_junk      = 1'b1;
          fill_tag_held  = chance(50) ? {4'(head.number), ~1'(head.beats_done)}
                                      : {4'(head.number + random_range(1, 15)), 1'(random_range(0, 1))};
          fill_data_held = {random_word(), random_word(), random_word(), random_word(),
                            random_word(), random_word(), random_word(), random_word()};
        end else begin
          fill_junk      = 1'b0;
          fill_tag_held  = {4'(head.number), 1'(head.beats_done)};
          fill_data_held = memory.fill_beat(head.line, 1'(head.beats_done));
        end
        fill_offered = 1'b1;
      end
    end

    tex_fill_valid = fill_offered;
    if (fill_offered) begin
      tex_fill_tag  = fill_tag_held;
      tex_fill_data = fill_data_held;
    end else begin
      tex_fill_tag  = 5'(random_word());
      tex_fill_data = {8{random_word()}};
    end

    if (fill_offered && tex_fill_ready) begin
      fill_offered = 1'b0;
      fill_transfers++;
      if (last_fill_cycle == cycle - 1) begin
        fill_back_to_back++;
      end
      last_fill_cycle = cycle;
      if (fill_junk) begin
        junk_beats++;
      end else begin
        fabric_queue[0].beats_done++;
        if (fabric_queue[0].beats_done == 2) begin
          void'(fabric_queue.pop_front());
        end
      end
    end
  endfunction

  // SETUP DRIVER
  function automatic void drive_setup();
    if (setup_ready !== setup_ready_previous && stimulus.setup_queue_data.size() != 0) begin
      setup_ready_toggles++;
      if (setup_ready_previous !== setup_ready_earlier) begin
        setup_ready_alternations++;
      end
    end
    setup_ready_earlier  = setup_ready_previous;
    setup_ready_previous = setup_ready;
    setup_ready_phase    = {setup_ready_phase[1:0], setup_ready === 1'b1};

    if (!setup_offered && !setup_pause && stimulus.setup_queue_data.size() != 0) begin
      bit wait_gap = setup_alternate && setup_last_transfer == cycle - 1;
      bit skip = setup_gap_percent > 0 && chance(setup_gap_percent);
      if (setup_phase_driven) begin
        skip = !chance(setup_phase_percent[setup_ready_phase]);
      end
      if (!wait_gap && !skip) begin
        setup_offered = 1'b1;
      end
    end

    setup_valid = setup_offered;
    if (setup_offered) begin
      setup_start = stimulus.setup_queue_start[0];
      setup_data  = stimulus.setup_queue_data[0];
    end else begin
      setup_start = 1'(random_word());
      setup_data  = {8{random_word()}};
    end

    if (first_ready_watch && setup_ready) begin
      first_ready_watch    = 1'b0;
      first_ready_transfer = setup_offered && stimulus.setup_queue_start[0];
    end

    if (setup_offered && setup_ready) begin
      bit start = stimulus.setup_queue_start.pop_front();
      beat_t data = stimulus.setup_queue_data.pop_front();
      model.take_beat(start, data);
      setup_offered       = 1'b0;
      setup_last_transfer = cycle;
      setup_transfers++;
      if (pause_after_triangle_start && start && data[3:0] == TYPE_TRIANGLE) begin
        pause_after_triangle_start = 1'b0;
        setup_pause = 1'b1;
      end
    end
  endfunction

  // CORE RESET MONITOR
  function automatic void watch_reset();
    if (rst_n_previous === 1'b1 && rst_n === 1'b0) begin
      reset_fall_cycle    = cycle;
      reset_flush_pending = 1'b1;
      reset_active        = 1'b1;
      drain_watch         = 1'b0;
      first_ready_watch   = 1'b0;
      reset_rise_cycle    = -1;
      if (reg_access_active) begin
        core_reset_in_access = 1'b1;
      end
    end
    if (rst_n_previous === 1'b0 && rst_n === 1'b1) begin
      reset_rise_cycle  = cycle;
      first_ready_watch = 1'b1;
      drain_seen_ready  = 1'b0;
      drain_watch       = 1'b1;
    end
    rst_n_previous = rst_n;

    // Everything in flight is lost once the reset has acted
    if (reset_flush_pending && cycle >= reset_fall_cycle + 6) begin
      reset_flush_pending = 1'b0;
      model.reset();
      resolve_beat        = 0;
      tiles_done_count    = 0;
      miss_count          = 0;
      next_request_number = 0;
      foreach (fabric_queue[i]) begin
        fabric_queue[i].stale = 1'b1;
      end
      core_resets++;
      started = 1'b1;
    end

    if (reset_active && reset_rise_cycle >= 0 && cycle > reset_rise_cycle + 15) begin
      reset_active = 1'b0;
    end

    if (started && reset_active && cycle >= reset_fall_cycle + 6) begin
      if (setup_ready !== 1'b0 || tex_fill_ready !== 1'b0 || resolve_valid !== 1'b0 || tex_miss_valid !== 1'b0) begin
        fail($sformatf("port active in core reset: setup_ready %b tex_fill_ready %b resolve_valid %b tex_miss_valid %b",
                       setup_ready, tex_fill_ready, resolve_valid, tex_miss_valid));
      end
    end

    // Fill drain window: 128 clocks of tex_fill_ready, no request
    if (drain_watch && !reset_active) begin
      if (!drain_seen_ready) begin
        if (tex_fill_ready === 1'b1) begin
          drain_seen_ready = 1'b1;
          drain_start      = cycle;
        end else if (cycle > reset_rise_cycle + 200) begin
          fail("tex_fill_ready did not rise after the core reset");
          drain_watch = 1'b0;
        end
      end
      if (drain_seen_ready) begin
        if (cycle < drain_start + 128) begin
          if (tex_fill_ready !== 1'b1) begin
            fail("tex_fill_ready low inside the fill drain window");
          end
        end else begin
          drain_watch = 1'b0;
        end
      end
    end
  endfunction

  // CORE CLOCK AGENTS
  // Every port is sampled and driven half a clock from the rising edge
  always @(negedge clk) begin
    logic setup_ready_now, fill_ready_now, resolve_valid_now, miss_valid_now;
    cycle++;
    watch_reset();

    if (started) begin
      setup_ready_now   = setup_ready;
      fill_ready_now    = tex_fill_ready;
      resolve_valid_now = resolve_valid;
      miss_valid_now    = tex_miss_valid;

      if (resolve_valid === 1'b1) begin
        check_resolve_beat();
      end
      resolve_ready_history[1] = resolve_ready_history[0];
      resolve_ready_history[0] = next_ready(resolve_hold, resolve_drop_percent,
                                            resolve_drop_longest, resolve_low_left);
      if (resolve_low_period > 0 && cycle % resolve_low_period == resolve_low_period - 1) begin
        resolve_ready_history[0] = 1'b0;
      end
      resolve_ready = resolve_ready_history[0];
      resolve_ready_clocks += resolve_ready_history[0];

      if (tex_miss_valid === 1'b1) begin
        take_miss_request();
      end
      miss_ready_history[1] = miss_ready_history[0];
      miss_ready_history[0] = next_ready(miss_hold, miss_drop_percent,
                                         miss_drop_longest, miss_low_left);
      tex_miss_ready = miss_ready_history[0];

      drive_fill();
      drive_setup();

      // Ready and valid outputs must not follow the inputs just driven
      #(clk_period / 8.0);
      if (setup_ready !== setup_ready_now || tex_fill_ready !== fill_ready_now
          || resolve_valid !== resolve_valid_now || tex_miss_valid !== miss_valid_now) begin
        fail("a ready or valid output changed between clock edges");
      end
    end
  end

  // WATCHDOG
  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d clocks", cycle));
      finish_run();
    end
  end

  // REGISTER PORT MONITOR
  // Sampled just after the rising edge, when cfg_req is the value the block has just seen
  always @(posedge reg_clk) begin
    #0.5;
    if (reg_started) begin
      if (reg_rst_n_previous === 1'b0 && reg_rst_n === 1'b0 && cfg_ack !== 1'b0) begin
        fail("cfg_ack high in register domain reset");
      end
      if (reg_rst_n === 1'b1 && reg_rst_n_previous === 1'b1) begin
        if (cfg_ack === 1'b1 && cfg_ack_previous === 1'b0 && cfg_req !== 1'b1) begin
          fail("cfg_ack rose without cfg_req");
        end
        if (cfg_ack === 1'b0 && cfg_ack_previous === 1'b1 && cfg_req === 1'b1 && !core_reset_in_access) begin
          fail("cfg_ack fell while cfg_req was high");
        end
      end
    end
    cfg_ack_previous   = cfg_ack;
    reg_rst_n_previous = reg_rst_n;
  end

  // REGISTER MASTER
  // One process runs every access, so the tests only post a request and wait for it
  bit          reg_request;
  bit          reg_request_write;
  logic [11:0] reg_request_address;
  logic [31:0] reg_request_data;
  logic [31:0] reg_reply_data;
  bit          reg_reply_done;

  initial begin
    reg_request = 1'b0;
    forever begin
      int waited;
      wait (reg_request);
      reg_reply_done = 1'b0;
      reg_reply_data = '0;
      waited = 0;
      @(negedge reg_clk);
      while (cfg_ack !== 1'b0 && waited < 200) begin
        @(negedge reg_clk);
        waited++;
      end
      cfg_write            = reg_request_write;
      cfg_addr             = reg_request_address;
      cfg_wdata            = reg_request_data;
      cfg_req              = 1'b1;
      reg_access_active    = 1'b1;
      core_reset_in_access = 1'b0;
      waited = 0;
      forever begin
        @(negedge reg_clk);
        if (reg_rst_n !== 1'b1) begin
          break;
        end
        if (cfg_ack === 1'b1) begin
          reg_reply_data = cfg_rdata;
          reg_reply_done = 1'b1;
          last_ack_cycle = cycle;
          break;
        end
        if (++waited > 400) begin
          fail($sformatf("no cfg_ack for the access to %03h", reg_request_address));
          break;
        end
      end

      // Request dropped, bus left with junk
      cfg_req   = 1'b0;
      cfg_write = 1'(random_word());
      cfg_addr  = 12'(random_word());
      cfg_wdata = random_word();
      waited = 0;
      while (reg_reply_done) begin
        @(negedge reg_clk);
        if (reg_rst_n !== 1'b1 || cfg_ack === 1'b0) begin
          break;
        end
        if (++waited > 400) begin
          fail($sformatf("cfg_ack stuck high after the access to %03h", reg_request_address));
          break;
        end
      end
      reg_access_active = 1'b0;
      reg_accesses++;
      reg_request = 1'b0;
    end
  end

  // Done is low when a register domain reset cut the access short
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit done);
    reg_request_write   = write;
    reg_request_address = address;
    reg_request_data    = write_data;
    reg_request         = 1'b1;
    wait (!reg_request);
    read_data = reg_reply_data;
    done      = reg_reply_done;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
    if (!done) begin
      fail($sformatf("read of %03h not completed", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit done;
    reg_access(1'b1, address, data, ignored, done);
    if (!done) begin
      fail($sformatf("write of %03h not completed", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  task automatic expect_status(input logic [3:0] expected, input string what);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[3:0] !== expected) begin
      fail($sformatf("%s: STATUS reads %08h, expected bits [3:0] %04b", what, value, expected));
    end
  endtask

  // COUNTER CHECKS
  task automatic check_counters(input string what);
    expect_register(REG_TILES_DONE, 32'(tiles_done_count), {what, " TILES_DONE"});
    expect_register(REG_PIXELS_PASSED, 32'(model.pixels_passed), {what, " PIXELS_PASSED"});
    expect_register(REG_TEX_MISSES, 32'(miss_count), {what, " TEX_MISSES"});
    expect_register(REG_TEX_SAMPLES, 32'(model.texture_samples), {what, " TEX_SAMPLES"});
  endtask

  task automatic set_count_enable(input bit enable);
    reg_write(REG_CONTROL, {31'(random_word()), enable});
    model.count_enable = enable;
  endtask

  // WAITS
  task automatic wait_clocks(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit core_idle();
    return stimulus.setup_queue_data.size() == 0 && !setup_offered && !model.in_packet && model.finished.size() == 0
           && fabric_queue.size() == 0 && !fill_offered && resolve_valid !== 1'b1 && tex_miss_valid !== 1'b1;
  endfunction

  task automatic wait_idle(input int limit, input string what);
    int quiet = 0;
    int waited = 0;
    while (quiet < 16) begin
      @(negedge clk);
      waited++;
      quiet = core_idle() ? quiet + 1 : 0;
      if (waited > limit) begin
        fail($sformatf("%s: not idle after %0d clocks (%0d beats queued, %0d tiles expected, beat %0d, %0d fills)",
                       what, limit, stimulus.setup_queue_data.size(), model.finished.size(), resolve_beat, fabric_queue.size()));
        finish_run();
      end
    end
  endtask

  // RESETS
  // Held low across exactly two rising edges, asserted and released off the edges
  task automatic pulse_core_reset();
    @(negedge clk);
    #(clk_period * random_range(5, 40) / 100.0);
    rst_n = 1'b0;
    @(posedge clk);
    @(posedge clk);
    #(clk_period * random_range(10, 40) / 100.0);
    rst_n = 1'b1;

    // Beats queued from here on belong after the reset
    while (reset_flush_pending) begin
      @(negedge clk);
    end
  endtask

  task automatic pulse_reg_reset();
    @(negedge reg_clk);
    #(random_range(5, 200) / 100.0);
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    @(posedge reg_clk);
    #(random_range(10, 200) / 100.0);
    reg_rst_n = 1'b1;
  endtask

  task automatic expect_tiles(input longint tiles_before, input int count, input string what);
    if (tiles_resolved != tiles_before + count) begin
      fail($sformatf("%s: %0d tiles written out, expected %0d", what, tiles_resolved - tiles_before, count));
    end
  endtask

  task automatic wait_reset_done();
    while (reset_active || reset_flush_pending) begin
      @(negedge clk);
    end
  endtask

  task automatic start_up();
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_started = 1'b1;
    wait_reset_done();
  endtask

  // FIGURES
  function automatic real tile_rate(int first_tile, int last_tile, real pixels_per_tile);
    longint clocks = resolve_last_cycles[last_tile] - resolve_last_cycles[first_tile];
    return pixels_per_tile * (last_tile - first_tile) / real'(clocks);
  endfunction

  // WAITS ON EVENTS
  task automatic wait_for_miss(input int limit, output bit seen);
    int waited = 0;
    seen = 1'b0;
    while (waited < limit) begin
      @(negedge clk);
      waited++;
      foreach (fabric_queue[i]) begin
        if (!fabric_queue[i].stale) begin
          seen = 1'b1;
        end
      end
      if (seen) begin
        break;
      end
    end
  endtask

  task automatic wait_for_beat(input int beat, input int limit, output bit seen);
    int waited = 0;
    seen = 1'b0;
    while (waited < limit && !seen) begin
      @(negedge clk);
      waited++;
      seen = resolve_beat >= beat;
    end
  endtask

  task automatic quiet_ports();
    resolve_drop_percent = 0;
    resolve_hold         = 1'b0;
    miss_drop_percent    = 0;
    miss_hold            = 1'b0;
    fill_stall_percent   = 0;
    fill_junk_percent    = 0;
    setup_gap_percent    = 0;
    setup_alternate      = 1'b0;
    fabric_latency       = 24;
  endtask

  // With a tile still open the bench cannot see pixels in flight, so STATUS decides
  task automatic wait_status_idle(input int limit, input string what);
    logic [31:0] value;
    int reads = 0;
    wait_idle(limit, what);
    reg_read(REG_STATUS, value);
    while (value[0] !== 1'b1) begin
      if (++reads > 200) begin
        fail($sformatf("%s: STATUS never idle", what));
        break;
      end
      reg_read(REG_STATUS, value);
    end
  endtask

  // Every queued setup beat transferred
  task automatic wait_setup_sent(input int limit, input string what);
    int waited = 0;
    while (stimulus.setup_queue_data.size() != 0 || setup_offered) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: setup beats not taken after %0d clocks", what, limit));
        break;
      end
    end
  endtask

  // A beat offered and refused for the given number of clocks
  task automatic wait_setup_stall(input int clocks, input int limit, input string what);
    int waited = 0;
    while (!(setup_offered && cycle - setup_last_transfer >= clocks)) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: setup input never stalled", what));
        break;
      end
    end
  endtask

  // Lets exactly one held tile finish its write-out, then holds the port again
  task automatic release_one_tile(input int limit, input string what);
    longint tiles_before = tiles_resolved;
    int waited = 0;
    resolve_hold = 1'b0;
    while (tiles_resolved == tiles_before) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("%s: no tile written out", what));
        break;
      end
    end
    resolve_hold = 1'b1;
  endtask

  // SMOKE
  task automatic test_smoke();
    render_state_t state;
    beat_t beats [3];
    watchdog_cycles = 15000;
    expect_register(REG_ID, ID_VALUE, "ID");
    set_count_enable(1'b1);

    state = plain_state();
    stimulus.send_state(state);
    stimulus.send_tile_begin(1, 2, stimulus.random_clear_word());
    stimulus.send_triangle(rectangle(4, 11, 3, 9, 32'h8040_2010, 100));
    for (int i = 0; i < 4; i++) begin
      stimulus.send_triangle(stimulus.random_triangle());
    end
    stimulus.send_tile_end();

    state.depth_func = LESS;
    stimulus.send_state(state);
    stimulus.send_tile_begin(3, 4, tile_word(32'h1122_3344, 8'h00, 24'hFF_FFFF));
    stimulus.send_triangle(stimulus.full_layer(24'h90_0000));
    stimulus.send_triangle(stimulus.full_layer(24'h50_0000));
    stimulus.send_triangle(stimulus.full_layer(24'h70_0000));
    stimulus.send_tile_end();

    stimulus.send_state(stimulus.table_texture(0));
    stimulus.send_tile_begin(5, 6, stimulus.random_clear_word());
    stimulus.send_triangle(stimulus.textured_layer(0, 0, 0));
    stimulus.send_tile_end();

    // Intake rules: unknown types, packets out of place, extra and missing beats
    stimulus.send_beat(1'b1, 256'h9);
    stimulus.send_beat(1'b0, {8{random_word()}});
    stimulus.send_beat(1'b1, 256'h0);
    stimulus.send_beat(1'b1, {{252{1'b1}}, 4'hF});
    stimulus.send_tile_end();
    stimulus.send_triangle(rectangle(0, 31, 0, 31, 32'hFFFF_FFFF, 0));
    stimulus.send_state(plain_state());
    stimulus.send_beat(1'b0, {8{random_word()}});
    stimulus.send_tile_begin(7, 8, stimulus.random_clear_word());
    triangle_beats(rectangle(0, 15, 0, 15, 32'h0102_0304, 5), beats);
    stimulus.send_beat(1'b1, beats[0]);
    stimulus.send_beat(1'b0, beats[1]);
    stimulus.send_triangle(rectangle(8, 23, 8, 23, 32'hA0B0_C0D0, 6));
    stimulus.send_beat(1'b0, beats[2]);
    stimulus.send_tile_begin(9, 10, stimulus.random_clear_word());
    stimulus.send_triangle(stimulus.random_triangle());
    stimulus.send_tile_end();
    stimulus.send_tile_end();

    wait_idle(30000, "smoke");
    expect_tiles(0, 5, "smoke");
    expect_status(4'b0001, "idle after traffic");
    check_counters("smoke");
    expect_register(REG_ID, ID_VALUE, "ID");
  endtask

  // WORKLOAD
  task automatic test_workload();
    render_state_t state;
    int first;
    real opaque, blended, textured, streamed, resolve, intake;
    watchdog_cycles = 60000;
    set_count_enable(1'b1);

    // Opaque: two full layers per tile, both in front of the clear depth
    first = resolve_last_cycles.size();
    state = plain_state();
    state.depth_func = LESS;
    stimulus.send_state(state);
    for (int t = 0; t < 6; t++) begin
      stimulus.send_tile_begin(t, 0, tile_word(random_word(), 0, 24'hFF_FFFF));
      stimulus.send_triangle(stimulus.full_layer(24'h90_0000));
      stimulus.send_triangle(stimulus.full_layer(24'h50_0000));
      stimulus.send_tile_end();
    end
    wait_idle(20000, "opaque tiles");
    opaque = tile_rate(first + 1, first + 5, 2048.0);

    // Blended: two full layers per tile over alpha
    first = resolve_last_cycles.size();
    state = plain_state();
    state.depth_write = 1'b0;
    state.blend       = 1'b1;
    state.src_color   = SRC_ALPHA;
    state.dst_color   = ONE_MINUS_SRC_ALPHA;
    state.src_alpha   = FACTOR_ONE;
    state.dst_alpha   = ONE_MINUS_SRC_ALPHA;
    stimulus.send_state(state);
    for (int t = 0; t < 6; t++) begin
      stimulus.send_tile_begin(t, 1, stimulus.random_clear_word());
      stimulus.send_triangle(stimulus.full_layer(0));
      stimulus.send_triangle(stimulus.full_layer(0));
      stimulus.send_tile_end();
    end
    wait_idle(20000, "blended tiles");
    blended = tile_rate(first + 1, first + 5, 2048.0);

    // Textured: 32x32 texture, resident after the first tile
    first = resolve_last_cycles.size();
    stimulus.send_state(stimulus.textured_state(32'h0070_0000, 5, 5, 1'b0, 1'b0));
    for (int t = 0; t < 5; t++) begin
      stimulus.send_tile_begin(t, 2, stimulus.random_clear_word());
      stimulus.send_triangle(stimulus.textured_layer(0, 0, 0));
      stimulus.send_tile_end();
    end
    wait_idle(40000, "textured tiles");
    textured = tile_rate(first + 1, first + 4, 1024.0);

    // Streaming: 128x128 texture mapped 1:1, every tile on new lines
    first = resolve_last_cycles.size();
    fabric_latency = 32;
    stimulus.send_state(stimulus.textured_state(32'h0080_0000, 7, 7, 1'b0, 1'b0));
    for (int t = 0; t < 5; t++) begin
      stimulus.send_tile_begin(t, 3, stimulus.random_clear_word());
      stimulus.send_triangle(stimulus.textured_layer(32 * (t % 4), 32 * (t / 4), 0));
      stimulus.send_tile_end();
    end
    wait_idle(60000, "streamed tiles");
    streamed = tile_rate(first + 1, first + 4, 1024.0);
    fabric_latency = 24;

    // Write-out: empty tiles
    first = resolve_last_cycles.size();
    for (int t = 0; t < 10; t++) begin
      stimulus.empty_tile(t, 4);
    end
    wait_idle(20000, "empty tiles");
    resolve = 1024.0 / tile_rate(first + 2, first + 9, 1024.0);

    // Setup intake: states, triangles that draw nothing and beats the intake drops, so no span
    // holds the intake back
    begin
      triangle_t outside = rectangle(0, 31, 0, 0, 32'h0, 0);
      longint transfers_before, first_transfer;
      stimulus.send_tile_begin(0, 5, stimulus.random_clear_word());
      wait_idle(2000, "intake rate");
      outside.left  = 40 * 256;
      outside.right = 50 * 256;
      transfers_before = setup_transfers;
      for (int i = 0; i < 32; i++) begin
        beat_t unknown = {8{random_word()}};
        unknown[3:0] = 4'(random_range(5, 15));
        stimulus.send_state(stimulus.random_state(0, 50));
        stimulus.send_beat(1'b0, {8{random_word()}});
        stimulus.send_state(stimulus.random_state(0, 50));
        stimulus.send_beat(1'b1, unknown);
        stimulus.send_beat(1'b0, {8{random_word()}});
        outside.y_first = i % 32;
        outside.y_last  = i % 32;
        stimulus.send_triangle(outside);
        stimulus.send_beat(1'b0, {8{random_word()}});
      end
      while (setup_transfers == transfers_before) begin
        @(negedge clk);
      end
      first_transfer = setup_last_transfer;
      wait_setup_sent(2000, "intake rate");
      intake = real'(setup_transfers - transfers_before) / real'(setup_last_transfer - first_transfer + 1);
      if (intake < 0.95) begin
        fail($sformatf("setup intake took %0.3f beats per clock with nothing downstream waiting", intake));
      end
      stimulus.send_tile_end();
      wait_idle(2000, "intake rate");
    end

    expect_tiles(0, 33, "workload");
    expect_status(4'b0001, "idle after the workload");
    check_counters("workload");

    $display("FIGURE opaque_pixels_per_clock %0.3f", opaque);
    $display("FIGURE blend_pixels_per_clock %0.3f", blended);
    $display("FIGURE texture_pixels_per_clock %0.3f", textured);
    $display("FIGURE texture_stream_pixels_per_clock %0.3f", streamed);
    $display("FIGURE resolve_cycles_per_tile %0.1f", resolve);
    $display("FIGURE setup_beats_per_clock %0.3f", intake);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // WRITE-OUT RATE
  // Every clock whose resolve_ready two clocks before was high can carry a
  // beat, so a stream of tiles must use nearly all of them. The first two
  // tiles fill the pipeline and are not counted.
  task automatic write_out_stream(input int tiles, input int tile_y, input real bound, input string what);
    int     first = resolve_last_cycles.size();
    int     last = first + tiles - 1;
    longint clocks;
    longint ready_clocks;
    real    per_tile;
    real    used;
    for (int t = 0; t < tiles; t++) begin
      stimulus.empty_tile(t, tile_y);
    end
    wait_idle(20000, what);
    clocks = resolve_last_cycles[last] - resolve_last_cycles[first + 2];
    ready_clocks = resolve_last_ready[last] - resolve_last_ready[first + 2];
    per_tile = real'(clocks) / real'(last - first - 2);
    used = 128.0 * real'(last - first - 2) / real'(ready_clocks);
    $display("FIGURE write_out %s: %0.1f clocks per tile, %0.3f of ready clocks used", what, per_tile, used);
    if (per_tile > bound) begin
      fail($sformatf("write-out %s: %0.1f clocks per tile, bound %0.1f", what, per_tile, bound));
    end
    if (used < 0.97) begin
      fail($sformatf("write-out %s: %0.3f of ready clocks carried a beat", what, used));
    end
  endtask

  task automatic test_write_out_rate();
    longint tiles_before;
    watchdog_cycles = 80000;
    stimulus.send_state(plain_state());
    tiles_before = tiles_resolved;

    write_out_stream(10, 7, 128.0 * 1.02, "ready high");
    resolve_low_period = 4;
    write_out_stream(12, 8, 128.0 / 0.75 * 1.02, "ready three clocks in four");
    resolve_low_period = 2;
    write_out_stream(10, 9, 256.0 * 1.02, "ready every other clock");
    resolve_low_period = 0;
    resolve_drop_percent = 10;
    resolve_drop_longest = 1;
    write_out_stream(12, 10, 128.0 / 0.9 * 1.05, "random clocks low");

    // Drawn tiles, so that a lost, repeated or reordered beat shows in its pixels
    for (int pass = 0; pass < 2; pass++) begin
      resolve_low_period   = (pass == 0) ? 4 : 0;
      resolve_drop_percent = (pass == 0) ? 0 : 20;
      resolve_drop_longest = 3;
      for (int t = 0; t < 3; t++) begin
        stimulus.random_tile(t, 11 + pass, 10, 50, 30);
      end
      wait_idle(30000, "drawn tiles");
    end
    resolve_low_period   = 0;
    resolve_drop_percent = 0;

    expect_tiles(tiles_before, 50, "write-out rate");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [31:0] value;
    bit seen;
    longint tiles_before;
    watchdog_cycles = 30000;
    for (int round = 0; round < 4; round++) begin
      set_count_enable(1'b1);
      if (round == 3) begin
        stimulus.send_state(stimulus.textured_state(32'h0090_0000 + 32'h1_0000 * round, 6, 6, 1'b0, 1'b0));
        stimulus.send_tile_begin(round, 9, stimulus.random_clear_word());
        stimulus.send_triangle(stimulus.textured_layer(3, 5, 0));
        stimulus.send_tile_end();
      end
      for (int t = 0; t < 4; t++) begin
        stimulus.random_tile(t, round, 10, 40, 30);
      end

      case (round)
        0: wait_clocks(random_range(50, 400));
        1: begin
          pause_after_triangle_start = 1'b1;
          while (!setup_pause) begin
            @(negedge clk);
          end
          wait_clocks(random_range(0, 3));
        end
        2: begin
          wait_for_beat(random_range(10, 120), 20000, seen);
          if (!seen) begin
            fail("no write-out to reset into");
          end
        end
        default: begin
          wait_for_miss(5000, seen);
          if (!seen) begin
            fail("no miss request to reset into");
          end
          wait_clocks(random_range(0, 6));
        end
      endcase
      pulse_core_reset();
      tiles_before = tiles_resolved;

      // The cut triangle's last two beats follow the reset without a packet start
      if (round == 1) begin
        while (stimulus.setup_queue_data.size() > 2) begin
          void'(stimulus.setup_queue_start.pop_back());
          void'(stimulus.setup_queue_data.pop_back());
        end
        setup_pause = 1'b0;
      end else begin
        flush_sender();
      end

      // Offered inside the reset, so taken in the first clock of setup_ready
      stimulus.send_tile_begin(round, 20, stimulus.random_clear_word());
      stimulus.send_state(plain_state());
      stimulus.send_triangle(rectangle(3, 9, 2, 5, random_word(), 7));
      stimulus.send_tile_end();
      stimulus.random_tile(round, 21, 8, 30, 30);
      wait_idle(30000, "after core reset");
      expect_tiles(tiles_before, 2, "after core reset");

      if (round != 1 && !first_ready_transfer) begin
        fail("setup beat not taken in the first clock of setup_ready after reset");
      end
      expect_register(REG_CONTROL, 32'h0, "CONTROL after core reset");
      check_counters("after core reset");
    end

    // A register access across a core reset completes after it
    fork
      reg_read(REG_ID, value);
      begin
        while (cfg_req !== 1'b1) begin
          @(negedge clk);
        end
        pulse_core_reset();
      end
    join
    if (value !== ID_VALUE) begin
      fail($sformatf("ID across a core reset reads %08h", value));
    end
    if (last_ack_cycle < reset_rise_cycle + 16) begin
      fail("cfg_ack given while the core was in reset");
    end

    // STATUS read in reset is answered in the drain window
    fork
      reg_read(REG_STATUS, value);
      pulse_core_reset();
    join
    if (value[3] !== 1'b1) begin
      fail($sformatf("STATUS in the fill drain window reads %08h", value));
    end

    set_count_enable(1'b1);
    for (int t = 0; t < 2; t++) begin
      stimulus.random_tile(t, 30, 10, 40, 30);
    end
    wait_idle(30000, "last tiles");
    expect_status(4'b0001, "idle after core resets");
    check_counters("core reset");
  endtask

  // RESET WITH FILLS IN FLIGHT
  task automatic test_reset_fill();
    bit seen;
    int unsigned base;
    triangle_t triangle;
    longint tiles_before;
    watchdog_cycles = 40000;
    for (int round = 0; round < 4; round++) begin
      fabric_latency = round < 2 ? 20 : 100;
      base = 32'h00A0_0000 + 32'h4_0000 * round;

      // A textured tile that misses, with the fabric still holding the fills at reset
      stimulus.send_state(stimulus.textured_state(base, 6, 6, 1'b0, 1'b0));
      stimulus.send_tile_begin(round, 0, stimulus.random_clear_word());
      if (round % 2 == 0) begin
        stimulus.send_triangle(stimulus.textured_layer(0, 0, 0));
      end else begin
        triangle = stimulus.textured_layer(0, 0, 0);
        triangle.u_dx = 5 * 256;
        triangle.v_dy = 5 * 256;
        stimulus.send_triangle(triangle);
      end
      stimulus.send_tile_end();
      wait_for_miss(5000, seen);
      if (!seen) begin
        fail("no miss request before the reset");
      end
      if (round % 2 == 1) begin
        while (fabric_queue.size() < 8 && stimulus.setup_queue_data.size() != 0) begin
          @(negedge clk);
        end
      end
      wait_clocks(random_range(0, 4));
      pulse_core_reset();
      flush_sender();
      tiles_before = tiles_resolved;

      // Same footprint in another texture, so a stale fill would show
      stimulus.send_state(stimulus.textured_state(base + 32'h2_0000, 6, 6, 1'b0, 1'b0));
      stimulus.send_tile_begin(round, 1, stimulus.random_clear_word());
      stimulus.send_triangle(stimulus.textured_layer(0, 0, 0));
      stimulus.send_tile_end();
      wait_idle(40000, "after reset with fills in flight");
      expect_tiles(tiles_before, 1, "after reset with fills in flight");
      check_counters("reset with fills in flight");
    end
    fabric_latency = 24;
  endtask

  // REGISTER DOMAIN RESET
  task automatic test_reg_reset();
    logic [31:0] value;
    logic [31:0] scratch;
    logic [31:0] attempt;
    bit done;
    watchdog_cycles = 30000;
    set_count_enable(1'b1);
    scratch = 32'hA5A5_0001;
    reg_write(REG_SCRATCH, scratch);
    fork
      begin
        for (int t = 0; t < 6; t++) begin
          stimulus.random_tile(t, 0, 10, 30, 30);
        end
        wait_idle(40000, "traffic under register resets");
      end
      begin
        for (int round = 0; round < 6; round++) begin
          attempt = random_word();
          fork
            reg_access(1'b1, REG_SCRATCH, attempt, value, done);
            begin
              @(negedge reg_clk);
              case (round % 3)
                0: ;
                1: begin
                  while (cfg_ack !== 1'b1) begin
                    @(negedge reg_clk);
                  end
                end
                default: repeat (random_range(1, 6)) @(negedge reg_clk);
              endcase
              pulse_reg_reset();
            end
          join

          // The first reg_clk cycle after the release carries a request
          reg_read(REG_SCRATCH, value);
          if (value !== scratch && value !== attempt) begin
            fail($sformatf("SCRATCH after a register reset reads %08h, expected %08h or %08h", value, scratch, attempt));
          end
          scratch = value;
          expect_register(REG_ID, ID_VALUE, "ID after register reset");
          expect_register(REG_CONTROL, 32'h1, "CONTROL across register reset");
        end
      end
    join
    expect_status(4'b0001, "idle after register resets");
    check_counters("register resets");
    expect_register(REG_SCRATCH, scratch, "SCRATCH");
  endtask

  // Twenty blended rows over columns 2p to 2p + 25: partition p owns four pixels of each row and
  // the others three, so it is the last to finish. The register is read at the given clock after
  // the last setup beat.
  task automatic lone_partition_trial(input int part, input int offset, input logic [11:0] address,
                                      output logic [31:0] value, output logic [31:0] expected);
    triangle_t triangle = stimulus.full_layer(0);
    longint start;
    triangle.y_first = 0;
    triangle.y_last  = 19;
    triangle.left    = 2 * part * 256;
    triangle.right   = (2 * part + 26) * 256;
    stimulus.send_triangle(triangle);
    wait_setup_sent(2000, "lone partition");
    start    = setup_last_transfer;
    expected = 32'(model.pixels_passed);
    while (cycle < start + offset) begin
      @(negedge clk);
    end
    reg_read(address, value);
    while (cycle < start + 240) begin
      @(negedge clk);
    end
  endtask

  // First offset at which STATUS reads idle, or PIXELS_PASSED has counted every pixel. Partition p
  // has 80 pixels for each processor, so neither can happen in the first 64 clocks.
  task automatic lone_partition_search(input int part, input bit count, output int found);
    int low = 64;
    int high = 256;
    logic [31:0] value, expected;
    bit done;
    while (high - low > 4) begin
      int middle = (low + high) / 2;
      lone_partition_trial(part, middle, count ? REG_PIXELS_PASSED : REG_STATUS, value, expected);
      done = count ? value == expected : value[0];
      if (done) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    found = high;
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [6] = '{12'h020, 12'h024, 12'h03C, 12'h100, 12'h800, 12'hFFC};
    watchdog_cycles = 40000;
    for (int offset = 0; offset < 4; offset++) begin
      expect_register(REG_ID + 12'(offset), ID_VALUE, "ID");
    end
    expect_register(REG_CONTROL, 32'h0, "CONTROL at reset");
    expect_register(REG_SCRATCH, 32'h0, "SCRATCH at reset");
    check_counters("counters at reset");
    wait_clocks(200);
    expect_status(4'b0001, "STATUS at rest");

    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    expect_register(REG_CONTROL, 32'h1, "CONTROL");
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_CONTROL, 32'h0, "CONTROL");
    reg_write(REG_SCRATCH, 32'h5A5A_A5A5);
    expect_register(REG_SCRATCH, 32'h5A5A_A5A5, "SCRATCH");
    reg_write(REG_SCRATCH + 12'h3, 32'hC3C3_3C3C);
    expect_register(REG_SCRATCH + 12'h2, 32'hC3C3_3C3C, "SCRATCH");
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], random_word());
      expect_register(unmapped[i], 32'h0, "unmapped address");
    end
    expect_register(REG_SCRATCH, 32'hC3C3_3C3C, "SCRATCH after unmapped writes");
    expect_register(REG_CONTROL, 32'h0, "CONTROL after unmapped writes");
    check_counters("after unmapped writes");

    // Counting traffic
    set_count_enable(1'b1);
    stimulus.send_state(stimulus.textured_state(32'h00C0_0000, 5, 5, 1'b0, 1'b0));
    stimulus.send_tile_begin(0, 0, stimulus.random_clear_word());
    stimulus.send_triangle(stimulus.textured_layer(0, 0, 0));
    stimulus.send_tile_end();
    for (int t = 1; t < 4; t++) begin
      stimulus.random_tile(t, 0, 10, 40, 30);
    end
    wait_idle(30000, "counting traffic");
    expect_status(4'b0001, "idle after traffic");
    check_counters("after traffic");
    check_counters("read again");

    // Each counter clears alone
    reg_write(REG_TILES_DONE, random_word());
    tiles_done_count = 0;
    check_counters("TILES_DONE cleared");
    reg_write(REG_PIXELS_PASSED, random_word());
    model.pixels_passed = 0;
    check_counters("PIXELS_PASSED cleared");
    reg_write(REG_TEX_MISSES, random_word());
    miss_count = 0;
    check_counters("TEX_MISSES cleared");
    reg_write(REG_TEX_SAMPLES, random_word());
    model.texture_samples = 0;
    check_counters("TEX_SAMPLES cleared");

    // Count enable off
    set_count_enable(1'b0);
    for (int t = 0; t < 2; t++) begin
      stimulus.random_tile(t, 1, 8, 40, 30);
    end
    wait_idle(30000, "traffic without counting");
    check_counters("count enable off");
    set_count_enable(1'b1);
    stimulus.random_tile(2, 1, 8, 40, 30);
    wait_idle(30000, "traffic with counting");
    check_counters("count enable on");

    // Write-out held: active and not idle
    resolve_hold = 1'b1;
    stimulus.empty_tile(3, 1);
    wait_clocks(300);
    expect_status(4'b0010, "write-out held");
    resolve_hold = 1'b0;
    wait_idle(10000, "held write-out");

    // Tiles behind a held write-out
    resolve_hold = 1'b1;
    stimulus.send_state(plain_state());
    for (int t = 0; t < 3; t++) begin
      stimulus.send_tile_begin(8 + t, 1, stimulus.random_clear_word());
      stimulus.send_triangle(stimulus.full_layer(0));
      stimulus.send_tile_end();
    end
    wait_setup_sent(5000, "tiles behind a held write-out");
    for (int i = 0; i < 3; i++) begin
      wait_clocks(100);
      expect_status(4'b0010, "rendered tiles behind a held write-out");
    end
    resolve_hold = 1'b0;
    wait_idle(10000, "rendered tiles behind a held write-out");

    // Textured layers drawing
    stimulus.send_state(stimulus.textured_state(32'h00C0_0000, 5, 5, 1'b0, 1'b0));
    for (int t = 0; t < 2; t++) begin
      stimulus.send_tile_begin(11 + t, 1, stimulus.random_clear_word());
      stimulus.send_triangle(stimulus.textured_layer(0, 0, 0));
      stimulus.send_tile_end();
    end
    wait_setup_sent(5000, "textured layer");
    for (int i = 0; i < 6; i++) begin
      reg_read(REG_STATUS, value);
      if (value[0] !== 1'b0) begin
        fail($sformatf("STATUS while a textured layer is drawn reads %08h", value));
      end
    end
    wait_idle(20000, "textured layer");

    // One partition working alone. Every trial sends the same triangle to an idle block, so
    // the first idle STATUS can be compared with the first complete PIXELS_PASSED. The
    // margin covers the reg_clk phase and the bisection step.
    begin
      render_state_t state = plain_state();
      state.depth_write = 1'b0;
      state.blend       = 1'b1;
      state.src_color   = SRC_ALPHA;
      state.dst_color   = ONE_MINUS_SRC_ALPHA;
      state.src_alpha   = FACTOR_ONE;
      state.dst_alpha   = ONE_MINUS_SRC_ALPHA;
      stimulus.send_state(state);
      stimulus.send_tile_begin(13, 1, stimulus.random_clear_word());
      wait_idle(5000, "lone partition");
      for (int part = 0; part < 4; part++) begin
        int idle_offset, count_offset;
        lone_partition_search(part, 1'b0, idle_offset);
        lone_partition_search(part, 1'b1, count_offset);
        $display("partition %0d alone: STATUS idle from %0d clocks, every pixel counted from %0d clocks",
                 part, idle_offset, count_offset);
        if (idle_offset + 12 < count_offset) begin
          fail($sformatf("partition %0d: STATUS idle %0d clocks before every pixel was counted", part,
                         count_offset - idle_offset));
        end
      end
      stimulus.send_tile_end();
      wait_idle(10000, "lone partition");
    end

    // Texture unit waiting on a slow fill
    fabric_latency = 100;
    stimulus.send_state(stimulus.textured_state(32'h00D0_0000, 5, 5, 1'b0, 1'b0));
    stimulus.send_tile_begin(4, 1, stimulus.random_clear_word());
    stimulus.send_triangle(stimulus.textured_layer(0, 0, 0));
    stimulus.send_tile_end();
    begin
      bit seen;
      wait_for_miss(5000, seen);
    end
    reg_read(REG_STATUS, value);
    if (value[2] !== 1'b1 || value[0] !== 1'b0) begin
      fail($sformatf("STATUS with a fill outstanding reads %08h", value));
    end
    wait_idle(30000, "slow fills");
    fabric_latency = 24;
    check_counters("after slow fills");

    // Core reset clears the counters and CONTROL
    pulse_core_reset();
    wait_reset_done();
    check_counters("after core reset");
    expect_register(REG_CONTROL, 32'h0, "CONTROL after core reset");
    expect_register(REG_ID, ID_VALUE, "ID after core reset");
  endtask

  // Offer chances per setup_ready phase: one phase withheld, one phase offered, or random
  function automatic void choose_phase_table(int epoch);
    int percents [4] = '{0, 30, 70, 100};
    for (int phase = 0; phase < 8; phase++) begin
      case ((epoch / 8) % 3)
        0:       setup_phase_percent[phase] = phase == epoch % 8 ? 0 : 100;
        1:       setup_phase_percent[phase] = (phase == epoch % 8 || phase == 7) ? 100 : 0;
        default: setup_phase_percent[phase] = percents[random_range(0, 3)];
      endcase
    end
    if (setup_phase_percent[7] == 0) begin
      setup_phase_percent[7] = 50;
    end
  endfunction

  // Short overlapping triangles, textured and blended at random, so a lost, doubled or
  // reordered beat changes the image
  function automatic void send_phase_tile(int tile_x, int tile_y);
    render_state_t state;
    triangle_t triangle;
    stimulus.send_tile_begin(tile_x, tile_y, stimulus.random_clear_word());
    for (int i = 0; i < 24; i++) begin
      state = chance(50) ? stimulus.textured_state(32'h0031_0000, 3, 3, 1'b0, 1'b0) : plain_state();
      if (chance(30)) begin
        state.blend     = 1'b1;
        state.src_color = SRC_ALPHA;
        state.dst_color = ONE_MINUS_SRC_ALPHA;
        state.src_alpha = FACTOR_ONE;
        state.dst_alpha = DST_ALPHA;
      end
      stimulus.send_state(state);
      triangle = stimulus.random_triangle();
      triangle.y_last     = triangle.y_first + random_range(0, 3) > 31 ? 31 : triangle.y_first + random_range(0, 3);
      triangle.left       = random_range(-4 * 256, 24 * 256);
      triangle.right      = triangle.left + random_range(4 * 256, 28 * 256);
      triangle.left_step  = random_range(-400, 400);
      triangle.right_step = random_range(-400, 400);
      send_with_intake_faults(triangle);
    end
    stimulus.send_tile_end();
  endfunction

  // A triangle, sometimes cut short, followed at random by beats the intake must drop: stray
  // beats without a start, and packets of unknown type
  function automatic void send_with_intake_faults(triangle_t triangle);
    beat_t beats [3];
    int sent = 3;
    triangle_beats(triangle, beats);
    if (chance(10)) begin
      sent = random_range(1, 2);
    end
    for (int i = 0; i < sent; i++) begin
      stimulus.send_beat(i == 0, beats[i]);
    end
    if (sent == 3 && chance(10)) begin
      stimulus.send_beat(1'b0, {8{random_word()}});
    end
    if (chance(10)) begin
      beat_t unknown = {8{random_word()}};
      unknown[3:0] = chance(50) ? 4'd0 : 4'(random_range(5, 15));
      stimulus.send_beat(1'b1, unknown);
      repeat (random_range(0, 3)) begin
        stimulus.send_beat(1'b0, {8{random_word()}});
      end
    end
  endfunction

  // Rows k to k + 24, so processor k owns four pixels of each row and the others three
  function automatic triangle_t texel_queue_rows(int processor, int y_first, int y_last);
    triangle_t triangle = rectangle(processor, processor + 24, y_first, y_last, 32'h0, 0);
    stimulus.random_color(triangle, 200, 255, 30);
    triangle.u    = random_range(0, 32 * 256);
    triangle.v    = random_range(0, 32 * 256);
    triangle.u_dx = 256 + random_range(20, 120);
    triangle.v_dx = random_range(-100, 100);
    triangle.u_dy = random_range(-300, 300);
    triangle.v_dy = 256 + random_range(20, 120);
    return triangle;
  endfunction

  // One textured pixel for the processor in each of the last rows of the tile
  function automatic triangle_t texel_column(int processor, int rows);
    triangle_t triangle = texel_queue_rows(processor, 32 - rows, 31);
    triangle.right = (processor + 1) * 256;
    return triangle;
  endfunction

  // BACK-PRESSURE
  task automatic test_backpressure();
    int tile = 0;
    watchdog_cycles = 80000;
    set_count_enable(1'b1);

    // Random drops on every port
    resolve_drop_percent = 3;
    resolve_drop_longest = 60;
    miss_drop_percent    = 5;
    miss_drop_longest    = 30;
    fill_stall_percent   = 30;
    setup_gap_percent    = 30;
    fabric_latency       = 40;
    for (int t = 0; t < 5; t++) begin
      stimulus.random_tile(tile++, 0, 10, 50, 30);
    end
    stimulus.send_state(stimulus.table_texture(0));
    stimulus.send_tile_begin(tile++, 0, stimulus.random_clear_word());
    stimulus.send_triangle(stimulus.textured_layer(7, 3, 0));
    stimulus.send_tile_end();
    wait_idle(60000, "random drops");

    // Long stretches low on the output ports
    resolve_drop_percent = 1;
    resolve_drop_longest = 400;
    miss_drop_percent    = 1;
    miss_drop_longest    = 300;
    fill_stall_percent   = 10;
    setup_gap_percent    = 0;
    for (int t = 0; t < 4; t++) begin
      stimulus.random_tile(tile++, 1, 10, 50, 30);
    end
    wait_clocks(300);
    miss_hold = 1'b1;
    wait_clocks(1500);
    miss_hold = 1'b0;
    wait_idle(60000, "long stretches");

    // Single clocks low, valid offered every other clock
    resolve_drop_percent = 5;
    resolve_drop_longest = 1;
    miss_drop_percent    = 5;
    miss_drop_longest    = 1;
    fill_stall_percent   = 0;
    setup_alternate      = 1'b1;
    stimulus.send_state(plain_state());
    for (int t = 0; t < 3; t++) begin
      stimulus.send_tile_begin(tile++, 2, stimulus.random_clear_word());
      for (int layer = 0; layer < 3; layer++) begin
        stimulus.send_triangle(stimulus.full_layer(0));
      end
      stimulus.send_tile_end();
    end
    stimulus.send_state(stimulus.textured_state(32'h00E0_0000, 6, 6, 1'b0, 1'b0));
    stimulus.send_tile_begin(tile++, 2, stimulus.random_clear_word());
    stimulus.send_triangle(stimulus.textured_layer(20, 9, 0));
    stimulus.send_tile_end();
    wait_idle(60000, "single clocks low");
    setup_alternate = 1'b0;

    // Textured spans piled up behind a held write-out
    resolve_drop_percent = 0;
    miss_drop_percent    = 0;
    resolve_hold         = 1'b1;
    stimulus.send_state(stimulus.textured_state(32'h00F0_0000, 7, 6, 1'b0, 1'b1));
    for (int t = 0; t < 4; t++) begin
      stimulus.send_tile_begin(tile++, 3, stimulus.random_clear_word());
      stimulus.send_triangle(stimulus.textured_layer(32 * t, 0, 0));
      stimulus.send_triangle(stimulus.textured_layer(32 * t + 5, 7, 0));
      stimulus.send_tile_end();
    end
    begin
      int waited = 0;
      while (model.finished.size() < 2 && waited < 15000) begin
        @(negedge clk);
        waited++;
      end
    end
    wait_clocks(1000);
    if (model.finished.size() < 2 || stimulus.setup_queue_data.size() == 0) begin
      fail("textured tiles did not pile up behind the held write-out");
    end
    resolve_hold = 1'b0;
    wait_idle(60000, "held write-out");

    // Setup valid raised and withheld in every phase of a toggling setup_ready
    begin
      bit phases_done = 1'b0;
      longint toggles_before = setup_ready_toggles;
      resolve_drop_percent = 1;
      resolve_drop_longest = 80;
      fork
        begin
          for (int t = 0; t < 6; t++) begin
            send_phase_tile(tile++, 4);
          end
          wait_idle(40000, "setup phases");
          phases_done = 1'b1;
        end
        begin
          int epoch = 0;
          setup_phase_driven = 1'b1;
          while (!phases_done) begin
            choose_phase_table(epoch++);
            wait_clocks(random_range(16, 64));
          end
          setup_phase_driven = 1'b0;
        end
      join
      resolve_drop_percent = 0;
      $display("setup phases: setup_ready changed %0d times with beats waiting", setup_ready_toggles - toggles_before);
    end

    // Texel queues filled behind a tile begin that waits for its buffer, processor k first.
    // Each tile ends with a column that brings the next processor's texel count to a
    // multiple of eight, so its queue fills with the write pointer where reset left it.
    begin
      longint texels_to [8];
      longint samples;
      stimulus.send_state(stimulus.textured_state(32'h0032_0000, 5, 5, 1'b0, 1'b0));
      stimulus.send_tile_begin(tile++, 5, stimulus.random_clear_word());
      stimulus.send_triangle(stimulus.textured_layer(0, 0, 0));
      stimulus.send_tile_end();
      wait_idle(20000, "texture for the texel queues");
      foreach (texels_to[i]) begin
        texels_to[i] = model.texels_to[i];
      end
      samples = model.texture_samples;
      resolve_hold = 1'b1;
      stimulus.send_tile_begin(tile++, 5, stimulus.random_clear_word());
      if (texels_to[0] % 8 != 0) begin
        samples += 8 - texels_to[0] % 8;
        stimulus.send_triangle(texel_column(0, 8 - texels_to[0] % 8));
        texels_to[0] += 8 - texels_to[0] % 8;
      end
      stimulus.send_tile_end();
      stimulus.empty_tile(tile++, 5);
      for (int k = 0; k < 8; k++) begin
        int pad = 0;
        stimulus.send_tile_begin(tile++, 5, stimulus.random_clear_word());
        for (int i = 0; i < 3; i++) begin
          stimulus.send_triangle(texel_queue_rows(k, 3 * i, 3 * i + 2));
        end
        foreach (texels_to[i]) begin
          texels_to[i] += i == k ? 36 : 27;
        end
        if (k < 7 && texels_to[k + 1] % 8 != 0) begin
          pad = 8 - texels_to[k + 1] % 8;
          stimulus.send_triangle(texel_column(k + 1, pad));
          texels_to[k + 1] += pad;
        end
        stimulus.send_tile_end();
        wait_clocks(600);

        // The walk stops at processor k's ninth texel, the first pixel of the third row
        expect_register(REG_TEX_SAMPLES, 32'(samples + 50), $sformatf("texels returned with processor %0d full", k));
        samples += 9 * 25 + pad;
        release_one_tile(2000, "texel queues");
      end
      resolve_hold = 1'b0;
      wait_idle(20000, "texel queues");
      foreach (texels_to[i]) begin
        if (texels_to[i] != model.texels_to[i]) begin
          fail($sformatf("texel count for processor %0d worked out as %0d, model has %0d", i, texels_to[i], model.texels_to[i]));
        end
      end
    end

    quiet_ports();
    expect_status(4'b0001, "idle after back-pressure");
    check_counters("back-pressure");
    $display("setup_ready changed %0d times with beats waiting, %0d of them on consecutive clocks, %0d fill beats back to back",
             setup_ready_toggles, setup_ready_alternations, fill_back_to_back);
  endtask

  // Eight by eight pixels in one block of the tile, each on its own line of a 32x32 texture,
  // lines in row order or, reversed, from the far corner
  function automatic triangle_t line_grid(int block, bit reversed);
    triangle_t triangle = rectangle(8 * (block % 4), 8 * (block % 4) + 7, 8 * (block / 4), 8 * (block / 4) + 7,
                                    32'h0, 0);
    stimulus.random_color(triangle, 200, 255, 20);
    triangle.u    = (reversed ? 29 : 1) * 256 + random_range(0, 255);
    triangle.v    = (reversed ? 29 : 1) * 256 + random_range(0, 255);
    triangle.u_dx = reversed ? -4 * 256 : 4 * 256;
    triangle.v_dy = reversed ? -4 * 256 : 4 * 256;
    return triangle;
  endfunction

  task automatic expect_misses(input longint misses_before, input int expected, input string what);
    wait_status_idle(20000, what);
    if (miss_requests - misses_before != expected) begin
      fail($sformatf("%s: %0d miss requests, expected %0d", what, miss_requests - misses_before, expected));
    end
  endtask

  // TEXTURES
  task automatic test_texture();
    triangle_t triangle;
    render_state_t state;
    int tile = 0;
    longint back_to_back_before;
    watchdog_cycles = 60000;
    set_count_enable(1'b1);
    fill_junk_percent = 3;

    // One-pixel columns, every pixel on a new line
    stimulus.send_state(stimulus.textured_state(32'h0100_0000, 6, 6, 1'b0, 1'b0));
    stimulus.send_tile_begin(tile++, 0, stimulus.random_clear_word());
    triangle = rectangle(5, 5, 0, 31, 32'hFFFF_FFFF, 0);
    triangle.u    = 5 * 256 + 77;
    triangle.v    = 3 * 256 + 19;
    triangle.u_dy = 3 * 256 + 5;
    triangle.v_dy = 4 * 256 + 13;
    stimulus.send_triangle(triangle);
    triangle = empty_triangle();
    triangle.y_last     = 31;
    triangle.right      = 256;
    triangle.left_step  = 256;
    triangle.right_step = 256;
    stimulus.random_color(triangle, 250, 255, 4);
    triangle.u    = 200 * 256 + 3;
    triangle.v    = 7 * 256 + 250;
    triangle.u_dy = 4 * 256 + 64;
    triangle.v_dy = 4 * 256 + 32;
    stimulus.send_triangle(triangle);
    for (int i = 0; i < 6; i++) begin
      triangle = stimulus.random_triangle();
      triangle.right = triangle.left + random_range(256, 3 * 256);
      triangle.right_step = triangle.left_step;
      triangle.u_dx = random_range(4, 9) * 256 + random_range(0, 255);
      triangle.v_dx = random_range(-2, 2) * 256;
      triangle.u_dy = random_range(-1, 1) * 256;
      triangle.v_dy = random_range(4, 6) * 256;
      stimulus.send_triangle(triangle);
    end
    stimulus.send_tile_end();

    // Two textures at one footprint in one tile, render state changed between triangles
    stimulus.send_tile_begin(tile++, 0, stimulus.random_clear_word());
    for (int i = 0; i < 6; i++) begin
      state = stimulus.textured_state(i % 2 ? 32'h0110_0000 : 32'h0120_0000, 5, 5, 1'b0, 1'b0);
      state.blend     = i >= 3;
      state.src_color = SRC_ALPHA;
      state.dst_color = ONE_MINUS_SRC_ALPHA;
      state.depth_func = i == 4 ? LEQUAL : ALWAYS;
      stimulus.send_state(state);
      triangle = stimulus.textured_layer(0, 0, 0);
      triangle.y_first = 4 * i;
      triangle.y_last  = 4 * i + 9 > 31 ? 31 : 4 * i + 9;
      stimulus.send_triangle(triangle);
    end
    stimulus.send_tile_end();

    // Texture rewritten between frames, same descriptor with invalidate
    state = stimulus.textured_state(32'h0130_0000, 4, 4, 1'b0, 1'b0);
    stimulus.send_state(state);
    stimulus.send_tile_begin(tile++, 0, stimulus.random_clear_word());
    stimulus.send_triangle(stimulus.textured_layer(0, 0, 0));
    stimulus.send_tile_end();
    wait_idle(30000, "first frame");
    memory.seed = memory.seed + 1;
    for (int i = 0; i < 16; i++) begin
      memory.write_word(texel_address(32'h0130_0000, 4, i, 15 - i), random_word());
    end
    state.invalidate = 1'b1;
    stimulus.send_state(state);
    stimulus.send_tile_begin(tile++, 0, stimulus.random_clear_word());
    stimulus.send_triangle(stimulus.textured_layer(0, 0, 0));
    stimulus.send_tile_end();
    wait_idle(30000, "second frame");

    // Fills on every clock while resident texels are read
    back_to_back_before = fill_back_to_back;
    fabric_latency    = 2;
    fill_junk_percent = 0;
    for (int t = 0; t < 2; t++) begin
      stimulus.send_tile_begin(tile++, 0, stimulus.random_clear_word());
      stimulus.send_state(stimulus.textured_state(32'h0140_0000, 8, 8, 1'b0, 1'b0));
      stimulus.send_triangle(stimulus.textured_layer(32 * t, 64, 0));
      for (int i = 0; i < 6; i++) begin
        stimulus.send_state(stimulus.textured_state(32'h0110_0000, 5, 5, 1'b0, 1'b0));
        stimulus.send_triangle(stimulus.random_triangle());
        stimulus.send_state(stimulus.textured_state(32'h0140_0000, 8, 8, 1'b0, 1'b0));
        triangle = stimulus.random_triangle();
        triangle.u_dx = 4 * 256;
        stimulus.send_triangle(triangle);
      end
      stimulus.send_tile_end();
    end
    wait_idle(40000, "fills every clock");
    if (fill_back_to_back == back_to_back_before) begin
      fail("no fill beats on consecutive clocks");
    end

    // Sizes, wrap and clamp
    fabric_latency    = 24;
    fill_junk_percent = 3;
    for (int index = 0; index < TEXTURES; index++) begin
      stimulus.send_tile_begin(tile++, 1, stimulus.random_clear_word());
      for (int i = 0; i < 6; i++) begin
        state = stimulus.table_texture(index);
        state.clamp_u = i % 2;
        state.clamp_v = i / 2 % 2;
        state.invalidate = i == 3;
        stimulus.send_state(state);
        stimulus.send_triangle(stimulus.random_triangle());
      end
      stimulus.send_tile_end();
    end
    wait_idle(60000, "wrap and clamp");

    // Every line of the cache. Two 32x32 textures have one line in each of the 64 sets, so
    // after an invalidate they fill both ways; a third evicts the least recently used one.
    begin
      int unsigned bases [3] = '{32'h0160_0000, 32'h0170_0000, 32'h0180_0000};
      render_state_t grids [3];
      longint misses_before;
      int block = 0;
      fabric_latency    = 12;
      fill_junk_percent = 0;
      foreach (grids[i]) begin
        grids[i] = stimulus.textured_state(bases[i], 5, 5, 1'b0, 1'b0);
      end
      memory.seed = memory.seed + 1;
      grids[0].invalidate = 1'b1;
      stimulus.send_tile_begin(tile++, 2, stimulus.random_clear_word());

      misses_before = miss_requests;
      stimulus.send_state(grids[0]);
      stimulus.send_triangle(line_grid(block++, 1'b0));
      stimulus.send_state(grids[1]);
      stimulus.send_triangle(line_grid(block++, 1'b0));
      expect_misses(misses_before, 128, "two textures after an invalidate");

      grids[0].invalidate = 1'b0;
      misses_before = miss_requests;
      stimulus.send_state(grids[0]);
      stimulus.send_triangle(line_grid(block++, 1'b1));
      stimulus.send_state(grids[1]);
      stimulus.send_triangle(line_grid(block++, 1'b1));
      expect_misses(misses_before, 0, "both textures again");

      misses_before = miss_requests;
      stimulus.send_state(grids[2]);
      stimulus.send_triangle(line_grid(block++, 1'b0));
      expect_misses(misses_before, 64, "third texture");
      misses_before = miss_requests;
      stimulus.send_state(grids[1]);
      stimulus.send_triangle(line_grid(block++, 1'b1));
      expect_misses(misses_before, 0, "second texture after the third");
      misses_before = miss_requests;
      stimulus.send_state(grids[0]);
      stimulus.send_triangle(line_grid(block++, 1'b0));
      expect_misses(misses_before, 64, "first texture after the third");

      // Memory rewritten
      memory.seed = memory.seed + 1;
      grids[0].invalidate = 1'b1;
      misses_before = miss_requests;
      stimulus.send_state(grids[0]);
      stimulus.send_triangle(line_grid(block++, 1'b1));
      stimulus.send_state(grids[1]);
      stimulus.send_triangle(line_grid(block++, 1'b0));
      stimulus.send_state(grids[2]);
      stimulus.send_triangle(line_grid(block++, 1'b1));
      expect_misses(misses_before, 192, "three textures after an invalidate");
      stimulus.send_tile_end();
      wait_idle(20000, "every cache line");
    end

    // Wait queue filled behind slow misses. The left half of a 64x32 texture is resident, and
    // each row starts on a line of the right half and runs back across the left, so the
    // row's hits queue behind its miss.
    begin
      render_state_t wide = stimulus.textured_state(32'h0190_0000, 6, 5, 1'b0, 1'b0);
      triangle_t triangle;
      longint misses_before;
      stimulus.send_tile_begin(tile++, 2, stimulus.random_clear_word());
      stimulus.send_state(wide);
      stimulus.send_triangle(line_grid(0, 1'b0));
      wait_status_idle(20000, "left half resident");
      fabric_latency = 100;
      for (int round = 0; round < 2; round++) begin
        misses_before = miss_requests;
        triangle = rectangle(0, 31, 8 + 8 * round, 15 + 8 * round, 32'h0, 0);
        stimulus.random_color(triangle, 200, 255, 20);
        triangle.u    = (33 + 4 * round) * 256 + random_range(0, 255);
        triangle.u_dx = -256;
        triangle.v    = 256 + random_range(0, 255);
        triangle.v_dy = 4 * 256;
        stimulus.send_triangle(triangle);
        expect_misses(misses_before, 8, "misses ahead of queued hits");
      end
      stimulus.send_tile_end();
      wait_idle(20000, "queued hits");
    end

    // Victims with queued pixels, all lines in set 0. A group is a row whose first pixel
    // misses a new line and whose others clamp to resident texel row 0, then nine pixels
    // whose first needs the same new line, so the next miss must wait at the tag stage.
    // Groups of 41 put that pixel in each of the 40 wait queue entries in turn.
    begin
      render_state_t tall = stimulus.textured_state(32'h01A0_0000, 2, 10, 1'b0, 1'b1);
      triangle_t triangle;
      fabric_latency = 60;
      stimulus.send_state(tall);
      for (int group = 0; group < 42; group++) begin
        int row = 2 * (group % 16);
        int line_row = 8 * (group % 31 + 1);
        if (group % 16 == 0) begin
          if (group != 0) begin
            stimulus.send_tile_end();
          end
          stimulus.send_tile_begin(tile++, 3, stimulus.random_clear_word());
        end
        for (int part = 0; part < 2; part++) begin
          triangle = rectangle(0, part == 0 ? 31 : 8, row + part, row + part, 32'h0, 0);
          stimulus.random_color(triangle, 200, 255, 20);
          triangle.u    = random_range(0, 4 * 256);
          triangle.u_dx = random_range(64, 448);
          triangle.v    = (4 * line_row + 1) * 256 + random_range(0, 255);
          triangle.v_dx = -1000 * 256;
          stimulus.send_triangle(triangle);
        end
      end
      stimulus.send_tile_end();
      wait_idle(30000, "victims with queued pixels");
      fabric_latency = 24;
    end

    quiet_ports();
    expect_status(4'b0001, "idle after textures");
    check_counters("textures");
    $display("%0d fill beats back to back, %0d beats with a wrong tag", fill_back_to_back, junk_beats);
  endtask

  // PIXEL OPERATIONS
  task automatic test_pixel_ops();
    render_state_t state;
    triangle_t triangle;
    int tile = 0;
    watchdog_cycles = 40000;
    set_count_enable(1'b1);

    // Old depth, stencil and color two tiles back, then masked first writes under a new clear word
    state = plain_state();
    state.depth_pass_op = REPLACE;
    state.stencil_ref   = 8'h33;
    stimulus.send_state(state);
    stimulus.send_tile_begin(tile++, 0, stimulus.random_clear_word());
    stimulus.send_triangle(rectangle(0, 31, 0, 31, 32'h0102_0304, 24'h00_0050));
    stimulus.send_tile_end();
    stimulus.empty_tile(tile++, 0);
    stimulus.send_tile_begin(tile++, 0, tile_word(32'hC0C1_C2C3, 8'h5A, 24'hFF_FFFF));

    state = plain_state();
    state.depth_write = 1'b0;
    stimulus.send_state(state);
    stimulus.send_triangle(rectangle(0, 31, 0, 23, 32'h4050_6070, 0));
    state = plain_state();
    state.depth_func = LESS;
    stimulus.send_state(state);
    stimulus.send_triangle(rectangle(0, 31, 0, 15, 32'h8090_A0B0, 24'h00_0100));

    state = plain_state();
    state.depth_write  = 1'b0;
    state.stencil_func = EQUAL;
    state.stencil_ref  = 8'h5A;
    stimulus.send_state(state);
    stimulus.send_triangle(rectangle(0, 31, 16, 23, 32'h1357_9BDF, 0));

    state = plain_state();
    state.color_mask = 4'h0;
    stimulus.send_state(state);
    stimulus.send_triangle(rectangle(0, 15, 24, 31, 32'hFFFF_FFFF, 24'h00_0200));
    state = plain_state();
    state.blend     = 1'b1;
    state.src_color = FACTOR_ONE;
    state.dst_color = FACTOR_ONE;
    state.src_alpha = FACTOR_ONE;
    state.dst_alpha = FACTOR_ONE;
    stimulus.send_state(state);
    stimulus.send_triangle(rectangle(0, 15, 24, 31, 32'h0101_0101, 24'h00_0300));

    state = plain_state();
    state.color_mask = 4'h1;
    stimulus.send_state(state);
    stimulus.send_triangle(rectangle(16, 31, 24, 27, 32'h2222_2277, 0));
    state = plain_state();
    state.depth_write        = 1'b0;
    state.depth_pass_op      = INCR;
    state.color_mask         = 4'h0;
    stimulus.send_state(state);
    stimulus.send_triangle(rectangle(16, 31, 28, 31, 32'h0, 0));
    state = plain_state();
    state.blend      = 1'b1;
    state.depth_func = LESS;
    state.src_color  = ONE_MINUS_DST_COLOR;
    state.dst_color  = DST_COLOR;
    state.src_alpha  = DST_ALPHA;
    state.dst_alpha  = FACTOR_ONE;
    stimulus.send_state(state);
    stimulus.send_triangle(rectangle(16, 31, 24, 31, 32'h8899_AABB, 24'h00_0400));
    stimulus.send_tile_end();
    wait_idle(20000, "masked first writes");

    // Every depth function against every stencil function, stored values ramped
    for (int pass = 0; pass < 2; pass++) begin
      stimulus.send_tile_begin(tile++, 1, stimulus.random_clear_word());
      state = plain_state();
      state.depth_pass_op = REPLACE;
      state.stencil_ref   = random_range(0, 255);
      stimulus.send_state(state);
      triangle = stimulus.full_layer(24'h80_0000);
      triangle.z_dx = 32'h2_0000 * 64;
      triangle.z_dy = -32'h1_0000 * 64;
      stimulus.send_triangle(triangle);
      for (int i = 0; i < 64; i++) begin
        state = stimulus.random_state(0, 20);
        state.depth_func   = i % 8;
        state.stencil_func = i / 8;
        state.stencil_ref  = random_range(0, 255);
        stimulus.send_state(state);
        triangle = stimulus.full_layer(24'h80_0000);
        triangle.y_first = 4 * (i / 8);
        triangle.y_last  = triangle.y_first + 3;
        triangle.left    = 4 * (i % 8) * 256;
        triangle.right   = triangle.left + 4 * 256;
        triangle.z_dx    = -32'h1_8000 * 64;
        triangle.z_dy    = 32'h1_4000 * 64;
        stimulus.send_triangle(triangle);
      end
      stimulus.send_tile_end();
    end

    // Every source factor against every destination factor
    for (int pass = 0; pass < 4; pass++) begin
      stimulus.send_tile_begin(tile++, 2, stimulus.random_clear_word());
      stimulus.send_state(plain_state());
      stimulus.send_triangle(stimulus.full_layer(0));
      for (int i = 0; i < 64; i++) begin
        int combination = 64 * pass + i;
        state = plain_state();
        state.blend      = 1'b1;
        state.src_color  = combination % 16;
        state.dst_color  = combination / 16;
        state.src_alpha  = (combination + 5 * pass) % 16;
        state.dst_alpha  = (combination / 16 + 3 * i) % 16;
        state.color_mask = chance(80) ? 4'hF : stimulus.random_code(15);
        stimulus.send_state(state);
        triangle = stimulus.full_layer(0);
        stimulus.random_color(triangle, -20, 280, 600);
        triangle.y_first = 4 * (i / 8);
        triangle.y_last  = triangle.y_first + 3;
        triangle.left    = 4 * (i % 8) * 256;
        triangle.right   = triangle.left + 4 * 256;
        stimulus.send_triangle(triangle);
      end
      stimulus.send_tile_end();
    end
    wait_idle(40000, "function sweeps");

    // Blended pixels on one spot, queued behind a held write-out so they reach a processor back to back
    resolve_hold = 1'b1;
    for (int t = 0; t < 2; t++) begin
      stimulus.send_tile_begin(tile++, 3, stimulus.random_clear_word());
      stimulus.send_state(plain_state());
      stimulus.send_triangle(stimulus.full_layer(0));
      stimulus.send_tile_end();
    end
    stimulus.send_tile_begin(tile++, 3, stimulus.random_clear_word());
    state = plain_state();
    state.blend     = 1'b1;
    state.src_color = SRC_ALPHA;
    state.dst_color = FACTOR_ONE;
    state.src_alpha = FACTOR_ONE;
    state.dst_alpha = ONE_MINUS_SRC_ALPHA;
    state.depth_pass_op = INCR_WRAP;
    stimulus.send_state(state);
    for (int i = 0; i < 24; i++) begin
      case (i % 4)
        0: triangle = rectangle(5, 5, 5, 5, random_word(), 0);
        1: triangle = rectangle(5, 13, 5, 5, random_word(), 0);
        2: triangle = rectangle(5, 5, 4, 6, random_word(), 0);
        default: triangle = rectangle(random_range(0, 31), random_range(0, 31), 5, 5, random_word(), 0);
      endcase
      stimulus.send_triangle(triangle);
    end
    stimulus.send_state(stimulus.table_texture(2));
    for (int i = 0; i < 8; i++) begin
      triangle = rectangle(21, 21, 9, 9, 32'hFFFF_FFFF, 0);
      triangle.u = random_range(0, 8 * 256);
      triangle.v = random_range(0, 8 * 256);
      stimulus.send_triangle(triangle);
    end
    state.texture = 1'b0;
    state.src_color = DST_COLOR;
    state.dst_color = SRC_COLOR;
    stimulus.send_state(state);
    for (int i = 0; i < 16; i++) begin
      stimulus.send_triangle(rectangle(21, 21, 9, 9, random_word(), 0));
    end
    stimulus.send_tile_end();
    wait_clocks(1500);
    resolve_hold = 1'b0;
    wait_idle(20000, "blend on one spot");

    // Same spot without the hold
    stimulus.send_tile_begin(tile++, 3, stimulus.random_clear_word());
    stimulus.send_state(state);
    for (int i = 0; i < 24; i++) begin
      stimulus.send_triangle(rectangle(9, 9 + i % 3, 30, 31, random_word(), 0));
    end
    stimulus.send_tile_end();

    // One depth or stencil bit changed by a later masked write, then tested from the SRAM.
    // Rows 0 to 23 flip depth bit y, rows 24 to 31 stencil bit y - 24 under a one-bit write
    // mask. Every layer covers all rows before the next starts, so the third and fourth read
    // the word back rather than forwarding it.
    for (int pass = 0; pass < 2; pass++) begin
      int depth_first [32];
      int stencil_first [32];
      stimulus.send_tile_begin(tile++, 5, stimulus.random_clear_word());
      for (int y = 0; y < 32; y++) begin
        depth_first[y]   = random_range(0, 24'hFF_FFFF);
        stencil_first[y] = random_range(0, 255);
        state = plain_state();
        state.depth_pass_op = REPLACE;
        state.stencil_ref   = stencil_first[y];
        stimulus.send_state(state);
        stimulus.send_triangle(rectangle(0, 31, y, y, random_word(), depth_first[y]));
      end
      for (int y = 0; y < 32; y++) begin
        state = plain_state();
        if (y >= 24) begin
          state.depth_pass_op      = REPLACE;
          state.stencil_ref        = stencil_first[y] ^ (1 << (y - 24));
          state.stencil_write_mask = 1 << (y - 24);
        end
        stimulus.send_state(state);
        stimulus.send_triangle(rectangle(0, 31, y, y, random_word(), y < 24 ? depth_first[y] ^ (1 << y) : depth_first[y]));
      end
      for (int layer = 0; layer < 2; layer++) begin
        for (int y = 0; y < 32; y++) begin
          int function_code = layer == 0 ? EQUAL : random_range(LESS, GEQUAL);
          state = plain_state();
          state.depth_write = 1'b0;
          if (y < 24) begin
            state.depth_func = function_code;
          end else begin
            state.stencil_func = function_code;
            state.stencil_ref  = layer == 0 ? stencil_first[y] ^ (1 << (y - 24)) : stencil_first[y];
          end
          stimulus.send_state(state);
          stimulus.send_triangle(rectangle(0, 31, y, y, random_word(),
                                           y < 24 && layer == 0 ? depth_first[y] ^ (1 << y) : depth_first[y]));
        end
      end
      stimulus.send_tile_end();
    end
    wait_idle(20000, "one bit changed by a masked write");

    // Single rows, each one row address bit away from the one before, reach every processor
    // back to back, so each forwarding slot sees words that differ from its own in one bit
    for (int pass = 0; pass < 2; pass++) begin
      int row = random_range(0, 31);
      stimulus.send_tile_begin(tile++, 6, stimulus.random_clear_word());
      for (int i = 0; i < 64; i++) begin
        if (i % 16 == 0) begin
          state = plain_state();
          state.depth_func    = LESS;
          state.depth_fail_op = DECR_WRAP;
          state.depth_pass_op = INCR_WRAP;
          state.stencil_func  = i % 32 == 0 ? ALWAYS : GEQUAL;
          state.stencil_ref   = random_range(0, 255);
          state.blend         = i % 32 == 16;
          state.src_color     = SRC_ALPHA;
          state.dst_color     = ONE_MINUS_SRC_ALPHA;
          stimulus.send_state(state);
        end
        row = row ^ (1 << random_range(0, 4));
        triangle = stimulus.full_layer(random_range(0, 24'hFF_FFFF));
        triangle.y_first = row;
        triangle.y_last  = row;
        stimulus.send_triangle(triangle);
      end
      stimulus.send_tile_end();
    end
    wait_idle(20000, "rows one address bit apart");

    // The same with spans of random width, so the word one bit away falls at every distance
    // inside the forwarding window
    for (int pass = 0; pass < 2; pass++) begin
      int row = random_range(0, 31);
      stimulus.send_tile_begin(tile++, 6, stimulus.random_clear_word());
      state = plain_state();
      state.depth_func    = LESS;
      state.depth_fail_op = DECR_WRAP;
      state.depth_pass_op = INCR_WRAP;
      state.stencil_func  = GEQUAL;
      state.stencil_ref   = random_range(0, 255);
      stimulus.send_state(state);
      for (int i = 0; i < 160; i++) begin
        int first = 8 * random_range(0, 3);
        row = row ^ (1 << random_range(0, 4));
        triangle = stimulus.full_layer(random_range(0, 24'hFF_FFFF));
        triangle.y_first = row;
        triangle.y_last  = row;
        triangle.left    = first * 256;
        triangle.right   = (first + 8 * random_range(1, 4 - first / 8)) * 256;
        stimulus.send_triangle(triangle);
      end
      stimulus.send_tile_end();
    end
    wait_idle(20000, "spans of random width one address bit apart");

    // Random render state
    for (int t = 0; t < 6; t++) begin
      stimulus.random_tile(tile++, 4, 14, 20, 40);
    end
    wait_idle(40000, "random render state");
    expect_status(4'b0001, "idle after pixel operations");
    check_counters("pixel operations");
  endtask

  // FORWARDING
  // A probe writes one word and, a set number of pixels later in every processor, tests either the
  // same word or the word one address bit away. Depths fall from probe to probe, and the second
  // pixel lies between the first and every older word, so it passes only if it did not take the
  // first pixel's word. With the same word it must fail, with the other word it must pass.
  typedef struct {
    int  distance;    // pixels from the writer to the reader in one processor
    int  bit_index;   // address bit set to polarity in the writer's word
    bit  polarity;
    bit  same_word;
  } forward_probe_t;

  function automatic void send_forward_probe(forward_probe_t probe, ref bit used [128], ref int depth);
    int writer, reader, filler_row, between;
    int tries = 0;
    do begin
      writer = random_range(0, 127);
      writer[probe.bit_index] = probe.polarity;
      reader = probe.same_word ? writer : writer ^ (1 << probe.bit_index);
      if (++tries > 1000) begin
        fail("forwarding probe: no free word");
        return;
      end
    end while (used[writer] || used[reader]);
    used[writer] = 1'b1;
    used[reader] = 1'b1;
    do begin
      filler_row = random_range(0, 31);
    end while (filler_row == writer / 4 || filler_row == reader / 4);

    stimulus.send_failing_band();
    stimulus.send_triangle(stimulus.group_row(writer / 4, writer % 4, writer % 4, random_word(), depth - 1));
    between = probe.distance - 1;
    while (between > 0) begin
      int groups = between > 4 ? 4 : between;
      stimulus.send_triangle(stimulus.group_row(filler_row, 0, groups - 1, random_word(), 24'hFF_FFFF));
      between -= groups;
    end
    stimulus.send_triangle(stimulus.group_row(reader / 4, reader % 4, reader % 4, random_word(), depth));
    depth -= 2;
  endfunction

  task automatic test_forwarding();
    forward_probe_t probes [$];
    render_state_t state;
    bit used [128];
    int depth = 24'hFF_FF00;
    int tile = 0;
    watchdog_cycles = 40000;
    set_count_enable(1'b1);

    // Both buffers written at the far depth, so a missed forward finds an older word
    stimulus.send_state(plain_state());
    for (int t = 0; t < 2; t++) begin
      stimulus.send_tile_begin(tile++, 0, stimulus.random_clear_word());
      stimulus.send_triangle(rectangle(0, 31, 0, 31, random_word(), 24'hFF_FFFF));
      stimulus.send_tile_end();
    end
    state = plain_state();
    state.depth_func = LESS;
    stimulus.send_state(state);

    // Distances 1 to 5 are forwarded, 6 is read back from the SRAM
    for (int distance = 1; distance <= 6; distance++) begin
      for (int b = 0; b < 7; b++) begin
        for (int kind = 0; kind < 4; kind++) begin
          forward_probe_t probe;
          probe.distance  = distance;
          probe.bit_index = b;
          probe.polarity  = 1'(kind % 2);
          probe.same_word = 1'(kind / 2);
          probes.push_back(probe);
        end
      end
    end
    for (int i = probes.size() - 1; i > 0; i--) begin
      int j = random_range(0, i);
      forward_probe_t swap = probes[i];
      probes[i] = probes[j];
      probes[j] = swap;
    end

    // At most 48 of a tile's 128 words per processor, so free words are easy to find
    foreach (probes[i]) begin
      if (i % 24 == 0) begin
        if (i != 0) begin
          stimulus.send_tile_end();
        end
        stimulus.send_tile_begin(tile++, 1, tile_word(random_word(), random_range(0, 255), 24'hFF_FFFF));
        foreach (used[w]) begin
          used[w] = 1'b0;
        end
      end
      send_forward_probe(probes[i], used, depth);
    end
    stimulus.send_tile_end();

    wait_idle(40000, "forwarding probes");
    expect_tiles(0, tile, "forwarding");
    expect_status(4'b0001, "idle after forwarding probes");
    check_counters("forwarding");
  endtask

  // BLEND HAZARD
  // Opaque and blended states for the hazard probes. Every state tests LESS without writing depth,
  // so the pixels at depth 0 pass and the far bands fail.
  function automatic render_state_t hazard_state(bit blend, int color_mask);
    render_state_t state = plain_state();
    state.depth_func  = LESS;
    state.depth_write = 1'b0;
    state.color_mask  = color_mask;
    if (blend) begin
      state.blend     = 1'b1;
      state.src_color = stimulus.random_code(9);
      state.dst_color = chance(50) ? DST_COLOR : stimulus.random_code(9);
      state.src_alpha = stimulus.random_code(9);
      state.dst_alpha = chance(50) ? FACTOR_ONE : stimulus.random_code(9);
    end
    return state;
  endfunction

  // A blended pixel directly behind an opaque pixel of the same word in every processor. In the
  // chained form the opaque pixel is two behind another opaque pixel of that word and writes only
  // some channels or none, so the rest arrive only at its W stage. The spans before the shared
  // word vary in length, which moves the blended pixel across both phases of its blend slot.
  function automatic void send_hazard_probe(int row, bit chained);
    int shared = random_range(0, chained ? 2 : 3);
    int first = chained ? shared : random_range(0, shared);
    stimulus.send_failing_band();
    if (chained) begin
      stimulus.send_state(hazard_state(1'b0, chance(50) ? 4'hF : random_range(1, 14)));
      stimulus.send_triangle(stimulus.group_row(row, shared, shared + 1, random_word(), 0));
    end
    stimulus.send_state(hazard_state(1'b0, chained || chance(50) ? random_range(0, 14) : 4'hF));
    stimulus.send_triangle(stimulus.group_row(row, first, shared, random_word(), 0));
    stimulus.send_state(hazard_state(1'b1, chance(70) ? 4'hF : random_range(1, 14)));
    stimulus.send_triangle(stimulus.group_row(row, shared, random_range(shared, 3), random_word(), 0));
  endfunction

  task automatic test_blend_hazard();
    render_state_t opaque, blended;
    int rows [32];
    int tile = 0;
    watchdog_cycles = 40000;
    set_count_enable(1'b1);

    // One probe per row, rows in random order
    for (int t = 0; t < 4; t++) begin
      foreach (rows[i]) begin
        rows[i] = i;
      end
      for (int i = 31; i > 0; i--) begin
        int j = random_range(0, i);
        int swap = rows[i];
        rows[i] = rows[j];
        rows[j] = swap;
      end
      stimulus.send_tile_begin(tile++, 0, tile_word(random_word(), random_range(0, 255), 24'hFF_FFFF));
      foreach (rows[i]) begin
        send_hazard_probe(rows[i], t != 0);
      end
      stimulus.send_tile_end();
    end

    // Blended pixels of one word in quick succession, behind a band that keeps them queued
    stimulus.send_tile_begin(tile++, 0, stimulus.random_clear_word());
    for (int round = 0; round < 8; round++) begin
      int row = random_range(0, 31);
      int shared = random_range(0, 3);
      opaque = plain_state();
      opaque.depth_func = LESS;
      stimulus.send_state(opaque);
      stimulus.send_failing_band();
      stimulus.send_triangle(stimulus.group_row(row, shared, shared, random_word(), 0));
      blended = plain_state();
      blended.depth_write = 1'b0;
      blended.blend       = 1'b1;
      blended.src_color   = SRC_ALPHA;
      blended.dst_color   = DST_COLOR;
      blended.src_alpha   = FACTOR_ONE;
      blended.dst_alpha   = ONE_MINUS_SRC_ALPHA;
      stimulus.send_state(blended);
      for (int i = 0; i < 6; i++) begin
        stimulus.send_triangle(stimulus.group_row(row, random_range(0, shared), random_range(shared, 3),
                                                  random_word(), 0));
      end
    end
    stimulus.send_tile_end();

    wait_idle(40000, "blend hazard");
    expect_tiles(0, tile, "blend hazard");
    expect_status(4'b0001, "idle after the blend hazard");
    check_counters("blend hazard");
  endtask

  // Beats the intake must drop, most of them shaped like real packets
  function automatic void send_dropped_beats(int count);
    for (int i = 0; i < count; i++) begin
      case (random_range(0, 3))
        0: stimulus.send_beat(1'b0, state_beat(stimulus.random_state(0, 50)));
        1: stimulus.send_beat(1'b0, tile_end_beat());
        2: stimulus.send_beat(1'b0, tile_begin_beat(random_range(0, 255), random_range(0, 255),
                                                    stimulus.random_clear_word()));
        default: stimulus.send_beat(1'b0, {8{random_word()}});
      endcase
    end
  endfunction

  // INTAKE DROPS
  task automatic test_intake_drop();
    longint tiles_before, taken_before, held_taken, held_refused;
    beat_t beats [3];
    int tile = 0;
    watchdog_cycles = 30000;

    // Beats without a packet start after a core reset, offered with gaps, every other clock
    // or on every clock, then packets
    for (int round = 0; round < 6; round++) begin
      set_count_enable(1'b1);
      setup_gap_percent = round % 3 == 1 ? 40 : 0;
      setup_alternate   = round % 3 == 2;
      stimulus.random_tile(tile++, 0, 6, 0, 30);
      wait_clocks(random_range(20, 300));
      pulse_core_reset();
      flush_sender();
      tiles_before = tiles_resolved;
      send_dropped_beats(random_range(1, 8));
      if (round >= 3) begin
        triangle_beats(stimulus.random_triangle(), beats);
        stimulus.send_beat(1'b0, beats[1]);
        stimulus.send_beat(1'b0, beats[2]);
      end
      stimulus.send_state(plain_state());
      stimulus.send_tile_begin(tile++, 1, stimulus.random_clear_word());
      stimulus.send_triangle(stimulus.full_layer(0));
      send_dropped_beats(random_range(0, 3));
      stimulus.send_tile_end();
      stimulus.random_tile(tile++, 1, 6, 0, 30);
      wait_idle(20000, "dropped beats after a core reset");
      expect_tiles(tiles_before, 2, "dropped beats after a core reset");
      check_counters("dropped beats after a core reset");
    end
    setup_gap_percent = 0;
    setup_alternate   = 1'b0;

    // Beats to drop behind packets that wait for the held write-out: stray beats, packets of
    // unknown type, beats beyond a packet's length and packets cut short
    set_count_enable(1'b1);
    tiles_before = tiles_resolved;
    resolve_hold = 1'b1;
    stimulus.send_state(plain_state());
    for (int t = 0; t < 2; t++) begin
      stimulus.send_tile_begin(tile++, 2, stimulus.random_clear_word());
      stimulus.send_triangle(stimulus.full_layer(0));
      stimulus.send_tile_end();
    end
    stimulus.send_tile_begin(tile++, 2, stimulus.random_clear_word());
    stimulus.send_triangle(stimulus.full_layer(0));
    stimulus.send_triangle(stimulus.full_layer(0));
    wait_setup_sent(5000, "tiles behind a held write-out");
    wait_clocks(200);
    taken_before = setup_transfers;
    held_refused = 0;
    for (int i = 0; i < 6; i++) begin
      beat_t unknown = {8{random_word()}};
      unknown[3:0] = chance(50) ? 4'd0 : 4'(random_range(5, 15));
      send_dropped_beats(random_range(1, 4));
      stimulus.send_beat(1'b1, unknown);
      send_dropped_beats(random_range(0, 2));
      triangle_beats(stimulus.random_triangle(), beats);
      stimulus.send_beat(1'b1, beats[0]);
      stimulus.send_beat(1'b0, beats[1]);
      stimulus.send_state(stimulus.random_state(0, 50));
      send_dropped_beats(random_range(0, 2));
      stimulus.send_triangle(stimulus.random_triangle());
      send_dropped_beats(random_range(0, 2));
    end
    stimulus.send_tile_end();
    for (int i = 0; i < 300; i++) begin
      @(negedge clk);
      if (setup_valid && !setup_ready) begin
        held_refused++;
      end
    end
    held_taken = setup_transfers - taken_before;
    resolve_hold = 1'b0;
    wait_idle(20000, "dropped beats behind a held write-out");
    $display("intake drops: %0d beats taken in 300 clocks of held write-out, setup_ready low on %0d clocks with a beat offered",
             held_taken, held_refused);

    expect_tiles(tiles_before, 3, "intake drops");
    expect_status(4'b0001, "idle after intake drops");
    check_counters("intake drops");
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    int tiles = 20;
    watchdog_cycles = 60000;
    void'($value$plusargs("tiles=%d", tiles));
    set_count_enable(1'b1);
    for (int t = 0; t < tiles; t++) begin
      if (t % 3 == 0) begin
        resolve_drop_percent = random_range(0, 5);
        resolve_drop_longest = random_range(1, 200);
        miss_drop_percent    = random_range(0, 5);
        miss_drop_longest    = random_range(1, 100);
        fill_stall_percent   = random_range(0, 40);
        setup_gap_percent    = random_range(0, 40);
        fabric_latency       = random_range(2, 64);
        fill_junk_percent    = random_range(0, 3);
      end
      stimulus.random_tile(t % 16, t / 16, random_range(0, 16), 50, 40);
      if (chance(15)) begin
        wait_idle(40000, "random traffic");
        memory.seed = memory.seed + 1;
        stimulus.send_state(stimulus.random_state(0, 0));
        stimulus.send_beat(1'b1, state_beat(stimulus.table_texture(0)) | (256'h1 << 66));
      end
    end
    wait_idle(60000, "random traffic");
    quiet_ports();
    expect_status(4'b0001, "idle after random traffic");
    check_counters("random traffic");
  endtask

  // RUN
  task automatic finish_run();
    $display("run %s: %0d clocks, %0d setup beats, %0d tiles written out, %0d pixel mismatches, %0d miss requests, %0d fill beats, %0d core resets, %0d register accesses",
             test_name, cycle, setup_transfers, tiles_resolved, pixel_errors, miss_requests, fill_transfers, core_resets, reg_accesses);
    if (fabric_late != 0) begin
      fail($sformatf("the fabric model missed its 128-clock fill deadline %0d times", fabric_late));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    logic [31:0] seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(seed);
    test_name = "smoke";
    void'($value$plusargs("test=%s", test_name));

    memory = new();
    model  = new(memory);

    error_count      = 0;
    printed_errors   = 0;
    cycle            = 0;
    watchdog_cycles  = 200000;
    started          = 1'b0;
    reg_started      = 1'b0;

    setup_offered              = 1'b0;
    setup_gap_percent          = 0;
    setup_alternate            = 1'b0;
    setup_pause                = 1'b0;
    pause_after_triangle_start = 1'b0;
    setup_last_transfer        = -10;
    setup_transfers            = 0;
    setup_ready_toggles        = 0;
    setup_ready_alternations   = 0;
    setup_ready_previous       = 1'b0;
    setup_ready_earlier        = 1'b0;
    setup_ready_phase          = 3'b000;
    setup_phase_driven         = 1'b0;
    foreach (setup_phase_percent[i]) begin
      setup_phase_percent[i] = 100;
    end

    resolve_beat             = 0;
    resolve_ready_history[0] = 1'b1;
    resolve_ready_history[1] = 1'b1;
    resolve_drop_percent     = 0;
    resolve_drop_longest     = 1;
    resolve_low_left         = 0;
    resolve_hold             = 1'b0;
    resolve_low_period       = 0;
    resolve_ready_clocks     = 0;
    tiles_resolved           = 0;
    tiles_done_count         = 0;
    pixel_errors             = 0;

    miss_ready_history[0] = 1'b1;
    miss_ready_history[1] = 1'b1;
    miss_drop_percent     = 0;
    miss_drop_longest     = 1;
    miss_low_left         = 0;
    miss_hold             = 1'b0;
    next_request_number   = 0;
    fabric_latency        = 24;
    fill_stall_percent    = 0;
    fill_junk_percent     = 0;
    fill_offered          = 1'b0;
    fill_junk             = 1'b0;
    miss_requests         = 0;
    miss_count            = 0;
    fill_transfers        = 0;
    fill_back_to_back     = 0;
    junk_beats            = 0;
    fabric_late           = 0;
    last_fill_cycle       = -10;

    rst_n_previous       = 1'b1;
    reset_fall_cycle     = 0;
    reset_rise_cycle     = -1;
    reset_flush_pending  = 1'b0;
    reset_active         = 1'b0;
    drain_watch          = 1'b0;
    drain_seen_ready     = 1'b0;
    drain_start          = 0;
    first_ready_watch    = 1'b0;
    first_ready_transfer = 1'b0;
    core_resets          = 0;

    cfg_ack_previous     = 1'b0;
    reg_rst_n_previous   = 1'b0;
    reg_access_active    = 1'b0;
    core_reset_in_access = 1'b0;
    reg_accesses         = 0;
    last_ack_cycle       = 0;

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
    rst_n          = 1'b1;
    reg_rst_n      = 1'b1;

    // Resets start high for a moment so the monitor sees the core reset fall
    #0.1;
    start_up();

    case (test_name)
      "smoke":         test_smoke();
      "workload":      test_workload();
      "core_reset":    test_core_reset();
      "reset_fill":    test_reset_fill();
      "reg_reset":     test_reg_reset();
      "registers":     test_registers();
      "backpressure":  test_backpressure();
      "texture":       test_texture();
      "pixel_ops":     test_pixel_ops();
      "random":        test_random();
      "forwarding":    test_forwarding();
      "blend_hazard":  test_blend_hazard();
      "intake_drop":   test_intake_drop();
      "write_out_rate": test_write_out_rate();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
