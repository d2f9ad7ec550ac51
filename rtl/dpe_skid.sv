// Input port register and skid FIFO for one valid/ready input.
// The port register and the FIFO write side load on a transfer alone, and the read side moves
// only at advance edges, when hold is low. Ready is registered from the fill level, so a source
// can keep sending while the results are held until the FIFO is full.
module dpe_skid #(
  parameter int WIDTH = 148,
  parameter int ADDRESS_BITS = 2,
  parameter int DEPTH = 1 << ADDRESS_BITS
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_ahead,
  input  logic             scan_en,
  input  logic             hold,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_read,
  output logic             accepted,
  output logic             occupied
);

  logic                  transfer;
  logic                  port_valid;
  logic [WIDTH-1:0]      port_data;
  logic                  port_clock;
  logic [WIDTH-1:0]      entry_data [DEPTH];
  logic [DEPTH-1:0]      entry_clock;
  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] read_pointer;
  logic [ADDRESS_BITS:0] count;
  logic [ADDRESS_BITS+1:0] fill;
  logic                  read_clock;

  // Port register
  assign transfer = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= transfer;
  end

  dpe_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (transfer | reset),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= in_data;
  end

  // FIFO write side
  always_ff @(posedge clk) begin
    if (reset)
      write_pointer <= '0;
    else if (port_valid)
      write_pointer <= write_pointer + 1'b1;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             write;
    logic [WIDTH-1:0] data;

    assign write = port_valid & (write_pointer[ADDRESS_BITS-1:0] == i);

    dpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      data <= port_data;
    end

    assign entry_data[i] = data;
  end

  // FIFO read side
  dpe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (!hold | reset),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset)
      read_pointer <= '0;
    else if (out_read)
      read_pointer <= read_pointer + 1'b1;
  end

  assign count = write_pointer - read_pointer;
  assign out_valid = count != '0;
  assign out_data = entry_data[read_pointer[ADDRESS_BITS-1:0]];

  // Ready from the fill level. It also counts the block that may arrive while ready is high, so
  // a block is accepted only when it has a slot whatever the read side does. Four entries keep
  // one block per cycle flowing: one being read, one from the port register, and two for the
  // decision and transfer edges of the ready loop. The stall adds nothing, because the read side
  // keeps going until the stall reaches it.
  assign fill = count + port_valid + in_ready;

  always_ff @(posedge clk) begin
    if (reset | reset_ahead)
      in_ready <= 1'b0;
    else
      in_ready <= fill < (ADDRESS_BITS + 2)'(DEPTH);
  end

  assign accepted = transfer;
  assign occupied = port_valid | out_valid;

  // Checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      write_into_full: assert (!(port_valid && count == (ADDRESS_BITS + 1)'(DEPTH)));
      read_while_held_or_empty: assert (!(out_read && (hold || !out_valid)));
    end
  end

endmodule
