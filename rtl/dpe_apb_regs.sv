// APB register set on pclk, with the counters and the request handlers on clk.
// Each CTRL request is a level handshake: pclk raises a request, clk acts once on its rising
// edge and acknowledges with the same level, and pclk drops the request when it sees the
// acknowledge. A snapshot copies the three counters into a clk register, and pclk takes its
// own copy when the acknowledge arrives, so reads never sample a register that can change.
module dpe_apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        scan_en,
  input  logic        clk,
  input  logic        reset,
  input  logic        error_duplicate,
  input  logic        error_missing,
  input  logic        tiles_enabled,
  input  logic        block_accepted,
  input  logic        beat_delivered,
  input  logic        stall,
  output logic        error_clear
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_BLOCKS = 12'h010;
  localparam logic [11:0] ADDRESS_BEATS = 12'h014;
  localparam logic [11:0] ADDRESS_STALLS = 12'h018;
  localparam logic [31:0] IDENTIFIER = 32'h44504531;

  logic        preset_sync_n;
  logic        apb_reset;
  logic        capture;
  logic        ctrl_write;
  logic        clear_request;
  logic        snapshot_request;
  logic        clear_acknowledge_sync;
  logic        snapshot_acknowledge_sync;
  logic        pending;
  logic        take_snapshot;
  logic [2:0]  status_sync;
  logic [31:0] read_data;
  logic        access_error;
  logic        copy_clock;
  logic [31:0] blocks_copy;
  logic [31:0] beats_copy;
  logic [31:0] stalls_copy;

  logic        clear_request_sync;
  logic        snapshot_request_sync;
  logic        clear_acknowledge;
  logic        snapshot_acknowledge;
  logic        snapshot_now;
  logic [2:0]  event_sample;
  logic [2:0]  counter_clock;
  logic [31:0] blocks_count;
  logic [31:0] beats_count;
  logic [31:0] stalls_count;
  logic        snapshot_clock;
  logic [31:0] blocks_snapshot;
  logic [31:0] beats_snapshot;
  logic [31:0] stalls_snapshot;

  // pclk reset
  dpe_sync u_preset_sync (
    .clk      (pclk),
    .data_in  (presetn),
    .data_out (preset_sync_n)
  );

  always_ff @(posedge pclk) begin
    apb_reset <= !preset_sync_n;
  end

  assign pready = !apb_reset;

  // Read data and error are registered in the setup phase, so they come from flops in the
  // access phase. Pending cannot rise between the two phases, so a CTRL write refused in the
  // setup phase is also the one left undone in the access phase. An access that waits out a
  // reset takes them again at every edge until pready rises, so it answers with the state as it
  // is after the reset.
  assign capture = psel & (!penable | apb_reset);
  assign pending = clear_request
                 | snapshot_request
                 | clear_acknowledge_sync
                 | snapshot_acknowledge_sync;

  always_comb begin
    read_data = '0;
    access_error = 1'b0;
    case (paddr)
      ADDRESS_ID:
        read_data = IDENTIFIER;
      ADDRESS_STATUS:
        read_data = {28'd0, pending, status_sync};
      ADDRESS_CTRL:
        access_error = pwrite & pending;
      ADDRESS_BLOCKS:
        read_data = blocks_copy;
      ADDRESS_BEATS:
        read_data = beats_copy;
      ADDRESS_STALLS:
        read_data = stalls_copy;
      default:
        access_error = 1'b1;
    endcase
  end

  always_ff @(posedge pclk) begin
    if (capture) begin
      prdata <= pwrite ? 32'd0 : read_data;
      pslverr <= access_error;
    end else if (apb_reset) begin
      prdata <= '0;
      pslverr <= 1'b0;
    end
  end

  // CTRL requests
  assign ctrl_write = psel & penable & pwrite & pready & !pslverr & (paddr == ADDRESS_CTRL);

  always_ff @(posedge pclk) begin
    if (apb_reset)
      clear_request <= 1'b0;
    else if (ctrl_write & pwdata[0])
      clear_request <= 1'b1;
    else if (clear_acknowledge_sync)
      clear_request <= 1'b0;
  end

  always_ff @(posedge pclk) begin
    if (apb_reset)
      snapshot_request <= 1'b0;
    else if (ctrl_write & pwdata[1])
      snapshot_request <= 1'b1;
    else if (snapshot_acknowledge_sync)
      snapshot_request <= 1'b0;
  end

  dpe_sync #(.WIDTH(2)) u_acknowledge_sync (
    .clk      (pclk),
    .data_in  ({snapshot_acknowledge, clear_acknowledge}),
    .data_out ({snapshot_acknowledge_sync, clear_acknowledge_sync})
  );

  dpe_sync #(.WIDTH(3)) u_status_sync (
    .clk      (pclk),
    .data_in  ({tiles_enabled, error_missing, error_duplicate}),
    .data_out (status_sync)
  );

  // Snapshot copy on pclk, taken while the clk register is held by the open request
  assign take_snapshot = snapshot_request & snapshot_acknowledge_sync;

  dpe_clock_gate u_copy_gate (
    .clk         (pclk),
    .enable      (take_snapshot | apb_reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (apb_reset) begin
      blocks_copy <= '0;
      beats_copy <= '0;
      stalls_copy <= '0;
    end else begin
      blocks_copy <= blocks_snapshot;
      beats_copy <= beats_snapshot;
      stalls_copy <= stalls_snapshot;
    end
  end

  // Request handlers on clk. The acknowledge flops have no reset, so a core reset alone leaves
  // a request in flight to finish normally, and after power-up they follow the request within
  // three clk cycles.
  dpe_sync #(.WIDTH(2)) u_request_sync (
    .clk      (clk),
    .data_in  ({snapshot_request, clear_request}),
    .data_out ({snapshot_request_sync, clear_request_sync})
  );

  always_ff @(posedge clk) begin
    clear_acknowledge <= clear_request_sync;
    snapshot_acknowledge <= snapshot_request_sync;
  end

  assign error_clear = clear_request_sync & !clear_acknowledge;
  assign snapshot_now = snapshot_request_sync & !snapshot_acknowledge;

  // Counters
  always_ff @(posedge clk) begin
    event_sample <= {stall, beat_delivered, block_accepted};
  end

  for (genvar i = 0; i < 3; i++) begin : gen_counter_gate
    dpe_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (event_sample[i] | reset),
      .test_enable (scan_en),
      .gated_clk   (counter_clock[i])
    );
  end

  always_ff @(posedge counter_clock[0]) begin
    if (reset)
      blocks_count <= '0;
    else
      blocks_count <= blocks_count + 1'b1;
  end

  always_ff @(posedge counter_clock[1]) begin
    if (reset)
      beats_count <= '0;
    else
      beats_count <= beats_count + 1'b1;
  end

  always_ff @(posedge counter_clock[2]) begin
    if (reset)
      stalls_count <= '0;
    else
      stalls_count <= stalls_count + 1'b1;
  end

  // The snapshot has no reset and its gate stays shut during reset: a core reset must not
  // change it while pclk may be copying it.
  dpe_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_now),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    blocks_snapshot <= blocks_count;
    beats_snapshot <= beats_count;
    stalls_snapshot <= stalls_count;
  end

endmodule
