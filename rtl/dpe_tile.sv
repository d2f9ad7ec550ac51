// Tile of two dot-product columns with registered pins and the result chain.
// Every pin is registered at the tile boundary. The reset, tile enable and
// stall registers run on the ungated clock ahead of the root gate, so a closed
// tile still sees reset and can be woken. A read token that reaches this tile
// with no hops left puts the named column's result on the chain.
module dpe_tile (
  input  logic          clk,
  input  logic          reset,
  input  logic          stall,
  input  logic          tile_en,
  input  logic          act_valid,
  input  logic [3:0]    act_tag,
  input  logic [143:0]  act_data,
  input  logic [1:0]    wgt_valid,
  input  logic          wgt_bank,
  input  logic [143:0]  wgt_data,
  input  logic          tok_in_valid,
  input  logic [1:0]    tok_in_hops,
  input  logic [4:0]    tok_in_col,
  input  logic [127:0]  res_in_data,
  output logic          tok_out_valid,
  output logic [1:0]    tok_out_hops,
  output logic [4:0]    tok_out_col,
  output logic [127:0]  res_out_data,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]    scan_out
);

  // control registers ahead of the root gate
  logic reset_q;
  logic tile_en_q;
  logic stall_q;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      tile_en_q <= 1'b0;
      stall_q <= 1'b0;
    end else begin
      tile_en_q <= tile_en;
      stall_q <= stall;
    end
  end

  // clock gates
  logic root_clk;
  logic valid_clk;
  logic act_clk;
  logic wgt_clk;
  logic tok_in_clk;
  logic tok_out_clk;

  logic tok_in_valid_q;

  dpe_clock_gate u_gate_root (
    .clk         (clk),
    .enable      (tile_en_q | reset_q),
    .test_enable (scan_en),
    .gated_clk   (root_clk)
  );

  dpe_clock_gate u_gate_valid (
    .clk         (root_clk),
    .enable      (~stall_q | reset_q),
    .test_enable (scan_en),
    .gated_clk   (valid_clk)
  );

  dpe_clock_gate u_gate_act (
    .clk         (root_clk),
    .enable      ((act_valid & ~stall_q) | reset_q),
    .test_enable (scan_en),
    .gated_clk   (act_clk)
  );

  dpe_clock_gate u_gate_wgt (
    .clk         (root_clk),
    .enable      (((|wgt_valid) & ~stall_q) | reset_q),
    .test_enable (scan_en),
    .gated_clk   (wgt_clk)
  );

  dpe_clock_gate u_gate_tok_in (
    .clk         (root_clk),
    .enable      ((tok_in_valid & ~stall_q) | reset_q),
    .test_enable (scan_en),
    .gated_clk   (tok_in_clk)
  );

  dpe_clock_gate u_gate_tok_out (
    .clk         (root_clk),
    .enable      ((tok_in_valid_q & ~stall_q) | reset_q),
    .test_enable (scan_en),
    .gated_clk   (tok_out_clk)
  );

  // input and output valid flags
  logic       act_valid_q;
  logic [1:0] wgt_valid_q;

  always_ff @(posedge valid_clk) begin
    if (reset_q) begin
      act_valid_q <= 1'b0;
      wgt_valid_q <= 2'b0;
      tok_in_valid_q <= 1'b0;
      tok_out_valid <= 1'b0;
    end else begin
      act_valid_q <= act_valid;
      wgt_valid_q <= wgt_valid;
      tok_in_valid_q <= tok_in_valid;
      tok_out_valid <= tok_in_valid_q;
    end
  end

  // activation input register
  // The bank select is registered once for every lane of both columns. A single
  // copy would drive 576 multiplexer selects and cost about 300 ps of buffering
  // in the multiply stage; synthesis keeps the copies apart.
  logic [1:0]         act_row_q;
  logic               act_pass_last_q;
  logic [1:0][15:0]   act_bank_q;
  logic [143:0]       act_data_q;

  always_ff @(posedge act_clk) begin
    act_row_q <= act_tag[1:0];
    act_pass_last_q <= act_tag[2];
    act_bank_q <= {32{act_tag[3]}};
    act_data_q <= act_data;
  end

  // weight input register
  logic         wgt_bank_q;
  logic [143:0] wgt_data_q;

  always_ff @(posedge wgt_clk) begin
    wgt_bank_q <= wgt_bank;
    wgt_data_q <= wgt_data;
  end

  // columns
  logic [127:0] result [2];

  for (genvar column = 0; column < 2; column++) begin : g_column
    dpe_column u_column (
      .clk           (root_clk),
      .reset         (reset_q),
      .stall         (stall_q),
      .scan_en       (scan_en),
      .act_valid     (act_valid_q),
      .act_row       (act_row_q),
      .act_pass_last (act_pass_last_q),
      .act_bank      (act_bank_q[column]),
      .act_data      (act_data_q),
      .wgt_write     (wgt_valid_q[column]),
      .wgt_bank      (wgt_bank_q),
      .wgt_data      (wgt_data_q),
      .result        (result[column])
    );
  end

  // token input register
  logic [1:0]   tok_in_hops_q;
  logic [4:0]   tok_in_col_q;
  logic [127:0] res_in_data_q;

  always_ff @(posedge tok_in_clk) begin
    tok_in_hops_q <= tok_in_hops;
    tok_in_col_q <= tok_in_col;
    res_in_data_q <= res_in_data;
  end

  // token output register
  always_ff @(posedge tok_out_clk) begin
    tok_out_hops <= tok_in_hops_q - 2'd1;
    tok_out_col <= tok_in_col_q;
    res_out_data <= (tok_in_hops_q == 2'd0) ? result[tok_in_col_q[0]] : res_in_data_q;
  end

  // scan chains are stitched in the netlist
  assign scan_out = 4'b0;

endmodule
