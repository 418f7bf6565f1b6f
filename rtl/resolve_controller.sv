// Tile write-out: read sequencing over the partitions, output queue and buffer release.
module resolve_controller (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   tile_done,      // one per processor
  input  logic         tile_end_valid,
  input  logic [15:0]  tile_end_position,

  output logic         cmd_valid,      // corridor source registers
  output logic         cmd_parity,
  output logic [6:0]   cmd_addr,
  output logic         release_valid,
  output logic         release_parity,

  input  logic [255:0] read_data,      // the partitions' outputs, lane p from partition p

  output logic         resolve_valid,
  input  logic         resolve_ready,
  output logic         resolve_last,
  output logic [15:0]  resolve_tile,
  output logic [255:0] resolve_data,

  output logic         active,
  output logic         idle
);

  // A command in the source register at edge c meets the midpoint at c+1, the
  // partition port at c+2 and the partition output at c+5, and its beat
  // enters the output queue at c+6.
  localparam int FLIGHT = 6;
  localparam int DEPTH = 7;

  // TILE POSITIONS
  logic [15:0] position [8];
  logic [3:0]  position_write;
  logic [3:0]  position_read;
  logic        release_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_write <= '0;
      position_read <= '0;
    end else begin
      position_write <= position_write + {3'd0, tile_end_valid};
      position_read <= position_read + {3'd0, release_now};
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_position
    logic        position_clk;
    logic [15:0] entry;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (tile_end_valid & (position_write[2:0] == i[2:0])),
      .scan_en  (scan_en),
      .gated_clk(position_clk)
    );

    always_ff @(posedge position_clk) begin
      entry <= tile_end_position;
    end

    assign position[i] = entry;
  end

  // FINISHED TILES
  // Each processor can finish at most two tiles ahead of their release.
  logic [1:0] finished [8];
  logic [7:0] finished_any;
  logic [1:0] issue_tile;                // 0 the oldest unreleased tile, 1 the next
  logic       startable;

  for (genvar k = 0; k < 8; k++) begin : g_finished
    assign finished_any[k] = (finished[k] != 2'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        finished[k] <= '0;
      end else begin
        finished[k] <= finished[k] + {1'b0, tile_done[k]} - {1'b0, release_now};
      end
    end
  end

  always_comb begin
    startable = 1'b1;
    for (int k = 0; k < 8; k++) begin
      startable = startable & (finished[k] > issue_tile);
    end
  end

  // READ COMMANDS
  // A beat is read only when the queue will have an entry for it, so a low
  // ready stops the reads and drops nothing. The seven entries cover the loop
  // from a read command to the first clock at which its beat can leave.
  logic [FLIGHT-1:0] flight_valid;       // entry 0 is the command register
  logic [2:0]        outstanding;        // beats read and not yet sent
  logic [2:0]        queued;
  logic [2:0]        write_index;
  logic [2:0]        read_index;
  logic [6:0]        issue_addr;
  logic [6:0]        send_addr;
  logic              front_parity;       // parity of the oldest unreleased tile
  logic              ready_q;
  logic              push;
  logic              pop;
  logic              issue;

  assign push = flight_valid[FLIGHT-1];
  assign pop = ready_q & (queued != 3'd0);
  assign issue = startable & ((outstanding != 3'(DEPTH)) | pop);
  assign release_now = pop & (send_addr == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_valid <= '0;
      outstanding <= '0;
      queued <= '0;
      write_index <= '0;
      read_index <= '0;
      issue_tile <= '0;
      issue_addr <= '0;
      send_addr <= '0;
      front_parity <= 1'b0;
    end else begin
      flight_valid <= {flight_valid[FLIGHT-2:0], issue};
      outstanding <= outstanding + {2'd0, issue} - {2'd0, pop};
      queued <= queued + {2'd0, push} - {2'd0, pop};
      if (push) begin
        write_index <= (write_index == 3'(DEPTH - 1)) ? 3'd0 : write_index + 3'd1;
      end
      if (pop) begin
        read_index <= (read_index == 3'(DEPTH - 1)) ? 3'd0 : read_index + 3'd1;
      end
      issue_tile <= issue_tile + {1'b0, issue & (issue_addr == 7'd127)} - {1'b0, release_now};
      issue_addr <= issue_addr + {6'd0, issue};
      send_addr <= send_addr + {6'd0, pop};
      front_parity <= front_parity ^ release_now;
    end
  end

  always_ff @(posedge clk) begin
    cmd_addr <= issue_addr;
    cmd_parity <= front_parity ^ issue_tile[0];
  end

  assign cmd_valid = flight_valid[0];

  // OUTPUT QUEUE
  // One lane per partition, so that each lane's entries and pin registers
  // sit by that partition's 64 pins.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [63:0] word [DEPTH];
    logic        lane_pin_clk;
    logic [63:0] lane_pin;

    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
      logic        entry_clk;
      logic [63:0] entry;

      clock_gate u_gate (
        .clk      (clk),
        .enable   (push & (write_index == k[2:0])),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= read_data[64*lane +: 64];
      end

      assign word[k] = entry;
    end

    clock_gate u_pin_gate (
      .clk      (clk),
      .enable   (pop),
      .scan_en  (scan_en),
      .gated_clk(lane_pin_clk)
    );

    always_ff @(posedge lane_pin_clk) begin
      lane_pin <= word[read_index];
    end

    assign resolve_data[64*lane +: 64] = lane_pin;
  end

  // PIN REGISTERS
  logic tile_pin_clk;

  clock_gate u_tile_gate (
    .clk      (clk),
    .enable   (pop),
    .scan_en  (scan_en),
    .gated_clk(tile_pin_clk)
  );

  always_ff @(posedge tile_pin_clk) begin
    resolve_tile <= position[position_read[2:0]];
  end

  // The last flag is a control output, so it is cleared in reset like the
  // valid and takes the ungated clock for that.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_last <= 1'b0;
    end else if (pop) begin
      resolve_last <= (send_addr == 7'd127);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      resolve_valid <= 1'b0;
      release_valid <= 1'b0;
      release_parity <= 1'b0;
    end else begin
      ready_q <= resolve_ready;
      resolve_valid <= pop;
      release_valid <= release_now;
      release_parity <= front_parity;
    end
  end

  // STATUS
  logic in_flight;

  assign in_flight = (|flight_valid) | (queued != 3'd0);
  assign active = (&finished_any) | in_flight;
  assign idle = ~in_flight & ~(|finished_any) & (position_write == position_read) & ~release_valid;

endmodule
