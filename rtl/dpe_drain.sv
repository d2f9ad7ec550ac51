// Result drain: read-token issue on the west side, chain capture and output on the east side.
// Two advance edges after a pass-last block issues, one token per advance edge goes into the
// token register of its tile row, east tiles first, so each beat reaches the east chain register
// nine edges after its token. Beats are written into the collection buffer at advance edges and
// leave through the output register, which with the buffer's read side follows res_ready itself.
module dpe_drain (
  input  logic              clk,
  input  logic              reset_west,
  input  logic              reset_east,
  input  logic              reset_ahead,
  input  logic              scan_en,
  input  logic              hold_west,
  input  logic              hold_east,
  input  logic              pass_issue,
  output logic              busy,
  output logic [3:0]        token_valid,
  output logic [3:0][1:0]   token_hops,
  output logic [3:0][4:0]   token_column,
  input  logic [3:0]        chain_token_valid,
  input  logic [3:0][4:0]   chain_token_column,
  input  logic [3:0][127:0] chain_data,
  input  logic              res_ready,
  output logic              res_valid,
  output logic [127:0]      res_data,
  output logic [4:0]        res_tag,
  output logic              beat_delivered
);

  logic              west_clock;
  logic              armed;
  logic              running;
  logic [4:0]        index;
  logic [1:0]        next_x;
  logic [1:0]        next_y;
  logic [4:0]        next_column;
  logic [3:0]        token_clock;
  logic              east_clock;
  logic [3:0]        capture_valid;
  logic [3:0][4:0]   capture_column;
  logic [3:0][127:0] capture_data;
  logic [3:0]        capture_clock;
  logic              write;
  logic [132:0]      write_data;
  logic [3:0]        write_pointer;
  logic [3:0]        read_pointer;
  logic [3:0]        count;
  logic [132:0]      entry_data [8];
  logic [7:0]        entry_clock;
  logic              load_output;
  logic              output_clock;

  // Token sequencer
  dpe_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (!hold_west | reset_west),
    .test_enable (scan_en),
    .gated_clk   (west_clock)
  );

  always_ff @(posedge west_clock) begin
    if (reset_west) begin
      armed <= 1'b0;
      running <= 1'b0;
      index <= '0;
    end else begin
      armed <= pass_issue;
      if (armed) begin
        running <= 1'b1;
        index <= '0;
      end else if (running) begin
        running <= index != 5'd31;
        index <= index + 1'b1;
      end
    end
  end

  assign busy = armed | running;

  // Token i goes to tile x = 3 - i[4:3] of row y = i[2:1], column k = i[0]
  assign next_x = ~index[4:3];
  assign next_y = index[2:1];
  assign next_column = {next_y, next_x, index[0]};

  for (genvar y = 0; y < 4; y++) begin : gen_token
    logic       selected;
    logic       valid;
    logic [1:0] hops;
    logic [4:0] column;

    assign selected = running & (next_y == y);

    dpe_clock_gate u_token_gate (
      .clk         (clk),
      .enable      ((selected & !hold_west) | reset_west),
      .test_enable (scan_en),
      .gated_clk   (token_clock[y])
    );

    always_ff @(posedge west_clock) begin
      if (reset_west)
        valid <= 1'b0;
      else
        valid <= selected;
    end

    always_ff @(posedge token_clock[y]) begin
      hops <= next_x;
      column <= next_column;
    end

    assign token_valid[y] = valid;
    assign token_hops[y] = hops;
    assign token_column[y] = column;
  end

  // East chain registers
  dpe_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (!hold_east | reset_east),
    .test_enable (scan_en),
    .gated_clk   (east_clock)
  );

  for (genvar y = 0; y < 4; y++) begin : gen_capture
    logic         valid;
    logic [4:0]   column;
    logic [127:0] data;

    dpe_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      ((chain_token_valid[y] & !hold_east) | reset_east),
      .test_enable (scan_en),
      .gated_clk   (capture_clock[y])
    );

    always_ff @(posedge east_clock) begin
      if (reset_east)
        valid <= 1'b0;
      else
        valid <= chain_token_valid[y];
    end

    always_ff @(posedge capture_clock[y]) begin
      column <= chain_token_column[y];
      data <= chain_data[y];
    end

    assign capture_valid[y] = valid;
    assign capture_column[y] = column;
    assign capture_data[y] = data;
  end

  // Collection buffer write side, at advance edges; at most one row holds a beat
  assign write = capture_valid != '0;

  always_comb begin
    write_data = '0;
    for (int y = 0; y < 4; y++) begin
      if (capture_valid[y])
        write_data = write_data | {capture_column[y], capture_data[y]};
    end
  end

  always_ff @(posedge east_clock) begin
    if (reset_east)
      write_pointer <= '0;
    else if (write)
      write_pointer <= write_pointer + 1'b1;
  end

  for (genvar i = 0; i < 8; i++) begin : gen_entry
    logic         selected;
    logic [132:0] data;

    assign selected = write & !hold_east & (write_pointer[2:0] == i);

    dpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (selected | reset_east),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      data <= write_data;
    end

    assign entry_data[i] = data;
  end

  // Buffer read side and output register, on res_ready itself
  assign count = write_pointer - read_pointer;
  assign load_output = (count != '0) & (!res_valid | res_ready);

  always_ff @(posedge clk) begin
    if (reset_east)
      read_pointer <= '0;
    else if (load_output)
      read_pointer <= read_pointer + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_east | reset_ahead)
      res_valid <= 1'b0;
    else if (load_output)
      res_valid <= 1'b1;
    else if (res_ready)
      res_valid <= 1'b0;
  end

  dpe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_output | reset_east),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    {res_tag, res_data} <= entry_data[read_pointer[2:0]];
  end

  assign beat_delivered = res_valid & res_ready;

  // Checks
  always_ff @(posedge clk) begin
    if (!reset_east) begin
      buffer_overflow: assert (!(write && !hold_east && count == 4'd8));
      one_beat_per_edge: assert ((capture_valid & (capture_valid - 1'b1)) == '0);
    end
  end

endmodule
