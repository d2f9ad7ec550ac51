// Reset tree, stall tree and tile enable.
// The reset and the stall each reach the tiles through three registers (one in the tile) and
// reach the top's own stages through three registers too, so both take effect everywhere at
// the same edge. The tiles are enabled as soon as either skid holds a block and disabled after
// 16 advance edges with nothing issued, and nothing may issue until the enable has reached the
// tile root gates.
module dpe_stall_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       res_ready,
  output logic [3:0] tile_reset,
  output logic       reset_ahead,
  output logic       reset_west,
  output logic       reset_east,
  output logic [3:0] tile_stall,
  output logic       stall,
  output logic       hold_west,
  output logic       hold_east,
  input  logic       work_waiting,
  input  logic       activity,
  output logic [3:0] tile_enable,
  output logic       awake,
  output logic       tiles_enabled
);

  logic       reset_sync_n;
  logic       reset_root;
  logic       ready_sample;
  logic       stall_root;
  logic       stall_middle;
  logic       stall_west;
  logic       stall_east;
  logic [4:0] idle_count;
  logic       sleep;
  logic       enable_next;
  logic       waking;

  // Reset tree
  dpe_sync u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_root <= !reset_sync_n;
    tile_reset <= {4{reset_root}};
    reset_ahead <= reset_root;
    reset_west <= reset_ahead;
    reset_east <= reset_ahead;
  end

  // Stall tree, no reset: it follows res_ready within four edges whatever its start state
  always_ff @(posedge clk) begin
    ready_sample <= res_ready;
    stall_root <= !ready_sample;
    tile_stall <= {4{stall_root}};
    stall_middle <= stall_root;
    stall_west <= stall_middle;
    stall_east <= stall_middle;
  end

  assign stall = stall_west;
  assign hold_west = stall_west | !tiles_enabled;
  assign hold_east = stall_east | !tiles_enabled;

  // Tile enable
  assign sleep = idle_count == 5'd16;
  assign enable_next = work_waiting | (tiles_enabled & !sleep);

  always_ff @(posedge clk) begin
    if (reset_west)
      idle_count <= '0;
    else if (work_waiting | activity)
      idle_count <= '0;
    else if (!stall_west & !sleep)
      idle_count <= idle_count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_west) begin
      tiles_enabled <= 1'b0;
      waking <= 1'b0;
      awake <= 1'b0;
    end else begin
      tiles_enabled <= enable_next;
      waking <= enable_next & tiles_enabled;
      awake <= enable_next & waking;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_west)
      tile_enable <= '0;
    else
      tile_enable <= {4{tiles_enabled}};
  end

endmodule
